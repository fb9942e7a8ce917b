Vestibule-MXU design review
===========================

Each row is a fault of the plan, shown by a failing case, with its fix and
the testbench run or check that covers it. High severity marks a wrong
result, a hang or a missed target in normal operation, and medium a lost
margin, a fault that needs a reset or a configuration write to appear, or a
floorplan fault. The last column names the section of doc/specification.rst
(S), doc/interface.rst (I) or doc/releases.rst (R) into which the fix is
written. A run named
``test=NAME`` is a run of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - DR-1
     - Core 0 queues LOAD 0, MAC 0, LOAD 1, MAC 1, and the L2 returns both
       beats in consecutive cycles. LOAD 1 is still behind MAC 0 in the queue,
       so the second beat finds no reservation. It is dropped, or it holds the
       load port while other cores' MACs hold both banks, and the unit
       deadlocks.
     - high
     - A LOAD is reserved outside the queue and takes no queue entry. The
       core sends its L2 read only after the reservation, so every beat finds
       its slot, and ``l2_ld_ready`` stays high outside reset.
     - ``test=fast_l2``
     - I: Command port and LOAD reservation
   * - DR-2
     - With LOADs taking a queue head cycle, one core streaming LOAD, MAC
       pairs reaches one outer product every three cycles, and two cores
       reach two thirds of the grid.
     - high
     - The DR-1 change frees the head. Eight slots per core carry the full
       rate for an L2 round trip of up to 12 cycles, a condition that the
       specification states.
     - ``test=workload``, ``FIGURE macs_per_cycle`` must be 64
     - S: Operand slots
   * - DR-3
     - Cores 0 and 1 keep both banks busy with updates in flight. No bank is
       ever free of them, so core 2's swap request waits until a whole stream
       ends.
     - high
     - The victim is chosen at once (least recently granted, not pinned),
       grants to it stop from the next cycle, and the swap starts once its
       updates and drain are done. A MAC or MUL whose slot has landed is
       granted within 200 cycles.
     - ``test=four_cores`` (three and four cores)
     - S: Residency and swaps
   * - DR-4
     - A late beat lets core 0's MAC to bank 0 be granted in the cycle in
       which the swap engine picks bank 0 from registered busy bits. The
       product lands in the incoming context, and the spilled tile misses it.
     - high
     - A bank granted in the current cycle is never chosen as victim, and
       nothing is granted to the victim from the cycle after the choice.
     - ``test=swap_race``
     - S: Residency and swaps
   * - DR-5
     - A row's credit can be spent again about 9 cycles after the row leaves,
       so with 8 credits back-to-back stores of two cores lose a cycle on
       every tile. A grant path that read the counter in the north spine
       would also cross the die.
     - medium
     - 16 store credits. The counter sits in the south spine beside the
       scheduler (see R2-3).
     - ``test=store_stream``
     - S: Store credits
   * - DR-6
     - Cores 1 and 2 head MACs on tiles that are not resident and whose slots
       have not landed. Both take a bank and keep it for the whole L2 wait,
       while cores 0 and 3, with operands landed, stay idle. A slot that never
       lands stops all four cores.
     - high
     - A head asks for a bank only when it is otherwise ready, and a
       swapped-in context is held only until eight grants or until its core
       has no ready operation on it (see R2-2).
     - ``test=slow_core``
     - S: Residency and swaps
   * - DR-7
     - ``COLUMNS`` = 10 needs 10,240 backing bits per slice against 8,192, a
       10-byte B vector against 8 bytes in the beat, and a 320-bit row against
       the 256-bit store port. Odd values split a quarter.
     - high
     - ``COLUMNS`` is 8. The RTL elaborates at 6 and 8 and stops at other
       values with a message. When the first synthesis count is off the
       estimate, the planned size is corrected.
     - CI elaboration at ``COLUMNS`` 6 (passes) and 7 (must fail), and the
       first synthesis count in runs/
     - S: Sizing parameter
   * - DR-8
     - ``rst_n`` alone, with 5 rows unacknowledged, sets the credit count back
       to 16 while the L2 store buffer is still part full. A beat for a LOAD
       accepted before the reset lands in a slot reserved after it.
     - medium
     - ``rst_n`` also resets the L2 ends of both channels and the cores'
       outstanding commands, which share the core domain, and the
       specification says so.
     - ``test=core_reset``
     - S: Resets
   * - DR-9
     - ``ring_rst_n`` is asserted while the core side loads the held
       configuration bits, so it can load a value that was never written, or
       a metastable bit. Status read during ``rst_n`` has the same fault.
     - medium
     - The holding registers have no reset. Only the request and acknowledge
       flops return to idle, and a transfer in flight completes with the held
       value or is dropped. The reset stays out of the term that loads a
       holding register and sets its request, so both see a reset that falls
       in the cycle of a start at one edge.
     - ``test=ring_reset``, ``make reset-mid-cycle``
     - S: Resets
   * - DR-10
     - The slots and queues alone fill 47% of the 30 x 84 um south spine
       before the scheduler is placed, while the north spine holds about 10%
       logic and is in effect a 30 um channel.
     - medium
     - The slots move to the spine centre and the north spine, and the spine
       width is set from each region's synthesis area.
     - floorplan check in CI (utilization per spine region, widest empty
       channel)
     - S: Floorplan
   * - R2-1
     - A MAC on slot 3 waits for its grant when LOAD 3 arrives. A registered
       ``coreN_cmd_ready`` cannot hold back that one LOAD, because the port
       sees the command only after accepting it, and the L2 read went out at
       acceptance, so the new beat could overwrite the MAC's operands.
       Keeping ready low until decode would cut the rate from 64 to about
       21 MACs per cycle.
     - high
     - Commands are accepted into a four-entry buffer, and a LOAD is
       reserved at its head only when the order rules allow. The core sends
       its L2 read on the new ``coreN_rsp_load`` pulse.
     - ``test=order``
     - I: Command port and LOAD reservation
   * - R2-2
     - Cores 0 and 1 each send one LOAD and one MUL and go idle. Their
       contexts stay pinned (fewer than eight grants, no head on another
       tile), so cores 2 and 3 never get a bank and hang.
     - high
     - After the first grant, a pin is also released in any cycle in which
       its core has no ready operation on that tile.
     - ``test=order``
     - S: Scheduler rules
   * - R2-3
     - One credit is left and credits stop. The drain reads a credit-available
       bit that lags the counter, and sends rows without credits, past the
       L2 store buffer.
     - high
     - The counter sits in the south spine beside the scheduler, a credit is
       spent when each row request is issued, and ``l2_st_credit`` comes south
       through flops.
     - ``test=store_stream``
     - S: Store credits
   * - R2-4
     - LOAD 3, LOAD 3 and MAC 3 are sent before any beat. The MAC reads the
       first beat instead of the second, and the landing order can grow
       without bound.
     - high
     - A LOAD is reserved only when its slot has no reservation waiting for a
       beat, so the landing order holds at most eight entries per core.
     - ``test=order``
     - I: Command port and LOAD reservation
   * - R2-5
     - Two writes of ``CTRL`` one ring cycle apart (1111, then 1110). The
       second arrives while the first is crossing and is lost, so core 0
       stays enabled.
     - medium
     - The ring keeps the last written ``CTRL`` and sends it again whenever
       it differs from the value last sent, after a ring reset and after a
       core-domain reset.
     - ``test=ring_reset``
     - I: Configuration ring
   * - R2-6
     - ``rst_n`` is pulsed while a status transfer is in flight. The core
       side, just out of reset, can change the holding register while the
       ring side loads it.
     - medium
     - After its reset each side waits (the core 16 ``clk`` cycles, the ring 2
       ``ring_clk`` cycles) before it writes a holding register or raises a
       request.
     - ``test=core_reset``
     - I: Resets

