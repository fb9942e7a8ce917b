top-r3: first routed top and its quick sign-off
===============================================

With the hold margin of top-r2 the top routed with no overflow and no
violation, and ``signoff run signoff/mxu_top.toml --only
slack,electrical,clocks`` ran on its final layout. Setup and hold passed at
SS and FF in both modes, and every clock item passed. All that failed came
from the slice's typical view::

    fail hold/func/TT: -0.14545 ns (at least 0), scan_in[3] to u_slice0/scan_in[3]
    fail slew/func/TT: 8 pins over; worst u_slice0/clk 0.6592 ns (at most 0.32)
    fail capacitance/func/TT: 4 pins over; worst htree_tap_u_slice2/Y 643.4 fF (at most 368.6)
    fail pulse_width/func/TT: -0.14695 ns (at least 0), u_slice0/clk

The routed slice's hand-off has slow and fast views only, and sign-off wants
a typical one for each macro, so the typical corner reads the view of the
placed slice. That view has no clock tree: its clock pin loads 643 fF, and its
arcs leave out the 190 ps of internal latency, so the top's flops seem to
hold data for far too short a time. A typical hand-off view of the routed slice cures
all four. It needs a typical entry in the corner list of flow/corners.tcl and
a third pass of the hand-off loop in flow/backend.mk.

======================================  ========
Figure                                  top-r3
======================================  ========
Setup slack, SS (ps)                    72.7
Hold slack, FF (ps), sign-off           passed
Flow setup at SS, final (ps)            -46.4
Flow hold at FF, final (ps)             3.4
Slice taps apart, SS (ps)               0.2
Router violations                       0
======================================  ========

The flow's own setup figure is negative because the flow times ``scan_en`` at
the functional period (its SDC leaves ``scan_en`` free), where it must reach
the slices and the ``ring_clk`` registers within 556 ps of the port budget.
Sign-off holds ``scan_en`` low in ``func`` and times it at 10 ns in
``shift``, where it passes. While this run was checked, the slice was rebuilt
with M5 straps 2.7 um apart, which moved its supply pins, so top-r4 rebuilt
the top from its floorplan.
