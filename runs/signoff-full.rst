make signoff at the final layout
================================

``make signoff`` ran from commit 5134aba, 2,134 s in all. The renames of
commits 04737c5 and ef9ec6b (the equivalence stage and the tool list) landed
while it ran and change no input of any stage. The slice's later stages and
the top's final stage were redone from their content stamps, because the
make files of the later stages had changed since slice-r7; the layouts came
out with the same figures.

::

    SIGNOFF PASS mxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat: setup WNS 39.4 ps, TNS 0.0 ps
    flat: worst hold 2.0 ps, total 0.0 ps
    16 passed, 0 failed

Both levels now also pass the record check against runs/signoff.csv. Every
step of the run passed: both whole sign-off runs, both hand-offs, flat
timing, the target checks of both levels, the scan shift simulation of both
levels, the testbench runs in the simulator and the four-state run, and each
of the project's checks failed on its bad input as it must.
