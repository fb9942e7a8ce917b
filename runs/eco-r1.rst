eco-r1: the first ring node ECO, which copied the whole cone
=============================================================

This run signed off the first version of the ring node ECO, which copied
the whole changed cone into the released top (99 cells added, 128 removed).
It stood as release 1.1 until the ECO was reduced to the gates that the
change needs (run release-1.1, runs/release-1.1.rst), which replaced it.
The record is kept as it was written, under its new name.

The ECO gives each unit its ring node number from four strap inputs,
``ring_node_id``, on the routed top of release 1.0.
``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
f4f246e with an empty build folder, on eight threads, in 3,646 s, and all
33 steps passed. The clone stood beside the locked limits, so the lock
check compared them. It
rebuilt release 1.0 at both levels, applied the ECO and signed off all
three configurations under the release bars::

    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    Verdict: EQUIVALENT
    flat: setup WNS 44.0 ps, TNS 0.0 ps
    flat: worst hold 9.5 ps, total 0.0 ps
    budget: func_slow: every port group within its budget
    budget: func_fast: every port group within its budget
    check: mxu_top: all 9 targets met
    eco xcheck: ring_node on the netlist: BENCH PASS
    33 passed, 0 failed

The lines after the verdicts are those of the ECO'd top (equivalence with
the patched RTL, flat timing at SS and FF, the slice budgets, the target
checks and one of the four-state runs on its netlist). The record check of
``mxu_top_eco`` compared the run with the figures that a sign-off run of the
same layout had written to runs/signoff.csv, and passed. The steps were
those of release 1.0 (the testbench, the four-state run, both whole sign-off
runs, both hand-offs, flat timing, the slice budgets, the target checks and
the scan shift of both levels, each own check with its bad input), then the
patched testbench with the two-unit chain, the four-state runs on the
patched RTL and on the ECO'd netlist, the ECO's sign-off and hand-off, its
equivalence check, and flat timing, the slice budgets, the target checks
and the scan shift on the ECO'd top, again each with its bad input. The
release 1.0 layouts came out with exactly their release 1.0 figures.

The release 1.0 RTL, testbench, constraints and layout scripts are
unchanged. Two of its checks were opened to the ECO'd top without a change
of their defaults: scripts/flat_timing.tcl reads the top's SDC from
``TOP_SDC`` when that is set, and the make include of the target checks
takes the top's folder as a variable. Neither enters a stage of the flow,
and the release 1.0 databases were rebuilt exactly.

What was not run: the protocol models (``make model``, outside CI and
sign-off), the CI steps themselves (they ran on a clean clone with an empty
HOME at commit f4f246e, 11 of 11 passed in 554 s), and timing of a chain of
two hardened units through their Liberty views.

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
108 lie behind nets that it already has. The script copies the 95 cells, adds a port buffer for each strap, and
checks by the same simulation that every changed pin then matches the
patched netlist.

flow/ring_node_eco.tcl applied this to build/mxu_top/6_final.odb (its log is
build/mxu_top_eco/5_route.log)::

    eco: pin ring_node_id[0] on M5 at x 65.340 um, east of ring_in_data[36]
    eco: pin ring_node_id[3] on M5 at x 65.628 um, east of ring_in_data[39]
    eco: before, setup 130.2 ps at SS, hold 8.6 ps, 279634.1 um of wire
    eco: 99 cells added, 128 removed, 128 nets removed
    eco: 2284 fill cells cleared
    eco: 342 nets routed again
    eco: 0 violations after detailed routing
    eco: released cells moved 0, resized 0, removed 128
    eco: after, setup 129.5 ps at SS, hold 8.3 ps, 283684.6 um of wire (+4050.5 um)
    eco: paths through the new cells, setup 1939.4 ps, hold 70.1 ps
    eco: nothing to repair (margins 10.0 ps setup, 7.0 ps hold)