The run ``test=ring`` covers no single case. It checks the register map,
disabled cores and the error flags.

Release 1.1: node number straps
-------------------------------

The change that gives each unit its ring node number from four strap pins
(``ring_node_id``) was reviewed in the same way before it was built, from
the requirements, the specification and the change alone. The reviewer
worked a ring of 16 units, a strap that changes, the ring reset, the pin
slots against the south edge's pin order and the M5 rules, and the straps'
timing in both modes. The four planned slots were found free and on M5
tracks, and the straps' setup at SS has about 2.1 ns to spare. The rows
below are the faults that the review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - E1-1
     - Sixteen units strapped 0 to 15 share one ring with a node of another
       kind numbered 3. A write for that node is carried out by unit 3,
       which closes its four command ports and sets done, so the other node
       never sees it.
     - high
     - The node field is shared by every node on a ring, so each node of
       any kind needs its own number and a ring holds at most 16 nodes.
     - ``test=ring_node``, ``make ring-chain``
     - I: Configuration ring, integration notes
   * - E1-2
     - The specification promised that a flit in the first ring cycle after
       ``ring_rst_n`` rises is carried out. The ring reset synchronizer drops
       the flits sampled at the first two edges, so a master that sends at
       once waits for an answer that never comes.
     - medium
     - The specification gives the two dropped edges and the third as the
       first handled, and the testbench expects the answer at exactly that
       edge for every strap value.
     - ``test=ring_node``
     - I: Configuration ring
   * - E1-3
     - The straps change at the moment ``ring_rst_n`` falls, as the first
       rule allowed. At the next ``ring_clk`` edge the reset has not yet
       reached the node, a valid flit still leaves, and its done bit, data
       and a ``CTRL`` write can each follow a different number.
     - medium
     - The straps stay steady until two ``ring_clk`` cycles after the reset
       is asserted, and a change outside the rule is stated to corrupt the
       flit in flight.
     - ``test=ring_node`` (changes the straps one cycle before the release,
       the least that the rule allows)
     - I: Configuration ring
   * - E1-4
     - The straps are timed as ring inputs, but no port budget in the
       sign-off configuration names them, so the check of the SDC fails in
       both modes.
     - high
     - The top's sign-off configuration gives ``ring_node_id`` the ring's
       2.0 ns input budget in modes ``func`` and ``shift``. The locked
       limits name only ``ring_in_*``.
     - sign-off of ``mxu_top``
     - signoff/mxu_top.toml
   * - E1-5
     - The chain test instantiates a second ``mxu_top`` in the top-level
       testbench. Sign-off's testbench check requires the design to stand
       once, as ``dut``, and fails.
     - high
     - The second unit is built only when the testbench is compiled with
       ``RING_CHAIN``, which ``make ring-chain`` does outside sign-off.
     - sign-off of ``mxu_top`` (bench), ``make ring-chain``
     - tb/tb_mxu.sv
   * - E1-6
     - The integration notes still tell you to give each cluster a ring of
       its own. A ring reset of one unit drops every flit that reaches it,
       so answers of all other units are lost, not only those after it, and
       straps left open are unknown in a four-state simulation.
     - medium
     - The integration notes describe the straps, how to tie them, the rule
       for a change and the loss of flits while any unit of a ring is in
       reset.
     - ``test=ring_reset``, ``make xcheck``
     - integration notes: Configuration ring
   * - E1-7
     - The straps stand between released pins, so a frozen check of the
       pin order sees ``ring_in_data[37]`` to ``[40]`` follow new
       neighbours and fails, though no pin moved.
     - low
     - The ECO's frozen check kept the pins' shapes and the outline, with
       the four straps excepted, and not the order. From release 1.2 the
       floorplan places the straps on the same tracks, and the pins of the
       two releases' abstracts are compared instead.
     - LEF pin comparison in run record *release-1.2*
     - flow/settings/mxu_top.tcl (``pin_slots``)
   * - E1-8
     - The specification gave one pin every 0.36 um on the south edge, but
       the pins stand 0.096 um apart in a group at the edge's centre.
     - low
     - The specification gives the real pitch and the group's length.
     - floorplan check
     - S: Pins

Release 1.2: the top's tree against the slices
----------------------------------------------

