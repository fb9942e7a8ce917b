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

The picture is the routed top of release 2.2, drawn by `make picture`
(scripts/layout_units.tcl) from the ECO'd top of run record-2.2: the four
slices as two mirrored pairs around the spine, with their memories along
the outer edges, the top's cells coloured by unit, the H-tree in blue, and
the 16 spare cell clusters in numbered white frames, of which the three
that the metal-only change of release 2.2 uses (4, 6 and 13) have a
second frame and the word "used". The supply mesh is hidden.
doc/mxu_slice_layout.png shows the slice of release 2.1 in the same way,
with its 20 spare clusters.

## Release 2.2

Release 2.2 is commit eb8be27. It is release 2.1 with one metal-only
change at the top, made through the spare cells that release 2.1 placed:
`STALLS` (ring register 4) counts only the cycles in which a MAC or MUL at a
queue head has its slot landed and none is granted, so it measures the
grid's contention alone, and the new read-only register `REVISION` (ring
register 5) reads 0x0000_2101, the base layers of release 2.1 with metal
revision 1. Software that reads `REVISION` as zero is on release 2.1 or
older, where `STALLS` also counts the cycles in which the heads only wait
for their beats (*Vestibule-MXU interface*, section Configuration ring).
The slices, every cell of the top, the pins, the outline, the clock tree
and the masks from V7 up are those of release 2.1; M1 to M7 and V1 to V6
changed on 30 nets (doc/integration.rst, section What changed for you in
release 2.2).

**Status: signed off at 1 GHz as a metal-only change on the 2.1 base.**
One `make signoff SIGNOFF_ARGS=--release` run from a clean checkout with an
empty build folder at commit eb8be27 (runs/release-2.2.rst) built both 2.1
levels, applied the ECO and passed all 50 steps in 4,608 s: SIGNOFF PASS at
`mxu_slice`, at `mxu_top` and at the ECO configuration `mxu_top_eco`, with
the lock compared and the record of run record-2.2 checked, the frozen
goals met (1 cell added, none removed, resized or moved, 30 nets rerouted)
and every own check passed, each with its bad input. Its final layouts
are byte for byte those of the record runs. signoff/pending is empty. CI
(`.ci/run`) passed 13 of 13 steps on a clean clone of commit 0fb5d45 with
an empty HOME in 851 s.

How the change is made:

- The 2.1 RTL, testbench, model and scripts stand as they are, so `make`
  still builds the 2.1 databases exactly, and a clean checkout of commit
  c9eb28a also rebuilds release 2.1. The RTL, testbench and model changes
  are patches in `eco/`, which make applies to a copy (`build/eco/src`).
- `eco/stalls_revision.map` maps the changed logic onto 13 spares of three
  clusters: an OR of the four cores' ready terms and an AND with the 2.1
  stall event, joined at the head of the buffer chain that carries the
  event to its register, and the read select of register 5 ORed into the
  three one bits of the value at the ring node's output register
  (*Vestibule-MXU specification*, section Release 2.2: metal-only change).
  `scripts/eco_map.py` checks the map against the patched synthesis by
  random simulation before the layout is touched.
- `flow/metal_eco.tcl` takes the routed 2.1 top, gives each group of the
  map the nearest cluster that holds its cells, frees the spares' inputs
  from their ties, rewires the cut nets, routes only the changed nets with
  every other wire kept, checks that the rows are still full, and the final
  stage extracts and times it. No cell is added, removed, resized or moved,
  and the timing repair is off. `make mxu_top_eco-slack` reports the slack
  before and after through every changed net.
- `signoff/mxu_top_eco.toml` includes the top's locked limits unchanged,
  judges the ECO'd layout against the patched RTL and its synthesis, keeps
  the base layers, pins, pin order, outline, clock tree and the layers V7,
  M8, V8 and M9 of the 2.1 top with `[frozen]`, and sets goals of 1 cell
  added (spare_c13's tie-high, which has no connection in 2.1, so sign-off's
  netlist of the start lacks it), none removed, resized or moved, and 30
  nets rerouted (runs/metal-r1.rst).
- The change was reviewed from the requirements, the plan and release 2.1's
  run records (*Vestibule-MXU design review*, section Release 2.2, findings
  M1 to M8).

