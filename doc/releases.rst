Release history
===============

Vestibule-MXU is delivered as one hard block, ``mxu_top``, with its four
``mxu_slice`` partitions placed inside it. A release is one commit of this
repository, signed off by one ``make signoff SIGNOFF_ARGS=--release`` run
from a clean checkout with an empty build folder and recorded under the
run's name in the run records. Each release rebuilds from its own commit,
so check one out in a folder of its own and run ``make signoff`` there.

From release 2.2 the read-only ring register ``REVISION`` tells software
which release a unit is (*Vestibule-MXU interface*, section Configuration
ring). Register 5 reads zero on releases up to 2.1.

=======  ========  ===========  ========  ==========================================================
Release  Commit    Run          Period    What it is
=======  ========  ===========  ========  ==========================================================
4.4      08ba12d   release-4.4  1.000 ns  release 4.3 with the resets kept out of the ring crossings'
                                          start and load terms, in new base layers of the top
4.3      778684d   release-4.3  1.000 ns  release 4.2 in new base layers of the top, assertions that
                                          hold across short resets, scan chains by clock net
4.2      bc8660d   release-4.2  1.000 ns  release 4.1 in new base layers with the drains' and command
                                          ports' registers clock gated, ``ring_clk`` spares restored
4.1      f1be9ab   release-4.1  1.000 ns  release 4.0 with ``ERROR`` bit 5 for unaligned STOREs, as a
                                          metal-only change on its routed top
4.0      ec27086   release-4.0  1.000 ns  release 3.0 in a landscape outline of 190 x 140 um, new
                                          base layers and outlines of both levels
3.0      6330798   release-3.0  1.000 ns  memory clocks gated while idle, in new base layers of both
                                          levels
2.3      a38465b   release-2.3  1.000 ns  the change of 2.2 folded into new base layers of the top
2.2      eb8be27   release-2.2  1.000 ns  release 2.1 with the stall rule and ``REVISION`` as a
                                          metal-only change on its routed top
2.1      c9eb28a   release-2.1  1.000 ns  release 2.0 with spare cells in both levels' base layers
2.0      1e3ce5f   release-2.0  1.000 ns  the 1 GHz speed grade on the footprint of release 1.2
1.2      f997fb6   release-1.2  1.111 ns  the folded sources and the balanced tree, for 900 MHz
1.1      9fafe42   release-1.1  1.111 ns  release 1.0 with the ring node straps, as an ECO on its
                                          routed top
1.0      91f0430   release-1.0  1.111 ns  the first signed-off unit, answering to ring node 0 only
=======  ========  ===========  ========  ==========================================================

A clone of the repository holds no tags, so the table names each release
by its commit. To name releases in your own clone, tag those commits (for
example ``git tag v4.0 ec27086``). *Vestibule-MXU integration notes*
says, for each release from 1.2, what changed for the level above, and
the run record of each release gives its full figures.

Rebuilding a release
--------------------

Each release rebuilds from its own commit with ``make signoff`` in a clean
checkout of its own. Two releases are metal-only changes and build their
base release first: the checkout of release 4.1 (f1be9ab) builds release
4.0 and applies the 4.1 ECO to its routed top, and the checkout of release
2.2 (eb8be27) builds release 2.1 and applies the 2.2 change. From release
4.2 on, the checkout of a later release no longer builds release 4.1.
Releases 1.0 to 1.2 build with the targets of their own README, and each
release's run record lists the partial builds that its checkout offers.

Source history
--------------

The RTL was frozen at commit f19d179. The changes after the freeze, each
for a reason named in its commit:

=======  ==========================  ========================================================================================
Release  Commits                     Change of the sources
=======  ==========================  ========================================================================================
1.1      fbd5834                     the ring node straps, folded in after the 1.1 ECO
2.2      cc054da                     the stall rule and register 5, folded in for 2.3
3.0      bd985cb                     the memory wrapper, which gates the memory clocks
4.0      1b5ad6e                     the ``REVISION`` constant only
4.1      none                        the change was a patch beside the sources
4.2      4801c55, 95d733a, a361ad3   the 4.1 patch folded in, and the register clock gates of the drains and command ports
4.3      f648bc1, 12edda5            the ``REVISION`` constant, and the assertions that look back past a reset
4.4      2360040                     the CTRL start and status load terms without the resets, and the ``REVISION`` constant
=======  ==========================  ========================================================================================

The reviews of releases 3.0 and 4.2 preceded their changes (*Vestibule-MXU
design review*, sections Release 3.0 and Release 4.2).

Release 4.4
-----------

Release 4.4 is commit 08ba12d, signed off by run release-4.4: one ``make
signoff SIGNOFF_ARGS=--release`` from a fresh clone with an empty build
folder built both levels and passed all 48 steps in 2,087 s, with
SIGNOFF PASS at ``mxu_slice`` and ``mxu_top``, the locked limits and
testbench compared and the record of run record-4.4 checked. CI passed
20 of 20 steps in 638 s (run ci-4.4).

