# Final database

set clock_tree_built 1
source flow/corners.tcl
open_stage 5_eco.odb

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog $results/6_final.v

# Time the extracted layout at both corners
# The extraction is read back for each corner, or the fast one keeps no
# parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corner_names {
  read_spef -corner $corner $results/6_final.spef
}
report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $results/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_corners final
