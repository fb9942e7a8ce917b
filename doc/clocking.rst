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
(2,939 sinks on top-r7). ``detailed_placement`` legalizes the new buffers,
and the script sets them ``FIRM`` and prints the origin of each. On top-r7
the root's centre was computed at (72.25, 87.23) um. The origins in the table
are read from the routed top of that run.

======================  ========================  ====================================================  ====================
Instance                Cell                      Placed at                                             Origin on top-r7 (um)
======================  ========================  ====================================================  ====================
``htree_root``          ``BUFx16f_ASAP7_75t_R``   the mean of the four slice clock pins, with its       (71.604, 87.210)
                                                  input on the trunk
``htree_tap_u_slice0``  ``BUFx12f_ASAP7_75t_R``   in the spine, at the height of the slice's clock      (59.292, 59.670)
                                                  pin, with its near edge ``htree_tap_gap`` from the
                                                  pin. It drives that pin alone.
``htree_tap_u_slice1``  ``BUFx12f_ASAP7_75t_R``   as ``htree_tap_u_slice0``                             (84.240, 59.940)
``htree_tap_u_slice2``  ``BUFx12f_ASAP7_75t_R``   as ``htree_tap_u_slice0``                             (59.292, 114.750)
``htree_tap_u_slice3``  ``BUFx12f_ASAP7_75t_R``   as ``htree_tap_u_slice0``                             (84.240, 115.290)
``htree_tap_top``       ``BUFx12f_ASAP7_75t_R``   1 um north of the root. It drives the top's tree.     (71.766, 88.290)
``htree_delay*``        ``BUFx2_ASAP7_75t_R``     2 um north of the root, between the fifth tap and     none on top-r7
                                                  its loads
======================  ========================  ====================================================  ====================

Routing
~~~~~~~

The script gives the trunk (net ``clk``) the layers of
``htree_trunk_layers`` and the H (net ``htree_root_out``) those of
``htree_layers``, both with ``set_net_routing -layers``. The nets from the
slice taps to the slice pins get no layers of their own and are routed within
the level's clock layers, M4 to M7. On the routed top of top-r7 the trunk is
87 um of M7 with short M6 jogs at both ends, the H is 107.6 um of M6 and M7,
and each slice tap reaches its pin with about 2 um of M4.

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
622 ps after the port (top-r1). On top-r7 the trees below the taps hold 780
buffers, 20 of them on ``ring_clk``.

The top's registers must be clocked together with the slices' registers, so
the script reads the slices' internal latency from their slow timing view.
It takes the view's shortest and longest clock tree path at the slew of a tap
output, interpolated in the view's table, and adds their mean to the mean
arrival at the four slice taps at SS. Delay buffers then go between the fifth
tap and its tree, one at a time as a trial, and each is kept only while it
brings the top's mean arrival nearer that target. On top-r7 the target was
342.0 ps and the tree alone gave 323.6 ps at SS with placement estimates,
nearer than one buffer of about 33 ps would bring it, so none was added.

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

The figures below come from the final layout of ``mxu_top`` of run top-r5
(run record *top-r5: the top on the rebuilt slice, open on drop, DRC and
levels*) with extracted parasitics. The later runs changed the power grid and
the hold margin, not the H-tree. Flat timing of top-r7 reads the four taps at 124.1 to 125.6 ps at SS (1.5 ps apart), an insertion delay
of 352.2 ps and a spread of 33.1 ps over the late arrivals of all 16,071
``clk`` registers. An arrival is the mean of the early and late arrival with 5%
derates. The slices' register figures add their internal latency from their
timing views (187 to 242 ps at SS, 101 to 130 ps at FF), so they are
estimates until flat timing of both levels confirms them.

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

The skew is the latest late arrival less the earliest early one over the
top's registers and the slices' registers, with derates and without credit
for the shared path, so it bounds the skew that timing sees. Every figure is
within its limit: 595 ps of insertion delay, 100 ps of skew and 15 ps
between the slice taps.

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
``drain_row`` and ``rst_n``, and the outputs are ``drain_data*``.

=========  ======  =========  =========  ======
Ports      Corner  Set from   Measured   Budget
=========  ======  =========  =========  ======
Inputs     SS      241.1      255.9      260
Inputs     FF      36.0       30.1       30
Outputs    SS      604.8      601.6      620
Outputs    FF      -6.1       1.2        -10
=========  ======  =========  =========  ======

The budgets were set from the first routed top (column "Set from"). The
slice was then rebuilt to them, and its internal latency grew by 26 ps, so
the top was rebuilt too. The second column is measured on that pair, and it
still lies inside every budget, though by only 4 ps at the inputs at SS and
0.1 ps at FF.

The budget rounds each figure out, so that the slice still meets it after
small changes of the top. An input's budget is its external delay, and an
output's is its output delay. The scan ports are timed only by the 10 ns
shift clock and keep 60% of the period outside.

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