Release 4.4 is new base layers of the top. The slices keep release 4.2's
layouts (their final DEF is byte-equal to release 4.2's), and every cycle
count, the pins and the outlines are release 4.2's, pin for pin and shape
for shape. ``REVISION`` reads 0x0000_4400. The ring side's ``CTRL`` sender
and the core side's status sender start a transfer on a term of their own
clock's registers alone, without the asynchronously asserted reset, so a
reset that falls in the cycle of a start can no longer set the request over
a holding register that loaded only in part. A directed run drops each
reset between two edges in such a cycle and fails on release 4.3's RTL. CI's
early sign-off of the top reads the top's placed layout with the placed
slice's views. The first global route of the top overflowed by 1,273
tracks, against the goal of 122.

==================================================  =====================  =====================
Figure                                              release-4.3            record-4.4
==================================================  =====================  =====================
Workload power at TT: slice, unit (mW)              10.08, 49.57           10.08, 49.65
Setup at SS: slice, top, flat (ps)                  58.2, 109.8, 51.3      58.2, 119.2, 51.3
Hold at FF: slice, top, flat (ps)                   13.8, 8.4, 9.1         13.8, 7.4, 9.1
Offset of the top's registers, SS and FF (ps)       +0.3, +6.8             -0.2, +7.0
Skew and insertion delay at SS (ps)                 43.4, 370.9            40.3, 372.3
Earliest slice input at FF (ps, budget 30)          37.1                   33.1
Hold buffers, slice and top                         4.33%, 5.17%           4.33%, 5.21%
Static drop, slice and top                          0.13%, 1.24%           0.13%, 1.24%
Top's first global route: overflow, peak            426 tracks, 109%       1,273 tracks, 108%
Spare cells of the top, flip-flops on ``ring_clk``  274, 3                 289, 3
==================================================  =====================  =====================

Open in release 4.4, in signoff/pending: the mutant survivor of release
3.0's gating logic, as in release 4.3.

Release 4.3
-----------

Release 4.3 is commit 778684d, signed off by run release-4.3: one ``make
signoff SIGNOFF_ARGS=--release`` from a fresh clone with an empty build
folder built both levels and passed all 46 steps in 3,572 s, with
SIGNOFF PASS at ``mxu_slice`` and ``mxu_top``, the locked limits and
testbench compared and the record of run record-4.3 checked. CI passed
18 of 18 steps in 982 s (run ci-4.3).

Release 4.3 is new base layers of the top. The slices keep release 4.2's
layouts (their final DEF is byte-equal to release 4.2's), and the function,
every cycle count, the pins and the outlines are release 4.2's, pin for pin
and shape for shape. ``REVISION`` reads 0x0000_4300. The RTL's assertions
that look back over several cycles now check only windows that lie wholly
out of reset, so a short ``rst_n`` pulse no longer fails them, and every
simulation run fails on an assertion failure. The top's scan chains take
each clock gate's flops together within 4 um blocks, which brings the top's
hold buffers from 7.32% to 5.17%, and its spares also serve the free rows
(18 clusters). The first global route of the top was studied and its goal
of 122 tracks was not met (*Vestibule-MXU specification*, section Outline).

==================================================  =====================  =====================
Figure                                              release-4.2            release-4.3
==================================================  =====================  =====================
Workload power at TT: slice, unit (mW)              10.08, 49.61           10.08, 49.57
Setup at SS: slice, top, flat (ps)                  58.2, 99.4, 51.3       58.2, 109.8, 51.3
Hold at FF: slice, top, flat (ps)                   13.8, 7.2, 9.1         13.8, 8.4, 9.1
Offset of the top's registers, SS and FF (ps)       -2.0, +4.2             +0.3, +6.8
Skew and insertion delay at SS (ps)                 36.7, 382.4            43.4, 370.9
Earliest slice input at FF (ps, budget 30)          35.3                   37.1
Hold buffers, slice and top                         4.33%, 7.32%           4.33%, 5.17%
Static drop, slice and top                          0.13%, 1.25%           0.13%, 1.24%
Top's first global route: overflow, peak            451 tracks, 110%       426 tracks, 109%
Spare cells of the top, flip-flops on ``ring_clk``  244, 3                 274, 3
==================================================  =====================  =====================

Open in release 4.3, in signoff/pending: the mutant survivor of release
3.0's gating logic, as in release 4.2.

Release 4.2
-----------

Release 4.2 is commit bc8660d, signed off by run release-4.2: one ``make
signoff SIGNOFF_ARGS=--release`` from a fresh clone with an empty build
folder built both levels and passed all 40 steps in 4,107 s, with
SIGNOFF PASS at ``mxu_slice`` and ``mxu_top``, the locked limits and
testbench compared and the record of run record-4.2 checked. CI passed
15 of 15 steps in 1,228 s (run ci-4.2).

Release 4.2 is new base layers of both levels on the 4.0 floorplan. It
folds release 4.1's bit 5 of ``ERROR`` into the sources and gates the
clocks of the register groups that held their value in most cycles: each
slice's drain data, the top's drain merge, output data and address tags,
and the command ports' buffer entries, head and input registers, 77 gates
over 2,632 flops of the unit (*Vestibule-MXU specification*, section
Register clock gates). The workload power falls to 10.08 mW a slice and
49.61 mW for the unit, under the new goals of 10.1 and 50.0 mW.
``REVISION`` reads 0x0000_4200. The ring node's two spare clusters hold a
``ring_clk`` spare flip-flop and an AO22 each beyond the mix, so the top has
three ``ring_clk`` spare flip-flops again. The slice's write-mask ties now
stand below the channel between the memories, which takes the first global
route's peak from 122% in the strip north of the memories to 106% in the
array. The top's hold repair holds the slices' 30 ps input budget at FF,
which the new tree had broken, and the H-tree trim aims a little late at FF.
The function, the cycle counts, the pins and the outlines are those of
release 4.1. A clean checkout of commit f1be9ab rebuilds release 4.1.

==================================================  =====================  =====================
Figure                                              release-4.1            release-4.2
==================================================  =====================  =====================
Workload power at TT: slice, unit (mW)              10.32, 52.42           10.08, 49.61
Setup at SS: slice, top, flat (ps)                  50.3, 84.8, 45.4       58.2, 99.4, 51.3
Hold at FF: slice, top, flat (ps)                   11.4, 7.3, 6.2         13.8, 7.2, 9.1
Offset of the top's registers, SS and FF (ps)       -3.4, +4.6             -2.0, +4.2
Earliest slice input at FF (ps, budget 30)          30.2                   35.3
Hold buffers, slice and top                         4.58%, 6.86%           4.33%, 7.32%
Static drop, slice and top                          0.16%, 1.15%           0.13%, 1.25%
Slice's first global route: overflow, peak          1,942 tracks, 122%     857 tracks, 106%
Spare flip-flops of the top, on ``ring_clk``        16, 1 (0 free in 4.1)  18, 3
==================================================  =====================  =====================

Open in release 4.2, in signoff/pending: the mutant survivor of release
3.0's gating logic, as in release 4.1.

Release 4.1
-----------

Release 4.1 is commit f1be9ab, signed off by run release-4.1: one ``make
signoff SIGNOFF_ARGS=--release`` from a fresh clone with an empty build
folder built both levels of release 4.0, applied the ECO and passed all
59 steps in 3,847 s, with SIGNOFF PASS at ``mxu_slice``, ``mxu_top``
and ``mxu_top_eco``, the locked limits and testbench compared and the
records of runs record-4.0 and record-4.1 checked. CI passed 14 of 14 steps in
702 s (run ci-4.1).

Release 4.1 adds bit 5 of ``ERROR``, set by a STORE whose base address has
any of bits 4:0 set, since the L2 store buffer writes such a STORE's rows
at 32-byte boundaries other than those asked for (*Vestibule-MXU
interface*, section Tile store). ``REVISION`` reads 0x0000_4001. It is a
metal-only change on the routed 4.0 top: the changed RTL, testbench and
model are patches in ``eco/``, and the map ``eco/store_address.map`` puts
the change on 23 spare cells of clusters 5, 7, 9 and 10, three spare
flip-flops among them, one for each new register: the sticky flag and the
status holding bit on ``clk``, and the ring's copy on ``ring_clk``
(*Vestibule-MXU specification*, section Store address flag). Each flop was
already on its own clock's tree and joined a scan chain of that clock in
metal (chains 21, 19 and 31, now 539, 539 and 161 flops). The slices are
those of release 4.0.

The new bit takes one spare flip-flop in each of its three registers, each
already clocked from its own domain's tree. On the routed 4.0 top the ring
node's first cluster (``spare_c09``) has the only ``ring_clk`` flop, and
every other cluster, the node's second (``spare_c10``) among them, a
``clk`` flop (*Vestibule-MXU specification*, section Spare flip-flop clock). So no clock pin moves.

=======  ===========  ======  =====================================  ===========================================
Group    Cluster      Flop    Cells                                  Joins
=======  ===========  ======  =====================================  ===========================================
flag     ``c05``,     clk     2 NAND2, NOR2, AO22 and the tie-high   ``base_addr[4:0]`` (2 to 7 um),
         drain                (the term), AOI21 (flag with reset),   ``tag_valid[0]`` (22 um), the counters'
         control              SDFHx1, BUFx4f (the 51 um leg north)   core reset (4 um), chain 21
holding  ``c10``,     clk     AO22 and INVx2 (the load choice),      the select pair of ``status_holding[100]``
         ring node            SDFHx1                                 (34 and 36 um), chain 19
ring     ``c09``,     ring    2 INVx2, NOR2 and AO22 (take, clear    the take, clear and keep terms of
         ring node    clk     and keep), SDFHx1, BUFx4f (the leg     ``status[100]`` (36 um), chain 31
                              to the read)
read     ``c07``      none    2 NOR2 and NAND2 (register 1 or 5      the register field and read-hit term of
                              read), AO22 and the tie-high (bit 0),  the read (14 to 18 um), the heads of the
                              NAND2, INVx2 and OAI21 (bit 5)         bit 0 and bit 5 read chains (28 and 30 um)
=======  ===========  ======  =====================================  ===========================================

The flag flop stores the flag, and its QN output feeds its own AOI21, the
holding bit and the scan chain. The holding flop stands 2 um from the ring
copy, so the crossing wire is short. The crossing keeps its structure: the
holding bit is written only when the transfer samples, with bits 4:0, and
the ring copy takes it only behind the synchronized request, with no new
synchronizer. The read gates OR the two new read terms into bits 0 and 5 at
the head of the buffer chains that already carry those bits north from the
read multiplexer to ``ring_out_data``, since the old value of those bits is
zero for a read of register 5 and for bit 5 of a read of register 1.

Each used flop joins a chain of its own clock where the chain passes
closest: chain 21 ahead of ``u_drain.base_addr[4]``, chain 19 ahead of
``u_spine.op_b[2]`` and chain 31 ahead of ``u_ring.u_node.ring_out_valid``.
Those chains grow to 539, 539 and 161 flops, and there are still 32. The
scan input and the scan enable come from the flop that it joins ahead of, or
from the nearest branch of the ``scan_en`` tree.

The map uses 23 spare cells of four clusters and the tie-highs of two of
them for a constant. The ECO places, removes, resizes and moves no cell.
Sign-off's netlist of the 4.0 layout leaves out a cell with no connection,
so it counts the two tie-highs, whose outputs were open, as added.

The frozen check of the variant's sign-off counts what changed against the
routed 4.0 top. Its goals follow from the map: the ECO adds, removes,
resizes and moves no cell, but sign-off's netlist of the 4.0 layout leaves
out cells with no connection, as on release 2.2, so the two tie-highs that
the map joins count as added. The nets rerouted are the map's 23 new nets,
the two tie-high nets, the 25 nets of the layout that gain or lose a pin
and the four clusters' tie-low nets, 54 in all, and one more net
(``net881``) that the router moved by one track beside the flag's north
leg (run store-r4):

==================  =====  ==========================================================
Figure              Goal   Derivation
==================  =====  ==========================================================
``cells_added``     2      the tie-highs of clusters 5 and 7, open on 4.0
``cells_removed``   0      none
``cells_resized``   0      none
``cells_moved``     0      none
``nets_rerouted``   55     23 new, 2 tie-high, 25 of the layout, 4 tie-low, 1 moved
==================  =====  ==========================================================

The frozen check also holds the base layers, pins, pin order, outline and
clock tree, and the layers V0, V7, M8, V8, M9, V9 and Pad, unchanged. The
changed nets use M1 to M7 and the vias between them.

==================================================  =====================  =====================
Figure                                              release 4.0            release 4.1
==================================================  =====================  =====================
Setup at SS: top, flat (ps)                         84.8, 45.4             84.8, 45.4
Hold at FF: top, flat (ps)                          7.3, 6.2               7.3, 6.2
Offset of the top's registers, SS and FF (ps)       -3.4, +4.6             -3.4, +4.6
Skew over all ``clk`` registers, flat, SS and FF    36.5, 25.7             36.5, 25.7
Hold buffers, top                                   6.86%                  6.86%
Static drop, top                                    1.15%                  1.15%
Workload power at TT, unit (mW)                     52.42                  52.42
``STALLS`` on the workload, MACs per cycle          10, 64.0               10, 64.0
Wire of the top (um)                                258,210                258,687
Spare cells of the top in use                       0 of 240               23 of 240
==================================================  =====================  =====================

Open in release 4.1, in signoff/pending: the mutant survivor of release
3.0's gating logic, as in release 4.0.

Release 4.0
-----------

Release 4.0 is commit ec27086, signed off by run release-4.0: one ``make
signoff SIGNOFF_ARGS=--release`` from a fresh clone with an empty build
folder passed all 36 steps in 2,660 s, with SIGNOFF PASS at
``mxu_slice`` and ``mxu_top``, the locked limits and testbench compared and
the record of run record-4.0 checked, and the area and power goals met. CI
passed 13 of 13 steps in 713 s (run ci-4.0). The figures below are
those of run record-4.0 (commit 6035476), whose final layouts the release
run built again.

Release 4.0 is release 3.0 in a landscape outline, so that the unit fits a
parent region of at most 190 x 140 um beside the cluster's L2 banks. The
slice is 74.90 x 51.03 um with its memories side by side, and the top is
189.97 x 139.86 um with a spine of 35.26 um (*Vestibule-MXU specification*,
section Floorplan). The function, latencies, port edges and pin order,
clocks and targets are those of release 3.0, and ``REVISION`` reads
0x0000_4000. Both levels have new outlines, abstracts and masks. The joint
clock trim gained a third level of the top's tree and LVT slice taps, since
the landscape slice clocks its registers about 23 ps later at SS.

==================================================  =====================  =====================
Figure                                              release 3.0            release 4.0
==================================================  =====================  =====================
Top die (um), area (um2)                            143.96 x 174.42,       189.97 x 139.86,
                                                    25,110                 26,569
Slice die (um), area (um2)                          55.78 x 68.31, 3,810   74.90 x 51.03, 3,822
Workload power at TT: slice, unit (mW)              10.28, 52.29           10.32, 52.42
Setup at SS: slice, top, flat (ps)                  47.6, 98.7, 42.8       50.3, 84.8, 45.4
Hold at FF: slice, top, flat (ps)                   14.0, 2.4, 5.6         11.4, 7.3, 6.2
Offset of the top's registers, SS and FF (ps)       -6.6, +7.4             -3.4, +4.6
Skew over all ``clk`` registers, flat, SS and FF    40.4, 29.7             36.5, 25.7
Hold buffers, slice and top                         3.84%, 6.75%           4.58%, 6.86%
Static drop, slice and top                          0.12%, 1.17%           0.16%, 1.15%
Cell area, slice and top (um2)                      1,777.1, 5,307.6       1,790.2, 5,281.9
Spare cells, slice and top                          264, 270               264, 240
Pins of both levels against release 3.0             equal                  same edge, layer and
                                                                           order, new positions
==================================================  =====================  =====================

Open in release 4.0, in signoff/pending: the mutant survivor of release
3.0's gating logic, which changes only the memories' idle reads
(runs/release-4.0.rst).

Release 3.0
-----------

Release 3.0 is commit 6330798, signed off by run release-3.0:
one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with an empty
build folder passed all 36 steps in 2,568 s, with SIGNOFF PASS at
``mxu_slice`` and ``mxu_top``, the locked limits and testbench compared and
the record of run record-3.0 checked, and both power goals met. CI passed
13 of 13 steps in 792 s (run ci-3.0). The figures below are those of run record-3.0 (commit 2445ef2),
whose final layouts the release run built again.

Release 3.0 stops the clocks of the eight backing memories while they are
idle: each memory's read and write clock pins pass through a clock gate
enabled by that port's access (*Vestibule-MXU specification*, section
Memory clocks). The memories' clock pins took 43.0 of the unit's 95.2 mW on
the workload, which keeps its tiles resident, and the unit now takes 52.3
mW against the goal of 56.0 mW, and a slice 10.3 mW against 11.0 mW.
``REVISION`` reads 0x0000_3000, and the function is otherwise that of
release 2.3. Both levels are built again from their sources, so every mask
of both changes; the pins and outlines are those of release 2.3. The H-tree
trim gained a delay buffer after each slice tap and a flavour knob over two
levels of the top's tree, which took up a slice tree one buffer level
shorter than before.

==================================================  =====================  =====================
Figure                                              release 2.3            release 3.0
==================================================  =====================  =====================
Workload power at TT: slice, unit (mW)              21.09, 95.18           10.28, 52.29
Setup at SS: slice, top, flat (ps)                  56.5, 101.2, 50.0      47.6, 98.7, 42.8
Hold at FF: slice, top, flat (ps)                   13.3, 7.7, 7.4         14.0, 2.4, 5.6
Offset of the top's registers, SS and FF (ps)       -7.7, +7.1             -6.6, +7.4
Skew over all ``clk`` registers, flat, SS and FF    32.2, 27.6             40.4, 29.7
Hold buffers, slice and top                         3.68%, 6.82%           3.84%, 6.75%
Static drop, slice and top                          0.31%, 1.34%           0.12%, 1.17%
Cell area, slice and top (um2)                      1,762.3, 5,214.1       1,769.6, 5,305.9
Spare cells, slice and top                          240, 240               264, 270
Pins of both levels equal to the release before     367 and 778            367 and 778
==================================================  =====================  =====================

Open in release 3.0, in signoff/pending: the spare cells are 264 and 270,
not 240 a level, since the spare script sizes the cluster count from the
new placement; and a new mutant survivor of the top's draw changes only
the memories' idle reads, which no test at the pins can see
(runs/release-3.0.rst).

Release 2.3
-----------

Release 2.3 is commit a38465b, signed off by run release-2.3:
one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone with an empty
build folder passed all 34 steps in 2,387 s, with SIGNOFF PASS at
``mxu_slice`` and ``mxu_top``, the lock compared and the record of run
record-2.3 (commit b5ca14a) checked. Its final layouts are byte for byte
those of the record run. CI passed 13 of 13 steps with an empty HOME on
clean clones of b5ca14a in 762 s (run ci-2.3, beside the record run) and of
f345632 in 649 s (run ci-2.3b).

Release 2.3 folds the metal-only change of release 2.2 into the RTL, the
testbench and the model, as new base layers with metal revision 0 (commit
cc054da). ``STALLS`` keeps the rule of release 2.2, and ``REVISION`` reads
0x0000_2300. The slice's RTL is unchanged, and its layout rebuilds byte for
byte as that of release 2.1 (final DEF 8977c236...). The top is synthesized,
placed, routed and closed again at 1.000 ns from the folded RTL, with the
floorplan, the outline and the spare plan of release 2.1, except that the
ring node now gets two spare clusters instead of one and that the top's
spares are held in place before the other cells are legalized around them
(run record-2.3). In release 2.2 one
register read took ten of the fifteen cells of the ring node's only
cluster, and 422 cells of the drain and the slots around it were left
beyond 31 um of a cluster that could still make an AND term
(*Vestibule-MXU specification*, section Spare cells).

Every spare is free again, and the 30 nets that the change of release 2.2
rerouted are gone. The patches, the map and the ECO configuration of
release 2.2 are removed. The metal-only ECO stage stays in the flow and
runs the metal-only trials at both levels.

For the level above, every mask of the top changes, since 2.3 is a new
base, while the slice's GDS is unchanged (*Vestibule-MXU integration
notes*, section What changed for you in release 2.3).

