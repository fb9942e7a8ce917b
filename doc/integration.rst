Vestibule-MXU integration notes
===============================

Vestibule-MXU is delivered as one hard block, ``mxu_top``, with its four
``mxu_slice`` partitions already placed inside it. You place it in a cluster
and connect it to the four cores, the cluster L2, the configuration ring, the
clocks and resets, the scan ports and the supply grid. The behaviour at the
ports is specified in *Vestibule-MXU interface*, which is binding, and the
design behind it in *Vestibule-MXU specification*.

Release 4.4 is the current release (commit 08ba12d). It keeps the function,
the pins and the landscape outline of release 4.2 (189.97 x 139.86 um, for a
parent region of 190 x 140 um) and its slices. It gives the top new base
layers, in which a reset that falls in the cycle of a clock domain crossing
no longer corrupts the value that crosses, and the top's scan chains in a
new order. The next sections say what each release changes for you. The
figures of the section on release 4.4 and of the sections from Outline and
pins on come from run record-4.4, the ``make signoff`` run that recorded the
release's layouts, except where a table or its text names an older run for a
figure that was not measured again. The release run, release-4.4, built
them again from a clean checkout of that commit, byte for byte (final DEFs
7f1d5992 and f56313c0). A release run is one
``make signoff`` from a clean checkout with an empty build folder, which
builds both levels with the timing ECO, judges them with the whole
sign-off, times them flat, measures the slice port budgets, simulates the
scan shift and writes the hand-off views. Every figure names its run, in
its table or in the text before it, and "flat" marks a figure of flat
timing of both levels. Limits and settings name no run. *Release history*
compares the figures of each release with those of the release before.

What changed for you in release 4.4
-----------------------------------

Release 4.4 is new base layers of the top alone. Its one change of the RTL
is in the two senders that pass values between the clock domains, described
below. The function otherwise, every cycle count, the ports, the ring
registers, the pins and the outlines are those of releases 4.3 and 4.2.
``REVISION`` reads 0x0000_4400, the base layers of release 4.4 with metal
revision 0:

=================  ===============  ==================================================
Register 5 reads   Release          Base layers
=================  ===============  ==================================================
0x0000_4400        4.4              new at the top, the slices of release 4.2
0x0000_4300        4.3              new at the top, the slices of release 4.2
0x0000_4200        4.2              new at both levels
=================  ===============  ==================================================

The slices are still those of release 4.2. The slice's final layout is byte
for byte that of releases 4.2 and 4.3 (final DEF 7f1d5992), so its views
are unchanged and its GDS differs only in its time stamps.

Every mask of the top changed. Synthesis of the new RTL gave 16,824 cells
against 16,844, and the top was placed and routed again around the
unchanged slices, with 19 spare clusters of 289 cells in place of 18 of
274. Take the new GDS, LEF abstract, netlist, SPEF of each corner, Liberty
views, SDC of both modes and ``.clock`` files of ``mxu_top`` together. All
778 pins of the top's abstract and all 367 of the slice's stand at the same
place, on the same layer and with the same shape as in release 4.2, and
both outlines are the same (the pin comparison against release 4.2's
abstracts, run record-4.4), so the unit drops into the same region of your
floorplan. The abstract's obstructions follow the new cells and wires
(16,763 rectangles in record-4.4 against 16,858 in record-4.3). The top's
registers are clocked 1.4 ps later at SS than in release 4.3, so balance
the ``clk`` pin in your tree to the new mean arrival (section Clocks).

The top's scan chains keep their ports, clocks and lengths (section Scan),
but their order is new. If your test flow holds a scan description of the
unit, take it anew from release 4.4's netlist of the top. The slices'
chains are unchanged.

``CTRL`` crosses from the ring node to the command ports, and the status
counters cross the other way, each through holding registers and a request
that is passed through synchronizers. In release 4.4 the term that starts a
transfer, which loads the holding registers and sets the request, is formed
without the reset of the sending domain (``ring_rst_n`` for ``CTRL``,
``rst_n`` for the status). The request and every holding bit therefore load
together at the edge that ends the cycle of the start, wherever the reset
falls in that cycle. A ``ring_rst_n`` asserted at any moment leaves the
command ports with the old ``CTRL`` or the new one, and an ``rst_n``
leaves a status read with the old sample or the new one.

Up to release 4.3 the reset was part of that term. Both resets are
asserted asynchronously and their synchronizers clear them at once, so a
reset that fell in the setup and hold window of that edge could set the
request while only some of the holding bits loaded. The domain that was not
in reset could then take a ``CTRL`` value that was never written and run
the command ports on that mix (for example 0x0 or 0xF) for the whole ring
reset and about five ring cycles after it, or a status read could return a
mix of two samples. If your chip asserts ``ring_rst_n`` or ``rst_n`` alone
while the other domain runs, as section Resets allows, take release 4.4.

A simulation without delays cannot show the fault. A directed run (``make
reset-mid-cycle``) drops each reset at 0.1, 0.5 and 0.9 of a cycle in which
its transfer starts, and fails if the start or load term changes between
two clock edges. It passes on release 4.4's RTL and fails on release 4.3's
(``make reset-mid-cycle-bad``, run record-4.4).

==================================================  ==============  ==============
Figure                                              record-4.3      record-4.4
==================================================  ==============  ==============
Setup at SS, top and flat (ps)                      +109.8, +51.3   +119.2, +51.3
Hold at FF, top and flat (ps)                       +8.4, +9.1      +7.4, +9.1
``clk``, mean arrival at the top's registers, SS,   327.6, 235.1,   329.0, 236.0,
TT and FF (ps)                                      184.0           184.6
Static drop, top                                    1.24%           1.24%
Workload power at TT, one slice                     10.08 mW        10.08 mW
Workload power at TT, unit, four slices included    49.57 mW        49.65 mW
Hold buffers, share of the top's cell area          5.17%           5.21%
==================================================  ==============  ==============

Run record-4.3 holds release 4.3's layouts, which its release run built
again byte for byte. The hand-off's mean register latencies
(``mxu_top_SS.clock``, ``_TT.clock``, ``_FF.clock``) moved from 287.08,
211.00 and 168.37 ps (record-4.3) to 286.58, 210.85 and 168.39 ps
(record-4.4).

What changed for you in release 4.3
-----------------------------------

Release 4.3 is new base layers of the top alone. The function, every cycle
count, the ports, the ring registers and the outlines are those of release
4.2. ``REVISION`` reads 0x0000_4300, the base layers of release 4.3 with
metal revision 0:

=================  ===============  ==================================================
Register 5 reads   Release          Base layers
=================  ===============  ==================================================
0x0000_4300        4.3              new at the top, the slices of release 4.2
0x0000_4200        4.2              new at both levels
=================  ===============  ==================================================

The slices are those of release 4.2. The slice's final layout is byte for
byte that of release 4.2 (final DEF 7f1d5992), so its GDS, LEF abstract,
Liberty views, SPEF, netlist, SDC and ``.clock`` files are release 4.2's,
and the GDS differs only in its time stamps.

Every mask of the top changed, because its cells, its fill and all its
metal and via layers are new around the unchanged slices. Take the new GDS, LEF
abstract, netlist, SPEF of each corner, Liberty views, SDC of both modes
and ``.clock`` files of ``mxu_top`` together. All 778 pins of the top's
abstract stand at the same place, on the same layer and with the same
shape as in release 4.2, and the outline is the same (the pin comparison
against release 4.2's abstracts, run record-4.3), so the unit drops into
the same region of your floorplan. The abstract's obstructions follow the
new cells and wires (16,858 rectangles in record-4.3 against 15,800 in
release 4.2). The top's registers are clocked earlier than in release 4.2,
so balance the ``clk`` pin in your tree to the new mean arrival (section
Clocks).

The top's scan chains keep their ports, clocks and lengths (section Scan),
but their order changed. Each chain now takes the flops of one clock gate
together within 4 um blocks of its band, where release 4.2 ordered them by
place alone. Fewer hops between the branches of different clock gates need
hold buffers, so the top's hold buffers fell (table below, and
*Vestibule-MXU specification*, section Test). If your test flow holds a
scan description of the unit, with the order of the flops in each chain,
take it anew from release 4.3's netlist of the top. The hand-off holds no
separate scan description. The slices' chains are unchanged.

