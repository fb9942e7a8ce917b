cong-r3: spares legalized with the other cells
==============================================

cong-r1's sources with ``spare_hold_before_legalizing`` 0, so that the
legalizer moves the spare clusters with the other cells instead of
placing the others around them. Placed and given its tree, 8 threads.

The first global route overflowed by 864 tracks (peak 105% at (93.5, 77.5)
um). The setting was left at 1, which keeps each cluster whole.