==================================================  =====================  =====================
Figure                                              release 2.2            release 2.3
==================================================  =====================  =====================
Setup at SS: slice, top, flat (ps)                  56.5, 99.3, 50.0       56.5, 101.2, 50.0
Hold at FF: slice, top, flat (ps)                   13.3, 2.5, 1.8         13.3, 7.7, 7.4
Offset of the top's registers, SS and FF (ps)       -6.2, +8.0             -7.7, +7.1
Skew over all ``clk`` registers, flat, SS and FF    44.2, 33.2             32.2, 27.6
Hold buffers, top, with and without spares          6.59%, 6.62%           6.82%, 6.85%
Static drop, top                                    1.34%                  1.34%
Workload power at TT, unit (mW)                     95.33                  95.18
Cell area, top (um2)                                5,275.6                5,215.6
Spare clusters and cells, top                       16, 240                16, 240
Spare cells in use, top                             13                     none
``STALLS`` after the sustained workload             10                     10
Top's pins equal to the release before              778 of 778             778 of 778
==================================================  =====================  =====================

Closed in release 2.3:

* The change of release 2.2 stands in the sources, so ``make`` builds the
  released function and no patch is applied to a copy.
* Every spare of both levels is free, and the ring node has two clusters.
* ``STALLS`` has exact directed cases for a MAC or MUL on a slot never
  loaded (18 cycles) and behind a LOAD held in the command buffer (9
  cycles), which fail on the rule of release 2.1 (review findings M3 and
  M4 of release 2.2).
