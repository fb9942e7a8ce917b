top-r14: weaker slice taps
==========================

Work tree on commit 7a8e3e9, the top only, as top-r13 with a trim of the
four slice taps' cell. A weaker tap clocks the slices later, which brings
the top earlier against them, again by about twice as much at SS as at
FF. The script kept BUFx10_ASAP7_75t_R by its estimate.

::

    htree: slice taps BUFx10_ASAP7_75t_R, -9.3 ps slow, +8.1 ps fast
    flat: clk mean arrival, top registers 318.8 ps, slice registers 329.3 ps, offset -10.5 ps
    flat: clk mean arrival, top registers 183.3 ps, slice registers 175.7 ps, offset +7.6 ps

The flat offset came out 1.2 ps lower at SS than the estimate, because the
weaker tap also gives the slice's clock pin a slower edge, which the slice's
hand-off latency does not hold. SS missed by 0.5 ps. The estimate
allowance in the top's settings (``htree_estimate_bias``, -7.8 ps at SS and
-3.5 ps at FF) is the difference measured on this run.

==========================================  ========  ========
Figure                                      top-r13   top-r14
==========================================  ========  ========
Offset, SS (ps)                             -2.9      -10.5
Offset, FF (ps)                             +11.3     +7.6
Flat hold, FF (ps)                          +2.7      +1.4
Hold buffers (% of cell area)               6.14      6.18
==========================================  ========  ========

Sign-off was not run on this layout.
