# Vestibule-MXU

Vestibule-MXU is the shared matrix unit front end of a four-core CPU cluster.
It runs the outer-product, operand-load and tile-store commands of four cores on
one 8 x 8 grid of INT8 multipliers with INT32 accumulators and writes finished
tiles to the cluster L2. It is built in ASAP7 for 1 GHz at SS (0.63 V, 100 C) as
a slice partition `mxu_slice`, hardened once and placed four times, and a top
`mxu_top` with the queues, scheduler, operand slots, spine, drain and ring.

![Layout of mxu_top](doc/mxu_top_layout.png)

The routed top of release 4.1 by `make picture` (the final layout of run
release-4.1), with the top's cells coloured by unit, the H-tree in blue, the
spare clusters framed and the four clusters that release 4.1 uses framed
twice.

## Release 4.1

Release 4.1 is commit f1be9ab and is signed off: run release-4.1 gave
SIGNOFF PASS at `mxu_slice`, `mxu_top` and the ECO variant `mxu_top_eco`,
with the area and power goals met and every own check passing, and the
table gives its figures (runs/release-4.1.rst). Release 4.1 adds bit 5 of
`ERROR`, which flags a STORE whose base address is not a multiple of 32
bytes, as a metal-only ECO on the routed 4.0 top through 23 of its spare
cells, three spare flip-flops among them. `REVISION` reads 0x0000_4001. The
base layers, pins, outline and clock tree are those of release 4.0, and
the slices are release 4.0's. One item stays open in signoff/pending (see
Open items). *Release history* gives every release, and *Vestibule-MXU
integration notes*, section What changed for you in release 4.1, what the
parent must do.

Release 4.0 stays the base: `make` builds it from the same sources, and the
ECO is applied to a copy (`eco/`), so `make signoff` rebuilds both. A clean
checkout of commit ec27086 also rebuilds release 4.0 alone.