The change that feeds the top's clock tree from the H-tree root and trims
it against the slices (*Vestibule-MXU clocking*, section Balancing the top
against the slices) was reviewed from the requirements, the clocking
document and the change alone, with the layouts of release 1.1 and of the
first runs of the change to read from. The reviewer worked hold between the
levels at FF in ``func`` and ``shift``, gated against free top registers, a
slice rebuilt with a shorter or longer tree, ``ring_clk``, and the common
clock path under 5% OCV. Hold between the levels at FF falls from the top
into the slices and rises from the slices into the top, and stays positive
both ways (on release-1.2, flat, at least 36.0 and 40.3 ps in ``func`` and
``shift``). Gated and free registers stay balanced because every change
acts above the first gate, and the common path of paths between the levels
still ends at the root's output. The rows below are the faults that the
review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - C1
     - The slice's inputs must change no earlier than 30 ps after the
       slice's mean clock arrival at FF. Release 1.1 met that by 50.7 ps
       only because the top's registers were clocked 28 ps late. With the
       top at the slices' mean at FF the earliest input would arrive 25.3 ps
       after it, and the top's flow, which sees only the slice's timing
       model, would not repair it.
     - high
     - The trim leaves the offset at FF between +5 and +10 ps (+8.8 ps on
       release-1.2, earliest input 32.1 ps), and the slice budgets are
       measured on every routed top.
     - ``make slice-budgets``
     - clocking: Slice port budgets
   * - C2
     - The first layouts of the change left the top 11.3 ps late at FF,
       outside the ±10 ps aimed at, and neither flat timing nor the target
       check judged the offset. The script could only delay the top, so no
       trim could mend it.
     - high
     - Flat timing reports the offset at every corner, the target check
       fails outside ±10 ps at SS or FF, and the script can also clock the
       slices later, by a weaker cell in the four taps.
     - ``make check-targets-mxu_top`` and its bad case
       ``check-targets-mxu_top-offset-bad``
     - clocking: Balancing the top against the slices
   * - C3
     - A slice rebuilt with a tree 10 ps shorter at SS moves the offsets to
       +7.1 ps at SS and +16.7 ps at FF, and 20 ps shorter to +17.1 and
       +22.1 ps. The target follows the slice's hand-off, but the trim had
       no step that makes the top earlier against the slices.
     - medium
     - The tap trim clocks the slices up to about 10 ps later at SS and
       5 ps at FF, and a miss beyond the trim's reach fails the target check
       after routing instead of passing unseen.
     - ``make check-targets-mxu_top``
     - clocking: Balancing the top against the slices
   * - C4
     - Without the padding the worst flat hold, ``l2_ld_data[105]`` into
       the landing flops, is 2.7 ps at FF, because the flat reference of the
       top's inputs lies half the offset before the top's own mean. An
       offset 10 ps larger would take it below zero.
     - medium
     - The offset is held within ±10 ps by the target check, and the top's
       hold margin of 5 ps covers the flat reference, which then lies at
       most 5 ps before the top's own mean.
     - ``make flat-timing``
     - clocking: Timing margins of the flow
   * - C5
     - ``htree_estimate_bias`` is the difference between the placement
       estimate and the flat result of the same layout. A later change of
       either level changes that difference while the setting stays, and
       nothing after routing caught the error.
     - medium
     - The setting names the run it was measured on, and the target check
       judges the flat offset of every routed top.
     - ``make check-targets-mxu_top``
     - clocking: Balancing the top against the slices
   * - C6
     - ``ring_clk`` was built in the same call of the tree builder as the
       top's ``clk`` tree and took its non-default rule.
     - low
     - ``ring_clk`` gets a call of its own without the rule, as in release
       1.1. No check depends on its latency, since the ring's ports count
       from the ring's own mean and both crossings ignore clock latency.
     - sign-off of ``mxu_top``
     - clocking: The top's tree

Release 2.0: the 1 GHz speed grade
----------------------------------

The plan for 1 GHz (*Vestibule-MXU specification*, section Budgets at
1 GHz, and *Vestibule-MXU clocking*, section The tree at 1 GHz) was
reviewed from the requirements, the plan and the run records of release
1.2 alone, and the reviewer read no layout at the new period. The reviewer
worked the grant path with its tag match, bank select and fan-out to the
accumulator bits, the A and B broadcasts to the far slice, the drain merge
onto the north port, hold at FF with SLVT cells on paths into the slices,
and the top's drop at the new frequency and leakage, and recomputed every
table of the plan. The grant path keeps at least +26.2 ps at the top, the
broadcasts about +494 ps flat, the drain merge about +214 ps flat within
its 5 cycles, and the drop about 1.37% at the top and 0.32% in the slice,
so these cases hold, and every table added up. The rows below are the
faults that the review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - D1
     - The PE's accumulate loop took 1,024.5 ps from the bank select flop
       to the bank on release 1.2 and reads -59.5 ps at 1.000 ns, but the
       plan gave it no budget. The sizes table counted 32 gate enables per
       slice for the bank select and left out the 512 read selects of the
       banks that the add takes, which lie on that loop.
     - medium
     - The plan states the loop's budget (937 ps from flop to flop, less
       the flat loss) and counts the read selects. Each PE registers the
       select in a flop of its own, which drives only the 32 read selects
       and two gate enables of that PE.
     - runs speed-r1 and speed-r2, ``make path-groups-placed``
     - S: Bank select, Budgets at 1 GHz
   * - D2
     - The slice's ECO setup margin of 10 ps was set when no run came near
       it. On release 1.2 the PE loop read 7.6 ps worse flat than in the
       slice's own timing, so an end repaired to +10 ps would read about
       -1.5 ps flat after the 2.4 ps between the router and sign-off and
       the 1.5 ps of rerouting.
     - medium
     - The slice's ECO setup margin is 12 ps.
     - ``make flat-timing``
     - clocking: Timing margins of the flow
   * - D3
     - The slice's outline is fixed, and a synthesis at 1.000 ns rebuilds
       every adder and multiplier for the shorter period. At 2.2 um2 a PE
       for each point of the core, 5% more cell area puts the slice at
       56.4% against its 54% at the floorplan, and the plan gave no area
       budget.
     - medium
     - The plan states the area that the floorplan check allows (54% of
       the core within half a point). The first synthesis at 1.000 ns
       filled 55.1%, and synthesis at high effort, best of four draws,
       takes it back within the budget.
     - ``make mxu_slice-check-floorplan`` (CI), runs speed-r1 and speed-r2
     - S: Budgets at 1 GHz
   * - D4
     - An SLVT step that guards only hold slack at FF would pass a swap on
       the path to ``swap_out_ctx[2]`` of ``u_slice0``, which the top sees
       with about 16 ps of hold through the slice's timing view, while the
       slice input keeps only 2.1 ps over its 30 ps budget.
     - medium
     - An SLVT step leaves out every cell in the fan-in of a slice input
       pin. No SLVT step was needed for release 2.0, and both levels have
       no SLVT cell.
     - ``make slice-budgets``, ``make check-targets-mxu_top``
     - S: Budgets at 1 GHz
   * - D5
     - The SLVT guard was judged before the swap, so a cell at exactly the
       hold margin could be swapped and lose its margin to the swap.
     - medium
     - An SLVT step times hold at FF again after each swap and takes it
       back under the margin. No such step was needed.
     - ``make flat-timing``
     - S: Budgets at 1 GHz
   * - D6
     - The earliest slice input moved 0.97 ps for each picosecond of the
       offset at FF, so on release 1.2's layout it reaches 30 ps at an
       offset of +6.6 ps, not +5 ps, and the trim, which centres the two
       corners, does not see that bound.
     - medium
     - The bound is +6.6 ps on release 1.2's layout and is judged as the
       earliest slice input itself on every routed top.
     - ``make slice-budgets``
     - clocking: The tree at 1 GHz
   * - D7
     - With the top 10 ps after the slices the flat reference of the top's
       inputs lies 8,004/16,071 x 10 = 5.0 ps early, not 4.4 ps, so the
       top's ECO hold margin of 8 ps covers offsets only up to +8.2 ps. A
       top input repaired to 8 ps reads -0.9 ps flat at +10 ps.
     - medium
     - The top's ECO hold margin is 9 ps (2.4 + 1.5 + 5.0).
     - ``make flat-timing``
     - clocking: Timing margins of the flow
   * - D8
     - The scan ports' budgets follow the period (half of it at the top,
       60% at the slice), while every port delay of the specification stays
       in nanoseconds. Held at 555.6 ps the top's path from ``u_slice0`` to
       ``scan_out[3]`` would keep about 9 ps. The clocking document also
       said in one place that only the shift clock times the scan ports.
     - low
     - The scan ports are not among the port delays that the specification
       fixes, and their budgets are the project's own share of the period,
       as the constraints have taken them since release 1.0. The share
       stays. The clocking document now states once how each mode times
       them.
     - sign-off of ``mxu_top``
     - clocking: The tree at 1 GHz
   * - D9
     - Three places still gave 900 MHz figures: the ``clk`` row of the
       interface, the 890 ps left for the swap's read path, and the
       statement that release 2.0 keeps release 1.2's tree while its
       script retrims it.
     - low
     - The three places give the 1 GHz figures.
     - none needed
     - I: Ports, S: Residency and swaps, clocking: The tree at 1 GHz
   * - D10
     - The table of clock figures at 1 GHz left out the hold buffer share
       and the bound on the offset at FF.
     - low
     - Both rows are in the table with their room.
     - ``make check-targets-mxu_slice``, ``make check-targets-mxu_top``
     - clocking: The tree at 1 GHz

