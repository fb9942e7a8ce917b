store-r2: sign-off of the 4.1 ECO without the testbench
=========================================================

The ECO'd top of run store-r1 (after the fix of its comparison) was judged
by ``signoff run signoff/mxu_top_eco.toml --only logic,layout,timing,decks``
on eight threads, at commit 4afcc20 with the flow of commit 1a96124 in the
work tree, before the testbench and model patches existed. It took 851 s.
19 checks passed, among them frozen, equiv, rtl, slack, routing, lvs and
drc, and three failed.

==============  ==========================================================
Check           Result
==============  ==========================================================
frozen          pass: base layers, pins, pin order, outline, clock tree and
                V7, M8, V8, M9 unchanged; cells_added 2, cells_removed 0,
                cells_resized 0, cells_moved 0, nets_rerouted 54
equiv, rtl      pass against the patched synthesis and RTL
slack           pass: setup at SS +84.8 ps, hold at FF +7.3 ps, as on 4.0
crossings       fail: one crossing without an entry
power, ir       fail: the workload run of the 4.0 testbench fails
==============  ==========================================================

The crossing check found the new bit's crossing::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_c10_flop_1 (clk) to spare_c09_flop_1 (ring_clk).

It is the crossing of ``status_holding[101]``, whose structure is that of
bits 100:0, but its flops keep their spare names, which the entry for
``u_ring.u_status_send.status_holding*`` does not match. The variant's
configuration now lists ``spare_c10_flop_1`` as a qualified source with the
same reason as the holding register's.

The power and drop checks run the workload of the testbench on the final
netlist, and the 4.0 testbench stopped there::

    ERROR 3615.0 ns cycle 3614: ERROR read 00000020, never caused bits outside 00

The workload's STOREs have random addresses, so the ECO'd top sets bit 5 as
specified, and the 4.0 testbench allows no such bit. The patched testbench
expects it. The frozen check's layer list was then widened to every layer
that the ECO's nets do not use (V0, V7, M8, V8, M9, V9 and Pad), since the
changed nets use M1 to M7 and the vias between them.
