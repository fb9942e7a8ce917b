Vestibule-MXU clocking
======================

The core clock ``clk`` reaches the four slices and the top's own registers
through an H-tree, which the top's clock tree stage builds before any other
clock buffer. flow/cts.tcl sources flow/htree.tcl because
flow/settings/mxu_top.tcl names it in ``htree_script``, and it then leaves
every tree of the top to that script. The slice has no H-tree. The script
finds the slices by their clock pins, so it follows any change of the
floorplan.

The H-tree
----------

``clk`` enters near the centre of the south edge. Its port drives an M7 trunk
that runs 87 um north up the spine to the root buffer, which stands at the
centre of the four slice clock pins. The root drives one net on M6 and M7
that reaches five taps: one beside each slice clock pin, about 2 um of M4
from it, and a fifth just north of the root for the top's own tree. The
slices are mirrored about the spine and the channel, so the four arms have
equal length.

Inputs
~~~~~~

The script takes its cells, layers and spacing from these settings of
flow/settings/mxu_top.tcl. The ``cts_`` settings serve the tree builder
below the taps.

==========================  =========================================  ========================================
Setting                     Value                                      Use
==========================  =========================================  ========================================
``htree_root_buffer``       ``BUFx16f_ASAP7_75t_R``                    the root
``htree_tap_buffer``        ``BUFx12f_ASAP7_75t_R``                    the five taps
``htree_delay_buffer``      ``BUFx2_ASAP7_75t_R``                      delay buffers before the top's tree
``htree_trunk_layers``      M7                                         layers of the trunk
``htree_layers``            M6-M7                                      layers of the H
``htree_tap_gap``           1.0 um                                     from a slice clock pin to its tap
``cts_buffers``             ``BUFx8_ASAP7_75t_L``,                     buffers of the trees below the taps
                            ``BUFx12f_ASAP7_75t_L``,
                            ``BUFx16f_ASAP7_75t_L``
``cts_root_buffer``         ``BUFx16f_ASAP7_75t_L``                    root of each of those trees
``cts_max_skew``            30 ps                                      skew target of those trees
``cts_cluster_size``        20                                         sinks in a cluster of those trees
==========================  =========================================  ========================================

Everything else it finds by query:

* the ``clk`` port and its net, which becomes the trunk;
* the slice clock pins, as the pins of block instances on that net. The
  script stops with an error unless it finds four;
* the clock gates, as the instances of cells named ``ICG*``, and the nets on
  their ``GCLK`` outputs;
* the net of the ``ring_clk`` port;
* the slice's slow timing view, as the file named ``mxu_slice_*`` among the
  stage's macro Liberty files, which from the clock tree on is
  build/mxu_slice/handoff/mxu_slice_SS.lib;
* the slew at a tap output, the arrival at each tap and the mean clock
  arrival at the top's registers, from the timer with wire estimates from
  placement. The mean comes from ``mean_clock_arrival``, which the SDC makes
  available through the sign-off's script.

Before it sources the script, the stage prices clock wires at the values of
M5 (``set_wire_rc -clock -layer M5``). The platform's clock wire values are
those of the thin layers, about three times the resistance of M5.

Placement
~~~~~~~~~

The script creates the buffers below and connects them as the table says.
Every other sink of ``clk`` then moves from the trunk to the fifth tap
(2,939 sinks on release-1.0). ``detailed_placement`` legalizes the new
buffers, and the script sets them ``FIRM`` and prints the origin of each. On
release-1.0 the root's centre was computed at (72.17, 87.08) um. The origins
in the table are read from the routed top of that run.

======================  ========================  ====================================================  ==========================
Instance                Cell                      Placed at                                             Origin on release-1.0 (um)
======================  ========================  ====================================================  ==========================
``htree_root``          ``BUFx16f_ASAP7_75t_R``   the mean of the four slice clock pins, with its       (71.496, 87.210)
                                                  input on the trunk
``htree_tap_u_slice0``  ``BUFx12f_ASAP7_75t_R``   in the spine, at the height of the slice's clock      (59.130, 59.670)
                                                  pin, with its near edge ``htree_tap_gap`` from the
                                                  pin. It drives that pin alone.
