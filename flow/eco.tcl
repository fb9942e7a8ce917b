# Timing ECO on the routed database

set clock_tree_built 1
source flow/corners.tcl
open_stage 5_route.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the routed wire
proc wire_length {} {
  global block dbu
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return [expr {double($length) / $dbu}]
}

# Read the extracted wires at every corner
proc read_extraction {name} {
  global platform results corner_names
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  foreach corner $corner_names {
    read_spef -corner $corner $results/$name.spef
  }
}

# Take the worst setup at the slow corner and hold at either
proc worst_slacks {} {
  set setup 1e30
  set hold 1e30
  foreach scene [sta::scenes] {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    if {[$scene name] eq "slow"} {
      set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    }
  }
  return [list $setup $hold]
}

read_extraction 5_eco_before
report_corners before
lassign [worst_slacks] setup_before hold_before
set wire_before [wire_length]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps, %.1f um of wire" $setup_before $hold_before $wire_before]

# Stop when every end meets its margin
if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin} {
  puts [format "eco: nothing to repair (margins %.1f ps setup, %.1f ps hold)" $eco_setup_margin $eco_hold_margin]
  write_stage 5_eco
  return
}

# Note every cell and its master
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, then hold
# The repair works on extracted wires, so its margins are those that
# sign-off reads, plus what flat timing takes from the top's port paths.
# Hold repair pads only the ends inside the margin; the router's own option
# for that comes from the make include of its commands.
set hold_options {}
if {[info exists ::env(ECO_HOLD_OPTIONS)]} {
  set hold_options $::env(ECO_HOLD_OPTIONS)
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit {*}$hold_options
check_hold_buffers

# Sort out the new and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed"

# Legalize only what changed
# Every other cell is locked, so that their wires stay valid.
set changed [concat $added $resized]
set locked {}
set changed_names [lmap inst $changed {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a changed cell
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $results/5_eco_congestion.rpt
detailed_route -output_drc $results/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $results/5_eco_drc_check.rpt -verbose 0
set file [open $results/5_eco_drc_check.rpt]
set report [string trim [read $file]]
close $file
puts "eco: [regexp -all -line {^violation type} $report] violations after detailed routing"
if {$report ne ""} {
  error "eco: violations remain, in $results/5_eco_drc_check.rpt"
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
set faults [check_wiring]
puts "eco: $faults wiring faults"

# Time the result on a fresh extraction
read_extraction 5_eco_after
report_corners after
lassign [worst_slacks] setup_after hold_after
set wire_after [wire_length]
puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps, %.1f um of wire (%+.1f um)" \
  $setup_after $hold_after $wire_after [expr {$wire_after - $wire_before}]]
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
  error "eco: the repair left timing worse than it found it"
}

write_stage 5_eco
