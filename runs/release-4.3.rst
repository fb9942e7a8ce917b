release-4.3: release 4.3 signed off
===================================

Release 4.3 is commit 778684d. Run release-4.3 was ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of 778684d beside the lock, with an
empty build folder and 8 threads: 46 of 46 steps passed in 3,572 s,
with SIGNOFF PASS at ``mxu_slice`` (29 passed) and ``mxu_top``
(30 passed), the locked limits and testbench compared and the
record of run record-4.3 checked. Both goals of power and the area goal are
met: 10.08 mW a slice (at most 10.1), 49.57 mW for the unit (at most
50.0) and 26,569.5 um2 (at most 26,600). Every own check passed and failed
on its bad input. The final DEFs are byte-equal to record-4.3's
(7f1d5992 and e398a7c1, SHA-256, first eight digits). CI passed
18 of 18 steps in 982 s (run ci-4.3).

Release 4.3 is new base layers of the top. The slices keep release 4.2's
layouts, the function, every cycle count, the pins and the outlines are
release 4.2's, and ``REVISION`` reads 0x0000_4300.

The slices are release 4.2's
----------------------------

The slice's final DEF of this run has SHA-256 7f1d5992880d8309f73cd280c2055d840d16441a6524fd5d6a04d14c03c39953, the same as
release-4.2's and rebuild-4.2's. The slice's sources changed only in two
assertions, and its synthesized netlist is byte-equal to release 4.2's
(be23bde, checked with ``cmp``), so every later stage repeats release
4.2's work at the same thread count.

Assertions across resets
------------------------

Five concurrent assertions look back over more than one cycle:

============================================  ============  =================================
Assertion                                     Window        Qualified on
============================================  ============  =================================
``mxu_top``, a grant reaches the slices       t-2 to t      ``core_rst_n`` high in t-3 to t-1
``mxu_top``, no grant, no slice operation     t-2 to t      the same
``mxu_top``, a STORE's rows at the pins       t-5 to t      ``core_rst_n`` high in t-6 to t-1
``mxu_slice``, idle cycles drain zeros        t-1 to t      ``rst_n`` high in t-1 and t
``mxu_slice``, no update in a read quarter    t-2 to t      ``rst_n`` high in t-2 to t
============================================  ============  =================================

Every register copy of the core reset is ``core_rst_n`` a cycle later, so
``core_rst_n`` high over a window's cycles covers every register that the
window reads. The ``disable iff`` of each assertion is kept, and a cycle
whose window lies wholly out of reset is checked as before. The other 15
assertions read one cycle of registers under one reset copy and were left
as they were. None of this reaches a netlist: both levels' synthesized
netlists are byte-equal to release 4.2's.

The short-reset run (tests/reset/tb_short_reset.sv) streams LOADs, MACs
and STOREs through all four cores with L2 beats and credits, pulses
``rst_n`` alone for one, two and three ``clk`` cycles six times each and
``ring_rst_n`` alone for one, two and three ``ring_clk`` cycles, and
presents a command on every port, or a ring read, in the first cycle after
each reset. On release 4.2's RTL (``make short-reset-bad``, the RTL of
bc8660d) it fails::

    short reset: rst_n low for 1 clk cycle from cycle 160
    ERROR: build/reset/release-4.2/rtl/mxu_top.sv:477: [ProcAssertFail] concurrent assertion failed
           Time: 166500  Scope: tb_short_reset.dut
    ...
    short-reset-bad: SHORT RESET FAIL, exit status 1, 8 failed assertions
    PASS  ERROR: build/reset/release-4.2/rtl/mxu_top.sv:475: [ProcAssertFail] concurrent assertion failed
    PASS  ERROR: build/reset/release-4.2/rtl/mxu_top.sv:477: [ProcAssertFail] concurrent assertion failed

The top's STORE latency check (line 477) failed seven times, after pulses
of one, two and three cycles, and the MAC grant check (line 475) once,
after a pulse of one cycle. The bench's own checks passed on both RTLs.

On the RTL of this release (``make short-reset``)::

    short reset: 246 STOREs and 2036 rows checked, 12 ring reads checked, 12 flits forwarded, 6 dropped
    short-reset: SHORT RESET PASS, exit status 0, 0 failed assertions