Release 2.1: spare cells
------------------------

The spare cell plan (*Vestibule-MXU specification*, section Spare cells, in
the form of commit 49c45f1) was reviewed from the requirements, the plan and
the run records of release 2.0 alone. The reviewer read no spare layout and
ran no flow. It worked four fixes through the mix, the distance rule and
the tie scheme: one more term on a ready in the scheduler (served, a NAND2
and an INVx2 within the top's distance cost about 90 ps against the
scheduler's 133 ps), one state bit in the drain (served, with S2, S4 and
S6), one inverted polarity on the ring (served, the ring's own paths run at
5 ns), and one more term on a bank's clock gate enable (S1). It recomputed
the cell area, the hold buffer share, the drop and the clock offset with
the spares in: the hold buffer shares fall by under 0.1 point when the
spares are counted and stay at release 2.0's without them, the drop rises
by at most about 0.02 point at the top, and the spare flip-flops move the
register means by under 0.4 ps. The rows below are the faults that the
review showed. The plan was rewritten before the first spare layout was
judged, and its distance rule was derived again from the paths that pass
through the logic where fixes are likely, read on release 2.0's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - S1
     - The distance table gave one NAND2, but an AND term is a NAND2 and an
       INVx2. With the slice's 34.9 ps budget at 10.5 um the term costs
       about 41.6 ps and keeps 5.3 ps of the 12 ps margin. The budget was
       also taken from the slice's worst path, the multiply stage, which
       holds no logic where fixes are likely.
     - high
     - The table gives the AND term, the OR term and the term with the
       buffer, computed from the slow Liberty. The budget comes from the
       worst path through each unit's logic, timed flat: 63.1 ps from the
       PE select flops in the slice, 102.2 ps at the top. The AND term
       sets the distance, 12 um in the slice and 31 um at the top, and the
       plan states what an OR term costs at that distance.
     - floorplan check, spare_distance; ``make mxu_slice-metal-fix`` and
       ``make mxu_top-metal-fix`` (an AND term on a bank's clock gate
       enable and on a scheduler ready, runs/spare-r4.rst)
     - S: Spare cells
   * - S2
     - A fix under ``keep = ["base_layers"]`` cannot add or resize cells,
       so the ECO stage's repair is barred, and the cluster held no cell
       for hold delay. A fix that shortens a path has no way to meet hold.
     - medium
     - Each cluster has a BUFx2 RVT, the flow's delay buffer. The plan
       states that a later fix runs the ECO with cell repair off and meets
       hold at FF flat with the ECO hold margin.
     - floorplan check, spare_count
     - S: Spare cells
   * - S3
     - The FF offset keeps 0.8 ps, and the spares move the top's placement
       and tree, so a drift of the H-tree estimate as on the last release
       reaches +10.0 ps. The plan said nothing of the offset.
     - medium
     - The top's tree is trimmed again on the spare layout, the flops count
       in the register means like any other, and the release record gives
       the room left at each corner.
     - ``make check-targets-mxu_top``, ``make slice-budgets``
     - S: Spare cells, runs: release 2.1
   * - S4
     - The spare flip-flop was a DFFHQNx1, which is not the design's scan
       flop, so a state bit that a fix adds could never join a chain.
     - medium
     - The spare flip-flop is the SDFHx1 RVT with its scan input and scan
       enable tied low, which a fix can stitch into a chain in metal.
     - floorplan check, spare_count and chains
     - S: Spare cells
   * - S5
     - A flop's domain followed the registers within reach, and the ring's
       ``ring_clk`` registers are few, so no ``ring_clk`` spare flop was
       assured.
     - medium
     - A seeded cluster takes the domain of its unit's registers, and the
       ring's node has a seed of its own.
     - placement report, flip-flop clock of each cluster
     - S: Spare cells
   * - S6
     - Two inverters a cluster were claimed by four uses, and a state bit
       with its reset used every logic spare of a slice cluster.
     - low
     - The plan states how a fix maps onto a cluster: a NAND2 on the TIEHI
       or a NOR2 on the TIELO as a third inverter, a state bit stored
       inverted, its reset as one more AND term.
     - none needed
     - S: Spare cells
   * - S7
     - The mix's rows summed to 11 and 13 cells where the totals said 12
       and 14, the count of clusters was rounded down, a figure pointed to
       a missing column, and a reach was taken past the table.
     - low
     - The totals, areas and counts follow the mix, the table has every
       column it is cited for, and the counts stand in the placement
       reports.
     - placement report
     - S: Spare cells
   * - S8
     - A seed at the centroid of a unit split between the south and north
       spine (the drain, the ring) falls on the H-tree or in the channel,
       and moves away from both halves.
     - low
     - The drain's control and merge, and the ring's node and counters,
       are seeded apart.
     - placement report, units nearest each cluster
     - S: Spare cells
   * - S9
     - A cell at the channel's outer ends needs a buffer on a fix's return
       leg, and a valid-and-ready pair needs two, where the cluster had
       one.
     - low
     - Top clusters hold two BUFx4f, and the channel's distance is set
       with the buffer on the return leg.
     - floorplan check, spare_distance
     - S: Spare cells
   * - S10
     - The plan did not say how the checks that meet the spares treat
       them: the hold buffer share, the utilization at the floorplan,
       equivalence and the tie cells' fan-out.
     - low
     - The hold buffer share is given with and without the spares, the
       utilization is taken from the synthesized netlist, equivalence
       passed with the spares in, and the tie nets are marked don't-touch.
     - ``make check-targets-mxu_slice``, ``make check-targets-mxu_top``,
       ``make mxu_slice-equivalence``
     - S: Spare cells
   * - S11
     - The requirements ask that every cell serve the function, and the
       plan gave no reason for about a thousand cells that serve no
       function until a fix uses them.
     - low
     - The plan states that the spares are layout cells kept for the
       function's later fixes.
     - none needed
     - S: Spare cells

