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

The picture is the routed top of run top-r7 (commit 703748a), drawn
by `make picture` (scripts/layout_picture.tcl): the four slices as two
mirrored pairs around the spine, routing bands along the south and north
edges, and the M8 and M9 supply mesh over everything.

**Status: signed off.** One `make signoff` run (runs/signoff-full.rst,
commit 5134aba) gave SIGNOFF PASS at both levels, and every check of the
project's own (flat timing of both levels, the target checks, the scan shift
simulation, the four-state run) passed in it, so signoff/pending is empty.
The layouts are those of slice-r7 and top-r7.

## Targets and results

Figures come from the whole sign-off runs slice-r7 (commit e7d140d) and
top-r7 (commit 703748a), from flat timing of both levels
(`make flat-timing`) and from the testbench, unless the row says otherwise.
The records are in runs/.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +49.1 ps, top +62.9 ps, flat +39.4 ps | slice-r7, top-r7, flat timing |
| Hold at FF, 10 ps uncertainty, both modes | slack >= 0 | slice +13.6 ps, top +1.9 ps, flat +2.0 ps | slice-r7, top-r7, flat timing |
| Scan shift mode, 100 MHz | slack >= 0 | setup +3.58 ns slice, +0.64 ns top; all 32 chains shift | slice-r7, top-r7, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.00 | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 | testbench latency probes and RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench latency probes |
| Clock insertion delay, port to any register | at most 595 ps | 352.2 ps (flat, SS) | flat timing |
| Clock skew, all `clk` registers | at most 100 ps | 33.1 ps (flat, SS) | flat timing |
| Four slice taps | within 15 ps | 1.5 ps apart | flat timing |
| Hold buffers | under 8% of cell area | slice 3.78%, top 6.46% | target checks |
| SLVT cells | at most 25% at each level | 0% at both levels | target checks |
| Slice utilization | 54% | 54.0% at the floorplan, 62.2% with scan, tree and repair | target checks |
| Slice pins | spine-facing edge, M1 to M5 | all 365 on the east edge, signals on M2 to M5 | floorplan check, sign-off routing |
| Top routing | signals M1 to M7, M8 and M9 for power | signals M2 to M7, M8 and M9 mesh | sign-off routing |
| Plain channels between slices | at most 12 um | 1.2 um widest | target checks |
| Static IR drop (2% shared as 0.5% slice, 1.5% top, 2 mW per memory) | 0.5% slice, 1.5% top | 0.29% slice, 1.28% top | slice-r7, top-r7 |
| DRC, LVS, routing | clean | 0 violations at both levels | slice-r7, top-r7 |
| Cells | planned 44,000 slice, 34,000 top | 10,033 slice, 18,287 top, 58,382 in all | slice-r7, top-r7 |
| Power of the workload | none | 19.6 mW a slice, 88.3 mW the unit (TT) | slice-r7, top-r7 |

The backing memory `fakeregfile_64x64` has a typical-corner timing view and
no layout, so figures on paths through it and the memory power of 2 mW each
are estimates.

## Using the repository

You need the installed tools that tools/README.rst lists (synthesis, the
router, the simulator and the equivalence checker, with their versions and
the step each one runs), OpenROAD and KLayout for pictures and the GDS merge,
the ASAP7 platform under /opt/orfs/flow/platforms/asap7, and the `signoff`
command, which is the project's sign-off. `build/` may be a link to a folder
of your choice.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, the slice flow through placement with equivalence, early sign-off of both levels, and the floorplan check with its bad-input case (about 10 minutes) |
| `make signoff` | both levels from their sources to GDS, both whole sign-off runs, the hand-off views, flat timing, the target checks, the scan shift simulation and the four-state run, each with its bad-input case (about 80 minutes) |
| `make mxu_slice-place`, `make mxu_top-finish` | one level to a stage (synth, floorplan, scan, pdn, place, cts, route, finish, handoff) |
| `make bench`, `make xcheck` | the testbench runs and the four-state run in the simulator |
| `make model` | the Murphi models of the ordering protocol (outside CI, needs Rumur) |

.ci/run installs what CI needs and runs `make ci`. The limits in
signoff/*.limits.toml are committed, and sign-off compares them with the
locked copies where these exist.

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the memory's simulation model |
| tb/, model/ | the top-level testbench and the transaction-level reference model |
| model/murphi/ | protocol models |
| constraints/ | SDC of each level, modes `func` and `shift` |
| flow/ | one Tcl script per stage, per-level settings, the H-tree script |
| tools/ | everything that names the four tools: make includes, the synthesis script, the stage wrapper |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/, tests/ | the project's own checks and their cases |
| doc/ | specification, interface, clocking, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |

## RTL freeze

The RTL is frozen at commit f19d179. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Open items

- The final `make signoff` reused the build of the earlier full run through
  its content stamps; a run from an empty build last ran at commit e7d140d,
  before the top's hold margin changed.
- The installed sign-off takes the top's supply feed points from an assumed
  bump array (40 um per rail, in signoff/mxu_top.toml), since no package
  plan exists yet. The drop of 1.28% rests on it.
- The backing memory's figures are estimates, because `fakeregfile_64x64`
  has a typical-only timing view and no layout.
- Two mutants of the top survive and are not observable at the pins: a
  constant bit in the drain's completion pipeline that never differs while
  its valid bit is set, and one inverted clock-gate clock pin in a PE, which
  a zero-delay simulation cannot tell apart.
- The protocol models run at a reduced size (two cores, three contexts), as
  model/murphi/README.rst says. Four-core starvation and the 200-cycle
  service bound are checked by the testbench only.
- The flow's own setup report at the top reads about -39 ps, because its SDC
  leaves `scan_en` free and so times it at the functional period. Sign-off
  holds `scan_en` by case analysis in each mode and passes.
