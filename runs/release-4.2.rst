release-4.2: the release run of release 4.2
===========================================

Release 4.2 is commit bc8660d. Its release run, release-4.2, was one
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of that commit
beside the locked files, with an empty build folder and 8 threads. It
passed 40 of 40 steps in 4,107 s: SIGNOFF PASS at ``mxu_slice``
(29 passed) and ``mxu_top`` (30 passed), with the locked limits and
testbench compared and the record of run record-4.2 checked. Both power
goals and the area goal are met: 10.08 mW a slice (at most 10.1 mW),
49.61 mW for the unit (at most 50.0 mW) and 26,569.5 um2 for the unit's
outline. Every own check passed and failed on its bad input. The final DEFs
of both levels are byte for byte those of run record-4.2 (7f1d5992 and
3bca26f2, SHA-256, first eight digits). CI passed 15 of 15 steps in 1,228 s on
a clean clone of the same commit with an empty HOME (run ci-4.2).

The release run was repeated on a second host of the same kind (run
release-4.2b): the same command from a fresh clone of bc8660d with an empty
build and 8 threads passed 40 of 40 steps in 2,827 s, with SIGNOFF PASS at
both levels, the same power figures and final DEFs byte for byte those of
release-4.2. CI passed 15 of 15 steps there in 979 s, run alone on a clean
clone of eeb5346 (run ci-4.2b).

The fold
--------

The first commit of the release (4801c55) folds release 4.1 into the
sources. rtl/ and model/ equal the 4.0 sources, as release 4.1's commit
f1be9ab holds them, with the three patches of release 4.1 applied, apart
from ``REVISION`` and its comment, and tb/tb_mxu.sv equals them too::

    $ git archive f1be9ab rtl model tb eco | tar -x -C src
    $ cd src
    $ for p in eco/store_address_rtl.patch eco/store_address_model.patch \
        eco/store_address_testbench.patch; do patch -p1 -s < $p && echo "applied $p"; done
    applied eco/store_address_rtl.patch
    applied eco/store_address_model.patch
    applied eco/store_address_testbench.patch
    $ cd .. && git archive 4801c55 rtl model tb | tar -x -C fold
    $ diff -r src/rtl fold/rtl
    diff -r src/rtl/mxu_ring_node.sv fold/rtl/mxu_ring_node.sv
    25,27c25,27
    <   // Base layers of release 4.0, metal revision 1
    <   localparam logic [7:0] BASE_RELEASE = 8'h40;
    <   localparam logic [7:0] METAL_REVISION = 8'd1;
    ---
    >   // Base layers of release 4.2, metal revision 0
    >   localparam logic [7:0] BASE_RELEASE = 8'h42;
    >   localparam logic [7:0] METAL_REVISION = 8'd0;
    $ diff -r src/model fold/model
    diff -r src/model/mxu_model.sv fold/model/mxu_model.sv
    20,21c20,21
    <   // Register 5 reads the base layers of release 4.0 with metal revision 1
    <   localparam logic [31:0] REVISION = 32'h0000_4001;
    ---
    >   // Register 5 reads the base layers of release 4.2 with metal revision 0
    >   localparam logic [31:0] REVISION = 32'h0000_4200;
    $ diff -r src/tb fold/tb && echo "tb equal"
    tb equal

The testbench is the locked one, which sign-off's lock check compares in
every run. The same commit took the 4.1 patches, the map, the ECO'd top's
design and sign-off configuration out of the build, CI and ``make
signoff``, and the next (290daa0) the simulator targets of the variant. The
metal-only ECO stage (``flow/eco.mk``, ``flow/metal_eco.tcl``,
``scripts/eco_map.py``) stays, with the trials of both levels.

The gates
---------

Each gate is a ``clock_gate`` with its test pin on ``scan_en``
(*Vestibule-MXU specification*, section Register clock gates, gives why
each value that a reader sees is unchanged).

