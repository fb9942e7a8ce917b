# Metal-only change through a spare cluster

# Adds one qualifying term to an existing pin, the kind of change that the
# spare plan expects most often: the pin FIX_TARGET ("instance pin") gets
# the AND of its own net and a new term, built from the spare NAND2 and an
# inverter of the nearest full cluster. The new term is the cluster's
# tie-high, so the function stays as it was and equivalence still holds.
# The spares' inputs are cut from the tie-low net and joined to the new
# nets, the changed nets are routed again on the routed layout, and the
# fill stays in place. No cell is added, removed, resized or moved.
set clock_tree_built 1
source flow/corners.tcl
open_stage 6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(FIX_TARGET) target_name target_pin
set target [$block findInst $target_name]
if {$target eq "NULL" || [$target findITerm $target_pin] eq "NULL"} {
  error "metal_fix: no pin $target_pin on an instance $target_name"
}
set target_iterm [$target findITerm $target_pin]
set old_net [$target_iterm getNet]
if {$old_net eq "NULL"} {
  error "metal_fix: $target_name/$target_pin has no net"
}
lassign [$target_iterm getAvgXY] found target_x target_y

# The nearest cluster that still holds the cells of the change
set needed {nand2_1 inv_1 tie_hi tie_lo}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+)_(.*)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
set best {}
set best_distance 1e30
dict for {cluster roles} $clusters {
  if {[llength [lmap role $needed {if {[dict exists $roles $role]} {set role} else continue}]] != [llength $needed]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} $roles {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [dict size $roles]
  set distance [expr {abs($sum_x / $count - $target_x) + abs($sum_y / $count - $target_y)}]
  if {$distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "metal_fix: no cluster holds [join $needed {, }]"
}
set roles [dict get $clusters $best]
set nand [dict get $roles nand2_1]
set inv [dict get $roles inv_1]
set tie_hi [dict get $roles tie_hi]
set tie_net [[[dict get $roles tie_lo] findITerm L] getNet]
puts [format "metal_fix: %s/%s on net %s gets a term through %s, %.2f um away" $target_name $target_pin \
  [$old_net getName] $best [expr {$best_distance / $dbu}]]

# Rewire in metal
# The two spares, the tie-high and the tie net are released from don't-touch
# first; the old net and the tie net lose their wires and are routed again.
foreach inst [list $nand $inv $tie_hi] {
  unset_dont_touch [get_cells [$inst getName]]
}
unset_dont_touch [get_nets [$tie_net getName]]
global_route -start_incremental
set high_net [odb::dbNet_create $block ${best}_high]
set term_net [odb::dbNet_create $block ${best}_fix_n]
set fix_net [odb::dbNet_create $block ${best}_fix]
[$tie_hi findITerm H] connect $high_net
[$nand findITerm A] disconnect
[$nand findITerm A] connect $old_net
[$nand findITerm B] disconnect
[$nand findITerm B] connect $high_net
[$nand findITerm Y] connect $term_net
[$inv findITerm A] disconnect
[$inv findITerm A] connect $term_net
[$inv findITerm Y] connect $fix_net
$target_iterm disconnect
$target_iterm connect $fix_net
foreach changed [list $old_net $tie_net] {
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
set through [get_pins [$inv getName]/Y]
foreach corner $corner_names {
  foreach {kind worst} {max setup min hold} {
    set path [lindex [find_timing_paths -through $through -path_delay $kind -corner $corner] 0]
    if {$path eq ""} {
      error "metal_fix: no $worst path through the new term at $corner"
    }
    puts [format "metal_fix: %s %s through the new term %.1f ps" $corner $worst \
      [sta::time_sta_ui [$path slack]]]
  }
}
report_checks -through $through -path_delay min_max -format full_clock_expanded > $results/fix_paths.rpt
