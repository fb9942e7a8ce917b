release-2.2: the stall rule and REVISION as a metal-only change
=================================================================

Release 2.2 is release 2.1 with one change at the top in the metal and
via layers alone: ``STALLS`` counts only the cycles in which a MAC or MUL
at a queue head has its slot landed and none is granted, and the
read-only register ``REVISION`` at ring register 5 reads 0x0000_2101. The
change is a script on the routed 2.1 top through the spare cells that
release 2.1 placed. The figures below are from run record-2.2 unless a
line names another run.

What the ECO changed
--------------------

The 2.1 testbench's own case showed the fault: a MAC whose beat waited 60
cycles added 61 stall cycles. The RTL change is two lines, the stall event
of the scheduler and the read of register 5 at the ring node, and the
testbench and model gained the new checks. All three are patches in eco/,
applied by make to a copy. The mapped patch put the changed logic on 13
spares (runs/metal-r1.rst):

============  ==========  ===============================================  =====================================
Cluster       Distance    Spares used                                      Function
============  ==========  ===============================================  =====================================
spare_c04     14.8 um     NOR2x1                                           ready terms of cores 0 and 3
spare_c06     3.3 um      NOR2x1, NAND2x1, AO22x1                          ready terms of cores 1 and 2, OR of
                                                                           all four, AND with the 2.1 event
spare_c13     1.9 um      NOR2x1 x2, NAND2x1 x2, AOI21x1, OAI21x1,         read select of register 5, and the
                          INVx2 x2, AO22x1, TIEHIx1                        OR into bits 0, 8 and 13
============  ==========  ===============================================  =====================================

Four pins of the 2.1 layout moved to new nets: the input of the first
buffer of the chain that carries the stall event north, and the data
inputs of ``u_ring.u_node.ring_out_data[0]``, ``[8]`` and ``[13]``. The
ECO cut 16 nets of the layout (13 that gain or lose a pin and the tie-low
nets of the three clusters), made 14 new ones and routed those 30 again
with every other wire kept. No cell was added, removed, resized or moved,
and the timing repair was off. Every changed path kept positive hold
without a spare delay buffer.

Frozen figures and verdict lines
--------------------------------

Sign-off's frozen check compared the ECO'd top with the routed 2.1 top
(``keep = ["base_layers", "pins", "pin_order", "outline",
"clock_tree"]``, ``layers = ["V7", "M8", "V8", "M9"]``)::

    PASS  frozen       9 of 9 items passed, 247 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30
    SIGNOFF PASS mxu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==============  =====  ======================================================================
Figure          Value  Derivation from the map (goal)
==============  =====  ======================================================================
cells_added     1      spare_c13's tie-high, which has no connection in 2.1 and so is missing
                       from sign-off's netlist of the start (1 to 1)
cells_removed   0      nothing removed (0 to 0)
cells_resized   0      no spare changes its master (0 to 0)
cells_moved     0      nothing placed again (0 to 0)
nets_rerouted   30     13 new nets, the tie-high's net, 13 nets of 2.1 that gain or lose a
                       pin, and 3 tie-low nets (30 to 30)
==============  =====  ======================================================================

The instance lists of both layouts, 133,286 instances with their masters,
places and orientations, are equal, and the base layers, pins, pin order,
outline and clock tree had no change. M1 to M7 and V1 to V6 changed on the
30 nets. runs/metal-r1.rst shows the instance lines of the tie-high in
both netlists that sign-off wrote.

Release 2.1 against release 2.2
-------------------------------

The slice is release 2.1's in both. The 2.1 column is from record-2.1,
the 2.2 column from record-2.2 and the flat timing and target checks of
the ECO'd top with the 2.1 slices.

==================================================  =====================  =====================
Figure                                              release 2.1            release 2.2
==================================================  =====================  =====================
Setup at SS: top, flat (ps)                         99.4, 50.0             99.3, 50.0
Hold at FF: top, flat (ps)                          2.5, 1.7               2.5, 1.8
Grant path at SS, through a ready term (router)     126.4                  111.2
Offset of the top's registers, SS and FF (ps)       -6.2, +8.0             -6.2, +8.0
Skew over all ``clk`` registers, flat, SS and FF    44.2, 33.2             44.2, 33.2
Slice taps apart, flat (ps)                         0.5                    0.6
Hold buffers, top, with and without spares          6.59%, 6.62%           6.59%, 6.62%
Static drop, top (``VSS``, ``VDD``)                 1.34%, 1.28%           1.34%, 1.28%
Workload power at TT, unit (mW)                     95.33                  95.33
Cell area, top (um2)                                5,275.6                5,275.6
Wire, top (um)                                      277,081                277,218
``STALLS`` after the sustained workload             28                     10
Throughput of the sustained workload                64 MACs a cycle        64 MACs a cycle
==================================================  =====================  =====================

