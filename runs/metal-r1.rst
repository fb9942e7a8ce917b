metal-r1: the first metal-only ECO on the routed 2.1 top
========================================================

The ECO of release 2.2 ran at commit 686cc75 on the routed top of the
release run of 2.1 (final DEF 9348a1a1, the same file as record-2.1's),
on eight threads: ``make mxu_top_eco-route mxu_top_eco-finish
mxu_top_eco-slack``, then sign-off of the ECO configuration with
``--only`` all groups that need no testbench. The stage took 10 s and the
final database one minute. A second run after the stamps had changed built
the same final DEF byte for byte (e244e44a).

Map and choice of clusters
--------------------------

The routed 2.1 netlist differs from the patched synthesis at four register
pins, and with the map applied at none (scripts/eco_map.py, 65,536 random
cycles with every register and input free)::

    eco_map: layout: 17472 sinks compared with the patched netlist, 4 differ
    eco_map: mapped: 17472 sinks compared with the patched netlist, 0 differ
    eco_map: goal: cells_added 1, the tie-high cells whose output is open in the layout
    eco_map: goal: nets_rerouted 30: 13 new, 1 tie-high, 13 of the layout, 3 tie-low of the clusters
    metal_eco: group stall_south takes spare_c04, 14.79 um from its anchors at (69.71, 29.11)
    metal_eco: group stall takes spare_c06, 3.28 um from its anchors at (69.82, 43.72)
    metal_eco: group revision takes spare_c13, 1.92 um from its anchors at (45.55, 167.89)
    metal_eco: 13 spares used, 14 new nets, 16 nets of the layout cut
    metal_eco: 0 violations after detailed routing
    metal_eco: rows full, 0 wiring faults

The 14 new nets are the 13 of the map and spare_c13's tie-high net. The 16
nets cut are the 13 nets of the layout that the map names and the tie-low
nets of the three clusters. The map with one NOR2 made a NAND2 fails the
check at the three ``ring_out_data`` pins, and the ECO'd netlist matches
the patched synthesis at every pin.

Slack through the changed nets
------------------------------

The router's timing, on the 2.1 top's extraction before and on the ECO'd
top's after, one corner a session (``build/mxu_top_eco/slack.txt``), in ps:

=====================  ===============  ==============  ==============  =============
Net                    Setup SS before  Setup SS after  Hold FF before  Hold FF after
=====================  ===============  ==============  ==============  =============
whole top              74.6             74.8            6.3             6.3
ready term, core 0     129.7            125.8           73.7            75.8
ready term, core 3     130.3            121.6           85.3            88.3
ready term, core 1     126.4            117.1           66.3            70.6
ready term, core 2     133.5            111.2           58.2            65.4
2.1 stall event        153.6            123.4           162.7           173.0
new stall event        none             123.4           none            154.4
read hit complement    1831.5           1829.2          177.7           179.0
bit 0 data, new        none             2068.2          none            83.1
bit 8 data, new        none             1944.2          none            67.1
bit 13 data, new       none             1978.5          none            62.7
=====================  ===============  ==============  ==============  =============

The ready term of core 2 loses most, 22.3 ps: its INVx1 drives three
loads and now a branch to spare_c06. (The cores are named here by the
cones of the nets, as the review of the change found them, finding M1 of
*Vestibule-MXU design review*; this run's map called the south pair cores 2
and 3.) The grant path keeps 111.2 ps. Every
changed path got longer, so hold rose on each, and no spare delay buffer was
needed.

Sign-off without the testbench
------------------------------

The groups that need no testbench all passed on the ECO'd top, with the
patched synthesis as ``files.synth`` (``goals`` failed only on the
throughput figure, which the testbench gives)::

    PASS  frozen       9 of 9 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  rtl          6 of 6 items passed, 201 s
    PASS  slack        42 of 42 items passed, 215 s
    PASS  drc          3 of 3 items passed, 1011 s
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30
    figures: ... setup_slack_ns=0.099263 hold_slack_ns=0.002466

Setup at SS (+99.3 ps) and hold at FF (+2.5 ps) are those of 2.1 (+99.4
and +2.5 ps): the ECO made no path the top's worst.

Masks
-----

A first frozen check listed every layer. Base layers, pins, pin order,
outline and clock tree had no change; M1 to M7 and V1 to V6 changed, and
V7, M8, V8 and M9 did not::

    fail layer/M6: 7 changes: _10228_ (VIA56 new at 65.484 19.792), _18227_ (VIA56 new at 67.308 37.008), ...
    fail layer/M7: 4 changes: _10228_ (VIA67 new at 73.232 19.792), net5180 (VIA67 new at 63.632 157.136), ...
    pass layer/V7: 0 changes
    pass layer/M8: 0 changes

M6 and M7 change because the router routes each cut net again whole, and
six of the cut nets had wires on M6 or M7 in 2.1 (the ready terms of
cores 0 and 3, the 2.1 event and three register field bits). A trial that
kept the wires of the nets that only gain a pin left the changes on M7 to
one net (``_10228_``) but still changed M7, so the configuration keeps
``layers = ["V7", "M8", "V8", "M9"]``.

The one cell added
------------------

Sign-off's frozen check writes a netlist of each layout. In the start's,
spare_c13's tie-high has no connection, as fill and tap cells have none,
and in the final one it drives bit 0's AO22::

    start.v: TIEHIx1_ASAP7_75t_R spare_c13_tie_hi ();
    final.v: TIEHIx1_ASAP7_75t_R spare_c13_tie_hi (.H(spare_c13_high));
    start.txt:inst  spare_c13_tie_hi  TIEHIx1_ASAP7_75t_R  45.738 166.05 MX
    final.txt:inst  spare_c13_tie_hi  TIEHIx1_ASAP7_75t_R  45.738 166.05 MX

The instance lists of both layouts (133,286 instances with masters, places
and orientations) are equal, and base_layers found 0 changes. The start's
netlist holds 102,393 instances without a connection: 100,536 fill cells,
1,841 taps and the 16 tie-high cells; the final one 15 tie-high cells. The
figure counts the cell that joins the netlist, so it follows a rule and is
not a fault of the command, and the goal is set to it (1). The same holds
for the trials of runs/spare-r4.rst.

Not run here: the testbench, coverage, mutants, gate-level runs, power and
drop, which need the patched testbench.
