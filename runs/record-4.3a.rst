record-4.3a: the first record run of release 4.3
================================================

``make signoff SIGNOFF_ARGS=--record`` at 2f714d3 (the scan chains by clock
net in 4 um blocks, scan-r2's layout), 8 threads: 42 of 43 steps passed in
4,206 s. Sign-off gave SIGNOFF PASS at ``mxu_slice`` (28 passed) and
``mxu_top`` (29 passed). The slice's final DEF is byte-equal to release
4.2's (7f1d5992). The one miss was the floorplan check of the top's final
layout::

    FAIL  spare_distance: largest distance to a full cluster: other cells
          42.50 um at clkbuf_2_2__f__09333_ (limit 31.0 um)

The clock tree had put a buffer of the tree of slot gate ``g_core[0]
.g_slot[7]`` at (162.6, 128.0) um, in the north band's east end, 42.5 um
from the nearest of the 16 clusters. No cell stood there when the spares
were placed, so the lattice left that end without a cluster; release
4.2's placement happened to have one there. The spare step now also serves
points of the free rows every 2 um (752b649), which gives 18 clusters and
274 spares (1.63%) and a largest distance of 29.5 um on the final layout.
The rows that this run wrote to runs/signoff.csv were dropped, and
record-4.3 recorded again.

The first global route of this layout overflowed by 952 tracks at 109%
(92.3, 83.2) um. On it, paired routes with one thing taken out gave: the
clock tree's non-default rule 685 tracks at 93%, all 244 spares 934, all
2,957 hold buffers 958, every scan input cut 866.
