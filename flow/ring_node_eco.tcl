# Functional ECO on the routed top

set clock_tree_built 1
source flow/corners.tcl
read_db $::env(START_DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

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

# List the logic cells whose outputs drive nothing
proc unloaded_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        set loaded 1
      }
    }
    if {$outputs && !$loaded} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Note every cell's master and place
# Fill is kept apart, because filling again may reuse a name for another
# master.
set released [dict create]
set released_fill [dict create]
foreach inst [$block getInsts] {
  set record [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set released_fill [$inst getName] $record
  } else {
    dict set released [$inst getName] $record
  }
}
set wire_before [wire_length]
set released_unloaded [unloaded_cells]

# Read the edit
source $::env(ECO_CONE)
puts "eco: the aimed netlist adds [llength $eco_ports] ports and [llength $eco_cells] cells, moves [llength $eco_sinks] register pins and removes [llength $eco_dead] cells"

# Add the strap pins
# Each pin copies the shape of its neighbour and takes the next track east.
# A slot that another pin already covers stops the ECO.
set layer [$tech findLayer $eco_pin_layer]
set pitch [$layer getPitchX]
foreach {port neighbour} $eco_pin_slots {
  if {$port ni $eco_ports} {
    error "eco: $port has a slot but is not a new port"
  }
  set twin [$block findBTerm $neighbour]
  set twin_box [[lindex [$twin getBPins] 0] getBoxes]
  set box [lindex $twin_box 0]
  if {[[$box getTechLayer] getName] ne $eco_pin_layer} {
    error "eco: $neighbour is not on $eco_pin_layer"
  }
  set x1 [expr {[$box xMin] + $pitch}]
  set x2 [expr {[$box xMax] + $pitch}]
  foreach other [$block getBTerms] {
    foreach bpin [$other getBPins] {
      foreach other_box [$bpin getBoxes] {
        if {[[$other_box getTechLayer] getName] eq $eco_pin_layer && [$other_box xMax] > $x1 - $pitch / 2
            && [$other_box xMin] < $x2 + $pitch / 2 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          error "eco: the slot east of $neighbour is taken by [$other getName]"
        }
      }
    }
  }
  set net [odb::dbNet_create $block $port]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType INPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 [$box yMin] $x2 [$box yMax]
  $bpin setPlacementStatus [[lindex [$twin getBPins] 0] getPlacementStatus]
  puts [format "eco: pin %s on %s at x %.3f um, east of %s" $port $eco_pin_layer \
    [expr {double($x1 + $x2) / 2 / $dbu}] $neighbour]
}

# Time the released layout under the new constraints
read_constraints
foreach corner $corner_names {
  read_spef -corner $corner $::env(START_SPEF)
}
report_corners before
lassign [worst_slacks] setup_before hold_before
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps, %.1f um of wire" $setup_before $hold_before $wire_before]

# Open an incremental route
global_route -start_incremental

# Bring the layout to the aimed netlist
# The router keeps every cell that still serves, proves which nets stay
# equal, and adds only the gates that the aimed netlist needs beyond them.
source $::env(ECO_NETLIST_UPDATE)

# Keep every released input behind its buffer
# The netlist update may join a new gate to an input port's own net, since
# the port and its buffer carry the same signal. Such pins move behind the
# buffer, because every port must reach its logic through one.
set moved_pins 0
set touched [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $eco_ports} continue
  set net [$bterm getNet]
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[dict exists $released [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {![llength $others]} continue
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    error "eco: [$bterm getName] has no single buffer to put the new pins behind"
  }
  foreach iterm [[lindex $buffers 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffered [$iterm getNet]
    }
  }
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $buffered
    incr moved_pins
  }
  dict set touched [$net getName] 1
}
puts "eco: $moved_pins new pins moved from input ports behind their buffers"

