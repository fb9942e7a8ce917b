record-2.1: the sign-off figures of release 2.1
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
f8458c0 with an empty build folder, on eight threads, beside the locked
limits, and wrote the rows of runs/signoff.csv. All 27 steps passed in
3,067 s. The hand-off of release 2.0 (for the pin comparison) and CI ran
on the same machine during part of it, so the time is longer than that of
a run alone (release 2.0's record run took 1,410 s with 20 steps)::

    SIGNOFF PASS mxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  spare_count: 20 full clusters of 12 cells, 240 spare cells of 25.95 um2, 2.46% of the 9761 synthesized cells (planned 1 to 3%)
    PASS  spare_distance: largest distance to a full cluster: other cells 11.53 um at _13242_ (limit 12.0 um)
    PASS  spare_count: 16 full clusters of 15 cells, 240 spare cells of 25.43 um2, 1.36% of the 17648 synthesized cells (planned 1 to 3%)
    PASS  spare_distance: largest distance to a full cluster: other cells 29.02 um at rebuffer2799 (limit 31.0 um), channel cells 63.67 um at u_slots.g_core\[1\].g_slot\[5\].slot_value\[12\]$_DFF_P_ (limit 67.0 um)
    PASS  frozen       3 of 3 items passed, 62 s
    flat: setup WNS 50.0 ps, TNS 0.0 ps
    flat: worst hold 1.7 ps, total 0.0 ps
    PASS  clock_offset_ps: top registers less slice registers -6.2 ps at SS, +8.0 ps at FF, flat (limit 10 ps either way)
    check: mxu_slice: all 3 targets met
    check: mxu_top: all 10 targets met
    signoff: 3067 s in all
    27 passed, 0 failed

The spare lines are those of the placed layouts; on the final layouts
the floorplan check read 11.53 um in the slice and 29.08 um and 64.10 um
(channel) at the top. The frozen line is the slice's metal-only trial as
it stood at this commit (a BUFx2 into a register's data input,
runs/spare-r4.rst, trial a); the top's trial was added after this run.

The final DEF files have these SHA-256 sums::

    8977c236f5b962a3396e0ea54b342421ce8ebc633155780391591ead8b9be164  build/mxu_slice/6_final.def
    9348a1a1d2ad40e2fe82551f41d14df95d7a5a99aa8dd173ec51c9ef99effe6e  build/mxu_top/6_final.def

Sign-off skips its record check in this mode, since it writes the record.
The release run that follows compares against these rows. Against release
2.0's rows, the slice's setup slack rose from 46.9 to 56.5 ps and its cell
area from 1,759.2 to 1,769.7 um2; the top's setup slack fell from 106.3 to
99.4 ps, its hold slack from 6.8 to 2.5 ps (at FF, on the landing
register's inputs from ``l2_ld_data``), its cell area from 5,320.6 to
5,275.6 um2 and its synthesized cells from 17,824 to 17,648.
