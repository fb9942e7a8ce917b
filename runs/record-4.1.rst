record-4.1: the record run of the 4.1 ECO
=========================================

``make mxu_top_eco-signoff SIGNOFF_ARGS=--record`` ran at commit a544184 on
the development build, whose 4.0 levels are those of run record-4.0 (final
DEF files equal to release-4.0's), on eight threads, in 1,177 s. It judged
the ECO'd top of run store-r4, rebuilt by the committed flow, and wrote the
variant's figures to runs/signoff.csv::

    PASS  frozen       12 of 12 items passed, 106 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mxu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check kept the base layers, pins, pin order, outline and clock
tree of the routed 4.0 top and the layers V0, V7, M8, V8, M9, V9 and Pad,
and counted 2 cells added, none removed, resized or moved, and 55 nets
rerouted, the goals of the variant. Equivalence and the RTL check judged
the ECO'd netlist against the patched RTL and its synthesis. The mutants
of the patched RTL were caught 28 of 30 (control 19 of 20); the survivors
are those of release 4.0 (7 and 9 of release 1.0, 105 of release 3.0), and
none lies in the changed logic.

=============================================  ==============  ==============
Figure                                         release-4.0     record-4.1
=============================================  ==============  ==============
Setup at SS, top (ps)                          +84.8           +84.8
Hold at FF, top (ps)                           +7.3            +7.3
Skew of the top's own registers at SS (ps)     33.4            33.4
Workload power, unit (mW)                      52.42           52.42
Static drop, top                               1.15%           1.15%
Cell area, top (um2)                           5,281.9         5,281.9
Wire, top (um)                                 258,210         258,687
=============================================  ==============  ==============

The release 4.0 column is from run release-4.0.