Every simulation run of the project now fails on a non-zero exit status
or a failed assertion in its log, whatever its last line says: the
testbench runs, the ring chain, the four-state and netlist runs, the stall
mutant, the short-reset runs and the lockstep run. ``make assert-bad``
makes the grant latency assertion expect three slices and runs
``core_reset``, whose bench still ends in BENCH PASS::

    bench: core_reset with a false assertion: BENCH PASS, exit status 1, 180 failed assertions
    PASS  ERROR: build/tb/assert-bad/rtl/mxu_top.sv:480: [ProcAssertFail] concurrent assertion failed

The lockstep run
----------------

The lockstep run of the fold's RTL (4801c55) beside this release's RTL now
drives the ring in mid-traffic (about 1,000 reads and 400 writes of each of
the 16 registers a seed, flits for other nodes, ring resets alone and with
the core reset), holds the store credits at the port's full count of 16
and returns them back to back, and pulses short core resets after grants.
``make signoff`` runs four seeds and CI one. The fold's RTL reads
``REVISION`` as 0x0000_4200 and this release as 0x0000_4300; the run
allows exactly that pair on a read of register 5, counts it and says so::

    lockstep: REVISION reads 0x00004200 in the reference and 0x00004300 in the working RTL, the one known difference
    lockstep: PASS  lockstep seed 1: LOCKSTEP PASS, known difference: REVISION 0x00004200 against 0x00004300, 1006 reads
    lockstep: PASS  lockstep seed 2: LOCKSTEP PASS, known difference: REVISION 0x00004200 against 0x00004300, 1064 reads
    lockstep: PASS  lockstep seed 3: LOCKSTEP PASS, known difference: REVISION 0x00004200 against 0x00004300, 1054 reads
    lockstep: PASS  lockstep seed 4: LOCKSTEP PASS, known difference: REVISION 0x00004200 against 0x00004300, 1025 reads

The reference's 20 assertions are taken out when it is renamed, since they
carry the short-reset fault, and an assertion failure in the working RTL
fails the run. The three enable mutants still fail it, and three ring
mutants and an assertion mutant were added as bad inputs.

The top's first global route
----------------------------

The first route of release 4.2's top overflowed by 451 tracks, at 110% of
what detailed routing fills in its tightest area, (91.2, 77.5) um. Release
4.2's record put the peak at the ring node's spare clusters. The map
(``make congestion-map``, run cong-r1) places it in the spine's middle,
x 86 to 100 um, just north of the channel between the slice pairs, and
the ring node's clusters 10 um west of it, where the vertical layers are
50 to 65% used. Its cause is the crossing's wiring as a whole: about 600
nets pass y = 80 um there on M3, M5 and M7, half of them the south slices'
drain rows on their way to the merge at the north edge, and the top
tree's non-default rule lifts the peak over 100%. Paired routes on one
layout, each with one group taken out, gave (runs cong-r1 and record-4.3a):

========================================  ==============  ==============
Taken out                                 cong-r1         record-4.3a
========================================  ==============  ==============
nothing                                   342, 106%       952, 109%
the spares (244 cells)                    349, 108%       934, 109%
the ring node's clusters 09 and 10        343, 107%       not run
the hold buffers                          346, 106%       958, 108%
every scan input                          not run         866, 107%
the clock tree's non-default rule         281, 95%        685, 93%
========================================  ==============  ==============

