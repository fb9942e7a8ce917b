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
that runs 72 um north up the spine (87 um before release 4.0's outline) to
the root buffer, which stands at the
centre of the four slice clock pins. The root drives one net on M6 and M7,
the H, that reaches a tap beside each slice clock pin, about 2 um of M4 from
it, and the root buffer of the top's own tree. The slices are mirrored about
the spine and the channel, so the four arms have equal length.

Inputs
~~~~~~

The script takes its cells, layers and spacing from these settings of
flow/settings/mxu_top.tcl. The ``cts_`` settings serve the tree builder
below the taps.

============================  =========================================  ========================================
Setting                       Value                                      Use
============================  =========================================  ========================================
``htree_root_buffer``         ``BUFx16f_ASAP7_75t_R``                    the root
``htree_tap_buffer``          ``BUFx12f_ASAP7_75t_R``                    the taps as first placed
``htree_tap_trim_cells``      ``BUFx12_ASAP7_75t_R``,                    cells tried in the four slice taps
                              ``BUFx10_ASAP7_75t_R``,
                              ``BUFx8_ASAP7_75t_R``,
                              ``BUFx12f_ASAP7_75t_L``,
                              ``BUFx16f_ASAP7_75t_L``
``htree_trim_cells``          ``BUFx12f_ASAP7_75t_L``,                   cells tried at the root of the top's
                              ``BUFx12_ASAP7_75t_L``,                    tree
                              ``BUFx10_ASAP7_75t_L``,
                              ``BUFx16f_ASAP7_75t_R``
``htree_trim_flavour``        R                                          flavour tried on the tree's upper levels
``htree_trim_levels``         3                                          levels of the top's tree that the flavour
                                                                         reaches
``htree_slice_delay_cells``   ``BUFx2_ASAP7_75t_L``,                     cells tried as a delay buffer after each
                              ``BUFx3_ASAP7_75t_L``,                     slice tap
                              ``BUFx4_ASAP7_75t_L``
``htree_delay_buffer``        ``BUFx2_ASAP7_75t_R``                      delay buffers before the top's tree
``htree_tree_ndr``            full                                       non-default rule of the ``clk`` trees
``htree_estimate_bias``       -5.2 ps at SS, -3.0 ps at FF               allowance from estimate to extraction
``htree_trunk_layers``        M7                                         layers of the trunk
``htree_layers``              M6-M7                                      layers of the H
``htree_tap_gap``             1.0 um                                     from a slice clock pin to its tap
``cts_buffers``               ``BUFx8_ASAP7_75t_L``,                     buffers of the trees below the taps
                              ``BUFx12f_ASAP7_75t_L``,
                              ``BUFx16f_ASAP7_75t_L``
``cts_root_buffer``           ``BUFx16f_ASAP7_75t_L``                    root of each of those trees
``cts_max_skew``              30 ps                                      skew target of those trees
``cts_cluster_size``          20                                         sinks in a cluster of those trees
============================  =========================================  ========================================

Everything else it finds by query:

* the ``clk`` port and its net, which becomes the trunk;
* the slice clock pins, as the pins of block instances on that net. The
  script stops with an error unless it finds four;
* the clock gates, as the instances of cells named ``ICG*``, and the nets on
  their ``GCLK`` outputs;
* the net of the ``ring_clk`` port;
* the slices' mean register latency at SS and FF, from the files
  ``mxu_slice_SS.clock`` and ``mxu_slice_FF.clock`` that the slice's
  hand-off writes beside its timing views. The script stops with an error
  if either is missing;
* the arrival at each tap and the mean clock arrival at the top's
  registers at both corners, from the timer with wire estimates from
  placement. The mean comes from ``mean_clock_arrival``, which the SDC makes
  available through the sign-off's script.

Placement
~~~~~~~~~

The script creates the buffers below and connects them as the table says.
Every other sink of ``clk`` first moves from the trunk to a fifth tap just
north of the root, which serves the tree builder as the driver of the top's
tree. Once that tree stands, the fifth tap is taken out and the tree's root
buffer joins the H. ``detailed_placement`` legalizes the new buffers, and
the script sets them ``FIRM`` and prints the origin of each. The cells in
the table are those that the trim kept on run release-2.0.

========================================  ========================  ======================================================
Instance                                  Cell                      Placed at
========================================  ========================  ======================================================
``htree_root``                            ``BUFx16f_ASAP7_75t_R``   the mean of the four slice clock pins, with its input
                                                                    on the trunk
``htree_tap_u_slice0`` to ``u_slice3``    ``BUFx12f_ASAP7_75t_R``   in the spine, at the height of the slice's clock pin,
                                                                    with its near edge ``htree_tap_gap`` from the pin.
                                                                    Each drives that pin alone.
``clkbuf_0_htree_tap_top_out``            ``BUFx16f_ASAP7_75t_R``   where the tree builder put it, 17 um south of the root.
                                                                    It is the root of the top's tree.
``htree_delay*``                          ``BUFx2_ASAP7_75t_R``     2 um north of the root, between the H and the top's
                                                                    tree, where the trim asks for them (none on
                                                                    release-2.0)
``htree_slice_delay*``                    ``BUFx4_ASAP7_75t_L``     1.08 um north of each slice tap, between the tap and
                                                                    the slice pin, where the trim asks for them (on
                                                                    release 3.0)
========================================  ========================  ======================================================

Routing
~~~~~~~

The script gives the trunk (net ``clk``) the layers of
``htree_trunk_layers`` and the H (net ``htree_root_out``) those of
``htree_layers``, both with ``set_net_routing -layers``. The H now also
reaches the root of the top's tree. The nets from the slice taps to the
slice pins get no layers of their own and are routed within the level's
clock layers, M4 to M7.

The trunk, the H, the four nets from the slice taps, the root and the four
taps are then marked with ``set_dont_touch``, and so are the root of the
top's tree, each delay buffer and the slice delay buffers with their nets
once the trim has kept them, so that no later repair resizes or moves
them.

The top's tree
--------------

The script hands the tree builder the nets below the taps in three calls,
and the H-tree stays as it is. The first builds a tree on the output of
each of the 60 clock gates, which the builder would otherwise leave
unbuffered. The second builds the tree of the fifth tap. That call sees the
gated trees' delay and clocks the gates early, which balances gated against
free registers. Both use LVT buffers, which keep each level near 30 ps at
SS, and the builder's non-default rule on every level above the registers,
which took about 5 ps off the top's registers at SS and 2 ps at FF
(top-r13). The third builds the ``ring_clk`` tree without the rule, as in
release 1.1.

Balancing the top against the slices
------------------------------------

The top's registers must be clocked together with the slices' registers at
both corners. At each corner the script takes the slices' target as the
mean arrival at the four slice taps plus the slices' mean register latency
from their hand-off, and the offset as the top's mean arrival less that
target. Each offset adds ``htree_estimate_bias``, by which the flat,
extracted offset differed from the placement estimate on an earlier run
(land-r1 since release 4.0, gate-r2 in release 3.0, spare-r3 b in releases
2.1 to 2.3). The
estimate misses part of the extracted wire and the slower edge that a weak
tap or a delay buffer gives the slice's clock pin.

In release 1.1 the top's tree hung on a fifth tap at the level of the slice
taps, and its registers came out 26 ps after the slices' at SS and 28 ps
at FF. The script could only add delay buffers, which make the top later.
The top's tree now starts at the root output, one buffer stage ahead of the
slice taps, and the script can move it either way:

* The four slice taps try the cells of ``htree_tap_trim_cells``. A weaker
  tap clocks the slices later, by up to about 10 ps at SS and 5 ps at FF,
  and an LVT tap earlier. The taps are legalized with the other cells after
  the trim, since a wider tap west of an east slice would reach the end cap
  at that slice's halo.
* The root of the top's tree tries the cells of ``htree_trim_cells``.
* The first k of the buffers on the top tree's upper levels take the
  flavour ``htree_trim_flavour``, for k from 1 to all of them: the first
  level's buffers by name, then the second level's, as far as
  ``htree_trim_levels`` reaches. Each RVT buffer delays its branch by
  about 10 ps at SS and a third of that at FF, so this knob also brings
  the two corners' offsets closer together.
* A delay buffer of a cell of ``htree_slice_delay_cells``, or none, goes
  between each slice tap and its slice pin, the same cell at all four. It
  clocks the slices later by about a whole buffer stage, 28 ps at SS and
  16 ps at FF, which the taps alone cannot.

Each of the four is tried alone from the starting point, every
combination is predicted as the sum of the four shifts, and the five best
predictions are timed. The best timed combination stays, unless the start
is better. Delay buffers then go between the H and the tree's root, one at
a time, while each lowers the worst offset. Up to release 2.0 the three
knobs were tried one after another, each from the last one's best, which
on the spare layout of release 2.1 stopped at +9.6 ps at FF, since only a
change of two knobs together centres the offsets (runs/spare-r3.rst). The
``htree:`` lines of build/mxu_top/4_cts.log give every trial.

The last two knobs came with release 3.0. Its synthesis gave the slice's
tree one buffer level fewer than before, so the slices' registers were
clocked about 30 ps earlier at SS and 17 ps earlier at FF, beyond the
taps' reach, and the top's tree of that synthesis has only three
first-level buffers. With the knobs of release 2.3 the trim kept +5.1 ps and
+17.3 ps (runs/gate-r1.rst). The delay buffer after each tap takes up the
lost stage, and the flavour over two levels, 16 buffers, brings the
corners close enough to centre (runs/gate-r2.rst, runs/gate-r3.rst).

Release 4.0's landscape slice turned the balance round. Its own tree spans
a wider array, so its registers came about 23 ps later at SS than release
3.0's, and the top's tree started 43.0 ps early at SS from the root output,
where release 3.0's started 11.0 ps late. With every buffer of two levels in
RVT the top stayed 15.6 ps early at SS (runs/land-r1.rst). The flavour now
reaches the third level (33 buffers) and the taps may take LVT, which both
move the SS offset about three times as far as the FF one. The allowance
of release 3.0 then proved 6.5 ps low at SS and 1.8 ps high at FF on the
new outline, and was measured again there. On the record layout the trim
kept BUFx16f LVT taps, a BUFx16f RVT root and 25 of the 33 buffers on RVT,
and the estimate of -3.7 ps at SS and +4.1 ps at FF came out at -3.4 and
+4.6 ps flat (runs/land-r2.rst).

The two corners cannot both be brought to zero. The top's path below the
root spans the whole top, so it holds more wire delay than the slices'
path, while the slices' path holds more buffer delay. Wire delay is the same
at both corners, and buffer delay at SS is about twice that at FF, so every
change of a cell moves the offset about twice as far at SS as at FF, and
the offsets of one layout lie about 17 ps apart. The trim centres them.
On run release-1.2 it kept BUFx10 taps, an LVT root of the top's tree and
one RVT buffer on its first level, and the flat offsets came out at
-7.9 ps at SS and +8.8 ps at FF. On run release-2.0 the slice's registers
came 12.4 ps later at SS and 4.5 ps later at FF than on release-1.2, and
the trim kept these, with flat offsets of -7.7 ps at SS and +9.2 ps at
FF::

    htree: slice registers aimed at 322.2 ps slow, 171.7 ps fast
    htree: top registers less slice registers, with the fifth tap +3.1 ps slow, +15.5 ps fast
    htree: top registers less slice registers, from the root output -20.1 ps slow, +4.2 ps fast
    htree: tree root BUFx16f_ASAP7_75t_R, -8.4 ps slow, +8.4 ps fast
    htree: 1 of 9 first level buffers R, -5.4 ps slow, +9.5 ps fast
    htree: slice taps BUFx12f_ASAP7_75t_R, tree root BUFx16f_ASAP7_75t_R, 0 of 9 first level buffers R, -8.4 ps slow, +8.4 ps fast
    htree: 0 delay buffers, -8.4 ps slow, +8.4 ps fast

The allowance ``htree_estimate_bias`` was measured again on run speed-r2,
the first top on the 1 GHz slice, where the flat offsets came out 1.6 ps
(SS) and 0.8 ps (FF) above the estimate made with the allowance of top-r14.
On release-2.0 the estimate was still 0.7 ps low at SS and 0.8 ps low at
FF, since the trim kept other cells. On the spare layout of release 2.1 it
was measured twice more (runs/spare-r3.rst), and it moves by one or two
picoseconds with the taps that the trim keeps, since a weaker tap gives the
slice clock pins slower edges than the placement estimate sees.

The estimate allowance holds only for layouts close to the one it was
measured on. The top's target check therefore judges the flat, extracted
offset of every routed top against ±10 ps at SS and FF
(``make check-targets-mxu_top``), and a miss fails it. A slice rebuilt with
a tree that differs by more than the trim can take up is seen there.

The common clock path under OCV
-------------------------------

Under 5% OCV a path between two registers earns back the derate on the part
of the clock path that both share. Paths between the top and the slices
share the trunk and the root up to the root's output, in release 1.1 as now,
because the fifth tap was itself a load of the H. Their credit is 0.10 x
93.9/1.05 = 8.9 ps at SS and 4.4 ps at FF in release 1.1, with the root
output at 93.9 and 46.5 ps (flat, late arrivals), and 8.5 and 4.2 ps in
release 1.2. The root output now comes 5.1 ps earlier at SS, because the H
lost the fifth tap's input and the weaker taps load it less, and the credit
falls with it by 0.4 ps at SS and 0.2 ps at FF. Paths inside the top lost
the credit of the fifth tap, 3.5 ps at SS and 1.9 ps at FF, but they lost
that stage's pessimism with it, so their slack is unchanged by it. Nothing
else in the change shortens a shared path, and the change is worth its
small cost because it takes 34 ps at SS and 19 ps at FF off the offset that
release 1.1 paid for in hold buffers.

Rerunning the H-tree
--------------------

``make mxu_top-cts`` reruns the clock tree stage, and the H-tree with it. The
stage always starts from the placed database, build/mxu_top/3_place.odb,
because the script creates its buffers afresh, and it writes
build/mxu_top/4_cts.odb and its DEF. It reruns when the content of one of its
inputs changes, among them flow/htree.tcl, flow/cts.tcl,
flow/settings/mxu_top.tcl, constraints/mxu_top.sdc, the slice's hand-off
views and its latency files, so a rebuilt slice moves the target with its
own latency. The stage builds the slice's hand-off first where it is out of
date. ``make mxu_top-finish`` then routes and finishes the new tree, ``make
flat-timing`` measures it with the slices, and ``make check-targets-mxu_top``
judges the offset.

Measured figures
----------------

The figures below come from the routed layouts with extracted parasitics,
timed flat with the netlists of both levels by ``make flat-timing``, which
measures the tree at SS and FF. Each arrival is the late arrival at the
rising edge with the 5% derate, and the skew is the latest of these less
the earliest, over the top's and the slices' registers. The release 2.3
columns are from run release-2.3, the release 3.0 columns from run
record-3.0 and the release 4.0 columns from run record-4.0, each of whose
final layouts its release run built again. The figures of releases 1.2 to
2.1 stand in their run records.

========================================  ================  ================  ================  ==============  ==============  ==============
Figure (ps)                               2.3 SS            3.0 SS            4.0 SS            2.3 FF          3.0 FF          4.0 FF
========================================  ================  ================  ================  ==============  ==============  ==============
Root output                               96.2              88.2              82.4              47.4            44.0            40.2
Slice clock pins                          141.0 to 141.3    169.3 to 170.5    118.5 to 119.2    73.7 to 74.0    90.9 to 92.1    63.8 to 64.6
Top registers of ``clk``, mean            345.5             347.4             338.5             194.1           196.2           188.2
Slice registers, mean                     353.1             354.0             341.9             187.0           188.8           183.7
Offset, top less slices                   -7.7              -6.6              -3.4              +7.1            +7.4            +4.6
Earliest register                         335.2             329.7             320.1             179.7           179.1           173.5
Latest register, insertion delay          367.4             370.1             356.6             207.3           208.8           199.2
Skew over all ``clk`` registers           32.2              40.4              36.5              27.6            29.7            25.7
Memory clock pins                         371.4 to 374.9    355.3 to 356.7    348.0 to 357.7    194.5 to 198    190.5 to 192    190.5 to 198.3
========================================  ================  ================  ================  ==============  ==============  ==============

In release 3.0 the slice clock pins are driven by the delay buffers after
the taps, so they come about 30 ps later at SS than in release 2.3, while
the slice's own tree is about as much shorter, and the slice registers'
mean stays within two picoseconds. The memory clock pins now come out of
their gates with the slice's registers, where a buffer of their own put
them about 20 ps after the registers in release 2.3. In release 4.0 the
slice taps are LVT with no delay buffer after them, so the slice clock pins
come about 50 ps earlier at SS than in release 3.0, while the landscape
slice's own tree is about as much longer. The shorter trunk brings the root
output 5.8 ps earlier at SS, and the insertion delay falls by 13.5 ps.

Every figure is within its limit: 595 ps of insertion delay, 100 ps of skew
and 15 ps between the slice taps. In release 2.0 the slice taps are
stronger (BUFx12f against BUFx10) and reach the slice pins about 5 ps
earlier at SS, and the slice's own tree is about 20 ps longer at SS, so
every register is clocked later. In release 2.1 the joint trim keeps
BUFx12 RVT taps, which reach the slice pins about 5 ps later than 2.0's
BUFx12f at SS, and puts seven of the eight buffers of the top tree's first
level in RVT. The branches of the top's tree then differ in flavour, and
the skew at SS rose from 30.6 to 44.2 ps, from an operand slot register
of the top at 319.7 ps to a slice register at 363.9 ps. On release 2.3 the
trim chose BUFx10 RVT taps, a BUFx16f RVT root and all seven first-level
buffers on RVT, so the top's branches share one flavour again, and the skew
at SS fell to 32.2 ps, from a command queue register at 335.2 ps to a slice
register at 367.4 ps. On release 3.0 the trim chose BUFx8 RVT taps with a
BUFx4 LVT delay buffer after each, a BUFx16f RVT root and 8 of the 16
buffers of the top tree's two upper levels on RVT, so the top's branches
differ in flavour again and the skew at SS rose to 40.4 ps, from an operand
slot register at 329.7 ps to a slice register at 370.1 ps. On release 4.0
it chose BUFx16f LVT taps, no delay buffer, a BUFx16f RVT root and 25 of
the 33 buffers of three upper levels on RVT, and the skew at SS is 36.5 ps,
from an operand slot register at 320.1 ps to a command queue register at
356.6 ps.

The port budgets of the top count from the mean arrival that sign-off
reports for the top's registers, which *Vestibule-MXU integration notes*,
section Clocks, gives. Sign-off times the top alone with the slices' timing
views, so that mean differs from the flat means above.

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
the columns on the release layouts. Its reference is the mean of the early
and the late arrival at each slice's registers, which lay at 308.4 to 308.8
ps at SS and 164.3 to 164.6 ps at FF on release-1.2, and at 321.5 to 322.2
ps and 170.8 to 171.5 ps on release-2.0.

=========  ======  ===============  ===============  ===============  ===============  ===============  ==============
Ports      Corner  Set from top-r8  release-1.1      release-1.2      release-2.0      release-2.3      Budget
=========  ======  ===============  ===============  ===============  ===============  ===============  ==============
Inputs     SS      482.3            481.1            304.6            444.0            433.9            at most 560
Inputs     FF      50.9             50.7             32.1             35.3             34.5             at least 30
Outputs    SS      620.0            576.6            564.7            512.6            545.3            at most 700
Outputs    FF      -7.5             -8.2             10.8             3.6              7.8              at least -20
=========  ======  ===============  ===============  ===============  ===============  ===============  ==============

On release-2.0 the latest input is ``op_b[41]`` of ``u_slice0`` and the
earliest ``op_mul`` of ``u_slice1``. The outputs are the drain data of
``u_slice1`` at SS and of ``u_slice3`` at FF. The latest input came 139 ps
later than on release-1.2 and keeps 116 ps within its budget. The top's flow
does not hold these wires to the budgets (see below), so such a figure moves
from layout to layout, and ``make slice-budgets`` judges it on every routed
top. The earliest input keeps 5.3 ps.

On release-1.2 the latest input is ``op_b[23]`` of ``u_slice0`` and the
earliest ``swap_out_ctx[2]`` of ``u_slice0``. The outputs are the drain data
of ``u_slice1`` at SS and of ``u_slice3`` at FF. The top's registers now
launch 19 ps earlier against the slices at FF than in release 1.1, so the
earliest input came 18.6 ps nearer its budget and keeps 2.1 ps. That is why
the offset at FF had to stay above about +6.6 ps on that layout (*Vestibule-MXU
design review*, D6), and why the trim left it at +8.8 ps rather than nearer
zero. The latest inputs and the drain data gained in turn.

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

The tree at 1 GHz
-----------------

Release 2.0 keeps the structure of release 1.2's tree, its script and its
targets, and the script trims it again against the slice that the 1 GHz
synthesis gives. None of the clock figures depends on the period, so the
budgets for 1 GHz are those of release 1.2's tree:

===================================  ==============  ======================  ==========================
Figure                               Limit           Release 1.2, flat       Room at 1.000 ns
===================================  ==============  ======================  ==========================
Insertion delay at SS                595 ps          344.1 ps                250.9 ps
Skew over all ``clk`` registers      100 ps          36.6 ps SS, 29.4 ps FF  63.4 ps
Slice taps apart                     15 ps           0.2 ps                  14.8 ps
Offset, top less slices              ±10 ps          -7.9 ps SS, +8.8 ps FF  2.1 ps SS, 1.2 ps FF
Slice inputs, earliest at FF         at least 30 ps  32.1 ps                 2.1 ps
Offset at FF for that input          at least +6.6   +8.8 ps                 2.2 ps
Flat hold at FF                      at least 0      +2.5 ps                 2.5 ps
Hold buffers, slice and top          under 8%        2.89%, 5.94%            5.1 and 2.1 points
===================================  ==============  ======================  ==========================

The slice port budgets above stay in picoseconds, because the outside part
of each path is the top's flop and wire, not a share of the period. The
period comes off the part inside the slice, which is the wire from the pin
to the port flop for an input (405 ps left of 1,000 ps after the 560 ps
budget and 35 ps of uncertainty) and the flop's clock-to-output and the wire
to the pin for an output (265 ps left after the 700 ps budget). The scan
ports are not among the port delays that the specification fixes. Their
budgets are the project's own and are taken as a share of the period in
mode ``func``, 60% at the slice and half at the top (600 and 500 ps), and
as the same share of the 10 ns period in mode ``shift``.

The tightest figures are on the hold side, and none of them depends on the
period. A faster slice synthesis changes the slice's register latency, so
the H-tree script retrims the top's tree against the new hand-off. From
release 1.1 to release 1.2 the earliest slice input moved 0.97 ps for each
picosecond of the offset at FF, so on release 1.2's layout the offset must
stay above +6.6 ps to keep that input at 30 ps, and below +10 ps. The trim
does not see the input, so ``make slice-budgets`` judges it on every routed
top. A cell that the 1 GHz work makes faster on a path from the top
into a slice makes that input earlier at FF. The SLVT step, if one is
needed, therefore leaves alone every cell whose hold slack at FF is under
the flow's hold margin.

Timing margins of the flow
--------------------------

The flow repairs against margins that cover what sign-off and flat timing
see and the flow's own timer does not. Each stage's settings hold the values
(flow/settings/LEVEL.tcl). The top's margins were derived again for release
1.2 from the new tree, and the reasons are these.

======================================  ========  ========  ===========================================================
Margin                                  Slice     Top       Reason
======================================  ========  ========  ===========================================================
Setup, clock tree and routing           20 ps     20 ps     estimates before extraction
Hold, clock tree                        15 ps     5 ps      memories ask 50 ps of hold at their inputs (slice), flat
                                                            reference of the top's inputs (top)
Hold, global routes                     15 ps     -0.5 ps   at the top, only ends that miss are padded, because a
                                                            positive margin also pads ends against crosstalk
Setup, ECO on extracted wires           12 ps     10 ps     the PE loop reads 7.6 ps worse flat than alone (slice,
                                                            release 1.2), with 2.4 ps to sign-off and 1.5 ps for
                                                            rerouting; not reached by any run so far (top)
Hold, ECO on extracted wires, FF        10 ps     9 ps      sign-off reads hold up to 2.4 ps below the router on the
                                                            same extraction, rerouting moves it by about 1.5 ps, flat
                                                            timing takes 4 to 6 ps inside a block (slice) and moves
                                                            the reference of the top's inputs (top)
======================================  ========  ========  ===========================================================

The flat reference of the top's inputs is the mean clock arrival over all
16,071 ``clk`` registers, 8,004 of them in the slices, while the top's own
flow and sign-off count the port budgets from the top's 8,067 registers
alone. With the top's registers clocked an offset d after the slices', the
flat reference lies 8,004/16,071 x d before the top's, which is 5.0 ps at
the ±10 ps that the target check allows and 4.4 ps at FF on release-1.2
(+8.8 ps). A top input that meets hold in the flow by that much meets it
flat. The top's hold margin at the tree is therefore 5 ps, and the ECO's is
2.4 + 1.5 + 5.0 = 8.9 ps, rounded to 9 ps. Release 1.2 took 4.4 ps for
the first term and ran its ECO at 8 ps, which covered only offsets up to
+8.2 ps. Release 1.1 held 8 and 10 ps
here, and padded the data inputs by 15 ps in the flow's mode, because its
top was clocked 26 to 28 ps late and the flat reference lay 6 to 13 ps
early. On release-1.2 the worst flat hold is 2.5 ps at FF, on
``l2_ld_data[4]`` into the landing flops, and the top's hold buffers take
5.94% of the cell area against 7.56%.

In the flow's own mode of the top's SDC ``scan_en`` is left free, so that
the shift paths get hold repair, and its own paths get the 10 ns shift
period, since it changes only while ``clk`` runs at that period. The scan
shift testbench asserts that condition.

The ECO stage (``make LEVEL-eco``) runs on the routed database. It extracts
the wires, repairs setup at SS and hold at FF against the margins above,
legalizes only the new and resized cells, routes their nets again, fills the
rows, extracts again and writes build/LEVEL/5_eco.odb, which the final stage
reads. When every end meets its margins it writes the routed database
unchanged. Its log (build/LEVEL/5_eco.log) gives the cells added and
resized, the nets routed again, the wire length and the slack before and
after.
