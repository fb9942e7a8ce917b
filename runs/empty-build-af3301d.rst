make signoff from an empty build at af3301d
===========================================

``make signoff`` ran from a fresh clone of commit af3301d with an empty build
folder, on eight threads, in about 45 minutes. The clone had no locked limits
beside it, so the lock check read not applicable. The layouts came out with
exactly the figures of slice-r7 and top-r7, which shows that the flow repeats
at a fixed thread count.

::

    SIGNOFF PASS mxu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat: setup WNS 39.4 ps, TNS 0.0 ps
    flat: worst hold 2.0 ps, total 0.0 ps
    FAIL  bench_macs_per_cycle: no FIGURE macs_per_cycle line in build/tb/workload.log, ...
    15 passed, 1 failed

Both sign-off runs passed, with the slice's new outline goal (3,836.6 um2
against 3,760 to 3,915) and the record check at both levels. The one failed
step was the top's target check, which reads the throughput and latency
figures from the testbench logs. ``make signoff`` ran the testbench after
that check, so from an empty build the logs did not yet exist. The earlier
full run (signoff-full) had read the logs of a run before it. The testbench
now runs first (commit b153040).

==========================================  ==============  ==============
Figure                                      mxu_slice       mxu_top
==========================================  ==============  ==============
Setup slack, SS (ps)                        49.1            62.9
Hold slack, FF (ps)                         13.6            1.9
Clock latency, SS (ps)                      203.8           324.4
Clock skew (ps)                             13.6            29.7
Cell area (um2)                             1,758.2         5,298.3
Power of the workload (mW)                  19.6            88.3
==========================================  ==============  ==============

The slice budget check did not exist yet at this commit and was not run.
