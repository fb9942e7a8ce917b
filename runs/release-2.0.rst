release-2.0: the 1 GHz speed grade
==================================

Release 2.0 is Vestibule-MXU closed at a ``clk`` period of 1.000 ns in
mode ``func`` at SS, with 5% OCV and 35 ps of setup uncertainty, on the
footprint and pins of release 1.2. ``make signoff SIGNOFF_ARGS=--release``
ran from a fresh clone of commit 1e3ce5f with an empty build folder, on
eight threads, beside the locked limits, in 1,460 s, and all 20 steps
passed. The lock check compared the limits, and the record check compared
the run with runs/signoff.csv::

    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    xcheck: ring_node on the routed top: BENCH PASS (build/tb/xcheck_netlist_ring_node.log)
    flat: setup WNS 40.7 ps, TNS 0.0 ps
    flat: worst hold 3.2 ps, total 0.0 ps
    budget: func_slow: every port group within its budget
    budget: func_fast: every port group within its budget
    check: mxu_slice: all 3 targets met
    check: mxu_top: all 10 targets met
    PASS  the check caught the offset
    scan: mxu_top: PASS in 1 s (build/scan/mxu_top/shift.log)
    20 passed, 0 failed

The rows of runs/signoff.csv came from the record run before it
(runs/record-2.0.rst), at commit 10261ce, from an empty build folder too.
Sign-off refuses ``--record`` together with ``--release``. The commits in
between change only a report script and run records, and the final DEF
files of both levels are byte for byte those of the record run.

The steps were the testbench with the two-unit ring chain, the four-state
runs on the RTL, both whole sign-off runs, both hand-offs, the four-state
runs on the routed top, flat timing at SS and FF in both modes, the slice
budgets, the target checks (the offset and the SLVT share among them) and
the scan shift of both levels, each own check with its bad input.

CI
--

``.ci/run`` on a fresh clone of commit 0b5fcdc (release 2.0 with documents
and run records only), with an empty build folder and an empty HOME,
passed 10 of 10 steps in 405 s: the lock, design, bench, coverage and
mutants of both levels, the two-unit ring chain, the slice's widths, the
slice flow through placement with its equivalence check, early sign-off of
both levels and the floorplan check with its bad case, which now passes at
54.2%.

What was not run: the protocol models (``make model``, outside CI and
sign-off), timing of a chain of two hardened units through their Liberty
views, and a timing of release 2.0 at 1.111 ns, which a layout that closes
at 1.000 ns meets with the same port delays. The figures of release 1.2
below are those of runs/release-1.2.rst, and its Vt shares come from the
target check of this release run on release 1.2's layout, rebuilt from
commit f997fb6 in a folder of its own. Paths through the backing memory
rest on its typical-only timing view, so their figures are estimates.

Path groups before and after
----------------------------

``make path-groups`` times both levels flat at SS in mode ``func`` and
sorts every end within 100 ps of failing by cause. Before is release 1.2's
routed layout timed at 1.000 ns, after is release 2.0's routed layout. The
depth is the number of cells on the worst path, and the wire share is the
part of its data path delay spent in nets.

=========================  ===================================  ===================================  =====================================
Group                      Before: failing ends, worst slack,   After: failing ends, worst slack,    Fixed by
                           depth, wire share                    depth, wire share
=========================  ===================================  ===================================  =====================================
Grant and bank select      528, -67.0 ps, 24 cells, 0.4%        0, +63.7 ps, 21 cells, 0.6%          synthesis at 1.000 ns
Accumulate loop in the PE  12, -66.7 ps, 23 cells, 0.3%         0, +50.4 ps, 22 cells, 0.3%          synthesis at 1.000 ns
Multiply stage in the PE   148, -58.0 ps, 20 cells, 0.3%        0, +40.7 ps, 18 cells, 0.3%          synthesis at 1.000 ns
Drain merge                0, +19.6 ps                          none within 100 ps                   nothing needed
Memory paths (estimate)    0, +47.3 ps                          none within 100 ps                   nothing needed
Scan ports in ``func``     0, +39.5 ps                          0, +75.9 ps                          nothing needed
Operand broadcast          none within 100 ps                   none within 100 ps                   nothing needed
Top-to-slice ports         none within 100 ps                   none within 100 ps                   nothing needed
Other                      0, +24.1 ps (ring counters)          none within 100 ps                   nothing needed
=========================  ===================================  ===================================  =====================================

