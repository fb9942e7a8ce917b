Vestibule-MXU specification
===========================

Vestibule-MXU is the shared matrix unit front end of a four-core CPU cluster.
Each of the server processor's 16 clusters carries one. The unit takes
outer-product, operand-load and tile-store commands from the four cores, runs
them on one 8 x 8 grid of INT8 multipliers with INT32 accumulators, and writes
finished tiles to the cluster L2. It is built in ASAP7 for 1 GHz (1.000 ns)
at the slow corner, so that one layout serves the 1 GHz and the 900 MHz
parts of the cluster, in two levels: the slice partition ``mxu_slice``, hardened
once and placed four times, and the top ``mxu_top``, which holds the command
queues, the scheduler, the spine, the tile drain and the configuration ring.
The grid is of the kind used as a matrix engine beside RISC-V cores (see
*Multi-Partner Project: Advancing European Semiconductor and Chiplet
Innovation Through the Bavarian Chip Design Center*, section IV.A.1,
Systolic Array-based GeMM), and the slices follow the practice of hardening
one tile and replicating it (see *MemPool Flavors: Between Versatility and
Specialization in a RISC-V Manycore Cluster*, slides "Baseline MemPool: The
hierarchical architecture").

What you see at the ports and registers is specified in doc/interface.rst,
which is the binding description of behaviour. This page gives the design
behind it, and refers to that page rather than repeating port lists, register
maps or order rules.

================================  ===================================================
Item                              Name
================================  ===================================================
Levels                            ``mxu_slice``, ``mxu_top``
Slice instances                   ``u_slice0`` (south-west, rows 0 and 1),
                                  ``u_slice1`` (south-east, rows 2 and 3),
                                  ``u_slice2`` (north-west, rows 4 and 5),
                                  ``u_slice3`` (north-east, rows 6 and 7)
Clocks (SDC names equal ports)    ``clk`` (1.000 ns), ``ring_clk`` (5.0 ns, asynchronous)
Modes                             ``func``, ``shift`` (both clocks at 10.0 ns, ``scan_en`` high)
Resets                            ``rst_n`` (core domain), ``ring_rst_n`` (ring domain)
Sizing parameter                  ``COLUMNS`` = 8, PE columns per slice
Backing memory                    ``fakeregfile_64x64`` behind ``sram_64x64_1r1w``, two per slice
Wrappers                          ``clock_gate``, ``sync_2ff``, ``reset_sync``
================================  ===================================================

Function
--------

Each core owns four tiles of 8 x 8 INT32 accumulators and eight operand slots
of 128 bits. A tile of a core is a context, numbered ``{core, tile}``, so there
are 16 contexts. The cores share nothing but bandwidth, which is why only the
order of one core's own commands is defined.

In normal operation a core streams pairs of commands. A LOAD reserves an
operand slot, and once the unit signals the reservation, the core asks its L2
for the 128-bit beat, which holds the A vector (one signed byte per grid row)
and the B vector (one signed byte per column). A MAC or MUL on a tile reads the slot and adds the outer product
``A x B`` into the tile, or writes it. When the tile is complete, a STORE sends
it to the L2 as eight rows of 256 bits and then signals completion to the core.

A command port takes one command a cycle. A LOAD needs no queue entry and no
cycle at the queue head, so a core streaming LOAD, MAC pairs issues one outer
product every other cycle, and two such cores with resident tiles keep the
grid busy every cycle at 64 MACs per cycle. Had every LOAD taken a head cycle
as well, one core would reach one outer product every three cycles, which is
the kind of loss that explicit loads cost a scalar core in a matrix product
(see *MemPool Flavors*, slides "Matmul again... what flavor to pick?").

The unit is built from these parts:

========================  ===============================  ===========================================================
Part                      Where                            Content
========================  ===============================  ===========================================================
Command ports (four)      top, south spine                 input flops, four-entry command buffer, LOAD
                                                           reservation, eight-entry queue with a registered head
Operand slots             top, spine centre (cores 0, 1)   4 x 8 slots of 128 bits, landing order per core,
                          and north spine (cores 2, 3)     landed and written bits
Scheduler                 top, south spine                 grant, bank tags, victim choice, pins, swap engine,
                                                           store credit counter
Spine launch              top, spine centre                slot read, A bytes per slice, B broadcast, launch flops
Slices (four)             ``mxu_slice``                    16 PEs with two accumulator banks each, multiply and add,
                                                           swap path, two backing memories, drain read
Drain                     top, south and north spine       row sequencer (south), OR merge and output flops (north),
                                                           store responses
Ring                      top, south to north              ring node on ``ring_clk``, status counters, crossings
========================  ===============================  ===========================================================

Pipeline
--------

An outer product takes six register stages from its grant to the
accumulators, and every slice sees the same stages, so all four slices update
in the same cycle.

=====  =====================  ==================================================================
Cycle  Where                  Work
=====  =====================  ==================================================================
0      top, south spine       four-way round robin over ready MAC and MUL heads, context tag
                              match against the two banks, bank select, registered
1      top, spine centre      operand slot read (8:1 per core, then 4:1), A bytes chosen per
                              slice, registered in the launch flops of each slice
2      boundary               wire from the launch flops to the slice input port flops
3      slice                  A, B, bank, mode and valid registered in copies per PE group
4      slice                  8 x 8 signed multiplies, registered
5      slice                  32-bit add into the selected bank (MUL writes the product)
=====  =====================  ==================================================================

The grant in cycle 0 starts from flops only. Each queue keeps its head in a
register, and the bank tags, slot landed bits and bank busy bits are
registered. It is a one-hot round robin, a two-entry tag compare and a bank
select, with a target of 700 ps of logic at the slow corner. The slots of
cores 2 and 3 are read in the north spine and their 128-bit result travels to
the launch flops at the centre within cycle 1.

A STORE uses its own path, which avoids the slot read.

=====  =====================  ==================================================================
Cycle  Where                  Work
=====  =====================  ==================================================================
0      top, south spine       STORE granted, credit spent, first row request registered
1      boundary               row request (``drain_valid`` to the owning slice only) reaches
                              the slice port flops
2      slice                  bank and row selected, row registered in ``drain_data``
3      top, north spine       four slices' rows ORed into the merge flops
4      top, north spine       output flops loaded
5      north pins             row 0 on ``l2_st_*``
=====  =====================  ==================================================================

Rows follow one a cycle while credits last. A slice holds ``drain_data`` at
zero when it is not reading, so the merge is a plain OR.

A command moves through its port as follows. It is taken at the pins in cycle
a and sits in the input flops, enters the command buffer in a + 1, and reaches
the buffer head in a + 2, where a LOAD is reserved or a MAC, MUL or STORE moves
into the queue. ``coreN_rsp_load`` is high in a + 3. A STORE reaches the grant
in a + 3 at the earliest, which puts its first row on the north pins in a + 8.
A beat at the pins in cycle b is written into its slot at the end of b + 1, and
a MAC or MUL that reads it can be granted from b + 2.

Two spacings follow from these tables and are kept by the scheduler. A MAC or
MUL granted in cycle g lands at the end of g + 5, and a STORE granted in cycle
s reads row r in cycle s + 2 + r when rows leave back to back. A STORE of a
tile can therefore be granted four cycles after the last update of that tile.
An update of a tile whose STORE is draining is granted only from the cycle
after the drain's last row request, which is s + 8 when no credit stalls the
rows (section Scheduler rules). The hazard alone would allow s + 4, five
cycles before the drain reads row 7. A swap must likewise not read a bank's
first quarter before the bank's last update has landed, and no operation is
granted to a bank before its swap has written the last quarter.

Residency and swaps
-------------------

Every PE holds two accumulator banks, so two of the 16 contexts are resident
at a time. The scheduler keeps, for each bank, a valid bit, the context, a
dirty bit, a pinned bit and a busy state (updates, a drain or a swap in
flight), and for each context a written bit. A tile that was never written
reads as zero.

A head operation whose context is not resident asks for a bank only when it
is otherwise ready: a MAC or MUL whose slot has landed, or a STORE whose
core's earlier beats have all landed, with the drain free and a credit
available. A core that waits on the L2 therefore never holds a bank. Requests
are served round robin by core.

The victim is chosen in the cycle of the request. A bank whose valid bit is
clear is taken first and needs no spill. Otherwise the victim is the least
recently granted bank that is not pinned and gets no grant in that cycle. From
the next cycle nothing is granted to the victim, and the swap starts once the
victim's last update has landed and its drain has read its last row. A bank is
spilled only when dirty, and the incoming context is filled from the memories
only when written, else the bank is loaded with zeros.

The incoming context is pinned, so that two waiting cores cannot take a bank
from each other before either has used it. The pin is released when its core
has been granted eight operations on the context, or, after the first grant,
in any cycle in which that core has no ready operation on that tile at its
queue head. The second condition covers a core that goes idle, whose pin would
otherwise keep the bank forever.

A swap runs in all four slices at once. In each of four cycles a slice writes
one quarter of the victim through the memories' write port and reads the same
quarter of the incoming context through the read port, and the bank takes the
new quarter one cycle after its read. A quarter is one local row by four
columns, 128 bits, stored as 64 bits in each of the two memories at address
``{context, quarter}``. doc/interface.rst gives the slice's cycle numbers. From
the choice of victim to the first grant on the new context a swap takes about
12 cycles when the victim is idle.

The memory gives read data 218 ps after its clock in its Liberty view, which
is a typical-corner view only, and asks for 50 ps of setup and hold on its
inputs. The bank write at the end of the next cycle leaves about 780 ps of the
1,000 ps period (760 ps under the 10% derate on the memory), before
uncertainty and setup, for the wire back across the slice and the bank's
input select. These margins are estimates, and sign-off derates the
memory's typical-only view by 10% when it times the path.

Memory clocks
~~~~~~~~~~~~~

The memory's Liberty view charges 1.345 pJ on each edge of each clock pin,
whatever ``ren_in`` and ``wen_in`` are, so a memory whose clocks run in every
cycle draws 5.38 pJ a cycle with no access at all. Each memory port
therefore has a clock gate (``clock_gate``) inside ``sram_64x64_1r1w``:
``u_read_gate`` drives ``rclk`` and is enabled by ``read_enable``, and
``u_write_gate`` drives ``wclk`` and is enabled by ``write_enable``. The
macro keeps ``ren_in`` and ``wen_in`` on the same enables, so it sees every
access as before, and a memory clock pulses only in a cycle that reads or
writes that port.

A slice has four memory clock gates, one for each clock pin of its two
memories, and 36 clock gates in all with the 32 bank gates. The two memories
share their enables, so two gates would give the same function. One gate a
pin is used because each gate then stands beside its own pin and drives one
25 fF pin over a few microns, and because the gate takes the place of a leaf
buffer of the register tree (section Clocks).

The clock tree stage sizes each memory gate to ICGx5 in LVT
(``cts_memory_gate``). Into one 25 fF pin it takes 58 ps at SS and 32 ps at
FF with a 66 ps edge at SS, about the delay of a leaf buffer, so each memory
is clocked with the registers of its branch, as in release 2.3, and its
inputs keep their hold and its read data its setup. The wrapper's ICGx1
would take 188 ps at SS, with a 361 ps edge beyond the kit's 320 ps limit
and the memory's 227 ps table.

The swap engine drives both enables. In the first quarter, cycle p + 1 of
doc/interface.rst, they come from the swap port flip-flops (``swap_valid``
with ``swap_fill`` for the read and ``swap_spill`` for the write), and in
quarters 1 to 3 from the held request and the engine's stage flip-flops.
Both are decoded from flip-flops on ``clk`` in the cycle before the edge that
they gate. The gate's latch is open while ``clk`` is low and holds the enable
while it is high, so the gating check is a setup check at the gate's rising
clock edge and a hold check at the same edge. The enable's path is a flop
and two levels of logic in the swap engine, so setup has most of the period
in hand, and hold is met because the enable's flops are clocked one buffer
stage after the gate (section Clocks).

``clock_gate``'s test pin follows the rule of the bank gates: it is
``scan_en``. In mode ``shift`` every memory clock therefore runs at the
shift clock, as both did in release 2.3. The enables come from scan
flip-flops during shift, so without the test pin the memory clocks would
start and stop with the shifted data, and the shift mode would have clocks
that depend on the pattern. With it, every gated clock of the slice is a
free-running clock in shift for timing and simulation alike. The memories
are not on the chains, and their contents are not kept through a scan test,
as before.

Memory power by swap rate
~~~~~~~~~~~~~~~~~~~~~~~~~

A gated clock pin draws 2 x 1.345 = 2.69 pJ in each cycle that accesses its
port, and nothing in other cycles. A swap with a fill reads each memory in
four cycles, and a swap with a spill writes each memory in four cycles. For
a swap rate of s swaps a cycle at 1 GHz, of which a share f fills and a
share w spills, the clock pins of one slice's two memories draw

    P_clock = 2 x 4 x 2.69 pJ x 1 GHz x s x (f + w) = 21.5 mW x s x (f + w)

and the memories draw in all

    P_memories = P_clock + P_inputs + 2 x 2.0 mW + 2 x 0.129 mW

where 2.0 mW a memory is the specification's estimate, which sign-off adds
to each instance, and 0.129 mW is each memory's leakage in its view. The
view also charges 0.013 pJ on each edge of each of a memory's 142 input
pins, whatever the clocks do, so P_inputs follows the toggling of the
addresses, enables and write data and is not changed by the gates. Two
swaps never overlap, so s is at most 1/4. Back-to-back swaps with a spill
and a fill (s = 1/4, f = w = 1) give P_clock = 10.76 mW, which is what the
ungated clocks of release 2.3 drew in every cycle, and their write data,
changing in half its bits each cycle, adds P_inputs of about 0.8 mW a slice
(2 x 64 x 0.5 x 0.013 pJ a cycle). The worst case is therefore release
2.3's figure plus the four gates' own power, whose clock pins run in every
cycle. Every memory figure here rests on the memory's typical-only view and
the specification's 2 mW estimate, and is an estimate.

The workload run keeps both of its tiles resident. Its two swaps bring each
tile into an empty bank and fill it with zeros, since neither tile was
written before, so they neither read nor write a memory, and P_clock is zero
on the workload. Sign-off read 4.258 mW for the two memories of a slice on
the workload (run record-3.0): their 0.258 mW of leakage and the 4.0 mW
estimate, with no clock or input pin power, as derived. Release 2.3 read
15.018 mW, of which 10.76 mW was the ungated clock pins. The four memory
gates drew 0.002 mW together.

==================================  ===========  ============  ==========  ==========  ===========
Slice, two memories (mW)            ``P_clock``  ``P_inputs``  Estimate    Leakage     Total
==================================  ===========  ============  ==========  ==========  ===========
Workload, release 2.3 (ungated)     10.76        0             4.0         0.26        15.02
Workload, release 3.0               0            0             4.0         0.26        4.26
Back-to-back swaps, release 3.0     10.76        about 0.8     4.0         0.26        about 15.8
==================================  ===========  ============  ==========  ==========  ===========

The first two rows are sign-off's figures, in which the input pins drew
nothing in either release, and the third is derived. No run with
back-to-back swaps was made, since the power check runs the workload only.

Scheduler rules
~~~~~~~~~~~~~~~

The protocol models settled these rules, which the RTL follows:

* A STORE is granted at least four cycles after the last MAC or MUL grant to
  its bank, so that the drain, which reads row 0 two cycles after the STORE's
  grant, sees the update that lands at the end of the sixth cycle.
* A MAC or MUL is granted to a bank only from the cycle after the drain's last
  row request on that bank.
* A swap starts only when no grant went to the victim in the two cycles
  before and the victim's last row has been requested. The swap request
  passes the same two register stages as an operation, and grants to the new
  context start eight cycles after the swap starts.
* One swap runs at a time, and a new victim is chosen only when the swap
  engine is idle. An empty bank is chosen first. The victim's tag takes the
  incoming context when it is chosen.
* MAC and MUL grants, STORE grants and bank requests each have their own
  round-robin pointer by core. A bank counts as granted in a cycle by its
  MAC or MUL grant, or by its STORE grant when there is none.
* The eight grants that end a pin include STORE grants. A STORE that waits
  for the drain or for a credit is not ready, so after its first grant it
  releases the pin.
* A MAC or MUL grant sets the bank's dirty bit and the context's written
  bit. A STORE sets neither.

Sizing parameter
----------------

``COLUMNS`` sets the PE columns per slice. The statement of work accepts 6 to
10, and the design uses 8, because 8 is the only value that meets the other
targets.

=======  ==========  ====================  ===========  ===========  ===================
COLUMNS  MACs/cycle  Backing bits/slice    B bytes      Row bits     Quarter
=======  ==========  ====================  ===========  ===========  ===================
6        48          6,144                 6 of 8       192          3 columns
7        56          7,168                 7 of 8       224          3.5 columns
8        64          8,192                 8 of 8       256          4 columns
9        72          9,216                 9 of 8       288          4.5 columns
10       80          10,240                10 of 8      320          5 columns
=======  ==========  ====================  ===========  ===========  ===================

Below 8 the grid misses 64 MACs per cycle. Above 8 the 16 contexts no longer
fit two 64 x 64 memories per slice (8,192 bits), the B vector outgrows bits
127:64 of the beat, and a row outgrows the 256-bit store port. Odd values split
a column across quarters. The RTL keeps ``COLUMNS`` as a parameter, elaborates
at 6 and 8, and stops elaboration with a message at any other value. CI
elaborates the design at 6 and checks that an elaboration at 7 fails.

Sizes and margins
-----------------

============================  ===================  ======================================================
Quantity                      Value                Derivation
============================  ===================  ======================================================
Operand slots per core        8                    held for the L2 round trip plus 4 cycles, one LOAD
                                                   per two cycles, round trip of 12 cycles
Queue entries per core        8                    about 7 MACs wait for their beats at that round trip
Command buffer per core       4                    ``coreN_cmd_ready`` is a flop, so two entries are
                                                   kept free for commands already on their way
Store credits                 16                   credit loop of at most 15 cycles at one row a cycle
Accumulator bits per slice    1,024                16 PEs x 2 banks x 32 bits
Bank-select loads per slice   32 gate enables,     one clock gate per PE bank, and the
                              512 read selects     read of the bank that the add takes, 32
                                                   bits in each PE from its own flop
Clock gates per slice         36                   32 bank gates, and one gate for each of the
                                                   four memory clock pins
Backing bits per slice        8,192                16 contexts x 512 bits, two 64 x 64 memories
Slot flip-flops               4,096                4 cores x 8 slots x 128 bits
============================  ===================  ======================================================

Operand slots
~~~~~~~~~~~~~

Let R be the L2 round trip, from a ``coreN_rsp_load`` pulse to the beat at the
pins. A LOAD reserved in cycle a + 2 pulses in a + 3, its beat arrives in
a + 3 + R, and the MAC that reads it can be granted in a + 5 + R. The slot is
free for the next LOAD from the cycle after that grant, so it is held for
R + 4 cycles. A core that streams LOAD, MAC pairs reserves one slot every two
cycles and goes round its eight slots in 16 cycles. Eight slots thus carry the
full rate for R of up to 12 cycles, which is the condition that
doc/interface.rst states and that the workload run uses. The MAC of each pair
waits in the queue from a + 4 to its grant, which is R + 2 cycles, so at R = 12 a core
has about seven MACs queued, within the eight entries. The MAC is taken at
the pins in a + 1, one cycle after its LOAD.

Store credits
~~~~~~~~~~~~~

The credit counter sits in the south spine beside the scheduler, and a credit
is spent in the cycle in which each row request is issued. From that cycle the
row needs 5 cycles to reach the north pins, the L2 may take up to 6 more to
return its credit, and the credit needs at most 4 cycles to come back
through the north pin flop, up to two flop stages down the spine, and the
counter. The loop is therefore at most 15 cycles, and 16 credits keep back-to-back STOREs at one row a cycle with
a cycle to spare. Because the scheduler and the drain read the counter
directly, no row can leave without a credit.

Bank select
~~~~~~~~~~~

Each slice holds 1,024 accumulator bits. The bank select is registered in
cycle 0, copied into each slice's launch flops in cycle 1 and into the copies
per PE group in cycle 3, and it reaches the banks only through their clock
gates. Each slice has one clock gate for each bank of each PE, so the select
drives 32 gate enables per slice, each from its group's copy, rather than
1,024 flop enables, and no single net drives them all. The select also
chooses the bank that the PE's add reads in cycle 5. Each PE registers the
select in its own flop in cycle 4, so that flop drives the 32 read selects
and the two gate enables of its PE and nothing else.

Cells and area
~~~~~~~~~~~~~~

==============  ==============  ==============  ==============  ==============  ===========
Level           First estimate  Planned size    Sign-off bound  Release 4.0     Spare cells
                                                                synthesized
==============  ==============  ==============  ==============  ==============  ===========
``mxu_slice``   22,000 cells    10,000 cells    20,000 cells    9,785 cells     264
``mxu_top``     17,000 cells    17,000 cells    34,000 cells    17,652 cells    240
Unit            105,000 cells   57,000 cells    114,000 cells   56,792 cells    1,296
==============  ==============  ==============  ==============  ==============  ===========

The planned size of each level is the count that the plan now expects. The
sign-off bound is the locked ``cells`` limit, twice the planned size,
because synthesis settings alone move a count by half. The first synthesis
of the slice came to 10,006 cells, less than half of its first estimate,
because a PE maps to about 500 cells (a signed 8 x 8 multiplier, a 32-bit
adder, 64 accumulator bits and its copies of the operands). The function
was kept and the slice's planned size was corrected to 10,000 cells. The
unit counts four slices and the top.

The synthesized counts are those of release 4.0, at 1 GHz and high effort,
read by sign-off on run record-4.0. The slice came to 9,785 cells, as in
release 3.0 (9,761 in releases 2.0 to 2.3, before its four memory clock
gates), and the top to 17,652, against 17,834 in release 3.0, from the same
sources but for the value of ``REVISION``. The spare cells are added after
synthesis and counted apart (section Spare cells): on release 4.0, 22
clusters of 12 cells in a slice and 16 clusters of 15 at the top (22 and 18
in release 3.0, 20 and 16 in releases 2.1 to 2.3), since the spare script
sizes the count from the placement.
Release 1.0's first synthesis (10,006 and 18,289 cells, 1,461 um2 of slice
cells and 468 um2 of memory, 3,377 um2 of the top's own cells) stands in
its run records.

The slice's core follows from its cells and memories at 54% utilization:
(1,452 + 468) / 0.54 is about 3,556 um2, which the floorplan of release 4.0
makes 72.7 x 48.9 um with the short edge facing the spine (releases 1.0 to
3.0 had 53.6 x 66.2 um with the long edge facing it, and the plan's first
estimate was 68 x 84 um). The two memories are 8.36 x 28 um each.

The top's flip-flops, estimated from its structure, come to about 7,900.

============================================  ===========
Group                                         Flip-flops
============================================  ===========
Operand slots                                 4,096
Queues (4 x 8 x 39 bits)                      1,248
Command buffers and input flops               800
Launch flops and slice request flops          400
Merge and output flops                        550
L2 load input flops and landing order         230
Scheduler, credits, counters and responses    330
Ring node and crossings                       250
============================================  ===========

As scan flops of 0.36 um2 these alone take about 2,900 um2, more than the
first estimate of 2,700 um2 for all the top's cells. The spine width is
therefore set from the first synthesis area of each spine region, as the
floorplan below says, and not from that estimate.

Pins
~~~~

The top has 408 pins on the south edge (clocks and resets, four command and
response ports of 48 pins, the L2 load return, the ring input with its four
node number straps ``ring_node_id`` and the scan inputs) and 368 on the
north edge (the L2 store port, the ring output and the scan outputs). The
pins of each edge stand 0.096 um apart, two M5 tracks, in one group at the
edge's centre, 38.7 um long on the 190 um south edge. The straps came with
release 1.1 as an ECO on the routed top, so they sit on the free M5 track
just east of ring input bits 36 to 39 rather than in a group of their own.

A slice has 365 pins on its spine-facing edge, all on M4 as in release 3.0.
From release 4.0 that edge is the slice's short one, 48.87 um of core, so
the pins take two M4 tracks each (0.096 um) and span 34.9 um. A pitch of
three tracks (0.144 um, release 3.0) would need 52.4 um. Moving some pins to
M2 would relieve the edge, but M2 carries the rails and the cells' own pin
access, and every pin keeps its release 3.0 layer.

=====================================  =====  ==========  ==========  ======================
Group, from the end nearest the spine  Pins   Layer       Length      Slice edge (y, um)
centre
=====================================  =====  ==========  ==========  ======================
``op_``                                83     M4          7.9 um      42.97 to 35.10
``swap_``                              12     M4          1.1 um      35.00 to 33.95
``clk``, ``rst_n``, ``scan_``          11     M4          1.0 um      33.85 to 32.89
``drain_``                             259    M4          24.8 um     32.80 to 8.03
=====================================  =====  ==========  ==========  ======================

The positions are those of the unmirrored slice (``u_slice0``), whose die
is 51.03 um tall. The group is centred on the edge, and each pin then goes
to the nearest M4 track, up to 0.024 um away. The pin comparison of ``make
signoff`` holds each pin's edge, layer and order to release 3.0's tables and
its position to these rules within half a track.

Floorplan
---------

The die is a north-south spine between two columns of slices, with routing
bands along the south and north edges. The slices are placed as two
mirrored pairs, with a plain channel of at most 12 um between the south pair
and the north pair. From release 4.0 the unit fits a parent region of at
most 190 um by 140 um (26,600 um2), beside the cluster's L2 banks. Release
3.0's die of 144.0 x 174.4 um was 34.4 um too tall, and its floorplan stands
in *Release history*, section Floorplan of releases 1.0 to 3.0.

==============  ===========  ============  ==========================================
Instance        Place        Orientation   Pins face
==============  ===========  ============  ==========================================
``u_slice0``    south-west   R0            east, ``op_`` and ``swap_`` at north end
``u_slice1``    south-east   MY            west, ``op_`` and ``swap_`` at north end
``u_slice2``    north-west   MX            east, ``op_`` and ``swap_`` at south end
``u_slice3``    north-east   R180          west, ``op_`` and ``swap_`` at south end
==============  ===========  ============  ==========================================

Mirroring both ways puts every slice's ``op_`` and ``swap_`` pins at the end
of its edge nearest the spine centre, so the cycle 2 wires from the launch
flops at the centre have equal length.

Outline
~~~~~~~

Two slices side by side and the spine must fit 190 um, and two slices with
the bands and the channel 140 um. The slice keeps its area and its 54%, so
it turns landscape. Its core is 181 rows by 1,347 sites (48.87 x 72.74 um,
3,554.7 um2), which release 3.0's synthesized cells and memories (1,452.1
and 468.2 um2) fill to 54.0%. With the 1.08 um margin the slice's die is
74.90 x 51.03 um, 3,822 um2, inside the locked 3,760 to 3,915 um2.

