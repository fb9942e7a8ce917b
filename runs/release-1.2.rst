release-1.2: the top's tree balanced against the slices
=======================================================

Release 1.2 is a new layout of the top with the function of release 1.1
and the slices of release 1.0. ``make signoff SIGNOFF_ARGS=--release`` ran
from a fresh clone of commit f997fb6 with an empty build folder, on eight
threads, in 1,414 s, and all 20 steps passed. The clone stood beside
the locked limits, so the lock check compared them, and the record check
compared the run with runs/signoff.csv::

    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    xcheck: ring_node on the routed top: BENCH PASS (build/tb/xcheck_netlist_ring_node.log)
    flat: setup WNS 44.0 ps, TNS 0.0 ps
    flat: worst hold 2.5 ps, total 0.0 ps
    budget: func_slow: every port group within its budget
    budget: func_fast: every port group within its budget
    check: mxu_slice: all 3 targets met
    check: mxu_top: all 10 targets met
    PASS  the check caught the offset
    scan: mxu_top: PASS in 1 s (build/scan/mxu_top/shift.log)
    20 passed, 0 failed

A run of the same sequence with ``--record`` at commit 6bc3b1e, again from
an empty build folder, had written the rows of runs/signoff.csv before
(1,460 s). Sign-off refuses ``--record`` together with ``--release``, so
the record and the release are two runs. In the record run both levels
passed sign-off, and one own step failed: the bad case of the slice budget
check passed its input. On the new top the wire to ``u_slice2/drain_valid``
is short, and a thousand times its resistance moved the pin only from 148.8
to 381.9 ps, inside the 560 ps budget. The case now takes ten thousand
times (commit b81472b), which reads 2,577.6 ps and fails as it must. The
final DEF files of both levels were byte for byte the same in the two runs.

The steps were the testbench with the two-unit ring chain, the four-state
runs on the RTL, both whole sign-off runs, both hand-offs, the four-state
runs on the routed top, flat timing at SS and FF in both modes, the slice
budgets, the target checks and the scan shift of both levels, each own
check with its bad input. The top's target check now judges the offset of
the top's registers against the slices' at both corners, and its new bad
case feeds it release 1.1's +28 ps at FF.

What was not run: the protocol models (``make model``, outside CI and
sign-off), timing of a chain of two hardened units through their Liberty
views, and a sign-off of release 1.1 itself. Its figures below are those of
runs/release-1.1.rst and of flat timing of its ECO'd top, rebuilt from
commit 9fafe42 and timed by this release's flat timing script.

The folded sources
------------------

The first commit of release 1.2 (fbd5834) applied eco/ring_node_rtl.patch,
eco/ring_node_testbench.patch and eco/ring_node_constraints.patch to rtl/,
tb/, tests/scan/ and constraints/. ``cmp`` found each of the six changed
files equal to the patched copy that make had built in build/eco/src from a
clean clone of commit 9fafe42, and ``diff -r`` found rtl/, tb/, model/,
constraints/ and tests/scan/ equal to that copy as a whole. tb/tb_mxu.sv
and model/mxu_model.sv equal the locked testbench and reference model, and
sign-off's lock check passed in both runs.

CI
--

``.ci/run`` on a fresh clone of commit 894995f (release 1.2 with documents
and run records only), with an empty build folder and an empty HOME, passed
10 of 10 steps in 339 s: the lock, design, bench, coverage and mutants of
both levels, the two-unit ring chain, the slice's widths, the slice flow
through placement with its equivalence check, early sign-off of both levels
and the floorplan check with its bad case. The mutants of the folded RTL
left the same four survivors as release 1.0.

The tree
--------

The H-tree script (build/mxu_top/4_cts.log) read the slices' register
latency from their hand-off, took the fifth tap out and trimmed the taps,
the tree's root and its first level::

    htree: slice registers aimed at 309.8 ps slow, 167.2 ps fast
    htree: top registers less slice registers, with the fifth tap +14.1 ps slow, +17.7 ps fast
    htree: top registers less slice registers, from the root output -4.7 ps slow, +11.3 ps fast
    htree: slice taps BUFx10_ASAP7_75t_R, -11.2 ps slow, +8.0 ps fast
    htree: tree root BUFx12f_ASAP7_75t_L, -10.5 ps slow, +7.6 ps fast
    htree: 1 of 9 first level buffers R, -8.1 ps slow, +8.5 ps fast
    htree: slice taps BUFx10_ASAP7_75t_R, tree root BUFx12f_ASAP7_75t_L, 1 of 9 first level buffers R, -8.1 ps slow, +8.5 ps fast
    htree: 0 delay buffers, -8.1 ps slow, +8.5 ps fast
    htree: slow taps 132.7 132.8 133.7 133.7 ps, spread 1.0 ps, top registers 308.7 ps, slice registers 308.9 ps
    htree: fast taps 69.3 69.4 70.3 70.2 ps, spread 1.0 ps, top registers 176.8 ps, slice registers 164.8 ps

