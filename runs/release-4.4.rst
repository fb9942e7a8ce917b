release-4.4: release 4.4 signed off
===================================

Release 4.4 is commit 08ba12d. Run release-4.4 was ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of 08ba12d beside the lock, with an
empty build folder and 8 threads: 48 of 48 steps passed in 2,087 s, with
SIGNOFF PASS at ``mxu_slice`` (29 passed) and ``mxu_top`` (30 passed), the
locked limits and testbench compared and the record of run record-4.4
checked. Both goals of power and the area goal are met: 10.08 mW a slice
(at most 10.1), 49.65 mW for the unit (at most 50.0) and 26,569.5 um2 (at
most 26,600). Every own check passed and failed on its bad input. The
final DEFs are byte-equal to record-4.4's (7f1d5992 and f56313c0, SHA-256,
first eight digits), and the slice's also to releases 4.2 and 4.3. CI
passed 20 of 20 steps in 638 s on a clean clone of 08ba12d with an empty
``HOME``, beside this run (run ci-4.4).

Release 4.4 is new base layers of the top. The slices keep release 4.2's
layouts, every cycle count, the pins and the outlines are release 4.2's,
and ``REVISION`` reads 0x0000_4400.

Resets at the start of a crossing transfer
------------------------------------------

The ring side's ``CTRL`` sender had ``ring_reset_n`` in its start term and
the core side's status sender ``core_rst_n`` in its load term. Each term
loads a holding register and sets the transfer's request. Both resets come
straight from a reset synchronizer that clears its output at once, so a
reset that fell in the setup and hold window of the edge that ends a start
cycle could reach the request and each holding bit at a different time:
the request set, some holding bits loaded and others not. The request then
lasted one cycle of the sender's clock before its own reset cleared it,
long enough for the other domain, which was not in reset, to take the
mixed value (a ``CTRL`` of, say, 0x0 or 0xF on the command ports for the
ring reset and about five ring cycles after it, or a status read mixing
two samples). The terms now leave the reset out (2360040). The request
flops' own resets and the settle counters, whose registers change only at
edges, stop every transfer from the first edge in reset on, so nothing
else changes.

A simulation without delays cannot show a reset and an edge racing, so the
directed run (tests/reset/tb_reset_mid_cycle.sv) watches the two terms
instead: each reset falls at 0.1, 0.5 and 0.9 of a cycle in which its term
is high, and a change of either term away from its own clock's rising edge
fails the run. The bench also checks that the core enables only ever hold
a written ``CTRL`` value. On release 4.3's RTL (``make
reset-mid-cycle-bad``)::

    reset mid cycle: 6 of 6 cases reached their term high, 3 CTRL and 3 status term changes between edges
    reset-mid-cycle-bad: RESET MID CYCLE FAIL, exit status 0, 0 failed assertions
    PASS  ERROR 138.000 ns: CTRL start term went to 0 0.500 ns after a ring_clk edge, with ring_rst_n 0
    PASS  ERROR 459.600 ns: status load term went to 0 0.100 ns after a clk edge, with rst_n 0

On this release's RTL (``make reset-mid-cycle``)::

    reset mid cycle: 6 of 6 cases reached their term high, 0 CTRL and 0 status term changes between edges
    reset-mid-cycle: RESET MID CYCLE PASS, exit status 0, 0 failed assertions

Every other crossing was read for the same fault: the two acknowledges
and the core-settled flag are single flops whose set terms hold no reset,
and the receivers' registers sit in the domain that is in reset. The
short-reset run, the testbench's ring and reset runs and the lockstep run
against the fold's RTL (four seeds, ``REVISION`` 0x4200 against 0x4400 the
one known difference, 1,006 to 1,064 reads) passed unchanged.

The top's early sign-off in CI
------------------------------

CI places the top, but its early sign-off read the top's synthesized
netlist, with the slice as a block without timing arcs, so the paths into
and out of the slices and whether the top's exceptions still match a path
were not judged at a landing. The early run now reads the top's placed DEF
(``build/mxu_top/3_place.def``) with the slice's views from the slice's
placement, the same that the top's placement used, passed by ``-D`` as
``slice_slow``, ``slice_typical`` and ``slice_fast`` (signoff/mxu_top.toml
keeps the hand-off views as their defaults). In ci-4.4::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL mxu_top (not signed off): 4 passed; not applicable: lock

(The lock is not applicable in CI, which has no locked copy beside the
clone.)

Release 4.3 against 4.4, the top
--------------------------------

==================================================  ==============  ==============
Figure, the top                                     release-4.3     release-4.4
==================================================  ==============  ==============
Setup at SS: top, flat (ps)                         109.8, 51.3     119.2, 51.3
Hold at FF: top, flat (ps)                          8.4, 9.1        7.4, 9.1
Offset of the top's registers, SS and FF (ps)       +0.3, +6.8      -0.2, +7.0
Skew and insertion delay at SS (ps)                 43.4, 370.9     40.3, 372.3
Slice taps' spread (ps)                             0.9             0.8
Earliest slice input at FF (ps, budget 30)          37.1            33.1
Hold buffers (cells, share of cell area)            3,390, 5.17%    3,455, 5.21%
Static drop                                         1.24%           1.24%
Workload power, the top's own (mW)                  9.253           9.335
  clock network                                     2.284           2.308
  registers                                         4.185           4.177
  combinational                                     2.784           2.850
Workload power, unit (mW)                           49.57           49.65
Synthesized cells                                   16,844          16,824
Cell area (um2)                                     5,221           5,268
Spare cells, clusters                               274, 18         289, 19
Spare flip-flops on ``clk``, on ``ring_clk``        17, 3           18, 3
First global route: overflow, peak                  426, 109%       1,273, 108%
==================================================  ==============  ==============

The release-4.3 column is from run release-4.3, the release-4.4 column
from this run (equal to record-4.4's). The earliest slice input is
``swap_valid`` of ``u_slice0`` (``make slice-budgets``). The first global
route's peak lies in the spine's middle north of the channel, (91.2, 86.6)
to (93.5, 88.9) um, as in release 4.3, and the router's own rounds removed
the overflow; detailed routing ended with no violation. The goal of 122
tracks stays unmet and is listed in the README.

Not run or not shown
--------------------

- No gate-level simulation with delays, so the mid-cycle run shows the
  terms at RTL, not the flops' timing at the race.
- Port slack by interface (``make port-slack``), whose figures in the
  integration notes stay record-2.3's.
- The count of the top's scan hops that cross clock gate branches was not
  taken again (about 3,300 of 8,200 on release 4.3's layout).
