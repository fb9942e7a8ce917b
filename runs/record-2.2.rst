record-2.2: the sign-off figures of release 2.2
===============================================

``make mxu_top_eco-signoff SIGNOFF_ARGS=--record`` ran at commit 6dae2b7
on the build of release 2.1's release run (final DEF files 8977c236 and
9348a1a1, byte for byte those of record-2.1) with the ECO'd top of run
metal-r1 after the renaming of finding M1 (final DEF fdedb196), on eight
threads, beside the locked limits. It wrote the ``mxu_top_eco`` rows of
runs/signoff.csv in 1,472 s::

    PASS  design       14 of 14 items passed, 147 s
    PASS  frozen       9 of 9 items passed, 247 s
    PASS  rtl          6 of 6 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  bench        16 of 16 items passed, 431 s
    PASS  coverage     3 of 3 items passed, 889 s
    PASS  power        4 of 4 items passed, 989 s
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1435 s
    PASS  mutants      2 of 2 items passed, 1472 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: bench_macs_per_cycle=64 bench_workload_stalls=10 ... power_mw=95.329 setup_slack_ns=0.099263 hold_slack_ns=0.002466
    SIGNOFF PASS mxu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The levels check found the slice's whole sign-off of the 2.1 release run
on the same GDS and RTL. The frozen check and the goals read
``cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=30`` and the layers V7, M8, V8 and M9 unchanged.

Mutants
-------

28 of 30 mutants over all modules were caught and 20 of 20 in control
logic. The two survivors are those of every release since 1.0, argued in
runs/release-1.0.rst: a constant bit of the drain's completion pipeline
that no legal traffic can reach, and one clock gate's clock pin inverted
in a slice. One mutant fell in the changed logic (the new stall term held
at 1) and was caught by ``swap_race``. Four more mutants of the changed
logic were run by hand on the patched copy, each in the runs ``stalls``
and ``ring``, and each was caught:

================================================  ======================================================
Mutant                                            First failing line
================================================  ======================================================
stall term of cores 0 to 2 only                   ``4 cores on two banks: STALLS grew by 33, the model
                                                  counts 38`` (stalls)
stall term without ``!mac_grant``                 ``MACs on a resident tile: STALLS grew by 24, the model
                                                  counts 0`` (stalls)
metal revision 3                                  ``REVISION read 00002103, expected 00002101`` (ring)
``REVISION`` at register 6                        ``REVISION read 00000000, expected 00002101`` (ring)
================================================  ======================================================

The project's own checks on the ECO'd top
-----------------------------------------

Run on the same build, one make call each, before and beside the sign-off:

=============================================  ================================================================
Step                                           Result
=============================================  ================================================================
``mxu_top_eco-map``, ``-map-bad``              0 sinks differ after the map; a NOR2 made a NAND2 fails at three
                                               ``ring_out_data`` pins
``mxu_top_eco-compare``                        the ECO'd netlist matches the patched synthesis at 17,472 sinks
``mxu_top_eco-equivalence``, ``-bad``          EQUIVALENT with the patched RTL; NOT with spare_c13_nor2_1 made a
                                               NAND2
``eco-bench``                                  all 12 runs and the ring chain pass on the patched RTL (18 s)
``eco-bench-base``, ``-base-netlist``          ``stalls``, ``ring``, ``core_reset`` and ``ring_reset`` fail on the
                                               2.1 RTL, ``stalls`` and ``ring`` on the routed 2.1 top, at the new
                                               checks
``eco-bench-netlist``                          ``stalls``, ``ring``, ``core_reset`` and ``ring_reset`` pass on the
                                               ECO'd netlist
``eco-xcheck``, ``eco-xcheck-netlist``         four-state runs of ``core_reset``, ``ring_node`` and ``ring`` pass
                                               with no unknown control output, on the patched RTL and the ECO'd
                                               netlist
``eco-flat-timing``                            setup +50.0 ps, hold +1.8 ps, offset -6.2 ps SS and +8.0 ps FF
``check-targets-mxu_top_eco`` and its bad      all 10 targets met; the offset case of +28 ps fails
cases
``scan-shift-mxu_top_eco``, ``-bad``           all 32 chains shift; a cut chain 20 fails
``mxu_top_eco-pins``                           all 778 pins and the outline equal to release 2.1's abstract
=============================================  ================================================================

The failing lines on release 2.1::

    PASS  stalls fails on the 2.1 RTL: 555.0 ns: MACs on a resident tile: STALLS grew by 11, the model counts 0, over 24 grants and 11 cycles in which heads only waited for beats
    PASS  ring fails on the 2.1 RTL: ERROR 125.0 ns cycle 124: REVISION read 00000000, expected 00002101
    PASS  core_reset fails on the 2.1 RTL: ERROR 1120.0 ns cycle 1119: REVISION read 00000000, expected 00002101
    PASS  ring_reset fails on the 2.1 RTL: ERROR 550.0 ns cycle 549: REVISION read 00000000, expected 00002101
    PASS  stalls fails on the routed 2.1 top: 555.0 ns: MACs on a resident tile: STALLS grew by 11, the model counts 0, over 24 grants and 11 cycles in which heads only waited for beats
    PASS  ring fails on the routed 2.1 top: ERROR 125.0 ns cycle 124: REVISION read 00000000, expected 00002101

On the 2.1 RTL every exact stall case counts 11 cycles more than the
model, the cycles in which the heads only waited for their held beat:
swaps 47 against 36, MACs behind STOREs 39 against 28 (twice), three cores
on two banks 36 against 25, four cores 49 against 38.

The floorplan check on the ECO'd layout
---------------------------------------

The floorplan check of the top, run on the ECO'd final DEF by hand
(``scripts/check_floorplan.tcl`` with ``DEF=build/mxu_top_eco/6_final.def``),
passes every item but the ties, which the change moves by design::

    PASS  spare_count: 16 full clusters of 15 cells, 240 spare cells of 25.43 um2, 1.36% of the 17648 synthesized cells (planned 1 to 3%)
    PASS  spare_distance: largest distance to a full cluster: other cells 29.08 um at rebuffer2799 (limit 31.0 um), channel cells 64.10 um at hold10697 (limit 67.0 um)
    FAIL  spare_ties: off their cluster's tie: spare_c04_nor2_1/A spare_c04_nor2_1/B spare_c06_ao22_1/A1 spare_c06_ao22_1/A2 spare_c06_nand2_1/A spare_c06_nand2_1/B

The check counts a cluster as full while it holds all its cells, used or
not, so its distance is that of 2.1. Measured to the clusters that can
still make an AND term, 422 cells lie beyond 31 um, at most 36.0 um (the
review's count, finding M2). The spare items are targets of the base
layers; this check stays on the 2.1 layouts in ``make signoff``.
