# Vestibule-MXU

Vestibule-MXU is the shared matrix unit front end of a four-core CPU cluster.
It takes outer-product, operand-load and tile-store commands from four cores,
runs them on one 8 x 8 grid of INT8 multipliers with INT32 accumulators, and
writes finished tiles to the cluster L2. It is built in ASAP7 for 1 GHz at
the slow corner (SS, 0.63 V, 100 C), so that one layout serves the 1 GHz and
the 900 MHz parts of the cluster, as two levels: the slice partition
`mxu_slice` (two grid rows, 16 PEs with two accumulator banks each and two
backing memories), hardened once and placed four times, and the top
`mxu_top`, which holds the command queues, the scheduler, the operand slots,
the spine, the tile drain and the configuration ring.

![Layout of mxu_top](doc/mxu_top_layout.png)

The picture is the routed top of release 2.0 (commit 1e3ce5f), drawn by
`make picture` (scripts/layout_units.tcl) from a build whose final DEF files
equal those of the release run: the four slices as two mirrored pairs
around the spine, with their memories along the outer edges, the top's
cells coloured by unit, and the H-tree in blue. The supply mesh is hidden.
doc/mxu_slice_layout.png shows the slice of release 2.0 in the same way.

## Release 2.0

Release 2.0 is commit 1e3ce5f. It closes `clk` at 1.000 ns in mode `func`
at SS, with 5% OCV and 35 ps of setup uncertainty, where release 1.2 closed
at 1.111 ns (900 MHz). Every other target of the specification stands as it
was, and the parent drops it in where release 1.2 stood: the outlines and
every pin of both abstracts are unchanged, and only the timing views and
the clock arrivals differ. Release 1.2 (commit f997fb6) stays the release
built for 900 MHz and rebuilds from its own commit.

**Status: signed off at 1 GHz.** One `make signoff SIGNOFF_ARGS=--release`
run from a clean checkout with an empty build folder at commit 1e3ce5f
(runs/release-2.0.rst) gave SIGNOFF PASS at `mxu_slice` and at `mxu_top`
in 1,460 s, and every check of the project's own passed, each with its bad
input. signoff/pending is empty. CI (`.ci/run`) passed 10 of 10 steps on
a clean clone of commit 0b5fcdc (release 2.0 with documents only) with an
empty HOME in 405 s.

What changed since release 1.2:

- Both levels are timed at 1.000 ns. Release 1.2's layout timed at that
  period failed on 688 ends, all inside the PEs (the accumulate loop from
  the bank select and the multiply stage), all from logic depth with under
  0.5% of wire delay (runs/speed-r1.rst). Synthesized at 1.000 ns, the same
  RTL builds its adders and products for the shorter period and met at
  placement, so no RTL, floorplan or Vt change was needed.
- Synthesis runs at high effort, best of four draws, which keeps the slice
  at 54.2% of its fixed core. The first synthesis at 1.000 ns filled 55.1%.
- The slice's ECO setup margin is 12 ps and the top's ECO hold margin 9 ps,
  and the H-tree script's estimate allowance was measured again on the new
  slice (runs/speed-r2.rst, runs/speed-r3.rst).
- The plan for 1 GHz, with its budgets from release 1.2's tree, was
  reviewed from the requirements, the plan and release 1.2's run records
  alone, and its ten findings stand in doc/design_review.rst with their
  fixes. The first layout at 1.000 ns (speed-r1) had been run before the
  plan was written.
- `make path-groups` sorts the failing or near-failing ends of both levels
  by cause, and `make port-slack` reports the top's slack by interface.

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| `clk` period, mode `func` | 1.111 ns | 1.000 ns |
| Setup at SS: slice, top, flat | +51.6, +120.2, +44.0 ps | +46.9, +106.3, +40.7 ps |
| Hold at FF: slice, top, flat | +13.9, +7.2, +2.5 ps | +13.7, +6.8, +3.2 ps |
| Top registers less slice registers, flat | -7.9 ps SS, +8.8 ps FF | -7.7 ps SS, +9.2 ps FF |
| Hold buffers, slice and top | 2.89%, 5.94% | 4.36%, 6.90% |
| SLVT share, both levels | 0% | 0% |
| Static drop, slice and top | 0.29%, 1.23% | 0.31%, 1.33% |
| Power of the workload (TT), unit | 87.8 mW | 95.5 mW |
| Cell area, slice and top | 1,728.8, 5,316.1 um2 | 1,759.2, 5,320.6 um2 |

