# Vestibule-MXU

Vestibule-MXU is the shared matrix unit front end of a four-core CPU cluster.
It takes outer-product, operand-load and tile-store commands from four cores,
runs them on one 8 x 8 grid of INT8 multipliers with INT32 accumulators, and
writes finished tiles to the cluster L2. It is built in ASAP7 for 900 MHz at
the slow corner (SS, 0.63 V, 100 C) as two levels: the slice partition
`mxu_slice` (two grid rows, 16 PEs with two accumulator banks each and two
backing memories), hardened once and placed four times, and the top
`mxu_top`, which holds the command queues, the scheduler, the operand slots,
the spine, the tile drain and the configuration ring.

![Layout of mxu_top](doc/mxu_top_layout.png)

The picture is the routed top of release 1.2 (commit f997fb6), drawn by
`make picture` (scripts/layout_units.tcl): the four slices as two mirrored
pairs around the spine, with their memories along the outer edges, the top's
cells coloured by unit, and the H-tree in blue. The supply mesh is hidden.
doc/mxu_slice_layout.png shows the slice of release 1.0, which every later
release keeps, in the same way.

## Release 1.2

Release 1.2 is commit f997fb6. It is a new layout of the top with the
function of release 1.1 and the slices of release 1.0. Its clock tree brings
the top's registers to the slices' registers at both corners, which release
1.1 clocked 26 ps (SS) and 28 ps (FF) late, and it drops the 15 ps padding
of the top's data inputs that made up for that in hold. The top's tree now
hangs on the H-tree's root output, one buffer stage ahead of the slice taps,
and the H-tree script trims the slice taps, the tree's root and its first
level against the slices' register latency at SS and FF (doc/clocking.rst).
The ring node change of release 1.1 is now part of the sources, so the
ECO's patches, configuration and rules are gone.

**Status: signed off.** One `make signoff SIGNOFF_ARGS=--release` run from
a clean checkout with an empty build folder at commit f997fb6
(runs/release-1.2.rst) gave SIGNOFF PASS at `mxu_slice` and at `mxu_top`,
and every check of the project's own passed, each with its bad input.
signoff/pending is empty. CI (`.ci/run`) passed on a clean clone with an
empty HOME in 339 s.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Top registers less slice registers, mean arrival, flat | +26.1 ps SS, +28.0 ps FF | -7.9 ps SS, +8.8 ps FF |
| Hold buffers, top | 7.56% of cell area | 5.94% of cell area |
| Flat hold, FF, both modes | +9.4 ps (inputs padded 15 ps) | +2.5 ps (no padding) |
| Flat skew, all `clk` registers, SS | 58.4 ps | 36.6 ps |
| Flat insertion delay, SS | 373.5 ps | 344.1 ps |
| Setup at SS: slice, top, flat | +51.6, +145.5, +44.0 ps | +51.6, +120.2, +44.0 ps |
| Hold at FF: slice, top | +13.9, +7.1 ps | +13.9, +7.2 ps |
| Slice inputs, earliest at FF and latest at SS | 50.7, 481.1 ps | 32.1, 304.6 ps |
| Slice outputs, hold at FF and setup at SS | -8.2, 576.6 ps | 10.8, 564.7 ps |
| Static drop, slice and top | 0.29%, 1.23% | 0.29%, 1.23% |
| Top cell area, wire | 5,445.6 um2, 279,622 um | 5,316.1 um2, 265,070 um |
| Power of the workload (TT), unit | 88.0 mW | 87.8 mW |

The outline (25,110 um2) and every pin of the top's abstract stand as in
release 1.1, and the slice's final DEF is byte for byte that of release
1.0. The mean arrival of the top's registers, which the port budgets count
from, came 30.1 ps earlier at SS and 16.9 ps earlier at FF
(doc/integration.rst). The top's setup at SS fell by 25.3 ps because the
scan outputs of the slices now reach the top's output budget against an
earlier reference. That margin is the price of the balance, and 120 ps
remain.

## Releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | 91f0430 | the first signed-off unit, ring node 0 only | `make signoff` in a clean checkout of 91f0430 |
| 1.1 | 9fafe42 | release 1.0 with the ring node straps, as an ECO on its routed top | `make signoff` in a clean checkout of 9fafe42; its top's views alone by `make mxu_slice-handoff mxu_top-finish` and then `make mxu_top_eco-handoff` |
| 1.2 | f997fb6 | the folded sources and the balanced tree, this page | `make signoff` in a clean checkout of f997fb6 |

Each commit builds with its own sources and scripts, so check one out in a
folder of its own. Commit f997fb6 carries the local tag v1.2.

## Targets and results