# Remove the gates that the change left without a load
# Cells that drove nothing in the released layout stay as they were.
set dead {}
while {[llength [set found [lmap name [unloaded_cells] {
    if {$name in $released_unloaded} continue
    set name
  }]]]} {
  foreach name $found {
    odb::dbInst_destroy [$block findInst $name]
    lappend dead $name
  }
}
puts "eco: [llength $dead] gates left without a load removed"

# Buffer the strap inputs
foreach port $eco_ports {
  set net [$block findNet $port]
  set loads [$net getITerms]
  set name [string map {[ _ ] {}} $port]
  set buffered [odb::dbNet_create $block eco_${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] eco_${name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

# Sort out the new and removed cells
set new_insts {}
set removed {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_insts $inst
  }
}
dict for {name record} $released {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed: [join $removed {, }]"

# Place each new cell at the mean of the pins it joins
# Cells joined only to other new cells take the mean of those, so the
# places are worked out in a few rounds.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set places [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new_names [$other_inst getName]]} {
          if {![dict exists $places [$other_inst getName]]} continue
          lassign [dict get $places [$other_inst getName]] other_x other_y
        } else {
          lassign [$other_inst getLocation] other_x other_y
        }
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}

# Clear fill around those places
set window [expr {round($eco_fill_window * $dbu)}]
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set fill_removed {}
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$other getLocation] other_x other_y
  dict for {name place} $places {
    lassign $place x y
    if {abs($other_x - $x) <= $window && abs($other_y - $y) <= $window} {
      lappend fill_removed [$other getName]
      odb::dbInst_destroy $other
      break
    }
  }
}
puts "eco: [llength $fill_removed] fill cells cleared"

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  puts [format "eco: %s %s at (%.3f, %.3f) um, %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] \
    [expr {double(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]]
}

# Drop the wires of every net on a new cell or a moved pin
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $results/5_route_congestion.rpt
detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $results/5_route_drc_check.rpt -verbose 0
set file [open $results/5_route_drc_check.rpt]
set report [string trim [read $file]]
close $file
puts "eco: [regexp -all -line {^violation type} $report] violations after detailed routing"
if {$report ne ""} {
  error "eco: violations remain, in $results/5_route_drc_check.rpt"
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
set faults [check_wiring]
puts "eco: $faults wiring faults"

# Compare every released cell with its place and master
set moved 0
set resized 0
set gone 0
dict for {name record} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  lassign $record master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
    incr moved
  }
}
set fill_kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || ![dict exists $released_fill [$inst getName]]} continue
  if {[dict get $released_fill [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr fill_kept
  }
}
set fill_now 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_now
  }
}
puts "eco: released cells moved $moved, resized $resized, removed $gone"
puts "eco: fill cells [dict size $released_fill] before, $fill_now after, $fill_kept unchanged"
if {$moved || $resized || $gone != [llength $removed]} {
  error "eco: released cells moved, changed size or went missing"
}

# Time the result on a fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner $corner_names {
  read_spef -corner $corner $results/5_route.spef
}
report_corners after
lassign [worst_slacks] setup_after hold_after
set wire_after [wire_length]
puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps, %.1f um of wire (%+.1f um)" \
  $setup_after $hold_after $wire_after [expr {$wire_after - $wire_before}]]

# Hold the new cells' paths to the released margins
set new_pins [get_pins -of_objects [get_cells [dict keys $new_names]]]
set new_setup [get_property [lindex [find_timing_paths -through $new_pins -path_delay max -sort_by_slack] 0] slack]
set new_hold [get_property [lindex [find_timing_paths -through $new_pins -path_delay min -sort_by_slack] 0] slack]
puts [format "eco: paths through the new cells, setup %.1f ps, hold %.1f ps" $new_setup $new_hold]
report_checks -path_delay min_max -through $new_pins -format full_clock_expanded > $results/5_route_eco_paths.rpt
if {$new_setup < $eco_setup_margin || $new_hold < $eco_release_hold_margin} {
  error "eco: a path through the new cells misses the released margins"
}

write_stage 5_route