The top's core is the largest on whole sites and rows inside the region,
3,478 sites by 510 rows (187.81 x 137.70 um), so its die is 189.97 x 139.86
um, 26,570 um2. The floorplan script takes only the region from the top's
settings. It puts the slices at the core's corners on the 2.16 um grid that
keeps their tracks on the top's, gives the spine the width between the
columns, and shares the height between the rows equally between the south
band, the channel and the north band. The mirrored copies (MX and R180)
then move up to the next M4 track of the top, 0.018 um, since the slice's
die height is not a whole number of M4 pitches.

==================  ================  ===========  ===========  ============================
Region              Release 3.0       Release 4.0  Height or    Limit or use
                                                   width
==================  ================  ===========  ===========  ============================
Die                 143.96 x 174.42   189.97 x     26,570 um2   at most 190 x 140 um,
                                      139.86                    26,600 um2
Slice die           55.78 x 68.31     74.90 x      3,822 um2    3,760 to 3,915 um2
                                      51.03
Spine               28.46 um wide     35.26 um     full height  queues, slots, launch, merge
South band          11.88 um          11.88 um     full width   ports, L2 load, ring entry
Channel             11.63 um          11.63 um     between      plain, at most 12 um
                                                   pairs
North band          12.13 um          12.13 um     full width   store port, ring exit
==================  ================  ===========  ===========  ============================

