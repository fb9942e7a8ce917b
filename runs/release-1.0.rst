release-1.0: make signoff from an empty build at 91f0430
=========================================================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
91f0430 with an empty build folder, on eight threads, in 2,091 s. The clone
stood beside the locked limits, so the lock check compared them. Every step
passed, and both levels gave SIGNOFF PASS under the release bars::

    SIGNOFF PASS mxu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat: setup WNS 44.0 ps, TNS 0.0 ps
    flat: worst hold 10.1 ps, total 0.0 ps
    budget: func_slow: every port group within its budget
    budget: func_fast: every port group within its budget
    check: mxu_top: all 9 targets met
    check: mxu_slice: all 3 targets met
    18 passed, 0 failed

The layouts came out with exactly the figures of top-r10 and slice-r10 at
commit 290218b, whose sign-off figures runs/signoff.csv holds, so the record
check passed at both levels. The steps were the testbench and the four-state
run, both whole sign-off runs, both hand-offs, flat timing, the slice
budgets, the target checks of both levels and the scan shift simulation of
both levels. Each of the project's checks was also run on its bad input and
failed as it must: a slice register cut from its clock (flat timing), the
wire to ``u_slice2/drain_valid`` with a thousand times its resistance (slice
budgets, 2,342 ps against 560), the slice set to 60% (targets), a workload
log at 48 MACs per cycle (targets) and a cut chain at each level (scan).

======================================  ==============  ==============
Figure                                  mxu_slice       mxu_top
======================================  ==============  ==============
Setup slack, SS, func (ps)              51.6            143.7
Hold slack, FF (ps)                     13.9            7.6
Setup slack, SS, shift (ns)             3.69            0.85
Clock latency, SS (ps)                  192.3           338.2
Clock skew (ps)                         23.7            32.8
Cell area (um2)                         1,728.8         5,444.7
Synthesized cells                       9,945           18,300
Hold buffers (% of cell area)           2.89            7.56
Static drop (% of supply)               0.29            1.23
DRC violations                          0               0
Power of the workload, TT (mW)          19.4            88.0
======================================  ==============  ==============

Flat timing read an insertion delay of 372.5 ps and a skew of 57.0 ps over
all 16,071 ``clk`` registers at SS, with the four slice taps 1.1 ps apart.
The table gives the worst slack of each path group between the levels, over
the four slices (the slice in brackets), from ``build/targets/flat/*.log``.

==============================  ============  ============  ============  ============
Paths (ps)                      func, SS,     func, FF,     shift, SS,    shift, FF,
                                setup         hold          setup         hold
==============================  ============  ============  ============  ============
``op_*`` into the slice         499.3 (0)     57.8 (1)      9388.3 (0)    57.8 (1)
``swap_*`` into the slice       722.7 (2)     58.1 (1)      9611.7 (2)    58.1 (1)
``drain_*`` into the slice      572.9 (2)     68.9 (3)      9461.9 (2)    68.9 (3)
``rst_n`` into the slice        608.0 (2)     78.5 (1)      9497.0 (2)    78.5 (1)
``scan_*`` into the slice       164.2 (2)     67.7 (1)      4609.2 (2)    67.7 (1)
``drain_data`` out              344.5 (0)     20.7 (3)      9233.5 (0)    20.7 (3)
``scan_out`` out                122.2 (0)     86.6 (3)      4567.2 (0)    86.6 (3)
==============================  ============  ============  ============  ============

The worst flat setup path (44.0 ps) lies inside a slice, and the worst flat
hold path (10.1 ps) runs from ``l2_ld_data`` into the landing flops of the
top. Flat timing also timed setup at FF and hold at SS in both modes, with
no miss.

Four mutants survived the mutant check, which passed at both levels. At the
top, one inverts a bit of a constant in the drain's completion pipeline,
which never differs while its valid bit is set, and one inverts the clock
of one PE clock gate, which a simulation without delays cannot tell apart.
In the slice, ``u_swap.held_spill`` stuck at 1 spills a victim that is clean
or empty. A clean victim's bank holds what the backing store already holds,
and an empty bank exists only after reset, when every context is unwritten
and is therefore filled with zeros whatever the store holds. The capture of
``held_out_ctx`` in every cycle rather than at ``swap_valid`` changes nothing
while the top holds ``swap_out_ctx`` steady for a whole swap, which it does.
No test at the pins can kill these four, so they stay listed.

Not run: the protocol models (``make model``, outside CI and sign-off), the
CI steps (run separately at commit 3279ac0, 9 of 9 passed in 733 s with an
empty HOME), and any timing with a package model, since none exists. The
memory's figures rest on its typical-only view and the top's drop on the
assumed bump array.