=======================  ==========================================  ======  =====
Group                    Enable                                      Flops   Gates
=======================  ==========================================  ======  =====
Slice drain data         ``drain_valid_q || drain_loaded``           256     8
Top drain merge          ``merge_loads[1] || merge_loads[2]``        256     8
Top drain output data    ``merge_loads[2] || merge_loads[3]``        256     8
Top drain address tags   ``row_issue || row_issued``, then           160     5
                         ``addr_enable[k-1]`` one cycle later
Command port input       ``cmd_valid && cmd_ready``                  4 x 39  4
Command buffer entries   ``(in_valid && push_index == k)             4 x     4 x 4
                         || buffer_pop``                             156
Command queue head       ``head_load && head_fill``                  4 x 39  4
=======================  ==========================================  ======  =====

The unit has 2,632 gated flops (256 in each slice, 1,608 at the top) in 77
gates, and the enables add one flop to the slice and nine to the top. The
RTL change was reviewed before it was committed (rows R1 to R6 of
*Vestibule-MXU design review*). After the review each gated buffer entry
and tag stage became a register of its own (a361ad3), since sign-off's RTL
reader took the arrays for memories (run record-4.2a). The testbench passes
on the gated RTL and netlists, and the lockstep run (``make lockstep``)
compares every output of the fold's RTL and the gated RTL in every cycle
over 300,000 cycles and fails on three enable mutants that the testbench
does not catch.

Release 4.1 against release 4.2
-------------------------------

Workload power at TT by group, from sign-off's power check (``make
power-groups``), in mW:

============================  ================================  ================================
Group                         Slice, 4.1 / 4.2                  Top's own cells, 4.1 / 4.2
============================  ================================  ================================
Clock network                 0.940 / 0.964                     2.443 / 2.291
Registers                     2.693 / 2.404                     5.765 / 4.231
Combinational                 2.432 / 2.454                     2.917 / 2.773
Memories                      4.258 / 4.258                     none
Total                         10.324 / 10.080                   11.125 / 9.295
Unit, the four slices in it                                     52.419 / 49.614
============================  ================================  ================================

Register power by pin of the gated groups (``make power-pins``, sign-off's
final netlist, TT parasitics and workload activity), in mW:

================================  =====  =====================  =====================
Group                             Flops  Clock pin, 4.1 / 4.2   Total, 4.1 / 4.2
================================  =====  =====================  =====================
Slice drain data                  256    0.310 / 0.003          0.310 / 0.003
Slice drain gates (8)                    - / 0.004              - / 0.005
Top drain merge data              256    0.311 / 0.004          0.312 / 0.005
Top drain output data             256    0.311 / 0.004          0.312 / 0.005
Top drain address tags            160    0.197 / 0.003          0.197 / 0.003
Command port input registers      156    0.173 / 0.072          0.312 / 0.150
Command buffer entries            624    0.727 / 0.291          0.966 / 0.552
Command queue heads               156    0.187 / 0.037          0.218 / 0.069
Top's gates (45)                         - / 0.042              - / 0.093
Buffers of the gated clocks, top         - / -                  - / 0.385
All registers, slice                     1.616 / 1.315          2.693 / 2.404
All registers, top                       3.662 / 2.144          5.765 / 4.231
================================  =====  =====================  =====================

The buffer entries keep 0.291 mW of clock pin power, since each pop shifts
all four entries of a port's buffer. The buffers of the gated clocks stand where
the main tree's leaf buffers stood before, and the top's clock network fell
by 0.15 mW.

==================================================  =====================  =====================
Figure                                              release-4.1            release-4.2
==================================================  =====================  =====================
Setup at SS: slice, top, flat (ps)                  50.3, 84.8, 45.4       58.2, 99.4, 51.3
Hold at FF: slice, top, flat (ps)                   11.4, 7.3, 6.2         13.8, 7.2, 9.1
Offset of the top's registers, SS and FF (ps)       -3.4, +4.6             -2.0, +4.2
Skew over all ``clk`` registers, flat at SS (ps)    36.5                   36.7
Insertion delay, flat at SS (ps)                    356.6                  382.4
Spread of the four taps (ps)                        0.7                    0.6
Earliest slice input at FF (ps, budget 30)          30.2                   35.3
Hold buffers, slice and top                         4.58%, 6.86%           4.33%, 7.32%
Static drop, slice and top                          0.16%, 1.15%           0.13%, 1.25%
Synthesized cells, slice and top                    9,785, 17,652          9,852, 16,915
Cell area, slice and top (um2)                      1,790.2, 5,281.9       1,802.1, 5,256.1
Spare flip-flops, slice and top                     22, 16                 22, 18
Spare flip-flops of the top on ``ring_clk``         1 (used by 4.1)        3
Spare cells, slice and top                          264, 240               264, 244
Slice's first global route: overflow, peak          1,942 tracks, 122%     857 tracks, 106%
Top's first global route: overflow, peak            122 tracks, 104%       451 tracks, 110%
==================================================  =====================  =====================

