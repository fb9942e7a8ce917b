land-r1: the first layouts of the landscape outline
===================================================

Both levels built from their sources with the reviewed 4.0 floorplan
(slice 74.90 x 51.03 um with the memory row against its north edge and an
8.64 um channel, top 189.97 x 139.86 um), at commit 59b96ed with the work
tree's fixes below.

Slice
-----

The first placement stopped in the spare step::

    spares: drain selection, 3 cells, seed at (42.88, 8.91)
    Error: stage.tcl, 6 spares: more than 24 clusters needed

The new limit of 24 clusters (review row L2) was held inside every lattice
phase that the step tries, and one phase needed 25 before the covered
clusters were dropped. The limit now applies to the phase that is kept
(35583f7). The phases then needed 22 to 25 clusters, and the step kept 22
(264 cells, 2.70%).

=====================================  ============  ============
Figure (router's timer)                Release 3.0   land-r1
=====================================  ============  ============
Setup at SS after the tree (ps)        43.7          38.3
Hold at FF after the tree (ps)         14.6          14.8
Hold buffers after routing             3.84%         4.58%
First global route overflow (tracks)   53            1,942
Detailed route violations              0             0
=====================================  ============  ============

The global route's most crowded place was over the second memory's north
end, where wires pass between the memory row and the die's north edge::

    [INFO GRT-9011] Tightest area (19.4, 47.9) (21.7, 50.2) um: 122% of what detailed routing can fill; 0.8% of the die is above 100%.

Release 3.0's slice was most crowded at 94%. The channel and the passage
under the second memory were not crowded. The repair rounds left 4 tracks
of overflow, and detailed routing finished with no violation.

Top
---

The first tree stage trimmed over the two upper levels of the top's tree, as
in release 3.0, and could not bring the top to the slices::

    htree: top registers less slice registers, from the root output -43.0 ps slow, -8.8 ps fast
    htree: slice taps BUFx12f_ASAP7_75t_R, tree root BUFx16f_ASAP7_75t_R, 23 of 23 upper level buffers R, slice delay none, -15.6 ps slow, +1.1 ps fast

In release 3.0 the top started 11.0 ps late at SS from the root output; in
the landscape slice the registers are clocked about 23 ps later at SS
(319.0 against 296.3 ps aimed), so the top starts early, and every
buffer of both levels in RVT still left it 15.6 ps early. That layout was
not routed. The trim now reaches three levels of the top's tree and may
give the slice taps LVT (95fa0a4), since both move the SS offset about three
times as far as the FF one::

    htree: slice taps BUFx12f_ASAP7_75t_L, tree root BUFx16f_ASAP7_75t_R, 30 of 33 upper level buffers R, slice delay none, -5.1 ps slow, +5.2 ps fast

The top's first global route overflowed 142 tracks on 138 gcell edges (4,774
in release 3.0's first route), and its most crowded place was the spine just
north of the channel, where the plan expected it (review row L3)::

    [INFO GRT-9011] Tightest area (91.2, 83.2) (93.5, 85.5) um: 102% of what detailed routing can fill; 0.1% of the die is above 100%.

Detailed routing and the timing ECO finished with no violation (setup
+76.4 ps at SS and hold +9.1 ps at FF on the router's timer). Flat timing of
both routed levels met every check in both modes:

=====================================  ============  ============
Flat figure                            Release 3.0   land-r1
=====================================  ============  ============
Setup at SS (ps)                       42.8          45.4
Hold at FF (ps)                        5.6           3.3
Offset at SS, top less slices (ps)     -6.6          +1.4
Offset at FF (ps)                      +7.4          +7.0
Estimate at SS and FF (ps)             -7.2, +7.1    -5.1, +5.2
=====================================  ============  ============

The estimate's allowance, measured on release 3.0's gate-r2, was 6.5 ps too
low at SS and 1.8 ps too high at FF on this layout, so the flat offsets
came to -5.2 and -3.0 ps below the raw estimate. Those became the
allowance for land-r2. Not run here: either sign-off, the testbench on the
netlists, the metal-only trials and the target checks.
