release-4.1: the release run of release 4.1
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
f1be9ab beside the locked limits and testbench, with an empty build folder,
on eight threads. It built both levels of release 4.0 from their sources,
applied the ECO of release 4.1 to the routed 4.0 top and passed all
59 steps in 3,847 s, with the locked limits and testbench
compared and the records of runs record-4.0 and record-4.1 checked::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  store_address fails on the 4.0 RTL: ERROR 565.0 ns cycle 565: ERROR bit 5 read 0 after an
          unaligned STORE of core 0 at 4479c2a6 (ERROR 00000000, expected 00000020)
    PASS  store_address fails on the routed 4.0 top: (the same line)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  every pin shape and the outline equal release 4.0's (816 lines)
    PASS  clock_offset_ps: top registers less slice registers -3.4 ps at SS, +4.6 ps at FF, flat (limit 10 ps either way)
    scan: mxu_top: PASS in 2 s (build/scan/mxu_top_eco/shift.log)
    signoff: 3847 s in all
    59 passed, 0 failed

The area goal and both power goals are met, at release 4.0's figures:
26,569.5 um2 (at most 26,600), 10.32 mW for the slice (at most 11.0 mW) and
52.42 mW for the unit (at most 56.0 mW). The final DEF files of both 4.0
levels are byte for byte those of release-4.0, and the ECO'd top's is that
of the record run::

    ca39b8b2de09f098042fc29684c4da9f1a1559dacd2fb001cc2c8198cee864ee  build/mxu_slice/6_final.def
    7f9132cd2d0f2a0138dd8d70f9c9f503c6e20e2c0c1c8291132de28cc217328a  build/mxu_top/6_final.def
    a469288832ee598ae7aa43e39fefb04bbe223c04fa94c894ab9b954df10d097e  build/mxu_top_eco/6_final.def

Every own check passed and failed on its bad input as it must, among them
the new ones of the ECO: the map with one gate of the wrong kind, the
equivalence with the flag's AOI21 made an OAI21, the exact pin comparison
with one pin moved by a track, and the scan shift with chain 20 cut.
signoff/pending holds one row of the project's own, the mutant survivor of
release 3.0 (section What was not run). CI passed 14 of 14 steps in 702 s on a clean clone
of the same commit with an empty HOME, beside this run (run ci-4.1).

The change
----------

Release 4.1 adds bit 5 of ``ERROR``, set by a STORE whose base address has
any of bits 4:0 set, and ``REVISION`` reads 0x0000_4001. The 4.0 sources
stay as they are, and make applies three patches in ``eco/`` to a copy:

* the RTL patch: the drain's term ``error_store_address`` (``tag_valid[0]``
  and any of ``base_addr[4:0]``), a sixth sticky bit in the counters, a
  102-bit status transfer, the node's six-bit ``ERROR`` read and
  ``METAL_REVISION`` 1;
* the model patch: ``REVISION`` 0x0000_4001 and a function that says
  whether a STORE address sets bit 5;
* the testbench patch: the store address cases (each core, each address
  bit alone, aligned STOREs, a flag rising while reads stream, each reset
  alone in mid-traffic with reads in the first ring cycle after it, and
  bit 5 beside bits 4:0), which run inside run ``ring``, and bit 5 expected
  wherever a run sends an unaligned STORE.

The patched testbench fails on the 4.0 RTL and on the routed 4.0 netlist at
the alignment check, and passes on the patched RTL and on the ECO'd
netlist::

    store_address on the 4.0 RTL:          ERROR bit 5 read 0 after an unaligned STORE of core 0 at 4479c2a6
                                           (ERROR 00000000, expected 00000020)
    store_address on the routed 4.0 top:   the same line
    12 runs and store_address on the patched RTL, four-state runs: BENCH PASS
    store_address, ring, core_reset, ring_reset on the ECO'd top, four-state runs: BENCH PASS

On the 4.0 RTL the first lines are ``REVISION read 00004000, expected
00004001``, then the alignment check's. During development every one of
the 13 runs of the patched testbench and model was also run on the 4.0 RTL
once, and each failed at bit 5 or ``REVISION``; make runs only
``store_address`` there.

What the ECO changed
--------------------

The map ``eco/store_address.map`` puts the change on four clusters of the
routed 4.0 top. The ECO stage took the clusters that the map names, found
each spare flop on the clock of its register, cut the spares' inputs from
their tie-lows, rewired the cut nets, routed the changed nets again with
every other wire in place, and checked that the rows are still full. It
placed, removed, resized and moved no cell, and the timing repair was off.

