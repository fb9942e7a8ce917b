cong-r4: the ring node's clusters without their extra cells
===========================================================

cong-r1's sources without ``spare_unit_mix``, so that the ring node's
clusters hold the plain mix, with no ``ring_clk`` flip-flop and no extra
AO22. A diagnostic only, since the release keeps those cells.

The clock tree stage stopped::

    hold buffers: 5437 cells, 424.4 um2, 8.23% of cell area 5156.7 um2
    Error: stage.tcl, 6 hold buffers take over 8.0% of the cell area

No route was made. The hold buffers, not the spares, were at the limit
(scan-r2 gives the cause).
