release-1.1: the ring node ECO, signed off from an empty build
===============================================================

Release 1.1 gives each unit its ring node number from four strap inputs,
``ring_node_id``, as a functional ECO on the routed top of release 1.0.
``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
9fafe42 with an empty build folder, on eight threads, in 2,117 s, and all
33 steps passed. The clone stood beside the locked limits, so the lock
check compared them. It rebuilt release 1.0 at both levels, applied the
ECO and signed off all three configurations under the release bars::

    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    Verdict: EQUIVALENT
    flat: setup WNS 44.0 ps, TNS 0.0 ps
    flat: worst hold 9.4 ps, total 0.0 ps
    budget: func_slow: every port group within its budget
    budget: func_fast: every port group within its budget
    check: mxu_top: all 9 targets met
    eco xcheck: ring_node on the netlist: BENCH PASS
    33 passed, 0 failed

The lines after the verdicts are those of the ECO'd top (equivalence with
the patched RTL, flat timing at SS and FF, the slice budgets, the target
checks and one of the four-state runs on its netlist). The record check of
``mxu_top_eco`` compared the run with the figures in runs/signoff.csv,
which a sign-off run of the same sequence with ``--record`` had written
at commit 8e3df0d, on an empty build folder of its own (33 of 33 steps
passed in 2,275 s, and the rows of ``mxu_slice`` and ``mxu_top`` came out
unchanged). The final DEF files of both levels and of the ECO'd top, and the
ECO'd netlist, were byte for byte the same in both runs. The steps were those of release 1.0 (the testbench, the
four-state run, both whole sign-off runs, both hand-offs, flat timing, the
slice budgets, the target checks and the scan shift of both levels, each
own check with its bad input), then the patched testbench with the
two-unit chain, the four-state runs on the patched RTL and on the ECO'd
netlist, the ECO's sign-off and hand-off, its equivalence check, and flat
timing, the slice budgets, the target checks and the scan shift on the
ECO'd top, again each with its bad input. The release 1.0 layouts came out
with exactly their release 1.0 figures.

The release 1.0 RTL, testbench, constraints and layout scripts are
unchanged. Two of its checks were opened to the ECO'd top without a change
of their defaults: scripts/flat_timing.tcl reads the top's SDC from
``TOP_SDC`` when that is set, and the make include of the target checks
takes the top's folder as a variable. Neither enters a stage of the flow,
and the release 1.0 databases were rebuilt exactly.

What was not run: the protocol models (``make model``, outside CI and
sign-off), the CI steps themselves (they ran on a clean clone with an empty
HOME, see below), and timing of a chain of two hardened units through their
Liberty views.

This run replaces run eco-r1 (runs/eco-r1.rst, commit f4f246e), which
signed off a first version of the ECO that copied the whole changed cone
into the layout: 99 cells added, 128 removed and 502 nets rerouted.

The ECO
-------

The RTL, testbench and constraint changes are the patches in eco/, which
make applies to a copy in build/eco/src. The patched RTL was synthesized as
the top is, and scripts/eco_cone.py compared it with the netlist of the
released routed top by random simulation over 65,536 cycles, with every
register, slice pin and port as a shared input. Of the 17,472 register,
slice and output pins, 37 changed their function: the 32 read data bits
and the done bit of ``ring_out_data`` and the four ``CTRL`` bits of the
ring node. Their cone in the patched synthesis holds 203 cells. Of these, 95
compute a function that no net of the released layout has, and the other
108 lie behind nets that it already has. The script lists the 95 cells, a
port buffer for each strap and the 128 released cells that would then drive
nothing, and checks by the same simulation that every changed pin then
matches the patched netlist.

