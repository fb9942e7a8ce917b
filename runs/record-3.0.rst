record-3.0: the record run of release 3.0
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 2445ef2 on the
development build of gate-r3, on eight threads. The top's settings had
changed in comments only since gate-r3, so the top was built again from
its synthesis and came out with gate-r3's trim and figures. All 36 steps
passed in 2,425 s, and sign-off wrote its figures to runs/signoff.csv::

    SIGNOFF PASS mxu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  all 367 pins stand at the same place, on the same layer, with the same shape
    PASS  all 778 pins stand at the same place, on the same layer, with the same shape
    PASS  clock_offset_ps: top registers less slice registers -6.6 ps at SS, +7.4 ps at FF, flat (limit 10 ps either way)
    PASS  hold_buffer_area_pct: 812 hold buffers of 68.0 um2, 3.84% of cell area 1769.6 um2, 3.90% without the spares (limit under 8%)
    PASS  hold_buffer_area_pct: 4609 hold buffers of 358.0 um2, 6.75% of cell area 5305.9 um2, 6.78% without the spares (limit under 8%)
    grant: least setup slack through a ready term 133.5 ps (slow)
    signoff: 2425 s in all
    36 passed, 0 failed

Both power goals were met: 10.28 mW for the slice (goal 11.0 mW) and
52.29 mW for the unit (goal 56.0 mW), on the whole workload run at TT.
The rows of both goals had been taken off signoff/pending in the commit of
the run, ahead of it.

Two items of the release's plan were not met and stand in signoff/pending
under keys of the project's own:

* The top's mutant draw has a new survivor in the memory gates' enable
  logic (``mutant-105``): 'held_fill && later_quarter' stuck at 1 in the
  swap engine reads the memories in every idle cycle. The read data reaches
  a bank only through ``fill_data``, which is zero without a fill and is
  written only in a swap's quarters, so only power changes. Sign-off's
  analysis that sets such mutants aside did not finish on the top. The
  other survivors are those of every release since 1.0 (two a level).
* The spare script placed 22 clusters at the slice and 18 at the top, 264
  and 270 cells, against 20 and 16 in release 2.3 (``spare-count``). It
  sizes the cluster count from the placement, and the new placement needs
  more under the same distance rules. At the slice the drain selection
  seed now falls 7.8 um from the clock gates' seed, beyond the 6 um within
  which a seed is left out, and no lattice phase covers the rest with
  fewer clusters. Trying the lattice at 36 phases instead of 9 gave 21
  clusters at the slice, so that change was not kept. The floorplan check
  (1 to 3% of the synthesized cells, every cell within the distance rule,
  every spare free) passed at both levels.
