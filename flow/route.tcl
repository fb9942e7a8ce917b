# Routing

set clock_tree_built 1
source flow/corners.tcl
open_stage 4_cts.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route globally
# The route must close without overflow, so congestion is read here, before
# any detailed routing.
global_route -congestion_report_file $results/5_route_congestion.rpt -verbose
puts "route: global route closed without overflow"

# Repair on the global routes
set count [llength [$block getInsts]]
estimate_parasitics -global_routing
report_corners global
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {[info exists route_hold_margin]} {
  set hold_margin $route_hold_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/5_route_congestion_repaired.rpt
puts "route: repair on global routes added [expr {[llength [$block getInsts]] - $count}] cells"
check_hold_buffers
estimate_parasitics -global_routing
report_corners global

# Route in detail
detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $results/5_route_drc_check.rpt -verbose 0
set file [open $results/5_route_drc_check.rpt]
set report [string trim [read $file]]
close $file
set violations [regexp -all -line {^violation type} $report]
puts "route: $violations violations after detailed routing"
if {$report ne ""} {
  error "route: violations remain, in $results/5_route_drc_check.rpt"
}

# Fill every row
filler_placement $fill_cells
global_connect
check_placement -verbose
set faults [check_wiring]
puts "route: $faults wiring faults"

write_stage 5_route