| Figure | Release 2.1 | Release 2.2 |
|---|---|---|
| Setup at SS: slice, top, flat | +56.5, +99.4, +50.0 ps | +56.5, +99.3, +50.0 ps |
| Hold at FF: slice, top, flat | +13.3, +2.5, +1.7 ps | +13.3, +2.5, +1.8 ps |
| Grant path at SS, least slack through a ready term (router) | +126.4 ps | +111.2 ps |
| Top registers less slice registers, flat | -6.2 ps SS, +8.0 ps FF | -6.2 ps SS, +8.0 ps FF |
| Skew over all `clk` registers, flat, SS and FF | 44.2, 33.2 ps | 44.2, 33.2 ps |
| Hold buffers, top (without spares) | 6.59% (6.62%) | 6.59% (6.62%) |
| Static drop, top | 1.34% | 1.34% |
| Power of the workload (TT), unit | 95.3 mW | 95.3 mW |
| `STALLS` after the sustained workload (64 MACs per cycle in both) | 28 | 10 |
| Spare cells in use, top | none | 13 of 240, in clusters 4, 6 and 13 |

The slice is release 2.1's. The top's figures are from sign-off of each
release (record-2.1, record-2.2), the flat ones from flat timing of each
top with the 2.1 slices, and the grant path's from the router's timing of
each layout on its own extraction (runs/metal-r1.rst). On the same
workload `STALLS` reads 10 instead of 28, because the 18 cycles in which
the heads only waited for their beats no longer count.

## Release 2.1

Release 2.1 is commit c9eb28a. It is release 2.0 with spare cells in the base layers of
`mxu_slice` and `mxu_top`, so that a later functional fix can be made in
the metal and via layers alone. It closes `clk` at 1.000 ns in mode
`func` with every target of release 2.0, and the parent drops it in where
release 2.0 stood: the outlines and every pin of both abstracts are
unchanged. The abstracts' obstructions, the GDS and the timing views
changed (doc/integration.rst, section What changed for you in release
2.1). Release 2.0 (commit 1e3ce5f) stays the release without spares and
rebuilds from its own commit.

**Status: signed off at 1 GHz with spare cells.** One `make signoff
SIGNOFF_ARGS=--release` run from a clean checkout with an empty build
folder at commit c9eb28a (runs/release-2.1.rst) gave SIGNOFF PASS at
`mxu_slice` and at `mxu_top` in 2,162 s, with the lock compared and the
record of run record-2.1 checked, and every check of the project's own
passed, each with its bad input, the metal-only trials of both levels
among them. signoff/pending is empty. CI (`.ci/run`) passed 12 of 12 steps
on a clean clone of commit 418ca87 (the flow and checks of release 2.1)
with an empty HOME in 514 s.

What changed since release 2.0:

- Spare cells, planned in *Vestibule-MXU specification*, section Spare
  cells, and reviewed from the requirements, the plan and release 2.0's
  run records alone (*Vestibule-MXU design review*, section Release 2.1:
  spare cells, findings S1 to S11). A slice carries 20 clusters of 12 cells
  (240, 2.46% of its synthesized cells) and the top 16 clusters of 15
  (240, 1.36%). A cluster holds NAND2, NOR2, AOI21, OAI21, INVx2 and AO22
  in LVT, the design's scan flip-flop SDFHx1, a BUFx4f for a new long net,
  the flow's BUFx2 delay buffer and its own TIELO and TIEHI. Every placed
  standard cell lies within 12 um of a full cluster in the slice, 31 um at
  the top and 67 um in the top's centre channel, the distances at which an
  AND term still fits the slack of the logic where fixes are likely.
- A scripted step of the placement stage places them by query
  (flow/spares.tcl) and writes a report per level (flow/spare_report.tcl).
  The floorplan check holds their count, the largest distance, the ties and
  their places, each with a bad case, in CI and on the final layouts.
- `make mxu_slice-metal-fix` and `make mxu_top-metal-fix` make a
  metal-only change on each routed level, an AND term through a cluster's
  NAND2 and INVx2 on a bank's clock gate enable and on a scheduler ready,
  and sign-off's frozen check finds the base layers, pins and outline
  unchanged (runs/spare-r4.rst).
- The H-tree script trims the slice taps, the top tree's root and its
  first level together, since on the spare layout no single knob brought
  the FF offset under +9.6 ps (runs/spare-r3.rst). The offsets are
  -6.2 ps at SS and +8.0 ps at FF, with 3.8 and 2.0 ps to their limit.
