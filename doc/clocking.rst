Vestibule-MXU clocking
======================

The core clock ``clk`` reaches the four slices and the top's own registers
through an H-tree that the clock tree stage builds before any other clock
buffer. ``make mxu_top-cts`` sources flow/htree.tcl from flow/cts.tcl, because
flow/settings/mxu_top.tcl names it in ``htree_script``. The script finds the
slices by their clock pins and the die by query, so it follows any change of
the floorplan.

The H-tree
----------

``clk`` enters at the centre of the south edge. Its port drives an M7 trunk
that runs 87 um north up the spine to the root buffer, which stands at the
centre of the four slice clock pins. The root drives one net on M6 and M7
that reaches five taps: one beside each slice clock pin, 1 to 2 um of M4
from it, and a fifth just north of the root for the top's own tree. The
slices are mirrored about the spine and the channel, so the four arms have
equal length.

==================  ======================  ==================================
Instance            Cell                    Drives
==================  ======================  ==================================
``htree_root``      BUFx16f_ASAP7_75t_R     the H (M6 and M7, 107 um routed)
``htree_tap_*``     BUFx12f_ASAP7_75t_R     the clock pin of one slice
``htree_tap_top``   BUFx12f_ASAP7_75t_R     the top's tree, 8,067 sinks
==================  ======================  ==================================

The trunk and the H get their layers from ``set_net_routing``, and the buffers
and their nets are placed, held firm and marked dont_touch before the tree
builder runs, so that no later repair resizes or moves them.

The top's tree
--------------

The tree builder works below the fifth tap alone. It first builds a tree on
the output of each of the 60 clock gates, which it would otherwise leave
unbuffered, and then the tree of the fifth tap. That second pass sees the
gated trees' delay and clocks the gates early, which balances gated against
free registers. Both passes use LVT buffers, which keep each level near 30 ps
at SS, because with RVT buffers the gated registers were clocked 650 ps after
the port. ``ring_clk`` gets its own tree of 18 buffers in the same pass.

The top's registers must be clocked together with the slices' registers, so
the script reads the slices' internal latency from their slow timing view
(the mean of its shortest and longest clock tree path at the tap's slew) and
adds it to the arrival at the slice clock pins. Delay buffers go between the
fifth tap and its tree, one at a time, while each brings the top's mean
arrival nearer that target. On the current layout the tree alone comes
within 17 ps of it at SS, nearer than one buffer of about 33 ps would, so
none are added.

Measured figures
----------------

The figures below come from the final layout of ``mxu_top`` of run top-r5
(runs/top-r5.rst) with extracted parasitics. The later runs changed the
power grid and the hold margin, not the H-tree; flat timing of top-r7 reads
the four taps at 124.1 to 125.6 ps at SS (1.5 ps apart), an insertion delay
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

Rebuilding
----------

``make mxu_top-cts`` rebuilds the H-tree and the trees below it, and prints
the tap arrivals and the top's mean arrival against its target at both
corners (lines starting ``htree:`` in build/mxu_top/4_cts.log). The slice's
views are read afresh at each run, so a rebuilt slice moves the target with
its own latency.
