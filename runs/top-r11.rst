top-r11: release 1.1's tree on the folded sources
=================================================

Work tree on commit 7a8e3e9, the top only, on four threads: the sources
with the ring node change folded in, the slice at its fixed outline, the
H-tree script and the constraints of release 1.1, the 15 ps padding of the
top's data inputs still in the flow's mode. Flat timing printed the mean
register arrivals of both levels for the first time (scripts/flat_timing.tcl
now measures the tree at every corner).

::

    htree: 0 delay buffers, top registers at 331.7 ps for 316.5 ps
    flat: clk mean arrival, top registers 356.7 ps, slice registers 330.3 ps, offset +26.4 ps
    flat: clk mean arrival, top registers 202.3 ps, slice registers 175.7 ps, offset +26.6 ps

The folded sources reproduce the offset of release 1.1 (+26.1 ps at SS and
+28.0 ps at FF on its ECO'd top, timed with the same script). The run also
sized the error of the script's own target. The slice's view gives the
midpoint of its shortest and longest tree path (182.4 ps at SS), while its
registers are reached 193 ps after the slice's clock pin, flat and late.
The target was therefore 11 ps early, and the script's estimate of the
top's registers (mean of early and late arrival, placement wires) came out
about 25 ps below the flat, late figure. The slice's hand-off now writes
its mean register latency for each corner, which the script reads in place
of the view.

==========================================  ===========  ===========
Figure                                      release 1.1  top-r11
==========================================  ===========  ===========
Offset, top less slice registers, SS (ps)   +26.1        +26.4
Offset, FF (ps)                             +28.0        +26.6
Flat hold, FF (ps)                          +9.4         +9.3
Flat skew, SS (ps)                          58.4         60.0
Hold buffers (% of cell area)               7.56         6.59
==========================================  ===========  ===========

Sign-off was not run on this layout.
