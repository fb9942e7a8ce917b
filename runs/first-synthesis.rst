First synthesis of both levels
==============================

Commit 08fbc87, ``make mxu_slice-synth`` and ``make mxu_top-synth`` at the
slow corner (SS, 0.63 V, 100 C) with a 1,111 ps clock, registers kept and
the slice read as a hardened block at the top.

=========  =======  =========  ============  ================  =================
Level      Cells    Registers  Clock gates   Estimate (cells)  Planned (limits)
=========  =======  =========  ============  ================  =================
mxu_slice  10,006   2,001      32            22,000            44,000
mxu_top    18,289   8,232      60            17,000            34,000
=========  =======  =========  ============  ================  =================

The slice holds less than half of the estimate. The estimate assumed about
22,000 cells for 16 PEs, but each PE maps to about 500 cells: a 8 x 8
signed multiplier, a 32-bit adder, 64 accumulator bits and its own copies
of the operands. The function was kept and the planned size stands
corrected in the specification's sizing (10,000 cells per slice, about
58,000 for the unit with the top). The sign-off size check allows 1.5 times
the planned 44,000, so the count is far inside it.

The top is 8% over its estimate. An earlier top with ungated slot and queue
registers gave 28,441 cells; one clock gate per operand slot and per queue
entry (60 in all) replaced the per-bit enable muxes and brought it to
18,289.

No cell is SLVT at either level. LVT is 26% of the slice's cells and 8.1% of
the top's.

The synthesis estimate of the layout met the clock with 4 ps to spare in the
slice (the 32-bit accumulate behind the bank select) and 1 ps in the top
(the swap state into a queue head reload). Both paths met after placement
(slice +62.6 ps, top +51.3 ps at SS with ideal clocks, see the placement
rows in runs.csv).

At ``COLUMNS`` = 6 the slice elaborates and gives 7,468 cells, and at 7
elaboration stops with its message (``make mxu_slice-columns``).