The release 4.1 column is from run release-4.1 (its slices and base layers
are release 4.0's), the release 4.2 column from run record-4.2, whose
layouts the release run built again. Setup, hold, drop, power and cells are
sign-off's, offset, skew, insertion, taps, the earliest input, hold buffers
and spares the project's checks, the overflow the router's. The insertion
delay grew by 25.8 ps, since the trim gives the top's tree a weak RVT root
(BUFx8) to keep the top's registers a little after the slices' at FF. The
top's hold buffers grew with the hold repair of the slices' input budget.
The top's first global route overflows more than release 4.0's, with its
peak at the ring node's spare clusters, and the repair cleared it; the
cause was not studied.

Development runs
----------------

power-r1 and power-r2 built the first layouts with the gates, record-4.2a
was the first record run (failed on the RTL check and the slices' input
budget), power-r3 to power-r6 brought the input budget back, and record-4.2
recorded the release layouts. Each has a record in runs/ and a row in
runs/runs.csv.

Tried and not kept
------------------

* The trim's allowance for the placement estimate of release 4.0
  (power-r1: the offset came out 1.3 and 1.4 ps from its prediction).
* The trim aimed at zero with the knobs of release 4.0 (power-r2): it could
  reach only -9.2 ps at SS and +1.5 ps at FF, and the earliest slice input
  came 27.5 ps after the slices' registers.
* The trim aimed late at FF alone (power-r3): the offset of the means does
  not set the earliest input, which fell to 23.2 ps.
* A hold uncertainty of 100 ps (power-r4, 9.09% hold buffers, the tree
  stage stopped) and of 65 ps (power-r5, 7.82%) at the slices' clock pins in
  the flow, in place of 53 ps.
* The gated buffer entries and tag stages in one array each (record-4.2a).
* A lockstep bench that read internal signals to time its resets and its
  scan window; it was replaced by one that reads the pins only before it
  was committed.
* For the slice's write-mask ties, a plain legalization after the move: it
  put a tie back beside its pin east of the second memory, so the moved ties
  are kept don't-touch.

No further saving was tried. Three were seen in the power tables: the
PE operand copies and products take a clock in the 17% of the workload's
cycles without an operation (about 1.1 mW of register power a slice in
all), the beat data toggles the D pins of every operand slot, of cores
that are not loading too (about 1.0 mW of the top), and the command
buffer shifts all four entries on a pop (0.29 mW of clock pin power left).
Both goals were met without them.

What was not run
----------------

* The lockstep run drives the ring only through its reset, never returns a
  credit above 16 and runs one seed in ``make``. It runs on the RTL only.
  Two RTL assertions of ``mxu_top`` (a grant followed by the slice's valid
  and by ``l2_st_valid``) fail in both releases after a core reset of one or
  two cycles, since their ``disable iff`` sees only the cycle of the check;
  the lockstep run shows them as notes.
* Mutants of an enable stuck at 1, which give release 4.1's function, were
  not in sign-off's sample, and sign-off's set-aside proof does not run at
  the top, whose prover cannot model the memory read cells.
* The workload is the only power run; the memories' figures rest on their
  typical-only view and the 2 mW estimate.
* The cause of the top's larger first global route overflow was not
  studied.
* No gate-level simulation with delays was run; the netlist runs use
  zero-delay cell models.
* The slice's power goal is met by 0.02 mW and the top's hold buffers stand
  at 7.32% of the 8% limit.