All figures are from the release 1.2 run at commit f997fb6. "Flat" figures
time both levels' netlists and parasitics together (`make flat-timing`), and
"own" figures come from the project's target checks
(`make check-targets-mxu_slice`, `make check-targets-mxu_top`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +51.6 ps, top +120.2 ps, flat +44.0 ps | sign-off, flat |
| Hold at FF (and SS), 10 ps uncertainty, both modes | slack >= 0 | slice +13.9 ps, top +7.2 ps, flat +2.5 ps | sign-off, flat |
| Ring clock 200 MHz, asynchronous, with the node number straps | slack >= 0 | included in the top's figures above | sign-off |
| Scan shift mode, 100 MHz | slack >= 0 | setup slice +3.69 ns, top +0.84 ns; all 32 chains shift | sign-off, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.0 | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 in every slice | testbench probes and RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench probes |
| Clock insertion delay, port to any register | at most 595 ps | 344.1 ps at SS | flat |
| Clock skew, all `clk` registers | at most 100 ps | 36.6 ps at SS, 29.4 ps at FF | flat |
| Four slice taps | within 15 ps | 0.2 ps apart | flat |
| Top registers against slice registers (release 1.2) | within 10 ps | -7.9 ps at SS, +8.8 ps at FF | flat, own |
| Hold buffers | under 8% of cell area | slice 2.89%, top 5.94% | own |
| SLVT cells | at most 25% at each level | 0% at both levels | own |
| Slice utilization | 54% | 54.1% at the floorplan, 61.8% with scan, tree and repair | own |
| Slice outline (locked goal) | 3,760 to 3,915 um2 | 3,810.5 um2 | sign-off |
| Slice pins | spine-facing edge, M1 to M5 | all 365 on the east edge, signals on M2 to M5 | floorplan check, sign-off |
| Top routing | signals M1 to M7, M8 and M9 for power | signals M2 to M7, M8 and M9 mesh | sign-off |
| Plain channels between slices | at most 12 um | 1.19 um widest | own |
| Static IR drop (2% per rail, shared as 0.5% slice and 1.5% top, 2 mW per memory) | 0.5% slice, 1.5% top | 0.29% slice, 1.23% top | sign-off |
| DRC, LVS, routing | clean | 0 violations at both levels | sign-off |
| Slice port budgets (inputs 30 to 560 ps, outputs -20 to 700 ps) | within | inputs 32.1 to 304.6 ps, outputs 10.8 to 564.7 ps | `make slice-budgets` |
| Cells | planned 20,000 slice, 34,000 top | 9,945 slice, 18,080 top synthesized; 57,823 in all | sign-off |
| Power of the workload (TT) | none | 19.4 mW a slice, 87.8 mW the unit | sign-off |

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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, the two-unit ring chain, the slice flow through placement with equivalence, early sign-off of both levels, and the floorplan check with its bad-input case (339 s for release 1.2) |
| `make signoff` | the testbench and the four-state run, both levels from their sources to GDS, both whole sign-off runs, both hand-offs, the four-state runs on the routed top, flat timing, the slice budgets, the target checks and the scan shift simulation, each own check with its bad input (1,414 s on eight threads for release 1.2) |
| `make handoff` | the hand-off views of both levels |
| `make mxu_slice-place`, `make mxu_top-finish` | one level to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, finish, handoff) |
| `make flat-timing`, `make slice-budgets` | flat timing of both levels at SS and FF with the clock offset, and the slice budgets measured on the routed top |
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
constraints/ byte for byte (commit fbd5834).

## Closed in this release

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

- No package plan exists, so the top's drop of 1.23% rests on the bump array
  assumed in signoff/mxu_top.toml (40 um per rail). The levels' drops add
  up to the whole 2%, which leaves none to the parent.
- The backing memory's figures are estimates, because `fakeregfile_64x64`
  has a typical-only timing view and no layout.
- Four mutants survive that, by the reasoning in runs/release-1.0.rst, no
  test at the pins can tell apart: at the top a constant bit in the drain's
  completion pipeline and one inverted clock-gate clock pin in a PE, which a
  simulation without delays cannot see; in the slice `held_spill` stuck at 1
  and the capture of `held_out_ctx` in every cycle, both of which change the
  backing store only where its contents are never read again. The mutants
  of the folded RTL left the same four.
- The protocol models run at a reduced size (two cores, three contexts), as
  model/murphi/README.rst says. Four-core starvation and the 200-cycle
  service bound are checked by the testbench only.
- The two offsets cannot both be zero. The top's path below the root holds
  more wire than the slices', so a change of a cell moves SS about twice as
  far as FF, and the offsets of one layout lie about 17 ps apart. The trim
  centres them, and the earliest slice input at FF, 32.1 ps against its
  30 ps budget, keeps the FF offset above about +5 ps.
- The H-tree script's estimate allowance (`htree_estimate_bias`) was
  measured on run top-r14. A later change of either level that moves the
  estimate's error is caught only after routing, by the target check.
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