- The scan shift simulation counts the chain flops without the spare
  flip-flops, which are on no chain, and the floorplan check's chain
  tracer follows the inverters that timing repair puts into a chain.

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Setup at SS: slice, top, flat | +46.9, +106.3, +40.7 ps | +56.5, +99.4, +50.0 ps |
| Hold at FF: slice, top, flat | +13.7, +6.8, +3.2 ps | +13.3, +2.5, +1.7 ps |
| Top registers less slice registers, flat | -7.7 ps SS, +9.2 ps FF | -6.2 ps SS, +8.0 ps FF |
| Skew over all `clk` registers, flat, SS | 30.6 ps | 44.2 ps |
| Hold buffers, slice and top (without spares) | 4.36%, 6.90% | 3.68% (3.73%), 6.59% (6.62%) |
| Static drop, slice and top | 0.31%, 1.33% | 0.31%, 1.34% |
| Power of the workload (TT), unit | 95.5 mW | 95.3 mW |
| Cell area, slice and top | 1,759.2, 5,320.6 um2 | 1,769.7, 5,275.6 um2 |
| Spare cells, slice and top | none | 240 of 25.95 um2, 240 of 25.43 um2 |

The spares cost 25.95 um2 in a slice (1.5% of its cell area) and 25.43 um2
at the top, 129 um2 in the unit. Leakage stayed at 0.261 mW a slice, and
the top's own cells leak 0.014 mW against 0.013 mW. The
hold buffers fell on the new placements, so the slice's cell area grew by
10.5 um2 only; the top's fell by 45 um2, since its synthesis against the
new slice views gave 176 fewer cells. The new trim spreads the top's tree
(skew 44.2 ps against 30.6), and the top's hold at FF fell to +2.5 ps, on
the landing register's inputs from `l2_ld_data`. runs/release-2.1.rst
gives the full comparison.

## Releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | 91f0430 | the first signed-off unit, ring node 0 only, 900 MHz | `make signoff` in a clean checkout of 91f0430 |
| 1.1 | 9fafe42 | release 1.0 with the ring node straps, as an ECO on its routed top | `make signoff` in a clean checkout of 9fafe42; its top's views alone by `make mxu_slice-handoff mxu_top-finish` and then `make mxu_top_eco-handoff` |
| 1.2 | f997fb6 | the folded sources and the balanced tree, the 900 MHz release | `make signoff` in a clean checkout of f997fb6 |
| 2.0 | 1e3ce5f | the 1 GHz speed grade on the footprint of release 1.2, without spare cells | `make signoff` in a clean checkout of 1e3ce5f |
| 2.1 | c9eb28a | release 2.0 with spare cells in both levels' base layers | `make signoff` in a clean checkout of c9eb28a; the same `make` at any later commit also builds the 2.1 databases, which release 2.2 starts from (`make mxu_slice-finish mxu_top-finish`) |
| 2.2 | eb8be27 | release 2.1 with the stall rule and `REVISION` as a metal-only change on its routed top, this page | `make signoff` in a clean checkout of eb8be27, which builds 2.1 and applies the ECO; the ECO'd top alone by `make mxu_top_eco-finish`, its views by `make handoff` |

