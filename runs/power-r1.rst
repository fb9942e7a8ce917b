power-r1: the first layouts with the register clock gates
=========================================================

Both levels built from their sources at commit 145afb8 with the gated RTL in
the work tree (committed unchanged as 95d733a), on the 4.0 floorplan and
flow, without the ring node's extra spares or the slice's tie move. Make
built the slice to its hand-off and the top to its final database, 8
threads, and sign-off's power check ran on each level alone
(``signoff run --only power``, out of the build folder, so the top's run
counted the slices at 0 W).

====================================================  ==============  ==============
Figure                                                release-4.1     power-r1
====================================================  ==============  ==============
Workload power, slice (mW)                            10.32           10.07
Workload power, the top's own cells (mW)              11.13           9.07
Workload power, unit: top and 4 slices (mW)           52.42           49.34
Setup at SS: slice, top (ps, router's timer)          50.3, 84.8      31.3, 95.2
Hold at FF: slice, top (ps)                           11.4, 7.3       13.1, 9.1
Flat setup at SS, hold at FF (ps)                     45.4, 6.2       31.3, 5.0
Offset of the top's registers, SS and FF (ps)         -3.4, +4.6      -3.5, +7.2
Insertion delay, skew at SS (ps)                      356.6, 36.5     363.5, 39.1
Hold buffers: slice, top (cell area)                  4.58%, 6.86%    4.88%, 7.61%
Slice's first global route overflow (tracks)          1,942           1,808
====================================================  ==============  ==============

Both power goals were met on this build, the slice's by 0.03 mW. The
slice's worst setup path is a PE accumulator path whose launch bank's gate
drives a leaf buffer while the capture bank's gate drives its 32 flops
directly: the tree builder sized 27 of the slice's 40 register gates to
ICGx8DC and gave them no leaf buffer (0.16 mW in those gates, against
0.07 mW and 124 leaf buffers in release 4.1, a wash with the leaf buffers
saved).

The H-tree trim predicted -4.8 ps at SS and +5.8 ps at FF for the offset,
and flat timing measured -3.5 and +7.2 ps, so the trim's allowance for the
placement estimate was set again from this build (-3.9 and -1.6 ps, c76a657).
The slice's first global route was again most crowded at 122% over the
second memory's north end, on the first memory's write-mask ties (review
row and fix in 8e03513). The design review of the gates (rows R1 to R6 in
*Vestibule-MXU design review*) timed its gating checks on this build.
