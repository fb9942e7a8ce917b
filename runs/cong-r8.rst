cong-r8: release 4.3's sources through the 4.2 flow
===================================================

cong-r1's layout taken on through routing, 8 threads. The route stage
stopped on the flow's hold buffer limit::

    route: repair on global routes added 2530 cells
    hold buffers: 5567 cells, 442.6 um2, 8.25% of cell area 5364.5 um2
    Error: stage.tcl, 6 hold buffers take over 8.0% of the cell area

Release 4.2's layout had 7.06% after its tree and 7.32% after its ECO, so
the one changed constant was enough to cross the limit. Of the top's 8,212
scan hops on cong-r1's placement, 5,874 join flops whose clock pins hang on
different clock nets (different clock gates, or a gate and the free
tree), and 3,507 of those had hold buffers on SI after the tree; of the
2,338 hops within one clock net, 22 had. The chains were stitched by
location alone, and the slots' 32 gates and the ports' gates interleave
their flops finely, so most hops crossed from one gate's branch to
another's. scan-r1 and scan-r2 change the order.
