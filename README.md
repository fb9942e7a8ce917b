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

The picture is the routed top of the release run (commit 91f0430), drawn by
`make picture` (scripts/layout_units.tcl): the four slices as two mirrored
pairs around the spine, with their memories along the outer edges, the top's
cells coloured by unit, and the H-tree in blue. The supply mesh is hidden.
doc/mxu_slice_layout.png shows the slice in the same way.

## Release 1.0

Release 1.0 is commit 91f0430. Its figures come from one `make signoff` run
from a clean checkout with an empty build folder at that commit, with
`signoff run --release` at both levels (runs/release-1.0.rst). The tag
v1.0 marks it, and the commits after it change only documents and run
records.

**Status: signed off.** That run gave SIGNOFF PASS at `mxu_slice` and
`mxu_top` in both modes, and every check of the project's own passed: flat
timing of both levels at SS and FF, the slice budgets, the target checks,
the scan shift simulation through all 32 chains, the testbench and the
four-state run, each with its bad input. signoff/pending is empty.

## Targets and results

All figures are from the release run at commit 91f0430 unless the row says
otherwise. "Flat" figures time both levels' netlists and parasitics together
(`make flat-timing`), and "own" figures come from the project's target checks
(`make check-targets-mxu_slice`, `make check-targets-mxu_top`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +51.6 ps, top +143.7 ps, flat +44.0 ps | sign-off, flat |
| Hold at FF (and SS), 10 ps uncertainty, both modes | slack >= 0 | slice +13.9 ps, top +7.6 ps, flat +10.1 ps | sign-off, flat |
| Ring clock 200 MHz, asynchronous | slack >= 0 | included in the top's figures above | sign-off |
| Scan shift mode, 100 MHz | slack >= 0 | setup slice +3.69 ns, top +0.85 ns; all 32 chains shift | sign-off, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.0 | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 in every slice | testbench probes and RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench probes |
| Clock insertion delay, port to any register | at most 595 ps | 372.5 ps at SS | flat |
| Clock skew, all `clk` registers | at most 100 ps | 57.0 ps at SS | flat |
| Four slice taps | within 15 ps | 1.1 ps apart | flat |
| Hold buffers | under 8% of cell area | slice 2.89%, top 7.56% | own |
| SLVT cells | at most 25% at each level | 0% at both levels | own |
| Slice utilization | 54% | 54.1% at the floorplan, 61.8% with scan, tree and repair | own |
| Slice outline (locked goal) | 3,760 to 3,915 um2 | 3,810.5 um2 | sign-off |
| Slice pins | spine-facing edge, M1 to M5 | all 365 on the east edge, signals on M2 to M5 | floorplan check, sign-off |
| Top routing | signals M1 to M7, M8 and M9 for power | signals M2 to M7, M8 and M9 mesh | sign-off |
| Plain channels between slices | at most 12 um | 1.19 um widest | own |
| Static IR drop (2% per rail, shared as 0.5% slice and 1.5% top, 2 mW per memory) | 0.5% slice, 1.5% top | 0.29% slice, 1.23% top | sign-off |
| DRC, LVS, routing | clean | 0 violations at both levels | sign-off |
| Slice port budgets (inputs 30 to 560 ps, outputs -20 to 700 ps) | within | inputs 50.6 to 481.1 ps, outputs -8.2 to 576.5 ps | `make slice-budgets` |
| Cells | planned 20,000 slice, 34,000 top | 9,945 slice, 18,300 top synthesized; 58,043 in all | sign-off |
| Power of the workload (TT) | none | 19.4 mW a slice, 88.0 mW the unit | sign-off |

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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, the slice flow through placement with equivalence, early sign-off of both levels, and the floorplan check with its bad-input case (about 12 minutes) |
| `make signoff` | the testbench, both levels from their sources to GDS with the timing ECO, both whole sign-off runs, the hand-off views, flat timing, the slice budgets, the target checks and the scan shift simulation, each own check with its bad input (about 35 minutes on eight threads) |
| `make handoff` | the hand-off views of both levels |
| `make mxu_slice-place`, `make mxu_top-finish` | one level to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, finish, handoff) |
| `make flat-timing`, `make slice-budgets` | flat timing of both levels, and the slice budgets measured on the routed top |
| `make bench`, `make xcheck` | the testbench runs and the four-state run in the simulator |
| `make picture` | the layout pictures in doc/ |
| `make model` | the Murphi models of the ordering protocol (outside CI, needs Rumur) |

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
report, a review or a failing test, named in its commit. None has been made.

## Closed in this release

- Sign-off from an empty build at one commit, with `--release` at both levels.
- A timing ECO stage on the routed database of each level (flow/eco.tcl),
  which raised the top's hold at FF from 2.0 to 8.6 ps in the flow's timer
  (top-r10) and left the slice unchanged.
- The flow's setup figure is the functional one: `scan_en` is timed at the
  shift period in the flow's own mode.
- Flat hold of the top's inputs, which missed by 3.1 ps in top-r9.
- Slice port budgets derived from the routed top and checked by make.
- Hand-off views of every kind, written by one make target.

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
  backing store only where its contents are never read again.
- The protocol models run at a reduced size (two cores, three contexts), as
  model/murphi/README.rst says. Four-core starvation and the 200-cycle
  service bound are checked by the testbench only.
- The top's hold buffers rose from 6.46% (top-r7) to 7.56% of the cell
  area, most of it to pad the top's data inputs for flat timing. The limit
  is under 8%.
- The top's registers are clocked about 26 ps after the slices' registers
  at SS. The top's tree alone already reaches its registers later than the
  target that the H-tree script takes from the slices' timing views (328.1
  against 316.5 ps in its placement estimate), and the script can only add
  delay. The skew of 57 ps is within the limit of 100 ps.
- The slice's configured `RING_NODE` is 0, so on a ring that chains several
  clusters only the first unit answers. Each cluster needs a ring of its own.
- The top's flow does not see the slice budgets, since the slices' timing
  views show only their short internal paths. `make slice-budgets` checks
  them after routing.
