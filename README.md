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

The picture is the routed top of release 1.1 (commit 9fafe42), drawn by
`make picture` (scripts/layout_units.tcl): the four slices as two mirrored
pairs around the spine, with their memories along the outer edges, the top's
cells coloured by unit, and the H-tree in blue. The supply mesh is hidden.
doc/mxu_slice_layout.png shows the slice of release 1.0, which release 1.1
keeps, in the same way.

## Release 1.1

Release 1.1 is commit 9fafe42. It is release 1.0 with one functional ECO:
four strap inputs, `ring_node_id`, give each unit its node number on the
configuration ring, so that one hardened block serves every cluster of a
daisy-chained ring. Release 1.0 answered to node 0 only. The ECO was made
on the routed top of release 1.0. The released RTL, testbench and scripts
are unchanged and `make` still rebuilds the 1.0 databases exactly. The RTL,
testbench and constraint changes are patches in eco/, which make applies to
a copy. flow/ring_node_eco.tcl takes the released top to the released
netlist with the changed cone of the patched RTL's synthesis copied in, by
the router's own netlist update (tools/README.rst), which keeps every
released gate that still serves: 9 gates and 4 strap buffers came, and the
3 gates of the old compare with node 0 went. The slices are those of
release 1.0.

**Status: signed off.** One `make signoff` run from a clean checkout with
an empty build folder at commit 9fafe42 (runs/release-1.1.rst) rebuilt release
1.0 at both levels, applied the ECO, and gave SIGNOFF PASS under `--release`
at `mxu_slice`, at `mxu_top` (release 1.0) and at `mxu_top_eco`, the ECO'd
top. Every check of the project's own passed on both tops, each with its bad
input. signoff/pending is empty.

| Change since 1.0 | Release 1.0 | Release 1.1 |
|---|---|---|
| Ring node number | fixed at 0 | `ring_node_id[3:0]`, tied by the parent |
| Top pins | 772 | 776, the straps on free M5 tracks beside `ring_in_data[36:39]` |
| Top cells | 33,526 placed | 13 added (9 gates, 4 strap buffers), 3 removed, none moved or resized |
| Top wire | 279,283 um | 279,622 um, 33 nets rerouted |
| Top setup at SS, hold at FF (sign-off) | +143.7 ps, +7.6 ps | +145.5 ps, +7.1 ps |
| Flat setup at SS, hold at FF | +44.0 ps, +10.1 ps | +44.0 ps, +9.4 ps |
| Hold buffers, top | 7.56% | 7.56% |

Release 1.0 is commit 91f0430 (runs/release-1.0.rst), and its databases
are the start of the ECO. The tags v1.0 and v1.1 mark the two releases, and
the commits after 9fafe42 change only documents and run records. A first
version of the ECO, which copied the whole changed cone (99 cells added, 128
removed), signed off at commit f4f246e (runs/eco-r1.rst) and was replaced by
this one.

## Targets and results

All figures are from the release 1.1 run at commit 9fafe42. The top's are
those of the ECO'd top, and the slice's are those of release 1.0, which the
run rebuilt and signed off again. "Flat" figures time both levels' netlists
and parasitics together (`make eco-flat-timing`), and "own" figures come from
the project's target checks (`make check-targets-mxu_slice`,
`make check-targets-mxu_top_eco`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +51.6 ps, top +145.5 ps, flat +44.0 ps | sign-off, flat |
| Hold at FF (and SS), 10 ps uncertainty, both modes | slack >= 0 | slice +13.9 ps, top +7.1 ps, flat +9.4 ps | sign-off, flat |
| Ring clock 200 MHz, asynchronous, with the node number straps | slack >= 0 | included in the top's figures above; straps +2.00 ns setup at SS, +174 ps hold at FF | sign-off; straps in the router's timer |
| Scan shift mode, 100 MHz | slack >= 0 | setup slice +3.69 ns, top +0.85 ns; all 32 chains shift | sign-off, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.0 | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 in every slice | testbench probes and RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench probes |
| Clock insertion delay, port to any register | at most 595 ps | 373.5 ps at SS | flat |
| Clock skew, all `clk` registers | at most 100 ps | 58.4 ps at SS | flat |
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
| Slice port budgets (inputs 30 to 560 ps, outputs -20 to 700 ps) | within | inputs 50.7 to 481.1 ps, outputs -8.2 to 576.6 ps | `make eco-slice-budgets` |
| Cells | planned 20,000 slice, 34,000 top | 9,945 slice, 18,080 top synthesized from the patched RTL; 57,823 in all | sign-off |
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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, of lock, design and bench for the ECO, the two-unit ring chain, the slice flow through placement with equivalence, early sign-off of both levels, and the floorplan check with its bad-input case (about 10 minutes) |
| `make signoff` | release 1.0 as before (the testbench, both levels from their sources to GDS, both whole sign-off runs, the hand-off views, flat timing, the slice budgets, the target checks and the scan shift simulation), then the ECO and the same on the ECO'd top, with its sign-off, equivalence and four-state runs, each own check with its bad input (2,117 s on eight threads for release 1.1) |
| `make handoff` | the hand-off views of both levels and of the ECO'd top |
| `make mxu_slice-place`, `make mxu_top-finish` | one level to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, finish, handoff) |
| `make flat-timing`, `make slice-budgets` | flat timing of both levels, and the slice budgets measured on the routed top |
| `make bench`, `make xcheck` | the testbench runs and the four-state run in the simulator |
| `make mxu_top_eco-finish` | the release 1.1 top: the patched copy of the sources, its synthesis, the changed cone (`mxu_top_eco-cone`), the released netlist with that cone copied in (`mxu_top_eco-target`), the functional ECO on the released top (`mxu_top_eco-route`), the timing ECO and the final stage |
| `make mxu_top_eco-signoff`, `make mxu_top_eco-equivalence` | sign-off of the ECO'd top, and its equivalence with the patched RTL |
| `make eco-bench`, `make eco-ring-chain`, `make eco-xcheck`, `make eco-xcheck-netlist` | the patched testbench on the patched RTL, two chained units, and the four-state runs on the patched RTL and on the ECO'd netlist |
| `make eco-flat-timing`, `make eco-slice-budgets`, `make check-targets-mxu_top_eco`, `make scan-shift-mxu_top_eco` | the own checks on the ECO'd top |
| `make picture` | the layout pictures in doc/ |
| `make model` | the Murphi models of the ordering protocol (outside CI, needs Rumur) |