flow/ring_node_target.tcl makes that change on a copy of the released
netlist, which is the netlist that the ECO aims at (build/mxu_top_eco/
eco_target.v). flow/ring_node_eco.tcl then works on
build/mxu_top/6_final.odb itself: it adds the four pins, and the router's
own netlist update takes the layout to the aimed netlist. The update proved
51 nets of the aimed netlist equal to nets of the layout and moved three
gate inputs, so of the 99 cells it needed only five gates of the new
compare and four inverters, and the three gates of the old compare with 0
went. Five of the new gates' inputs had been joined to the net of a ring
input port itself, ahead of its buffer; the script moves them behind the
port buffers, as every port reaches its logic through one. A gate left
without a load would have been removed next, and there was none. The
script then buffers the four straps, places the 13 new cells at the mean
of their pins with every released cell locked, routes the touched nets
again and fills (log build/mxu_top_eco/5_route.log)::

    eco: pin ring_node_id[0] on M5 at x 65.340 um, east of ring_in_data[36]
    eco: pin ring_node_id[3] on M5 at x 65.628 um, east of ring_in_data[39]
    eco: before, setup 130.2 ps at SS, hold 8.6 ps, 279634.1 um of wire
    eco: 5 new pins moved from input ports behind their buffers
    eco: 0 gates left without a load removed
    eco: 13 cells added, 3 removed: _26503_, _26504_, _26505_
    eco: 964 fill cells cleared
    eco: 27 nets routed again
    eco: 0 violations after detailed routing
    eco: released cells moved 0, resized 0, removed 3
    eco: after, setup 130.2 ps at SS, hold 8.6 ps, 279973.9 um of wire (+339.7 um)
    eco: paths through the new cells, setup 1992.2 ps, hold 163.0 ps
    eco: nothing to repair (margins 10.0 ps setup, 7.0 ps hold)

The slack before and after is that of the router's timer at SS (setup) and
the worst of all corners (hold). Every new cell stands within 0.74 um of
the mean of its pins. One of the four inverters drives the match signal to
the released read multiplexer and stands 60 um north of the compare, at the
mean of its pins. The new paths are all on ``ring_clk``, with 2.0 ns of
setup and 163 ps of hold to spare, and no released path lost slack in the
router's timer, so the timing ECO that follows had nothing to repair. In
the router's timer, on the final database with its extracted wires, the
strap inputs meet setup at SS by 2,003.6 ps (``ring_node_id[1]`` to
``ring_out_data[6]``) and hold at FF by 174.2 ps (``ring_node_id[2]`` to
``ring_out_data[41]``) under the 2.0 ns input budget.

Given the patched synthesis itself, the same netlist update would have
undone the scan flops and the repair buffers, which that netlist lacks
(8,223 registers of another kind and 13,353 cells removed, seen in a trial
on the released layout). The update therefore gets the released netlist with
the cone copied in, which differs from the layout only in the ECO.

The equivalence checker proved the ECO'd netlist equal to the patched RTL
(``make mxu_top_eco-equivalence``), and the same check failed on a copy with
one new XNOR made an XOR, as it must.

Targets of the ECO
------------------

