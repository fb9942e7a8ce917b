cong-r2: one spare cluster for the ring node
============================================

cong-r1's sources with ``spare_unit_clusters`` of the ring node set to 1,
so that the ring node has one cluster with its ``ring_clk`` flip-flop and
AO22 and no abutting second cluster. Placed and given its tree, 8 threads.

The first global route overflowed by 756 tracks (peak 104% at (92.3, 83.2)
um), against cong-r1's 342. The placement changed with the spares, and the
peak stayed in the spine's middle. The second cluster was kept, since it
serves the ring node's fixes (*Vestibule-MXU specification*, section
Spare cells).
