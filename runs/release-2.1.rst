release-2.1: spare cells in the base layers of both levels
==========================================================

Release 2.1 is release 2.0 with spare cells in the base layers of
``mxu_slice`` and ``mxu_top``, closed at a ``clk`` period of 1.000 ns in
mode ``func`` at SS, with 5% OCV and 35 ps of setup uncertainty, on the
outlines and pins of release 2.0.

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
c9eb28a with an empty build folder, on eight threads, beside the locked
limits, with no other run on the machine, in 2,162 s, and all 28 steps
passed. The lock check compared the limits, and the record check compared
the run with runs/signoff.csv::

    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    xcheck: ring_node on the routed top: BENCH PASS (build/tb/xcheck_netlist_ring_node.log)
    metal_fix: g_row[1].g_column[3].u_pe.g_bank[0].u_gate.u_icg/ENA on net _02914_ gets a term through spare_c16, 9.55 um away
    PASS  frozen       3 of 3 items passed, 40 s
    metal_fix: u_sched.core_ready_on_bank_q[0]$_DFF_P_/D on net _18249_ gets a term through spare_c06, 6.63 um away
    PASS  frozen       3 of 3 items passed, 80 s
    flat: setup WNS 50.0 ps, TNS 0.0 ps
    flat: worst hold 1.7 ps, total 0.0 ps
    budget: func_slow: every port group within its budget
    budget: func_fast: every port group within its budget
    check: mxu_slice: all 3 targets met
    check: mxu_top: all 10 targets met
    PASS  the check caught the offset
    scan: mxu_top: PASS in 2 s (build/scan/mxu_top/shift.log)
    signoff: 2162 s in all
    28 passed, 0 failed

The rows of runs/signoff.csv came from the record run before it
(runs/record-2.1.rst), at commit f8458c0, from an empty build folder too.
Sign-off refuses ``--record`` together with ``--release``. The commits in
between change the metal-only trial (which now runs at both levels),
documents, run records and tools/README.rst, and the final DEF files of
both levels have the SHA-256 sums of the record run's (8977c236... for the
slice, 9348a1a1... for the top), so every figure of the record run is one
of the release run too.

The steps were the testbench with the two-unit ring chain, the four-state
runs on the RTL, both whole sign-off runs, both hand-offs, the four-state
runs on the routed top, the floorplan checks of both levels on the placed
and the final layouts with their spare items and bad cases, the metal-only
trials of both levels, flat timing at SS and FF in both modes, the slice
budgets, the target checks (the offset and the SLVT share among them) and
the scan shift of both levels, each own check with its bad input.

CI
--

``.ci/run`` on a fresh clone of commit 418ca87 (the flow and checks of
release 2.1; the commits after it change documents, run records and
tools/README.rst only), with an empty build folder and an empty HOME,
passed 12 of 12 steps in 514 s, with no other run on the machine: the
lock, design, bench, coverage and mutants of both levels, the two-unit
ring chain, the slice's widths, the slice flow through placement with its
equivalence check (the spares in the netlist), early sign-off of both
levels, and the floorplan check of both placed levels with the spare items
and their bad cases. An earlier CI run of the same commit, beside the
record run, took 877 s.

Spare cells
-----------

The floorplan check of each level, on the placed layout (CI and the
release run) and on the final layout (release run)::

    PASS  spare_count: 20 full clusters of 12 cells, 240 spare cells of 25.95 um2, 2.46% of the 9761 synthesized cells (planned 1 to 3%)
    PASS  spare_distance: largest distance to a full cluster: other cells 11.53 um at _13242_ (limit 12.0 um)
    PASS  spare_ties: 440 spare inputs on their cluster's ties, every spare flip-flop clocked
    PASS  spare_places: no spare in a keep-out, a channel (1) or the H-tree's path (0 boxes)
    PASS  spare_count: 16 full clusters of 15 cells, 240 spare cells of 25.43 um2, 1.36% of the 17648 synthesized cells (planned 1 to 3%)
    PASS  spare_distance: largest distance to a full cluster: other cells 29.02 um at rebuffer2799 (limit 31.0 um), channel cells 63.67 um at u_slots.g_core\[1\].g_slot\[5\].slot_value\[12\]$_DFF_P_ (limit 67.0 um)
    PASS  spare_ties: 432 spare inputs on their cluster's ties, every spare flip-flop clocked
    PASS  spare_places: no spare in a keep-out, a channel (2) or the H-tree's path (3 boxes)

=================================  ====================  ==================================
Figure                             ``mxu_slice``         ``mxu_top``
=================================  ====================  ==================================
Clusters, cells a cluster          20, 12                16, 15
Spare cells                        240 (200 besides      240 (208 besides ties)
                                   ties)
Share of the synthesized cells     2.46% of 9,761        1.36% of 17,648
Area of the spare cells            25.95 um2             25.43 um2
Largest distance, placed layout    11.53 um (limit 12)   29.02 um (limit 31), channel
                                                         63.67 um (limit 67)
