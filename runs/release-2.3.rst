release-2.3: the release run of release 2.3
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
a38465b (tag v2.3) beside the locked limits, with an empty build folder,
on eight threads. It built both levels from their sources and passed all
34 steps in 2,387 s, with the locked limits compared and the record of
run record-2.3 checked::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  all 367 pins stand at the same place, on the same layer, with the same shape
    PASS  all 778 pins stand at the same place, on the same layer, with the same shape
    flat: setup WNS 50.0 ps, TNS 0.0 ps
    flat: worst hold 7.4 ps, total 0.0 ps
    grant: least setup slack through a ready term 122.2 ps (slow)
    PASS  clock_offset_ps: top registers less slice registers -7.7 ps at SS, +7.1 ps at FF, flat (limit 10 ps either way)
    PASS  hold_buffer_area_pct: 4588 hold buffers of 355.8 um2, 6.82% of cell area 5214.1 um2, 6.85% without the spares (limit under 8%)
    PASS  spare_distance: largest distance to a full cluster: other cells 30.05 um at rebuffer1873 (limit 31.0 um), channel cells 65.47 um at hold10851 (limit 67.0 um)
    PASS  frozen       3 of 3 items passed, 84 s
    signoff: 2387 s in all
    34 passed, 0 failed

The final DEF files are byte for byte those of the record run, and the
slice's is that of release 2.1::

    8977c236f5b962a3396e0ea54b342421ce8ebc633155780391591ead8b9be164  build/mxu_slice/6_final.def
    d6c2938ae1c45ccecb43375cccb20fa00702a94ffd717a54d701ddb9e3c493e7  build/mxu_top/6_final.def

The slice's GDS has the same 2,061,151 records as release 2.1's and
differs only in the dates of its library and cell header records
(BGNLIB, BGNSTR), which the GDS merge writes. Every own check passed and failed on
its bad input as it must: the stall run on the 2.1-rule mutant (29 counted
against 18 in the case of slots never loaded, 37 against 9 behind a held
LOAD), the moved scan pin, the maps with a wrong gate, the floorplan
faults, flat timing with a cut clock, the slow wire to a slice, the target
checks on a 60% slice, a 48-MAC workload and a +28 ps offset, and the scan
shift through a cut chain. The four-state runs and the stall and register
runs on the routed top's netlist passed. The metal-only trials took
spare_c16 of the slice (9.50 um, 19.1 um of wire) and spare_c05 of the top
(10.34 um, 16.9 um of wire), and the frozen check passed both with 1 cell
added and 5 nets rerouted. signoff/pending is empty.

The H-tree script predicted -7.3 ps and +7.4 ps for the flat offset, and
flat timing measured -7.7 ps and +7.1 ps. The estimate's bias, measured on
release 2.1's layout, was 0.4 ps and 0.3 ps off on the new top.

The fold
--------

Release 2.3 holds the change of release 2.2 in its sources. Applying the
three patches of release 2.2 to the sources of release 2.1 gives the
sources of release 2.3, apart from the ``REVISION`` constant and the
testbench's additions. The commands, from a clone of this repository::

    git archive c9eb28a rtl tb model | tar -x -C fold
    for part in rtl testbench model; do
      git show eb8be27:eco/stalls_revision_$part.patch | patch -p1 -d fold
    done
    diff -r fold/rtl rtl
    diff -r fold/model model
    diff fold/tb/tb_mxu.sv tb/tb_mxu.sv

The RTL and the model differ in the constant alone::

    diff -r fold/rtl/mxu_ring_node.sv rtl/mxu_ring_node.sv
    25,27c25,27
    <   // Base layers of release 2.1, metal revision 1
    <   localparam logic [7:0] BASE_RELEASE = 8'h21;
    <   localparam logic [7:0] METAL_REVISION = 8'd1;
    ---
    >   // Base layers of release 2.3, metal revision 0
    >   localparam logic [7:0] BASE_RELEASE = 8'h23;
    >   localparam logic [7:0] METAL_REVISION = 8'd0;
    diff -r fold/model/mxu_model.sv model/mxu_model.sv
    20,21c20,21
    <   // Register 5 reads the base layers of release 2.1 with metal revision 1
    <   localparam logic [31:0] REVISION = 32'h0000_2101;
    ---
    >   // Register 5 reads the base layers of release 2.3 with metal revision 0
    >   localparam logic [31:0] REVISION = 32'h0000_2300;

