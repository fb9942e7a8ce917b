power-r6: the release 4.2 top
=============================

The top rebuilt from its sources at commit 384e24b with the hold
uncertainty at the slices' clock pins set to 53 ps in the flow (committed
as 3742950), on the slice of power-r2, 8 threads. These are the layouts
that run record-4.2 signed off.

====================================================  ==============  ==============
Figure                                                power-r5        power-r6
====================================================  ==============  ==============
Setup at SS, top (ps, router's timer)                 77.7            88.2
Hold at FF, top (ps)                                  9.1             9.0
Flat setup at SS, hold at FF (ps)                     51.3, 9.1       51.3, 9.1
Offset of the top's registers, SS and FF (ps)         -1.4, +4.4      -2.0, +4.2
Hold buffers after the tree, after the ECO            7.55%, 7.82%    7.06%, 7.32%
Earliest slice input after the slices' clock (ps)     47.9            35.3
Slice inputs, tenth percentile and median (ps)        58.1, 73.1      47.4, 60.8
Top's first global route overflow (tracks), peak      456, 109%       451, 110%
====================================================  ==============  ==============

``make flat-timing`` and ``make slice-budgets`` passed at both corners.