Release 2.2: metal-only change
------------------------------

The plan of the change (*Vestibule-MXU specification*, section Release 2.2:
metal-only change, which from release 2.3 stands in *Vestibule-MXU release
history*, section Release 2.2, with the new rule and register of *Vestibule-MXU
interface*, in the form of commit d71377d and the map of commit 686cc75)
was reviewed from the requirements, that plan and the run records of
release 2.1. The reviewer read no ECO result. It evaluated the cones of the
routed 2.1 netlist against the RTL, timed the 2.1 top at SS and FF with its
extraction, and timed a copy of the netlist with the map applied and the
new wires estimated from the distances. It found the change correct: the
stall identity holds in every state, the read select of register 5 is right
for writes, done flits, other nodes and registers 6 to 15, the grant path
keeps more than 110 ps at SS, every new path keeps more than 100 ps of hold
at FF, ``REVISION`` has no input from the core domain, the new rule changes
nothing in the status transfer across ``rst_n``, and the frozen check's 1
cell added and 30 nets rerouted follow from the map. The rows below are
the faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - M1
     - The map and the plan named the ready nets' cores wrongly. By their
       cones ``net6230`` is core 0's ready term, ``_10143_`` core 1's,
       ``_10181_`` core 2's and ``_10228_`` core 3's, so the south NOR
       joins cores 0 and 3, and the largest loss (22.3 ps) is core 2's.
       The function was right, since an OR takes its inputs in any order.
     - medium
     - The map's nets are named ``ready_03_low`` and ``ready_12_low``, and
       the plan's tables give the cores by the cones.
     - ``make mxu_top_eco-map``, ``make mxu_top_eco-equivalence``
     - R: Release 2.2, Mapping onto the spares; ``eco/stalls_revision.map``
   * - M2
     - After the change spare_c13 holds no logic spare, so 422 cells
       around the ring node lie farther than 31 um from a cluster that can
       still make an AND term (36.0 um at most), and the plan did not say
       how the distance rule is judged on 2.2.
     - medium
     - The plan states that the rule is a target of the base layers, met
       on 2.1, gives the 2.2 figures as the start of a next change and
       names spare_c15 and spare_c12 for the ring node.
     - floorplan check on the ECO'd top, recorded in runs/release-2.2.rst
     - R: Release 2.2, Timing of the change
   * - M3
     - "Whose operand beat has landed" differs from the design for a slot
       that was never loaded: a MAC on such a slot to a tile that is not
       resident counts in every cycle of its swap, while the text counts
       none, since no beat landed.
     - medium
     - The rule reads "whose slot has no reserved LOAD still waiting for
       its beat", and a slot never loaded counts as landed.
     - equivalence of the ECO'd netlist with the patched RTL; no directed
       test, since the testbench's exact cases load every slot first
     - I: Configuration ring
   * - M4
     - The cycle figures said that they give the count exactly, but gave
       no cycle for a MAC behind a LOAD in the command buffer.
     - low
     - Such a MAC is at the head from the cycle after the LOAD's
       ``coreN_rsp_load`` pulse, with an empty queue.
     - no directed test: in the exact cases the MACs behind a LOAD wait for
       its beat, so their head cycle does not change the count
     - I: Configuration ring
   * - M5
     - "Reads correctly in the first ring cycle after ``ring_rst_n``"
       contradicts the reset text, under which the flits sampled at the
       first two edges after the release are dropped.
     - low
     - A read sampled at the third edge, the first flit carried out,
       returns 0x0000_2101.
     - testbench ``ring`` and ``ring_reset``, reads of ``REVISION`` in
       the first ring cycle that the unit carries out
     - I: Configuration ring
   * - M6
     - "Every changed path is longer than before" is false start point by
       start point: the decode of register 5 makes shorter paths from the
       ring inputs (``ring_in_data[35]`` to bit 8: about 107 ps of hold at
       FF against 184 ps). The loss of the 2.1 event (30.2 ps) was left
       out of the "at most 22 ps", and the fix budget, a command port
       figure of 2.0, is the wrong yardstick for the scheduler.
     - low
     - The plan gives the timed slack of every changed net at SS and FF,
       limits the 22.3 ps to the grant path and judges it against the
       top's ECO margin.
     - ``make mxu_top_eco-slack``, ``make eco-flat-timing``, sign-off
     - R: Release 2.2, Timing of the change
   * - M7
     - The spares that the change uses are logic now, so the plan's note
       that the spares' faults are untestable no longer holds for them.
     - low
     - Stated as a known limit: the project makes no fault list.
     - not run
     - runs/release-2.2.rst
   * - M8
     - The reset text said that status reads show the old values "until
       the counters have been read again", which no test can check: the
       ring's copies change when the core side sends its first values
       after the release, about 17 ``clk`` and 3 ``ring_clk`` cycles later.
       This predates the change.
     - low
     - The text gives the core side's 16-cycle wait and the transfer.
     - testbench ``core_reset``, ``STALLS`` across ``rst_n`` alone (the
       old count as a range, then the cleared count within 100 cycles)
     - I: Resets

Release 2.3: the fold and the spare plan
----------------------------------------