.ci/run installs what CI needs and runs `make ci`. The limits in
signoff/*.limits.toml are committed, and sign-off compares them with the
locked copies where these exist.

### Hand-off views

`make handoff` writes each level's views into build/LEVEL/handoff/, and
those of the release 1.1 top, after the ECO, into build/mxu_top_eco/handoff/
under the top's file names. The integration notes (doc/integration.rst) say
what each view rests on.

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
| eco/ | the RTL, testbench and constraint patches of the release 1.1 ECO |
| tb/, model/ | the top-level testbench and the transaction-level reference model |
| model/murphi/ | protocol models |
| constraints/ | SDC of each level, modes `func` and `shift` and the flow's own mode |
| flow/ | one Tcl script per stage, the timing ECO, the ring node ECO and its make rules, per-level settings, the H-tree script |
| tools/ | everything that names the four tools: make includes, the synthesis script, the stage wrapper |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/, tests/ | the project's own checks and their cases |
| doc/ | specification, interface, clocking, integration notes, design review and layout pictures |
| runs/ | the table of runs and a record of each run that decided something |

## RTL freeze

The RTL is frozen at commit f19d179. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The only change so
far is the strap inputs of release 1.1, which stands as a patch in eco/
(eco/ring_node_rtl.patch) because on a ring that chains the clusters only
the first unit could be reached.

## Closed in this release

- The unit answers to the node number on `ring_node_id`, so the 16 clusters
  can share one ring (the node 0 limit of release 1.0).
- The change is an ECO on the routed top of release 1.0, made by make from a
  clean checkout: 13 cells added, 3 removed, none of the released cells
  moved or resized, the four pins on free M5 tracks, and the slices
  untouched. signoff/mxu_top_eco.toml signs it off with the top's limits, a
  frozen table on release 1.0 and goals on the changes.
- The change had its own review, whose eight findings stand in
  doc/design_review.rst with their fixes.
- The run records top-r1 and top-r2 describe the router's messages in words.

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
  of the patched RTL left the same two at the top.
- The protocol models run at a reduced size (two cores, three contexts), as
  model/murphi/README.rst says. Four-core starvation and the 200-cycle
  service bound are checked by the testbench only.
- The top's hold buffers take 7.56% of the cell area, against a limit under
  8%. Most of the rise from 6.46% (top-r7) pads the top's data inputs for
  flat timing. The ECO added none.
- The top's registers are clocked about 26 ps after the slices' registers
  at SS. The top's tree alone already reaches its registers later than the
  target that the H-tree script takes from the slices' timing views (328.1
  against 316.5 ps in its placement estimate), and the script can only add
  delay. The skew of 58.4 ps is within the limit of 100 ps.
- The top's flow does not see the slice budgets, since the slices' timing
  views show only their short internal paths. `make slice-budgets` and
  `make eco-slice-budgets` check them after routing.
- The two-unit ring chain runs only in `make eco-ring-chain`, since
  sign-off's testbench holds one design under test. No chain of two
  hardened units was timed through their Liberty views.
- The locked limits give no budget to the straps. The ECO's configuration
  gives them the ring's 2.0 ns input budget in both modes.
- Sign-off reports no slack by port, so the straps' own figures (+2.00 ns
  setup at SS, +174 ps hold at FF) come from the router's timer on the ECO'd
  database; sign-off times them within the ring clock's paths.
- The ECO's rerouting left one released clock net of the top, behind the
  clock gate of slot 4 of core 1, 1.1 fF heavier by coupling, which moved
  the top's worst hold at FF from 7.6 to 7.1 ps (runs/release-1.1.rst).
