record-4.3: the record run of release 4.3
=========================================

``make signoff SIGNOFF_ARGS=--record`` at 5cb7ddd (the spares serving the
free rows, the pin check against release 4.2 and the congestion map in the
step list), 8 threads, on the build of record-4.3a: all 46 steps passed in
3,604 s. Sign-off gave SIGNOFF PASS at ``mxu_slice`` (28 passed) and
``mxu_top`` (29 passed) and wrote the figures to runs/signoff.csv
(778684d). The slice's final DEF is byte-equal to release 4.2's
(7f1d5992), the top's has SHA-256 e398a7c1.

================================================  ==============  ==============
Figure                                            release-4.2     record-4.3
================================================  ==============  ==============
Workload power: slice, unit, the top's own (mW)   10.08, 49.61,   10.08, 49.57,
                                                  9.30            9.25
Setup at SS: slice, top, flat (ps)                58.2, 99.4,     58.2, 109.8,
                                                  51.3            51.3
Hold at FF: slice, top, flat (ps)                 13.8, 7.2, 9.1  13.8, 8.4, 9.1
Offset of the top's registers, SS and FF (ps)     -2.0, +4.2      +0.3, +6.8
Skew and insertion delay at SS (ps)               36.7, 382.4     43.4, 370.9
Slice taps' spread (ps)                           0.6             0.9
Earliest slice input at FF (ps, budget 30)        35.3            37.1
Hold buffers, top                                 7.32%           5.17%
Static drop, top                                  1.25%           1.24%
Top's first global route: overflow, peak          451, 110%       426, 109%
Top's spares: clusters, cells                     16, 244         18, 274
================================================  ==============  ==============

The new steps passed: pins-4.2 (all 778 top and 367 slice pins and both
outlines shape for shape those of release 4.2, and the moved pin caught),
congestion-map and its bad case, assert-bad, short-reset and
short-reset-bad, and lockstep-seeds (four seeds, 1,006 to 1,064 reads of
``REVISION`` each as the one known difference).
