# Metal-only change through a spare cluster

# Puts the cluster's spare BUFx2 into the data input of the register nearest
# it, which keeps the function and touches no base layer: the buffer's input
# is cut from its tie, the register's input net is joined to it, and the two
# nets are routed again on the routed slice. The fill stays in place.
set clock_tree_built 1
source flow/corners.tcl
open_stage 6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cluster $::env(FIX_CLUSTER)

# Find the spare and the register
set spare [$block findInst ${cluster}_delay_1]
if {$spare eq "NULL"} {
  error "metal_fix: no spare ${cluster}_delay_1"
}
lassign [$spare getLocation] spare_x spare_y
set best NULL
set best_distance 1e30
foreach pin [all_registers -data_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {[string match spare_* $name] || ![string match */D $name]} continue
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $best_distance} {
    set best $iterm
    set best_distance $distance
  }
}
set net [$best getNet]
puts [format "metal_fix: %s/A into %s, %.2f um from the spare, on net %s" [$spare getName] \
  [[$best getInst] getName]/D [expr {double($best_distance) / $dbu}] [$net getName]]

# Rewire in metal
# The spare and its tie net are released from don't-touch first.
set tie_net [[$spare findITerm A] getNet]
unset_dont_touch [get_cells [$spare getName]]
unset_dont_touch [get_nets [$tie_net getName]]
global_route -start_incremental
[$spare findITerm A] disconnect
[$spare findITerm A] connect $net
set new_net [odb::dbNet_create $block ${cluster}_fix]
$best disconnect
$best connect $new_net
[$spare findITerm Y] connect $new_net
foreach changed [list $net $tie_net] {
  set wire [$changed getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/fix_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $results/fix_drc_check.rpt -verbose 0
set file [open $results/fix_drc_check.rpt]
set report [string trim [read $file]]
close $file
puts "metal_fix: [regexp -all -line {^violation type} $report] violations after detailed routing"
if {$report ne ""} {
  error "metal_fix: violations remain, in $results/fix_drc_check.rpt"
}
puts "metal_fix: [check_wiring] wiring faults"

# Write the changed layout and time it
write_stage 6_final
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corner_names {
  read_spef -corner $corner $results/6_final.spef
}
report_corners fix
report_checks -through [get_pins [$spare getName]/Y] -path_delay min_max -format full_clock_expanded \
  > $results/fix_paths.rpt
