spare-r1: first spare placements and the first full flow with spares
======================================================================

The spare step of the placement stage was run at commits e121c0d and
24b55c2 and the working trees between them, with release 2.0's sources
otherwise unchanged. These runs decided the placement method, the order of
the step within the stage, and the net names.

Placement trials
~~~~~~~~~~~~~~~~

The first step added clusters one at a time, each in the middle of the
unserved cells around the cell farthest out of reach. At the plan's first
slice distance of 9 um it needed 46 clusters of 11 cells (5.2% of the
slice's synthesized cells), where a tiling of the slice's 2,580 um2 needs
about 16. A diamond lattice at a pitch just under the distance, with the
farthest-cell step only for what the lattice leaves, needed 36, and 19 at
13 um. The lattice is tried in nine phases since then, whose counts differ
by up to four clusters. The distances came from the review of the plan (S1 in the
design review), not from these counts. Slice clusters at each distance,
with the final mix of 12 cells:

========  ========  ===========  ==============================
Distance  Clusters  Spare cells  Share of the synthesized cells
========  ========  ===========  ==============================
9 um      35        420          4.3%
10 um     27        324          3.3%
12 um     20        240          2.5%
========  ========  ===========  ==============================

At the top the first step stopped twice::

    Error: stage.tcl, 6 spares: no free place within reach of rebuffer5153 at (1.32, 82.94)
    Error: stage.tcl, 6 spares: no free place within reach of _18784_ at (117.85, 81.04)

The first cell lay in the 1.08 um strip between the slices' west edges and
the core edge, outside the channel as the step then drew it, so it got the
spine's distance. The channel now runs out to the halos at both its ends.
The second cell stood inside a slice's halo, where global placement had
left it before legalization. The spares are now placed after the first
legalization, so that the step sees where every cell stays, and are
legalized in turn.

The first spare clusters also came out of the legalizer up to 2.7 um tall,
where the check first asked for 2 um, and one TIELO moved into the H-tree's
keep-out. A full cluster may now span 3 um, the distance keeps 1.5 um for
it, and the free centres keep a micron from the channels and the H-tree's
path, which are no blockages.

First full flow
~~~~~~~~~~~~~~~

Commit e121c0d (DFFHQNx1 spare flops, no delay buffer, distances 13, 30
and 69 um) went through both levels to GDS, without sign-off. The top's
tree and repair came out as on release 2.0, and the tie nets, marked
don't-touch, stayed on one tie cell each::

    [WARNING RSZ-9918] 16 constant output(s), such as spare_c01_tie_lo/L, hold too many pins or too much wire and were left so.
    hold buffers: 4355 cells, 337.6 um2, 6.57% of cell area 5140.4 um2
    cts: slow setup 82.1 ps (TNS 0.0 ps), hold 28.3 ps
    cts: fast setup 266.0 ps (TNS 0.0 ps), hold 6.9 ps
    eco: before, setup 62.5 ps at SS, hold 4.1 ps, 275452.5 um of wire
    eco: after, setup 62.5 ps at SS, hold 9.1 ps, 275505.4 um of wire (+52.9 um)

The slice's ECO found nothing to repair (setup 42.1 ps, hold 13.9 ps at
the router's extraction).

First sign-off
~~~~~~~~~~~~~~

The first ``make signoff`` (commit 24b55c2) stopped in the slice's
sign-off. Each cluster's tie net had the name of its TIELO instance
(``spare_c01_tie_lo``), which a Verilog netlist cannot hold::

    ERROR rtl          yosys exited with 1: ... ERROR: Cannot add cell `\spare_c01_tie_lo' because a signal with the same name was already created
    FAIL  parasitics   fail SS: 20 of 12320 loaded nets have no or partial parasitics (unrouted or open?): spare_c01_tie_lo, ...

gatesim, equiv, rtl, structure, crossings, power and ir stopped on the
same netlist, and the parasitics of the 20 tie nets could not be matched,
though the nets were routed. The run was stopped there, and the tie nets
are named ``spare_cNN_low`` since. The placement, the ``placement``,
``grid``, ``design``, ``lvs``, ``slack`` and ``electrical`` checks of that
run passed.
