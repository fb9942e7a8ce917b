top-r15: one branch of the first level in RVT
=============================================

Work tree on commit 7a8e3e9, the top only, as top-r14 with a finer trim.
The script swaps the first k of the nine buffers below the tree's root to
RVT, which delays their branches by about 10 ps, and keeps the k with the
smallest worst offset. It kept one.

::

    htree: slice taps BUFx10_ASAP7_75t_R, tree root BUFx12f_ASAP7_75t_L, 1 of 9 first level buffers R, -8.1 ps slow, +8.5 ps fast
    flat: clk mean arrival, top registers 324.1 ps, slice registers 332.3 ps, offset -8.2 ps
    flat: clk mean arrival, top registers 185.1 ps, slice registers 176.6 ps, offset +8.5 ps
    hold buffers: 4641 cells, 367.3 um2, 6.84% of cell area 5372.9 um2

Both offsets met ±10 ps, but the hold buffers rose to 6.84%, over the
release's aim of 6.5%. The later branch and the margins of release 1.1
(8 ps at the tree, 10 ps in the timing ECO) padded ends that no longer
needed it. The margins were derived again from the new tree in top-r16.

==========================================  ========  ========
Figure                                      top-r14   top-r15
==========================================  ========  ========
Offset, SS (ps)                             -10.5     -8.2
Offset, FF (ps)                             +7.6      +8.5
Flat hold, FF (ps)                          +1.4      +5.7
Hold buffers (% of cell area)               6.18      6.84
==========================================  ========  ========

Sign-off was not run on this layout.
