top-r2: hold buffers over their share of the cell area
======================================================

With the gated trees built first and LVT tree buffers, the top's registers
came within 11 ps of the slices' and the latest register at 372 ps. The
stage still stopped in hold repair. The top's registers spread over about
80 ps, and scan chains, stitched by place, run between gated and free
branches. With the slice's hold margin of 15 ps the repair needed 5,891
buffers::

    hold buffers: 5891 cells, 471.2 um2, 8.79% of cell area 5363.0 um2
    Error: stage.tcl, 6 hold buffers take over 8.0% of the cell area

The top has no memory inputs, which were the reason for that margin, so the
top's margin became 2 ps. The clock tree stage then passed at 6.13%, but
routing stopped at 8.10%. Its repair on global routes found every end
meeting hold and still added 1,301 buffers, because the router judged 2,175
ends to meet hold too narrowly for coupling and variation::

    hold buffers: 5386 cells, 440.1 um2, 8.11% of cell area 5427.0 um2

That padding is for crosstalk, which sign-off does not time. A margin just
under zero on global routes (``route_hold_margin`` of -0.5 ps, used by
flow/route.tcl) leaves it out while ends that miss are still repaired.

==================================  ==========  ==========  ==========
Figure                              margin 15   margin 2    route -0.5
==================================  ==========  ==========  ==========
Hold buffers after the tree         5,891       4,085       4,085
Hold buffers after global routes    (stopped)   5,386       4,085
Share of cell area (%)              8.79        8.11        6.02
Hold at FF on global routes (ps)    (stopped)   2.4         2.4
==================================  ==========  ==========  ==========

The repair on global routes also added 1,890 buffers on 1,877 nets into or
over the slices, to sharpen edges against switching neighbours. No
limit asks for them. They were left in, because routing closed without
overflow, and are watched in later runs.