=======  =========  =====================================================  =================
Group    Cluster    Spares used                                            Flop clock
=======  =========  =====================================================  =================
flag     c05        2 NAND2, NOR2, AO22, AOI21, SDFHx1, BUFx4f, tie-high   ``clk``
holding  c10        AO22, INVx2, SDFHx1                                    ``clk``
ring     c09        2 INVx2, NOR2, AO22, SDFHx1, BUFx4f                    ``ring_clk``
read     c07        2 NOR2, 2 NAND2, AO22, INVx2, OAI21, tie-high          none
=======  =========  =====================================================  =================

::

    metal_eco: 23 spares used, 25 new nets, 29 nets of the layout cut
    metal_eco: 0 violations after detailed routing
    metal_eco: wire of the 54 rerouted nets 438.55 um before, 916.32 um after, 477.76 um added
    metal_eco: wire of the layout 258573.16 um before, 259050.92 um after, 477.76 um added
    metal_eco: rows full, 0 wiring faults
    nets: 31704 before, 31729 after, 55 with other wires, 54 cut or made by the change
    nets: 1 other nets moved by the router: net881

The 29 nets cut are the 25 nets of the layout that gain or lose a pin
(``base_addr[4:0]``'s and ``tag_valid[0]``'s outputs, the counters' core
reset, the holding register's select pair, the take, clear and keep terms
of ``status[100]``, the register field and read-hit terms of the node, the
heads of the bit 0 and bit 5 read chains, three scan-enable branches and
three chain hops) and the four clusters' tie-low nets. The 25 new nets are
the 23 outputs of the spares and the two tie-high nets. ``net881``, a net of
a buffer chain, had its M4 to M6 via column moved by one 96 nm track where
the flag's north leg climbs beside it (run store-r4).

The three spare flops joined scan chains of their own clocks in metal, so
the chain count stays 32:

=====  ============  =================================================  ==========
Chain  Clock         Spare joined ahead of                              Flops
=====  ============  =================================================  ==========
19     ``clk``       ``u_spine.op_b[2]`` (holding bit, c10)             538 to 539
21     ``clk``       ``u_drain.base_addr[4]`` (flag, c05)               538 to 539
31     ``ring_clk``  ``u_ring.u_node.ring_out_valid`` (ring copy, c09)  160 to 161
=====  ============  =================================================  ==========

The frozen check and the goals
------------------------------

The variant's sign-off (``signoff/mxu_top_eco.toml``) includes the top's
locked limits unchanged, takes the patched RTL as its design and its
synthesis as ``files.synth``, and freezes the routed 4.0 top::

    PASS  frozen       12 of 12 items passed, 149 s
          base_layers, pins, pin_order, outline, clock_tree: 0 changes
          layer V0, V7, M8, V8, M9, V9, Pad: 0 changes
    PASS  goals        13 of 13 items passed, 0 s
          cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 55
          die_area_um2 26569 (at most 26600), power_mw 52.421 (at most 56), bench_macs_per_cycle 64

The goals follow from the map. The ECO adds no cell, but sign-off's netlist
of the 4.0 layout leaves out a cell with no connection, so the two
tie-highs that the map joins (clusters 5 and 7), whose outputs were open,
count as added, as on release 2.2. The nets rerouted are 23 new, 2
tie-high, 25 of the layout and 4 tie-low nets, which the map check
derives, and ``net881``: 55.

Equivalence
-----------

Sign-off's equiv and rtl checks compared the ECO'd netlist with the
patched RTL's synthesis and with the patched RTL, register by register,
and passed, with the spare flops paired to their registers by the checks.
The project's own equivalence run proved the ECO'd netlist equal to the
patched RTL, and the same netlist with ``spare_c05_aoi21_1`` made an OAI21
not::

    Verdict: EQUIVALENT                      (ECO'd netlist and patched RTL)
    Verdict: NOT                             (spare_c05_aoi21_1 made an OAI21)

Slack through the changed nets
------------------------------

The router's timing of the 4.0 top before and of the ECO'd top after, on
each one's own extraction, one corner a session (``make
mxu_top_eco-slack``), in ps. The worst path through each net is given.

