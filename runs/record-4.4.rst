record-4.4: the record run of release 4.4
=========================================

``make signoff SIGNOFF_ARGS=--record`` at 186aa77 (the CTRL start and
status load terms without the resets, ``REVISION`` 0x0000_4400, the
mid-cycle reset run in the step list), 8 threads, from an empty build
folder: all 48 steps passed in 2,092 s. Sign-off gave SIGNOFF PASS at
``mxu_slice`` (28 passed) and ``mxu_top`` (29 passed) and wrote the
figures to runs/signoff.csv. The slice's final DEF is byte-equal to
release 4.2's and 4.3's (7f1d5992); the top's has SHA-256 f56313c0.

The change removes one AND term from each of two enables, so the top's
synthesis gave 16,824 cells against 16,844 and a new layout around the
unchanged slices. Its first placement put spare cluster 03 where no cell
is nearer to it than to another cluster, and the spare report stopped on
the missing count (``key "3" not known in dictionary``, flow/spare_report.tcl
line 99). Every cluster now starts the count at zero (186aa77); the
floorplan checks judge the clusters as before and passed on the placed and
final layouts.

================================================  ==============  ==============
Figure                                            record-4.3      record-4.4
================================================  ==============  ==============
Workload power: slice, unit, the top's own (mW)   10.08, 49.57,   10.08, 49.65,
                                                  9.25            9.33
Setup at SS: slice, top, flat (ps)                58.2, 109.8,    58.2, 119.2,
                                                  51.3            51.3
Hold at FF: slice, top, flat (ps)                 13.8, 8.4, 9.1  13.8, 7.4, 9.1
Offset of the top's registers, SS and FF (ps)     +0.3, +6.8      -0.2, +7.0
Skew and insertion delay at SS (ps)               43.4, 370.9     40.3, 372.3
Slice taps' spread (ps)                           0.9             0.8
Earliest slice input at FF (ps, budget 30)        37.1            33.1
Hold buffers, top                                 5.17%           5.21%
Static drop, top                                  1.24%           1.24%
Top's first global route: overflow, peak          426, 109%       1,273, 108%
Top's spares: clusters, cells                     18, 274         19, 289
================================================  ==============  ==============

The earliest slice input at FF is ``swap_valid`` of ``u_slice0`` at 33.1 ps
(``make slice-budgets``), 3.1 ps above its budget. The first global route
of the top overflowed by 1,273 tracks on 722 gcell edges with 0.2% of the
die above 100% (``make congestion-map``), beyond the spread of 342 to 952
tracks seen between layouts of release 4.3's sources; the peak is again in
the spine's middle north of the channel, where 570 nets cross, 274 of them
the south slices' drain rows. The router's own rounds removed it and
detailed routing is clean. The goal of 122 tracks stays unmet.

The new steps passed: ``reset-mid-cycle`` (six cases, each reset dropped
at 0.1, 0.5 and 0.9 of a cycle in which its transfer starts, no term
change between edges) and ``reset-mid-cycle-bad`` (release 4.3's RTL, three
changes of each term, the first of each named). lockstep-seeds passed for
four seeds with 1,006 to 1,064 reads of ``REVISION`` (0x4200 against
0x4400) as the one known difference. pins-4.2 found all 778 top and 367
slice pins and both outlines shape for shape those of release 4.2.

Not run: port slack by interface (``make port-slack``), and any
gate-level simulation with delays, so the mid-cycle cases are shown at RTL
only.