| Target | Limit | Release 4.1 | Judged by |
|---|---|---|---|
| Outline of the unit (parent region) | at most 190 x 140 um, 26,600 um2 | 189.97 x 139.86 um, 26,569.5 um2 | sign-off (area), floorplan check (width, height) |
| Core clock 1 GHz, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +50.3 ps, top +84.8 ps, flat +45.4 ps | sign-off, flat |
| Hold at FF (and SS), 10 ps uncertainty, both modes | slack >= 0 | slice +11.4 ps, top +7.3 ps, flat +6.2 ps | sign-off, flat |
| Ring clock 200 MHz, asynchronous, with the node number straps | slack >= 0 | in the top's figures above | sign-off |
| Scan shift mode, 100 MHz | slack >= 0, all 32 chains shift | setup slice +3.70 ns, top +0.79 ns; all 32 chains shift (chains 19, 21 and 31 with a spare flop each) | sign-off, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.0 (`STALLS` 10) | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 in every slice | testbench probes, RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench probes |
| Clock insertion delay, port to any register | at most 595 ps | 356.6 ps at SS | flat |
| Clock skew, all `clk` registers | at most 100 ps | 36.5 ps at SS, 25.7 ps at FF | flat |
| Four slice taps | within 15 ps | 0.7 ps apart | flat |
| Top registers against slice registers | within 10 ps at SS and FF | -3.4 ps at SS, +4.6 ps at FF | flat, own |
| Hold buffers | under 8% of cell area | slice 4.58%, top 6.86% (4.65% and 6.89% without the spares) | own |
| SLVT cells | at most 25% at each level | 0% at both levels | own |
| Slice utilization | 54% | 54.0% at the floorplan, 63.3% with scan, spares, tree and repair | own |
| Slice outline (locked goal) | 3,760 to 3,915 um2 | 74.90 x 51.03 um, 3,822.0 um2 | sign-off |
| Slice pins | spine-facing edge, M1 to M5 | all 365 signal pins on the east edge, M4, 0.096 um apart | floorplan check, sign-off |
| Top routing | signals M1 to M7, M8 and M9 for power | no signal above M7, supply mesh on M8 and M9 | sign-off |
| Plain channels between slices | at most 12 um | 1.19 um widest (the 11.63 um channel between the pairs holds cells) | own |
| Static IR drop (2% per rail, 2 mW per memory) | 0.5% slice, 1.5% top | 0.16% slice, 1.15% top | sign-off |
| DRC, LVS, routing | clean | 0 violations at both levels | sign-off |
| Slice port budgets | inputs 30 to 560 ps, outputs -20 to 700 ps | inputs 30.2 to 352.4 ps, outputs up to 401.4 ps | `make slice-budgets` |
| Pins of both abstracts against release 3.0 | same edge, layer and order | all 367 slice pins and 778 top pins, within 0.018 um of the plan's positions; every top pin shape and the outline equal release 4.0's | pin comparison script |
| Spare cells | every placed cell within 12 um (slice), 31 um (top), 67 um (top channel) of a full cluster, and 1 to 3% of the synthesized cells | 264 cells (2.70%) and 240 (1.36%) placed by release 4.0; release 4.1 uses 23 of the top's | own |
| Metal-only ECO of release 4.1 (variant's goals) | 2 cells added, none removed, resized or moved, 55 nets rerouted; base layers, pins, outline, clock tree, V0 and V7 to Pad kept | as the goals, every kept item unchanged | sign-off frozen |
| Cells | sign-off bound 20,000 slice, 34,000 top | 9,785 slice, 17,652 top synthesized (17,788 for the patched RTL's reference), 56,792 in all | sign-off |
| Workload power of a slice (TT, whole workload run) | at most 11.0 mW | 10.32 mW | sign-off |
| Workload power of the unit, the four slices included | at most 56.0 mW | 52.42 mW | sign-off |

"Flat" figures time both levels together, and "own" ones come from the project's
target and floorplan checks. The backing memory `fakeregfile_64x64` has a
typical view only, so its paths and its 2 mW are estimates.

## Building, checking and handing off

You need the synthesis, router, simulator and equivalence checker that *Tools*
(in `tools/`) lists with their versions and steps, OpenROAD and KLayout, the
ASAP7 platform under /opt/orfs/flow/platforms/asap7, and the installed `signoff`
command, which is the project's sign-off. Builds go to `build/` (it may be a
link) or to the folder that `BUILD=` names.

| Command | What it does |
|---|---|
| `make mxu_slice-place`, `make mxu_top-finish` | one level to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, finish, handoff) |
| `make signoff` | both levels of release 4.0 from their sources to GDS, both whole sign-off runs and hand-offs, the testbench (with the stall run on a 2.1-rule mutant, and on the routed top), the four-state runs, the pins against release 3.0 and the plan, the power by group and level and its largest consumers, the floorplan checks, the metal-only trials, flat timing, the grant path slack, the slice budgets, the target checks and the scan shift simulation; then the ECO of release 4.1 on the routed 4.0 top with its map check, sign-off, equivalence, slack report, hand-off, pins, the patched testbench on the 4.0 and 4.1 RTL and netlists, and the own checks again on the ECO'd top; each own check with its bad input (59 steps in 3,847 s on eight threads, run release-4.1) |
| `make signoff SIGNOFF_ARGS=--release` | the same under the release bars, with the locked limits compared and the record in runs/signoff.csv checked |
| `make handoff` | the hand-off views of both 4.0 levels in build/LEVEL/handoff/, and of the ECO'd top of release 4.1 in build/mxu_top_eco/handoff/ |
| `make mxu_top_eco-route`, `-finish`, `-signoff` | the ECO of release 4.1: the patched copy of the sources in build/eco/src, the map check, the ECO on the routed 4.0 top, its final layout and its sign-off (`flow/eco.mk`, map in eco/) |
| `make ci`, `.ci/run` | the test command (sign-off of lock, design, bench, coverage and mutants at both levels and of lock, design and bench of the ECO variant, the ring chain, the slice flow through placement with equivalence, early sign-off, the floorplan checks with their bad cases, the outline among them, and the stall run on a 2.1-rule mutant), and CI, which installs what it needs and runs it (702 s on a clean clone beside the release run, run ci-4.1) |
| `make mxu_slice-metal-fix`, `make mxu_top-metal-fix` | a metal-only trial through the map-driven ECO stage (`flow/eco.mk`, maps in tests/cases), judged by sign-off's frozen check |
| `make flat-timing`, `make slice-budgets`, `make port-slack`, `make path-groups` | flat timing of both levels with the clock offset, the slice budgets on the routed top, the top's slack by interface, and the ends within 100 ps of failing |
| `make bench`, `make ring-chain`, `make xcheck`, `make xcheck-netlist` | the testbench runs, two units chained on one ring, and the four-state runs on the RTL and the routed top |
| `make picture`, `make model` | the layout pictures in doc/, and the protocol models (outside CI, needs Rumur) |
| `make supply-bumps` | the top's supply bumps in its sign-off configuration, from its power grid, after a change of outline |