* The metal-only trials of both levels run through the map-driven ECO
  stage, which drives any later metal-only change.

Release 2.2
-----------

Release 2.2 is commit eb8be27. It is release 2.1 with one
change at the top in the metal and via layers alone, made through the
spare cells that release 2.1 placed. ``STALLS`` (ring register 4) counts
only the cycles in which a MAC or MUL at a queue head has its slot landed
and none is granted, so it measures the grid's contention alone, and the
new read-only register ``REVISION`` (ring register 5) reads 0x0000_2101,
the base layers of release 2.1 with metal revision 1.

The release run (release-2.2) built both 2.1 levels, applied the change and
passed all 50 steps in 4,608 s, with SIGNOFF PASS at ``mxu_slice``,
``mxu_top`` and the ECO configuration ``mxu_top_eco``, the lock compared
and the record of run record-2.2 (commit 6dae2b7) checked. Its final
layouts are byte for byte those of the record runs. signoff/pending was
empty. CI passed 13 of 13 steps on a clean clone of commit 0fb5d45 with an
empty HOME in 851 s (run ci-2.2).

For the level above, the slices, every cell of the top, the pins, the
outline, the clock tree and the masks from V7 up are those of release 2.1.
M1 to M7 and V1 to V6 changed on 30 nets.

Logic of the change
~~~~~~~~~~~~~~~~~~~