The goals in signoff/mxu_top_eco.toml bound the frozen figures by the cone
of the 37 changed register pins. The measured figures are sign-off's. The
ECO's log counts the 27 nets whose wires it dropped; sign-off counts 33
rerouted nets. A comparison of the two DEF files (released and ECO'd top)
shows 16 new nets, 2 removed and 19 released nets whose wires changed.

================  ========  ==========  =====================================================
Figure            Measured  Bounds      Derivation
================  ========  ==========  =====================================================
cells_added       13        5 to 136    at least a port buffer for each of the 4 straps and one
                                        gate for the new compare; at most the 95 cells of the
                                        cone with a new function, the 4 port buffers and one
                                        repair buffer for each of the 37 register pins
cells_removed     3         0 to 404    only cells of the released cone of the 37 pins, which
                                        holds 404, can lose every load
cells_moved       0         0           every released cell is locked
nets_rerouted     33        0 to 684    twice the 342 nets that a copy of the whole cone
                                        touches, for neighbours that the router rips up
cells_resized     0         no goal     resizing is not part of the edit
================  ========  ==========  =====================================================

The frozen check kept the outline, the clock tree, the placement and the
pin shapes of release 1.0, with the four strap pins and the three removed
gates excepted and named.

Figures
-------

The table compares the top's figures of this run with those of release
1.0. The slice was rebuilt and signed off again with exactly its release
1.0 figures (setup +51.6 ps, hold +13.9 ps), and the release 1.0 top of this
run gave its release 1.0 figures too.

======================================  ==============  ==============
Figure of ``mxu_top``                   release-1.0     release-1.1
======================================  ==============  ==============
Setup slack, SS, func (ps)              143.7           145.5
Hold slack, FF (ps)                     7.6             7.1
Setup slack, SS, shift (ns)             0.85            0.85
Clock latency, SS (ps)                  338.2           337.9
Clock skew (ps)                         32.8            34.1
Placed cells                            33,526          33,536
Cell area (um2)                         5,444.7         5,445.6
Synthesized cells                       18,300          18,080
Hold buffers (% of cell area)           7.56            7.56
Wire (um)                               279,283         279,622
Static drop (% of supply)               1.23            1.23
DRC violations                          0               0
Power of the workload, TT (mW)          88.0            88.0
Flat setup, SS (ps)                     44.0            44.0
Flat hold, FF (ps)                      10.1            9.4
Insertion delay, flat, SS (ps)          372.5           373.5
Skew over all ``clk`` registers (ps)    57.0            58.4
Slice inputs, latest and earliest (ps)  481.1, 50.6     481.1, 50.7
Slice outputs, latest and earliest      576.5, -8.2     576.6, -8.2
(ps)
======================================  ==============  ==============

The synthesized cell count of release 1.1 is that of the patched RTL. The
layout keeps the released synthesis with the ECO's changes.

What changed against release 1.0 beyond the ECO's own cells is small. No
clock net was rerouted. Of the 19 released nets whose wires changed, seven
join the new gates, four are the ring input nets whose new loads moved
behind their buffers, and eight are released nets that the ECO did not
touch and the router routed again (four of them into ring node registers). The output net
of ``clkbuf_0__09297_``, the first clock buffer behind the clock gate of
slot 4 of core 1, keeps its wire but reads 1.1 fF more at sign-off, which
leaves coupling to a changed wire nearby as the cause; the branch's
registers are clocked about 1 ps later. That moves the top's worst hold at
FF to the path from ``slot_value[27]`` of slot 5 to that of slot 4 of core 1
(8.1 to 7.1 ps at sign-off; 7.6 ps was the worst at 1.0, on another path),
the flat insertion delay to 373.5 ps at ``slot_value[97]`` of the same slot,
and the flat skew to 58.4 ps. Flat hold at FF moved from 10.1 to 9.4 ps. All
are within the 1.5 ps that the ECO's hold margin allows for rerouting, and
the limits hold with room. The top's hold buffers stayed at 7.56% of the
cell area, since the ECO added none and removed none.

Testbench and mutants
---------------------

The patched testbench adds ``test=ring_node`` (all 16 strap values on one
unit, with an access in the first ring cycle that the unit handles after the
ring reset) and ``test=ring_chain`` (two full units chained on one ring,
each unit's registers written and read through the other). Sign-off's
testbench holds one design under test, so ``ring_chain`` is built with
``RING_CHAIN`` and runs in ``make eco-ring-chain`` outside sign-off. Before
the patch was taken, three faults planted in copies of the ring node failed
the new tests: a compare that ignores strap bit 3, the node fixed at 0, and
the straps taken into a register outside reset, which only the first-cycle
access catches. The patched testbench also ran on the ECO'd netlist, in
four states (``make eco-xcheck-netlist``) and in sign-off's gate-level
simulation.

The mutants of the patched RTL left the same two survivors as release 1.0
at the top (a constant bit in the drain's completion pipeline and one
inverted clock pin of a PE's clock gate, argued in release-1.0). The
mutant that inverts the new compare was caught.

Continuous integration
----------------------

.ci/run ran on a fresh clone of commit 241869a (which adds only this record
and other documents to 9fafe42) with an empty build folder and an empty
HOME: 11 of 11 steps passed in 308 s, among them the ECO variant's sign-off
of lock, design and bench (the patched testbench on the patched RTL,
``SIGNOFF PARTIAL mxu_top_eco (not signed off): 3 passed``, which is what
``--only`` gives) and the two-unit ring chain.

Picture
-------

doc/mxu_top_layout.png is ``make picture`` on the ECO'd top of this run's
build folder.