Five concurrent assertions of the RTL (the top's grant latency checks and
the slice's drain and swap checks) look back over several cycles. From
release 4.3 they check a cycle only when the domain's reset has been high
over their whole window. Up to release 4.2 a ``rst_n`` pulse of one or two
``clk`` cycles made the top's grant checks fail in simulation, so a chip
simulation of this RTL with short core resets saw false failures, which
stop a run or flood its log. The checks now hold across short resets, and
every cycle whose window lies out of reset is still checked. A directed run
(``make short-reset``) pulses ``rst_n`` and ``ring_rst_n`` alone for one,
two and three cycles in mid-traffic. It passes on release 4.3's RTL and
fails on release 4.2's (``make short-reset-bad``, run record-4.3). Take the
new RTL if you simulate the unit at RTL. The assertions are not
synthesized, so they change no netlist or layout. Every simulation run of
the project now fails on any assertion failure.

==================================================  ==============  ==============
Figure                                              release 4.2     release 4.3
==================================================  ==============  ==============
Setup at SS, top and flat (ps)                      +99.4, +51.3    +109.8, +51.3
Hold at FF, top and flat (ps)                       +7.2, +9.1      +8.4, +9.1
``clk``, mean arrival at the top's registers, SS,   340.8, 242.1,   327.6, 235.1,
TT and FF (ps)                                      188.2           184.0
Static drop, top                                    1.25%           1.24%
Workload power at TT, one slice                     10.08 mW        10.08 mW
Workload power at TT, unit, four slices included    49.61 mW        49.57 mW
Hold buffers, share of the top's cell area          7.32%           5.17%
==================================================  ==============  ==============

The release 4.2 column is from run release-4.2, except for the clock
arrivals, which are from run rebuild-4.2, a rebuild of release 4.2 whose
final layouts are byte for byte those of release-4.2. The release 4.3
column is from run record-4.3. The hand-off's mean register latencies
(``mxu_top_SS.clock``, ``_TT.clock``, ``_FF.clock``) moved from 294.58,
214.67 and 170.13 ps (rebuild-4.2) to 287.08, 211.00 and 168.37 ps
(record-4.3).

What changed for you in release 4.2
-----------------------------------

Release 4.2 is new base layers of both levels. The function, every cycle
count, the ports and the ring registers are those of release 4.1, with bit
5 of ``ERROR`` (a STORE whose address has any of bits 4:0 set) now in the
base layers, where release 4.1 made it in the metal. ``REVISION`` reads
0x0000_4200, the base layers of release 4.2 with metal revision 0:

=================  ===============  ==================================================
Register 5 reads   Release          ``ERROR`` bit 5
=================  ===============  ==================================================
0x0000_4200        4.2              set by a STORE with bits 4:0 of its address set
0x0000_4001        4.1              set by a STORE with bits 4:0 of its address set
0x0000_4000        4.0              always zero
=================  ===============  ==================================================

The drains and the command ports' buffer, head and input registers now
take their clock through clock gates, which cuts the workload power at TT:

==================================================  ==============  ==============
Workload power at TT                                release 4.1     release 4.2
==================================================  ==============  ==============
One slice                                           10.32 mW        10.08 mW
The unit, the four slices included                  52.42 mW        49.61 mW
==================================================  ==============  ==============

The pins and outlines of both abstracts are those of release 4.0 and 4.1,
pin for pin and shape for shape, so the unit drops into the same region of
your floorplan. Every mask changed: the cells, the fill and all metal and
via layers of both levels are new, so take the new GDS, LEF abstracts,
netlists and SPEF of both levels together. The Liberty views' timing and
power changed with the new layouts, and the hand-off SDC of both modes is
written from the new layouts. The figures at the pins:

==================================================  ==============  ==============
Figure                                              release 4.1     release 4.2
==================================================  ==============  ==============
Setup at SS, top and flat (ps)                      +84.8, +45.4    +99.4, +51.3
Hold at FF, top and flat (ps)                       +7.3, +6.2      +7.2, +9.1
Static drop, top                                    1.15%           1.25%
==================================================  ==============  ==============

The release 4.1 column is from run release-4.1, the release 4.2 column
from run release-4.2.

What changed for you in release 4.1
-----------------------------------

Release 4.1 adds bit 5 of ``ERROR`` (ring register 1). It is set by a STORE
whose address has any of bits 4:0 set, whose rows the L2 store buffer
writes at 32-byte boundaries other than those asked for, and it is sticky
until ``rst_n`` like bits 4:0 (*Vestibule-MXU interface*, section Tile
store). The STORE itself, every other port and register, the latencies and
the clocks are those of release 4.0. ``REVISION`` reads 0x0000_4001, the
base layers of release 4.0 with metal revision 1, and software that needs
bit 5 must check for that value, since earlier releases read the bit as
zero:

=================  ===============  ==================================================
Register 5 reads   Release          ``ERROR`` bit 5
=================  ===============  ==================================================
0x0000_4001        4.1              set by a STORE with bits 4:0 of its address set
0x0000_4000        4.0              always zero
=================  ===============  ==================================================

Release 4.1 is a metal-only change of the 4.0 top through the spare cells
that release 4.0 placed. No cell was added, removed, resized or moved, and
the slices are those of release 4.0. Sign-off's frozen check, against the
routed 4.0 top, found the masks as follows:

==============================================  ==========================================
Mask layers                                     Release 4.1 against 4.0
==============================================  ==========================================
Base layers (wells, implants, diffusion, poly,  unchanged, with every cell and the fill
the cells' own layers)                          in place
V0                                              unchanged
M1 to M7, V1 to V6                              changed, on the 54 nets of the change
V7, M8, V8, M9 (the supply mesh), V9, Pad       unchanged
==============================================  ==========================================

Take the new GDS of ``mxu_top``. Its pins and outline are unchanged, shape
for shape, and so is the ``mxu_slice`` hand-off. The top's abstract
changed only in its obstructions on M2 to M7, which follow the new wires.
Since no chip signal crosses the block (section Hand-off views), the new
abstract changes nothing for your routing, but take it with the GDS. The
netlist, the SPEF of each corner and the Liberty views changed with the
joined spares and the new wires. The mean register latency at SS moved by
0.01 ps, so the SDC of both modes refers the port delays to another
register (``u_slots.g_core[3].g_slot[0].slot_value[5]``, in place of the
spare flip-flop ``spare_c01_flop_1``), and the SS ``.clock`` file changed in
its last digit. Timing and power at the pins are those of release 4.0
within the figures below.

==================================================  ==============  ==============
Figure                                              release 4.0     release 4.1
==================================================  ==============  ==============
Setup at SS, top and flat (ps)                      +84.8, +45.4    +84.8, +45.4
Hold at FF, top and flat (ps)                       +7.3, +6.2      +7.3, +6.2
Workload power, unit, the four slices included      52.42 mW        52.42 mW
Static drop, top                                    1.15%           1.15%
==================================================  ==============  ==============

The release 4.0 column is from run release-4.0, the release 4.1 column
from run release-4.1.

What changed for you in release 4.0
-----------------------------------

Release 4.0 gives both levels a new outline, so that the unit fits a region
of at most 190 um by 140 um beside the cluster's L2 banks. The function, the
cycle latencies, the ports and their edges, the clocks and the power goals
are those of release 3.0. ``REVISION`` (ring register 5) reads 0x0000_4000,
the base layers of release 4.0 with metal revision 0:

=================  ===============  ==================================================
Register 5 reads   Release          ``STALLS`` counts
=================  ===============  ==================================================
0x0000_4000        4.0              as release 2.2
=================  ===============  ==================================================

Both levels were floorplanned, placed and routed again, so every mask of
the slice and of the top changes. Take the new LEF abstracts of both levels
and reserve the new outline:

==========================  =========================  =========================
Outline                     Release 3.0                Release 4.0
==========================  =========================  =========================
``mxu_top`` die             143.964 x 174.420 um       189.972 x 139.860 um
``mxu_slice`` die           55.782 x 68.310 um         74.898 x 51.030 um
==========================  =========================  =========================

Every pin keeps its edge, its layer and its order along the edge, and only
the positions change (section Outline and pins). The top's pins stay in
one group at the centre of their edge, so they moved by the change of the
edge's length. The slice's 365 pins now stand two M4 tracks apart on its
short east edge. The top's supply mesh and its assumed bump array follow
the new outline.

The Liberty views of each corner changed with the new trees and wires
(their arcs, clock latencies and power), and so did the netlists, the SPEF
of each corner, the SDC of both modes and the ``.clock`` files. Budget the
unit's power with the new figures, which are those of the sustained
workload at TT in mode ``func``. The memories' part rests on their
typical-only view and on 2 mW a memory, so it is an estimate.

==================================================  ==============  ==============
Figure                                              release 3.0     release 4.0
==================================================  ==============  ==============
Workload power, one slice                           10.28 mW        10.32 mW
Workload power, unit, the four slices included      52.29 mW        52.42 mW
Setup at SS, top and flat (ps)                      +98.7, +42.8    +84.8, +45.4
Hold at FF, top and flat (ps)                       +2.4, +5.6      +7.3, +6.2
``clk``, mean arrival at the top's registers, SS,   332.1, 239.4,   316.1, 226.6,
TT and FF (ps)                                      188.3           177.0
Static drop, top                                    1.17%           1.15%
==================================================  ==============  ==============

The release 3.0 column is from run release-3.0, the release 4.0 column from
run release-4.0. The registers are clocked earlier than in release 3.0,
since the trunk from the ``clk`` pin to the H-tree's root is 15 um shorter.
Balance the ``clk`` pin in your tree to the new mean arrival (section
Clocks).

What changed for you in release 3.0
-----------------------------------

Release 3.0 is a new base release of both levels. Each backing memory's
read and write clocks now pass through a clock gate that opens only in a
cycle that accesses the port (*Vestibule-MXU specification*, section
Memory clocks), which cuts the workload power of the unit by almost half.
The function at the ports is that of release 2.3, except that ``REVISION``
(ring register 5) reads 0x0000_3000, the base layers of release 3.0 with
metal revision 0:

=================  ===============  ==================================================
Register 5 reads   Release          ``STALLS`` counts
=================  ===============  ==================================================
0x0000_3000        3.0              as release 2.2
=================  ===============  ==================================================

Budget the unit's power with the new figures. They are those of the
sustained workload at TT in mode ``func`` (run release-3.0), and the eight
memories' part rests on their typical-only view and on 2 mW a memory, so
it is an estimate. A unit that swaps tiles often draws more: back-to-back
swaps would add about 11.6 mW a slice (*Vestibule-MXU specification*,
section Memory power by swap rate), which brings a slice back to about its
release 2.3 figure.

==================================================  ==============  ==============
Workload power at TT                                release 2.3     release 3.0
==================================================  ==============  ==============
One slice                                           21.09 mW        10.28 mW
The top's own logic                                 10.81 mW        11.18 mW
Unit, the four slices included                      95.18 mW        52.29 mW
==================================================  ==============  ==============

Both levels were synthesized, placed, routed and closed again at 1.000 ns
with the floorplan, the outlines and the spare plan of release 2.3, so every
mask of the slice and of the top changes. All 367 pins of the slice's
abstract and all 778 of the top's stand at the same place, on the same layer
and with the same shape as in release 2.3, and both outlines are the same
(scripts/lef_pins.py against the tables of release 2.2, whose pins release
2.3 kept). The supply pins and the assumed bump array are those of release
2.3. The views that changed:

* the GDS of both levels.
* the netlists and the SPEF of each corner.
* the Liberty views of each corner, whose power figures changed with the
  gated memories and whose arcs and clock latencies changed with the new
  trees, the SDC of both modes, and the mean register latencies
  (``.clock`` files).
* the LEF abstracts. Their pins and outlines are unchanged, but their
  obstructions follow the new cells and wires.

The H-tree now puts a delay buffer between each slice tap and its slice
(*Vestibule-MXU clocking*, section Balancing the top against the slices),
so the registers are clocked later than in release 2.3. Balance the
``clk`` pin in your tree to the new mean arrival (section Clocks).

==================================================  ==============  ==============
Figure                                              release 2.3     release 3.0
==================================================  ==============  ==============
Setup at SS, top and flat (ps)                      +101.2, +50.0   +98.7, +42.8
Hold at FF, top and flat (ps)                       +7.7, +7.4      +2.4, +5.6
``clk``, mean arrival at the top's registers, SS,   327.8, 236.1,   332.1, 239.4,
TT and FF (ps)                                      185.9           188.3
Static drop, top                                    1.34%           1.17%
==================================================  ==============  ==============

The release 2.3 column is from run release-2.3, the release 3.0 column from
run release-3.0.

What changed for you in release 2.3
-----------------------------------

Release 2.3 is a new base release. Its function at the ports is that of
release 2.2: ``STALLS`` counts by the rule of release 2.2 (*Vestibule-MXU
interface*, section Configuration ring), and ``REVISION`` (ring register 5)
reads 0x0000_2300, the base layers of release 2.3 with metal revision 0.
Software tells the releases apart by register 5:

=================  ===============  ==================================================
Register 5 reads   Release          ``STALLS`` counts
=================  ===============  ==================================================
0                  2.1 and older    every cycle with a MAC or MUL at a queue head and
                                    none granted, waits for beats included
0x0000_2101        2.2              the cycles with a ready MAC or MUL at a queue head
                                    and none granted
0x0000_2300        2.3              as release 2.2
=================  ===============  ==================================================

The slices are those of release 2.1. The slice's layout rebuilds byte for
byte (final DEF 8977c236...), so its GDS is unchanged. The top was
synthesized, placed, routed and closed again at 1.000 ns from the sources
that now hold the change, with the floorplan, the outline and the spare
plan of release 2.1, except that the ring node has a second spare cluster
(16 clusters in all, as before). Every
mask of the top therefore changes. The 30 nets that release 2.2 rerouted
through the spares are gone, and every spare is free again. The views of
the top that changed:

* the GDS, with the top's new cells and wires around the unchanged slices.
* the netlist and the SPEF of each corner.
* the Liberty views of each corner, the SDC of both modes and the mean
  register latencies (``mxu_top_SS.clock``, ``_TT.clock``, ``_FF.clock``),
  all written from the new layout.
* the LEF abstract. Its pins equal those of release 2.2 by the pin
  comparison (all 778, run release-2.3), and the outline is the same, but its obstructions
  follow the new cells and wires and can differ in every shape
  (17,022 rectangles against 18,114).

The pins, the port budgets, the resets and the supply pins are those of
release 2.2. Balance the ``clk`` pin in your tree to the new mean arrivals
(section Clocks). The slack left at each interface is in section Port
budgets.

==================================================  ==============  ==============
Figure                                              release 2.2     release 2.3
==================================================  ==============  ==============
Setup at SS, top and flat (ps)                      +99.3, +50.0    +101.2, +50.0
Hold at FF, top and flat (ps)                       +2.5, +1.8      +7.7, +7.4
``clk``, mean arrival at the top's registers, SS,   323.4, 233.1,   327.8, 236.1,
TT and FF (ps)                                      183.9           185.9
``ring_clk``, mean arrival at its registers, SS,    160.6, 123.8,   158.3, 122.2,
TT and FF (ps)                                      103.4           102.2
Static drop, top                                    1.34%           1.34%
Workload power at TT, unit                          95.33 mW        95.18 mW
==================================================  ==============  ==============

The release 2.2 column is from run record-2.2, and its clock arrivals are
those of record-2.1, which release 2.2 kept within 0.1 ps. The release 2.3
column is from run release-2.3.

What changed for you in release 2.2
-----------------------------------

Release 2.2 is release 2.1 with one metal-only change at the top: the
``STALLS`` counter counts only the cycles in which a head that could run
is held back, and the new read-only register ``REVISION`` (ring register
5) reads 0x0000_2101. *Vestibule-MXU interface*, section Configuration
ring, gives both, and says how software tells release 2.2 from releases
up to 2.1, where register 5 reads zero and ``STALLS`` also counts the
cycles in which every head waits for its beat. The slices are those of
release 2.1, with their 2.1 views.

The change joins 13 spare cells of three clusters into the logic, in the
metal and via layers. Sign-off's frozen check against the routed top of
release 2.1 found these layers unchanged and changed (runs/release-2.2.rst):

======================================================  ==================================
Layers                                                  Release 2.2 against 2.1
======================================================  ==================================
Base layers: every cell in its place, fill and taps     unchanged
Pins (shapes, edges and order), outline                 unchanged
Clock tree: its cells, places and sinks                 unchanged
V7, M8, V8, M9 (the supply mesh and its vias)           unchanged
M1 to M7 and V1 to V6                                   changed, on the 30 rerouted nets
======================================================  ==================================

All 778 pins of the abstract stand at the same place, on the same layer
and with the same shape as in release 2.1, and the outline is the same
(scripts/lef_pins.py against release 2.1's abstract). The views that
changed:

* the GDS, the netlist and the SPEF of each corner, which hold the new
  wires and the joined spares;
* the abstract's obstructions on M1 to M7, since the rerouted nets took
  other tracks (18,918 obstruction rectangles against 18,942);
* the Liberty views and the SDC of both modes, written again from the new
  layout: the mean register latencies moved by at most 0.01 ps, so the SDC
  names another reference register for the port budgets, and the arcs
  moved by as little.

The function at the ports is otherwise that of release 2.1, and so are the
port timing, the resets, the scan chains and the supply. The top's setup at
SS (+99.3 ps), hold at FF (+2.5 ps), clock arrivals, skew, drop and power
moved by at most 0.1 ps or 0.01 mW against release 2.1 (run record-2.2,
runs/release-2.2.rst).

What changed for you in release 2.1
-----------------------------------

Release 2.1 is release 2.0 with spare cells in the base layers of both
levels, so that a later fix of the function can be made in the metal and
via layers alone. The function, the outline, the supply pins and the
assumed bump array are those of release 2.0, and all 778 pins of the top's
abstract and all 367 of the slice's stand at the same place, on the same
layer and with the same shape as in release 2.0 (scripts/lef_pins.py
against release 2.0's abstracts, built from commit 1e3ce5f in a folder of
their own, run record-2.1). What changed for you:

* The abstracts' obstructions: the cells moved around the spares, so the
  slice's abstract holds 7,582 obstruction rectangles against 7,044 and
  the top's 18,138 against 16,451. The outline and the blocked layers are
  unchanged.
* The GDS of both levels, which now holds the spares: 20 clusters of 12
  cells in each slice and 16 clusters of 15 at the top, 1,200 cells in the
  unit, each input tied low in its own cluster and each output open. They
  hold a fixed level and draw leakage and, for the 96 spare flip-flops,
  their clock pins' power.
* The timing views, built from the new layouts, and the clock arrivals,
  which moved by a few picoseconds:

=======================================================  ==============  ==============
Mean arrival at the top's registers (ps)                 release-2.0     record-2.1
=======================================================  ==============  ==============
``clk`` at SS                                            323.2           323.4
``clk`` at TT                                            234.3           233.1
``clk`` at FF                                            185.5           183.9
``ring_clk`` at SS                                       154.4           160.6
``ring_clk`` at TT                                       118.1           123.8
``ring_clk`` at FF                                       98.1            103.4
=======================================================  ==============  ==============

  The hand-off's mean register latencies from an ideal ``clk`` edge
  (``mxu_top_SS.clock``, ``_TT.clock``, ``_FF.clock``) moved from 271.39,
  203.39 and 165.19 ps to 275.65, 205.31 and 165.95 ps. The slack left at each
  interface is in section Port budgets. A later metal-only fix on this base
  changes no pin and no base layer, but its own timing views and GDS.

What changed for you in release 2.0
-----------------------------------

Release 2.0 closes ``clk`` at 1.000 ns (1 GHz) in mode ``func``, so the
same block serves the 1 GHz and the 900 MHz parts. It drops in where
release 1.2 stood. The outline and all 778 pins of the top's abstract, and
all 367 pins of the slice's, stand at the same place, on the same layer and
with the same shape as in release 1.2 (run release-2.0), and the supply
pins and the assumed bump array are unchanged. The function is that of
release 1.2. What changed for you is the timing views, the clock arrivals
and the timing of the ports at 1 GHz.

* The Liberty views of both levels are new, from the new layouts, and the
  slice's GDS is new too, because the slice was synthesized again at
  1.000 ns.
* The port delays of the specification stay in nanoseconds and do not scale
  with the period, so at 1 GHz each port keeps 111 ps less inside the
  block. The slack left inside at each interface is in section Port
  budgets. The scan ports' budgets are half the period, now 500 ps in mode
  ``func``, and the resets' bound is one period, now 1,000 ps.
* The top's registers are clocked later, because the new slice's registers
  are, and the top's tree is trimmed to them. Balance the ``clk`` pin in
  your tree to the new mean arrivals:

=======================================================  ==============  ==============
``clk``, mean arrival at the top's registers (ps)        release-1.2     release-2.0
=======================================================  ==============  ==============
SS                                                       308.1           323.2
TT                                                       223.4           234.3
FF                                                       177.1           185.5
=======================================================  ==============  ==============

The hand-off views carry them as the Liberty views' clock tree path arcs,
and the files ``mxu_top_SS.clock``, ``mxu_top_TT.clock`` and
``mxu_top_FF.clock`` give the mean register latency from the ``clk`` pin
at an ideal edge, without the port's driving cell. A layout that closes at
1.000 ns also meets 900 MHz with the same port delays, and release 1.2
(commit f997fb6) stays the release built for 900 MHz alone.

What changed for you in release 1.2
-----------------------------------

Release 1.2 is a new layout of the top with the function of release 1.1
(the ring node straps included) and the slices of release 1.0. For the
level above, only the clock arrivals inside the block changed. The outline
and every pin of the abstract stand as in release 1.1, on the same layer and
with the same shape (all 778 pins compared in run release-1.2), and the
port budgets, the supply pins and the slices' GDS are unchanged.

=======================================================  ==============  ==============
``clk``, mean arrival at the top's registers (ps)        release-1.1     release-1.2
=======================================================  ==============  ==============
SS                                                       338.2           308.1
TT                                                       245.0           223.4
FF                                                       194.0           177.1
=======================================================  ==============  ==============

The top's registers are now clocked together with the slices' registers
(*Vestibule-MXU clocking*, section Balancing the top against the slices),
so the mean arrival that the port budgets count from came 30.1 ps earlier
at SS and 16.9 ps earlier at FF. Balance the ``clk`` pin in your tree to
the new figures. The hand-off views carry them as the Liberty views' clock
tree path arcs, and the files ``mxu_top_SS.clock``, ``mxu_top_TT.clock``
and ``mxu_top_FF.clock`` give the mean register latency from the ``clk``
pin at an ideal edge, without the port's driving cell.

Outline and pins
----------------

The outline follows from the parent's region and the floorplan settings. The
values below are read from the routed top and its abstract of run
record-4.4. They are those of releases 4.0 to 4.3. Releases 1.0 to
3.0 had a die of 143.964 x 174.420 um (*Release history*, section Floorplan
of releases 1.0 to 3.0).

==========================  ===================================================
Item                        Value
==========================  ===================================================
Die                         189.972 x 139.860 um, origin at the south-west corner
Core                        187.812 x 137.700 um, 1.08 um inside each die edge
Signal pins                 776, on M5, each 0.024 x 0.192 um, at 0.096 um pitch,
                            with the four straps of release 1.1 at half that
                            pitch between ring inputs
East and west edges         no pins
Signal routing              M2 to M7
Supply mesh                 M8 and M9 over the whole outline
==========================  ===================================================

The pins of an edge are placed as the groups in ``pin_groups`` of
flow/settings/mxu_top.tcl, one group after the other from west to east and
centred on the edge. Inside a group the names are in dictionary
order and the bits in index order, so a core port runs from
``coreN_cmd_addr[0]`` to ``[31]``, then ``cmd_op``, ``cmd_ready``,
``cmd_slot``, ``cmd_tile``, ``cmd_valid``, ``rsp_load``, ``rsp_slot``,
``rsp_tile`` and ``rsp_valid``. Each pin touches the die edge, so a south pin
spans y = 0 to 0.192 um and a north pin y = 139.668 to 139.860 um. The
positions are the x coordinates of the pin centres.

=====  ==================================================  =====  ===================
Edge   Group, west to east                                 Pins   x (um)
=====  ==================================================  =====  ===================
south  ``core0_*``                                         48     75.660 to 80.172
south  ``core1_*``                                         48     80.268 to 84.780
south  ``ring_in_data[0:41]``, ``ring_in_valid``           43     84.876 to 88.908
south  ``ring_node_id[0:3]``, each 0.048 um east of         4      88.380 to 88.668
       ``ring_in_data[36:39]``
south  ``scan_in[0:31]``                                   32     89.004 to 91.980
south  ``ring_clk``, ``ring_rst_n``, ``rst_n``,            4      92.076 to 92.364
       ``scan_en``
south  ``clk``                                             1      92.460
south  ``l2_ld_core``, ``l2_ld_data[0:127]``,              132    92.556 to 105.132
       ``l2_ld_ready``, ``l2_ld_valid``
south  ``core2_*``                                         48     105.228 to 109.740
south  ``core3_*``                                         48     109.836 to 114.348
north  ``l2_st_addr``, ``l2_st_core``, ``l2_st_credit``,   293    77.388 to 105.420
       ``l2_st_data[0:255]``, ``l2_st_last``,
       ``l2_st_valid``
north  ``ring_out_data[0:41]``, ``ring_out_valid``         43     105.516 to 109.548
north  ``scan_out[0:31]``                                  32     109.644 to 112.620
=====  ==================================================  =====  ===================

Place the block with its south edge towards the cores and the L2 load
return, and its north edge towards the L2 store port. Inside the block the
slices sit as two mirrored pairs either side of a spine 35.3 um wide.
The corners below are the lower-left corners of the slices' outlines of
74.898 x 51.030 um.

==============  ===========  ===========  ===================
Instance        Place        Orientation  Lower-left corner
==============  ===========  ===========  ===================
``u_slice0``    south-west   R0           (2.160, 12.960)
``u_slice1``    south-east   MY           (112.320, 12.960)
``u_slice2``    north-west   MX           (2.160, 75.618)
``u_slice3``    north-east   R180         (112.320, 75.618)
==============  ===========  ===========  ===================

The abstract obstructs M1 to M9 where the block has shapes, and the M8 and M9
supply mesh covers the whole outline, so plan no chip signals across the
block.

What the unit needs from its neighbours
---------------------------------------

The unit gives correct results only when the cores and the L2 keep to these
rules, and its full rate only when they also meet the figures among them.

Cores
~~~~~

* Send the L2 read of a LOAD only after the unit has pulsed
  ``coreN_rsp_load`` for it. A beat that arrives before its reservation lands
  in another reserved slot, or, when the core has none waiting, is dropped
  and sets a bit of ``ERROR``.
* Take the end of a STORE from ``coreN_rsp_valid``, which is given once all
  eight rows have left the north port.
* Reset together with ``rst_n``, and drop every command and L2 read that is
  outstanding when it is asserted.
* For the full rate of 64 MACs per cycle, at least two cores must stream LOAD,
  MAC pairs into tiles that stay resident.

L2
~~

* Return the beats of each core in the order of that core's
  ``coreN_rsp_load`` pulses, with the core in ``l2_ld_core``. The unit does
  not hold back a beat outside reset, so the L2 needs no buffer for it.
* For the full rate, deliver each beat at most 12 cycles after its
  ``coreN_rsp_load`` pulse.
* Give the store port a buffer of 16 rows (``L2_STORE_CREDITS``), and pulse
  ``l2_st_credit`` for one cycle for each row that leaves the buffer. A
  credit above 16 is ignored and sets ``ERROR`` bit 4.
* For one row a cycle, return each credit at most 6 cycles after its row was
  on the north pins.
* Reset the load channel and the store buffer with ``rst_n``, dropping
  outstanding reads and rows. After the reset the unit counts 16 free
  entries again.

Clocks
------

==============  ======================  ======================  ==================================
Clock           Mode ``func``           Mode ``shift``          Pin
==============  ======================  ======================  ==================================
``clk``         1.000 ns (1 GHz)        10 ns (100 MHz)         south, x = 92.460 um, on M5
``ring_clk``    5.0 ns (200 MHz)        10 ns (100 MHz)         south, x = 92.076 um, on M5
==============  ======================  ======================  ==================================

``ring_clk`` is asynchronous to ``clk``. Both clocks are constrained with
35 ps of setup and 10 ps of hold uncertainty.

``clk`` enters 2.5 um west of the centre of the south edge (92.46 um from
the west edge). An M7 trunk takes
it up the spine to the root of an H-tree, which drives one tap beside each
slice's clock pin and the root of the top's own tree (*Vestibule-MXU
clocking*, section The H-tree). Every register is therefore clocked well
after the pin, and the port budgets count from the mean of those arrivals.
Balance the ``clk`` pin in your tree as a sink with an insertion delay equal
to the mean arrival in the first row below, so that the registers of the
cores and the L2 that exchange data with the unit are clocked together with
the unit's registers. Any difference between the two comes off the port
budgets. Treat ``ring_clk`` the same way against the other ring nodes. The
Liberty views carry these delays as clock tree path arcs on ``clk`` and
``ring_clk``.

==============================================  ==============  =====  ==============  =================
Figure (ps)                                     SS              TT     FF              Run
==============================================  ==============  =====  ==============  =================
``clk``, mean arrival at the registers          329.0           236.0  184.6           record-4.4
``clk``, port register farthest from that mean  15.0            9.4    8.2             record-4.4
``clk``, the four slice clock pins              114.1 to 114.9         61.1 to 61.9    record-4.4, flat
``clk``, earliest of the 16,192 registers       332.0                  180.0           record-4.4, flat
``clk``, latest register (insertion delay)      372.3                  212.1           record-4.4, flat
``clk``, skew over all registers                40.3                   32.1            record-4.4, flat
``clk``, the eight memory clock pins            366.5 to 374.6         196.2 to 202.8  record-4.4, flat
``ring_clk``, mean arrival at its registers     124.4           94.6   77.9            record-4.4
==============================================  ==============  =====  ==============  =================

Flat timing measures the tree at SS and FF (*Vestibule-MXU clocking*,
section Measured figures). The limits are 595 ps of insertion
delay from the pin to any register and 100 ps of skew over all ``clk``
registers.

Port budgets
------------

Each budget is an input or output delay in constraints/mxu_top.sdc, and
sign-off holds that SDC to the limits in signoff/mxu_top.limits.toml. As the
sign-off defines them (its help on timing, under port budgets), the budgets
count from the mean clock arrival at the registers. The SDC sets each delay
against the register whose clock arrival is nearest that mean, at each
corner. Mode ``shift`` keeps the functional budgets on the functional ports.

.. list-table::
   :header-rows: 1
   :widths: 38 10 26 26

   * - Interface
     - Clock
     - Input (ps)
     - Output (ps)
   * - Core ports, ``coreN_cmd_*`` in, ``coreN_cmd_ready`` and
       ``coreN_rsp_*`` out (south)
     - clk
     - 0 to 500
     - 0 to 500
   * - L2 load return, ``l2_ld_valid``, ``l2_ld_core`` and ``l2_ld_data``
       in, ``l2_ld_ready`` out (south)
     - clk
     - 0 to 560
     - 0 to 560
   * - L2 store, ``l2_st_credit`` in, the other ``l2_st_*`` out (north)
     - clk
     - 0 to 450
     - 0 to 450
   * - Ring, ``ring_in_*`` and ``ring_node_id`` in (south),
       ``ring_out_*`` out (north)
     - ring_clk
     - 0 to 2000
     - 0 to 2000
   * - Scan, ``scan_en`` and ``scan_in[0:30]`` in (south),
       ``scan_out[0:30]`` out (north)
     - clk
     - 0 to half the period, 500 in ``func`` and 5000 in ``shift``
     - the same
   * - Scan chain 31, ``scan_in[31]`` in, ``scan_out[31]`` out
     - ring_clk
     - 0 to half the period, 2500 in ``func`` and 5000 in ``shift``
     - the same
   * - Resets, ``rst_n`` and ``ring_rst_n`` (south)
     - none
     - at most 1000 from the pin to the synchronizer, no hold check
     - none

The larger figure is the longest time that the outside may take. For an
input it runs from the reference edge to the data at the pin, so it holds
your launch register's clock-to-output time and the wire. For an output it
runs from the data at the pin to the reference edge, so it holds the wire and
the setup time of your capture register. The smaller figure, 0, is the
shortest: new data must not reach an input before the reference edge, and
the path from an output to your capture register must be at least as long
as that register's hold time.

Sign-off drives each input with ``BUFx4_ASAP7_75t_R`` and loads each output
with 10 fF. Drive the inputs at least as strongly and keep each output's load
at or below 10 fF, or time the ports again with your own values.

The slack left inside the block with these budgets, in mode ``func``, is
given below. It belongs to the block's layout and can be used outside only
when you time the chip with the block's Liberty view rather than with the
budgets. Sign-off reports no slack by port, so these figures were read with
the router's timer on the final database of record-2.3 and the hand-off's
parasitics, in one session for each corner (``make port-slack``). They were
not measured again for the later releases, so they describe the layout of
record-2.3 and not that of release 4.4. Release 4.4's sign-off meets every
budget at every corner, with at least 119.2 ps of setup slack at SS and
7.4 ps of hold slack at FF over all paths of the top, the ports' paths
included (run record-4.4).

==================  ===========  ==========  ===========  ==========  ==============
Interface           Input        Input       Output       Output      Run
                    setup, SS    hold, FF    setup, SS    hold, FF
==================  ===========  ==========  ===========  ==========  ==============
Core ports          222.3        7.0         209.2        29.1        record-2.3
L2 load return      123.5        7.2         220.4        43.9        record-2.3
L2 store            257.4        30.6        264.5        27.5        record-2.3
Ring and straps     1895.2       11.1        2422.1       39.4        record-2.3
==================  ===========  ==========  ===========  ==========  ==============

The new top of release 2.3 keeps less input hold slack on the core ports
and the L2 load return (7.0 and 7.2 ps, against 18.7 and 11.9 ps in
record-2.1), since its hold repair stops where timing is met, and all four
interfaces are still met at every corner.

Release 2.0 left 210.4, 153.4, 294.2 and 1953.6 ps of input setup slack
and 17.1, 9.5, 19.2 and 16.8 ps of input hold slack on the four interfaces
in the same order, and 160.1, 181.6, 273.5 and 2514.4 ps of output setup
and 22.8, 41.9, 29.2 and 42.1 ps of output hold. The spare layout of
release 2.1 moved the cells at the ports, and the L2 load return lost
33 ps of input setup slack and the core ports' outputs 16.5 ps of hold
slack, all still met. At 1 GHz the setup slack of the ``clk`` interfaces
is about 100 ps smaller than in release 1.2 (311.1, 242.9 and 417.2 ps on
the inputs), because the period lost 111 ps and the port delays stayed. Release 1.1 padded the
``clk`` data inputs in the flow by 15 ps, because its top was clocked late
against the slices and flat timing counted the budgets from an earlier
mean arrival. Releases 1.2 and 2.0 repair hold only where timing asks for
it, so their input hold slacks are smaller than release-1.0's (23.8 to
27.3 ps) and still met at every corner, flat as well.

Resets
------

Both resets are active low. Each may be asserted asynchronously and is
released through a two-flop reset synchronizer of its own domain inside the
block, so you need not add one. Behind the synchronizer the
domain is reset synchronously through a registered reset tree, so the clock
of a domain must run while its reset is asserted. The reset pins are not
timed to a clock. The SDC bounds the wire from each pin to its synchronizer
to one core period and sets no hold check on it.

Bring the unit up in this order, which is the order that the testbench uses:

#. Assert ``rst_n`` and ``ring_rst_n`` and start ``clk`` and ``ring_clk``.
#. Hold each reset across at least one rising edge of its clock, which
   resets the whole domain. The testbench holds ``rst_n`` for at least 3
   ``clk`` cycles and ``ring_rst_n`` for at least 2 ``ring_clk`` cycles.
   Shorter pulses of one reset alone, in mid-traffic, are simulated on the
   RTL only (``make short-reset``), as are resets that fall between two
   clock edges in a cycle in which a transfer starts (``make
   reset-mid-cycle``).
#. Release ``ring_rst_n``, then ``rst_n``. The testbench releases ``rst_n``
   four ``ring_clk`` cycles after ``ring_rst_n``.
#. Wait for ``coreN_cmd_ready``. A command port opens once the ring's
   ``CTRL`` has crossed into the core domain, within 48 ``clk`` cycles of the
   release of ``rst_n``, or of ``ring_rst_n`` where that is released later,
   and stays closed while ``ring_rst_n`` is asserted.

Either reset can also be used alone. *Vestibule-MXU interface*, section
Resets, states the behaviour in full, and the table summarizes it.

==============  ================================================  ==============================================
Reset alone     What it resets                                    What the other domain sees
==============  ================================================  ==============================================
``rst_n``       the whole core domain: command buffers, queues,   The ring keeps running. Status reads return
                reservations, slots, tiles, credits, the drain    the old values until the core side sends its
                and the status counters. Every ready and every    first values after the release, then the
                valid output falls at the first ``clk`` edge      cleared ones. The command ports open again
                after ``rst_n`` falls.                            once ``CTRL`` has crossed afresh.
``ring_rst_n``  the ring node. ``CTRL`` returns to 0xF, and       The command ports keep their current enables
                flits are dropped, with ``ring_out_valid`` low,   until the new ``CTRL`` arrives. A core that
                until the release.                                ``CTRL`` had disabled is then enabled again.
==============  ================================================  ==============================================

A reset may fall at any point of its clock's cycle, also in a cycle in
which ``CTRL`` or the status starts to cross. From release 4.4 the other
domain then takes the old value or the new one, never a mix of the two
(section What changed for you in release 4.4).

The cores, the L2 load channel and the L2 store buffer share ``rst_n`` with
the unit, so they must drop their outstanding commands, reads and store rows
with it. This keeps the landing order and the credit count in step with the
L2.

Configuration ring
------------------

The unit is one node of a daisy-chained ring on ``ring_clk``. Flits of 42
bits with a valid enter at ``ring_in_*`` on the south edge and leave at
``ring_out_*`` on the north edge one ring cycle later. The ring has no
backpressure. From release 1.1 the unit answers to the node number on its
four strap inputs ``ring_node_id``, so one hardened block serves every
cluster of a ring. Release 1.0 answered to node 0 only.

Tie ``ring_node_id`` of each cluster's unit to that cluster's node number
with tie cells in the parent, or drive it from a register that changes only
while the ring domain is in reset. The straps are timed as ring inputs, with
the same 2.0 ns budget as ``ring_in_*``, so a driving register needs no
timing exception. Every node of a ring, a unit or a node of another kind,
needs a number of its own, because all nodes read the same 4-bit field, so a
ring holds at most 16 nodes. Of two nodes with one number only the first
answers, because a flit that it has carried out leaves with its done bit set
and passes the second unchanged.

=====================  ========================================================
Rule                   Value
=====================  ========================================================
Pins                   ``ring_node_id[0]`` to ``[3]``, south edge, M5, each on
                       the free track 0.048 um east of ``ring_in_data[36]`` to
                       ``[39]`` (x = 88.380, 88.476, 88.572, 88.668 um)
Input budget           0 to 2000 ps from the mean ``ring_clk`` arrival, modes
                       ``func`` and ``shift``
Steady                 from one ``ring_clk`` cycle before ``ring_rst_n`` is
                       released until two ``ring_clk`` cycles after it is
                       next asserted
First flit handled     the one sampled at the third ``ring_clk`` edge after
                       ``ring_rst_n`` rises
=====================  ========================================================

Leave no strap open: an open strap is unknown in a four-state simulation,
which makes the done bit of every flit unknown. A change of the straps
outside the rule can corrupt the flit in flight.

A unit whose ring domain is in reset drops every flit that reaches it, and
so do the two ring cycles after the release. On a ring that returns to its
master, that loses the flits and answers of every node while any one unit
is in reset, not only of those after it. Release the ring resets of a chain
together, and let the master send again after it.

A link from one unit to the next runs from the north edge of the first to the
south edge of the second. The budgets of 2.0 ns at each end do not add up for
such a link, because each unit may use up to 3.0 ns of the 5.0 ns period
inside. Time the link with the Liberty views of both units instead. The
ring slacks of release-1.0 in the section on port budgets show that the unit
uses about 0.35 ns from ``ring_clk`` to ``ring_out_*`` and about 0.9 ns from
``ring_in_*`` to its capture register at SS, setup uncertainty included. A
direct link therefore has about 3.75 ns for its wire and for the ``ring_clk``
skew between the two clusters. Hold is met on such a link at FF unless
``ring_clk`` reaches the receiving unit later than the sending one by more
than about 100 ps plus the delay of the link.

Scan
----

The unit has 32 scan chains, and bit i of ``scan_in`` and ``scan_out`` is
chain i. Chain ``4*i + j`` is chain ``j`` of ``u_slice<i>``, chains 16 to 30
hold the top's ``clk`` registers, and chain 31 holds its ``ring_clk``
registers. The lengths come from the placement logs of both levels of run
record-4.4, and the output after a flush with zeros from the scan shift
simulation of the same run. The lengths are those of releases 4.2 and 4.3.

==================================  ==========================  ==========  ======  ===============
Chains                              Registers                   Clock       Flops   ``scan_out``
                                                                                    after zeros
==================================  ==========================  ==========  ======  ===============
0 to 2, 4 to 6, 8 to 10, 12 to 14   chains 0 to 2 of a slice    clk         501     1
3, 7, 11, 15                        chain 3 of a slice          clk         499     1
16 to 29                            top                         clk         539     1
30                                  top                         clk         528     0
31                                  top                         ring_clk    161     1
==================================  ==========================  ==========  ======  ===============

That is 16,243 scan flops in all. The longest chain has 539, so a full
load takes 539 shift cycles. The ASAP7 scan flop has only an inverted
output, and each flop inverts the data that passes it, so a chain of odd
length gives out the complement of what was shifted in. The first stages of
the synchronizers and the flops of the reset synchronizers are not on any
chain. No chain crosses from one clock to another, so the chains need no
lockup latches. A chain can pass from one clock gate's branch to
another's, and sign-off times those hops with the rest.

Shift in mode ``shift``, with ``scan_en`` high and both clocks at 10 ns.
Pulse ``ring_clk`` as well as ``clk`` while shifting, because chain 31 is on
``ring_clk``. ``scan_en`` is also the test enable of all clock gates, so the
gated registers shift too. Hold ``scan_en`` low in functional operation.
Sign-off does the same by case analysis in mode ``func``.

``make scan-shift-mxu_top`` simulates the routed netlists of both levels
with one 100 MHz clock on ``clk`` and ``ring_clk`` and both resets released.
It flushes all chains with zeros and shifts a marker through each. The run has
no cell delays, so it checks the connections, lengths and polarity of the
chains but not their timing, which sign-off checks in mode ``shift``. No
capture test and no test patterns have been generated for the unit.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Their pins are the M9 straps,
which run north to south over the whole height. The M8 straps of the mesh
below them carry the same nets and join them through vias, but they are not
pins of the abstract. The analysis assumes 2 mW for each of the eight
memories, which is an estimate.

=======  =====  ======================================  ============================================
Net      Layer  Straps                                  Extent and width
=======  =====  ======================================  ============================================
``VDD``  M9     19 pins, at x = 8.68 + 10k um           y = 1.071 to 138.789 um, 1.6 um wide
                (k = 0 to 18)
``VSS``  M9     19 pins, at x = 6.08 + 10k um           y = 1.071 to 138.789 um, 1.6 um wide
                (k = 0 to 18)
``VDD``  M8     14 straps, at y = 8.68 + 10k um         across the core, 1.6 um wide, not pins
                (k = 0 to 13)
``VSS``  M8     14 straps, at y = 6.08 + 10k um         across the core, 1.6 um wide, not pins
                (k = 0 to 13)
=======  =====  ======================================  ============================================

The straps are read from the abstract and the final layout of run
record-4.4, and they are those of releases 4.0 to 4.3.

No package plan exists yet, so the static IR drop of the top was computed
with the supplies fed from an assumed bump array, set in signoff/mxu_top.toml.
The bumps lie 40 um apart for each rail, with the rails alternating along
each row. Each bump's 12 um pad feeds the two M9 straps of its rail under it,
5 um either side of its centre, at the rows of the table. Feed the M9 straps
at least as densely as this, or the drop figures below do not hold.

=======  =============================  =============================  ==============================  ======
Net      Bump centres, x (um)           Straps fed, x (um)             Feed rows, y (um)               Points
=======  =============================  =============================  ==============================  ======
``VDD``  13.68, 53.68, 93.68, 133.68,   8.68 and 18.68, 48.68 and      3.93, 9.93, 15.93, 43.93,       120
         173.68                         58.68, 88.68 and 98.68,        49.93, 55.93, 83.93, 89.93,
                                        128.68 and 138.68, 168.68      95.93, 123.93, 129.93, 135.93
                                        and 178.68
``VSS``  31.08, 71.08, 111.08, 151.08   26.08 and 36.08, 66.08 and     the same                        96
                                        76.08, 106.08 and 116.08,
                                        146.08 and 156.08
=======  =============================  =============================  ==============================  ======

The specification allows a static drop of 2% of the supply on each rail. It
is shared out as 1.5% in the top, from the feed points to the slices' supply
pins and the top's cells, and 0.5% in each slice, from its pins to its cells.
The two add along a path into a slice. The drop was analysed at TT in mode
``func`` with the power of the workload run.

============================================  ======  ======================================  ================
Part of the path                              Limit   Measured                                Run
============================================  ======  ======================================  ================
Top, feed points to slice pins and top cells  1.5%    1.24% of ``VDD`` (8.68 mV), 0.93% of    record-4.4
                                                      ``VSS`` (6.48 mV)
Slice, its pins to its cells                  0.5%    0.13%                                   record-4.4
Both, along a path into a slice               2.0%    1.37% at most, the sum of the two       record-4.4
Left to the parent, up to the feed points     0%      0.63%, with the assumed feed only       record-4.4
============================================  ======  ======================================  ================

Under the limits the block takes the whole 2% (2% less the 1.5% at the top
and the 0.5% in a slice), so nothing of it is left to the parent. The drop of
your grid and package up to the M9 straps must therefore be budgeted apart
from the 2%. The measured drops leave 0.63%, but only while the straps are
fed as assumed. They follow the workload's power, which fell by almost
half with the gated memory clocks of release 3.0 (1.34% and 0.31% in
release 2.3), and the assumed bump array, which release 4.0 laid out again
for its outline (40 um for each rail, set at the die's centre). The top's
drop was 1.15% in releases 4.0 and 4.1, 1.25% in release 4.2 and 1.24% in
release 4.3 (runs release-4.0, release-4.1, release-4.2 and record-4.3).

Hand-off views
--------------

``make handoff`` builds both levels from the checkout and writes every view
below into build/<level>/handoff/, after emptying that folder. ``make
signoff`` builds them too. The views of release 4.1 come from a checkout of
its own commit, where the ECO'd top's went to build/mxu_top_eco/handoff/. The top's flow waits for the slice's views, so
``make mxu_top-handoff`` alone also builds the slice first. Each timing view
is written in a session for its corner alone, from the level's SDC without
its ``set_driving_cell`` lines, because a driver on the clock pin would count
into each arc of the timing model. Each SDC is written in a session for its
mode alone, on the extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - View
     - Path
     - Corner and mode
     - Rests on
   * - GDS
     - build/<level>/handoff/<level>.gds
     - none
     - the final DEF merged with the kit's cell layouts (a copy of
       build/<level>/6_final.gds). The top holds the slice's GDS under each
       of its four instances. The memory ``fakeregfile_64x64`` has no layout
       and stays an empty cell, two in each slice.
   * - LEF abstract
     - build/<level>/handoff/<level>.lef
     - none
     - the routed layout. Supply pins are on M5 in the slice and on M9 in
       the top.
   * - Liberty
     - build/<level>/handoff/<level>_SS.lib, _TT.lib, _FF.lib
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), the flow's
       mode
     - extracted wires of the routed layout. The memory has a typical view
       only, which serves every corner, so paths through it are estimates.
       The top's view of each corner times the slices by their view of the
       same corner.
   * - Netlist
     - build/<level>/handoff/<level>.v
     - none
     - the final database, the same as build/<level>/6_final.v. At the top
       the slices and at the slice the memories are instances.
   * - SPEF
     - build/<level>/handoff/<level>_SS.spef, _TT.spef, _FF.spef
     - named by corner
     - one extraction with the kit's only set of extraction rules, written
       once in each corner's session. The three files hold the same values,
       except on one net of the top and fourteen of the slice, whose
       networks are written with slightly different values or nodes. Each
       net's total capacitance is the same in all three, and its total
       resistance differs by at most 0.02% (run record-4.4).
   * - SDC
     - build/<level>/handoff/<level>_func.sdc, _shift.sdc
     - ``func``, ``shift``
     - constraints/<level>.sdc read with ``SDC_MODE`` set to the mode, on
       the layout extracted at SS. Each port budget names the register
       whose clock arrival was nearest the mean, so the file needs no
       sign-off script.

Both levels' views are built from their own flows. In release 2.0 the
slice was synthesized again at 1.000 ns, so its views and GDS are new, and
the top's views time it by them. In release 2.1 both levels' layouts hold
spare cells, so every view is new again, while the pins stand as before.
In releases 4.3 and 4.4 the slice's flow builds release 4.2's layout again
byte for byte, so the slice's views are those of release 4.2 (its GDS apart
from the time stamps), and only the top's views are new. The hand-off also
writes ``<level>_SS.clock``, ``_TT.clock`` and ``_FF.clock``, each with the
mean clock latency of the level's registers at that corner (section What
changed for you in release 2.0).