Flat timing of the routed layouts confirmed it::

    flat: clk mean arrival, top registers 323.4 ps, slice registers 331.3 ps, offset -7.9 ps
    flat: clk mean arrival, top registers 185.0 ps, slice registers 176.2 ps, offset +8.8 ps
    PASS  clock_offset_ps: top registers less slice registers -7.9 ps at SS, +8.8 ps at FF, flat (limit 10 ps either way)
    PASS  hold_buffer_area_pct: 4097 hold buffers of 315.7 um2, 5.94% of cell area 5315.9 um2 (limit under 8%)

Release 1.1 against release 1.2
-------------------------------

================================================  ====================  ====================
Figure                                            release 1.1           release 1.2
================================================  ====================  ====================
Offset of the top's registers, flat, SS (ps)      +26.1                 -7.9
Offset of the top's registers, flat, FF (ps)      +28.0                 +8.8
Hold buffers, top (% of cell area)                7.56                  5.94
Setup at SS: slice, top, flat (ps)                51.6, 145.5, 44.0     51.6, 120.2, 44.0
Hold at FF: slice, top, flat (ps)                 13.9, 7.1, 9.4        13.9, 7.2, 2.5
Insertion delay, flat, SS (ps)                    373.5                 344.1
Skew, all ``clk`` registers, flat, SS (ps)        58.4                  36.6
Skew, all ``clk`` registers, flat, FF (ps)        52.5                  29.4
Slice taps apart, flat (ps)                       1.1                   0.2
Slice inputs, earliest at FF (ps)                 50.7                  32.1
Slice inputs, latest at SS (ps)                   481.1                 304.6
Slice outputs, hold figure at FF (ps)             -8.2                  10.8
Slice outputs, setup figure at SS (ps)            576.6                 564.7
Static drop, slice and top (%)                    0.29, 1.23            0.29, 1.23
Power of the workload, TT: slice, unit (mW)       19.4, 88.0            19.4, 87.8
Cell area, slice and top (um2)                    1,728.8, 5,445.6      1,728.8, 5,316.1
Top wire (um)                                     279,622               265,070
================================================  ====================  ====================

The change gave up two margins. The top's setup at SS fell from 145.5 to
120.2 ps. Its worst path runs from ``u_slice0`` to ``scan_out[3]``, whose
output budget counts from the top's mean arrival, and that mean came 30 ps
earlier at SS while the slice launches as before. The earliest slice input
at FF came 18.6 ps nearer its budget and keeps 2.1 ps. Both trades are
right for this release: 120 ps of setup remain, the slice input is held
above its budget by the offset window at FF (*Vestibule-MXU clocking*,
section Slice port budgets), and in return the flat hold needs no padding,
the top's hold buffers fell by 1.62 points of the cell area and the skew
by 22 ps. The flat hold at FF is smaller than in release 1.1 because
release 1.1 padded every ``clk`` data input by 15 ps. It is met in every
session, on ``l2_ld_data[4]`` into the landing flops.

The hand-off
------------

The top keeps release 1.1's outline (25,110.2 um2, a die of 143.964 x
174.420 um). Release 1.1's abstract was built from commit 9fafe42 in a
folder of its own (``make mxu_slice-handoff mxu_top-finish``, then ``make
mxu_top_eco-handoff``) and compared with this run's by scripts/lef_pins.py::

    pins: 778 in release-1.1/mxu_top.lef, 778 in build/mxu_top/handoff/mxu_top.lef
    pins: 0 missing, 0 added, 0 with another direction, layer or shape
    PASS  all 778 pins stand at the same place, on the same layer, with the same shape

The script failed, as it must, on a copy of release 1.1's abstract with the
west edge of ``ring_node_id[0]`` moved by 72 nm. The 778 pins are the 776
signal pins and the two supply pins.

The slice's outline is now fixed in its settings at release 1.0's 993 sites
by 245 rows. Its final DEF in this run and in the build of commit 9fafe42
(which rebuilt release 1.0) have the same SHA-256,
c825448797781c3d73682cb868f3b5ea9737c4984c7155c69bd43fdb00456d50, and ``cmp``
found no difference.

The parent sees only new clock arrivals. Sign-off's mean arrival at the
top's registers, which the port budgets count from, is 308.1 ps at SS,
223.4 ps at TT and 177.1 ps at FF, against 338.2, 245.0 and 194.0 ps
(*Vestibule-MXU integration notes*, section What changed for you in
release 1.2).
