record-2.0: the sign-off figures at 1.000 ns
============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
10261ce with an empty build folder, on eight threads, beside the locked
limits, and wrote the rows of runs/signoff.csv. All 20 steps passed in
1,410 s::

    SIGNOFF PASS mxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: setup WNS 40.7 ps, TNS 0.0 ps
    flat: worst hold 3.2 ps, total 0.0 ps
    check: mxu_slice: all 3 targets met
    check: mxu_top: all 10 targets met
    20 passed, 0 failed

The final DEF files of both levels have the same SHA-256 as those of
speed-r3, which was built in the working folder. Sign-off skips its record
check in this mode, since it writes the record. The release run that
follows compares against these rows.
