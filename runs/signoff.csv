name,figure,value
mxu_slice,bench_grant_to_update_cycles,6
mxu_slice,bench_load_to_reservation_cycles,3
mxu_slice,bench_macs_per_cycle,64
mxu_slice,bench_store_rows_per_cycle,1
mxu_slice,bench_store_to_first_row_cycles,8
mxu_slice,bench_store_to_pins_cycles,5
mxu_slice,bench_workload_stalls,10
mxu_slice,cell_area_um2,1802.06
mxu_slice,core_area_um2,3554.71
mxu_slice,die_area_um2,3822.04
mxu_slice,excepted_endpoints,0
mxu_slice,exceptions,2
mxu_slice,hold_slack_ns,0.013839
mxu_slice,period_ns,1
mxu_slice,power_mw,10.0798
mxu_slice,setup_slack_ns,0.058199
mxu_slice,synth_cells,9852
mxu_slice,timed_endpoints,8928
mxu_slice,wire_length_um,76761.7
mxu_top,bench_grant_to_update_cycles,6
mxu_top,bench_load_to_reservation_cycles,3
mxu_top,bench_macs_per_cycle,64
mxu_top,bench_store_rows_per_cycle,1
mxu_top,bench_store_to_first_row_cycles,8
mxu_top,bench_store_to_pins_cycles,5
mxu_top,bench_workload_stalls,10
mxu_top,cell_area_um2,5267.72
mxu_top,core_area_um2,25861.7
mxu_top,die_area_um2,26569.5
mxu_top,excepted_endpoints,460
mxu_top,exceptions,8
mxu_top,hold_slack_ns,0.007375
mxu_top,max_delays_ns,1
mxu_top,period_ns,1
mxu_top,power_mw,49.6537
mxu_top,setup_slack_ns,0.119182
mxu_top,synth_cells,16824
mxu_top,timed_endpoints,34796
mxu_top,wire_length_um,268615
mxu_top_eco,bench_grant_to_update_cycles,6
mxu_top_eco,bench_load_to_reservation_cycles,3
mxu_top_eco,bench_macs_per_cycle,64
mxu_top_eco,bench_store_rows_per_cycle,1
mxu_top_eco,bench_store_to_first_row_cycles,8
mxu_top_eco,bench_store_to_pins_cycles,5
mxu_top_eco,bench_workload_stalls,10
mxu_top_eco,cell_area_um2,5281.88
mxu_top_eco,core_area_um2,25861.7
mxu_top_eco,die_area_um2,26569.5
mxu_top_eco,excepted_endpoints,460
mxu_top_eco,exceptions,8
mxu_top_eco,hold_slack_ns,0.007344
mxu_top_eco,max_delays_ns,1
mxu_top_eco,period_ns,1
mxu_top_eco,power_mw,52.4212
mxu_top_eco,setup_slack_ns,0.084775
mxu_top_eco,synth_cells,17788
mxu_top_eco,timed_endpoints,34670
mxu_top_eco,wire_length_um,258687