Slices stand at (2.16, 12.96), (112.32, 12.96), (2.16, 75.62) and (112.32,
75.62) um. The free area around them, less their 1.08 um halos, is about
9,470 um2, which the top's 3,361 um2 of synthesized cells fill to 36%
(release 3.0 about 41%).

The spine's width follows from the outline, and the wires that run north
and south in it bound it from below. Release 3.0's routed top has 1,089
wire segments of 1,056 nets (493 on M3, 366 on M5, 230 on M7) crossing its
spine just north of the channel: the two south slices' drain rows to the
north merge (505) and the merge's own wiring (193), the L2 landing to the
slots (102), the slot array's wiring (174), and the drain control, launch,
ring and scan wires. There they took 60% of the tracks of a 28.5 um spine,
and its first global route was most crowded at that crossing (117% of what
detailed routing fills, before repair). The 35.3 um spine has about 2,200
tracks on M3, M5 and M7 once the M5 straps and the M5 to M8 stacks are
taken out, so the same wires take about 50% (M5 54%). This crossing, 76 to
90 um up the spine, is where each floorplan is judged at global route.
The spine's area, with the bands, holds the top's cells at the density
above.

Release 4.3 asked for a first global route of the top that overflows no
more than release 4.0's 122 tracks. It was not reached. The route's
overflow is about 280 tracks of signal wiring, one track each on gcell
edges spread over the spine, the channel and the north band, and the
non-default rule of the top's clock tree adds about 60 more and lifts the
peak above 100% in the spine's middle just north of the channel, where
the tree fans out (run cong-r1). On one layout the spares, the ring node's
abutting clusters and the 5,013 hold buffers of the 4.2 flow each changed
the overflow by less than 8 tracks when taken out, so none of them is the
cause. Between layouts that differ in one RTL constant or one spare
setting the figure ran from 342 to 952 tracks (runs cong-r1 to cong-r3,
scan-r1, scan-r2), which takes in release 4.0's 122 and release 4.2's
451. A density cap at the crossing, the drain merge moved over the north
slices and the rule kept to half the tree each made it worse or broke the
hold buffer limit (cong-r5 to cong-r7). Release 4.4's layout overflowed
by 1,273 tracks at its first route, with its peak at the same place (run
record-4.4). The global router's own rounds remove it before the route
ends, and detailed routing ends clean. No single group of cells or wires
was found whose removal brings the figure near the goal, so a lower one
needs fewer or shorter wires through the spine as a whole rather than a
setting of the floorplan or the spares.

Memories in the slice
~~~~~~~~~~~~~~~~~~~~~

Inside a slice the port flops line the spine-facing (east) edge, the PE array
fills the middle, and the two memories sit at the far (west) edge, so swap
data runs across the slice and drain data runs back to the port edge. The
memories (8.36 x 28 um, every pin on the macro's left edge on M4, 0.096 um
apart) no longer stack in the 48.87 um core (56 um and two halos). They stand
side by side in one row against the core's north edge, both mirrored (MY) so
that their pins face east, as in release 3.0: the first at (1.08, 21.60) um
against the core's west edge and the second at (18.08, 21.60) um. A memory
turned by 90 degrees would fit the height too, but its M4 pins would then
stand in a row along a horizontal edge, reachable only through vias from M5
at every other track and under the M5 straps. The memories keep a 2.16 um
halo.

The first memory's pins face the second one's back across a routing
channel. The memory obstructs M1 to M4 and the slice has no horizontal layer
above M4, so the first memory's wires leave their pins east on M4, turn
south on M3 (0.036 um pitch) or M5 (0.048 um) down the channel, and pass
under the second memory on M2 and M4. The channel holds no cell: a blockage
covers it from halo to halo and its rows are taken out. The hold buffers on
the first memory's inputs stand below it, and so do the 64 tie cells of its
write mask from release 4.2 on (see below). With the row against the north edge, every wire takes the one
passage under the second memory, which is 20.5 um tall with the halo. In
the middle of the core, the row would split them between passages of 9.7
and 11.2 um, and the read and write data (128 pins on the lowest 13.4 um of
the pin column) would fill the lower one.

================================================  ====================  ====================
Routing past the second memory                    Channel 6.48 um       Channel 8.64 um
                                                                        (chosen)
================================================  ====================  ====================
Wires of the first memory (144 signal pins and    208                   208
64 tied mask pins), all south
Channel tracks, M3 and M5 less the straps         296                   394
Channel use at its south end                      70%                   53%
Passage tracks under the second memory, M4 less   358                   358
the strap stacks, and M2 in the halo
Passage use, 144 signal wires                     40%                   40%
================================================  ====================  ====================

The 8.64 um channel, the two halos and two 2.16 um grid steps between them,
keeps the channel near half full with every wire running one way.

Pin access was checked in this orientation before the first layout run: the
router's pin access analysis on the slice's floorplan found an access point
on M4 for each of the 208 signal pins of both memories. That analysis does
not see the neighbouring memory, so the channel and the passage are judged
by the congestion of the first global route.

