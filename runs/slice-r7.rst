slice-r7: first passing sign-off of the slice
=============================================

Commit e7d140d, ``make signoff SIGNOFF_ARGS=--record``, which rebuilt the
slice from synthesis and ran its whole sign-off.

slice-r6 had failed in shift mode only. Its spine inputs had been given an
earliest time of zero there, and hold at the input port flops missed::

    fail hold/shift/FF: -0.008694 ns (at least 0), op_b[40] to op_b_q[40]$_DFF_P_/D; 52 of 4190 endpoints miss

The same top flops and wires drive these ports in both modes, so shift mode
now keeps the earliest times measured on the routed top (30 ps in, -10 ps
out) and takes 60% of its 10 ns period only as the latest time. The
configuration holds shift mode to the same figures. The run then gave::

    SIGNOFF PASS mxu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ==========  ==========
Figure                         slice-r6    slice-r7
=============================  ==========  ==========
Setup slack, SS (ps)           49.1        49.1
Hold slack, FF (ps), func      13.6        13.6
Hold slack, FF (ps), shift     -8.7        13.6
Clock latency, SS (ps)         204         204
Clock skew (ps)                14          13.6
Static drop (% of supply)      0.29        0.29
Power, workload (mW)           19.5        19.6
Cells (synthesized)            10,033      10,033
Cell area (um2)                1,758       1,758
Router and DRC violations      0           0
=============================  ==========  ==========

Coverage reached 100% of lines and branches, and the mutant run caught 100%
of the 30 mutants and 90% of the 20 in control logic.
