slice-r3: memory clock buffers
==============================

Each memory now hangs on the register tree through a ``BUFx12`` of its own,
a sibling of the nearest ungated leaf buffer. The whole sign-off ran with
``--record``, which wrote the first figures to ``runs/signoff.csv``.

The clock check passed: the slowest register clock pin sees 25.2 ps at the
typical corner, skew at the port registers is 12.0 ps and the mean latency
is 200 ps at SS. Setup slack rose by 6.6 ps, because the memories' clock
edges no longer lag on a loaded leaf. Timing, limits, routing, DRC, LVS and
the logic checks passed, 22 checks in all.

The bench could not be built on netlists yet, so gatesim, power and ir
stayed open. The top's RTL stopped setting ``COLUMNS`` on the slices during
the run, and the mutants check, which built its bench later, passed.

=============================  ==========
Figure                         slice-r3
=============================  ==========
Setup slack, SS (ps)           55.1
Hold slack, FF (ps)            14.6
Clock latency, SS (ns)         0.200
Clock skew (ns)                0.024
Clock slew, TT (ps)            25.2
Cell area (um2)                1,759.9
Utilization (%)                62.9
Wire length (um)               69,062
=============================  ==========