The first global route of release 4.0 was most crowded over the second
memory's north end, at 122% of what detailed routing fills, with 1,942
tracks over capacity at the first routes. Placement repair gives each of the
first memory's 64 tied write mask pins a tie cell of its own, and the
legalizer put each tie on the free site nearest its pin, which for these
pins lies east of the second memory at their own height, not below the
channel as intended. Their wires could pass the second memory only through
the 1.43 um strip between the memory row and the die's north edge, where M2
and M4 are the only horizontal layers, and 55 of the 57 nets in that strip
were mask ties. From release 4.2 the placement moves each tie that alone
drives a pin facing the channel to just outside the channel's nearer end
with rows, below its south end, legalizes it within 3 um and marks it
don't-touch, so that later legalization and repair cannot take it back
beside its pin. The mask wires then run south down the channel with the
memory's other wires, and the strip carries only the first memory's
address, enable and clock wires (14 nets). On the release 4.2 netlist the
first routes overflow by 857 tracks against 1,808 with the old placement,
the route is clear after one round instead of five, and the most crowded
place is in the array at 106% instead of the strip at 122% (figures of the
development runs recorded in the release 4.2 record).

The array then has 45.2 um of the core's width over its full height, and a
27.5 x 18.4 um region below the memory row. The slice's own tree, port
flops, scan, spares and repair took the core to 63% in release 3.0.

Longest wires
~~~~~~~~~~~~~

