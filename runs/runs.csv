run,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,notes
slice-r1,7752abc + work tree,mxu_slice,6_final (GDS),61.7,0,13.1,0,0,1774,"quick sign-off (slack, electrical); electrical fails port_buffers on op_valid, drain_valid and swap_valid"
slice-r2,4b7f6ff + work tree,mxu_slice,6_final (GDS),48.5,0,12.8,0,0,1765,"whole sign-off: clocks fails slew/TT 88.5 ps on 39 pins, on the two leaves that also carry the memory clocks; bench builds fail on the top's parameter override"
slice-r3,78b9d6c + work tree,mxu_slice,6_final (GDS),55.1,0,14.6,0,0,1760,"whole sign-off, 22 checks pass: clock slew 25.2 ps, skew 24.4 ps, latency 200 ps at SS; power, ir and gatesim still blocked by the top's parameter override"
slice-r4,760aa61 + work tree,mxu_slice,6_final (GDS),55.1,0,14.6,0,0,1760,"whole sign-off on the slice-r3 layout, bench now builds: power 19.5 mW passes; ir fails at 0.98% VDD and 0.66% VSS at the memory centre (5.4 um strap pitch); gatesim fails in the top's RTL assertion"
slice-r5,760aa61 + work tree,mxu_slice,6_final (GDS),54.0,0,13.7,0,0,1758,"M5 straps at 2.7 um: ir 0.291% (2.04 mV); whole sign-off OPEN with 26 passed, gatesim open on the top's assertion; clock latency 199 ps, skew 25 ps, slew 24.9 ps; hold buffers 4.33% of cell area"
slice-r6,f95bc3d + work tree,mxu_slice,6_final (GDS),49.1,0,13.6,0,0,1758,"spine budgets from the routed top (inputs 30 to 260 ps, outputs -10 to 620 ps); whole sign-off 26 passed, gatesim passes after the assertion fix; sdc fails in shift mode, where the SDC keeps the functional budgets (listed in signoff/pending); ir 0.291%, hold buffers 3.78% of cell area"
