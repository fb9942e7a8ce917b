top-r7: hold margin for flat timing
===================================

Commit 703748a, layout rebuilt from the top's floorplan by ``make
mxu_top-finish`` and judged by ``make mxu_top-signoff SIGNOFF_ARGS=--record``,
``make flat-timing`` and ``make check-targets-mxu_top``.

Flat timing of top-r6 missed hold by 1.2 ps on one of the top's own input
paths, ``scan_in[16]`` to a scan input of the command buffer, which the top
alone held by 2.4 ps. Timed flat, the mean clock arrival that the port
budgets count from takes in the slices' registers as well, which moves the
reference of the top's inputs by a few picoseconds. The top's hold margin
in the clock tree stage went from 2 to 8 ps, and the top was rebuilt on the
same slice.

::

    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: worst hold 2.0 ps, total 0.0 ps

======================================  ========  ========
Figure                                  top-r6    top-r7
======================================  ========  ========
Setup slack, SS (ps)                    85.2      62.9
Hold slack, FF (ps)                     2.4       1.9
Flat setup, SS (ps)                     39.4      39.4
Flat hold, FF (ps)                      -1.2      2.0
Clock latency, SS (ps)                  322.6     324.4
Clock skew (ps)                         31.3      29.7
Flat insertion delay, SS (ps)           350.2     352.2
Flat skew, all clk registers (ps)       32.2      33.1
Slice taps apart (ps)                   1.5       1.5
Static drop (% of supply)               1.28      1.28
Hold buffers (% of cell area)           4.90      6.46
Cell area (um2)                         5,209     5,298
======================================  ========  ========

The flat worst setup path lies inside a slice and did not move. With this
run every target of the specification is met at both levels. The scan shift
simulation passed through all 32 chains of the new netlist (16,227 flops),
and the hand-off views were written again.
