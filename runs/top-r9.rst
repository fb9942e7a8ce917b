top-r9: slice budgets from the routed top
=========================================

Commit 6b3c851, both levels from an empty build folder, then ``make
flat-timing``, ``make slice-budgets`` and a sign-off of the top with ``--only
slack,clocks``.

The top sees each slice through its timing view, which shows only the short
paths from the pins to the slice's port flops. The top's flow therefore had
several hundred picoseconds of slack on every path into a slice and did not
keep them to the slice's budgets (top-r8: inputs up to 482 ps against 260).
Every slice port is registered at the pin, so the budgets were set again
from the measured figures with about 80 ps in hand: inputs 30 to 560 ps and
outputs -20 to 700 ps. The slice keeps over 350 ps of input and over 100 ps
of output setup slack under them.

::

    budget: func_slow: every port group within its budget
    budget: func_fast: every port group within its budget
    flat: worst hold -3.1 ps, total -23.8 ps
    FAIL  hold: worst -3.1 ps, total -23.8 ps

The budgets held, but flat hold failed at FF on ``l2_ld_data[85]`` and its
neighbours into the landing flops. The top alone met these by 10 ps after its
ECO and sign-off read its worst hold at +6.0 ps on a shift path. Flat, the
port budgets count from the mean clock arrival over all registers, the
slices' included, and at FF that mean lay 9 to 13 ps before the top's own
(reference register at 163.9 ps). The flow's mode of the top's SDC now takes
-15 ps as the earliest time of the core-clock data inputs, so that every
hold repair of the top pads them for that offset (commit 290218b).

=======================================  ============  ============
Figure                                   top-r8        top-r9
=======================================  ============  ============
Setup after the ECO, SS, flow (ps)       126.1         136.0
Hold after the ECO, FF, flow (ps)        10.1          10.0
Hold at FF, sign-off (ps)                not run       6.0
Flat setup, SS (ps)                      not run       44.0
Flat hold, FF (ps)                       not run       -3.1
Worst slice input, SS (ps)               482           512.5
Slice input budget, latest (ps)          260           560
Worst slice output hold, FF (ps)         not run       -13.8
Slice output budget, earliest (ps)       -10           -20
Hold buffers (% of cell area)            6.95          7.08
=======================================  ============  ============