The 2.1 testbench showed that ``STALLS`` counted the L2's latency: a MAC
whose beat waited 60 cycles added 61 stall cycles. The RTL change is two
lines, the stall event of the scheduler and the read of register 5 at the
ring node. The stall event is registered, and a cycle counts one cycle
later in the counter:

=======  ================================================================
Release  Data input of ``u_sched.event_stall``
=======  ================================================================
2.1      ``(|head_mac) && !mac_grant``
2.2      ``(|mac_ready) && !mac_grant``
=======  ================================================================

``mac_ready`` of a core is its ``head_mac`` with the head's slot landed, so
the 2.2 term equals the 2.1 term ANDed with the OR of the four ready terms,
one OR4 and one AND2 on nets that the 2.1 layout already held. Each one bit
of 0x0000_2101 (bits 0, 8 and 13) became the OR of its old data input and
the read select of register 5 at the node's output register
``u_ring.u_node.ring_out_data``. The read select is the node's read hit
(valid, not done, node equal to ``ring_node_id``, not a write) ANDed with
the register field ``0101``.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The 2.1 RTL, testbench, model and scripts stood as released, so ``make``
still built the 2.1 databases exactly. The RTL, testbench and model
changes were patches in ``eco/``, which make applied to a copy. A map named
the spare kind of each gate, the 2.1 nets that feed it and the pins that
move to the new nets, and a script checked it against the patched
synthesis by random simulation before the layout was touched. The ECO
stage gave each group of the map the nearest cluster that holds its cells,
freed the spares' inputs from their ties, rewired the cut nets, routed
only the changed nets with every other wire kept and checked that the
rows were still full. No cell was added, removed, resized or moved, and
the timing repair was off (run metal-r1).

===========  ==========  ========  ======================================  ===========================
Group        Cluster     Distance  Cells                                   Joins
===========  ==========  ========  ======================================  ===========================
stall_south  spare_c04   14.8 um   NOR2x1                                  ready terms of cores 0, 3
stall        spare_c06   3.3 um    NOR2x1, NAND2x1, AO22x1                 ready terms of cores 1, 2,
                                                                           the 2.1 event
revision     spare_c13   1.9 um    NOR2x1 x2, NAND2x1 x2, AOI21x1,         read hit, register field,
                                   OAI21x1, INVx2 x2, AO22x1, TIEHIx1      bits 0, 8 and 13
===========  ==========  ========  ======================================  ===========================

The new stall term joins at the head of the chain of five buffers that
carries the 2.1 event from the scheduler at the south end of the spine to
its register at the north end (the input of ``rebuffer6508``). The ready
terms of cores 0 and 3 leave their drivers at the south end of the
scheduler, so their NOR takes a cluster of its own and no ready net gets a
branch longer than about 20 um. The ready nets are ``net6230`` (core 0),
``_10143_`` (core 1), ``_10181_`` (core 2) and ``_10228_`` (core 3), found
by their cones. The AO22 of spare_c06, with its second pair on the
cluster's tie-low, is the AND2. The three bits of ``REVISION`` use the three
forms that one cluster allows: an AO22 with the tie-high as the OR's
constant (bit 0), an AOI21 and an INVx2 (bit 8), and an INVx2 with an OAI21
whose two OR inputs are tied together (bit 13). No spare flip-flop was
used, because a register of the event would load the same four ready nets
and add a cycle to the count's lag.

Sign-off judged the ECO'd top under its own configuration, which included
the top's locked limits unchanged, judged the layout against the patched
RTL and its synthesis, and kept the base layers, pins, pin order, outline,
clock tree and the layers V7, M8, V8 and M9 of the 2.1 top with
``[frozen]``. Its goals were 1 cell added, none removed, resized or moved,
and 30 nets rerouted, and the run met them exactly. The one cell added is
spare_c13's tie-high, which has no connection in 2.1 and so is missing from
sign-off's netlist of the start. The 30 nets are 13 new nets, the
tie-high's net, 13 nets of 2.1 that gain or lose a pin and the tie-low nets
of the three clusters. Each touched net was routed again whole, so six
nets that had wires on M6 or M7 changed those masks too.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The ready terms are on the grant path, and their new branches cost it
setup that no cell could be resized to win back. In the router's timing
of each layout on its own extraction (run metal-r1), in ps:

==========================  ===============  ===============  ==============  ==============
Net                         Setup SS, 2.1    Setup SS, 2.2    Hold FF, 2.1    Hold FF, 2.2
==========================  ===============  ===============  ==============  ==============
whole top                   +74.6            +74.8            +6.3            +6.3
ready term, core 2 (worst)  +133.5           +111.2           +58.2           +65.4
2.1 event                   +153.6           +123.4           +162.7          +173.0
bit 13 data input           +2,024.1         +1,978.5         +51.8           +62.7
==========================  ===============  ===============  ==============  ==============

The grant path kept at least 111 ps, about 100 ps above the top's ECO
setup margin of 10 ps. The worst hold at each changed data input still came
from an older path, and no spare delay buffer was needed.

Figures
~~~~~~~

The slice is release 2.1's in both columns. The top's figures are from
record-2.1 and record-2.2, the flat ones from flat timing of each top with
the 2.1 slices.

==================================================  =====================  =====================
Figure                                              release 2.1            release 2.2
==================================================  =====================  =====================
Setup at SS: slice, top, flat (ps)                  56.5, 99.4, 50.0       56.5, 99.3, 50.0
Hold at FF: slice, top, flat (ps)                   13.3, 2.5, 1.7         13.3, 2.5, 1.8
Grant path at SS, through a ready term (router)     126.4 ps               111.2 ps
Offset of the top's registers, SS and FF (ps)       -6.2, +8.0             -6.2, +8.0
Skew over all ``clk`` registers, flat, SS and FF    44.2, 33.2             44.2, 33.2
Hold buffers, top, with and without spares          6.59%, 6.62%           6.59%, 6.62%
Static drop, top (``VSS``, ``VDD``)                 1.34%, 1.28%           1.34%, 1.28%
Workload power at TT, unit (mW)                     95.33                  95.33
Wire, top (um)                                      277,081                277,218
``STALLS`` after the sustained workload             28                     10
Spare cells in use, top                             none                   13 of 240, clusters 4, 6
                                                                           and 13
==================================================  =====================  =====================

