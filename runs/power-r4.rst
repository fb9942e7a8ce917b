power-r4: the slices' input budget in the hold repair, 100 ps
=============================================================

The top rebuilt from its sources at commit 384e24b with a hold uncertainty
of 100 ps at the slices' clock pins in the flow's constraints (mode
``flow`` only), on the slice of power-r2, 8 threads. The estimate behind
100 ps took the views' hold check at about 60 ps after the slice's clock
pin and the budget at about 160 ps.

The clock tree stage stopped: its hold repair inserted 6,012 hold buffers,
9.09% of the top's cell area, over the 8% limit (power-r3: 4,477, 6.64%).

Before the next run the hold slack that the flow sees at each of the 396
slice inputs was taken at FF on power-r3's routed top, with the clock's
10 ps uncertainty, and set beside that input's budget figure from
``make slice-budgets``. On the operand inputs the slack ran 6 ps below to
7 ps above the budget figure, on the swap inputs 12 to 20 ps above it and
on ``drain_valid`` up to 27 ps above it. The estimate had been about 35 ps
too high. An uncertainty of 65 ps lifts every input of power-r3 to its
budget, at about 4.8 ns of delay over 291 inputs, against 14 ns at 100 ps
(power-r5).