Largest distance, final layout     11.53 um              29.08 um, channel 64.10 um
Spare flip-flops                   20 on ``clk``         15 on ``clk``, 1 on ``ring_clk``
=================================  ====================  ==================================

The placement step's report of each level (build/mxu_slice/3_place_spares.rpt
and build/mxu_top/3_place_spares.rpt, run record-2.1), in excerpt::

    Spare cells of mxu_slice
    clusters 20, spare cells 240, area 25.95 um2
    distance rule 12.0 um

    cluster 01 at (12.61, 1.89) um, 1.35 x 1.08 um, serves 192 cells, farthest 10.80 um, flip-flop on clk
      units within 12.0 um: PE row 1 (34 cells), PE row 0 (18 cells), bank select (4 cells)
      spare_c01_ao22_1       AO22x1_ASAP7_75t_L     (12.042, 1.620)
      spare_c01_aoi21_1      AOI21x1_ASAP7_75t_L    (12.096, 1.890)
      spare_c01_buf_1        BUFx4f_ASAP7_75t_L     (12.528, 1.890)
      spare_c01_delay_1      BUFx2_ASAP7_75t_R      (12.798, 2.160)
      spare_c01_flop_1       SDFHx1_ASAP7_75t_R     (11.934, 1.350)
      spare_c01_inv_1        INVx2_ASAP7_75t_L      (12.852, 1.620)
      spare_c01_inv_2        INVx2_ASAP7_75t_L      (12.960, 1.890)
      spare_c01_nand2_1      NAND2x1_ASAP7_75t_L    (12.474, 2.160)
      spare_c01_nor2_1       NOR2x1_ASAP7_75t_L     (12.528, 1.620)
      spare_c01_oai21_1      OAI21x1_ASAP7_75t_L    (12.042, 2.160)
      spare_c01_tie_hi       TIEHIx1_ASAP7_75t_R    (13.068, 2.160)
      spare_c01_tie_lo       TIELOx1_ASAP7_75t_R    (13.068, 1.620)

    Spare cells of mxu_top
    clusters 16, spare cells 240, area 25.43 um2
    distance rule 31.0 um, 67.0 um in a channel

    cluster 06 at (67.85, 45.36) um, 2.11 x 1.62 um, serves 2152 cells, farthest 26.89 um, flip-flop on clk
      units within 31.0 um: command queues (356 cells), L2 load landing (219 cells), command ports (157 cells)
    cluster 08 at (61.29, 90.99) um, 2.16 x 1.62 um, serves 2257 cells, farthest 63.67 um, flip-flop on clk
      units within 31.0 um: operand slots (1180 cells), spine launch (135 cells), L2 load landing (52 cells)
    cluster 13 at (44.71, 166.59) um, 2.38 x 1.62 um, serves 1303 cells, farthest 24.06 um, flip-flop on ring_clk
      units within 31.0 um: drain (300 cells), ring (272 cells), operand slots (187 cells)

Cluster 08 is one of the two beside the centre channel, whose cells may lie
up to 67 um away. Both pictures in doc/ frame and number the clusters.

Each bad case of the spare items failed as it must, at both levels: one
spare removed (count and distance), every cluster moved onto the first
(distance and places), one input freed from its tie (ties), and a cluster
moved into a channel (places). The metal-only trials of both levels are in
runs/spare-r4.rst.

The hand-off
------------

Release 2.0's abstracts were built from commit 1e3ce5f in a folder of
their own (``make handoff``, on eight threads). scripts/lef_pins.py
compared them with the abstracts of run record-2.1, and those of the
release run are byte for byte the same::

    pins: 367 in release-2.0/mxu_slice.lef, 367 in build/mxu_slice/handoff/mxu_slice.lef
    pins: 0 missing, 0 added, 0 with another direction, layer or shape
    PASS  all 367 pins stand at the same place, on the same layer, with the same shape
    pins: 778 in release-2.0/mxu_top.lef, 778 in build/mxu_top/handoff/mxu_top.lef
    pins: 0 missing, 0 added, 0 with another direction, layer or shape
    PASS  all 778 pins stand at the same place, on the same layer, with the same shape

The obstructions changed, since the cells moved around the spares: the
slice's abstract holds 7,582 rectangles against 7,044, and the top's
18,138 against 16,451. The outlines are release 2.0's (the slice 3,810.5
um2 at 993 sites by 245 rows, the top 25,110.2 um2). For the parent the
abstracts' obstructions, the GDS and the timing views changed
(*Vestibule-MXU integration notes*, section What changed for you in
release 2.1).

Release 2.0 against release 2.1
-------------------------------

The release 2.0 column is that of runs/release-2.0.rst. The release 2.1
column is from run record-2.1, whose final layouts the release run built
again byte for byte. "Without spares" leaves the spare cells out
of the cell area that the hold buffers are measured against.

