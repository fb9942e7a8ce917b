power-r3: the trim aimed late at FF
===================================

The top rebuilt from its sources at commit 384e24b (one register a buffer
entry and a tag stage, the trim aimed at -4 ps at SS and +6 ps at FF with
weaker RVT roots for the top's tree), on the slice of power-r2, 8 threads.

The trim took LVT-sized RVT taps (BUFx12f), a BUFx8 RVT root for the top's
tree and one upper-level buffer in RVT, and predicted -2.1 ps at SS and
+4.6 ps at FF. Flat timing measured -0.9 and +4.6 ps. Setup at SS is
87.8 ps (flat 51.3 ps, a slice path), hold at FF 9.0 ps (flat 9.1 ps), hold
buffers 6.64% of the top's cell area, and the first global route overflows
by 457 tracks (110% at its peak, at (86.6, 78.7) um).

The slices' input budget failed more widely than on power-r2: the earliest
input of ``u_slice0`` came 23.2 ps after the slice registers' clock at FF
(``op_a[2]``), and ten groups of inputs missed 30 ps. The offset of the
top's mean is not what sets it. The launch flops of the slices' inputs
(``u_spine.op_*``, ``u_sched.swap_*``, ``u_drain.slice_drain_*``,
``slice_rst_n``) stood 158 to 167 ps into the tree at FF, about 5 ps before
the top's mean, and the slices' timing views check only the port flops'
own hold, about 60 ps after the slice's clock pin, so no repair step saw
the budget. The next run gives the flow's hold repair the budget as a hold
uncertainty at the slices' clock pins (power-r4).
