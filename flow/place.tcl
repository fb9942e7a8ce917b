# Placement

source flow/platform.tcl
open_stage 2_3_pdn.odb

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement

# Place the spare cells
# They go in once the other cells stand legally, so that the distance rule
# sees where every cell will stay, and the spares are legalized in turn.
source flow/spares.tcl
global_connect
detailed_placement
optimize_mirroring
source flow/spare_report.tcl
check_placement -verbose

# Check constraints and supplies
# Any gap that check_setup finds, such as an unconstrained endpoint, ends the
# stage. Inputs without a delay are left out of it, since the asynchronous
# resets have a maximum delay in place of one. The estimated wires are kept
# for flat timing of the placed levels.
estimate_parasitics -placement -spef_file $results/3_place.spef
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $results/3_place_check_setup.rpt
set file [open $results/3_place_check_setup.rpt]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
  error "place: the constraints leave gaps\n$gaps"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report setup at the slow corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $results/3_place_paths.rpt
report_worst_slack -max
report_tns
report_design_area
puts [format "setup: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_stage 3_place
write_verilog $results/3_place.v