The plan of release 2.3 (the change of release 2.2 folded into the sources,
the ring node's second spare cluster and the top's spares held before
legalization, as in *Vestibule-MXU specification*, section Spare cells,
at commit ad1fd5c) was reviewed from the requirements, that plan, the 2.2
map and the placed 2.3 top. The reviewer ran no flow stage. It applied the
three 2.2 patches to the 2.1 sources and found them equal to the folded
sources apart from the ``REVISION`` constant, measured the distances from
the ring node's registers to both of its clusters, put every free centre
of the top through the spare script's placement arithmetic, and ran the
floorplan check on the routed top. A 2.2-like register read and the step
of ``REVISION`` from 0x2300 to 0x2301 fit in the two clusters with one
group each, and the held spares stayed legal in every case. The rows below
are the faults that it showed. The stall cases of findings M3 and M4 of
release 2.2 now have directed tests (testbench ``stalls``, cases "MACs on
slots never loaded" and "MACs behind a LOAD held in the command buffer").

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - N1
     - ``make handoff`` stopped with "No rule to make target
       eco/stalls_revision.map": the release 2.2 rules still made the
       hand-off of the removed ECO configuration a part of it.
     - low
     - The metal-only ECO stage is made generic for both levels and
       drives the metal-only trials; the hand-off no longer names the 2.2
       configuration.
     - ``make handoff``, a step of ``make signoff`` through both levels'
       hand-off targets
     - S: Spare cells, A later fix
   * - N2
     - Both ring node clusters had ``ring_clk`` flip-flops, since both
       voted by the node's registers, while 638 of the 728 registers within
       31 um of the second are on ``clk``. Seven counter registers lay
       31.2 to 34.5 um from the nearest ``clk`` spare flip-flop.
     - low
     - The node's second cluster takes its flip-flop's clock from the
       registers within reach, which gives ``clk``.
     - the placement report of each cluster's flip-flop clock
     - S: Spare cells, Spare flip-flop clock
   * - N3
     - A held cluster whose row met a tap stepped past it and moved its
       measured centre by up to 0.615 um (36 free centres at x = 50.577 um),
       beyond the 0.5 um that the distance rule keeps for legalization,
       so a cell at 30.50 um from the planned centre would read 31.12 um.
     - low
     - A held cluster's centre keeps a micron clear of the fixed cells of
       its rows, so no row steps.
     - the floorplan check on the final layout (``spare_distance``)
     - S: Spare cells, Placement

Release 3.0: memory clock gating
--------------------------------

The plan of release 3.0 (a clock gate on each memory clock pin, as in
*Vestibule-MXU specification*, sections Memory clocks, Memory power by swap
rate and Clocks, before the gate's cell was chosen) was reviewed from the
requirements and that plan. The reviewer timed one branch of the slice's
tree with the kit's Liberty views in the static timer, at SS and FF with
the sign-off derates, and ran four small netlists of a gate, a flip-flop
and the memory model in three simulators without delays. It found no fault
in the gating check (setup slack 693.5 ps at SS, hold 85.6 ps at FF), in
hold from the read data (244 ps at FF), in the clock power term, in scan
shift or in a swap in the first cycle after ``rst_n`` rises. The rows below
are the faults that it showed. The figures of the fixes come from the
routed layouts of the development run of this release and are checked
again by the release's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - G1
     - With the wrapper's ICGx1 on the 25 fF pin, the memory clock comes
       48.7 ps later at FF than through release 2.3's buffer on the same
       parent net, so write-data hold at FF falls from +21.7 ps to about
       -27 ps, in both modes. An ICGx2 leaves +6.4 ps, under the slice's
       10 ps ECO hold margin.
     - high
     - The clock tree stage sizes each memory gate to ICGx5 LVT, which
       drives the pin in about the delay of a leaf buffer (58 ps at SS,
       32 ps at FF), and hangs it on the parent net of the nearest leaf
       buffer. The memory pins then reach 355.3 to 356.7 ps at SS against
       the slices' register mean of 354.0 ps, flat.
     - sign-off hold at FF in both modes at the slice, flat timing
     - S: Memory clocks
   * - G2
     - The same gate puts the memory clock pins about 122 ps later at SS
       than in release 2.3, at 457 to 489 ps, against an earliest
       register at 335.2 ps. Counted as registers, they raise the skew
       over 100 ps.
     - high
     - The fix of G1. The gates stay hidden from the tree builder, which
       clocks a gate early by the tree below it (the bank gates 81.8 ps
       before the last register, in the slice's clock tree log) and would
       clock a memory gate, which has no tree below it, as early. The
       stage puts each where a leaf buffer stands instead.
     - flat timing (``memory_clock_ps``, skew), ``make
       check-targets-mxu_top``
     - S: Clocks
   * - G3
     - ICGx1 into 26 fF gives a 371 ps edge at SS, beyond the kit's 320 ps
       limit and the memory's 227 ps table.
     - high
     - ICGx5 LVT, a 66 ps edge at SS into the pin.
     - sign-off slew, capacitance and fanout at the slice
     - S: Memory clocks
   * - G4
     - The read-data margin of section Residency and swaps (about 780 ps)
       shrinks by the gate's extra delay, 128 ps at SS with ICGx1.
     - low
     - The fix of G1 keeps the memory clock with its branch's registers,
       so the margin stands as written.
     - sign-off setup at SS from ``rdata_out``
     - S: Residency and swaps
   * - G5
     - Without delays the gated edge comes one event after the gate's
       clock input, and a flip-flop's output two events after its own.
       Where a flip-flop that drives a memory input directly sits at the
       same tree depth as the gate, one event-driven simulator wrote the
       next cycle's data in 10 of 18 writes. The project's simulator and
       sign-off's cycle-based simulator wrote none wrong in all four
       structures.
     - medium
     - None in the design. No flip-flop drives a memory input directly:
       in the routed slice of the development run, each of the 284
       memory inputs is driven by a tie cell (the masks), a buffer or a
       gate, so the data reaches the pin events after the gated edge. The
       testbench runs on RTL in the simulator and on the synthesized and
       final netlists in sign-off's runs. Other event-driven simulators
       are not used.
     - sign-off's netlist runs (``gatesim``) of every test, ``make bench``
     - S: Memory clocks
   * - G6
     - The power derivation leaves out the memory's input pins, 0.013 pJ on
       each edge of 142 pins a memory, about 0.8 mW a slice with
       back-to-back swaps.
     - low
     - The term P_inputs is added.
     - sign-off power on the workload (memory figures in its table)
     - S: Memory power by swap rate

Release 4.0: landscape outline
------------------------------

The floorplan of release 4.0 (*Vestibule-MXU specification*, sections Pins,
Floorplan and Clocks, as first written for the 190 x 140 um region) was
reviewed from the requirements and that plan before the first layout run.
The review recomputed the outline, the slice's core, the memory row, the
pin positions and the spine, replayed the spare script's steps over an even
fill of the new slice, counted release 3.0's routed wires across the spine,
timed release 3.0's broadcast path in the static timer at SS, and rebuilt
release 3.0's slice grid with the memories at the new strap phase in the
grid analysis. It found no fault in the outline's arithmetic, the memory
fit, the slice pin pitch, the drain's setup (about 122 um, against 476 ps
of the 700 ps budget in release 3.0), the taps' symmetry or the top's drop
(about 0.9% at the east edge's longest one-sided gap). It could not show a
fault in the 10 ps offset or in hold between top and slice neighbours,
which only the first 4.0 tree measures. The rows below are the faults that
it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - L1
     - With the memory row at the middle of the core, the first memory's
       wires pass under the second one through 9.7 um below the row. After
       the M2 to M5 strap stacks that passage has about 208 horizontal
       tracks, and the 128 read and write data wires, whose pins lie on
       the lowest 13.4 um of the column, fill 62% of it before the cells
       there are wired (100% with every wire south).
     - medium
     - The row stands against the core's north edge, so one passage of
       20.5 um (358 tracks) takes every wire (40% for the 144 signal
       wires). The channel widens from 6.48 to 8.64 um, since all 208 of
       its wires now run south (53% at its south end, 70% at 6.48 um).
     - first slice global route, congestion under the second memory
     - S: Memories in the slice
   * - L2
     - The slice may need 25 spare clusters (300 cells, 3.07% of 9,785),
       which passes the 3% limit: replaying the spare script over an even
       fill of the new shape gave 23 to 25 (the script's result on release
       3.0's placement, 22, was reproduced exactly).
     - medium
     - The slice's placement stops at a 25th cluster
       (``spare_max_clusters`` 24). The north-edge row of L1 saves about
       one cluster (23 to 24).
     - slice placement, floorplan check
     - S: Spares in the new outline
   * - L3
     - The plan counted about 770 wires across the spine north of the
       channel (35% of its tracks). Release 3.0's routed top has 1,089
       segments of 1,056 nets there, including the slots' landing and
       array wiring, which took 60% of its tracks and was the first global
       route's most crowded place (117%). In 4.0 that is about 50%.
     - medium
     - The plan gives the measured count by layer and names that crossing
       (76 to 90 um up the spine) as the place to judge each top floorplan
       at global route.
     - first top global route
     - S: Outline
   * - L4
     - The settings said that the 2.7 um straps put a pair within 0.2 um of
       each memory's centre. The second memory's centre now lies 0.83 um
       from a pair, which raises the memories' share of the drop from
       0.09% to about 0.15%.
     - low
     - None in the design, since 0.15% is far under 0.5%. The comment and
       the plan were corrected.
     - sign-off drop at the slice
     - S: Power grid
   * - L5
     - The first channel blockage covered only the memories' height, so
       the halos' row pieces at the channel's ends (2.16 x 2.16 um each)
       stayed open to cells, and a settings comment still placed the tie
       cells inside the channel.
     - low
     - The blockage and the row removal cover the channel from halo to
       halo, and the floorplan check fails a cell between the memories.
       The comment was corrected.
     - floorplan check on every placed slice
     - S: Memories in the slice
   * - L6
     - The plan gave the broadcast to the far PE column as about 55 um and
       under 250 ps. Release 3.0 measured about 67 um and 325 ps with
       setup (slack +619 ps).
     - low
     - None in the design. The plan quotes the measured path.
     - sign-off setup at SS at the slice
     - S: Longest wires
   * - L7
     - Release 3.0's reference figures in the new tables were wrong: the
       slice clock pin stood at y 46.67 um (not 39.4), the arm was 40.5 um
       (not 46), the north band 12.13 um and the spine 28.46 um, and the
       top's sign-off configuration still said the bump rows run 7 um in
       from the edges.
     - low
     - The tables were corrected, and the bump section is written by
       ``make supply-bumps`` with its own description.
     - review of the corrected text
     - S: Outline, Clocks
   * - L8
     - The plan gave unsnapped coordinates. The router puts each pin on the
       nearest track and the mirrored slices on the top's M4 tracks (75.618
       um, not 75.60), so a position check against the plan's figures
       would fail by 0.015 to 0.018 um.
     - low
     - The plan gives the snapped positions and the rule, and the pin
       comparison allows half a track (0.024 um).
     - ``make pins`` on each hand-off
     - S: Pins, Outline

Release 4.1: store address flag in metal
----------------------------------------

The plan of release 4.1 (*Vestibule-MXU specification*, section Store
address flag, as first written, with the interface's bit 5 and the map
``eco/store_address.map``) was reviewed from the requirements, that plan
and release 4.0's run records, before the first whole sign-off of the
change. The review traced the routed 4.0 top's netlist and layout,
applied the map to a copy of the 4.0 netlist with a script of its own,
timed the top in the static timer at SS and FF in both modes with the
changed nets' wire estimated, ran five equivalence checks, and worked the
crossing, both resets, the scan chains and the flag's cycle by hand. It
found sound: the cells and flop clocks of the four clusters (``spare_c09``
holds the only ``ring_clk`` flop), the select pair of the holding bit, the
crossing (a flag that rises just after a transfer samples reaches a read
about 9.2 ring cycles later, inside the 10 the interface allows), both
resets alone, the scan polarity, lengths and chain ends, the flag's cycle
(set at the end of g + 1, first row on the pins in g + 5), and the read
decode. On its estimates no new or changed path came near zero: the least
hold at FF was +21.8 ps, on chain 21's hop into the flag flop. The rows
below are the faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - F1
     - The reviewer's own application of the map to the 4.0 netlist, with
       the spare flops under their layout names, was not proved equal to
       the patched RTL: the equivalence checker ended undecided after 694
       s (three runs, also with the 4.0 hints and with the resets named),
       and proved it in 8 s once the three flops carried their registers'
       names.
     - high
     - None in the layout. The project's check on the ECO stage's own
       netlist, with the spare names, proved it EQUIVALENT, and the
       netlist with the flag's AOI21 made an OAI21 NOT EQUIVALENT (runs
       store-r4 and release-4.1), and sign-off's equiv check passed (runs
       record-4.1 and release-4.1). The difference from the reviewer's copy
       was not found.
     - ``make mxu_top_eco-equivalence`` and its bad case, sign-off equiv
     - runs/release-4.1.rst
   * - F2
     - The plan said that the ECO adds no cell, but sign-off's frozen
       check counts the two tie-highs whose outputs were open on 4.0
       (``spare_c05_tie_hi``, ``spare_c07_tie_hi``) as added, as on 2.2.
       The section of the release history that the plan cited did not
       exist.
     - low
     - The plan says so, and the goals are 2 added, 0 removed, resized
       and moved, and 54 nets rerouted by the map, derived in the release
       record. The router moved one more net by a track (run store-r4), so
       the goal is 55.
     - sign-off frozen and goals
     - S: Store address flag; H: Release 4.1
   * - F3
     - The plan said that the term loads no net of the credit count, but
       its ``drain_active`` input (``net582``, a buffered copy) feeds
       ``credit_count[4]`` and a command port's ready, at 169.5 ps of
       setup at SS (3.7 ps less with the new branch, estimated).
     - low
     - The term takes ``tag_valid[0]``, the tag of the row issued in the
       cycle before, in place of ``drain_active``. It is high in the same
       cycle g + 1 after the grant, and its net feeds only the next tag
       stage and the scan chain.
     - ECO slack report, map check, equivalence
     - S: Store address flag; RTL patch; map
   * - F4
     - After 4.1 the top has no free ``ring_clk`` spare flop, and the
       ring node's three clusters (7, 9 and 10) have no AO22 left, so no
       later metal-only change on these base layers can add ring-domain
       state.
     - low
     - Written down. A further ring-domain register needs new base
       layers.
     - none
     - S: Store address flag; H: Release 4.1
   * - F5
     - The sections Test and Spare flip-flop clock still said that no
       spare flop is on a chain and that the chains stay as they are.
     - low
     - Both say that release 4.1 joined three spares to chains 19, 21 and
       31 (539, 539 and 161 flops).
     - ``make scan-shift-mxu_top_eco``
     - S: Test, Spare flip-flop clock
   * - F6
     - The plan and the map said that bits 0 and 5 read zero for
       registers 1 and 5 on 4.0, but bit 0 of register 1 is ``ERROR`` bit
       0. The logic is right, since the bit 0 term serves register 5 only
       and is ORed with the old value.
     - low
     - The wording names bit 0 of register 5 and bit 5 of register 1.
     - run ``ring`` (register reads on the ECO'd netlist)
     - S: Store address flag; map

Release 4.2: register clock gates
---------------------------------

The register clock gates of release 4.2 (*Vestibule-MXU specification*,
section Register clock gates, as first written) were reviewed from the
requirements, that section, the Clocks and Spare cells sections and the RTL
change, before the RTL was committed. The review traced each enable cycle
by cycle against release 4.1's registers: an idle slice's drain data after a
STORE's last row, the merge and output data, the address tags across a row
issue, a one-cycle ``rst_n`` pulse (the synchronizer and the reset tree give
every region at least two reset edges) and a reset in the middle of a STORE,
a command in the first cycle after ``rst_n`` rises (``coreN_cmd_ready`` is
still low, so the input gate stays shut), and every reader of the head
fields, each of which qualifies them with ``head_valid``. These hold, and no
cycle count changes. It timed the gating checks with the flow's corner
script on the first routed build with the gates (run power-r1): the least
enable slack at SS is 176.6 ps for the input gates (from ``core0_cmd_valid``
with its 500 ps input delay, the gate's clock 63 to 68 ps ahead of its
flops), 132.6 ps for the head gates, 151.1 ps for the buffer gates, 180.0 ps
for the first tag gate, 616.1 ps for the merge and output gates and
586.9 ps for the slice's drain gates, and at FF at least 316.0 ps. Hold into
the gated flops at FF is at least 15.9 ps at the top and 38.0 ps in the
slice in both modes, and flat timing gave insertion 363.5 ps, skew 39.1 ps
and the four slice clock pins within 0.7 ps. Every gate's test pin is on
``scan_en``, and the gated flops shift on their chains. The routed top's
netlist passed five testbench runs and three four-state runs. The review did
not run the workload power, equivalence or sign-off. The rows below are the
faults that it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 11 11

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Written into
   * - R1
     - Enable terms that only keep values that no check of the testbench
       reads survive it. Four were run and passed the runs store_address
       and core_reset in two and four states: the first tag stage enabled by
       ``row_issue`` alone, the merge enabled by ``merge_loads[1]`` alone,
       ``merge_loads`` reset to zero, and the input gate enabled by
       ``cmd_valid`` alone. The same holds by reasoning for any enable stuck
       at 1. The testbench reads ``l2_st_data`` and ``l2_st_addr`` only with
       ``l2_st_valid``.
     - medium
     - None in the design. Mutants that change an output in an idle cycle
       are caught by the lockstep run at the pins (R2). Mutants that change
       no output (an enable stuck at 1 gives release 4.1's function, the
       input gate on ``cmd_valid`` alone loads a value that is not read) are
       left to sign-off's set-aside proof, or stand in signoff/pending with
       that reason where sign-off's mutant run finds one.
     - ``make lockstep-bad``, sign-off mutants at both levels
     - Register clock gates
   * - R2
     - The draft cited a lockstep run that the repository did not have, so
       nothing compared ``l2_st_data`` and ``l2_st_addr`` in idle cycles.
     - medium
     - ``make lockstep`` runs the fold's RTL beside the gated RTL through
       their ports on random commands, beats, credits, core resets and a
       scan window, compares every output of ``mxu_top`` in every cycle, and
       fails on three enable mutants (``make lockstep-bad``). It is a step
       of CI and of ``make signoff``.
     - ``make lockstep``, ``make lockstep-bad``
     - Register clock gates
   * - R3
     - The top's hold buffers took 7.61% of cell area after the ECO of run
       power-r1, against 6.86% in release 4.1 and the limit of 8%. The
       increase is on scan inputs (3,948 to 4,296 buffers), which points to
       shift hold between chain neighbours on gated and free clock
       branches.
     - medium
     - Measured again on each rebuild and recorded with the other clock
       figures in the release record.
     - check-targets-mxu_top
     - runs/release-4.2.rst
   * - R4
     - The top's registers stood 3.5 ps before the slices' at SS and 7.2 ps
       after them at FF, 2.8 ps inside the 10 ps limit. The joint trim had
       predicted -4.8 and +5.8 ps, so its allowance for the placement
       estimate (``htree_estimate_bias``) was 1.3 and 1.4 ps off.
     - low
     - The allowance is measured again on power-r1 (-3.9 ps at SS, -1.6 ps
       at FF), and the trim runs again on the rebuild.
     - flat timing, check-targets-mxu_top
     - Clocks, runs/release-4.2.rst
   * - R5
     - The first layout run was built without the ring node's extra spare
       cells, and the spare section gave no count of spare flip-flops by
       clock and unit.
     - low
     - The rebuild has them. The spare section gives the count (18 at the
       top, 3 of them on ``ring_clk``) and why cluster 09's own flop stays
       on ``clk``.
     - mxu_top-check-floorplan (``spare_units``) and its bad cases
     - Spare flip-flop clock
   * - R6
     - The draft put 3.5 mW of release 4.1 in the gated groups' clock pins,
       which is their whole internal power with the data included. The
       clock pins took about 3.3 mW.
     - low
     - The section quotes release 3.0's register table by pin (0.96, 4 x
       0.31 and 1.09 mW), and the release record gives the table for 4.1
       and 4.2.
     - ``make power-pins``
     - Register clock gates, runs/release-4.2.rst