On the same workload ``STALLS`` read 10 instead of 28, because the 18
cycles in which the heads only waited for their beats no longer count.
The abstract's 778 pins stood as in release 2.1, and its obstructions on
M1 to M7 changed (18,918 rectangles against 18,942). The Liberty views and
the SDC of both modes were written again from the new layout, and the mean
register latencies moved by at most 0.01 ps.

Closed in release 2.2:

* ``STALLS`` counts the grid's contention alone, and ``REVISION`` tells
  software the base layers and the metal revision.
* The first metal-only change with a function of its own, which release
  2.1's trials left open: equivalence with the patched RTL, the testbench
  on the ECO'd netlist and the whole sign-off of the changed top.
* The change had its own review, whose eight findings stand in
  *Vestibule-MXU design review*, section Release 2.2: metal-only change,
  with their fixes.

Two items that release 2.2 left open do not apply to release 2.3. All
nine logic spares of spare_c13 were used, so 422 cells around the ring
node lay farther than 31 um from a cluster that could still make an AND
term (at most 36.0 um), and the 13 spares joined into the logic had no
fault list or pattern set.

To rebuild release 2.2, run ``make signoff`` in a clean checkout of
eb8be27. It builds release 2.1 and applies the change. ``make
mxu_top_eco-finish`` builds the ECO'd top alone, and ``make handoff`` its
views.

Release 2.1
-----------

Release 2.1 is commit c9eb28a. It is release 2.0 with spare
cells in the base layers of ``mxu_slice`` and ``mxu_top``, so that a later
functional fix can be made in the metal and via layers alone. It closes
``clk`` at 1.000 ns in mode ``func`` with every target of release 2.0.

The release run (release-2.1) gave SIGNOFF PASS at both levels and passed
28 of 28 steps in 2,162 s, with the lock compared and the record of run
record-2.1 (commit f8458c0) checked, the metal-only trials of both levels
among them. Its final DEF files are byte for byte those of the record run
(8977c236... for the slice, 9348a1a1... for the top). signoff/pending was
empty. CI passed 12 of 12 steps on a clean clone of commit 418ca87 (the
flow and checks of release 2.1) with an empty HOME in 514 s (run ci-2.1).

For the level above, the outlines and every pin of both abstracts are
those of release 2.0 (all 367 slice pins and 778 top pins compared), so
release 2.1 drops in where release 2.0 stood. The abstracts' obstructions
changed (7,582 rectangles against 7,044 in the slice, 18,138 against
16,451 at the top), as did the GDS of both levels, which now holds 1,200
spare cells in the unit, and the timing views and clock arrivals.

What changed:

* Spare cells, planned in *Vestibule-MXU specification*, section Spare
  cells, and reviewed from the requirements, the plan and release 2.0's
  run records alone (*Vestibule-MXU design review*, section Release 2.1:
  spare cells, findings S1 to S11). A slice carries 20 clusters of 12 cells
  (240, 2.46% of its synthesized cells) and the top 16 clusters of 15
  (240, 1.36%). Every placed standard cell lies within 12 um of a full
  cluster in the slice, 31 um at the top and 67 um in the top's centre
  channel.
* A scripted step of the placement stage places them by query and writes
  a report per level. The floorplan check holds their count, the largest
  distance, the ties and their places, each with a bad case, in CI and on
  the final layouts.
* ``make mxu_slice-metal-fix`` and ``make mxu_top-metal-fix`` make a
  metal-only change on each routed level, an AND term through a cluster's
  NAND2 and INVx2, and sign-off's frozen check finds the base layers, pins
  and outline unchanged (run spare-r4).
* The H-tree script trims the slice taps, the top tree's root and its first
  level together, since on the spare layout no single knob brought the FF
  offset under +9.6 ps (run spare-r3). The offsets are -6.2 ps at SS and
  +8.0 ps at FF, 3.8 and 2.0 ps inside their limit.
* The scan shift simulation counts the chain flops without the spare
  flip-flops, which are on no chain, and the floorplan check's chain tracer
  follows the inverters that timing repair puts into a chain.

==================================================  =====================  ===========================
Figure                                              release 2.0            release 2.1
==================================================  =====================  ===========================
Setup at SS: slice, top, flat (ps)                  46.9, 106.3, 40.7      56.5, 99.4, 50.0
Hold at FF: slice, top, flat (ps)                   13.7, 6.8, 3.2         13.3, 2.5, 1.7
Offset of the top's registers, SS and FF (ps)       -7.7, +9.2             -6.2, +8.0
Skew over all ``clk`` registers, flat, SS           30.6                   44.2
Hold buffers, slice and top (% of cell area)        4.36, 6.90             3.68, 6.59
Hold buffers without spares (% of cell area)        4.36, 6.90             3.73, 6.62
Static drop, slice and top                          0.31%, 1.33%           0.31%, 1.34%
Workload power at TT, unit (mW)                     95.5                   95.3
Cell area, slice and top (um2)                      1,759.2, 5,320.6       1,769.7, 5,275.6
Spare cells, slice and top                          none                   240 of 25.95 um2, 240 of
                                                                           25.43 um2
==================================================  =====================  ===========================

The spares cost 129 um2 in the unit. Leakage stayed at 0.261 mW a slice,
and the top's own cells leak 0.014 mW against 0.013 mW. The slice's hold
buffers fell on the new placement, so its cell area grew by 10.5 um2 only.
The top's fell by 45 um2, since its synthesis against the new slice views
gave 176 fewer cells. The new trim spreads the top's tree, with seven of
its eight first-level buffers in RVT, and the top's hold at FF fell to
+2.5 ps, on the landing register's inputs from ``l2_ld_data``.

Measured against the specification's targets in run record-2.1 (release
2.2 kept these at the top within 0.1 ps, except for the rows of its own
table):

===============================================  ===================================================
Target                                           Release 2.1
===============================================  ===================================================
Setup at SS, ``clk`` at 1 GHz                    slice +56.5 ps, top +99.4 ps, flat +50.0 ps
Hold at FF (and SS), both modes                  slice +13.3 ps, top +2.5 ps, flat +1.7 ps
Scan shift mode, 100 MHz                         setup slice +3.70 ns, top +0.76 ns, all 32 chains
                                                 shift
Throughput                                       64.0 MACs per cycle
Issue grant to accumulator update                6 cycles in every slice
Store grant to data at the north pins            5 cycles
Clock insertion delay                            363.9 ps at SS
Clock skew, all ``clk`` registers                44.2 ps at SS, 33.1 ps at FF
Four slice taps                                  0.5 ps apart
SLVT cells                                       0% at both levels (LVT 20.6% slice, 9.0% top)
Slice utilization                                54.2% at the floorplan, 62.9% with scan, spares,
                                                 tree and repair
Slice outline                                    3,810.5 um2, 993 sites by 245 rows
Slice pins                                       all 365 signal pins on the east edge, on M2 to M5
Top routing                                      signals on M2 to M7, M8 and M9 mesh
Plain channels between slices                    1.19 um widest
Static IR drop                                   0.31% slice, 1.34% top
DRC, LVS, routing                                0 violations at both levels
Slice port budgets                               inputs 34.7 to 304.7 ps, outputs -0.0 to 480.9 ps
Spare distance, placed (routed)                  11.53 um, 29.02 um, channel 63.67 um (11.53,
                                                 29.08, 64.10 um)