Each commit builds with its own sources and scripts, so check one out in a
folder of its own. Commit f997fb6 carries the local tag v1.2, commit
1e3ce5f the local tag v2.0, commit c9eb28a the local tag v2.1 and commit
eb8be27 the local tag v2.2. A clean checkout of f997fb6 rebuilt release 1.2's final layouts byte
for byte for the pin comparison of release 2.0, and a clean checkout of
1e3ce5f built release 2.0's abstracts for that of release 2.1 (`make
handoff`, runs/release-2.0.rst and runs/release-2.1.rst).

## Targets and results

All figures are from run record-2.1 at commit f8458c0, one `make signoff`
from a clean checkout with an empty build folder at 1.000 ns
(runs/record-2.1.rst). Release 2.2 keeps them at the top within 0.1 ps,
with the exceptions in the table of section Release 2.2 (runs/record-2.2.rst). The release run at commit c9eb28a built the same
final layouts byte for byte and passed the record check against them. "Flat" figures time both levels' netlists and
parasitics together (`make flat-timing`), and "own" figures come from the
project's target checks (`make check-targets-mxu_slice`, `make
check-targets-mxu_top`) and floorplan checks (`make
mxu_slice-check-floorplan`, `make mxu_top-check-floorplan`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 1 GHz, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +56.5 ps, top +99.4 ps, flat +50.0 ps | sign-off, flat |
| Hold at FF (and SS), 10 ps uncertainty, both modes | slack >= 0 | slice +13.3 ps, top +2.5 ps, flat +1.7 ps | sign-off, flat |
| Ring clock 200 MHz, asynchronous, with the node number straps | slack >= 0 | included in the top's figures above | sign-off |
| Scan shift mode, 100 MHz | slack >= 0 | setup slice +3.70 ns, top +0.76 ns; all 32 chains shift | sign-off, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.0 | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 in every slice | testbench probes and RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench probes |
| Clock insertion delay, port to any register | at most 595 ps | 363.9 ps at SS | flat |
| Clock skew, all `clk` registers | at most 100 ps | 44.2 ps at SS, 33.1 ps at FF | flat |
| Four slice taps | within 15 ps | 0.5 ps apart | flat |
| Top registers against slice registers | within 10 ps at SS and FF | -6.2 ps at SS, +8.0 ps at FF | flat, own |
| Hold buffers | under 8% of cell area | slice 3.68%, top 6.59% (3.73% and 6.62% without the spares) | own |
| SLVT cells | at most 25% at each level | 0% at both levels (LVT 20.6% slice, 9.0% top) | own |
| Slice utilization | 54% | 54.2% at the floorplan, 62.9% with scan, spares, tree and repair | own |
| Slice outline (locked goal) | 3,760 to 3,915 um2 | 3,810.5 um2, 993 sites by 245 rows | sign-off |
| Slice pins | spine-facing edge, M1 to M5 | all 365 on the east edge, signals on M2 to M5 | floorplan check, sign-off |
| Top routing | signals M1 to M7, M8 and M9 for power | signals M2 to M7, M8 and M9 mesh | sign-off |
| Plain channels between slices | at most 12 um | 1.19 um widest | own |
| Static IR drop (2% per rail, shared as 0.5% slice and 1.5% top, 2 mW per memory) | 0.5% slice, 1.5% top | 0.31% slice, 1.34% top | sign-off |
| DRC, LVS, routing | clean | 0 violations at both levels | sign-off |
| Slice port budgets (inputs 30 to 560 ps, outputs -20 to 700 ps) | within | inputs 34.7 to 304.7 ps, outputs -0.0 to 480.9 ps | `make slice-budgets` |
| Pins of both abstracts against release 2.0 | unchanged | all 367 slice pins and 778 top pins equal | scripts/lef_pins.py |
| Spare cells (the project's plan) | every placed cell within 12 um (slice), 31 um (top), 67 um (top channel) of a full cluster; 1 to 3% of the synthesized cells | 11.53, 29.02 and 63.67 um placed (11.53, 29.08 and 64.10 um routed); 240 cells a level, 2.46% and 1.36% | own |
| Cells | sign-off bound 20,000 slice, 34,000 top (planned sizes 10,000 and 17,000) | 9,761 slice, 17,648 top synthesized, 56,692 in all; spare cells apart | sign-off |
| Power of the workload (TT) | none | 21.1 mW a slice, 95.3 mW the unit | sign-off |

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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, sign-off of lock, design and bench of release 2.2's ECO configuration, the two-unit ring chain, the slice flow through placement with equivalence, early sign-off of both levels, and the floorplan check of both placed levels with its spare items, each with its bad-input cases (851 s on a clean clone of commit 0fb5d45, run ci-2.2) |
| `make signoff` | the testbench and the four-state run, both levels from their sources to GDS, both whole sign-off runs, both hand-offs, the four-state runs on the routed top, the floorplan checks of both levels on the placed and the final layouts, the metal-only trial of each level, flat timing, the slice budgets, the target checks and the scan shift simulation, then release 2.2's ECO on the routed 2.1 top with its sign-off, equivalence, hand-off, pin comparison, testbench runs, flat timing, slice budgets, target checks and scan shift, each own check with its bad input (4,608 s on eight threads for release 2.2, 50 steps) |
| `make mxu_slice-metal-fix`, `make mxu_top-metal-fix` | a metal-only change through a spare cluster of the routed level, judged by sign-off's frozen check |
| `make mxu_top_eco-finish`, `make mxu_top_eco-signoff` | release 2.2: the patched copy of the sources, its synthesis, the mapped patch's check, the metal-only ECO on the routed 2.1 top and its final database, and its sign-off |
| `make mxu_top_eco-slack`, `make mxu_top_eco-equivalence`, `make mxu_top_eco-pins` | the slack through every changed net before and after, the ECO'd netlist against the patched RTL, and the ECO'd abstract's pins against release 2.1's |
| `make eco-bench`, `make eco-bench-base`, `make eco-bench-netlist`, `make eco-xcheck-netlist` | release 2.2's testbench on the patched RTL, on release 2.1 (where it must fail at the new checks), and on the ECO'd netlist |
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
| eco/ | release 2.2's patches of the RTL, testbench and model, and its mapped patch onto the spares |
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
Release 2.2 changes the stall event of the scheduler and the ring node's
read of register 5, as patches in eco/ on a copy, because the 2.1
testbench showed that `STALLS` counts the L2's latency: a MAC whose beat
waited 60 cycles added 61 stall cycles.

## Closed in release 2.2

- `STALLS` counts the grid's contention alone, and `REVISION` tells
  software the base layers and the metal revision, as a metal-only change
  on the 2.1 base through 13 of its spares, signed off under its own
  configuration with the top's limits and the frozen goals.
- The first metal-only change with a function of its own, which release
  2.1's trials left open: equivalence with the patched RTL, the testbench
  on the ECO'd netlist and the whole sign-off of the changed top.
- The change had its own review, whose eight findings stand in
  doc/design_review.rst with their fixes.

## Closed in release 2.1

- Both levels carry spare cells in their base layers, placed by a scripted
  step to a distance rule derived from the wire delay at SS and the slack
  of the logic where fixes are likely, with every input on its own
  cluster's tie, and the floorplan check holds them.
- A metal-only change was made through the spares of each routed level and
  passed sign-off's frozen check with the base layers kept.
- The spare plan was reviewed, and its eleven findings are fixed.
- The specification's table of cells and area gives the planned sizes, the
  sign-off bound and the synthesized counts of release 2.1.
- The FF offset, which kept 0.8 ps to its limit on release 2.0, keeps
  2.0 ps on release 2.1, with 3.8 ps at SS.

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

- No package plan exists, so the top's drop of 1.34% rests on the bump array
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
  far as FF, and the offsets of one layout lie 14 to 17 ps apart. The
  joint trim centres them, and on release 2.1 the FF offset of +8.0 ps
  keeps 2.0 ps to its limit of 10 ps, and SS keeps 3.8 ps.
- The H-tree script's estimate allowance (`htree_estimate_bias`) moves by
  one or two picoseconds with the taps that the trim keeps
  (runs/spare-r3.rst), so the estimate can miss the flat offset by that
  much. A later change of either level is caught only after routing, by
  the target check.
- The trim of release 2.1 puts seven of the eight first-level buffers of
  the top's tree in RVT, and the skew over all `clk` registers rose from
  30.6 to 44.2 ps at SS (limit 100 ps). The top's hold at FF at sign-off
  fell from +6.8 to +2.5 ps, on the landing register's inputs from
  `l2_ld_data`, and flat from +3.2 to +1.7 ps. Both are met, with less
  room than release 2.0 had.
- A state bit through the spare flip-flop and an OR term at the rule's
  distance on the units' worst paths (which exceeds its budget, as the
  specification says) were not tried. Release 2.2 used no spare
  flip-flop, so its chains are those of release 2.1.
- Release 2.2 uses every logic spare of cluster 13, so 422 cells around
  the ring node lie farther than 31 um from a cluster that can still make
  an AND term (at most 36.0 um). The distance rule is a target of the base
  layers and holds on the 2.1 layout. A next change at the ring node takes
  cluster 15 or 12 (*Vestibule-MXU specification*, section Release 2.2).
- The metal-only change reroutes each cut net whole, so six nets that had
  wires on M6 or M7 changed those masks too. M1 to M7 and V1 to V6 change
  in release 2.2, V7 and above do not.
- The testbench compares `STALLS` exactly only in its directed cases,
  where full command ports show each grant at the pins. In the other runs
  it bounds the count. A MAC on a slot that was never loaded and a MAC
  behind a LOAD have no directed stall case (review findings M3 and M4).
- The spares that release 2.2 joined into the logic are testable now, and
  no fault list or pattern set was made for them or for the rest.
- The top's hold buffers take 6.59% of its cell area and the slice's
  3.68%, against 8% (release 1.2: 5.94% and 2.89%). Most of the top's sit on the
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
