top-r12: the top's tree fed from the root output
================================================

Work tree on commit 7a8e3e9, the top only. The H-tree script builds the
top's tree below the fifth tap as before, then takes the fifth tap out and
joins the tree's root buffer to the H net, so that the top's tree starts
one buffer stage ahead of the slice taps. It tried the tree root's cell
from a list and kept BUFx12f_ASAP7_75t_L. The 15 ps padding of the top's
data inputs left the flow's mode.

::

    htree: top registers less slice registers, with the fifth tap +21.9 ps slow, +21.2 ps fast, from the root output +3.1 ps slow, +14.8 ps fast
    flat: clk mean arrival, top registers 329.4 ps, slice registers 327.4 ps, offset +2.0 ps
    flat: clk mean arrival, top registers 188.3 ps, slice registers 174.6 ps, offset +13.7 ps
    flat: worst hold 2.7 ps, total 0.0 ps

Taking the stage out moved the top by 22.7 ps at SS but only 11.0 ps at FF,
and the H net, now without the fifth tap's input, gave the slice taps
4.5 ps less at SS. The offset at FF missed ±10 ps. The top's path below
the root has more wire than the slices' and the slices' more buffer delay,
so every change of a cell moves the offset about twice as far at SS as at
FF, and the gap between the corners grew from 0.2 to 11.7 ps. Without the
padding the worst flat hold at FF is on ``l2_ld_data[105]`` into the
landing flops, whose input delay in flat timing counts from a mean that
takes in the slices' registers.

Two runs tried to make the top's gated trees shallower, with 40 sinks a
cluster and a 150 um span, and with a 35 ps slew aim. The tree builder
still built three levels under every clock gate, and the offsets did not
move (+17.5 and +18.9 ps with the fifth tap, by the estimate). Both
settings were dropped.

==========================================  ========  ========
Figure                                      top-r11   top-r12
==========================================  ========  ========
Offset, SS (ps)                             +26.4     +2.0
Offset, FF (ps)                             +26.6     +13.7
Flat hold, FF (ps)                          +9.3      +2.7
Flat skew, SS (ps)                          60.0      35.1
Hold buffers (% of cell area)               6.59      6.46
Cell area (um2)                             5,416     5,384
==========================================  ========  ========

Sign-off was not run on this layout.