Cells synthesized                                9,761 slice, 17,648 top, 56,692 in all
Power of the workload (TT)                       21.1 mW a slice, 95.3 mW the unit
===============================================  ===================================================

Closed in release 2.1:

* Both levels carry spare cells in their base layers, placed by a scripted
  step to a distance rule derived from the wire delay at SS and the slack
  of the logic where fixes are likely, with every input on its own
  cluster's tie, and the floorplan check holds them.
* A metal-only change was made through the spares of each routed level and
  passed sign-off's frozen check with the base layers kept.
* The spare plan was reviewed, and its eleven findings are fixed.
* The FF offset, which kept 0.8 ps to its limit on release 2.0, keeps
  2.0 ps, with 3.8 ps at SS.

To rebuild release 2.1, run ``make signoff`` in a clean checkout of
c9eb28a.

Release 2.0
-----------

Release 2.0 is commit 1e3ce5f. It closes ``clk`` at 1.000 ns
(1 GHz) in mode ``func`` at SS, with 5% OCV and 35 ps of setup
uncertainty, on the footprint and pins of release 1.2, without spare
cells. The release run (release-2.0) gave SIGNOFF PASS at both levels and
passed 20 of 20 steps in 1,460 s, with the lock compared and the record of
run record-2.0 (commit 10261ce) checked. CI passed 10 of 10 steps on a
clean clone of commit 0b5fcdc with an empty HOME in 405 s (run ci-2.0).

For the level above, the outline and all pins of both abstracts stand as
in release 1.2, and the function is release 1.2's. The Liberty views of
both levels are new, and so is the slice's GDS, because the slice was
synthesized again at 1.000 ns. The port delays stay in nanoseconds, so at
1 GHz each port keeps 111 ps less inside the block. The scan ports'
budgets are half the period (500 ps in mode ``func``) and the resets' bound
one period (1,000 ps). The top's registers are clocked later, at a mean
arrival of 323.2, 234.3 and 185.5 ps at SS, TT and FF against 308.1, 223.4
and 177.1 ps. A layout that closes at 1.000 ns also meets 900 MHz with the
same port delays.

No RTL changed. All 688 failing ends of release 1.2's layout timed at
1.000 ns lay inside the PEs and were logic depth, and synthesis at
1.000 ns removed them (run speed-r1). Synthesis at high effort, best of
four draws, brought the slice back to 54.2% at the floorplan (run
speed-r2). A registered one-hot bank select in the PEs was tried and
dropped, because it grew the slice's synthesized area.

==================================================  =====================  =====================
Figure                                              release 1.2            release 2.0
==================================================  =====================  =====================
Setup at SS: slice, top, flat (ps)                  51.6, 120.2, 44.0      46.9, 106.3, 40.7
Hold at FF: slice, top, flat (ps)                   13.9, 7.2, 2.5         13.7, 6.8, 3.2
Offset of the top's registers, SS and FF (ps)       -7.9, +8.8             -7.7, +9.2
Skew over all ``clk`` registers, flat, SS           36.6                   30.6
Hold buffers, slice and top (% of cell area)        2.89, 5.94             4.36, 6.90
Static drop, slice and top                          0.29%, 1.23%           0.31%, 1.33%
Workload power at TT, unit (mW)                     87.8                   95.5
Cell area, slice and top (um2)                      1,728.8, 5,316.1       1,759.2, 5,320.6
==================================================  =====================  =====================

Closed in release 2.0:

* ``clk`` closes at 1.000 ns at both levels and flat, with every other
  target of the specification met as before.
* The slice keeps its fixed outline and 54% at the floorplan, and no pin of
  either abstract moved.
* The plan's budgets at 1 GHz were written from release 1.2's tree and
  reviewed, and the review's ten findings are fixed.

To rebuild release 2.0, run ``make signoff`` in a clean checkout of
1e3ce5f. Its abstracts, built that way, were the reference of release
2.1's pin comparison.

Release 1.2
-----------

Release 1.2 is commit f997fb6, the release built for 900 MHz
(``clk`` at 1.111 ns). It is a new layout of the top with the function of
release 1.1, the ring node straps included, and the slices of release
1.0. The release run (release-1.2) gave SIGNOFF PASS at both levels and
passed 20 of 20 steps in 1,414 s, with the lock compared and the record of
run record-1.2 (commit 6bc3b1e) checked. CI passed 10 of 10 steps on a
clean clone of commit 894995f with an empty HOME in 339 s.

For the level above, only the clock arrivals inside the block changed. The
outline and all 778 pins of the top's abstract stand as in release 1.1,
and the port budgets, the supply pins and the slices' GDS are unchanged.
The mean arrival at the top's registers came to 308.1, 223.4 and 177.1 ps
at SS, TT and FF, against 338.2, 245.0 and 194.0 ps.

==================================================  =====================  =====================
Figure                                              release 1.1            release 1.2
==================================================  =====================  =====================
Setup at SS: slice, top, flat (ps)                  51.6, 145.5, 44.0      51.6, 120.2, 44.0
Hold at FF: slice, top, flat (ps)                   13.9, 7.1, 9.4         13.9, 7.2, 2.5
Offset of the top's registers, flat, SS and FF      +26.1, +28.0           -7.9, +8.8
(ps)
Skew over all ``clk`` registers, flat, SS           58.4                   36.6
Hold buffers, top (% of cell area)                  7.56                   5.94
Workload power at TT, unit (mW)                     88.0                   87.8
==================================================  =====================  =====================

Closed in release 1.2:

* The top's registers are clocked with the slices' registers. The top's
  tree hangs on the H-tree's root output, and the H-tree script trims the
  slice taps, the tree's root and its first level at both corners.
* The 15 ps padding of the top's data inputs is gone, and the top's hold
  buffers fell from 7.56% to 5.94% of the cell area.
* Flat timing reports the offset at every corner, and the top's target
  check judges it, with a bad-input case.
* The ring node change is part of the sources (commit fbd5834, equal byte
  for byte to the patched copy of release 1.1). The ECO's patches,
  configuration and make rules are gone, ring_node is a sign-off testbench
  run, and the two-unit ring chain runs in ``make bench`` and CI.
* The slice's outline is fixed in its settings at that of release 1.0, so
  the slice no longer follows its synthesized area.
* The change had its own review, whose six findings stand in
  *Vestibule-MXU design review* with their fixes.

To rebuild release 1.2, run ``make signoff`` in a clean checkout of
f997fb6. Such a checkout rebuilt release 1.2's final layouts byte for byte
for the pin comparison of release 2.0.

Release 1.1
-----------