``htree_tap_u_slice1``  ``BUFx12f_ASAP7_75t_R``   as ``htree_tap_u_slice0``                             (84.240, 60.210)
``htree_tap_u_slice2``  ``BUFx12f_ASAP7_75t_R``   as ``htree_tap_u_slice0``                             (59.130, 114.750)
``htree_tap_u_slice3``  ``BUFx12f_ASAP7_75t_R``   as ``htree_tap_u_slice0``                             (84.240, 114.480)
``htree_tap_top``       ``BUFx12f_ASAP7_75t_R``   1 um north of the root. It drives the top's tree.     (71.604, 88.290)
``htree_delay*``        ``BUFx2_ASAP7_75t_R``     2 um north of the root, between the fifth tap and     none on release-1.0
                                                  its loads
======================  ========================  ====================================================  ==========================

Routing
~~~~~~~

The script gives the trunk (net ``clk``) the layers of
``htree_trunk_layers`` and the H (net ``htree_root_out``) those of
``htree_layers``, both with ``set_net_routing -layers``. The nets from the
slice taps to the slice pins get no layers of their own and are routed within
the level's clock layers, M4 to M7. On the routed top of release-1.0 the
trunk is 87.2 um of M7 with short M6 jogs at both ends, the H is 106.6 um of
M6 and M7, and each slice tap reaches its pin with 1.2 to 2.2 um of M4.

The trunk, the H, the four nets from the slice taps, the root and the five
taps are then marked with ``set_dont_touch``, and so is each delay buffer
once it is kept, so that no later repair resizes or moves them. The net of
the fifth tap stays free, because the tree builder drives it.

The top's tree
--------------

The script hands the tree builder the nets below the taps in two passes, and
the H-tree stays as it is. The first pass builds a tree on the output of each
of the 60 clock gates, which the builder would otherwise leave unbuffered.
The second builds the trees of the fifth tap and of ``ring_clk``. That pass
sees the gated trees' delay and clocks the gates early, which balances gated
against free registers. Both passes use LVT buffers, which keep each level
near 30 ps at SS, because with RVT buffers the gated registers were clocked
622 ps after the port (top-r1). On release-1.0 the trees below the taps hold
861 buffers, 15 of them on ``ring_clk``.

The top's registers must be clocked together with the slices' registers, so
the script reads the slices' internal latency from their slow timing view.
It takes the view's shortest and longest clock tree path at the slew of a tap
output, interpolated in the view's table, and adds their mean to the mean
arrival at the four slice taps at SS. Delay buffers then go between the fifth
tap and its tree, one at a time as a trial, and each is kept only while it
brings the top's mean arrival nearer that target. On release-1.0 the
slices' internal latency was 162.5 to 202.3 ps at a tap slew of 14.0 ps, and
the target was 316.5 ps. The tree alone gave 328.1 ps at SS with placement
estimates, which is already later than the target, so no delay buffer was
added.

The script reports its progress in build/mxu_top/4_cts.log on lines that
begin with ``htree:``. They give the die and the root, the sinks moved, the
origin of each buffer, the gated nets and the tree buffers, the slices'
internal latency and the target, the delay buffers kept, and at both corners
the tap arrivals with their spread, the fifth tap and the top's mean arrival.
These are placement estimates. The measured figures below come from extracted
parasitics.

Rerunning the H-tree
--------------------

``make mxu_top-cts`` reruns the clock tree stage, and the H-tree with it. The
stage always starts from the placed database, build/mxu_top/3_place.odb,
because the script creates its buffers afresh, and it writes
build/mxu_top/4_cts.odb and its DEF. It reruns when the content of one of its
inputs changes, among them flow/htree.tcl, flow/cts.tcl,
flow/settings/mxu_top.tcl, constraints/mxu_top.sdc and the slice's slow
hand-off view, so a rebuilt slice moves the target with its own latency. The
stage builds the slice's hand-off views first where they are out of date.
``make mxu_top-finish`` then routes and finishes the new tree, and ``make
flat-timing`` measures it with the slices.

Measured figures
----------------

The figures below come from the routed layouts of release-1.0 with extracted
parasitics, timed flat with the netlists of both levels. ``make
flat-timing`` reports the tree at SS only, so the FF column and the mean
arrivals were read in separate sessions of the router's timer, one for each
corner, on the same netlists, parasitics and SDC. Each arrival is the late
arrival at the rising edge with the 5% derate, and the skew is the latest of
these less the earliest, over the top's and the slices' registers.

