release-4.0: the release run of release 4.0
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
ec27086 beside the locked limits and testbench, with an empty build folder,
on eight threads. It built both levels from their sources and passed all
36 steps in 2,660 s, with the locked limits and testbench compared
and the record of run record-4.0 checked::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  mxu_top: order along the edges, 0 of 2 edges differ
    PASS  mxu_top: positions against the plan, 0 of 776 pins off
    PASS  the check caught the swapped pair
    PASS  the check caught the die's width
    PASS  the check caught the die's height
    PASS  clock_offset_ps: top registers less slice registers -3.4 ps at SS, +4.6 ps at FF, flat (limit 10 ps either way)
    grant: least setup slack through a ready term 154.2 ps (slow)
    signoff: 2660 s in all
    36 passed, 0 failed

The top's area goal and both power goals are met: 26,569.5 um2 (at most
26,600), 10.32 mW for the slice (at most 11.0 mW) and 52.42 mW for the unit
(at most 56.0 mW). The floorplan check holds the die to 189.97 um wide (at
most 190) and 139.86 um tall (at most 140), and failed on a die grown past
each limit. The final DEF files are byte for byte those of the
record run::

    ca39b8b2de09f098042fc29684c4da9f1a1559dacd2fb001cc2c8198cee864ee  build/mxu_slice/6_final.def
    7f9132cd2d0f2a0138dd8d70f9c9f503c6e20e2c0c1c8291132de28cc217328a  build/mxu_top/6_final.def

Every own check passed and failed on its bad input as it must, among them
the new pin comparison (a swapped pair and a pin off its edge) and the two
outline cases. signoff/pending holds one row of the project's own, the
mutant survivor of release 3.0 (section What was not run). CI passed 13 of 13 steps on a clean clone of the same commit with an empty
HOME in 713 s, beside this run (run ci-4.0). An earlier CI run beside the
record run (ci-4.0a, commit 6035476) stopped in the top's outline bad
cases, which called a database function that the checker's OpenROAD does
not have. Commit cb6d824 fixed the test case.

The design
----------

Release 4.0 is release 3.0 in a landscape outline for a parent region of at
most 190 x 140 um, beside the cluster's L2 banks. The function, the cycle
latencies, the ports and their edges, the clocks and every target are
those of release 3.0, and the RTL differs only in ``REVISION``, which reads
0x0000_4000. The model's value changed in the same way::

    -  localparam logic [7:0] BASE_RELEASE = 8'h30;
    +  localparam logic [7:0] BASE_RELEASE = 8'h40;
    -  localparam logic [31:0] REVISION = 32'h0000_3000;
    +  localparam logic [31:0] REVISION = 32'h0000_4000;

The floorplan was derived again from the outline and the data flow
(*Vestibule-MXU specification*, sections Pins, Floorplan and Clocks) and
reviewed before the first layout run (*Vestibule-MXU design review*,
section Release 4.0, rows L1 to L8). The slice keeps its area and 54%, as
a core of 1,347 sites by 181 rows, with its memories side by side against
the core's north edge and an 8.64 um routing channel between them. The top's
core is the largest inside the region, and the spine, bands and channel
follow from it. The floorplan scripts take only the outline from the
settings and find the slices, memories, pins and clock pins by query.

Release 3.0 against release 4.0
-------------------------------

=============================================  ======================  ======================
Figure                                         Release 3.0             Release 4.0
=============================================  ======================  ======================
Slice outline (um, um2)                        55.78 x 68.31, 3,810.5  74.90 x 51.03, 3,822.0
Top outline (um, um2)                          143.96 x 174.42,        189.97 x 139.86,
                                               25,110.2                26,569.5