======================  ===============  ==============  ==============  =============
Net                     Setup SS before  Setup SS after  Hold FF before  Hold FF after
======================  ===============  ==============  ==============  =============
(whole level)           77.1             77.1            9.1             9.1
_02225_                 797.7            683.8           23.5            31.5
_02226_                 736.7            690.7           22.5            29.6
eco_address_10          none             683.8           none            43.8
_02227_                 763.2            727.0           20.3            25.3
_02228_                 761.9            729.8           19.3            24.2
eco_address_32          none             727.0           none            59.5
eco_address_30_low      none             683.8           none            43.8
_02229_                 800.1            773.3           25.2            28.1
_07791_                 779.4            735.4           12.7            27.5
eco_store_address_low   none             683.8           none            43.8
eco_flag_low            none             696.4           none            28.1
net4658                 250.1            242.6           105.8           106.8
eco_flag_next           none             611.7           none            36.2
net4115                 8857.1           8855.6          57.7            58.2
_07748_                 740.8            741.9           21.2            20.9
eco_flag_north_low      none             696.4           none            50.2
net6030                 455.7            440.2           101.4           105.0
net3336                 462.2            443.4           95.5            95.3
eco_holding_low         none             812.1           none            29.7
eco_holding_choice_low  none             443.4           none            47.6
eco_holding_next        none             443.4           none            47.6
net5849                 7923.9           7919.4          133.0           134.0
_02290_                 651.7            653.8           32.9            29.8
net2607                 4011.5           3978.3          99.3            103.4
eco_status_clear        none             4511.1          none            114.0
eco_holding_kept        none             812.1           none            114.0
eco_status_low          none             4559.6          none            36.4
eco_status_bit          none             4559.6          none            60.1
net3330                 4206.4           4176.3          143.0           149.8
net3363                 4011.5           3978.3          216.1           221.2
eco_status_next         none             812.1           none            60.1
net4356                 7909.1           8661.8          137.1           138.2
net6264                 4722.6           4740.0          64.8            62.5
eco_status_read         none             4559.6          none            123.2
net4653                 2200.1           2179.3          110.1           116.5
net76                   2192.7           2188.0          121.1           121.3
eco_register_31_low     none             2486.9          none            145.4
net67                   2226.9           2210.7          110.1           115.7
eco_register_1x_low     none             2486.9          none            132.4
_16121_                 2029.3           2022.8          127.9           129.2
eco_read_1x             none             2301.0          none            132.4
net4654                 2196.8           2179.9          112.4           110.8
_16123_                 2283.9           2169.3          87.3            132.0
eco_read_data_0         none             2169.3          none            127.9
eco_read_error_low      none             2303.0          none            123.2
_16145_                 2096.3           2046.9          84.9            101.6
eco_read_data_5_low     none             2046.9          none            101.6
eco_read_data_5         none             2046.9          none            101.6
======================  ===============  ==============  ==============  =============

The least hold at FF on a changed net is +20.9 ps (``_07748_``, the chain
21 hop into the flag's scan input), so no spare delay buffer was needed,
and the level's worst figures did not move. ``tag_valid[0]``'s net lost
44.0 ps of its 779.4 ps at SS, the counters' core reset 7.5 ps of 250.1 ps
and the holding register's select pair 15.5 and 18.8 ps of 455.7 and 462.2
ps. No path of the grant, the credit count or the merge passes through a
changed net.

Release 4.0 against release 4.1
-------------------------------

==================================================  =====================  =====================
Figure                                              release-4.0            release-4.1
==================================================  =====================  =====================
Setup at SS: top, flat (ps)                         +84.8, +45.4           +84.8, +45.4
Hold at FF: top, flat (ps)                          +7.3, +6.2             +7.3, +6.2
Offset of the top's registers, SS and FF (ps)       -3.4, +4.6             -3.4, +4.6
Skew over all ``clk`` registers, flat, SS (ps)      36.5                   36.5
Hold buffers, top                                   6.86%                  6.86%
Static drop, top                                    1.15%                  1.15%
Workload power at TT, unit (mW)                     52.42                  52.42
``STALLS`` on the workload, MACs per cycle          10, 64.0               10, 64.0
Wire of the top (um)                                258,210                258,687
==================================================  =====================  =====================

The ECO'd top's abstract has every pin shape and the outline of release
4.0's (the pin comparison, and an exact comparison of the pin shapes), but
its obstructions on M2 to M7 follow the new wires. The Liberty views, the
netlist, the SPEF and the SDC of both modes changed with the new cells and
wires. The SDC refers the port delays to another register, since the mean
register latency at SS moved by 0.01 ps.

What was not run
----------------

* The flag's set cycle is checked at the pins only through the status
  transfer's window of 10 ring cycles, so a set a few cycles early or late
  would pass the testbench; the logic is proved equal to the patched RTL.
  The testbench's existing runs send mostly unaligned STOREs, so only the
  store address cases check that an aligned STORE never sets the bit.
* The netlist runs of the patched testbench cover runs ``store_address``,
  ``ring``, ``core_reset`` and ``ring_reset`` and the four-state runs; the
  other runs ran on the ECO'd netlist only in sign-off's gatesim check.
* Marking the other nets don't-touch did not keep the router off
  ``net881``; no other way to hold every wire was tried.
* After release 4.1 no ``ring_clk`` spare flop is free, and clusters 7, 9
  and 10 have no AO22 left, so a later ring-domain register needs new base
  layers.
* The mutant survivor 105 of release 3.0 (signoff/pending) stays, with the
  survivors 7 and 9 of release 1.0; the mutants of the patched RTL left no
  survivor in the changed logic.
* No fault list, protocol model of the change, or two chained units through
  their Liberty views.
