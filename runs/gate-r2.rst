gate-r2: a delay buffer after each slice tap
============================================

The slice built again from its clock tree with ICGx5 LVT memory gates, and
the top from its clock tree with a fourth knob in the H-tree trim: none or
one of ``htree_slice_delay_cells`` between each tap and its slice pin, the
four always of one cell. The slice's target now counts from each slice pin's
driver. The estimate allowance was release 2.1's (-6.0 ps SS, -2.2 ps FF).

The memory pins came to 353.2 to 354.8 ps at SS against the slice
registers' mean of 352.0 ps, flat, so the gate now stands in for a leaf
buffer as planned. The trim kept a BUFx4 LVT delay buffer::

    htree: slice delay buffers BUFx4_ASAP7_75t_L, -11.2 ps slow, +7.7 ps fast
    htree: slice taps BUFx12_ASAP7_75t_R, tree root BUFx10_ASAP7_75t_L, 3 of 3 first level buffers R, slice delay BUFx4_ASAP7_75t_L, -7.2 ps slow, +7.9 ps fast
    FAIL  clock_offset_ps: top registers less slice registers -12.9 ps at SS, +5.3 ps at FF, flat (limit 10 ps either way)

Two causes. The delay buffer gives the slice pin a slower edge than the
placement estimate sees, so the flat offset read 5.7 ps lower at SS and
2.6 ps lower at FF than estimated, against 3.2 and 1.2 ps on gate-r1. And
the corners lay 18.2 ps apart: the delay buffer adds about twice as much
at SS as at FF to the slices, and the top's tree of this synthesis has only
three first-level buffers, whose RVT flavour moves the top by 7.0 ps at SS
and 2.4 ps at FF, too little to bring the corners together.

Fixes in the next run: the allowance becomes this run's (-11.7 ps SS,
-4.8 ps FF), and the flavour knob covers the top tree's two upper levels
(``htree_trim_levels``), 16 buffers on this synthesis.

Other figures, flat: setup +42.8 ps at SS, hold +7.2 ps at FF, insertion
368.2 ps, skew 43.8 ps; top hold buffers 7.31%. Not run: either sign-off.