No floorplan or spare change brought the figure under the spread that
layouts of the same sources show (342 to 952 tracks across cong-r1 to
cong-r3, scan-r1, scan-r2 and record-4.3a), and the goal of 122 tracks
(release 4.0's) was not reached. The specification says what remains
and why (*Vestibule-MXU specification*, section Outline). The map of this
release's layout, at its peak, by ``make congestion-map`` in run
release-4.3::

    Vertical layers M3, M5, M7, usage in percent, rows by y (um), columns by x (um)
      86.3  68  67  48  62  56  66  73  72  73  71  74  64  52  55  54  52
      84.0  65  68  50  61  59  66  76  77  79  76  80  67  56  58  52  52
      81.8  67  68  51  59  60  72  77  74  78  75  80  70  57  60  55  52
      79.5  69  64  56  61  62  70  76  73  81  73  76  68  60  64  61  55
      77.2  70  69  61  60  61  66  72  68  76  67  72  65  60  65  67  60
      74.9  65  72  59  63  62  62  70  62  66  59  70  63  61  69  68  59
            77  79  81  83  86  88  90  93  95  97  99 102 104 106 108 111

The first route of this release overflowed by 426 tracks, at 109% in
(96.9, 83.2) (99.2, 85.5) um, against release 4.2's 451 at 110%. The
global router's own rounds removed it before the route ended, and
detailed routing ended with no violation.

The top's scan chains and hold buffers
--------------------------------------

Release 4.3's sources through release 4.2's flow stopped at the route
stage, with hold buffers at 8.25% of the top's cell area against the
flow's limit of 8% (run cong-r8). Of the top's 8,212 scan hops, 5,874
joined flops under different clock nets, and 3,507 of these had hold
buffers on SI, against 22 of the 2,338 hops within one net. The chains now
take one clock net's flops at a time within 4 um blocks of their band
(``scan_gate_block``, 78e8aec and a2d374f), which left 3,265 hops across
nets and 24.3 mm of hops between flops, against 11.7 mm. The hold
buffers came to 5.17% of the top's cell area after the ECO. Blocks of
8 um joined fewer hops across nets but gave less setup and hold slack and
more power (run scan-r1). The chains keep their ports, clocks and
lengths, and the scan shift simulation passes; their order is new.

Release 4.2 against 4.3, the top
--------------------------------

==================================================  ==============  ==============
Figure, the top                                     release-4.2     release-4.3
==================================================  ==============  ==============
Setup at SS: top, flat (ps)                         99.4, 51.3      109.8, 51.3
Hold at FF: top, flat (ps)                          7.2, 9.1        8.4, 9.1
Offset of the top's registers, SS and FF (ps)       -2.0, +4.2      +0.3, +6.8
Skew and insertion delay at SS (ps)                 36.7, 382.4     43.4, 370.9
Slice taps' spread (ps)                             0.6             0.9
Hold buffers (cells, share of cell area)            4,915, 7.32%    3,390, 5.17%
Static drop                                         1.25%           1.24%
Workload power, the top's own (mW)                  9.295           9.253
  clock network                                     2.291           2.284
  registers                                         4.231           4.185
  combinational                                     2.773           2.784
Workload power, unit (mW)                           49.61           49.57
Synthesized cells                                   16,915          16,844
Cell area (um2)                                     5,256           5,221
Spare cells, clusters                               244, 16         274, 18
Spare flip-flops on ``clk``, on ``ring_clk``        15, 3           17, 3
First global route: overflow, peak                  451, 110%       426, 109%
==================================================  ==============  ==============

The release-4.2 column is from run rebuild-4.2, whose layouts are
release-4.2's byte for byte, the release-4.3 column from this run. Setup,
hold, drop, power and cells are sign-off's, offset, skew, insertion, taps
and hold buffers the project's checks, spares the spare report, the
overflow the router's. The top's synthesized cells fell by 71 with the new
``REVISION`` constant. Power by group comes from ``make power-groups``.

What was tried and not kept
---------------------------

* One spare cluster for the ring node (cong-r2), spares legalized with the
  other cells (cong-r3), the node's clusters without their extra cells
  (cong-r4), a density cap at the crossing (cong-r5), the drain merge's
  registers over the north slices (cong-r6) and the non-default rule on
  half the top's tree (cong-r7). Each made the first route worse or
  stopped on the hold buffer limit.
* Scan chains by clock net in 8 um blocks (scan-r1).
* record-4.3a: the first record run, whose final floorplan check found a
  clock tree buffer 42.5 um from the nearest spare cluster. The spare step
  now also serves the free rows (752b649), and record-4.3 recorded again.

Not run
-------

* No gate-level simulation with delays. The netlist runs use the kit's
  cell models without delays, with the slices in RTL.
* The short-reset and lockstep runs are RTL only, and the lockstep run
  compares status values between the two designs, not against a model.
* ``make port-slack`` was not run: the slack by interface in the
  integration notes is that of older runs.
* The drop of the top rests on the assumed bump array, and the memories'
  timing and power on their typical view and 2 mW each.
* The first global route goal was not met, as above.
