# Vestibule-MXU

Vestibule-MXU is the shared matrix unit front end of a four-core CPU cluster.
It runs the outer-product, operand-load and tile-store commands of four cores on
one 8 x 8 grid of INT8 multipliers with INT32 accumulators and writes finished
tiles to the cluster L2. It is built in ASAP7 for 1 GHz at SS (0.63 V, 100 C) as
a slice partition `mxu_slice`, hardened once and placed four times, and a top
`mxu_top` with the queues, scheduler, operand slots, spine, drain and ring.

![Layout of mxu_top](doc/mxu_top_layout.png)

The routed top of release 4.4, drawn by `make picture` from the final layout
of run record-4.4, which run release-4.4 rebuilt byte for byte, with the top's
cells coloured by unit, the H-tree in blue and the spare clusters framed (the
ring node's clusters 11 and 12 abut and share one frame).

## Release 4.4

Release 4.4 is commit 08ba12d and is signed off: run release-4.4, one
`make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty
build folder, gave SIGNOFF PASS at `mxu_slice` and `mxu_top` with the locked
limits and testbench compared, the area and both power goals met and every
own check passing (48 of 48 steps in 2,087 s, runs/release-4.4.rst).
The commits after it add the slice reset run (`make slice-reset`) and
change documents only; run recheck-4.4, the same command on 8cb7f96, passed
50 of 50 steps with final layouts byte-equal to release-4.4's
(runs/recheck-4.4.rst).

Release 4.4 makes new base layers of the top. The slices keep release 4.2's
layouts, and the cycle counts, the pins and the outlines are release 4.2's.
`REVISION` reads 0x0000_4400. A reset asserted in the cycle in which a
transfer between the core and ring domains starts can no longer make the
other domain load a value that was never written: the term that loads a
holding register and sets its request no longer holds the asynchronously
asserted reset (*Vestibule-MXU specification*, section Resets). CI's early
sign-off of the top now reads the top's placed layout with the placed
slice's timing views. The goal of a first global route of the top
overflowing no more than 122 tracks is still not met (1,273 tracks).
*Release history* gives every release and how to rebuild it, and
*Vestibule-MXU integration notes*, section What changed for you in release
4.4, what the parent must do.

| Target | Limit | Release 4.4 | Judged by |
|---|---|---|---|
| Outline of the unit (parent region) | at most 190 x 140 um, 26,600 um2 | 189.97 x 139.86 um, 26,569.5 um2 | sign-off (area), floorplan check |
| Core clock 1 GHz, setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack >= 0 | slice +58.2 ps, top +119.2 ps, flat +51.3 ps | sign-off, flat |
| Hold at FF (and SS), 10 ps uncertainty, both modes | slack >= 0 | slice +13.8 ps, top +7.4 ps, flat +9.1 ps | sign-off, flat |
| Ring clock 200 MHz, asynchronous | slack >= 0 | in the top's figures above | sign-off |
| Scan shift mode, 100 MHz | slack >= 0, all 32 chains shift | setup slice +3.72 ns, top +0.79 ns; all 32 chains shift | sign-off, scan shift simulation |
| Throughput | 64 MACs per cycle | 64.0 (`STALLS` 10) | testbench `workload` |
| Issue grant to accumulator update, equal in all slices | at most 6 cycles | 6 in every slice | testbench probes, RTL assertions |
| Store grant to data at the north pins | at most 5 cycles | 5 | testbench probes |
| Clock insertion delay, port to any register | at most 595 ps | 372.3 ps at SS | flat |
| Clock skew, all `clk` registers | at most 100 ps | 40.3 ps at SS | flat |
| Four slice taps | within 15 ps | 0.8 ps apart | flat |
| Top registers against slice registers | within 10 ps at SS and FF | -0.2 ps at SS, +7.0 ps at FF | flat, own |
| Hold buffers | under 8% of cell area | slice 4.33%, top 5.21% | own |
| SLVT cells | at most 25% at each level | 0% at both levels | own |
| Slice outline (locked goal) | 3,760 to 3,915 um2 | 74.90 x 51.03 um, 3,822.0 um2 | sign-off |
| Pins of both abstracts | release 4.2's, shape for shape | all 367 slice pins and 778 top pins, both outlines | pin comparison script |
| Top routing | signals M1 to M7, M8 and M9 for power | no signal above M7 | sign-off |
| Plain channels between slices | at most 12 um | 1.19 um widest | own |
| Static IR drop (2% per rail, 2 mW per memory) | 0.5% slice, 1.5% top | 0.13% slice, 1.24% top | sign-off |
| DRC, LVS, routing | clean | 0 violations at both levels | sign-off |
| Slice port budgets | inputs 30 to 560 ps, outputs -20 to 700 ps | inputs from 33.1 ps at FF, all within budget | `make slice-budgets` |
| Spare cells | every cell within 12 um (slice), 31 um (top), 67 um (top channel) of a cluster, 1 to 3% of the cells | 264 (2.68%) and 289 (1.72%), 3 of the top's 21 spare flip-flops on `ring_clk` | own |
| Workload power of a slice (TT, workload run) | at most 10.1 mW | 10.08 mW | sign-off |
| Workload power of the unit, four slices included | at most 50.0 mW | 49.65 mW | sign-off |
| Top's first global route overflow (goal of release 4.3) | at most 122 tracks | 1,273 tracks, 108% peak (not met) | router |

The figures are from run release-4.4, whose final layouts are byte for
byte those of run record-4.4. "Flat" figures time both levels together, and "own" ones come from the
project's target and floorplan checks. The backing memory `fakeregfile_64x64`
has a typical view only, so its paths and its 2 mW are estimates.

## Building and checking

You need the synthesis, router, simulator and equivalence checker that *Tools*
(`tools/README.rst`) lists with their versions and steps, OpenROAD and KLayout,
the ASAP7 platform under /opt/orfs/flow/platforms/asap7, and the installed
`signoff` command, which is the project's sign-off. Builds go to `build/` (it
may be a link) or to the folder that `BUILD=` names.

| Command | What it does |
|---|---|
| `.ci/run`, `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants at both levels, the ring chain, the lockstep run (one seed) and its mutants, the false-assertion, short-reset, mid-cycle reset and slice reset runs with their bad cases, the slice through placement with equivalence, both levels' early sign-off on their placed layouts and the floorplan checks with their bad cases (22 of 22 steps in 1,437 s on a clean clone beside a full sign-off run, run ci-4.4b; 20 steps took 638 s in run ci-4.4) |
| `make signoff` | both levels from their sources to GDS, both sign-off runs and hand-offs, and every own check with its bad input (50 steps in 4,545 s on eight threads beside CI, run recheck-4.4; 48 steps took 2,087 s alone in run release-4.4) |
| `make signoff SIGNOFF_ARGS=--release` | the same under the release bars, with the locked limits compared and the run record checked |
| `make mxu_slice-place`, `make mxu_top-finish` | one level to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, finish, handoff) |
| `make handoff` | the hand-off views of both levels in build/LEVEL/handoff/ |
| `make bench`, `make short-reset`, `make reset-mid-cycle`, `make slice-reset`, `make lockstep-seeds`, `make xcheck` | the testbench runs, the short-reset and mid-cycle reset runs, the slice reset run (one slice at COLUMNS 6 and 8 from X and from 32 random start states), the lockstep run of the fold's RTL beside the current RTL for four seeds, and the four-state runs |
| `make flat-timing`, `make slice-budgets`, `make congestion-map` | flat timing of both levels, the slice budgets on the routed top, and the map of the top's first global route |
| `make picture` | the layout pictures in doc/ |

