power-r2: the release 4.2 layouts before the record run
=======================================================

Both levels built from their sources at commit 85d64b9 (the gated RTL, the
ring node's extra spares, the slice's tie move and the trim allowance of
power-r1), 8 threads, to the slice's hand-off and the top's final database.
Sign-off's power check ran on each level alone, as in power-r1.

====================================================  ==============  ==============
Figure                                                power-r1        power-r2
====================================================  ==============  ==============
Workload power, slice (mW)                            10.07           10.08
Workload power, the top's own cells (mW)              9.07            9.02
Workload power, unit: top and 4 slices (mW)           49.34           49.34
Setup at SS: slice, top (ps, router's timer)          31.3, 95.2      43.6, 40.4
Hold at FF: slice, top (ps)                           13.1, 9.1       13.7, 8.8
Flat setup at SS, hold at FF (ps)                     31.3, 5.0       51.3, 9.1
Offset of the top's registers, SS and FF (ps)         -3.5, +7.2      -8.0, +1.8
Slice register clock latency at SS, FF (ps)           207.5, 112.3    218.2, 118.4
Hold buffers: slice, top (cell area)                  4.88%, 7.61%    4.33%, 7.26%
Slice's first global route overflow (tracks), peak    1,808, 122%     857, 106%
Top's first global route overflow (tracks)            not recorded    833
Spare flip-flops of the top, on ring_clk              17, 1           19, 3
====================================================  ==============  ==============

The slice's tree came out one leaf level deeper than on power-r1 (5 of its
40 register gates drive their flops directly, against 27), so its registers
are clocked 10.7 ps later at SS and 6.1 ps later at FF. The trim could then
not centre the top on the slices: with LVT taps and every upper level of the
top's tree in RVT it predicted -9.2 ps at SS and +1.5 ps at FF, and flat
timing measured -8.0 and +1.8 ps, inside the 10 ps limit at both corners.
The top's setup fell to 40.4 ps at SS (flat 51.3 ps). The slice's power goal
is met by 0.02 mW.
