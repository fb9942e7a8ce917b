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

# Take the memories off the clock nets
# The tree builder would give them a tree of their own, clocked well before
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
set memory_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memory_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins taken off the tree"

# Build the tree
set_cts_config -apply_ndr none
if {![info exists htree_script]} {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size
}

# Mark the spare flip-flops
set_dont_touch [get_cells spare_c*_flop*]

# Hang each memory on the register tree
# Each memory gets a buffer of its own beside the leaf buffer nearest its
# clock pins, on the same parent net. The two clock pins load 50 fF, which
# a shared leaf would drive with slow edges. A parent qualifies only if
# buffers alone lie between it and the clock port, so that no clock gate
# ends up in front of a memory.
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
foreach entry $memory_pins {
  lassign $entry iterm root
  dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $memories {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best NULL
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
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
  set pins {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
  }
  set location [list [expr {double($x) / $dbu + $memory_clock_offset}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $cts_memory_buffer -load_pins $pins -location $location \
    -buffer_name memory_clock -net_name memory_clock]
  puts [format "cts: %s clocked from %s through %s" $name [$best getName] [get_full_name $buffer]]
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