Spine width (um)                               28.46                   35.26
First global route overflow, slice (tracks)    53 (1 after repair)     1,942 (4 after repair)
First global route overflow, top (tracks)      4,774 (1 after repair)  122 (0 after repair)
Setup at SS: slice, top, flat (ps)             47.6, 98.7, 42.8        50.3, 84.8, 45.4
Hold at FF: slice, top, flat (ps)              14.0, 2.4, 5.6          11.4, 7.3, 6.2
Offset of the top's registers, SS and FF (ps)  -6.6, +7.4              -3.4, +4.6
Skew, flat, SS and FF (ps)                     40.4, 29.7              36.5, 25.7
Insertion delay, flat at SS (ps)               370.1                   356.6
Spread of the four taps (ps)                   1.2                     0.7
Hold buffers, slice and top                    3.84%, 6.75%            4.58%, 6.86%
Static drop, slice and top                     0.12%, 1.17%            0.16%, 1.15%
Workload power at TT: slice, unit (mW)         10.28, 52.29            10.32, 52.42
Synthesized cells, slice and top               9,785, 17,834           9,785, 17,652
Cell area, slice and top (um2)                 1,777.1, 5,307.6        1,790.2, 5,281.9
Spare cells, slice and top                     264 (22), 270 (18)      264 (22), 240 (16)
=============================================  ======================  ======================

The release 3.0 column is from runs record-3.0 and release-3.0, the 4.0
column from run record-4.0, whose layouts this run built again. Setup,
hold and power are sign-off's, offset, skew, insertion, taps, hold buffers
and spares the project's checks, the overflow the router's.

The slice's first global route is more crowded than release 3.0's. Its most
crowded place is over the second memory's north end, where wires pass
between the memory row and the die's edge (122%), and the repair left 4
tracks, which detailed routing cleared. The top's most crowded place is the
spine just north of the channel (104%), where the plan expected it, and
its first route overflowed about a fortieth of release 3.0's, in a spine
6.8 um wider. The slices' ports now lie closer to the top's launch and
merge flops: the latest slice input arrives at 352.4 ps (412.9 ps in
release 3.0) of the 560 ps budget, and the drain rows leave the south slices
at 393.7 ps (476.0 ps) of 700 ps. The earliest slice input at FF is 30.2
ps against the 30 ps budget (``swap_valid`` of ``u_slice1``), 1.3 ps closer
than in release 3.0.

Clock tree
----------

In the landscape slice the registers are clocked about 23 ps later at SS,
since the slice's tree spans a wider array, so the top's registers started
early where release 3.0's started late. The joint trim now reaches the
third level of the top's tree and may give the slice taps LVT, and its
allowance for the placement estimate was measured again on the first
routed top (land-r1)::

    htree: slice taps BUFx16f_ASAP7_75t_L, tree root BUFx16f_ASAP7_75t_R, 25 of 33 upper level buffers R, slice delay none, -3.7 ps slow, +4.1 ps fast
    PASS  clock_offset_ps: top registers less slice registers -3.4 ps at SS, +4.6 ps at FF, flat (limit 10 ps either way)
    PASS  clock_tap_spread_ps: spread 0.7 ps over htree_tap_u_slice0 118.8 ps, htree_tap_u_slice1 118.9 ps, htree_tap_u_slice2 118.6 ps, htree_tap_u_slice3 118.2 ps (limit 15 ps)

The estimate came within 0.3 ps at SS and 0.5 ps at FF. The trunk is about
72 um, against 87 um, and the insertion delay fell by 13.5 ps.

The top's hold at FF
--------------------

The top's hold at FF is +7.3 ps in both modes (+2.4 ps in release 3.0).
The ten worst hold ends of sign-off's timing at FF in mode ``func`` are
scan inputs of operand slot flops, fed by their chain neighbours, and the L2
landing registers:

======  ============================================================  ==============================================
Slack   End                                                           Start
======  ============================================================  ==============================================
7.3 ps  ``u_slots.g_core[3].g_slot[0].slot_value[65]/SI``              ``u_slots.g_core[3].g_slot[3].slot_value[65]``
7.4 ps  ``u_slots.g_core[2].g_slot[7].slot_value[2]/SI``               ``u_slots.g_core[2].g_slot[4].slot_value[2]``
7.5 ps  ``u_landing.beat_data_q[111]/D``                              ``l2_ld_data[111]``
7.5 ps  ``u_slots.g_core[1].g_slot[7].slot_value[77]/SI``              ``u_slots.g_core[0].g_slot[3].slot_value[70]``
7.6 ps  ``u_landing.beat_data_q[66]/D``                               ``l2_ld_data[66]``
7.6 ps  ``u_slots.g_core[2].g_slot[0].slot_value[17]/SI``              ``u_slots.g_core[3].g_slot[6].slot_value[17]``
7.6 ps  ``u_slots.g_core[2].g_slot[0].slot_value[42]/SI``              ``u_slots.g_core[2].g_slot[2].slot_value[46]``
7.7 ps  ``u_landing.beat_data_q[76]/D``                               ``l2_ld_data[76]``
7.7 ps  ``u_slots.g_core[1].g_slot[3].slot_value[77]/SI``              ``u_drain.tag_addr[2][13]``
7.7 ps  ``u_slots.g_core[2].g_slot[0].slot_value[55]/SI``              ``u_slots.g_core[2].g_slot[3].slot_value[51]``
======  ============================================================  ==============================================

The names leave out the ``$_DFF_P_`` suffix of the flops. Hold repair ran
with a margin of 5 ps after the clock tree, -0.5 ps on the global routes
(so that ends that meet hold get no padding), and 9 ps in the timing ECO
on the routed layout, read on extracted wires. Release 3.0's worst path,
from ``scan_in[31]`` into the ring node's output flop
``u_ring.u_node.ring_out_data[36]``, is at +8.6 ps.

That path is timed in mode ``func`` although ``scan_en`` is held low there
by case analysis. The scan flop (SDFHx1) has a setup and a hold check from
``SI`` to ``CLK`` with no condition, beside the pairs conditioned on ``SE``
(``when`` D and SE, and not D and SE). Case analysis removes only the
conditioned pairs, so the unconditioned ones still time ``SI``, and sign-off
gives the scan ports their budget in both modes (half the period of their
clock). The chain's input enters at the south edge and meets the first
ring flop after a short wire, so its hold rests on the port's input delay
and the repair.

Tried and not kept
------------------

* The plan's first memory row stood at the middle of the slice core with a
  6.48 um channel. Its review showed that the passage under the second
  memory (9.7 um) would carry the first memory's read and write data at
  62% of its tracks (row L1), so the row moved against the north edge and
  the channel widened to 8.64 um before any layout run.
* The joint trim over two levels of the top's tree left the top 15.6 ps
  early at SS in land-r1's estimate, and that layout was not routed.
* The estimate's allowance of release 3.0 (-11.7 and -4.8 ps) put land-r1
  at +1.4 and +7.0 ps flat. The allowance measured there (-5.2 and -3.0
  ps) was kept.
* The first try of land-r2 stopped in placement, because the trim's wider
  LVT taps overlapped the end caps at the east slices' halos. The H-tree
  script now legalizes the taps after the trim.
* The spare limit of 24 clusters stopped land-r1's slice on a lattice
  phase of 25. It now applies to the phase that is kept (22).

What was not run
----------------

* The pin access of the memories was checked with the router's analysis,
  which does not see the neighbouring memory. The channel and the passage
  were judged by global route and detailed routing, not by a check of
  their own.
* The mutant survivor of release 3.0's gating logic (``mutant-105``) stays
  open: it reads the memories in idle cycles, which changes only power,
  and sign-off's analysis that sets such mutants aside did not finish at
  the top.
* The earliest slice input at FF keeps 0.2 ps above its 30 ps budget.
* The memory figures rest on the typical-only view and on 2 mW a memory,
  so power and drop are estimates. The drop at the top rests on an assumed
  bump array (40 um per rail, set at the die's centre).
* Not run: fault lists for the spares, the protocol models (outside CI and
  sign-off), two chained units through their Liberty views, equivalence
  on the metal-only trials' layouts, and a measured back-to-back swap
  power.