The flow's mode has the functional periods and leaves ``scan_en`` free, with
its paths timed at the 10 ns shift period. The timing model of the top leaves
out the ``set_max_delay`` bounds on the crossings between ``clk`` and
``ring_clk``, which only makes its arcs tighter. For timing at the chip you
can use the block's Liberty view, or time the block flat from both netlists
with each slice's SPEF read under its instance path, as ``make flat-timing``
does with build/<level>/6_final.v and build/<level>/6_final.spef.

Known limits
------------

These items are open for the unit as a whole (*Vestibule-MXU*, section Open
items). The gaps in the hand-off views are listed in the section above.

* No package plan exists, so the top's drop rests on the assumed bump array
  described under Power. Under the limits the two levels take the whole 2%,
  and none of it is left to the parent.
* The figures of the backing memory are estimates, because
  ``fakeregfile_64x64`` has a typical-only timing view and no layout. The
  same holds for its assumed 2 mW.
* Five mutants survive sign-off's sample (run record-4.4), none of them
  observable at the pins. In the top's run, one is a constant bit in the
  drain's completion pipeline, another is one inverted clock pin of a clock
  gate in a PE, which a simulation without delays cannot tell apart, and
  the third, ``held_fill && later_quarter`` stuck at 1 in a slice, opens a
  memory's read clock gate in every cycle without a swap, which changes
  only the memories' power. In the slice's run, ``held_spill`` stuck at 1
  and a capture of ``held_out_ctx`` in every cycle change the backing store
  only where its contents are not read again.
* The protocol models run at a reduced size of two cores and three
  contexts. Starvation with four cores and the service bound of 200 cycles
  are checked by the testbench only.
* Hold buffers take 5.21% of the top's cell area and 4.33% of the slice's
  in record-4.4, against a limit of 8%. The top had 7.32% in release 4.2
  and 5.17% in release 4.3. Most of the top's sit on the paths into the
  landing register, the 32 operand slots and the command ports.
* The top's flow does not see the slice port budgets, because the slices'
  timing views show only their short paths from the pins. ``make
  slice-budgets`` checks the budgets on the routed top instead
  (*Vestibule-MXU clocking*, section Slice port budgets).
* The top's first global route overflows by 1,273 tracks, with a peak of
  108% in the spine north of the channel (run record-4.4), against 426
  tracks in release 4.3. Release 4.3 aimed at no more than release 4.0's
  122 tracks, and neither release reached it (*Vestibule-MXU
  specification*, section Outline). The router's repair clears the
  overflow, and detailed routing ends without violations.