==================================================  =====================  ===========================
Figure                                              release 2.0            release 2.1
==================================================  =====================  ===========================
Setup at SS: slice, top, flat (ps)                  46.9, 106.3, 40.7      56.5, 99.4, 50.0
Hold at FF: slice, top, flat (ps)                   13.7, 6.8, 3.2         13.3, 2.5, 1.7
Insertion delay, flat, SS (ps)                      358.8                  363.9
Skew over all ``clk`` registers, flat, SS and FF    30.6, 29.6             44.2, 33.1
Slice taps apart, flat (ps)                         0.7                    0.5
Offset of the top's registers, SS and FF (ps)       -7.7, +9.2             -6.2, +8.0
Room to the offset limit, SS and FF (ps)            2.3, 0.8               3.8, 2.0
Slice inputs, latest at SS and earliest at FF (ps)  444.0, 35.3            304.7, 34.7
Slice outputs, setup at SS and hold at FF (ps)      512.6, 3.6             480.9, -0.0
SLVT share, slice and top                           0%, 0%                 0%, 0%
LVT share, slice and top                            17.2%, 7.0%            20.6%, 9.0%
Hold buffers, slice and top (% of cell area)        4.36, 6.90             3.68, 6.59
Hold buffers without spares (% of cell area)        4.36, 6.90             3.73, 6.62
Static drop, slice and top                          0.31%, 1.33%           0.31%, 1.34%
Workload power at TT, unit (mW)                     95.5                   95.3
Workload power at TT, slice (mW)                    21.1                   21.1
Leakage at TT, slice and top's own cells (mW)       0.261, 0.013           0.261, 0.014
Cell area, slice and top (um2)                      1,759.2, 5,320.6       1,769.7, 5,275.6
Cells synthesized, slice and top                    9,761, 17,824          9,761, 17,648
Cells placed, slice and top                         11,436, 31,188         11,553, 30,905
Spare cells, slice and top                          0, 0                   240, 240
Spare cell area, slice and top (um2)                0, 0                   25.95, 25.43
Wire, slice and top (um)                            68,854, 273,688        69,296, 277,081
==================================================  =====================  ===========================

The slice budgets are 30 to 560 ps for inputs and -20 to 700 ps for
outputs; the slice outputs' hold at FF of -0.0 ps keeps 20 ps to its
budget, on ``drain_data[238]`` of ``u_slice3``.

What the spares cost
~~~~~~~~~~~~~~~~~~~~

- Area: 25.95 um2 of spare cells in a slice (1.5% of its cell area) and
  25.43 um2 at the top (0.5%), 129.2 um2 in the unit. The slice's cell
  area grew by 10.5 um2 only, since its hold buffers fell from 4.36% to
  3.68% on the new placement. The top's fell by 45.0 um2: its synthesis
  against the new slice views gave 176 fewer cells, and its hold buffers
  fell too.
- Power: none that the workload shows. Leakage stayed at 0.261 mW a slice,
  and the top's own cells leak 0.014 mW against 0.013 mW. The workload's
  power moved by -0.1 mW in the unit, within what a new layout moves it.
- The LVT share rose by 3.4 points in the slice and 2.0 at the top. The
  spares' LVT cells make 1.6 and 0.6 points of that (180 of 11,385 cells
  and 176 of 30,870), and the rest is the repair on the new placements.
- Wire: 0.6% more in the slice and 1.2% more at the top, since cells moved
  around the clusters.
- Timing: setup rose in the slice (+9.6 ps) and flat (+9.3 ps) and fell
  at the top (-6.9 ps). The top's tree, trimmed again on the new
  placement, keeps seven of its eight first-level buffers in RVT, and its
  skew rose from 30.6 to 44.2 ps at SS. The top's hold at FF at sign-off
  fell from +6.8 to +2.5 ps (the landing register's inputs from
  ``l2_ld_data``) and flat hold from +3.2 to +1.7 ps. Every target holds,
  with less hold room at the top than in release 2.0.
- Test: none. The spare flip-flops are on no chain, and the chains, their
  lengths and the scan shift are those of release 2.0.

What was not run
----------------

- A metal-only fix with a function of its own: the trials keep the
  function (an AND with the cluster's tie-high), so neither the testbench
  nor the equivalence check had a changed function to judge, and no whole
  sign-off of a changed level was run (only its frozen check).
- A new state bit through a spare flip-flop, and the OR term at the rule's
  distance on the worst paths of the units, which by the specification's
  table exceeds its budget by 10 ps in the slice and 17 ps at the top.
- The protocol models (``make model``, outside CI and sign-off), and a
  timing of a chain of two hardened units through their Liberty views.
- A fault simulation or fault list of the spares; the specification's
  statement that their faults are untestable rests on their tied inputs
  and open outputs.

Paths through the backing memory rest on its typical-only timing view, so
their figures are estimates.
