cong-r7: the non-default rule on half the top's tree
====================================================

cong-r1's layout with ``htree_tree_ndr`` set to ``half``, so that only the
upper levels of the top's gated trees and fifth tap take the non-default
rule (cong-r1 showed the rule lifting the peak). The tree stage gave the
same figures as cong-r1 (5,013 hold buffers, 7.65%).

The first global route overflowed by 288 tracks at 103% (91.2, 82.1), a
paired drop of 54 tracks and 3 points. The route stage then stopped::

    route: repair on global routes added 2449 cells
    hold buffers: 5540 cells, 441.4 um2, 8.27% of cell area 5339.8 um2

Not kept. The hold buffers (scan-r2) left no room for a change of the
tree, and cong-r8 shows that the 4.2 flow stops there even without it.
