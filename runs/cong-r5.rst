cong-r5: a density cap at the crossing
======================================

A partial placement blockage over the crowded band, on cong-r1's sources
(a work-tree change of the floorplan script, with the spare placement and
the floorplan check taught to treat a partial blockage as no keep-out):

* 40% over (84, 75) to (102, 90) um: the first global route overflowed by
  1,179 tracks, with the peak moved to (79.8, 75.2) um at 121%. The cells
  pushed out of the band crowded its west side.
* 50% over the spine's width, (78.5, 76) to (111, 92) um: placement
  stopped in the legalizer (DPL-0033).

Neither was kept, and the change did not reach the repository.
