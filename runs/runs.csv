run,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,notes
slice-r1,7752abc + work tree,mxu_slice,6_final (GDS),61.7,0,13.1,0,0,1774,"quick sign-off (slack, electrical); electrical fails port_buffers on op_valid, drain_valid and swap_valid"
slice-r2,4b7f6ff + work tree,mxu_slice,6_final (GDS),48.5,0,12.8,0,0,1765,"whole sign-off: clocks fails slew/TT 88.5 ps on 39 pins, on the two leaves that also carry the memory clocks; bench builds fail on the top's parameter override"
slice-r3,78b9d6c + work tree,mxu_slice,6_final (GDS),55.1,0,14.6,0,0,1760,"whole sign-off, 22 checks pass: clock slew 25.2 ps, skew 24.4 ps, latency 200 ps at SS; power, ir and gatesim still blocked by the top's parameter override"
slice-r4,760aa61 + work tree,mxu_slice,6_final (GDS),55.1,0,14.6,0,0,1760,"whole sign-off on the slice-r3 layout, bench now builds: power 19.5 mW passes; ir fails at 0.98% VDD and 0.66% VSS at the memory centre (5.4 um strap pitch); gatesim fails in the top's RTL assertion"
slice-r5,760aa61 + work tree,mxu_slice,6_final (GDS),54.0,0,13.7,0,0,1758,"M5 straps at 2.7 um: ir 0.291% (2.04 mV); whole sign-off OPEN with 26 passed, gatesim open on the top's assertion; clock latency 199 ps, skew 25 ps, slew 24.9 ps; hold buffers 4.33% of cell area"
slice-r6,f95bc3d + work tree,mxu_slice,6_final (GDS),49.1,0,13.6,0,0,1758,"spine budgets from the routed top (inputs 30 to 260 ps, outputs -10 to 620 ps); whole sign-off 26 passed, gatesim passes after the assertion fix; sdc fails in shift mode, where the SDC keeps the functional budgets (listed in signoff/pending); ir 0.291%, hold buffers 3.78% of cell area"
top-r1,760aa61 + work tree,mxu_top,4_cts (stopped in hold repair),-310.3,-76512.8,-217.3,,,,"first H-tree: slice taps 0.2 ps apart, but the gated trees built in the same pass as the fifth tap's put slot registers at 622 ps (RVT buffers); placement estimates"
top-r2,760aa61 + work tree,mxu_top,5_route (stopped at the hold buffer share),-69.4,-8516.8,2.4,0,,5427,"gated trees first and LVT tree buffers: top registers 329 ps for 318; hold buffers 8.11% of cell area after padding on global routes (RSZ-9495); flow figures at global route, scan_en paths only"
top-r3,760aa61 + work tree,mxu_top,6_final (GDS),72.7,0,-145.5,0,0,5348,"route hold margin -0.5 ps: hold buffers 6.03%; quick sign-off passes SS and FF, fails hold, slew, capacitance and pulse width at TT on the placed slice's typical view"
top-r4,9bbb997 + work tree,mxu_top,6_final (GDS),61.2,0,-149.6,0,6464,5313,"whole sign-off FAIL, 10 passed, most failures stale pending rows; TT items and drop 8.18% from the placed slice view; DRC M6.W.2 and V6.S.1-2-3 in the spine's M5-M8 via stacks; hold at FF +5.1 ps"
top-r5,ebc3f6a + work tree,mxu_top,6_final (GDS),98.1,0,5.8,0,6234,5333,"whole sign-off OPEN, 26 passed, open ir (4.64% VSS, 4.52% with bump rows at both edges), drc (same two rules) and levels; routed slice typical view by -D; taps 0.8 ps apart, latest register 369.7 ps, skew 93.9 ps over all clk registers"
slice-r7,e7d140d,mxu_slice,6_final (GDS),49.1,0,13.6,0,0,1758,"whole sign-off PASS, 27 passed; shift mode keeps the measured earliest port times; clock latency 204 ps, skew 13.6 ps, ir 0.291%, power 19.6 mW"
top-r6,e7d140d (layout) db6273c (run),mxu_top,6_final (GDS),85.2,0,2.4,0,0,5209,"whole sign-off PASS, 29 passed; mesh at 10 um, straps over the slices at 2.7 and 5.4 um, wider cut pitch on the M5 to M8 stacks; drop 1.28%, clock latency 322.6 ps, skew 31.3 ps; flat hold -1.2 ps on one top input"
top-r7,703748a,mxu_top,6_final (GDS),62.9,0,1.9,0,0,5298,"whole sign-off PASS, 29 passed; hold margin 8 ps: flat hold +2.0 ps, flat setup +39.4 ps; hold buffers 6.46%; every own target check passes"
signoff-full,5134aba,both,6_final (GDS),49.1 slice / 62.9 top / 39.4 flat,0,13.6 slice / 1.9 top / 2.0 flat,0,0,1758 / 5298,"make signoff: SIGNOFF PASS at both levels and 16 of 16 steps passed"
empty-af3301d,af3301d,both,6_final (GDS),49.1 slice / 62.9 top / 39.4 flat,0,13.6 slice / 1.9 top / 2.0 flat,0,0,1758 / 5298,"make signoff from an empty build: SIGNOFF PASS at both levels, same figures as slice-r7 and top-r7; the top's target check failed on missing bench logs (bench ran after it)"
top-r8,f10f24a,both,6_final (GDS),52.4 slice / 126.1 top (flow),0,14.3 slice / 10.1 top (flow),0,0,1742 / 5381,"scan_en at the shift period in the flow's mode and the new ECO stage (top: 125 cells added, 22 resized; slice: nothing to repair); slice budget check fails, inputs up to 482 ps against 260"
top-r9,6b3c851,both,6_final (GDS),44.0 flat,0,6.0 top / -3.1 flat,0,0,1723 / 5410,"slice budgets 30 to 560 ps in, -20 to 700 ps out: every group within them; flat hold -3.1 ps on l2_ld_data into the landing flops at FF"
top-r10,290218b,both,6_final (GDS),51.6 slice / 143.7 top / 44.0 flat,0,13.9 slice / 7.6 top / 10.1 flat,0,0,1729 / 5445,"top data inputs padded 15 ps in the flow: SIGNOFF PASS at both levels with --record, flat hold +10.1 ps; hold buffers 7.56%; the top's target check and the budget check's bad case failed (both mended)"
release-1.0,91f0430,both,6_final (GDS),51.6 slice / 143.7 top / 44.0 flat,0,13.9 slice / 7.6 top / 10.1 flat,0,0,1729 / 5445,"make signoff --release from an empty build: SIGNOFF PASS at both levels with the lock compared, 18 of 18 steps passed"
eco-r1,f4f246e,both,6_final (GDS) and ECO,51.6 slice / 144.5 top / 44.0 flat,0,13.9 slice / 6.9 top / 9.5 flat,0,0,1729 / 5441,"ring node ECO on the release 1.0 top (99 cells added, 128 removed, 0 moved, 502 nets rerouted); make signoff --release from an empty build: SIGNOFF PASS for mxu_slice, mxu_top and mxu_top_eco with the lock compared, 33 of 33 steps passed"
eco-r2,8e3df0d,both,6_final (GDS) and ECO,51.6 slice / 145.5 top / 44.0 flat,0,13.9 slice / 7.1 top / 9.4 flat,0,0,1729 / 5446,"the ECO reduced to the gates that the change needs, by the router's netlist update (13 cells added, 3 removed, 0 moved, 33 nets rerouted); make signoff --record from an empty build: 33 of 33 steps passed in 2275 s, the mxu_top_eco rows of runs/signoff.csv written, those of mxu_slice and mxu_top unchanged"
release-1.1,9fafe42,both,6_final (GDS) and ECO,51.6 slice / 145.5 top / 44.0 flat,0,13.9 slice / 7.1 top / 9.4 flat,0,0,1729 / 5446,"ring node ECO on the release 1.0 top (13 cells added, 3 removed, 0 moved, 33 nets rerouted); make signoff --release from an empty build: SIGNOFF PASS for mxu_slice, mxu_top and mxu_top_eco with the lock compared and the record checked, 33 of 33 steps passed in 2117 s"
top-r11,7a8e3e9 + work tree,mxu_top,6_final (GDS),44.0 flat,0,9.3 flat,0,0,5416,"release 1.1's tree and padding on the folded sources: offset of the top's registers +26.4 ps at SS and +26.6 ps at FF; the H-tree script's target 11 ps early, its estimate 25 ps low"
top-r12,7a8e3e9 + work tree,mxu_top,6_final (GDS),44.0 flat,0,2.7 flat,0,0,5384,"top's tree fed from the root output, padding removed: offset +2.0 ps SS, +13.7 ps FF (FF misses 10 ps); hold buffers 6.46%; shallower gated trees tried without effect"
top-r13,7a8e3e9 + work tree,mxu_top,6_final (GDS),44.0 flat,0,2.7 flat,0,0,5371,"non-default rule on the top's trees: offset -2.9 ps SS, +11.3 ps FF (FF misses); upper tree nets on M6 and M7 instead gave +3.3 and +14.6 ps and were dropped"
top-r14,7a8e3e9 + work tree,mxu_top,6_final (GDS),44.0 flat,0,1.4 flat,0,0,5327,"slice taps trimmed to BUFx10: offset -10.5 ps SS (misses by 0.5), +7.6 ps FF; estimate allowance measured on this run"
top-r15,7a8e3e9 + work tree,mxu_top,6_final (GDS),44.0 flat,0,5.7 flat,0,0,5373,"one of nine first-level buffers RVT: offset -8.2 ps SS, +8.5 ps FF; hold buffers 6.84%, over the 6.5% aimed at"
top-r16,cff943b,mxu_top,6_final (GDS),44.0 flat,0,3.4 flat,0,0,5323,"top hold margins 5 ps at the tree and 8 ps in the ECO: offset -8.1 ps SS, +8.7 ps FF, hold buffers 5.95%"
record-1.2,6bc3b1e,both,6_final (GDS),51.6 slice / 120.2 top / 44.0 flat,0,13.9 slice / 7.2 top / 2.5 flat,0,0,1729 / 5316,"make signoff --record from an empty build: SIGNOFF PASS at both levels, offset -7.9 ps SS, +8.8 ps FF, hold buffers 5.94%; the budget check's bad case passed its input (mended in b81472b)"
release-1.2,f997fb6,both,6_final (GDS),51.6 slice / 120.2 top / 44.0 flat,0,13.9 slice / 7.2 top / 2.5 flat,0,0,1729 / 5316,"make signoff --release from an empty build: SIGNOFF PASS at both levels with the lock compared and the record checked, 20 of 20 steps passed in 1414 s; offset -7.9 ps SS, +8.8 ps FF; hold buffers 5.94%; final DEF files equal to the record run's"
speed-r1,fdfcf66,both,6_final (GDS),42.5 slice / 63.8 top / 42.5 flat,0,14.1 slice / 8.1 top / 0.1 flat,0,0,1790 / 5240,"release 1.2 synthesized at 1.000 ns as it stands: no failing end in any path group (release 1.2's layout timed at 1.000 ns had 688, all deep logic in the PEs); both sign-offs pass but for the record; the slice fills 55.1% of its core at the floorplan (fails 54%)"
speed-r2,077a7b5,both,6_final (GDS),38.3 slice / 54.6 top / 40.7 flat,0,14.0 slice / 9.1 top / 3.5 flat,0,0,1754 / 5271,"synthesis at high effort, best of four: slice 54.2% at the floorplan; slice ECO setup margin 12 ps, top ECO hold margin 9 ps; offset -5.4 ps SS, +9.5 ps FF; estimate allowance derived again from this run"
speed-r3,10261ce,mxu_top,6_final (GDS),40.7 flat,0,3.2 flat,0,0,5320,"H-tree allowance -6.2 ps SS, -2.7 ps FF: offset -7.7 ps SS, +9.2 ps FF, hold buffers 6.90%, earliest slice input 35.3 ps"
record-2.0,10261ce,both,6_final (GDS),46.9 slice / 106.3 top / 40.7 flat,0,13.2 slice / 6.8 top / 3.2 flat,0,0,1759 / 5321,"make signoff --record from an empty build at 1.000 ns: SIGNOFF PASS at both levels, 20 of 20 steps in 1410 s; final DEF files equal to speed-r3's"
release-2.0,1e3ce5f,both,6_final (GDS),46.9 slice / 106.3 top / 40.7 flat,0,13.2 slice / 6.8 top / 3.2 flat,0,0,1759 / 5321,"make signoff --release from an empty build at 1.000 ns: SIGNOFF PASS at both levels with the lock compared and the record checked, 20 of 20 steps passed in 1460 s; offset -7.7 ps SS, +9.2 ps FF; all pins of both abstracts equal to release 1.2's; final DEF files equal to the record run's"
ci-2.0,0b5fcdc,mxu_slice,3_place,41.5 (placed),0,not timed,0,not routed,1911 synthesized,".ci/run on a clean clone with an empty HOME: 10 of 10 steps passed in 405 s; placed slice equivalent to the RTL, 54.2% at the floorplan"
spare-r1,e121c0d and 24b55c2 + work trees,both,6_final (GDS),42.1 slice / 62.5 top (router),0,13.9 slice / 9.1 top (router),0,not judged,not recorded,"first spare placements (9 to 12 um, 46 to 20 slice clusters) and the first full flow with spares; the first sign-off at 24b55c2 stopped on tie nets named as their tie cells (renamed spare_cNN_low in e08d0ee)"
spare-r2,e08d0ee,both,6_final (GDS),56.5 slice / 95.3 top / 50.0 flat,0,13.3 slice / 6.6 top / 9.1 flat,0,0,not recorded,"make signoff: SIGNOFF PASS at both levels; 4 own steps failed (scan flop counts with spare flops, chain tracer through inverters, top bad pin case), fixed in c5fd912 and ad7fefa; FF offset +9.9 ps"
spare-r3a,ad7fefa + work tree,mxu_top,6_final (GDS),not recorded,0,not recorded,0,not judged,not recorded,"H-tree allowance -4.3/-1.5 ps, knobs trimmed one after another: flat offset -7.6 ps SS, +10.1 ps FF (fails)"
spare-r3b,ad7fefa + work tree,mxu_top,6_final (GDS),not recorded,0,not recorded,0,not judged,not recorded,"joint trim of taps, root and first level: flat offset -9.2 ps SS, +6.9 ps FF; allowance measured again from it"
spare-r3c,21486ab,mxu_top,6_final (GDS),50.0 flat,0,1.7 flat,0,not judged,5274,"joint trim, allowance -6.0/-2.2 ps: flat offset -6.2 ps SS, +8.0 ps FF; skew 44.2 ps; top hold buffers 6.59% (6.62% without spares)"
spare-r4a,857b720,mxu_slice,6_final + metal fix,49.7 (router),0,20.2 (router),0,0 (router),not recorded,"metal-only trial: cluster 10's BUFx2 into a register's D; frozen check with base layers, pins and outline kept: PASS"
spare-r4b,418ca87 (work tree before it),both,6_final + metal fix,50.0 slice / 75.4 top (router),0,13.1 slice / 9.1 top (router),0,0 (router),not recorded,"metal-only AND term from a spare NAND2 and INVx2: bank clock gate enable through spare_c16 (9.55 um), scheduler ready through spare_c06 (6.63 um); frozen check PASS at both levels"
record-2.1,f8458c0,both,6_final (GDS),56.5 slice / 99.4 top / 50.0 flat,0,13.3 slice / 2.5 top / 1.7 flat,0,0,1770 / 5276,"make signoff --record from an empty build: SIGNOFF PASS at both levels, 27 of 27 steps in 3067 s (other runs beside it); offset -6.2 ps SS, +8.0 ps FF; 240 spare cells a level"
ci-2.1,418ca87,both,3_place,41.5 slice / 77.2 top (placed),0,not timed,0,not routed,9761 / 17648 synthesized,".ci/run on a clean clone with an empty HOME: 12 of 12 steps passed in 514 s alone (877 s in an earlier run beside the record run); placed slice equivalent to the RTL with the spares; floorplan check of both levels with the spare items and their bad cases"
release-2.1,c9eb28a,both,6_final (GDS),56.5 slice / 99.4 top / 50.0 flat,0,13.3 slice / 2.5 top / 1.7 flat,0,0,1770 / 5276,"make signoff --release from an empty build at 1.000 ns: SIGNOFF PASS at both levels with the lock compared and the record checked, 28 of 28 steps passed in 2162 s; final DEF files equal to the record run's; metal-only trials of both levels passed the frozen check; all pins of both abstracts equal to release 2.0's"
metal-r1,686cc75,mxu_top,6_final (metal-only ECO),99.3 top (sign-off) / 74.8 (router),0,2.5 top (sign-off) / 6.3 (router),0,0,5276 (unchanged),"metal-only ECO of release 2.2 on the routed 2.1 top: 13 spares of clusters 4, 6 and 13, 30 nets rerouted, 1 cell added (a tie-high that joins the netlist); frozen, equiv, rtl, slack, drc and all other groups without the testbench passed; grant path keeps 111.2 ps (router)"
record-2.2,6dae2b7,mxu_top_eco,6_final (metal-only ECO),99.3 top / 50.0 flat,0,2.5 top / 1.8 flat,0,0,5276,"make mxu_top_eco-signoff --record on the 2.1 release build: SIGNOFF PASS mxu_top_eco (30 passed) in 1472 s, frozen goals met (1 added, 30 rerouted), mutants 28 of 30 and 20 of 20; every own check of the ECO passed with its bad case; workload STALLS 10 (2.1: 28)"
ci-2.2,0fb5d45,both,3_place,41.5 slice / 77.2 top (placed),0,not timed,0,not routed,9761 / 17648 synthesized,".ci/run on a clean clone with an empty HOME: 13 of 13 steps passed in 851 s, the release run starting beside it for its last 4 minutes; the new step is sign-off of lock, design and bench of the ECO configuration (104 s)"
release-2.2,eb8be27,both + ECO,6_final (GDS) + metal-only ECO,56.5 slice / 99.3 top / 50.0 flat,0,13.3 slice / 2.5 top / 1.8 flat,0,0,1770 / 5276,"make signoff --release from an empty build: SIGNOFF PASS mxu_slice, mxu_top and mxu_top_eco (31 passed, lock compared, record checked), 50 of 50 steps in 4608 s; final DEF files equal to the record runs (2.1 levels and the ECO'd top); frozen goals 1 added, 30 rerouted"
top-r17,585e21d,mxu_top,6_final (GDS),76.0 top (router) / 50.0 flat,0,9.1 top (router) / 7.1 flat,0,not judged,5275.7,first top of 2.3 from the folded RTL with two ring node clusters; floorplan check of the final layout failed spare_count (cluster 02 spread to 3.51 um by legalization in the packed south band) and spare_distance (31.62 um); hold buffers 7.01%
top-r18,ad1fd5c,mxu_top,6_final (GDS),78.9 top (router) / 50.0 flat,0,9.1 top (router) / 5.9 flat,0,not judged,5323.4,"spares held before legalization: every cluster within 1.89 x 1.08 um, floorplan check passed (29.57 um); offset -8.6 ps SS, +6.5 ps FF; hold buffers 7.58%; the review found N1 to N3"
record-2.3,b5ca14a,both,6_final (GDS),56.5 slice / 101.2 top / 50.0 flat,0,13.3 slice / 7.7 top / 7.4 flat,0,0,1770 / 5216,"make signoff --record on the build of top-r19 (review fixes in c37fa6d): SIGNOFF PASS at both levels, 34 of 34 steps in 2092 s (CI beside it for 13 minutes); offset -7.7 ps SS, +7.1 ps FF; hold buffers 6.82%; slice DEF equal to 2.1's"
ci-2.3,b5ca14a,both,3_place,41.5 slice / 105.3 top (placed),0,not timed,0,not routed,9761 / 17781 synthesized,".ci/run on a clean clone with an empty HOME: 13 of 13 steps passed in 762 s, the record run beside it; new step: the stall run on the 2.1-rule mutant (1 s)"
release-2.3,a38465b,both,6_final (GDS),56.5 slice / 101.2 top / 50.0 flat,0,13.3 slice / 7.7 top / 7.4 flat,0,0,1770 / 5216,"make signoff --release from a fresh clone with an empty build at 1.000 ns: SIGNOFF PASS at both levels with the lock compared and the record checked, 34 of 34 steps in 2387 s; final DEF files equal to the record run's, the slice's to release 2.1's; pins of both abstracts equal to release 2.2's; metal-only trials passed the frozen check"
ci-2.3b,f345632,both,3_place,41.5 slice / 105.3 top (placed),0,not timed,0,not routed,9761 / 17781 synthesized,".ci/run on a clean clone of the documented release with an empty HOME, alone on the machine: 13 of 13 steps passed in 649 s"
gate-r1,616c6e2 + work tree,both,6_final (GDS),36.5 flat,0,2.9 flat,0,0,1802 / 5287,"gated RTL, ICGx2 memory gates: the slice's tree lost a buffer level (latency 178.9 to 200.2 ps, was 201.2 to 221.7); offset +1.9 ps SS, +16.1 ps FF fails; memory pins 58 ps after the slice registers at SS; slice hold buffers 5.22%"
gate-r2,616c6e2 + work tree,both,6_final (GDS),42.8 flat,0,7.2 flat,0,0,5325 top,"ICGx5 LVT memory gates, a BUFx4 LVT delay buffer after each slice tap: offset -12.9 ps SS, +5.3 ps FF fails (estimate -7.2, +7.9); top hold buffers 7.31%"
gate-r3,616c6e2 + work tree,both,6_final (GDS),42.8 flat,0,5.6 flat,0,0,5306 top,"allowance from gate-r2 and RVT over the top tree's two upper levels: offset -6.6 ps SS, +7.4 ps FF; insertion 370.1 ps, skew 40.4 ps; top hold buffers 6.75%"
record-3.0,2445ef2,both,6_final (GDS),47.6 slice / 98.7 top / 42.8 flat,0,14.0 slice / 2.4 top / 5.6 flat,0,0,1777 / 5308,"make signoff --record on the build of gate-r3: SIGNOFF PASS at both levels, 36 of 36 steps in 2425 s; power 10.28 mW slice, 52.29 mW unit (goals 11.0 and 56.0); offset -6.6 ps SS, +7.4 ps FF; hold buffers 3.84% / 6.75%; 264 and 270 spare cells; new top mutant survivor 105"
ci-3.0,6330798,both,3_place,placed,0,not timed,0,not routed,9785 / 17834 synthesized,".ci/run on a clean clone with an empty HOME: 13 of 13 steps passed in 792 s, beside the release run"
release-3.0,6330798,both,6_final (GDS),47.6 slice / 98.7 top / 42.8 flat,0,14.0 slice / 2.4 top / 5.6 flat,0,0,1777 / 5308,"make signoff --release from a fresh clone with an empty build: SIGNOFF PASS at both levels with the lock and testbench compared and the record checked, 36 of 36 steps in 2568 s; power 10.28 mW slice and 52.29 mW unit met; final DEF files equal to the record run's; pins equal to release 2.3's"
land-r1,59b96ed + work tree,both,6_final (GDS),45.4 flat,0,3.3 flat,slice 1942 first / 4 after repair; top 142 first,0,1783 / 5281,"first layouts of the 190 x 140 um outline: the spare step stopped on a lattice phase of 25 (limit now on the kept phase, 22 clusters); two-level trim left the top 15.6 ps early at SS (not routed); three levels and LVT taps: offset +1.4 ps SS, +7.0 ps FF; estimate allowance -5.2 and -3.0 ps"
land-r2,95fa0a4 + work tree,top,6_final (GDS),45.4 flat,0,6.2 flat,top 122 first,0,5280 top,"allowance of land-r1; the first try stopped in placement (wide LVT taps over east end caps), taps now legalized after the trim; offset -3.4 ps SS, +4.6 ps FF (estimate -3.7, +4.1)"
ci-4.0a,6035476,both,3_place,placed,0,not timed,0,not routed,9785 / 17652 synthesized,".ci/run on a clean clone with an empty HOME beside the record run: 12 of 13 steps in 833 s; the top's floorplan bad cases stopped at the outline case (odb::Rect_create unknown), fixed in cb6d824"
record-4.0,6035476,both,6_final (GDS),50.3 slice / 84.8 top / 45.4 flat,0,11.4 slice / 7.3 top / 6.2 flat,slice 1942 first; top 122 first,0,1790 / 5282,"make signoff --record on the build of land-r2: SIGNOFF PASS at both levels, 36 of 36 steps in 2389 s; die 189.97 x 139.86 um (26,569.5 um2); power 10.32 mW slice, 52.42 mW unit; offset -3.4 ps SS, +4.6 ps FF; hold buffers 4.58% / 6.86%; 264 and 240 spare cells"
ci-4.0,ec27086,both,3_place,placed,0,not timed,0,not routed,9785 / 17652 synthesized,".ci/run on a clean clone with an empty HOME beside the release run: 13 of 13 steps passed in 713 s, the outline cases of the top's floorplan check among them"
release-4.0,ec27086,both,6_final (GDS),50.3 slice / 84.8 top / 45.4 flat,0,11.4 slice / 7.3 top / 6.2 flat,slice 1942 first; top 122 first,0,1790 / 5282,"make signoff --release from a fresh clone with an empty build: SIGNOFF PASS at both levels with the lock and testbench compared and the record checked, 36 of 36 steps in 2660 s; die 189.97 x 139.86 um (26,569.5 um2), power 10.32 mW slice and 52.42 mW unit; final DEF files equal to the record run's; pins on their 3.0 edges, layers and order"
store-r1,4afcc20 + work tree,top,6_final (GDS),77.1 (router),0,9.1 (router),0,0,5282 top,"release 4.1's ECO on the routed 4.0 top: map check 0 of 17478 pins differ; 23 spares of clusters 5, 10, 9 and 7, 54 nets rerouted, 465.9 um of wire, chains 19, 21 and 31 at 539, 539 and 161; the comparison of the ECO'd netlist stopped, since the spare flops kept their names (fixed: the ECO's map names the spare of each register)"
store-r2,4afcc20 + work tree,top,6_final (GDS),84.8,0,7.3,0,0,5282 top,"signoff --only logic,layout,timing,decks on store-r1's layout: 19 passed, frozen pass (2 added, 54 rerouted), equiv and rtl pass; crossings fail on the spare flops' crossing (entry added), power and ir fail on the 4.0 testbench's workload, which allows no bit 5"
store-r3,b7cdadf,top,6_final (GDS),84.8,0,7.3,0,0,5282 top,"make mxu_top_eco-signoff --record: 29 passed, design failed (bench/runs: 13 runs, at most 12); frozen, equiv, rtl, crossings, slack, bench, gatesim, power, ir, drc, lvs and mutants pass (survivors 7, 9 and 105 of 4.0); the store address cases moved into run ring, the record dropped and run again"
store-r4,9670109,top,6_final (GDS),84.8,0,7.3,0,0,5282 top,"term from tag_valid[0] (review F3): map check 0 of 17478 differ, equivalence EQUIVALENT and NOT-EQUIVALENT on the wrong gate; make mxu_top_eco-signoff --record failed goals at nets_rerouted 55 (at most 54): the router moved net881 by one M5 track; goal now 55, record dropped and run again"
record-4.1,a544184,top,6_final (GDS),84.8,0,7.3,0,0,5282 top,"make mxu_top_eco-signoff --record on the development build: SIGNOFF PASS mxu_top_eco, 30 passed in 1177 s; frozen keeps base layers, pins, pin order, outline, clock tree, V0, V7, M8, V8, M9, V9, Pad; goals met at 2 added, 0 removed, resized and moved, 55 rerouted; power 52.42 mW, drop 1.15%; mutants 28 of 30 (control 19 of 20)"
ci-4.1,f1be9ab,both,3_place,placed,0,not timed,0,not routed,9785 / 17652 synthesized,".ci/run on a clean clone with an empty HOME beside the release run: 14 of 14 steps passed in 702 s, among them the ECO variant's lock, design and bench (the patched testbench on the patched RTL, 110 s)"
release-4.1,f1be9ab,both,6_final (GDS),50.3 slice / 84.8 top / 45.4 flat,0,11.4 slice / 7.3 top / 6.2 flat,0 (ECO),0,1790 / 5282,"make signoff --release from a fresh clone with an empty build: SIGNOFF PASS mxu_slice, mxu_top and mxu_top_eco with the lock and testbench compared and the records of record-4.0 and record-4.1 checked, 59 of 59 steps in 3847 s; 4.0 final DEFs equal to release-4.0's, the ECO'd top's to record-4.1's; frozen: 2 added, 55 rerouted, base layers, pins, outline, clock tree and V0, V7 to Pad kept; power 52.42 mW unit"
power-r1,145afb8 + work tree (95d733a),both,6_final (GDS),31.3 slice / 95.2 top / 31.3 flat,0,13.1 slice / 9.1 top / 5.0 flat,0,0,1801 / 5228,"first layouts with the register clock gates: power slice 10.07 mW, top's own 9.07 mW, unit 49.34 mW (signoff --only power); offset -3.5/+7.2 ps against -4.8/+5.8 predicted, trim allowance measured again; hold buffers top 7.61%; slice's first global route 1,808 tracks, 122% in the north strip"
power-r2,85d64b9,both,6_final (GDS),43.6 slice / 40.4 top / 51.3 flat,0,13.7 slice / 8.8 top / 9.1 flat,0,0,1795 / 5187,"ring node extra spares, slice ties moved, new trim allowance: slice first global route 857 tracks, 106% in the array; offset -8.0/+1.8 ps (trim could reach only -9.2/+1.5); power slice 10.08 mW, unit 49.34 mW; hold buffers 4.33% / 7.26%"
record-4.2a,459b136,both,6_final (GDS),43.6 slice / 40.4 top / 51.3 flat,0,13.7 slice / 8.8 top / 9.1 flat,0,0,1795 / 5187,"make signoff --record on power-r2's layouts: 36 of 38 steps in 2344 s, record dropped; SIGNOFF PASS mxu_slice (28); mxu_top failed rtl on a memory cell read from the gated arrays; slice-budgets failed (earliest slice input 27.5 ps at FF, budget 30 ps)"
power-r3,384e24b,top,6_final (GDS),87.8 top / 51.3 flat,0,9.0 top / 9.1 flat,0,0,5250 top,"one register a buffer entry and tag stage; trim aimed at -4/+6 ps with weaker RVT roots: offset -0.9/+4.6 ps; slice-budgets failed worse, earliest input 23.2 ps, 71 of 396 inputs under 30 ps; hold buffers 6.64%"
power-r4,384e24b + work tree,top,4_cts (stopped),not timed,0,not timed,not routed,not routed,5220 top,"hold uncertainty 100 ps at the slices' clock pins in the flow: the tree stage's hold repair inserted 6,012 buffers, 9.09% of cell area, and the stage stopped at the 8% check"
power-r5,384e24b + work tree,top,6_final (GDS),77.7 top / 51.3 flat,0,9.1 top / 9.1 flat,0,0,5266 top,"hold uncertainty 65 ps at the slices' clock pins: slice-budgets passed, earliest input 47.9 ps; hold buffers 7.82% after the ECO; offset -1.4/+4.4 ps"
power-r6,3742950,top,6_final (GDS),88.2 top / 51.3 flat,0,9.0 top / 9.1 flat,0,0,5255 top,"hold uncertainty 53 ps at the slices' clock pins: slice-budgets passed, earliest input 35.3 ps; hold buffers 7.32% after the ECO; offset -2.0/+4.2 ps; the layouts of record-4.2"
record-4.2,40442ad,both,6_final (GDS),58.2 slice / 99.4 top / 51.3 flat,0,13.8 slice / 7.2 top / 9.1 flat,0,0,1802 / 5256,"make signoff --record on the development build (slice of power-r2, top of power-r6): 40 of 40 steps in 3379 s, SIGNOFF PASS mxu_slice (28) and mxu_top (29); power 10.08 mW a slice, 49.61 mW unit; earliest slice input 35.3 ps; hold buffers 4.33% / 7.32%; offset -2.0/+4.2 ps"
ci-4.2,bc8660d,both,3_place,placed,0,not timed,0,not routed,9852 / 16915 synthesized,".ci/run on a clean clone with an empty HOME beside the release run: 15 of 15 steps passed in 1228 s, the lockstep run and its mutants among them"
release-4.2,bc8660d,both,6_final (GDS),58.2 slice / 99.4 top / 51.3 flat,0,13.8 slice / 7.2 top / 9.1 flat,0,0,1802 / 5256,"make signoff --release from a fresh clone with an empty build: SIGNOFF PASS mxu_slice (29) and mxu_top (30) with the lock and testbench compared and the record of record-4.2 checked, 40 of 40 steps in 4107 s; final DEFs equal to record-4.2's; power 10.08 mW a slice, 49.61 mW unit; every own check passed and failed on its bad input"
ci-4.2b,eeb5346,both,3_place,placed,0,not timed,0,not routed,9852 / 16915 synthesized,".ci/run on a clean clone with an empty HOME on a second host, alone: 15 of 15 steps passed in 979 s"
release-4.2b,bc8660d,both,6_final (GDS),58.2 slice / 99.4 top / 51.3 flat,0,13.8 slice / 7.2 top / 9.1 flat,0,0,1802 / 5256,"make signoff --release repeated from a fresh clone of bc8660d with an empty build on a second host, 8 threads: 40 of 40 steps in 2827 s, SIGNOFF PASS mxu_slice (29) and mxu_top (30), lock and testbench compared; final DEFs byte-equal to release-4.2's (7f1d5992, 3bca26f2); power 10.08 mW a slice, 49.61 mW unit"
rebuild-4.2,6c03724,both,6_final (GDS),58.2 slice / 99.4 top / 51.3 flat,0,13.8 slice / 7.2 top / 9.1 flat,top 451 first,0,1802 / 5256,"make signoff from a fresh clone beside the lock on the 4.3 host, 8 threads: 40 of 40 steps in 3624 s, SIGNOFF PASS mxu_slice (29) and mxu_top (30); final DEFs byte-equal to release-4.2's (7f1d5992, 3bca26f2); the base of the 4.3 experiments"
cong-r1,f648bc1,top,4_cts,67.1 top (tree stage),0,7.0 top (tree stage),top 342 first (106%),not routed,5137 top,"4.3 sources through the 4.2 flow to the clock tree; first route map: peak in the spine's middle north of the channel, 292 of 603 crossing nets are south drain rows; paired routes: spares out 349, clusters 09/10 out 343, hold buffers out 346, clock NDR off 281 (95%)"
cong-r2,f648bc1 + work tree,top,4_cts,not recorded,0,not recorded,top 756 first (104%),not routed,not recorded,"one spare cluster for the ring node: overflow 756, peak in the spine's middle; not kept"
cong-r3,f648bc1 + work tree,top,4_cts,not recorded,0,not recorded,top 864 first (105%),not routed,not recorded,"spares legalized with the other cells: overflow 864; not kept"
cong-r4,f648bc1 + work tree,top,3_place,not timed,0,not timed,not routed,not routed,5157 top,"ring node clusters without their ring_clk flop and AO22: the tree stage stopped on 8.23% hold buffers; diagnostic only"
cong-r5,f648bc1 + work tree,top,4_cts,not recorded,0,not recorded,top 1179 first (121%),not routed,not recorded,"partial placement blockage at the crossing: 40% over (84 75 102 90) gave 1179 with the peak moved west; 50% over the spine's width stopped in the legalizer; not kept"
cong-r6,f648bc1 + work tree,top,3_place,not timed,0,not timed,top 628 first at placement (106%),not routed,5271 top,"drain merge registers held over the north slices: 628 at placement against 286, peak in the north band; tree stage stopped on 8.15% hold buffers; not kept"
cong-r7,f648bc1 + work tree,top,4_cts,67.1 top (tree stage),0,7.0 top (tree stage),top 288 first (103%),not routed,5340 top,"non-default rule on half the top's tree: paired drop of 54 tracks; route stage stopped on 8.27% hold buffers; not kept"
cong-r8,f648bc1,top,4_cts,67.1 top (tree stage),0,7.0 top (tree stage),top 342 first (106%),not routed,5365 top,"cong-r1 routed with the 4.2 flow: route stage stopped on 8.25% hold buffers; 3507 of 5874 scan hops across clock nets had hold buffers on SI"
scan-r1,78e8aec + work tree,top,6_final (GDS),75.9 top / 40.1 flat,0,3.9 top / 3.4 flat,top 407 first (111%),0,5170 top,"scan chains by clock net in 8 um blocks: hold buffers 4.26%; top 9.306 mW; offset -2.7/+6.4 ps; earliest slice input 34.4 ps; not kept"
scan-r2,78e8aec + work tree,top,6_final (GDS),118.4 top / 51.3 flat,0,7.3 top / 7.4 flat,top 952 first (109%),0,5116 top,"scan chains by clock net in 4 um blocks, kept in a2d374f: hold buffers 4.71%; top 9.153 mW (unit 49.47 mW); offset -1.2/+5.3 ps; earliest slice input 36.4 ps; drop 1.15%"
record-4.3a,2f714d3,both,6_final (GDS),58.2 slice / 118.4 top / 51.3 flat,0,13.8 slice / 7.3 top / 7.4 flat,top 952 first (109%),0,1802 / 5117,"make signoff --record: 42 of 43 steps in 4206 s, SIGNOFF PASS mxu_slice (28) and mxu_top (29); the top's final floorplan check failed: a clock tree buffer 42.5 um from the nearest spare cluster (limit 31); slice DEF equal to release 4.2's; unit 49.47 mW; rows in runs/signoff.csv dropped"
record-4.3,5cb7ddd,both,6_final (GDS),58.2 slice / 109.8 top / 51.3 flat,0,13.8 slice / 8.4 top / 9.1 flat,top 426 first (109%),0,1802 / 5221,"make signoff --record: 46 of 46 steps in 3604 s, SIGNOFF PASS mxu_slice (28) and mxu_top (29); power 10.08 mW a slice, 49.57 mW unit; hold buffers 4.33% / 5.17%; offset +0.3/+6.8 ps; earliest slice input 37.1 ps; slice DEF equal to release 4.2's; pins and outlines equal to 4.2's"
ci-4.3,778684d,both,3_place,placed,0,not timed,0,not routed,9852 / 16844 synthesized,".ci/run on a clean clone with an empty HOME beside the release run: 18 of 18 steps passed in 982 s, the false-assertion and short-reset runs among them"
release-4.3,778684d,both,6_final (GDS),58.2 slice / 109.8 top / 51.3 flat,0,13.8 slice / 8.4 top / 9.1 flat,top 426 first (109%),0,1802 / 5221,"make signoff --release from a fresh clone with an empty build: SIGNOFF PASS mxu_slice (29) and mxu_top (30) with the lock and testbench compared and the record of record-4.3 checked, 46 of 46 steps in 3572 s; final DEFs equal to record-4.3's (7f1d5992, e398a7c1), the slice's also to release 4.2's; power 10.08 mW a slice, 49.57 mW unit; every own check passed and failed on its bad input"
ci-4.4a,186aa77,both,3_place,placed,0,not timed,0,not routed,9852 / 16824 synthesized,".ci/run on a clean clone with an empty HOME beside run record-4.4: 20 of 20 steps passed in 631 s; the top's early sign-off on its placed DEF with the placed slice's views (placement, exceptions, constrained, sdc passed); the mid-cycle reset run and its bad case"
record-4.4,186aa77,both,6_final (GDS),58.2 slice / 119.2 top / 51.3 flat,0,13.8 slice / 7.4 top / 9.1 flat,top 1273 first (108%),0,1802 / 5268,"make signoff --record from an empty build: 48 of 48 steps in 2092 s, SIGNOFF PASS mxu_slice (28) and mxu_top (29); power 10.08 mW a slice, 49.65 mW unit; hold buffers 4.33% / 5.21%; offset -0.2/+7.0 ps; earliest slice input 33.1 ps; slice DEF equal to release 4.2's; pins and outlines equal to 4.2's"
ci-4.4,08ba12d,both,3_place,placed,0,not timed,0,not routed,9852 / 16824 synthesized,".ci/run on a clean clone with an empty HOME beside the release run: 20 of 20 steps passed in 638 s, the top's early sign-off on its placed DEF with the placed slice's views and the mid-cycle reset run with its bad case among them"
release-4.4,08ba12d,both,6_final (GDS),58.2 slice / 119.2 top / 51.3 flat,0,13.8 slice / 7.4 top / 9.1 flat,top 1273 first (108%),0,1802 / 5268,"make signoff --release from a fresh clone with an empty build: SIGNOFF PASS mxu_slice (29) and mxu_top (30) with the lock and testbench compared and the record of record-4.4 checked, 48 of 48 steps in 2087 s; final DEFs equal to record-4.4's (7f1d5992, f56313c0), the slice's also to release 4.2's; power 10.08 mW a slice, 49.65 mW unit; every own check passed and failed on its bad input"
ci-4.4b,8cb7f96,both,3_place,placed,0,not timed,0,not routed,9852 / 16824 synthesized,".ci/run on a clean clone with an empty HOME beside run recheck-4.4: 22 of 22 steps passed in 1437 s; the slice reset run (66 runs) and its mutant with drain_loaded's reset term inverted (7 of 32 seeds fail at each width) added"
recheck-4.4,8cb7f96,both,6_final (GDS),58.2 slice / 119.2 top / 51.3 flat,0,13.8 slice / 7.4 top / 9.1 flat,top 1273 first (108%),0,1802 / 5268,"make signoff --release from a fresh clone with an empty build on release 4.4's RTL and flow with the slice reset run added: SIGNOFF PASS mxu_slice (29) and mxu_top (30) with the lock and testbench compared and the record of record-4.4 checked, 50 of 50 steps in 4545 s beside CI; final DEFs equal to release-4.4's (7f1d5992, f56313c0)"
