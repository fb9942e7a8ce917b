record-4.2a: the first record run of release 4.2, failed
========================================================

``make signoff SIGNOFF_ARGS=--record`` on the development build at commit
459b136 (the layouts of run power-r2), 8 threads: 36 of 38 steps passed in
2,344 s, so the record was not kept (its rows were taken back out of
runs/signoff.csv).

* ``mxu_slice``: SIGNOFF PASS, 28 passed. Workload power 10.08 mW (goal at
  most 10.1 mW), static drop 0.13%.
* ``mxu_top``: SIGNOFF FAIL on ``rtl`` alone (28 passed). Sign-off's RTL
  reader found a memory cell (``$mem_v2``) that it could not map: the
  command port's buffer entries and the drain's address tags stood in one
  array each, written on separate gated clocks, which the reader took for a
  memory with write ports on several clocks. The unit's workload power was
  49.34 mW (goal at most 50.0 mW): 9.02 mW of the top's own cells and
  4 x 10.08 mW.
* ``slice-budgets``: the earliest input of ``u_slice1`` came 27.5 ps after
  the slice registers' clock at FF (``op_a[7]``), and of ``u_slice3``
  29.7 ps, against the budget of 30 ps. The trim had left the top's
  registers 8.0 ps before the slices' at SS and 1.8 ps after them at FF,
  within the 10 ps limit, but the spine's launch registers then clock the
  slices' inputs too early at FF (release 4.0 had +4.6 ps and 30.2 ps).

Every other step passed: the testbench, the lockstep run and its mutants,
the four-state runs, the floorplan checks with the ring node's extra spares,
flat timing, the target checks, the register table steps that existed then
and the scan shift. The fixes are a361ad3 (one register a buffer entry and
a tag stage) and 384e24b (the trim aims at -4 ps at SS and +6 ps at FF, with
weaker roots for the top's tree).
