speed-r3: the H-tree's allowance from the 1 GHz slice
=====================================================

The layouts of speed-r2 with ``htree_estimate_bias`` at -6.2 ps at SS and
-2.7 ps at FF, derived from speed-r2 (commit 10261ce). Only the top from
its clock tree on changed. With the allowance the script saw the offset
0.8 to 1.6 ps later than before and kept another trim: the four slice taps
and the tree root as placed and all first-level buffers in LVT::

    htree: top registers less slice registers, from the root output -20.1 ps slow, +4.2 ps fast
    htree: tree root BUFx16f_ASAP7_75t_R, -8.4 ps slow, +8.4 ps fast
    htree: 0 delay buffers, -8.4 ps slow, +8.4 ps fast
    flat: clk mean arrival, top registers 339.5 ps, slice registers 347.2 ps, offset -7.7 ps
    flat: clk mean arrival, top registers 193.4 ps, slice registers 184.2 ps, offset +9.2 ps
    flat: setup WNS 40.7 ps, TNS 0.0 ps
    flat: worst hold 3.2 ps, total 0.0 ps
    hold buffers: 4679 cells, 367.3 um2, 6.90% of cell area 5320.4 um2

The trim centres the estimated offsets, and the two corners of this layout
lie 16.9 ps apart flat, so the larger of the two cannot fall much below
8.5 ps. The flat offset is within ±10 ps at both corners, with 0.8 ps to
spare at FF. The estimate was still 0.7 ps low at SS and 0.8 ps low at FF,
because the trim kept other cells than on speed-r2. The earliest slice input
at FF is 35.3 ps (``op_mul`` of ``u_slice1``), and every port group met its
budget in ``make slice-budgets``.

=========================================  ==========  ==========
Figure                                     speed-r2    speed-r3
=========================================  ==========  ==========
Offset at SS and FF, flat (ps)             -5.4, +9.5  -7.7, +9.2
Offset at SS and FF, estimate (ps)         -7.0, +8.7  -8.4, +8.4
Top setup, ECO (ps)                        54.6        70.9
Flat setup at SS (ps)                      +40.7       +40.7
Flat hold at FF (ps)                       +3.5        +3.2
Earliest slice input at FF (ps)            39.1        35.3
Top hold buffers (% of cell area)          7.16        6.90
=========================================  ==========  ==========

This layout went to the record run of release 2.0. Not run here: either
sign-off, the target checks and the scan shift simulation, which the record
run made.
