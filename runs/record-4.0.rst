record-4.0: the record run of release 4.0
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 6035476 on the
development build of land-r2, on eight threads. Commits that followed during
the run changed documents and the outline's bad cases only (cb6d824, which
the run's floorplan step already used). The inputs of both layouts had not
changed since they were built, so land-r1's slice and land-r2's top stood as
they were, and only the hand-offs and the metal-only trials were built
again. All 36 steps passed in 2,389 s, and sign-off wrote its figures to
runs/signoff.csv::

    SIGNOFF PASS mxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  mxu_slice: order along the edges, 0 of 1 edges differ
    PASS  mxu_top: positions against the plan, 0 of 776 pins off
    PASS  outline_width: die 189.972 um wide (at most 190.0)
    PASS  outline_height: die 139.860 um tall (at most 140.0)
    PASS  clock_offset_ps: top registers less slice registers -3.4 ps at SS, +4.6 ps at FF, flat (limit 10 ps either way)
    PASS  hold_buffer_area_pct: 974 hold buffers of 81.6 um2, 4.58% of cell area 1782.6 um2, 4.65% without the spares (limit under 8%)
    PASS  hold_buffer_area_pct: 4655 hold buffers of 362.1 um2, 6.86% of cell area 5280.4 um2, 6.89% without the spares (limit under 8%)
    signoff: 2389 s in all
    36 passed, 0 failed

The top's area goal (26,569.5 of at most 26,600 um2) and both power goals
(10.32 mW a slice of at most 11.0, 52.42 mW for the unit of at most 56.0)
were met, and the floorplan check held the die's width and height. The
pins kept their edges, layers and order, and stood within 0.018 um of the
plan's positions. The metal-only trials passed sign-off's frozen check on
the 4.0 layouts at both levels (one cell added, five nets rerouted each).

The top's mutant draw kept survivor 105 of release 3.0 (``mutant-105`` in
signoff/pending). Its two other survivors, and the slice's, are those of
every release since 1.0.
