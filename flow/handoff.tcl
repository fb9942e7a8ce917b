# Hand-off views

set corner_names [list $::env(VIEW_CORNER)]
set clock_tree_built 1
source flow/corners.tcl
open_stage 6_final.odb
set corner [lindex $corner_names 0]
set kit [dict get $corner_kit $corner]
set views $results/handoff

# Extract the wires of this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$kit.spef
read_spef -corner $corner $views/${design}_$kit.spef
report_corners handoff

# Write the mean clock latency of the registers
# The top's H-tree script balances the top's registers against this figure,
# because the timing model gives only the shortest and longest tree path.
set latency [mean_clock_arrival clk]
set file [open $views/${design}_$kit.clock w]
puts $file [format "clock_mean_ps %.2f" $latency]
close $file
puts [format "handoff: %s mean register clock latency %.1f ps in %s" $corner $latency $views/${design}_$kit.clock]

# Write the timing model
write_timing_model -corner $corner -library_name ${design}_$kit $views/${design}_$kit.lib
puts "handoff: $corner timing model in $views/${design}_$kit.lib"

# Write the abstract and netlist once
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
  puts "handoff: abstract and netlist in $views"
}