The speed cost 8.7% of the workload's power and 1.0% of the unit's cell
area, most of the latter in the slices' hold buffers. runs/release-2.0.rst
gives the full comparison.

## Releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | 91f0430 | the first signed-off unit, ring node 0 only, 900 MHz | `make signoff` in a clean checkout of 91f0430 |
| 1.1 | 9fafe42 | release 1.0 with the ring node straps, as an ECO on its routed top | `make signoff` in a clean checkout of 9fafe42; its top's views alone by `make mxu_slice-handoff mxu_top-finish` and then `make mxu_top_eco-handoff` |
| 1.2 | f997fb6 | the folded sources and the balanced tree, the 900 MHz release | `make signoff` in a clean checkout of f997fb6 |
| 2.0 | 1e3ce5f | the 1 GHz speed grade on the footprint of release 1.2, this page | `make signoff` in a clean checkout of 1e3ce5f |

Each commit builds with its own sources and scripts, so check one out in a
folder of its own. Commit f997fb6 carries the local tag v1.2 and commit
1e3ce5f the local tag v2.0. A clean checkout of f997fb6 rebuilt release
1.2's final layouts byte for byte for the pin comparison of release 2.0
(`make handoff`, runs/release-2.0.rst).

## Targets and results

All figures are from the release 2.0 run at commit 1e3ce5f, one `make
signoff` from a clean checkout with an empty build folder at 1.000 ns.
"Flat" figures time both levels' netlists and parasitics together (`make
flat-timing`), and "own" figures come from the project's target checks
(`make check-targets-mxu_slice`, `make check-targets-mxu_top`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 1 GHz, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +46.9 ps, top +106.3 ps, flat +40.7 ps | sign-off, flat |
| Hold at FF (and SS), 10 ps uncertainty, both modes | slack >= 0 | slice +13.7 ps (+13.2 ps at TT), top +6.8 ps, flat +3.2 ps | sign-off, flat |
| Ring clock 200 MHz, asynchronous, with the node number straps | slack >= 0 | included in the top's figures above | sign-off |
| Scan shift mode, 100 MHz | slack >= 0 | setup slice +3.70 ns, top +0.74 ns; all 32 chains shift | sign-off, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.0 | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 in every slice | testbench probes and RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench probes |
| Clock insertion delay, port to any register | at most 595 ps | 358.8 ps at SS | flat |
| Clock skew, all `clk` registers | at most 100 ps | 30.6 ps at SS, 29.6 ps at FF | flat |
| Four slice taps | within 15 ps | 0.7 ps apart | flat |
| Top registers against slice registers | within 10 ps at SS and FF | -7.7 ps at SS, +9.2 ps at FF | flat, own |
| Hold buffers | under 8% of cell area | slice 4.36%, top 6.90% | own |
| SLVT cells | at most 25% at each level | 0% at both levels (LVT 17.2% slice, 7.0% top) | own |
| Slice utilization | 54% | 54.2% at the floorplan, 62.6% with scan, tree and repair | own |
| Slice outline (locked goal) | 3,760 to 3,915 um2 | 3,810.5 um2, 993 sites by 245 rows | sign-off |
| Slice pins | spine-facing edge, M1 to M5 | all 365 on the east edge, signals on M2 to M5 | floorplan check, sign-off |
| Top routing | signals M1 to M7, M8 and M9 for power | signals M2 to M7, M8 and M9 mesh | sign-off |
| Plain channels between slices | at most 12 um | 1.19 um widest | own |
| Static IR drop (2% per rail, shared as 0.5% slice and 1.5% top, 2 mW per memory) | 0.5% slice, 1.5% top | 0.31% slice, 1.33% top | sign-off |
| DRC, LVS, routing | clean | 0 violations at both levels | sign-off |
| Slice port budgets (inputs 30 to 560 ps, outputs -20 to 700 ps) | within | inputs 35.3 to 444.0 ps, outputs 3.6 to 512.6 ps | `make slice-budgets` |
| Pins of both abstracts against release 1.2 | unchanged | all 367 slice pins and 778 top pins equal | scripts/lef_pins.py |
| Cells | planned 20,000 slice, 34,000 top | 9,761 slice, 17,824 top synthesized; 56,814 in all | sign-off |
| Power of the workload (TT) | none | 21.1 mW a slice, 95.5 mW the unit | sign-off |

The backing memory `fakeregfile_64x64` has a typical-corner timing view and
no layout, so figures on paths through it and the memory power of 2 mW each
are estimates. The top's drop rests on an assumed bump array (see Open
items).

## Using the repository

You need the installed tools that tools/README.rst lists (synthesis, the
router, the simulator and the equivalence checker, with their versions and
the step each one runs), OpenROAD and KLayout for pictures and the GDS merge,
the ASAP7 platform under /opt/orfs/flow/platforms/asap7, and the `signoff`
command, which is the project's sign-off. `build/` may be a link to a folder
of your choice.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, the two-unit ring chain, the slice flow through placement with equivalence, early sign-off of both levels, and the floorplan check with its bad-input case (405 s for release 2.0) |
| `make signoff` | the testbench and the four-state run, both levels from their sources to GDS, both whole sign-off runs, both hand-offs, the four-state runs on the routed top, flat timing, the slice budgets, the target checks and the scan shift simulation, each own check with its bad input (1,460 s on eight threads for release 2.0) |
| `make handoff` | the hand-off views of both levels |
| `make mxu_slice-place`, `make mxu_top-finish` | one level to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, finish, handoff) |
| `make flat-timing`, `make slice-budgets` | flat timing of both levels at SS and FF with the clock offset, and the slice budgets measured on the routed top |
| `make path-groups`, `make path-groups-placed` | the ends of both levels within 100 ps of failing, flat at SS, sorted by cause, on the routed or the placed layouts |
| `make port-slack` | the top's slack by interface, setup at SS and hold at FF, on the routed top |
| `make bench`, `make ring-chain`, `make xcheck`, `make xcheck-netlist` | the testbench runs, two units chained on one ring, and the four-state runs on the RTL and on the routed top |
| `make picture` | the layout pictures in doc/ |
| `make model` | the Murphi models of the ordering protocol (outside CI, needs Rumur) |

`python3 scripts/lef_pins.py OLD.lef NEW.lef` compares the pins of two
abstracts by name, direction, layer and shape.

.ci/run installs what CI needs and runs `make ci`. The limits in
signoff/*.limits.toml are committed, and sign-off compares them with the
locked copies where these exist.

### Hand-off views

`make handoff` writes each level's views into build/LEVEL/handoff/. The
integration notes (doc/integration.rst) say what each view rests on.

| View | File |
|---|---|
| GDS (the top's with the slices merged; the memory has no layout) | `LEVEL.gds` |
| LEF abstract | `LEVEL.lef` |
| Liberty at SS, TT and FF, from the routed layout | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` |
| Gate-level netlist | `LEVEL.v` |
| SPEF of each corner | `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` |
| SDC of each mode | `LEVEL_func.sdc`, `LEVEL_shift.sdc` |
| Mean clock latency of the registers at SS, TT and FF | `LEVEL_SS.clock`, `LEVEL_TT.clock`, `LEVEL_FF.clock` |

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the memory's simulation model |
| tb/, model/ | the top-level testbench and the transaction-level reference model |
| model/murphi/ | protocol models |
| constraints/ | SDC of each level, modes `func` and `shift` and the flow's own mode |
| flow/ | one Tcl script per stage, the timing ECO, per-level settings, the H-tree script |
| tools/ | everything that names the four tools: make includes, the synthesis script, the stage wrapper |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/, tests/ | the project's own checks and their cases |
| doc/ | specification, interface, clocking, integration notes, design review and layout pictures |
| runs/ | the table of runs and a record of each run that decided something |