The limits in signoff/*.limits.toml and the testbench are committed, and
sign-off compares them with the locked copies where these exist.
signoff/pending holds one row of the project's own (Open items); no check
of sign-off is waived and no row reports a fault of the `signoff` command
(`tool:`). The
views are listed in *Vestibule-MXU integration notes*, section Hand-off views.

To rebuild an older release, run `make signoff` in a checkout of its own:
release 4.0 from commit ec27086 (or the 4.0 levels of any later checkout),
release 3.0 from commit 6330798, release 2.3 from commit a38465b, release 2.2 from commit eb8be27, which builds release 2.1 and applies
the metal-only change, releases 1.1 to 2.1 from commits 9fafe42, f997fb6, 1e3ce5f and c9eb28a,
and release 1.0 from commit 91f0430 (*Release history* gives partial builds).

## RTL freeze

The RTL is frozen at commit f19d179. Two changes followed, each for a reason
named in its commit: the ring node straps (release 1.1, folded in fbd5834) and
the stall rule with register 5 (release 2.2, folded in cc054da). Release 3.0
changes the memory wrapper alone, to gate the memory clocks (bd985cb), after
its review (*Vestibule-MXU design review*, section Release 3.0). Release 4.0
changes only the `REVISION` constant (1b5ad6e). Release 4.1 leaves the RTL as
it is, and its change is a patch in eco/ that make applies to a copy.

## Open items

- A mutant of the memory gates' read enable survives at the top: it reads
  the memories in idle cycles, which changes only power, and sign-off's
  analysis did not set it aside (signoff/pending, `mutant-105`).
- On the workload, register groups without a clock gate draw about 3.3 mW
  of the unit in clock pin power: the drains (1.24 mW in the four slices and
  0.96 mW at the top) and the command ports' buffer, head and input
  registers (1.09 mW). No clock gate for them was tried. The operand slots
  and the queue storage entries are already gated, and their 1.12 mW is
  internal power of D-pin toggles from the shared beat data and the buffer
  head, which a further gate cannot save (correction in
  runs/release-3.0.rst).
- The memory power of back-to-back swaps is derived, not measured, since
  sign-off's power check runs the workload only.

- No package plan exists, so the top's drop rests on an assumed bump array (40
  um per rail), and the levels' limits leave none of the 2% to the parent.
- The scan ports' budgets in mode `func` are the project's own (500 ps at the
  top, 600 ps at the slice). The slice budgets are checked only after routing
  (`make slice-budgets`), and the slack by port comes from the router's timer.
- Four mutants survive that no test at the pins can tell apart (run
  release-1.0), two at each level, as in every release since 1.0.
- Only the target check after routing sees the H-tree estimate's error. Its
  allowance was measured again on the first routed 4.0 top, where release
  3.0's was 6.5 ps off at SS.
- The top's hold at FF is +7.3 ps (scan inputs of operand slots and the L2
  landing registers) and flat +6.2 ps, and the earliest slice input at FF
  is 30.2 ps against its 30 ps budget (runs/release-4.0.rst).
- The slice's first global route overflows more than release 3.0's (1,942
  tracks, 122% over the second memory's north end), and the repair clears
  it to 4 tracks. The memories' pin access was checked only by the router's
  analysis, which does not see the neighbouring memory.
- Release 4.1 used three spare flip-flops, which joined chains 19, 21 and 31.
  No OR term at the rule's distance on the units' worst paths has been
  made yet. The top has no free `ring_clk` spare flip-flop left, and the
  three clusters at the ring node have no AO22, so a further ring-domain
  register needs new base layers.
- The ECO's router moved one net beside the change (net881) by one M5
  track, so 55 nets were rerouted where the map cuts or makes 54. The top's
  abstract changed in its obstructions on M2 to M7; its pins and outline
  did not.
- Bit 5's set cycle is checked at the pins only through the status
  transfer's window of 10 ring cycles, so a set a few cycles early or late
  would pass the testbench (the flag's logic is proved equal to the
  patched RTL).
- `STALLS` is compared exactly only in the eight directed cases of run
  `stalls`. The case of slots never loaded fails on the 2.1 rule only
  through its first MAC's wait for a beat, since both rules count a head on
  such a slot. No fault list or pattern set exists.
- The protocol models run at two cores and three contexts, the ring chain
  runs outside sign-off, and no two hardened units were timed as a chain.
- The metal-only ECO's map check is a random simulation. The equivalence
  checker proves the final ECO'd netlist, not the map.
- The grant path's slack is measured from the slot pending flags, since the
  2.3 netlist keeps no ready term's net by name (record of release 2.3).