All 688 failing ends of release 1.2 lay inside the PEs, and all were logic
depth, with under 0.5% of their delay in wire. The grant and bank select
group there is the PE's accumulate loop seen from the bank select flop. The
synthesis builds its adders and products to the clock that it is given, and
for 1.111 ns it had built the upper half of the 32-bit accumulate as a
ripple chain. Synthesized at 1.000 ns, the same RTL placed with no failing
end (run speed-r1), so no RTL change, floorplan change or SLVT step was
needed. The new synthesis cost area, which the fixed outline of the slice
could not take (55.1% against 54% at the floorplan), and synthesis at high
effort, best of four draws, took it back to 54.2% (run speed-r2).

Release 1.2 against release 2.0
-------------------------------

==================================================  =====================  =====================
Figure                                              release 1.2            release 2.0
==================================================  =====================  =====================
``clk`` period in mode ``func``                     1.111 ns               1.000 ns
Setup at SS: slice, top, flat (ps)                  51.6, 120.2, 44.0      46.9, 106.3, 40.7
Hold at FF: slice, top, flat (ps)                   13.9, 7.2, 2.5         13.7, 6.8, 3.2
Insertion delay, flat, SS (ps)                      344.1                  358.8
Skew over all ``clk`` registers, flat, SS and FF    36.6, 29.4             30.6, 29.6
Slice taps apart, flat (ps)                         0.2                    0.7
Offset of the top's registers, SS and FF (ps)       -7.9, +8.8             -7.7, +9.2
Slice inputs, latest at SS and earliest at FF (ps)  304.6, 32.1            444.0, 35.3
Slice outputs, setup at SS and hold at FF (ps)      564.7, 10.8            512.6, 3.6
SLVT share, slice and top                           0%, 0%                 0%, 0%
LVT share, slice and top                            21.7%, 6.0%            17.2%, 7.0%
Hold buffers, slice and top (% of cell area)        2.89, 5.94             4.36, 6.90
Static drop, slice and top                          0.29%, 1.23%           0.31%, 1.33%
Workload power at TT, unit (mW)                     87.8                   95.5
Leakage at TT, slice and top's own cells (mW)       0.261, 0.012           0.261, 0.013
Cell area, slice and top (um2)                      1,728.8, 5,316.1       1,759.2, 5,320.6
Cells synthesized, slice and top                    9,945, 18,080          9,761, 17,824
Cells placed, slice and top                         11,339, 31,473         11,436, 31,188
Wire, slice and top (um)                            68,220, 265,070        68,854, 273,688
==================================================  =====================  =====================

The speed cost 8.7% of power and 1.0% of cell area. The workload's power
at TT rose from 87.8 to 95.5 mW, against 11.1% more cycles a second.
Leakage stayed at about 1.06 mW in the unit, since no cell is SLVT. The
slice's cells grew by 30.4 um2 (1.8%), of which 26.6 um2 are hold buffers,
while its synthesized area is within 2 um2 of release 1.2's. The top's
cells grew by 4.5 um2. The drops rose with the power, to 0.31% of 0.5% in
the slice and 1.33% of 1.5% at the top.

The offset of the top's registers is -7.7 ps at SS and +9.2 ps at FF, with
0.8 ps to spare at FF. The two corners of this layout lie 16.9 ps apart, so
a trim that centres them cannot bring the larger below about 8.5 ps
(runs/speed-r3.rst). The earliest slice input at FF is 35.3 ps, 5.3 ps over
its budget, and the drain outputs' hold at FF 3.6 ps, 23.6 ps over theirs.

The hand-off
------------

Release 1.2's abstracts were built from commit f997fb6 in a folder of
their own (``make handoff``), and their final DEF files came out with the
same SHA-256 as release 1.2's. scripts/lef_pins.py compared them with the
abstracts of the release run (those of the record run gave the same)::

    pins: 367 in release-1.2/mxu_slice.lef, 367 in build/mxu_slice/handoff/mxu_slice.lef
    pins: 0 missing, 0 added, 0 with another direction, layer or shape
    PASS  all 367 pins stand at the same place, on the same layer, with the same shape
    pins: 778 in release-1.2/mxu_top.lef, 778 in build/mxu_top/handoff/mxu_top.lef
    pins: 0 missing, 0 added, 0 with another direction, layer or shape
    PASS  all 778 pins stand at the same place, on the same layer, with the same shape

The script failed, as it must, on a copy of the new slice abstract with
one edge of ``op_valid`` moved by 72 nm. The outlines are release 1.2's
(the slice 3,810.5 um2 at 993 sites by 245 rows, the top 25,110.2 um2).
For the parent only the timing views and the clock arrivals changed
(*Vestibule-MXU integration notes*, section What changed for you in
release 2.0).
