# Clock tree

source flow/corners.tcl
open_stage 3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Price clock wires on M5
# The platform's clock wire values are those of the thin layers, about three
# times the resistance of M5, where the trunks run.
set_wire_rc -clock -layer M5

# Buffer the inputs
# Sign-off wants a cell of the slice's own between each port and its logic.
buffer_ports -inputs -buffer_cell $port_buffer

# Build the H-tree where the level has one
# Its script builds the trees below its taps too.
if {[info exists htree_script]} {
  source $htree_script
}

# Take the memory clock gates off the clock nets
# Each memory clock pin is driven by a clock gate of its own. The tree
# builder would clock these gates as early as its other gates, well before
# the registers. They go back on the register tree once it stands.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_full_name [get_property $clock sources]] {
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
proc memory_pin {gate} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return $load
      }
    }
  }
  return NULL
}
set memory_gates {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [memory_pin $inst]
    if {$pin eq "NULL"} continue
    lappend memory_gates [list $iterm $net $pin]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_gates] memory clock gates taken off the tree"

# Build the tree
set_cts_config -apply_ndr none
if {![info exists htree_script]} {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size
}

# Mark the spare flip-flops
set_dont_touch [get_cells spare_c*_flop*]

# Hang each memory's gates on the register tree
# Both gates of a memory join the parent net of the leaf buffer nearest its
# clock pins, so that each gate takes the place of a leaf buffer and the
# memory is clocked with the registers. A parent qualifies only if buffers
# alone lie between it and the clock port, so that no other clock gate ends
# up in front of a memory. Each gate stands just east of its clock pin,
# clear of the halo, and is sized for the pin's 25 fF.
proc ungated {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [buffer_input [$driver getInst]]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  lappend leaves $iterm
}
set memories [dict create]
foreach entry $memory_gates {
  lassign $entry gate_pin root memory_pin
  dict lappend memories [[$memory_pin getInst] getName] $entry
}
dict for {name entries} $memories {
  set gate_master [[ord::get_db] findMaster $cts_memory_gate]
  set pin_x 0
  set pin_y 0
  foreach entry $entries {
    lassign [[lindex $entry 2] getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / double([llength $entries])}]
    set pin_y [expr {$pin_y + $y / double([llength $entries])}]
  }
  set root [lindex $entries 0 1]
  set best NULL
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance >= $best_distance} continue
    set driver [[$leaf getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [buffer_input [$driver getInst]]
    if {$parent ne "NULL" && [ungated $parent $root]} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no ungated branch for $name"
  }
  foreach entry $entries {
    lassign $entry gate_pin root memory_pin
    set gate [$gate_pin getInst]
    $gate swapMaster $gate_master
    $gate_pin connect $best
    lassign [$memory_pin getAvgXY] found x y
    $gate setLocation [expr {round($x + $memory_clock_offset * $dbu)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    puts [format "cts: %s clocked from %s through %s (%s)" [[$memory_pin getMTerm] getName] \
      [$best getName] [$gate getName] $cts_memory_gate]
  }
}

# Read the constraints again
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_corners tree

# Repair limits, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
check_hold_buffers

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and timing
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $results/4_cts_paths.rpt
report_design_area
report_corners cts

write_stage 4_cts
