record-4.2: the record run of release 4.2
=========================================

``make signoff SIGNOFF_ARGS=--record`` on the development build at commit
40442ad (the slice of power-r2 and the top of power-r6), 8 threads: 40 of
40 steps passed in 3,379 s. SIGNOFF PASS at ``mxu_slice`` (28 passed) and
``mxu_top`` (29 passed), with the locked limits and testbench compared, and
the figures recorded in runs/signoff.csv (the rows of the removed ECO
variant left out).

==================================================  =====================
Figure                                              record-4.2
==================================================  =====================
Workload power at TT: slice, unit (mW)              10.08, 49.61
Setup at SS: slice, top (ps, sign-off)              58.2, 99.4
Hold at FF: slice, top (ps, sign-off)               13.8, 7.2
Flat setup at SS, hold at FF (ps)                   51.3, 9.1
Offset of the top's registers, SS and FF (ps)       -2.0, +4.2
Insertion delay, skew at SS (ps, flat)              382.4, 36.7
Spread of the four taps (ps)                        0.6
Hold buffers, slice and top                         4.33%, 7.32%
Static drop, slice and top                          0.13%, 1.25%
Earliest slice input at FF (ps, budget 30)          35.3
Synthesized cells, slice and top                    9,852, 16,915
Cell area, slice and top (um2)                      1,802.1, 5,256.1
Mutants caught: slice, top (control)                100% (90%), 93.3% (95%)
==================================================  =====================

Both power goals are met (10.1 and 50.0 mW), so the two rows of
signoff/pending that listed them are closed. The mutant survivors are
those of release 4.1 (7 and 10 at the top, numbered 9 before, and 105 of
release 3.0, in signoff/pending; 92 and 98 in the slice's control set) and
none lies in the gating logic. Sign-off's set-aside proof did not run at
the top, since its prover cannot model the design's memory read cells.