At commit cc054da, the fold itself, the testbench was equal to the patched
one. The two stall cases that followed (commit 46f03a3) add 141 lines and
change four, so that a head's cycle can also come from a LOAD's
``coreN_rsp_load`` pulse: the head cycle is read through a function that
returns the old figure when no LOAD holds the command buffer, a port held
by such a LOAD counts as full, and a port that refills after such a LOAD
is left out of the ready pulse figure until it is full again. The six cases of release 2.2 count as before (0,
36, 28, 28, 25 and 38 cycles), and every run of the 2.2 testbench stays.
The rest of the sources, the slice's RTL among them, is equal.

Release 2.2 against release 2.3
-------------------------------

Timing of the top at SS (setup) and FF (hold) is sign-off's, "flat" is
both levels timed together (``make flat-timing``), and the grant path is
the router's timer at SS on each final database and its own extraction
(``make grant-slack``), the same script on all three layouts. Release
2.2's figures are from runs record-2.2 and release-2.2, the 2.1 figure
from the 2.1 top of the release-2.2 build.

=====================================================  ========================  ========================
Figure                                                 Release 2.2               Release 2.3
=====================================================  ========================  ========================
Setup at SS: slice, top, flat (ps)                     +56.5, +99.3, +50.0       +56.5, +101.2, +50.0
Hold at FF: slice, top, flat (ps)                      +13.3, +2.5, +1.8         +13.3, +7.7, +7.4
Grant path, least setup slack through a ready term     133.4 ps (137.3 on 2.1)   122.2 ps
Offset of the top's registers, flat, SS and FF         -6.2 ps, +8.0 ps          -7.7 ps, +7.1 ps
Skew over all ``clk`` registers, flat, SS and FF       44.2 ps, 33.2 ps          32.2 ps, 27.6 ps
Hold buffers, top, with and without spares             6.59%, 6.62%              6.82%, 6.85%
Static drop, top, worst rail                           1.34% (``VSS``)           1.34% (``VSS``)
Workload power at TT, unit                             95.33 mW                  95.18 mW
``STALLS`` after the sustained workload                10                        10
Synthesized cells, top                                 17,648 (2.1 netlist)      17,781
Placed cells, top, and cell area                       30,905, 5,275.6 um2       30,749, 5,215.6 um2
Spare clusters and cells, top                          16, 240                   16, 240
Free spares, top                                       227 (13 in use)           240
=====================================================  ========================  ========================

The grant path figure counts the paths from each core's eight slot pending
flags to every register outside the command ports and the landing, which
reach the grant only through that core's ready term. Release 2.2's record
gave 111.2 ps for the paths through the ready nets themselves, which
include paths from the queue heads; the 2.3 netlist keeps no net of the
ready terms by name, so that measure was not repeated. The worst core is
core 2 on both (2.3: ``u_sched.ctx_written[3]``).

Workload power by group and level, at TT in mode ``func`` on the run
``test=workload`` (``make power-groups``, from both sign-off reports; each
group holds its leakage, and the memories have a typical view only, so
their figure is an estimate):

==========================  =========  =========  =============  ========  =========  =========
Release 2.3, mW             Clock      Registers  Combinational  Memories  Leakage    Total
==========================  =========  =========  =============  ========  =========  =========
``mxu_slice``, one          0.965      2.674      2.434          15.018    0.261      21.091
``mxu_slice``, all four     3.859      10.697     9.738          60.071    1.043      84.365
``mxu_top``, own logic      2.360      5.717      2.734          0          0.013      10.811
Unit                        6.219      16.414     12.472         60.071    1.056      95.176
Release 2.2, unit           6.317      16.405     12.536         60.071    1.058      95.329
==========================  =========  =========  =============  ========  =========  =========

The top's own clock network fell by 0.10 mW with the new placement, and
its registers rose by 0.01 mW with the stall rule's and register 5's logic
now synthesized.

What was not run
----------------

- A directed stall case in which a MAC behind a LOAD reaches the head at
  a + 3 rather than after the LOAD's pulse (the two figures of the
  interface differ only when the LOAD is reserved at once).
- Equivalence of the metal-only trials' layouts with their references
  (the map check and the comparison are random simulations), and the path
  of a real fix with a patched synthesis as the reference.
- The grant path through the ready nets by name, as release 2.2 measured it.
- A fault list or patterns for the spares; the protocol models; two
  chained units timed through their Liberty views.