The ECO added 137 um of wire. The 18 cycles that ``STALLS`` no longer
counts on the workload are cycles in which the heads only waited for
their beats. The grant path lost 22.3 ps on core 2's ready term and keeps
111.2 ps in the router's timing, and the top's worst setup path at
sign-off is still elsewhere. The clock tree's cells and places are
unchanged, and its timing moved by up to 0.1 ps through the coupling of
the rerouted nets.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
eb8be27 beside the locked limits, with an empty build folder, on eight
threads. It built both 2.1 levels, applied the ECO and ran 50 steps, all
of which passed, in 4,608 s (CI ran beside it for its first four
minutes). The final DEF files of the slice, the 2.1 top and the ECO'd top
are byte for byte those of record-2.1 and record-2.2 (8977c236, 9348a1a1,
fdedb196), and the record check compared 22 figures of the ECO
configuration with runs/signoff.csv::

    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       3 of 3 items passed, 54 s      (metal-only trial, slice)
    PASS  frozen       3 of 3 items passed, 120 s     (metal-only trial, top)
    check: mxu_top: all 10 targets met                (2.1 top)
    PASS  stalls fails on the 2.1 RTL: 555.0 ns: MACs on a resident tile: STALLS grew by 11, the model counts 0, over 24 grants and 11 cycles in which heads only waited for beats
    PASS  ring fails on the routed 2.1 top: ERROR 125.0 ns cycle 124: REVISION read 00000000, expected 00002101
    eco_map: every sink matches the patched netlist over 65536 random cycles after the map
    PASS  frozen       9 of 9 items passed
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    Verdict: EQUIVALENT                               (ECO'd netlist and patched RTL)
    Verdict: NOT                                      (one spare NOR2 made a NAND2)
    PASS  all 778 pins stand at the same place, on the same layer, with the same shape
    PASS  outline SIZE 143.964 BY 174.42
    eco bench: stalls on the ECO'd top: BENCH PASS
    eco xcheck: ring on the ECO'd top: BENCH PASS
    flat: setup WNS 50.0 ps, TNS 0.0 ps               (ECO'd top, func, SS)
    flat: worst hold 1.8 ps, total 0.0 ps             (ECO'd top, func, FF)
    PASS  clock_offset_ps: top registers less slice registers -6.2 ps at SS, +8.0 ps at FF, flat (limit 10 ps either way)
    check: mxu_top: all 10 targets met                (ECO'd top)
    scan: mxu_top: PASS in 1 s (build/scan/mxu_top_eco/shift.log)
    signoff: 4608 s in all
    50 passed, 0 failed

The ECO's own steps took 28 minutes, 23 of them the sign-off of the ECO
configuration. Every own check of the ECO failed on its bad input as it
must: the map with a wrong gate, the equivalence with a wrong gate, the
target checks on a workload at 48 MACs per cycle and on an offset of
+28 ps, and the scan shift with a cut chain.

What was not run
----------------

- A directed stall case for a MAC on a slot that was never loaded, and
  for a MAC behind a LOAD in the command buffer (review findings M3 and
  M4). Equivalence with the patched RTL covers their logic.

  Correction of 2026-12-21: the sentence above is wrong. Equivalence shows
  that the ECO'd netlist matches the patched RTL; it does not show that the
  RTL gives the specified count in these two cases. Release 2.3 adds both
  as exact directed cases (see the record of release 2.3).
- An exact ``STALLS`` comparison outside the directed cases: the other
  runs bound it, since the ports show a grant only while the core's port
  is full.
- A fault list or patterns for the 13 spares that are now logic.
- The spare distance rule on the ECO'd layout against the clusters that
  can still make an AND term: the review measured 422 cells beyond 31 um,
  at most 36.0 um; the floorplan check counts used clusters as full and
  stays on the 2.1 layouts in ``make signoff``.
- Timing of two chained hardened units through their Liberty views, and
  the protocol models, as in release 2.1.