## RTL freeze

The RTL is frozen at commit f19d179. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The only change so
far is the strap inputs of release 1.1, because on a ring that chains the
clusters only the first unit could be reached. Release 1.1 carried it as a
patch on a copy, and release 1.2 folded it into rtl/, tb/, tests/scan/ and
constraints/ byte for byte (commit fbd5834). Release 2.0 changed no RTL. A
registered one-hot bank select in the PEs was tried for it and dropped,
because it grew the slice's synthesized area (runs/speed-r1.rst).

## Closed in release 2.0

- `clk` closes at 1.000 ns at both levels and flat, with every other target
  of the specification met as before.
- The slice keeps its fixed outline and 54% at the floorplan, and no pin of
  either abstract moved.
- The plan's budgets at 1 GHz were written from release 1.2's tree and
  reviewed, and the review's ten findings are fixed.

## Closed in release 1.2

- The top's registers are clocked with the slices' registers, -7.9 ps at
  SS and +8.8 ps at FF, where release 1.1 had +26.1 and +28.0 ps. The top's
  tree hangs on the H-tree's root output, and the H-tree script trims the
  slice taps, the tree's root and its first level at both corners.
- The 15 ps padding of the top's data inputs is gone, and the top's hold
  buffers fell from 7.56% to 5.94% of the cell area.
