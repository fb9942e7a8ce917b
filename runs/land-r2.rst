land-r2: the allowance measured on the landscape top
====================================================

The top built again from its floorplan on land-r1's slice, with the clock
estimate's allowance of land-r1 (-5.2 ps at SS, -3.0 ps at FF). Its first
tree stage stopped in the placement check::

    htree_tap_u_slice3 (BUFx16f_ASAP7_75t_L) overlaps PHY_EDGE_ROW_339_2_Right_1679 (TAPCELL_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The trim had chosen the wider BUFx16f LVT for the taps. A cell grows from
its origin, so the taps west of the east slices reached the end caps at
those slices' halos, and the taps were held in place. The H-tree script now
legalizes the taps with the other cells after the trim and holds them again
(6035476). The trim kept::

    htree: slice taps BUFx16f_ASAP7_75t_L, tree root BUFx16f_ASAP7_75t_R, 25 of 33 upper level buffers R, slice delay none, -3.7 ps slow, +4.1 ps fast
    htree: slow taps 112.7 112.9 113.6 113.4 ps, spread 0.8 ps, top registers 317.0 ps, slice registers 315.6 ps

=====================================  ============  ============
Flat figure                            land-r1       land-r2
=====================================  ============  ============
Setup at SS (ps)                       45.4          45.4
Hold at FF (ps)                        3.3           6.2
Offset at SS, top less slices (ps)     +1.4          -3.4
Offset at FF (ps)                      +7.0          +4.6
Estimate at SS and FF (ps)             -5.1, +5.2    -3.7, +4.1
=====================================  ============  ============

The estimate came within 0.3 ps at SS and 0.5 ps at FF. This is the
configuration of the record run. Not run here: either sign-off.
