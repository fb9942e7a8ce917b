power-r5: the slices' input budget in the hold repair, 65 ps
============================================================

The top rebuilt from its sources at commit 384e24b with a hold uncertainty
of 65 ps at the slices' clock pins in the flow's constraints, on the slice
of power-r2, 8 threads. The trim made the same choice as on power-r3.

====================================================  ==============  ==============
Figure                                                power-r3        power-r5
====================================================  ==============  ==============
Setup at SS, top (ps, router's timer)                 87.8            77.7
Hold at FF, top (ps)                                  9.0             9.1
Flat setup at SS, hold at FF (ps)                     51.3, 9.1       51.3, 9.1
Offset of the top's registers, SS and FF (ps)         -0.9, +4.6      -1.4, +4.4
Hold buffers after the tree, after the ECO            -, 6.64%         7.55%, 7.82%
Earliest slice input after the slices' clock (ps)     23.2            47.9
Slice inputs under the 30 ps budget                   71 of 396       0 of 396
Top's first global route overflow (tracks), peak      457, 110%       456, 109%
====================================================  ==============  ==============

``make slice-budgets`` passed. The repair lifted every input well past the
budget (tenth percentile 58.1 ps, median 73.1 ps), since it works on the
tree stage's estimate and the ECO adds more after routing, and the hold
buffers came within 0.18% of the 8% limit. The next run takes the
uncertainty down by the 18 ps that the earliest input had in hand, less
about 6 ps (power-r6).