- Flat timing reports the offset at every corner, and the top's target
  check judges it, with a bad-input case.
- The ring node change is part of the sources. The ECO's patches,
  configuration and make rules are gone, ring_node is a sign-off testbench
  run, and the two-unit ring chain runs in `make bench` and CI.
- The slice's outline is fixed in its settings at that of release 1.0, so
  the slice no longer follows its synthesized area.
- The change had its own review, whose six findings stand in
  doc/design_review.rst with their fixes.

## Open items

- No package plan exists, so the top's drop of 1.33% rests on the bump array
  assumed in signoff/mxu_top.toml (40 um per rail). The levels' limits add
  up to the whole 2%, which leaves none to the parent.
- The scan ports' budgets in mode `func` are the project's own share of the
  period (half at the top, 60% at the slice), since the specification
  fixes no delay for them. At 1 GHz they are 500 and 600 ps.
- The backing memory's figures are estimates, because `fakeregfile_64x64`
  has a typical-only timing view and no layout.
- Four mutants survive that, by the reasoning in runs/release-1.0.rst, no
  test at the pins can tell apart: at the top a constant bit in the drain's
  completion pipeline and one inverted clock-gate clock pin in a PE, which a
  simulation without delays cannot see; in the slice `held_spill` stuck at 1
  and the capture of `held_out_ctx` in every cycle, both of which change the
  backing store only where its contents are never read again. The mutants
  of release 2.0 left the same four.
- The protocol models run at a reduced size (two cores, three contexts), as
  model/murphi/README.rst says. Four-core starvation and the 200-cycle
  service bound are checked by the testbench only.
- The two offsets cannot both be zero. The top's path below the root holds
  more wire than the slices', so a change of a cell moves SS about twice as
  far as FF, and the offsets of one layout lie about 17 ps apart. The trim
  centres them, and on release 2.0 the FF offset of +9.2 ps keeps only
  0.8 ps to its limit of 10 ps.
- The H-tree script's estimate allowance (`htree_estimate_bias`) was
  measured again on run speed-r2, and the estimate of release 2.0 was still
  0.7 to 0.8 ps low. A later change of either level that moves the
  estimate's error is caught only after routing, by the target check.
- The top's hold buffers rose from 5.94% to 6.90% of its cell area and the
  slice's from 2.89% to 4.36%, against 8%. Most of the top's sit on the
  paths into the landing register, the operand slots and the command
  ports.
- The top's flow does not see the slice budgets, since the slices' timing
  views show only their short internal paths. `make slice-budgets` checks
  them after routing.
- The two-unit ring chain runs outside sign-off, since sign-off's testbench
  holds one design under test. No chain of two hardened units was timed
  through their Liberty views.
- The locked limits give no budget to the straps. The top's sign-off
  configuration gives them the ring's 2.0 ns input budget in both modes.
- Sign-off reports no slack by port, so the slack by interface in the
  integration notes comes from the router's timer.