Release 1.1 is commit 9fafe42. It gives each unit its ring node
number from four strap inputs, ``ring_node_id[0]`` to ``[3]``, as a
functional ECO on the routed top of release 1.0, because on a ring that
chains the clusters only the first unit could be reached. The release run
(release-1.1) rebuilt release 1.0, applied the ECO and gave SIGNOFF PASS
for ``mxu_slice``, ``mxu_top`` and ``mxu_top_eco``, passing 33 of 33 steps
in 2,117 s with the lock compared and the record of run eco-r2 (commit
8e3df0d) checked. CI passed 11 of 11 steps on a clean clone of commit
241869a with an empty HOME in 308 s.

The ECO added 13 cells, removed 3, moved none and rerouted 33 nets, on the
router's own netlist update toward the released netlist with the changed
cone copied in. It replaced a first version (run eco-r1) that copied the
whole cone: 99 cells added, 128 removed and 502 nets rerouted.

For the level above, the four straps are new pins on M5 at the south edge,
each on the free track 0.048 um east of ``ring_in_data[36]`` to ``[39]``.
Tie them to the cluster's node number (*Vestibule-MXU integration notes*,
section Configuration ring). Every other pin, the outline and the slices
are those of release 1.0. The top's setup at SS rose from 143.7 to
145.5 ps, its hold at FF fell from 7.6 to 7.1 ps and flat hold from 10.1
to 9.4 ps.

To rebuild release 1.1, run ``make signoff`` in a clean checkout of
9fafe42. The top's views alone come from ``make mxu_slice-handoff
mxu_top-finish`` and then ``make mxu_top_eco-handoff``.

Release 1.0
-----------

Release 1.0 is commit 91f0430, the first signed-off unit, with ``clk`` at
1.111 ns (900 MHz). It answers to ring node 0 only. The release run
(release-1.0) gave SIGNOFF PASS at both levels and passed 18 of 18 steps in
2,091 s, with the lock compared. Its layouts came out with exactly the
figures of run top-r10 (commit 290218b). CI passed 9 of 9 steps at commit
3279ac0 with an empty HOME in 733 s.

=======================================  ==============  ==============
Figure                                   ``mxu_slice``   ``mxu_top``
=======================================  ==============  ==============
Setup slack, SS, func (ps)               51.6            143.7
Hold slack, FF (ps)                      13.9            7.6
Hold buffers (% of cell area)            2.89            7.56
Static drop (% of supply)                0.29            1.23
Cell area (um2)                          1,728.8         5,444.7
Power of the workload, TT (mW)           19.4            88.0 (unit)
=======================================  ==============  ==============

Flat timing gave +44.0 ps of setup and +10.1 ps of hold. The top's data
inputs were padded by 15 ps in the flow, which release 1.2 removed.

To rebuild release 1.0, run ``make signoff`` in a clean checkout of
91f0430.

Floorplan of releases 1.0 to 3.0
--------------------------------

Releases 1.0 to 3.0 share one outline, frozen at RTL freeze, which release
4.0 replaced to fit the parent's region of 190 x 140 um. The plan of that
outline follows as it stood in release 3.0's specification. Its layouts
rebuild from the releases' own commits.

Pins
~~~~

The top has 408 pins on the south edge (clocks and resets, four command and
response ports of 48 pins, the L2 load return, the ring input with its four
node number straps ``ring_node_id`` and the scan inputs) and 368 on the north edge (the L2 store port, the ring output and the
scan outputs). The pins of each edge stand 0.096 um apart, two M5 tracks,
in one group at its centre, 38.7 um long on the 144 um south edge.
The straps came with release 1.1 as an ECO on the routed top, so they sit on
free M5 tracks between the last ring input pins rather than in a group of
their own. A slice has 365
pins on its 68.6 um spine-facing edge, one every 0.19 um, which is about
four M4 tracks per pin.

Floorplan
~~~~~~~~~

The die is a north-south spine about 30 um wide between two columns of
slices, with routing bands of about 12 um along the south and north edges. The
slices are placed as two mirrored pairs, with a plain channel of at most 12 um
between the south pair and the north pair.

==============  ===========  ============  ==========================================
Instance        Place        Orientation   Pins face
==============  ===========  ============  ==========================================
``u_slice0``    south-west   R0            east, ``op_`` and ``swap_`` at north end
``u_slice1``    south-east   MY            west, ``op_`` and ``swap_`` at north end
``u_slice2``    north-west   MX            east, ``op_`` and ``swap_`` at south end
``u_slice3``    north-east   R180          west, ``op_`` and ``swap_`` at south end
==============  ===========  ============  ==========================================

Mirroring both ways puts every slice's ``op_`` and ``swap_`` pins at the end
of its edge nearest the spine centre, so the cycle 2 wires from the launch
flops at the centre have equal length. The outline was set from the first
synthesis area. With slices of 55.9 x 68.6 um, a south band of 11.9 um, a
channel of 11.4 um, a north band of 11.9 um and a spine of 28.3 um, the die
is 144.3 x 175.0 um. It is frozen at RTL freeze.

==============  ====================================================================
Spine region    Content
==============  ====================================================================
South           command port flops, command buffers and queues, scheduler, swap
                engine, store credit counter and row sequencer, L2 load return
                flops, reset synchronizers, ring entry
Centre          operand slots of cores 0 and 1, slot read, launch flops, H-tree root
North           operand slots of cores 2 and 3, drain merge flops, output flops,
                credit return flops, ring exit
==============  ====================================================================

The slot flip-flops are the largest group in the top, so they fill the centre
and north regions while the south keeps the queues and the grant path. A beat
from the south pins reaches its slot in the cycle after its input flops. The
spine is sized from each region's synthesis area so that no part of it is a
plain channel wider than 12 um, and the floorplan check in CI reports the
utilization of each region and the widest empty channel.

Inside a slice the port flops line the spine-facing edge. The PE array fills
the middle, and the two memories sit at the far edge, mirrored so that their
pins (all on one edge, on M4) face the array. Swap data thus runs across the
slice and drain data runs back to the port edge. The memories keep a halo
with room for hold buffers on their inputs.

==============  =============  ============================================
Level           Signal layers  Power
==============  =============  ============================================
``mxu_slice``   M1 to M5       straps ending on M5
``mxu_top``     M1 to M7       M8 and M9 grid, M6 and M7 straps only where
                               they join M8 to the slices' M5 straps
==============  =============  ============================================

Static IR drop is limited to 2% of the supply on each rail, shared out as 0.5%
inside a slice and 1.5% in the top, because the drops of the two levels add.
The analysis assumes 2 mW for each memory, which is an estimate, since the
memory has only a typical view.

Clock tree
~~~~~~~~~~

``clk`` enters at the centre of the south edge. An M7 trunk runs north up the
spine to a root buffer at the spine centre. From there an H-tree on M6 and M7
reaches one tap buffer beside each slice's clock pin and the root of the
top's own tree. The mirrored placement puts the four slice clock pins
symmetrically about the root, so the four arms have equal length and the taps
match within 15 ps. The top's tree starts at the root's output, one buffer
stage ahead of the slice taps, and is trimmed at SS and FF against the
slices' register latency from their hand-off, so that the top's registers
and the slices' registers are clocked together, within 10 ps of each other's
mean at both corners.
