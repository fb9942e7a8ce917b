record-2.3: the new base layers of release 2.3
==============================================

Release 2.3 builds the top again from the folded sources (commit cc054da):
the stall rule and register 5 of release 2.2 now stand in the RTL, with
``REVISION`` at 0x0000_2300. The slice's sources are unchanged. Three top
layouts were made on the way to the record run, each with ``make`` on eight
threads from the stage that changed.

top-r17: the first top of 2.3
-----------------------------

Commit 585e21d added a second spare cluster at the ring node. The slice's
placement stage ran again, since the spare script had changed, and its
final DEF came out byte for byte that of release 2.1 (SHA-256 8977c236...).
The top closed at the first attempt: setup +76.0 ps and hold +9.1 ps in the
router's timer, hold buffers 7.01% of the cell area, flat hold +7.1 ps at
FF. The floorplan check of the final layout failed two spare items::

    FAIL  spare_count: 16 full clusters of 15 cells, 255 spare cells of 27.02 um2, 1.43% of the 17781 synthesized cells (planned 1 to 3%), clusters not whole or spread: 02
    FAIL  spare_distance: largest distance to a full cluster: other cells 31.62 um at input7379 (limit 31.0 um), channel cells 64.39 um at hold8496 (limit 67.0 um)

Cluster 02 stands in the south band at (76.33, 1.89) um, where the new
placement packed the command queues' flip-flops (37 other cells in the
9 x 3 um around it, against 4 on release 2.1). The detailed placement legalized the spares
with those cells and spread the cluster to 3.51 x 1.62 um, beyond the 3 um
of a full cluster, so the cells around it counted the next cluster. The fix
(commit ad1fd5c) holds the top's spares in place as they are placed and
lets the detailed placement move the other cells around them.

top-r18: spares held before legalization
----------------------------------------

Every cluster then stood within 1.89 x 1.08 um, and the floorplan check
passed (29.57 um at most). Setup +78.9 ps and hold +9.1 ps in the router's
timer, hold buffers 7.58%, flat offset -8.6 ps at SS and +6.5 ps at FF.

The review of the 2.3 plan (*Vestibule-MXU design review*, section Release
2.3) found three faults on this layout. Both ring node clusters had a
``ring_clk`` flip-flop, though most registers around the second are on
``clk`` (N2). A row that steps past a tap moves its cluster's centre by up
to 0.615 um (N3). ``make handoff`` still named the removed ECO
configuration (N1). Commit c37fa6d gives the second cluster the clock of
the registers in its reach and keeps every held cluster a micron clear of
the fixed cells in its rows, and commit b58755f replaces the 2.2 rules.

top-r19: the record layout
--------------------------

With those fixes the top places 16 clusters, as on release 2.1, two of them
at the ring node (spare_c12 on ``ring_clk`` and spare_c13 on ``clk``).
Timing improved on top-r18 without a change aimed at it: the router's setup
rose to +91.3 ps and the hold buffers fell to 6.82%, since the placement
differs. The H-tree script chose BUFx10 RVT taps, a BUFx16f RVT root and
all seven first-level buffers on RVT, and predicted -7.3 ps and +7.4 ps
for the flat offset.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran at commit b5ca14a on the build of
top-r19, beside the locked limits, and wrote the rows of runs/signoff.csv.
The levels were current, so no stage ran again. CI ran on the same machine
for the first 13 minutes. All 34 steps passed in 2,092 s::

    SIGNOFF PASS mxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  all 367 pins stand at the same place, on the same layer, with the same shape
    PASS  all 778 pins stand at the same place, on the same layer, with the same shape
    PASS  spare_count: 16 full clusters of 15 cells, 240 spare cells of 25.43 um2, 1.35% of the 17781 synthesized cells (planned 1 to 3%)
    PASS  spare_distance: largest distance to a full cluster: other cells 30.05 um at rebuffer1873 (limit 31.0 um), channel cells 65.47 um at hold10851 (limit 67.0 um)
    PASS  frozen       3 of 3 items passed, 78 s
    flat: setup WNS 50.0 ps, TNS 0.0 ps
    flat: worst hold 7.4 ps, total 0.0 ps
    grant: least setup slack through a ready term 122.2 ps (slow)
    PASS  clock_offset_ps: top registers less slice registers -7.7 ps at SS, +7.1 ps at FF, flat (limit 10 ps either way)
    PASS  hold_buffer_area_pct: 4588 hold buffers of 355.8 um2, 6.82% of cell area 5214.1 um2, 6.85% without the spares (limit under 8%)
    check: mxu_slice: all 3 targets met
    check: mxu_top: all 10 targets met
    signoff: 2092 s in all
    34 passed, 0 failed

The spare lines are those of the final top. The frozen line is the top's
metal-only trial, which took spare_c05 at 10.34 um from the scheduler's
register and added 16.9 um of wire. The slice's trial took spare_c16 at
9.50 um, as on release 2.1, and both passed with 1 cell added and 5 nets
rerouted. The new stall cases failed on the 2.1-rule mutant as they must
(29 counted against 18, and 37 against 9) and passed on the RTL and on the
routed top's netlist.

The final DEF files have these SHA-256 sums::

    8977c236f5b962a3396e0ea54b342421ce8ebc633155780391591ead8b9be164  build/mxu_slice/6_final.def
    d6c2938ae1c45ccecb43375cccb20fa00702a94ffd717a54d701ddb9e3c493e7  build/mxu_top/6_final.def

Against the rows of release 2.1, the slice's rows are unchanged except for
the new ``bench_workload_stalls`` of 10. At the top the setup slack rose
from 99.4 to 101.2 ps and the hold slack from 2.5 to 7.7 ps, the cell area
fell from 5,275.6 to 5,215.6 um2 and the wire from 277,081 to 269,332 um,
the synthesized cells rose from 17,648 to 17,781 (the stall rule and
register 5), and the workload power fell from 95.33 to 95.18 mW. The rows
of the removed ECO configuration ``mxu_top_eco`` were taken out.

Not run in this record: the pins of the top against a 2.2 build in the same
run (the comparison reads tables written from release 2.2's abstracts), a
fault list for the spares, the protocol models, and two chained units
timed through their Liberty views.