The 128 removed cells are the old compare and read multiplexer of the ring
node: 94 synthesized gates, 32 repair buffers and 2 slew buffers, none of
them a hold buffer. The detailed placer put 42 of the new cells 12 rows or
more from the mean of their pins, up to 16.6 um, because the rows there were
full. The new paths are all on ``ring_clk`` or into its crossings, with
1.94 ns of setup and 70 ps of hold to spare, so the timing ECO that follows
had nothing to repair. In the router's timer the strap inputs meet hold at
FF by 125 ps and setup at SS by 2.06 ns.

The equivalence checker proved the ECO'd netlist equal to the patched RTL
(``make mxu_top_eco-equivalence``), and the same check failed on a copy with
one new XNOR made an XOR, as it must.

Targets of the ECO
------------------

The goals in signoff/mxu_top_eco.toml bound the frozen figures by the cone
of the 37 changed register pins.

================  ========  ==========  =====================================================
Figure            Measured  Bounds      Derivation
================  ========  ==========  =====================================================
cells_added       99        99 to 136   the 95 cells of the cone with a new function and one
                                        port buffer for each of the 4 straps, plus at most one
                                        repair buffer for each of the 37 register pins
cells_removed     128       0 to 404    only cells of the released cone of the 37 pins, which
                                        holds 404, can lose every load
cells_moved       0         0           every released cell is locked
nets_rerouted     502       0 to 684    the 342 nets that the edit touches, and as many again
                                        for neighbours that the router rips up
cells_resized     0         no goal     resizing is not part of the edit
================  ========  ==========  =====================================================

The router changed the wires of 160 nets besides the 342 that the edit
touched, to make room for them. The frozen check kept the outline, the
clock tree, the placement and the pin shapes of release 1.0, with the four
strap pins and the 128 removed cells excepted and named.

Figures
-------

The table compares the top's figures of this run with those of release
1.0. The slice was
rebuilt and signed off again with exactly its release 1.0 figures (setup
+51.6 ps, hold +13.9 ps), and the release 1.0 top of this run gave its
release 1.0 figures too.

======================================  ==============  ==============
Figure of ``mxu_top``                   release-1.0     release-1.1
======================================  ==============  ==============
Setup slack, SS, func (ps)              143.7           144.5
Hold slack, FF (ps)                     7.6             6.9
Setup slack, SS, shift (ns)             0.85            0.85
Clock latency, SS (ps)                  338.2           338.4
Clock skew (ps)                         32.8            33.1
Placed cells                            33,526          33,497
Cell area (um2)                         5,444.7         5,441.5
Synthesized cells                       18,300          18,080
Hold buffers (% of cell area)           7.56            7.57
Wire (um)                               279,283         283,327
Static drop (% of supply)               1.23            1.23
DRC violations                          0               0
Power of the workload, TT (mW)          88.0            88.0
Flat setup, SS (ps)                     44.0            44.0
Flat hold, FF (ps)                      10.1            9.5
Insertion delay, flat, SS (ps)          372.5           373.1
Skew over all ``clk`` registers (ps)    57.0            57.5
Slice inputs, latest and earliest (ps)  481.1, 50.6     483.8, 50.6
Slice outputs, latest and earliest      576.5, -8.2     576.3, -8.3
(ps)
======================================  ==============  ==============

The synthesized cell count of release 1.1 is that of the patched RTL. The
layout keeps the released synthesis with the ECO's changes.

What changed against release 1.0 beyond the ECO's own cells is small. The
worst hold path of the top at FF, from ``slot_value[21]`` of slot 7 to that
of slot 1 of core 0, lost 0.7 ps to the rerouted wires near it (7.6 to
6.9 ps at sign-off), and flat hold at FF moved from 10.1 to 9.5 ps on the
same group of paths. Both are within the 1.5 ps that the ECO's hold margin
allows for rerouting. The top's hold buffers stayed at 7.57% of the cell
area (7.56% at 1.0), since the ECO added none and removed cells of no hold
buffer.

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
access catches.

The mutants of the patched RTL left the same two survivors as release 1.0
at the top (a constant bit in the drain's completion pipeline and one
inverted clock pin of a PE's clock gate, argued in release-1.0). The
mutant that inverts the new compare was caught.
