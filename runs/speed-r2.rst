speed-r2: synthesis at high effort and margins from the review
==============================================================

The flow of speed-r1 with three changes from the design review of the
1 GHz plan (commit 077a7b5): synthesis at high effort, best of four draws,
at both levels (D3), the slice's ECO setup margin at 12 ps (D2) and the
top's ECO hold margin at 9 ps (D7). Synthesis at high effort had been tried
on the slice alone first. At high effort it gave 1,919.4 um2, at high
effort with four draws 1,911.5 um2 and at the highest effort 1,914.6 um2,
all with the same estimated timing, so the second was taken.

::

    PASS  utilization: synthesized cells and memories fill 54.2% of the core (target 54%, setting 54%)
    eco: before, setup 38.3 ps at SS, hold 14.0 ps, 68934.4 um of wire       (slice)
    eco: after, setup 54.6 ps at SS, hold 9.1 ps, 274438.0 um of wire         (top)
    hold buffers: 4831 cells, 377.5 um2, 7.16% of cell area 5270.7 um2        (top)
    flat: setup WNS 40.7 ps, TNS 0.0 ps
    flat: worst hold 3.5 ps, total 0.0 ps
    flat: clk mean arrival, top registers 338.0 ps, slice registers 343.4 ps, offset -5.4 ps
    flat: clk mean arrival, top registers 192.6 ps, slice registers 183.1 ps, offset +9.5 ps

The slice is back within its floorplan, every group of paths meets with
at least 40.7 ps flat, and the flat hold rose to +3.5 ps at FF with the
9 ps margin. The new slice's registers are clocked 12 ps later at SS and
5 ps later at FF than release 1.2's (322.2 and 171.7 ps aimed at by the
H-tree script), and the script retrimmed the top against them. It kept
the taps and the tree root as placed and one of nine first-level buffers
in RVT, and estimated -7.0 ps at SS and +8.7 ps at FF. Flat timing gave
-5.4 and +9.5 ps, so the estimate was 1.6 ps low at SS and 0.8 ps low at
FF, as on speed-r1 (1.5 and 0.7 ps). The allowance ``htree_estimate_bias``,
measured on top-r14 at 900 MHz, no longer fitted this tree, and it was
derived again from this run for speed-r3: -6.2 ps at SS and -2.7 ps at FF.

The earliest slice input at FF came to 39.1 ps (``op_mul`` of
``u_slice1``), 9.1 ps over its budget, because the new slice's inputs
lie later behind its pins than release 1.2's.

=========================================  ==========  ==========
Figure                                     speed-r1    speed-r2
=========================================  ==========  ==========
Slice synthesized cell area (um2)          1,944.0     1,911.5
Slice utilization at the floorplan         55.1%       54.2%
Slice setup, ECO (ps)                      42.5        38.3
Top setup, ECO (ps)                        63.8        54.6
Flat setup at SS (ps)                      +42.5       +40.7
Flat hold at FF (ps)                       +0.1        +3.5
Offset at SS and FF (ps)                   -6.1, +9.4  -5.4, +9.5
Earliest slice input at FF (ps)            35.7        39.1
Top hold buffers (% of cell area)          7.08        7.16
=========================================  ==========  ==========

Not run: either sign-off, the target checks, the scan shift simulation
and the four-state runs on the routed top.
