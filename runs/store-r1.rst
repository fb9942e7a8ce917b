store-r1: ERROR bit 5 on the routed 4.0 top, first ECO
=======================================================

The first ECO of release 4.1 ran on the development build, whose routed
4.0 top is the one of run record-4.0 (final DEF equal to release-4.0's), on
eight threads, from the work tree of commit 4afcc20: ``make
mxu_top_eco-route``, then ``make mxu_top_eco-finish mxu_top_eco-compare
mxu_top_eco-slack``. The stage took about a minute and the final database
two. The comparison of the ECO'd netlist failed, and the fix is in the
committed flow (commit 1a96124).

Map and clusters
----------------

The routed 4.0 netlist differs from the patched synthesis at eight register
pins (the three new registers, which the layout lacks, and the D pins of
``ring_out_data[0]`` and ``ring_out_data[5]``), and with the map applied at
none of the 17,478 pins compared, over 65,536 random cycles::

    eco_map: layout: 17478 sinks compared with the reference netlist, 8 differ
    eco_map: mapped: 17478 sinks compared with the reference netlist, 0 differ
    eco_map: 23 spare cells, 5 pins moved, 23 new nets, 2 tie-high outputs joined
    eco_map: goal: cells_added 2, the tie-high cells whose output is open in the layout
    eco_map: goal: nets_rerouted 54: 23 new, 2 tie-high, 25 of the layout, 4 tie-low of the clusters

The ECO stage took the clusters that the map names and found each spare
flip-flop on the clock of its register::

    metal_eco: flag is clocked by clk (clk)
    metal_eco: holding is clocked by clk (clk)
    metal_eco: status is clocked by ring_clk (ring_clk)
    metal_eco: 23 spares used, 25 new nets, 29 nets of the layout cut
    metal_eco: 0 violations after detailed routing
    metal_eco: wire of the 54 rerouted nets 462.43 um before, 928.31 um after, 465.88 um added
    metal_eco: rows full, 0 wiring faults
    scan chain 19: 539 flops
    scan chain 21: 539 flops
    scan chain 31: 161 flops

The final database timed as the 4.0 top's did in the router (setup at SS
+77.1 ps, hold at FF +9.1 ps).

The failure
-----------

The comparison of the ECO'd netlist stopped before it compared anything::

    eco_map: error: register pin u_ring.u_counters.error_flags[5]$_DFF_P_/CLK is missing from layout

The map check names each spare flip-flop after the register it holds, but
the final netlist keeps the spare's name (``spare_c05_flop_1``), and the
comparison had no map to rename it by. The ECO stage now writes the spare
of each ``state`` line into the map it leaves beside the layout
(``5_eco.map``), and the comparison reads it (``--registers``). The next
run compared all 17,478 pins with none differing.
