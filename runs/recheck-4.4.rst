recheck-4.4: release 4.4's layout with the slice reset run
==========================================================

Run recheck-4.4 was ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone of 8cb7f96 beside the lock, with an empty build folder and 8 threads:
50 of 50 steps passed in 4,545 s, with SIGNOFF PASS at ``mxu_slice`` (29
passed) and ``mxu_top`` (30 passed), the locked limits (3 of 3) and
testbench compared and the record of run record-4.4 checked (21 of 21).
For its first 24 minutes CI ran beside it on the same host (run ci-4.4b),
so its time is not comparable with release-4.4's 2,087 s. The RTL, the
constraints and the flow are release 4.4's (commit 08ba12d); the commits
after it add the slice reset run and change documents. The final DEFs are
byte-equal to release-4.4's (7f1d5992 and f56313c0, SHA-256, first eight
digits), so every layout figure of release-4.4 stands.

The slice reset run
-------------------

``make slice-reset`` drives one ``mxu_slice`` at its ports at ``COLUMNS``
6 and 8 through a reset from power-up, then 400 cycles of operations and
drains with resets of one to four cycles among them, and checks that
``drain_data`` is zero from the second cycle of every reset and, out of
reset, in every cycle that holds no requested row. Each width runs once
from X in four states and for seeds 1 to 32 from a start state of the
slice's registers drawn at random. All 66 runs passed.

``make slice-reset-bad`` runs the same on a copy of ``rtl/`` whose
``drain_loaded`` has its reset term inverted
(``tests/cases/drain_loaded_reset.patch``). Seeds 6, 11, 12, 13, 19, 20
and 29 failed at each width, each from the second edge of the power-up
reset (for example ``ERROR slice reset: edge 2, rst_n 0: drain_data is
9f70612e...`` at ``COLUMNS`` 6), and the slice's own idle-drain assertion
failed at the second edge after the release. The four-state runs and the
other 25 seeds passed, as the specification (section Resets) explains.

Both steps also passed in CI (run ci-4.4b, 22 of 22 steps in 1,437 s on a
clean clone of 8cb7f96 with an empty ``HOME``, beside this run; 11 s each).
A clone of 8cb7f96 with the mutant applied to ``rtl/`` failed ``make
slice-reset`` (14 of 66 runs failed); the other CI steps were not run on
it.

Not run
-------

No gate-level simulation of the slice reset run. Mid-traffic resets of the
slice are driven only with swaps held off.