==========================================  ==============  ==============
Figure (ps)                                 SS              FF
==========================================  ==============  ==============
Root input, end of the trunk                37.0            19.7
Root output                                 94.4            46.7
Tap ``u_slice0``                            135.1           70.4
Tap ``u_slice1``                            134.9           70.3
Tap ``u_slice2``                            136.0           71.3
Tap ``u_slice3``                            135.8           71.1
Spread of the four slice taps               1.1             1.0
Fifth tap                                   131.3           66.5
Top registers of ``clk``, mean              356.4           203.5
Slice registers, mean                       330.4           175.6
Latest register, insertion delay            372.5           217.8
Skew over all ``clk`` registers             57.0            52.5
``ring_clk`` registers                      158.3 to 164.8  99.9 to 105.8
==========================================  ==============  ==============

Every figure is within its limit: 595 ps of insertion delay, 100 ps of skew
and 15 ps between the slice taps. Most of the skew is the offset between the
two groups of registers, because the top's registers are clocked 26 ps after
the slices' registers on average at SS and 28 ps at FF. The slice's own tree
came out shorter than in earlier runs (a mean latency of 192 ps at SS in the
slice's sign-off, against 204 ps in slice-r7), and the script can only delay
the top's registers, which its placement estimate already put past the
target (run record *top-r10: the top's data inputs padded for flat timing*).

The port budgets of the top count from the mean arrival that sign-off
reports for the top's registers, which *Vestibule-MXU integration notes*,
section Clocks, gives. Sign-off times the top alone with the slices' timing
views, so that mean differs from the flat means above.

Earlier layout (top-r5)
~~~~~~~~~~~~~~~~~~~~~~~

The table below is kept from the final layout of run top-r5 (run record
*top-r5: the top on the rebuilt slice, open on drop, DRC and levels*). It
does not describe the release, and its figures are defined differently. Each
arrival is the mean of the early and the late arrival with 5% derates. The
slices' register figures add their internal latency from their timing views
(187 to 242 ps at SS, 101 to 130 ps at FF), so they are estimates. The skew
is the latest late arrival less the earliest early one, without credit for
the shared path.

==========================================  =========  =========
Figure (ps)                                 SS         FF
==========================================  =========  =========
Root input, end of the trunk                30.9       16.4
Root output                                 82.1       40.9
Tap ``u_slice0``                            118.3      62.6
Tap ``u_slice1``                            118.1      62.4
Tap ``u_slice2``                            118.9      63.2
Tap ``u_slice3``                            118.7      63.0
Spread of the four slice taps               0.8        0.8
Fifth tap                                   115.7      59.1
Top registers of ``clk``, mean              316.1      181.7
Slice registers, mean (estimate)            333.2      178.5
Latest register, insertion delay            369.7      209.6
Skew over all ``clk`` registers             93.9       51.6
``ring_clk`` registers, latency             150-182    97-115
==========================================  =========  =========

Slice port budgets
------------------

The budgets of the slice's ports count from the mean clock arrival at the
slice's registers. Each one is measured on the routed top as the arrival (for
an input) or the required time (for an output) at each of the 1,456 slice
pins, less that mean, at SS for the longest paths and at FF for the shortest.
An input's figure is therefore the top launch flop's clock arrival relative
to the mean, its clock-to-output time and the wire to the pin. An output's
figure is the wire to the top's capture flop and its setup or hold, less
that flop's clock arrival.

The inputs are ``op_*``, ``swap_*``, ``drain_valid``, ``drain_bank``,
``drain_row`` and ``rst_n``, and the outputs are ``drain_data*``. The table
gives the worst figure over the four slices. ``make slice-budgets`` measured
the column "release-1.0" on the release layouts. Its reference is the mean
of the early and the late arrival at each slice's registers, which lay at
306.8 to 307.9 ps at SS and 163.2 to 164.2 ps at FF.

=========  ======  ===============  ===============  ==============
Ports      Corner  Set from top-r8  release-1.0      Budget
=========  ======  ===============  ===============  ==============
Inputs     SS      482.3            481.1            at most 560
Inputs     FF      50.9             50.6             at least 30
Outputs    SS      620.0            576.5            at most 700
Outputs    FF      -7.5             -8.2             at least -20
=========  ======  ===============  ===============  ==============

The latest input is ``op_b[61]`` of ``u_slice0``, and the earliest is
``swap_in_ctx[2]`` of ``u_slice1``. The outputs are the drain data of
``u_slice0`` at SS and of ``u_slice3`` at FF.

The budgets were widened after top-r8 (run record *top-r9: slice budgets
from the routed top*). Until then they were 30 to 260 ps for the inputs and
-10 to 620 ps for the outputs. The top sees each slice only through its
timing view, which shows the short paths from the pins to the slice's port
flops. The top's flow therefore found several hundred picoseconds of slack on
every path into a slice and did not hold these paths to the budgets. On the
layouts of top-r8 the ``op_b`` inputs of ``u_slice0`` arrived far later than
260 ps, and the drain data used the whole 620 ps (column "Set from top-r8").
The slice registers its data ports at the pins, so the budgets were set from
those figures with about 80 ps in hand on the latest times and 10 to 20 ps on
the earliest. Under the new budgets the slice's sign-off of release-1.0 still
leaves over 350 ps of setup slack on the registered inputs and 190 ps on the
drain outputs. Because the flow does not see the budgets, only ``make
slice-budgets`` checks them, after routing.

An input's budget is its external delay, and an output's is its output
delay. The scan ports are timed only by the 10 ns shift clock and keep 60%
of the period outside.

Timing margins of the flow
--------------------------

The flow repairs against margins that cover what sign-off and flat timing
see and the flow's own timer does not. Each stage's settings hold the values
(flow/settings/LEVEL.tcl), and the reasons are these.

======================================  ========  ========  ===========================================================
Margin                                  Slice     Top       Reason
======================================  ========  ========  ===========================================================
Setup, clock tree and routing           20 ps     20 ps     estimates before extraction
Hold, clock tree                        15 ps     8 ps      memories ask 50 ps of hold at their inputs (slice), flat
                                                            reference offset (top-r6, top-r7)
Hold, global routes                     15 ps     -0.5 ps   at the top, only ends that miss are padded, because a
                                                            positive margin also pads ends against crosstalk
Setup, ECO on extracted wires           10 ps     10 ps     not reached by any run so far
Hold, ECO on extracted wires, FF        10 ps     10 ps     sign-off read hold 2.4 to 4 ps below the router on the
                                                            same extraction, rerouting moves it by about 1.5 ps, and
                                                            flat timing takes 4 to 6 ps inside a block
Earliest time of the top's data         none      -15 ps    flat, the reference of the top's inputs lies 6 to 13 ps
inputs, flow only                                           earlier at FF than the top's own mean clock arrival
======================================  ========  ========  ===========================================================

The top's SDC applies the last row only in the flow's own mode, so sign-off
still holds the inputs to 0 ps. In the same mode ``scan_en`` is left free,
so that the shift paths get hold repair, and its own paths get the 10 ns
shift period, since it changes only while ``clk`` runs at that period. The
scan shift testbench asserts that condition.

The ECO stage (``make LEVEL-eco``) runs on the routed database. It extracts
the wires, repairs setup at SS and hold at FF against the margins above,
legalizes only the new and resized cells, routes their nets again, fills the
rows, extracts again and writes build/LEVEL/5_eco.odb, which the final stage
reads. When every end meets its margins it writes the routed database
unchanged. Its log (build/LEVEL/5_eco.log) gives the cells added and
resized, the nets routed again, the wire length and the slack before and
after.

The functional ECO of release 1.1 (``make mxu_top_eco-route``) starts from
the released top, whose worst hold at FF in the router's timer was 8.6 ps,
under the 10 ps margin above, and which signed off. Its timing ECO therefore
repairs only what the edit makes worse, and the new paths keep the full
margins:

==========================================  ========  ======================================================
Margin of the ring node ECO                 Value     Reason
==========================================  ========  ======================================================
Setup, every end                            10 ps     as for the top
Hold at FF, every end                       7.0 ps    the released worst, 8.6 ps, less the 1.5 ps by which
                                                      rerouting moves a path
Setup and hold through the new cells        10 ps     the full margins of the top, checked by the ECO
                                                      script itself
==========================================  ========  ======================================================