The limits in signoff/*.limits.toml and the testbench are committed, and
sign-off compares them with the locked copies where these exist.

## Open items

signoff/pending holds the project's open sign-off items: one row, `mutant-105`,
a mutant of the memory gates' read enable that changes only power. No row
reports a fault of the `signoff` command. Other known gaps:

- The top's first global route overflows by 1,273 tracks against the goal of
  122 (426 in release 4.3). The cause was studied (*Vestibule-MXU
  specification*, section Outline, and runs/cong-r1.rst) and is the spine's
  wiring as a whole; no floorplan or spare change lowered it beyond the
  spread between layouts. The router's own rounds remove it and detailed
  routing is clean.
- The slice's workload power meets its 10.1 mW goal by 0.02 mW and the unit's
  its 50.0 mW goal by 0.35 mW. The earliest slice input at FF is 3.1 ps
  above its 30 ps budget.
- The top's scan chains still cross clock gate branches at about 3,300 of
  8,200 hops (counted on release 4.3's layout, not again), which leaves
  5.21% of hold buffers.
- A mutant that sets a register gate's enable to 1 gives release 4.1's
  function and no test sees it. Four mutants survive that no test at the pins
  can tell apart, two at each level, as since release 1.0.
- The lockstep, short-reset, mid-cycle reset and slice reset runs are RTL only. No
  gate-level simulation with delays was run, so the mid-cycle run shows
  that the load and start terms hold between edges, not the flops' timing.
- The slices' input budget at FF is held by a 53 ps hold uncertainty at the
  slices' clock pins in the flow's constraints, set from measured builds.
- No package plan exists, so the top's drop rests on an assumed bump array,
  and the memories' power (2 mW each) and timing rest on a typical-only view.
- The protocol models run at two cores and three contexts, and no two hardened
  units were timed as a chain.
