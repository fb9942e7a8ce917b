top-r8: scan_en at the shift period, and the timing ECO
========================================================

Commit f10f24a, both levels built from an empty build folder with ``make
mxu_slice-handoff`` and ``make mxu_top-finish``. The ECO stage was tried
first on a copy of the routed top of top-r7.

The flow's own setup report at the top read -40 ps at SS, on ``scan_en`` into
the scan enables of the ``ring_clk`` flops. The flow leaves ``scan_en`` free
so that the shift paths get hold repair, and so it timed ``scan_en`` itself
at the 1.111 ns core period, and under the crossing bound to ``ring_clk``.
Sign-off holds ``scan_en`` constant in both modes. In the flow's mode the SDC
now gives ``scan_en`` nine core periods (the 10 ns shift period) into the
``clk`` flops and a 10 ns bound into the ``ring_clk`` flops. The scan shift
bench asserts the condition behind this, and failed as it must when its
shift clock was cut to 8 ns::

    ERROR cycle 0: scan_en changed at 8.000 ns inside a clk period of 8.000 ns

The new ECO stage (flow/eco.tcl) reads the extracted wires and repairs hold
at FF and setup at SS against 10 ps margins. On the routed top of top-r7 the
router's hold repair added 1,512 buffers and resized 816 cells for 156
endpoints, which took the hold buffers to 8.75% of the cell area and stopped
the stage. It also pads ends that already meet the margin. With the option
that pads only the ends inside the margin it added 155 buffers::

    eco: before, setup 45.5 ps at SS, hold 3.8 ps, 261707.6 um of wire
    eco: 155 cells added, 10 resized, 0 removed
    eco: 330 nets routed again
    eco: 0 violations after detailed routing
    eco: after, setup 45.5 ps at SS, hold 10.1 ps, 261807.7 um of wire (+100.1 um)

Then both levels were built at f10f24a.

======================================  ========  ========  ========
Figure (flow, extracted)                top-r7    top-r8    slice-r8
======================================  ========  ========  ========
Setup before the ECO, SS (ps)           -40.1     126.1     52.4
Hold before the ECO, FF (ps)            3.8       3.5       14.3
Hold after the ECO, FF (ps)             none      10.1      no ECO
Cells added and resized by the ECO      none      125, 22   0, 0
Hold buffers (% of cell area)           6.46      6.95      3.37
======================================  ========  ========  ========

The slice met both margins, so its ECO wrote the routed database unchanged.
The new slice budget check then failed on this pair: the ``op_b`` inputs of
``u_slice0`` arrived 482 ps after the slice's mean clock arrival at SS,
against a budget of 260 ps, and the drain data needed exactly the 620 ps of
its budget. Sign-off was not run on these layouts. Run top-r9 takes up the
budgets.
