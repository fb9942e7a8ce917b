# Vestibule-MXU

Vestibule-MXU is the shared matrix unit front end of a four-core CPU cluster.
It runs the outer-product, operand-load and tile-store commands of four cores on
one 8 x 8 grid of INT8 multipliers with INT32 accumulators and writes finished
tiles to the cluster L2. It is built in ASAP7 for 1 GHz at SS (0.63 V, 100 C) as
a slice partition `mxu_slice`, hardened once and placed four times, and a top
`mxu_top` with the queues, scheduler, operand slots, spine, drain and ring.

![Layout of mxu_top](doc/mxu_top_layout.png)

The routed top of release 4.2 by `make picture` on the final layout of run
record-4.2, whose DEF run release-4.2 rebuilt byte for byte, with the top's
cells coloured by unit, the H-tree in blue and the spare clusters framed
(the ring node's clusters 09 and 10 abut and share one frame).

## Release 4.2

Release 4.2 is commit bc8660d and is signed off: run release-4.2 gave
SIGNOFF PASS at `mxu_slice` and `mxu_top` with the locked limits and
testbench compared, the area and both power goals met and every own check
passing, and the table gives its figures (runs/release-4.2.rst). Release
4.2 makes new base layers of both levels on the 4.0 floorplan. It folds
release 4.1's bit 5 of `ERROR` into the sources, gates the clocks of the
drains and of the command ports' buffer, head and input registers, which
takes the workload power to 10.08 mW a slice and 49.61 mW for the unit, puts
`ring_clk` spare flip-flops and AO22s back in the ring node's clusters, and
moves the slice's write-mask ties out of the strip north of the memories.
`REVISION` reads 0x0000_4200. The function, the cycle counts, the pins and
the outlines are those of release 4.1. signoff/pending holds the project's
own open items (Open items). *Release history* gives every release, and
*Vestibule-MXU integration notes*, section What changed for you in release
4.2, what the parent must do.

Release 4.1 is not built by this checkout: make it from a clean checkout of
commit f1be9ab with `make signoff` there, which builds release 4.0 and
applies the 4.1 ECO to its routed top.

| Target | Limit | Release 4.2 | Judged by |
|---|---|---|---|
| Outline of the unit (parent region) | at most 190 x 140 um, 26,600 um2 | 189.97 x 139.86 um, 26,569.5 um2 | sign-off (area), floorplan check (width, height) |
| Core clock 1 GHz, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +58.2 ps, top +99.4 ps, flat +51.3 ps | sign-off, flat |
| Hold at FF (and SS), 10 ps uncertainty, both modes | slack >= 0 | slice +13.8 ps, top +7.2 ps, flat +9.1 ps | sign-off, flat |
| Ring clock 200 MHz, asynchronous, with the node number straps | slack >= 0 | in the top's figures above | sign-off |
| Scan shift mode, 100 MHz | slack >= 0, all 32 chains shift | setup slice +3.72 ns, top +0.77 ns; all 32 chains shift | sign-off, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.0 (`STALLS` 10) | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 in every slice | testbench probes, RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench probes |
| Clock insertion delay, port to any register | at most 595 ps | 382.4 ps at SS | flat |
| Clock skew, all `clk` registers | at most 100 ps | 36.7 ps at SS | flat |
| Four slice taps | within 15 ps | 0.6 ps apart | flat |
| Top registers against slice registers | within 10 ps at SS and FF | -2.0 ps at SS, +4.2 ps at FF | flat, own |
| Hold buffers | under 8% of cell area | slice 4.33%, top 7.32% (4.39% and 7.35% without the spares) | own |
| SLVT cells | at most 25% at each level | 0% at both levels | own |
| Slice utilization | 54% | 54.2% at the floorplan, 63.7% with scan, spares, tree and repair | own |
| Slice outline (locked goal) | 3,760 to 3,915 um2 | 74.90 x 51.03 um, 3,822.0 um2 | sign-off |
| Slice pins | spine-facing edge, M1 to M5 | all 365 signal pins on the east edge, M4, 0.096 um apart | floorplan check, sign-off |
| Top routing | signals M1 to M7, M8 and M9 for power | no signal above M7, supply mesh on M8 and M9 | sign-off |
| Plain channels between slices | at most 12 um | 1.19 um widest (the 11.63 um channel between the pairs holds cells) | own |
| Static IR drop (2% per rail, 2 mW per memory) | 0.5% slice, 1.5% top | 0.13% slice, 1.25% top | sign-off |
| DRC, LVS, routing | clean | 0 violations at both levels | sign-off |
| Slice port budgets | inputs 30 to 560 ps, outputs -20 to 700 ps | inputs from 35.3 ps at FF (the top's hold repair holds the 30 ps), all within budget | `make slice-budgets` |
| Pins of both abstracts against release 3.0 | same edge, layer and order | all 367 slice pins and 778 top pins, within 0.018 um of the plan's positions | pin comparison script |
| Spare cells | every placed cell within 12 um (slice), 31 um (top), 67 um (top channel) of a full cluster, and 1 to 3% of the synthesized cells | 264 cells (2.68%) and 244 (1.44%); 18 spare flip-flops at the top, 3 of them on `ring_clk` in the ring node's clusters | own |
| Cells | sign-off bound 20,000 slice, 34,000 top | 9,852 slice, 16,915 top synthesized, 56,286 in all | sign-off |
| Workload power of a slice (TT, whole workload run) | at most 10.1 mW | 10.08 mW | sign-off |
| Workload power of the unit, the four slices included | at most 50.0 mW | 49.61 mW | sign-off |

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
| `make signoff` | both levels from their sources to GDS, both whole sign-off runs and hand-offs, the testbench (with the stall run on a 2.1-rule mutant, and on the routed top), the four-state runs, the lockstep run of the fold's and the gated RTL with its mutants, the pins against release 3.0 and the plan, the power by group and level, its largest consumers and the register power by pin, the floorplan checks, the metal-only trials, flat timing, the grant path slack, the slice budgets, the target checks and the scan shift simulation; each own check with its bad input (40 steps in 4,107 s on eight threads, run release-4.2) |
| `make signoff SIGNOFF_ARGS=--release` | the same under the release bars, with the locked limits compared and the record in runs/signoff.csv checked |
| `make handoff` | the hand-off views of both levels in build/LEVEL/handoff/ |
| `make ci`, `.ci/run` | the test command (sign-off of lock, design, bench, coverage and mutants at both levels, the ring chain, the lockstep run and its mutants, the slice flow through placement with equivalence, early sign-off, the floorplan checks with their bad cases, the outline among them, and the stall run on a 2.1-rule mutant), and CI, which installs what it needs and runs it (1,228 s on a clean clone beside the release run, run ci-4.2) |
| `make mxu_slice-metal-fix`, `make mxu_top-metal-fix` | a metal-only trial through the map-driven ECO stage (`flow/eco.mk`, maps in tests/cases), judged by sign-off's frozen check |
| `make flat-timing`, `make slice-budgets`, `make port-slack`, `make path-groups` | flat timing of both levels with the clock offset, the slice budgets on the routed top, the top's slack by interface, and the ends within 100 ps of failing |
| `make bench`, `make ring-chain`, `make xcheck`, `make xcheck-netlist`, `make lockstep` | the testbench runs, two units chained on one ring, the four-state runs on the RTL and the routed top, and the lockstep run of the fold's RTL beside the gated RTL (one seed, as in CI) |
| `make lockstep-seeds`, `make lockstep-bad` | the lockstep run for each seed of `LOCKSTEP_SEEDS` (1 to 4, as in `make signoff`), and its mutants |
| `make power-groups`, `make power-pins` | the workload power by group and level, and the register power by pin of the gated groups, from the sign-off runs |
| `make picture`, `make model` | the layout pictures in doc/, and the protocol models (outside CI, needs Rumur) |
| `make supply-bumps` | the top's supply bumps in its sign-off configuration, from its power grid, after a change of outline |

The limits in signoff/*.limits.toml and the testbench are committed, and
sign-off compares them with the locked copies where these exist.
signoff/pending holds one row of the project's own (Open items); no check
of sign-off is waived and no row reports a fault of the `signoff` command
(`tool:`). The
views are listed in *Vestibule-MXU integration notes*, section Hand-off views.

To rebuild an older release, run `make signoff` in a checkout of its own:
release 4.1 from commit f1be9ab, release 4.0 from commit ec27086,
release 3.0 from commit 6330798, release 2.3 from commit a38465b, release 2.2 from commit eb8be27, which builds release 2.1 and applies
the metal-only change, releases 1.1 to 2.1 from commits 9fafe42, f997fb6, 1e3ce5f and c9eb28a,
and release 1.0 from commit 91f0430 (*Release history* gives partial builds).

## RTL freeze

The RTL is frozen at commit f19d179. Two changes followed, each for a reason
named in its commit: the ring node straps (release 1.1, folded in fbd5834) and
the stall rule with register 5 (release 2.2, folded in cc054da). Release 3.0
changes the memory wrapper alone, to gate the memory clocks (bd985cb), after
its review (*Vestibule-MXU design review*, section Release 3.0). Release 4.0
changes only the `REVISION` constant (1b5ad6e). Release 4.1 left the RTL as
it was, with its change as a patch. Release 4.2 folds that patch in
(4801c55) and gates the clocks of the drains and command port registers
(95d733a, a361ad3), after its review (*Vestibule-MXU design review*, section
Release 4.2).

## Open items

- A mutant of the memory gates' read enable survives at the top: it reads
  the memories in idle cycles, which changes only power, and sign-off's
  analysis did not set it aside (signoff/pending, `mutant-105`).
- The slice's workload power meets its 10.1 mW goal by 0.02 mW, and the
  top's hold buffers take 7.32% of its cell area against the 8% limit. The
  PE operand copies and products take a clock in the workload's cycles
  without an operation, the beat data toggles the D pins of every operand
  slot, and the command buffer shifts all four entries on a pop; no further
  gate was tried (runs/release-4.2.rst).
- The register gates' enables are checked against release 4.1 by the
  lockstep run at the pins, on the RTL only. A mutant that sets an enable
  to 1 gives release 4.1's function and no test can see it; none was in
  sign-off's sample, and its set-aside proof does not run at the top.
- Two RTL assertions of `mxu_top` fail in simulation after a core reset of
  one or two cycles, in every release, since their `disable iff` sees only
  the cycle of the check.
- The slices' input budget at FF is held by a hold uncertainty at the
  slices' clock pins in the flow's constraints, set from measured builds
  (53 ps); the slices' views alone do not carry it.
- The top's first global route overflows by 451 tracks (122 in release 4.0),
  which the repair clears; the cause was not studied.
- The memory power of back-to-back swaps is derived, not measured, since
  sign-off's power check runs the workload only.
- No package plan exists, so the top's drop rests on an assumed bump array (40
  um per rail), and the levels' limits leave none of the 2% to the parent.
- The scan ports' budgets in mode `func` are the project's own (500 ps at the
  top, 600 ps at the slice). The slice budgets are checked only after routing
  (`make slice-budgets`), and the slack by port comes from the router's timer.
- Four mutants survive that no test at the pins can tell apart (run
  release-1.0), two at each level, as in every release since 1.0.
- `STALLS` is compared exactly only in the eight directed cases of run
  `stalls`. No fault list or pattern set exists.
- The protocol models run at two cores and three contexts, the ring chain
  runs outside sign-off, and no two hardened units were timed as a chain.
- The metal-only ECO stage's map check is a random simulation; the
  equivalence checker proves a final ECO'd netlist, not the map.