The new outline changes the two long wire groups as follows. The delays are
estimates at SS for a buffered wire on M4 to M7 (about 25 ps a stage every
40 um, with the kit's signal wire values), against release 3.0's measured
figures.

=================================  ==========  ==========  ===============================
Wire                               Length 3.0  Length 4.0  Estimate at SS, 1,000 ps cycle
=================================  ==========  ==========  ===============================
Drain row, south slice pins to     about 154   about 124   slice output figure 476 ps of
north merge flops (cycle 3)        um          um          its 700 ps budget in 3.0, about
                                                           20 ps less
Broadcast, slice op flops to the   about 67    about 65    325 ps in 3.0 with clock-to-
copies of the far PE column        um          um          output and setup (slack +619
(cycle 3)                                                  ps), about the same

Launch flops to slice op pins      about 40    about 35    latest slice input 413 ps of
(cycle 2)                          um          um          560 ps in 3.0
=================================  ==========  ==========  ===============================

The drain rows start 21 to 46 um up a south slice's edge and end in the
north spine above 127 um. The broadcast runs from the port flops at the
east edge (x 73) to the far column's copy flops (x about 30), up to 30 um
north or south of them. In release 3.0 it measured 100.9 ps of clock to
output, 172 ps of inverter, buffers and wire into seven loads and 52.6 ps
of setup at SS. Both stay well inside the cycle.

Power grid
~~~~~~~~~~

==============  =============  ============================================
Level           Signal layers  Power
==============  =============  ============================================
``mxu_slice``   M1 to M5       straps ending on M5
``mxu_top``     M1 to M7       M8 and M9 grid, M6 and M7 straps only where
                               they join M8 to the slices' M5 straps
==============  =============  ============================================

Static IR drop is limited to 2% of the supply on each rail, shared out as 0.5%
inside a slice and 1.5% in the top, because the drops of the two levels add.
The analysis assumes 2 mW for each memory, which is an estimate, since the
memory has only a typical view.

The pitches stay those of release 3.0. In the slice, M5 straps of both nets
stand every 2.7 um and are the slice's supply pins, and each memory's M4
rails meet three pairs of them. The first memory's centre lies within 0.13
um of a pair, as in release 3.0, but the second one's lies 0.83 um from the
nearest pair. Rebuilding release 3.0's grid with its memories at that phase
raised their share of the drop from 0.09% to about 0.15%, so the slice
should take about 0.15% (0.12% in release 3.0), well under 0.5%. At the top, M8 and M9 straps every 10 um carry the unit's 52 mW
from the bumps, with M6 straps every 2.7 um and M7 every 5.4 um over each
slice. The top's drop assumes a bump array of 40 um for each rail, the rails
alternating 20 um apart along each row, set at the die's centre: four rows
and nine columns on the new die (36 bumps), against five rows and seven
columns on release 3.0's (35 bumps), where the drop was 1.17%. The sources
follow from the outline and the M9 straps (scripts/supply_bumps.py writes
them into the top's sign-off configuration).

Spares in the new outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The distance rules stay (section Spare cells). A slice's cells now fill the
array (47.4 x 48.9 um) and the strips above and below the memory row, about
2,700 um2, so at least 2,700 / (2 x 12^2) = 10 clusters are needed, and the
shape (four squares each way over the array, two along each strip) makes it
about 20 to 24: 240 to 288 cells, 2.5 to 2.9% of the slice's 9,785
synthesized cells. Twenty-five clusters would pass 3%, and a replay of the
spare script's steps over an even fill of the new shape gave 23 to 25 with
the row at the middle and 23 to 24 with it against the north edge. The
slice's placement therefore stops at a 25th cluster
(``spare_max_clusters``). At the top the bands
are 188 um long, so each needs one cluster every 50 um (four each), the
spine about four beside the trunk, and the unit seeds some more: about 18 to
22 clusters, 270 to 330 cells, 1.5 to 1.9% of 17,834.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a functional
fix found after the base layers are made can be made in the metal and via
layers alone. Release 2.1 was the first to carry them, and each release
that makes new base layers places them again by the same rules. A
metal-only change on the current base layers adds no cell and moves none.
It frees spare inputs from their ties, joins the spares into the changed
logic and routes the new nets. Sign-off judges it with ``[frozen]`` and
``keep = ["base_layers"]`` against the routed layout of the base release,
so the spares, their ties, the fill and every other cell must already
stand where such a change needs them. The spares are
layout cells, not RTL: they serve the function by carrying its later fixes,
and until then they hold a fixed level and draw only leakage and, for the
flip-flop, its clock pin's power.

Mix
~~~

A cluster holds the whole mix of its level. Each spare answers one kind of
change that a metal-only fix most often needs.

==============================  =======================  ======  =====  ===============================================
Change                          Cell                     Slice   Top    Use
==============================  =======================  ======  =====  ===============================================
Extra term on a valid or ready  NAND2x1, LVT             1       2      the AND term, with an INVx2 after it
                                NOR2x1, LVT              1       2      the OR term, with an INVx2 after it
                                AOI21x1, LVT             1       1      a term added to an existing AND-OR or OR-AND
                                OAI21x1, LVT             1       1
Polarity                        INVx2, LVT               2       2      the term's output, a select's complement
Two-way choice                  AO22x1, LVT              1       1      with one INVx2 for the select's complement
                                                                        (the kit has no multiplexer)
One state bit                   SDFHx1, RVT              1       1      the design's register
New long net                    BUFx4f, LVT              1       2      a 100 um new net (17 fF) adds 58 ps at SS
Hold delay on a fixed path      BUFx2, RVT               1       1      the flow's own delay buffer
Ties                            TIELOx1, TIEHIx1, RVT    1 + 1   1 + 1  see the tie scheme
Cells a cluster                                          12      15
Area a cluster                                           1.30    1.59   um2
==============================  =======================  ======  =====  ===============================================

The top has two NAND2, two NOR2 and two BUFx4f a cluster, since its fixes
are mostly handshakes (the command queues, the scheduler and the slots),
where a new condition goes on a valid and on its ready together, and its
spine is 150 um long. A slice's likely fixes (a bank select term, a clock
gate enable, a drain choice, one bit of the spill and fill engine) need one
of each.

Drive strengths are x1, the smallest that the flow allows (the xp sizes are
barred since they crowd pin access), so that a spare loads the net it is
cut into with no more than the gate that synthesis would have put there
(0.96 fF for the NAND2x1 input). The inverters are x2 and the buffer x4f
because each drives a new net's return leg. The logic spares are LVT
because a fix lands on a path that will have lost slack to the detour
through the cluster: at 10 um a NAND2x1 LVT adds 33.3 ps and an RVT one
40.1 ps. The Vt of a spare cannot change in a metal-only fix, since a base
layer sets it. The flip-flop is the design's own SDFHx1 RVT, so that a fix
that uses it can join it to a scan chain in metal (cut the chain between
two flops, route its scan input and output into the gap and its scan
enable to ``scan_en``), and its clock pin and arcs match those of the
registers around it. The BUFx2 RVT is the delay buffer that the flow uses
for hold, and gives a fix the delay it may need on a path that it makes
shorter.

A fix maps onto a cluster as follows. An AND term is NAND2 and INVx2, an OR
term NOR2 and INVx2. A NAND2 with one input on the TIEHIx1 or a NOR2 left on
the TIELOx1 serves as a third inverter. A new state bit takes the SDFHx1,
with its reset as one more AND term, and is stored inverted where that
saves the INVx2 on its QN output.

Distance rule
~~~~~~~~~~~~~

A fix cuts a net, takes it through the cluster and back, so it adds two
wire legs of at most the distance ``d`` from the cells it touches to the
spare, and the spares' delay. The added delay at SS was computed with the
slow corner's Liberty and the kit's signal wire values (32.3 ohm and 0.173
fF a um): a NAND2x1 RVT driver, the spares, and a flip-flop's data pin, with
the wire's capacitance on both legs and its resistance as an Elmore term.

=====  ===============  ===================  ===================  ===================
d      NAND2x1 alone    AND term, NAND2x1    OR term, NOR2x1      NAND2x1 and
                        and INVx2            and INVx2            BUFx4f
=====  ===============  ===================  ===================  ===================
0 um   10.5 ps          21.1 ps              26.9 ps              29.8 ps
10 um  33.3 ps          43.8 ps              53.4 ps              47.4 ps
15 um  46.7 ps          54.2 ps              65.3 ps              56.5 ps
20 um  60.1 ps          64.2 ps              77.2 ps              65.4 ps
30 um  88.1 ps          84.7 ps              101.6 ps             83.3 ps
40 um  116.4 ps         107.2 ps             127.1 ps             101.4 ps
50 um  145.4 ps         131.0 ps             154.0 ps             119.9 ps
60 um  175.9 ps         155.6 ps             181.7 ps             139.1 ps
65 um  191.7 ps         168.1 ps             195.8 ps             149.2 ps
=====  ===============  ===================  ===================  ===================

The rule is set by the AND term, the qualifying term that a valid or ready
most often gains. The slack that a fix can expect is the worst setup slack
at SS, timed flat on release 2.0's routed layout, of the paths that pass
through the logic where fixes are likely, less the level's ECO setup
margin, which the fix's own timing closure keeps.

============================  ==================================  ========  ===============
Level, logic                  Worst path through it               Slack     Fix budget
============================  ==================================  ========  ===============
Slice, PE select flops        bank and operation select into      63.1 ps   51.1 ps
(bank select)                 the accumulate loop
Slice, spill and fill         engine to the memory write data     108.5 ps
Slice, drain selection        drain select to the drain data      175.3 ps
Slice, clock gate enables     into the gate enables               355 ps
Top, command ports, queues    worst endpoint                      102.2 ps  92.2 ps
Top, drain                    worst endpoint                      102.6 ps
Top, ring                     worst endpoint                      103.7 ps
Top, scheduler                worst endpoint                      143.3 ps
Top, operand slots            worst endpoint                      325.2 ps
Top, centre channel           worst path through any cell in it   172.1 ps  162.1 ps
============================  ==================================  ========  ===============

The slice's margin is 12 ps and the top's 10 ps. The AND term then reaches
13.5 um in the slice, 33 um at the top, and 62 um in the centre channel,
or 69 um there with the cluster's BUFx4f on the return leg in place of the
INVx2. A cluster spans up to 1.5 um from its centre once legalized, so the
rule measures from each placed standard cell to the centre of the nearest
full cluster and keeps 1.5 um for the spare's place in it:

==============  ==============================================  ===========
Level           Cells                                           Distance
==============  ==============================================  ===========
``mxu_slice``   every placed standard cell                      12 um
``mxu_top``     every placed standard cell outside the centre   31 um
                channel
``mxu_top``     cells in the centre channel                     67 um
==============  ==============================================  ===========

An OR term costs more than an AND term at the same distance (the table).
At the rule's distance it exceeds the budget by 10 ps in the slice and by
17 ps at the top, so an OR term on the worst path of the units takes the
nearer of two clusters or is made as an AND term of the complements. A
fix on a cell of the channel's outer ends, more than 60 um from its
cluster, takes a BUFx4f on its return leg, and a valid-and-ready pair
takes both of the cluster's BUFx4f.

Count and spread
~~~~~~~~~~~~~~~~

A cluster serves the cells within ``D`` of it in Manhattan distance, a
square of area 2 D^2 set on its corner. The slice's cells fill about 41 x
63 um beside the memories, so at least 2,580 / (2 x 12^2) = 9 clusters are
needed. The cells span only three to five such squares each way, so edges
and the memories' halos make it about 20: 240 cells, 2.5% of the slice's
9,761 synthesized cells. At the top the spine (28.5 x 148 um) and the two
bands (140 x 11.9 um) need at least 7,530 / (2 x 31^2) = 4, but the bands
are thin, so each band needs one cluster every 2 x (31 - 6) = 50 um, about
3 each, the spine about 5 beside the trunk, and the seeds at the units a
few more (two at the ring's node): about 14 to 18 clusters, 210 to 270 cells,
1.2 to 1.5% of the top's 17,648 synthesized cells of release 2.1. The flow
places as many as the rule needs, and the release record gives the counts.

The spares are added after synthesis, so they count neither toward the
slice's 54% at the floorplan nor toward the synthesized cell counts, which
both checks take from the synthesized netlist. The hold buffer share is
given with and without the spares in the cell area. Equivalence sees the
spares as logic that drives nothing.

Placement
~~~~~~~~~

A scripted step of the placement stage places the spares after global
placement, the scan stitching, the repair of slew and fanout and a first
legalization, so that no spare flop joins a chain and the rule sees where
the other cells stay. It finds the units and the free space by query and
holds no coordinates:

1. One cluster goes to the centroid of each unit where fixes are likely,
   found by instance name: at the top the four command ports and their
   queues, the scheduler, the operand slots of each core, the drain's
   control in the south spine and its merge in the north, and the ring's
   node and its counters; in the slice the bank select flops at the port
   edge, the clock gates of each PE row, the spill and fill engine and the
   drain selection. A seed within half the distance of an earlier one is
   left out. The ring's node gets a second cluster, at the nearest free
   centre clear of every cluster placed so far
   (``spare_unit_clusters`` in the top's settings). In release 2.2 one
   register read at the node took ten of the fifteen cells of its only
   cluster (nine logic spares and the tie-high), and left 422 cells of
   the drain and the slots around it beyond 31 um of a cluster that could
   still make an AND term.
2. Clusters are laid on a diamond lattice a little under the distance
   apart, on the points that serve a cell not yet served. Nine phases of
   the lattice are tried and the one that needs the fewest clusters is
   kept. A cell still out of reach gets a cluster in the middle of the
   unserved cells around it, and a lattice cluster whose cells all have
   another in reach is dropped.
3. A cluster's centre goes to the nearest point where the whole cluster
   stands inside the core and clear of the keep-outs (the memory and slice
   halos), the centre channel between the south and north slice pairs and
   the H-tree's path: its trunk up the spine's centre and its two bars
   between the slice clock pins, each with 2.16 um beside it. The H-tree
   is built after placement, so its path is found from the slice clock
   pins in the same way as the tree's script finds it. At the top the
   cluster also keeps a micron clear of the fixed cells in its rows (the
   taps), so that none of its rows has to step past one.
4. The cells of a cluster stand side by side in four rows around the
   centre. In the slice the detailed placement legalizes them with the
   rest. At the top they are held in place (FIRM) as they are placed, and
   the detailed placement moves the other cells around them
   (``spare_hold_before_legalizing``).
   The command queues' flops pack the top's south band, and legalized with
   them a cluster there spread to 3.5 um, beyond the 3 um that the
   distance rule allows for a cluster. Every spare is then held in place
   (FIRM), so that later legalization moves other cells around them.

The step writes a report for each level: each cluster with its cells, its
place, its flip-flop's clock and the units nearest it.

Tie scheme
~~~~~~~~~~

Every input of a cluster's spares, the flip-flop's data, scan input and scan
enable included, is tied to the cluster's own TIELOx1. Each input has its
own branch of that net, so cutting the branch frees one input and leaves
the others tied. The cluster's TIEHIx1 stands beside it with its output
open, as a constant 1 for a fix. Tied low, every spare's output is at a
fixed level and no spare switches. The outputs are left open. Spares, ties
and tie nets are marked don't-touch, so that no repair step resizes,
buffers or removes them, and the tie nets keep their 21 (slice) or 26 (top)
loads on one tie cell. Their names begin with ``spare_cNN_``, where NN is
the cluster number, and name the cell's role, for example
``spare_c07_nand2_1``, ``spare_c07_flop_1`` and the net
``spare_c07_low``.

Spare flip-flop clock
~~~~~~~~~~~~~~~~~~~~~

The spare flip-flop hangs on the clock tree from the start: its clock pin is
on the clock net of its domain, its data is tied low and its output is open.
A cluster seeded at a unit takes the domain of most of that unit's
registers, so the first cluster at the ring's node has a ``ring_clk`` flop,
and any other cluster the domain of most registers within reach. The ring
node's second cluster is one of these, and its own flop is on ``clk``, since
most registers around it are the counters and the drain's.

The ring's node takes more than the mix. Each of its two clusters also holds
a spare SDFHx1 whose clock pin is on ``ring_clk`` and a second AO22x1
(``spare_unit_mix`` and ``spare_role_clocks`` in the top's settings), named
``spare_cNN_ring_flop_1`` and ``spare_cNN_ring_ao22_1``. Release 4.1's
metal-only fix used the top's only ``ring_clk`` spare flip-flop and the
AO22s of clusters 07, 09 and 10, so release 4.2 places three ``ring_clk``
spare flip-flops and two extra AO22s at the node, and a later fix in the
ring domain can again be made in metal. The extra flip-flop's clock is set
by its role, not by the vote of the registers around it. Every other
cluster and the slice keep the plain mix. The two clusters are about 2.0 um
wide in place of 1.6 um, and they stand only where the wider cluster clears
the keep-outs, the channels, the H-tree's path and the fixed cells. The
floorplan check takes the two clusters nearest the centre of the node's
cells as the node's clusters. It fails if either lacks the extra cells, if
an extra flip-flop is not clocked from ``ring_clk``, or if another cluster
holds extra cells. A map names the extra cells by their roles,
``ring_flop`` and ``ring_ao22``, so a ``flop`` in a map never takes a
``ring_clk`` flip-flop.

The top's spare flip-flops by unit and clock, as placed in release 4.4 (19
clusters, 289 spare cells, 1.72% of the synthesized cells, run record-4.4;
the slice's 22 are all on ``clk``):

==============================================  =======  ============  =======
Unit that seeded the cluster                    ``clk``  ``ring_clk``  Total
==============================================  =======  ============  =======
Command ports 0 to 3, one cluster each          4        0             4
Drain merge                                     1        0             1
Drain control                                   1        0             1
Ring node, clusters 11 and 12                   1        3             4
Scheduler                                       1        0             1
Operand slots (one cluster serves all cores)    1        0             1
No unit (lattice clusters)                      9        0             9
Total                                           18       3             21
==============================================  =======  ============  =======

The spare step also serves points of the free rows every 2 um, as it
serves the placed cells, because the clock tree and the repairs place cells
after the spares: without them a buffer of a slot gate's tree stood 42.5 um
from the nearest cluster, in the north band's east end, where no cell stood
when the spares were placed (run record-4.3a). The free rows bring clusters
to the ends of the bands (clusters 03, 07, 14 and 17 in release 4.4), which
serve few placed cells or none.

Cluster 11, the node's seed, has its own flop and its extra flop on
``ring_clk``. Cluster 12 has its extra flop on ``ring_clk`` and its own flop
on ``clk`` by the vote of the registers in reach. The tree
builder then counts the flop's load and balances it with the rest, and a
metal-only fix needs no clock route: it frees the data input and joins the
output. The other choice, a tied clock pin that a fix routes to a leaf net,
would put an unbalanced sink on a built tree at 1 GHz, whose skew the fix
would have to close by hand, and would change the clock tree that
``[frozen]`` may keep. The cost is one clock pin a cluster (0.45 fF on the
SDFHx1) against thousands of sinks, and
the flops count in the register means of the skew and offset figures like
any other register. The flip-flop is left free of the don't-touch mark
until the tree stands, since the tree builder stops on a don't-touch sink,
and is marked after it.

The spare flip-flop is on no scan chain until a fix uses it, and a fix
that does joins it to a chain of its own clock in metal (release 4.1 did so
with three). The chain count stays 32. Test sees the spares as follows:
their inputs are tied and their outputs are open, so none of their faults
can be set or observed, and a fault list counts them as untestable; the
spare flip-flops toggle their clock pins only, on tied data and scan enable.
The functional logic's test is unchanged.

A later fix
~~~~~~~~~~~

A metal-only fix on the current base layers is written as a map, which
names for each new gate the spare kind, the nets of the routed layout that
feed it and the pins that move to its output. A net is given by its name or
as the net on a named pin (``pin:INSTANCE/PIN``), since net names differ
from layout to layout. Make then runs the metal-only ECO stage
(``flow/eco.mk``) on the routed level:

1. The map check applies the map to the routed netlist and compares every
   register, memory and output with a reference netlist over random
   cycles. The reference is the synthesis of the changed RTL for a fix, and
   the level's own synthesis for a change that keeps the function. The
   same check must fail on the map with one gate of the wrong kind.
2. The ECO stage gives each group of the map the cluster that the map
   names for it (a ``place`` line), which a group with a flip-flop needs
   for the flop's clock, or else the nearest cluster whose cells are still
   free, measured from the centre of the nets and pins that the group
   joins. A spare flip-flop keeps its clock pin on its tree, and the map
   names the register that it holds (a ``state`` line), so that the checks
   compare it with that register. It cuts the spares' inputs from the tie-low net, rewires
   them, and routes the changed nets again with every other wire and the
   fill in place. Repair that adds, resizes or moves cells is off. The stage
   prints the cells, the nets and the wire that it added.
3. The final database and GDS are written, the ECO'd netlist is compared
   with the reference again, and the router's timing gives the setup slack
   at SS and the hold slack at FF through every changed net, before and
   after, one corner a session.

Every new or shortened path must meet hold at FF, timed flat, with the
level's ECO hold margin, using the cluster's BUFx2 and inverters where it
needs delay. Sign-off then runs with ``[frozen]`` on the base release's
final database and ``keep = ["base_layers", "pins", "outline"]``.

``make mxu_slice-metal-fix`` and ``make mxu_top-metal-fix`` make such a
change on each routed level as a trial through the same stage, and both
are steps of ``make signoff``. Each map adds one qualifying term to a
named pin from the spare NAND2 and one INVx2 of a cluster: the pin's own
net goes to one NAND2 input, the cluster's tie-high to the other, the
inverter turns the NAND into an AND, and a new net joins its output to the
pin. The term is constant 1, so the function stays as it was and the
level's own synthesis is the reference. In the slice the pin is the clock
gate enable of bank 0 in the PE of row 1, column 3, and at the top it is
the data input of ``u_sched.core_ready_on_bank_q[0]``, the scheduler's
register of a core's ready operation on bank 0's tile. These are two of the
cases of the plan's review. A real fix puts its own term where this trial
puts the tie.

Stall count and revision
------------------------

``STALLS`` and ``REVISION`` are specified in *Vestibule-MXU interface*,
section Configuration ring. The scheduler registers the stall event as
``(|mac_ready) && !mac_grant``, where ``mac_ready`` of a core is its
``head_mac`` with the head's slot landed, so a head that waits for its beat
does not count. The status counters add the event one cycle after it is
registered, in the core domain, and their values cross to the ring with
the other status registers.

The ring node reads ``REVISION`` from two constants of its own,
``BASE_RELEASE`` (the release whose base layers the unit has) and
``METAL_REVISION``, whose values for each release are given in *Vestibule-MXU
interface*, section Configuration ring. A write to register 5 is ignored and leaves with its
data, as a write to any register but ``CTRL`` does, and registers 6 to 15
read zero. A later metal-only change on these base layers steps
``METAL_REVISION`` in the RTL and changes the matching bits of the read
data in the layout through spares, as release 2.2 did on the base layers
of release 2.1 (*Release history*, section Release 2.2).

Store address flag
------------------

Bit 5 of ``ERROR`` flags a STORE whose base address is not a multiple of
32 bytes (*Vestibule-MXU interface*, section Tile store). Release 4.1 added
it in the metal layers of the 4.0 top (*Release history*, section Release
4.1), and release 4.2 has it in its base layers with the same logic and
timing.

The drain's row sequencer drives ``error_store_address`` high in each cycle
after a row of a STORE is issued (``tag_valid[0]``) while the STORE's held
base address ``base_addr`` has any of bits 4:0 set. ``base_addr`` is loaded
at the STORE's grant in cycle g, together with the issue of row 0, so the
term rises in g + 1 and the flag is set at the end of that cycle. The first
row is on the north pins in g + 5. The term is taken from these two
registers because their outputs feed no path of the grant, of the credit
count or of the merge of the four slices onto the north port, which are the
drain's critical paths. The sequencer's busy flag ``drain_active`` would
have served as well, but its net feeds the credit count and the command
ports' ready. The counters' sticky flags are six bits (``error_flags[5]``,
reset by the core reset like bits 4:0), the status transfer 102 bits
(``status_holding[101]`` in the core domain, ``status[101]`` in the ring
domain) and the ring node's read of register 1 six bits.

Register clock gates
--------------------

Release 4.2 gates the clocks of the register groups that held their value
through a multiplexer, or loaded a value equal to the one they held, in most
cycles. Release 3.0's register table by pin put about 3.3 mW of the unit's
workload power in the clock pins of these groups (0.96 mW in the top's
drain, 0.31 mW in each slice's drain data and 1.09 mW in the command ports'
buffer, head and input registers), and release 4.1 drew the same. Each group
now takes a clock edge only in a cycle whose edge can change it. Every gate is a
``clock_gate`` with its test pin on ``scan_en``, as for the PE bank gates
and the memory gates (section Memory clocks), so in mode ``shift`` every
gated clock runs free, and each gate drives 32 to 39 flops, as a bank gate
drives 32.

=======================  =====================  =====  =====  ==========================================================
Group                    Registers              Flops  Gates  Enable
=======================  =====================  =====  =====  ==========================================================
Slice drain data         ``drain_data``         256    8      ``drain_valid_q || drain_loaded``
                                                              (one gate a 32-bit column)
Top drain merge          ``merge_data``         256    8      ``merge_loads[1] || merge_loads[2]``
Top drain output data    ``l2_st_data``         256    8      ``merge_loads[2] || merge_loads[3]``
Top drain address tags   ``tag_addr[0]`` to     160    5      stage 0: ``row_issue || row_issued``, stage k:
                         ``tag_addr[4]``                      ``addr_enable[k-1]`` one cycle later
Command port input       ``in_entry``           39     1      ``cmd_valid && cmd_ready`` (a port input and a flop)
Command buffer entry k   ``buffer_entry[k]``    39     1      ``(in_valid && push_index == k) || buffer_pop``
Command queue head       ``head_entry``         39     1      ``head_load && head_fill``
=======================  =====================  =====  =====  ==========================================================

A slice has 256 gated drain flops in 8 gates. The top has 672 gated drain
flops in 21 gates and, in each of its four command ports, 234 gated flops in
6 gates, so 1,608 flops in 45 gates. The enables add one flop to the slice
(``drain_loaded``) and nine to the top's drain (``merge_loads[3:0]``,
``row_issued`` and ``addr_enable[4:1]``).

Why the values are unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group falls in one of two kinds. The drain groups, the buffer entries
and the slice's drain data take a clock in every cycle in which their input
can differ from what they hold, so they hold exactly the values that they
held in release 4.1, in every cycle after reset. The input and head
registers keep a different value in cycles in which no reader looks at them.

* Slice drain data load the row in a cycle with ``drain_valid_q`` and zero
  otherwise. Zero is needed by the top, whose merge takes the OR of the four
  slices, so the data must clear in the cycle after a row: ``drain_loaded``
  is ``drain_valid_q`` one cycle later. In any other cycle the data already
  hold zero, which is what they would load. ``drain_loaded`` is set in
  reset, so the data load zeros from the second reset cycle on, whatever
  state they started in (section Resets names the run that checks it from
  power-up). An idle
  slice's data after a STORE's row therefore read zero from the cycle after
  the row, as before.
* The merge takes the OR of the slices' drain data. A slice's data change
  only at the two edges after a cycle in which its input flop
  ``drain_valid_q`` is set, which is one cycle after the top's request flop
  ``slice_drain_valid``. ``merge_loads`` shifts the OR of the four request
  flops, so ``merge_loads[k]`` is high k + 1 cycles after a request, and the
  merge loads with ``merge_loads[1]`` or ``[2]``, the output data one cycle
  later. A slice reset only clears ``drain_valid_q``, so it can only remove a
  change. ``merge_loads`` is set by the north reset, so the merge and the
  output data load in reset and for three cycles after it, when the slices
  already drive zero.
* The first address tag takes ``row_addr``, which is the grant's address in
  a cycle with ``store_grant`` and otherwise a function of ``base_addr`` and
  ``next_row``. Those two change only at an edge with a row issue or, for
  ``next_row``, a reset. ``row_issued`` is ``row_issue || !rst_n`` one cycle
  later, so stage 0 loads in a cycle with a row issue and in the cycle after
  one or after a reset cycle, and each later stage loads one cycle after the
  stage before it (``addr_enable``). ``l2_st_addr`` therefore shows the same
  value as before in every cycle, with or without ``l2_st_valid``.
* A buffer entry's load condition is unchanged: a push into it or a pop. The
  gate's enable is that condition, and the multiplexer's hold leg is gone.
* The input register is read only as the entry that ``in_valid`` pushes,
  one cycle after a handshake (``cmd_valid_q && cmd_ready_q``). It now loads
  only in handshake cycles, so in those it loads exactly as before, and in
  other cycles it keeps the last command instead of the pins. The enable
  comes from the ``cmd_valid`` pin, which arrives 500 ps into the cycle.
* The head register loads only when a command enters it: on a load of the
  head (``head_pop || !head_valid``) with a command to take
  (``head_fill``, a queue entry or a moving buffer head). While
  ``head_valid`` is low it keeps the last command, where release 4.1
  loaded the buffer's first entry in every cycle. Every reader of
  ``head_op``, ``head_tile``, ``head_slot`` and ``head_addr`` qualifies it
  with ``head_valid``: the scheduler's ready terms and its swap request
  (held one cycle, while a head that is not resident cannot leave), the
  drain at ``store_grant`` and the port's own LOAD order checks.

No cycle count changes. A command that arrives in the first cycle after
``rst_n`` rises is not taken, since ``coreN_cmd_ready`` is low until the
core domain has its ``CTRL`` value (*Vestibule-MXU interface*, section
Resets). The first command that the port takes is captured under the same
enable as any other.

The locked testbench reads ``l2_st_data`` and ``l2_st_addr`` with
``l2_st_valid``. A lockstep simulation (``make lockstep``) runs the RTL of
the fold and the gated RTL side by side on random commands, beats, credits
and core resets, and compares every output of ``mxu_top`` in every cycle,
idle ones included.

Gating check and hold
~~~~~~~~~~~~~~~~~~~~~

The gate's latch is open while ``clk`` is low, so each enable must meet a
setup check at the gate's rising edge, one gated subtree earlier than the
flops it drives. Most enables come from flops and one or two gates. Three
are late:

* the input register's enable from the ``cmd_valid`` pin, with 500 ps of
  input delay and a path from the south edge to the port's gate;
* the head register's enable through ``head_pop``, which is the scheduler's
  grant;
* the first address tag's enable through ``row_issue``, which holds
  ``store_grant``.

The last two drove the same registers' multiplexer selects before, so the
gate's check replaces a flop's setup on the same net, less the gated
subtree's delay. Hold from a gated clock follows the flow's hold repair at
FF as for the other gates, and the gated flops capture from ungated ones
(the pins and the port's flops) and from each other (the buffer entries in
a shift, the merge into the output data, the tag stages).

Zero-delay simulation
~~~~~~~~~~~~~~~~~~~~~

In RTL simulation each gated clock is the wrapper's cell model output,
evaluated in the same time step as ``clk``, before any flop's new value is
seen, so gated flops sample the old value of an ungated flop as the ungated
ones do. The netlist runs (``make bench-netlist``, ``make xcheck-netlist``)
and sign-off's gate-level simulation run the routed netlists with zero-delay
cell models.

Clocks
------

``clk`` enters at the south edge, 92.44 um from the west. An M7 trunk runs
north up the spine to a root buffer at the centre of the four slice clock
pins (94.69, 69.80 um). From there an H-tree on M6 and M7 reaches one tap
buffer beside each slice's clock pin and the root of the top's own tree. The
mirrored placement puts the four slice clock pins symmetrically about the
root, so the four arms have equal length and the taps match within 15 ps.
The top's tree starts at the root's output, one buffer stage ahead of the
slice taps, and is trimmed at SS and FF against the slices' register latency
from their hand-off, so that the top's registers and the slices' registers
are clocked together, within 10 ps of each other's mean at both corners.

==============================  ==============  ==============  =================================
Part                            Release 3.0     Release 4.0     Estimate at SS
==============================  ==============  ==============  =================================
Trunk, clock pin to root (M7)   about 87 um     about 72 um     about 5 ps less than in 3.0
Arm, root to a tap (M6, M7)     about 40.5 um   about 39 um     23.0 um north or south and 16
                                                                um east or west
Slice clock pin, slice frame    (55.78, 46.67)  (74.90, 33.85)  the 96th pin from the north end
Top's registers from the root   up to 157 um    up to 163 um    the bands are 188 um long
==============================  ==============  ==============  =================================

The H-tree script finds the slice clock pins and the top's clock port by
query, so the root, taps and bars follow the floorplan. The insertion delay
should fall by the trunk's few picoseconds from release 3.0's 370 ps, far
inside 595 ps. The top's own tree now spans the longer bands, so its
registers may come some picoseconds later than in release 3.0 against the
slices'. The joint trim absorbs that as before: it sizes the taps and the
delay buffer after each slice tap, and the root and two upper levels of the
top's tree, to bring the top's mean to the slices' at both corners. Its
allowance for what the placement estimate misses (``htree_estimate_bias``)
was measured on release 3.0's routed top and is measured again on the first
routed 4.0 top, since it follows the wire that the estimate leaves out. Hold
between top and slice neighbours is judged by flat timing at FF with OCV,
where the ports' budgets and the hold margin of 5 ps hold the top's
registers up to 10 ps after the slices'.

In release 4.2 the register gates put 45 gates into the top's tree and 8
into each slice's, and the slice's tree came out one leaf level deeper on
some builds (power-r2, 10.7 ps later at SS). With LVT taps and every upper
level of the top's tree in RVT the trim then reached only -9.2 ps at SS and
+1.5 ps at FF. The trim now also offers weaker RVT roots for the top's tree
(BUFx12, BUFx10 and BUFx8), which delay the top at both corners, and aims at
-4 ps at SS and +6 ps at FF (``htree_offset_aim``) rather than at zero, to
keep the top's launch flops a little after the slices' registers at FF.
Its allowance for the placement estimate was measured again on the first
routed top with the gates (power-r1: -3.9 ps at SS, -1.6 ps at FF).

The memories' clock pins hang on the slice's register tree, not on a tree of
their own, to keep them in step with the flops that they exchange data with.
Each pin is driven by its own clock gate (section Memory clocks), and the
clock tree stage puts both gates of a memory on the parent net of the leaf
buffer nearest the memory's clock pins, so that each gate takes a leaf
buffer's place. Up to release 2.3 a buffer of its own at that place drove
both pins of a memory. The tree builder never sees the memory gates: the
stage takes them off the clock net before it builds the tree, because the
builder would otherwise clock them as early as the bank gates, and puts them
back once the tree stands.
``ring_clk`` has its own small tree in the spine. In mode ``shift`` both clocks
run at 10 ns.

==================================  ==================
Clock target                        Limit
==================================  ==================
Insertion delay, port to register   595 ps
Skew, all registers of ``clk``      100 ps
Four slice taps                     within 15 ps
Top against slice registers, mean   within 10 ps at SS and FF (release 1.2)
Hold buffers                        under 8% of cell area
==================================  ==================

In the first estimate the trunk and the H take about 150 ps and a slice's own
tree about 250 ps of the 595 ps. Both figures are replaced by those of the
built tree.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered inside the slice, so the inside part of each
port path is only the wire between pin and port flop, and most of the cycle
goes to the top. The budgets count from the mean clock arrival at the slice's
registers and are derived from the built tree.

==============  ===========  ==============================================================
Budget          Corner       Outside part
==============  ===========  ==============================================================
Input, max      slow         latest clock arrival of the top's launch flop relative to the
                             mean, plus its clock-to-output and the wire to the pin
Input, min      fast         the same with the earliest arrival and the shortest wire
Output, max     slow         wire from the pin to the top's capture flop and its setup,
                             less the earliest clock arrival of that flop
Output, min     fast         the same with its hold requirement and the latest arrival
==============  ===========  ==============================================================

Before the tree exists a first budget gives the outside part most of the
period. The longest outside path is ``drain_data`` from the south slices to
the merge flops in the north spine, up to about 150 um. The ``op_`` and ``swap_``
wires are short, because their pins sit at the spine centre. Flat timing with
the parasitics of both levels then checks every top-to-slice path for setup
and hold, since hold between neighbours on different tree branches, with 5%
derates, is the main clock risk.

The slice's timing views check only each port flop's own hold at an input,
so the top's hold repair does not see the input budget at FF. Up to release
4.1 the budget held without any step aiming at it, by 0.2 ps at the worst
input in release 4.0. With the register gates of release 4.2 the tree changed, and
on the first builds the earliest input came 27.5 ps and then 23.2 ps after
the slices' registers, whatever the trim's offset of the means (runs
record-4.2a and power-r3). On the operand inputs the views' hold slack at
the top's 10 ps uncertainty stood within about 6 ps of the budget figure,
and on the swap and drain inputs 12 to 27 ps above it. From release 4.2 the
top's constraints therefore give the slices' clock pins a hold uncertainty
of 53 ps in the flow, so that its hold repair delays every input that would
come earlier than the budget, and ``make slice-budgets`` measures the budget
itself on the routed levels. Sign-off times the views with the clock's 10 ps,
so the uncertainty steers only the repair. 100 ps took the top's hold
buffers to 9.09% of its cell area (power-r4), 65 ps left the earliest input
at 47.9 ps with 7.82% (power-r5), and 53 ps gives 35.3 ps with 7.32%
(power-r6).

Budgets at 1 GHz
~~~~~~~~~~~~~~~~

Release 2.0 closes ``clk`` at 1.000 ns in mode ``func`` at SS, with 5% OCV
and 35 ps of setup uncertainty. Hold, the ring clock, scan shift and every
port delay stay as they were, because the external logic that drives the
ports keeps its own delay. Each path therefore loses 111 ps against release
1.2, and a port path loses it from the part inside the unit. The tables
below derive the budgets from the release 1.2 tree and layouts alone (run
records *release-1.2* and *top-r16*).

The top's ports count from the mean clock arrival at the top's registers,
and the part inside the unit is the period less the uncertainty and the
external delay. The last two columns are release 1.2's sign-off slack at
SS and that slack less what the new period takes.

=======================================  ========  ==========  ==========  ===========  ===========
Port group                               External  Inside at   Inside at   Slack, 1.2   Expected at
                                         delay     1.111 ns    1.000 ns                 1.000 ns
=======================================  ========  ==========  ==========  ===========  ===========
Core commands in (``core*_cmd_*``)       500 ps    576 ps      465 ps      +313.8 ps    +203 ps
Core responses out (``core*_rsp_*``)     500 ps    576 ps      465 ps      +357.9 ps    +247 ps
L2 load return in (``l2_ld_*``)          560 ps    516 ps      405 ps      +245.0 ps    +134 ps
L2 load ready out (``l2_ld_ready``)      560 ps    516 ps      405 ps      +345.0 ps    +234 ps
L2 store out (``l2_st_*``)               450 ps    626 ps      515 ps      +423.4 ps    +312 ps
L2 store credit in (``l2_st_credit``)    450 ps    626 ps      515 ps      +420.3 ps    +309 ps
Ring in and out, on ``ring_clk``         2.0 ns    2.965 ns    2.965 ns    +2,491.7 ps  unchanged
Scan in and out, mode ``func``           half the  520 ps      465 ps      +120.2 ps    +65 ps
                                         period
=======================================  ========  ==========  ==========  ===========  ===========

The scan ports are the only ones whose budget follows the period, because
the SDC takes half of it (556 ps at 1.111 ns, 500 ps at 1.000 ns), so the
scan paths lose 55 ps rather than 111 ps. In mode ``shift`` every port is
timed at 10 ns and nothing changes.

The slice's budgets stay as they are. The outside part of each slice port
path is the top's launch flop, its clock-to-output time and the spine wire,
which do not depend on the period, so the budgets in picoseconds stand and
the whole loss falls on the part inside the slice. Every slice port is
registered at the pin, so that part is short.

===============================  ==========  ========================  =======================  ===============
Slice port                       Budget      Inside at 1.000 ns        Measured on release 1.2  Inside slack at
                                 (outside)                             (outside, worst)         1.000 ns, est.
===============================  ==========  ========================  =======================  ===============
Inputs, latest at SS             560 ps      405 ps to the port flop   304.6 ps                 over 235 ps
Inputs, earliest at FF           30 ps       hold of the port flop     32.1 ps                  unchanged
Outputs, latest at SS            700 ps      265 ps from the flop      564.7 ps                 about 80 ps
Outputs, earliest at FF          -20 ps      hold at the top           10.8 ps                  unchanged
Scan ports, mode ``func``        60% of the  365 ps                    not measured             not timed apart
                                 period
===============================  ==========  ========================  =======================  ===============

The register-to-register paths carry the real risk. On release 1.2 the
slice met setup by 51.6 ps on the accumulate loop of the PEs (bank select,
then a 32-bit add that the synthesis built as a ripple chain in its upper
half, because it had the time), the top by 137.3 ps on the drain's address
tag, and flat timing by 44.0 ps on the same PE loop. At 1.000 ns these
become -59.4 ps, +26.3 ps and -67.0 ps if nothing else changes. The loop
took 1,024.5 ps from the select flop to the bank, so it must lose about
87 ps to meet the flow's 20 ps setup margin at 1,000 ps (937 ps from flop
to flop, less the 7.6 ps that flat timing takes inside the slice).

The slice's outline is fixed, so a faster synthesis must also fit its
area. The core of 993 sites by 245 rows holds 3,547.1 um2, and the
floorplan check takes the synthesized cells and memories to 54% of it
within half a point, so at most 1,933 um2 by the cells' outlines, where
release 1.2 stood at 54.1%. Every point of the core is about 35 um2, or
2.2 um2 a PE. Where a swap to a faster Vt and a larger cell would both
close a path, the swap keeps the area. The
synthesis builds every adder and multiplier to the clock that it is given,
so the first step is to synthesize both levels at 1.000 ns as they stand and
time them flat at placement. The fixes then follow the cause of each
failing group. Logic depth is fixed in the RTL within the same cycle counts
(the grant to accumulator update stays at 6 cycles and the store grant to
the north pins at 5), wire by the floorplan, the spine's register placement
or the pin order, and a last few picoseconds by a scripted step that swaps
only cells on failing paths to SLVT.

The workload's power and the static drop rise with the clock. On release
1.2 the workload took 87.8 mW at TT (19.4 mW a slice, of which 0.26 mW
leakage, mostly in the memories), and the drop was 1.23% at the top and
0.29% in the slice. Switching and internal power scale with the frequency,
so at 1 GHz the workload takes about 97.5 mW and the drop comes to about
1.37% and 0.32%, against limits of 1.5% and 0.5%. An SLVT cell leaks about
13.6 nW at TT, ten times an LVT cell and a hundred times an RVT cell. At the
limit of 25% of the cells, that is about 2,500 cells a slice and 4,500 at
the top, which would leak about 0.2 mW in the unit, 0.2% of its power, and
add under 0.01 points to either drop. The drop therefore does not bound the
SLVT share, and each level can afford the full 25% by count.

Hold bounds it instead. An SLVT cell on a path from the top into a slice
makes the input earlier at FF, where release 1.2 measured 32.1 ps against
the 30 ps budget, and the top's flow sees the slice only through its timing
view, so it cannot see that budget. An SLVT step, where one is needed,
therefore leaves out every cell in the fan-in of a slice input pin, which
keep over 235 ps of setup in any case. It swaps only cells on paths that
miss setup, times hold at FF again after each swap and takes the swap back
if the hold slack falls under the flow's hold margin. The budgets, flat
hold and the target check judge the result after routing.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a ``reset_sync`` in their own domain, and the clock of a
domain must run while its reset is asserted. ASAP7's scan flops have no
asynchronous reset, so behind the synchronizer every flop is reset
synchronously. The synchronizer's output feeds a registered reset tree, with
one flop for each spine region and one for each slice's ``rst_n`` port. The
ready flops and the flops of the valid outputs must take the reset straight
from the synchronizer, so that every ready and every valid output falls at
the first ``clk`` edge after ``rst_n`` falls, while the rest of the domain
follows a cycle or two later. The readies rise again only after the tree
has released the logic behind them. Data registers (slots, queue payloads,
accumulators, memories) are not reset, because their valid and written bits
are.

A reset of one domain alone behaves as doc/interface.rst states in its section
on resets:

* ``rst_n`` alone resets the whole core domain, including reservations,
  slots, tiles, credits, the drain and the status counters. The cores, the L2
  load channel and the L2 store buffer share this reset and drop their
  outstanding commands, reads and rows with it, which keeps the credit count
  and the landing order in step with the L2. The ring keeps running, and the
  command ports open again once the ring's ``CTRL`` has crossed afresh.
* ``ring_rst_n`` alone resets the ring node. ``CTRL`` returns to its reset
  value, which is then sent to the core domain, and the core ports run on with
  their current enables until it arrives.

Values cross between the domains by a request and acknowledge handshake on
two-flop synchronizers, with the data held stable in holding registers that
have no reset. Only the request and acknowledge flops return to idle, so a
transfer in flight at a reset either completes with the held value or is
dropped. The term that starts a transfer, which loads the holding register
and sets the request, is formed from registers of the sender's own clock
alone. The resets are kept out of it because their synchronizers clear them
asynchronously: a reset that fell in the cycle of a start, close to the
edge that ends it, could reach the request and each holding bit at a
different time, so the request could be set over a mix of the old and new
values. With the reset out of the term, the request and every holding bit
load together at that edge, and the request's own reset then either drops
the transfer or lets the other side take the new value. The settle counters
stop further starts from the first edge in reset, and after its release
each side waits a fixed number of its own cycles before it writes a holding
register or raises a request, so the other side never loads a value that
changes under it. The ring side keeps the last
written ``CTRL`` and sends it again whenever it differs from the value last
sent, after a ring reset and after a core-domain reset, so a write that
arrives while a transfer is in flight is not lost.

The RTL's concurrent assertions that look back over more than one cycle
(the grant latencies at the top, the slice's drain and swap checks) check
a cycle only when the domain's reset has been high over the whole window
they read, taken from ``core_rst_n`` at the top and the slice's own
``rst_n``. A directed run (``make short-reset``) pulses each reset for
one, two and three cycles in mid-traffic with an access in the first
cycle after, and must fail on release 4.2's RTL (``make short-reset-bad``).
A second one (``make reset-mid-cycle``) drops each reset at 0.1, 0.5 and
0.9 of a cycle in which a transfer starts and fails if the start or load
term changes between two edges of its clock. It must fail on release 4.3's
RTL (``make reset-mid-cycle-bad``).

A third one (``make slice-reset``) drives one slice at its ports at
``COLUMNS`` 6 and 8, through a reset from power-up and then through
operations and drains with resets of one to four cycles among them, and
fails if ``drain_data`` is not zero from the second cycle of a reset or,
out of reset, in a cycle that holds no requested row. It runs from X and
from 32 start states of the slice's registers drawn at random at each
width, because in four states an X clock gate enable still clocks the drain
data and an X request selects zero, so X alone hides a wrong start of
``drain_loaded``. It must fail when the reset term of ``drain_loaded`` is
inverted (``make slice-reset-bad``). That fault leaves ``drain_loaded`` set
in every cycle out of reset, so the drain data load the same values at
every edge and only their clock power changes, and in reset it copies
``drain_valid_q``, so the data keep their start value through a power-up
reset and the first cycle after it when ``drain_loaded`` and
``drain_valid_q`` both start low. A reset from a running state sets
``drain_loaded`` first and does not show it. Seven of the 32 start states
show it at each width.

Protocol models
---------------

The ordering rules were checked with two Murphi models before the RTL was
written (``make model``, outside CI, about six minutes). The message model
runs two cores, one of which only stores, against the L2 load and store
channels at the smallest size at which requests collide (one-entry buffer and
queue, two slots, two tiles, two rows and two credits). It treats any message
that a state does not expect as an error and checks data, order and deadlock.
The scheduler model steps the bank tags, pins, victim choice, the six-cycle
update pipeline, the drain and the quarter swap cycle by cycle, with three
contexts on two banks, and checks ownership, data against a shadow copy and
deadlock. Both pass. Each order rule turned off gives its own counterexample.

The models leave out four cores, so neither the starvation of a third core
nor the service bound at full size is checked there, and they model neither
reset nor the cycle timing of the slot landing. These are covered by the
testbench runs ``four_cores``, ``core_reset`` and ``order`` instead.

=============================================================  ===============================
Counterexample with its rule turned off                        Testbench run
=============================================================  ===============================
MAC queued, then LOAD of its slot reserved before the grant    ``order``
STORE queued, then a LOAD overtakes it                         ``order``
STORE granted before an earlier beat landed                    ``order``
MAC granted while a STORE of its tile drains                   ``order``, ``store_stream``
read sent at acceptance instead of after the pulse             ``fast_l2``
credit spent at the pins instead of at the row request         ``store_stream``
two LOADs to one slot both reserved                            ``order``
STORE granted one cycle after a MAC on its tile                ``order`` (latency probe)
swap started before the victim's last update                   ``swap_race``
swap started before the victim's drain ended                   ``swap_race``, ``four_cores``
=============================================================  ===============================

The longest wait that the scheduler model found for a ready head was 34
cycles: a MAC behind a STORE of its own tile whose rows were slowed by
credits, then two swaps. The service bound in doc/interface.rst therefore
holds only while credits return promptly, and it says so.

Test
----

Every flip-flop except the first stages of synchronizers, the flops of the
reset synchronizers and the unused spare flip-flops is on a scan chain
(release 4.1 joined three spares to chains 19, 21 and 31, section Store
address flag). The flops are swapped for their scan
versions (SDFHx1) after the floorplan, and the chains are stitched by location
after a first global placement. The ASAP7 scan flop has only an inverted
output, so a chain's polarity changes along it.

==============  ======  ===================  =================  ==================
Level           Chains  Flip-flops           Per chain          Top pins
==============  ======  ===================  =================  ==================
``mxu_slice``   4       about 2,000          about 500          chains 0 to 15
``mxu_top``     16      about 7,900          about 500          chains 16 to 31
==============  ======  ===================  =================  ==================

Chain ``4*i + j`` at the top is chain ``j`` of ``u_slice<i>``. The top's own
chains hold the ``ring_clk`` flops on chains of their own, and every chain
stays under 600 flops. No chain ends on a synchronizer's first stage.

No chain mixes clocks. A slice's chains lie inside the slice, the top's
own chains hang on the top's tree, and the ``ring_clk`` flops have chains
of their own, so no lockup latch is needed. A chain does pass from one
clock gate's branch to another's, and at FF such a hop can need hold
buffers on SI, since the branches differ in delay. Up to release 4.2 the
top's chains were ordered by location alone, and about 5,900 of their
8,200 hops crossed branches, 3,500 of them with hold buffers. From
release 4.3 each chain takes one clock net's flops at a time within 4 um
blocks of its band, which leaves about 3,300 crossings and brings the
top's hold buffers from 8.25% to 4.7% of its cell area (runs cong-r8 and
scan-r2; 5.21% in release 4.4, run record-4.4). The slices' chains keep the plain order.

Each PE bank's clock gate (ICGx1 behind ``clock_gate``) takes ``scan_en`` as
its test enable, so the gated banks shift. ``scan_en`` is distributed by a
buffer tree and held low by case analysis in mode ``func``. A scan shift
simulation runs through every chain, and sign-off times mode ``shift`` at
100 MHz.

Targets
-------

These are the targets of the statement of work and where each is judged.
The limits that sign-off applies stand in signoff/mxu_slice.limits.toml and
signoff/mxu_top.limits.toml. A project script is one of the repository's own
checks, for a target that sign-off does not measure.

==============================================  ==========================================  =========================
Target                                          Limit                                       Judged by
==============================================  ==========================================  =========================
Core clock                                      1 GHz at SS, 0.63 V, 100 C, 5% OCV,         sign-off timing
                                                hold also at FF
Ring clock                                      200 MHz, asynchronous to ``clk``            sign-off timing, crossings
Scan shift                                      100 MHz, mode ``shift``                     sign-off timing
Clock uncertainty                               setup 35 ps, hold 10 ps                     sign-off timing
Core command and response ports                 south edge, 500 ps                          sign-off timing
L2 load return                                  south edge, 560 ps                          sign-off timing
L2 store                                        north edge, 450 ps                          sign-off timing
Ring                                            in south, out north, 2.0 ns each way,       sign-off timing
                                                node number straps timed as ring inputs
Grant to accumulator update                     at most 6 cycles, equal in all slices       RTL assertions, testbench
Store grant to data at the north pins           at most 5 cycles                            RTL assertions, testbench
Throughput                                      64 MACs per cycle                           workload run
Outline of the unit                             at most 190 x 140 um (release 4.0), and     floorplan check, sign-off
                                                26,600 um2                                  goal
Slice utilization                               54%                                         floorplan check
Slice pins                                      all on the spine-facing edge                floorplan check
Slice routing                                   M1 to M5                                    sign-off routing
Top routing                                     M1 to M7, M8 and M9 for power               sign-off routing
Channels between slices                         at most 12 um                               floorplan check
SLVT cells                                      at most 25% at each level                   project script
Insertion delay                                 at most 595 ps                              flat timing script
Clock skew                                      at most 100 ps                              flat timing script
Slice taps                                      within 15 ps of each other                  project script
Hold buffers                                    under 8% of cell area                       project script
Static IR drop                                  2% per rail, 0.5% slice and 1.5% top,       sign-off IR drop
                                                2 mW per memory (estimate)
Flat timing                                     setup and hold on every top-to-slice path   flat timing script
Spare cells                                     every placed cell within 12 um (slice),     floorplan check
                                                31 um (top) or 67 um (top's centre
                                                channel) of a full cluster, 1 to 3% of
                                                the synthesized cells, inputs tied, none
                                                in a keep-out, channel or the H-tree's
                                                path
==============================================  ==========================================  =========================
