# Metal-only ECO through the spare cells

# The map (ECO_MAP) names spare roles, the nets of the routed layout that
# feed them and the pins that move to their outputs. Each group of the map
# takes the cluster that its place line names, or else the nearest cluster
# that holds its cells free; the spares' inputs
# leave the cluster's tie-low, the changed nets are routed again on the
# routed layout and every other wire is kept. No cell is added, removed,
# resized or moved, and the timing repair stays off.
set corner_names slow
set clock_tree_built 1
source flow/corners.tcl
open_stage 5_start.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fail {message} {
  error "metal_eco: $message"
}

proc layout_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the layout"
  }
  return $net
}

# Name a net of the layout, given by name or as pin:INSTANCE/PIN
proc resolve_net {reference} {
  if {![string match pin:* $reference]} {
    return $reference
  }
  set slash [string last / $reference]
  set inst_name [string range $reference 4 [expr {$slash - 1}]]
  set pin [string range $reference [expr {$slash + 1}] end]
  set inst [$::block findInst $inst_name]
  if {$slash < 0 || $inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    fail "no pin $pin on an instance $inst_name, from $reference"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "$inst_name/$pin has no net"
  }
  puts "metal_eco: $reference is net [$net getName]"
  return [$net getName]
}

# Read the map
# Pin references are resolved before anything moves, so that they name the
# nets of the routed layout. The map is written back with net names for the
# slack report.
set gates {}
set sinks {}
set places {}
set states {}
set resolved {}
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {$fields eq ""} {
    continue
  }
  switch -- [lindex $fields 0] {
    gate {
      set pins {}
      foreach pair [lrange $fields 4 end] {
        lassign [split $pair =] pin net
        dict set pins $pin [resolve_net $net]
      }
      lappend gates [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] $pins]
      lappend resolved [join [concat [lrange $fields 0 3] [lmap {pin net} $pins {string cat $pin = $net}]]]
    }
    sink {
      lappend sinks [lrange $fields 1 3]
      lappend resolved [join $fields]
    }
    place {
      dict set places [lindex $fields 1] [lindex $fields 2]
      lappend resolved [join $fields]
    }
    state {
      dict set states [lindex $fields 1] [lindex $fields 2]
    }
    default {
      fail "can't read the map line: $line"
    }
  }
}
close $file

# Collect the free spares of each cluster
# A spare whose output already drives a net serves an earlier change.
set clusters {}
set role_master {}
set busy 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_(.*)$} [$inst getName] -> cluster role]} {
    continue
  }
  set free 1
  if {![string match tie_* $role]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {!$free} {
    incr busy
    continue
  }
  dict lappend clusters $cluster $role
  dict set spare_inst $cluster $role $inst
  dict set role_master [regsub {_[0-9]+$} $role ""] [$inst getMaster]
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
dict for {cluster roles} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach role $roles {
    lassign [center [dict get $spare_inst $cluster $role]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set cluster_center $cluster [list [expr {$sum_x / [llength $roles]}] [expr {$sum_y / [llength $roles]}]]
}
puts "metal_eco: [dict size $clusters] spare clusters, $busy spares in use, [llength $gates] gates and [llength $sinks] moved pins in the map"

# Find the pins that move
proc net_center {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    fail "net [$net getName] has no placed pin"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set sink_pins {}
foreach sink $sinks {
  lassign $sink inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    fail "no pin $pin on an instance $inst_name"
  }
  dict lappend sink_pins $net_name [$inst findITerm $pin]
}

# Check the new nets
# A new net takes the name eco_NAME and must not exist yet, or the spare
# would join a net of the layout.
foreach gate $gates {
  dict for {pin net_name} [lindex $gate 3] {
    if {[string index $net_name 0] eq "@" && [$block findNet eco_[string range $net_name 1 end]] ne "NULL"} {
      fail "the layout already has a net eco_[string range $net_name 1 end]"
    }
  }
}

# Choose a cluster for each group
# A group's anchors are the centres of the layout nets that feed it and the
# pins that its new nets take over. Each cluster serves one group.
set groups {}
set group_roles {}
set group_high {}
set anchors {}
foreach gate $gates {
  lassign $gate group role name pins
  if {![dict exists $role_master $role]} {
    fail "no free spare of role $role"
  }
  dict lappend group_roles $group $role
  if {$group ni $groups} {
    lappend groups $group
  }
  dict for {pin net} $pins {
    set mterm [[dict get $role_master $role] findMTerm $pin]
    if {$mterm eq "NULL"} {
      fail "[[dict get $role_master $role] getName] has no pin $pin"
    }
    if {$net eq "tie_high"} {
      dict set group_high $group 1
    } elseif {[string index $net 0] eq "@"} {
      if {[dict exists $sink_pins $net]} {
        foreach iterm [dict get $sink_pins $net] {
          lassign [$iterm getAvgXY] found x y
          dict lappend anchors $group [list $x $y]
        }
      }
    } elseif {[$mterm getIoType] ne "OUTPUT"} {
      dict lappend anchors $group [net_center [layout_net $net]]
    }
  }
}
proc cluster_holds {cluster group} {
  global clusters group_roles group_high
  set roles [dict get $clusters $cluster]
  set enough [expr {"tie_lo" in $roles && ("tie_hi" in $roles || ![dict exists $group_high $group])}]
  foreach role [lsort -unique [dict get $group_roles $group]] {
    set need [llength [lsearch -all [dict get $group_roles $group] $role]]
    set have [llength [lsearch -all -glob $roles ${role}_*]]
    if {$have < $need} {
      set enough 0
    }
  }
  return $enough
}
set taken {}
foreach group $groups {
  if {![dict exists $anchors $group]} {
    fail "group $group joins no net or pin of the layout"
  }
  set points [dict get $anchors $group]
  set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  set best_distance 1e30
  if {[dict exists $places $group]} {
    set best [dict get $places $group]
    if {![dict exists $clusters $best] || $best in $taken || ![cluster_holds $best $group]} {
      fail "cluster $best does not hold the cells of group $group free"
    }
    lassign [dict get $cluster_center $best] x y
    set best_distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  }
  dict for {cluster roles} $clusters {
    if {$best ne "" && [dict exists $places $group]} {
      break
    }
    if {$cluster in $taken || ![cluster_holds $cluster $group]} {
      continue
    }
    lassign [dict get $cluster_center $cluster] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free cluster holds the cells of group $group"
  }
  lappend taken $best
  dict set group_cluster $group $best
  puts [format "metal_eco: group %s takes %s, %.2f um from its anchors at (%.2f, %.2f)" $group $best \
    [expr {$best_distance / $dbu}] [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]]
}

# Measure the wire of a list of nets, in database units
proc wire_length {nets} {
  set length 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return $length
}
set layout_before [wire_length [$block getNets]]

# Rewire in metal
# Every net whose pins change loses its wires and is routed again. The new
# nets have none yet.
global_route -start_incremental
set changed {}
set new_nets {}
proc eco_net {cluster net_name} {
  global block new_nets changed spare_inst
  if {$net_name eq "tie_high"} {
    [dict get $spare_inst $cluster tie_hi] setDoNotTouch 0
    set tie [[dict get $spare_inst $cluster tie_hi] findITerm H]
    if {[$tie getNet] eq "NULL"} {
      set high [odb::dbNet_create $block ${cluster}_high]
      $tie connect $high
      lappend new_nets $high
    }
    return [$tie getNet]
  }
  if {[string index $net_name 0] eq "@"} {
    set name eco_[string range $net_name 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend new_nets $net
    }
    return $net
  }
  set net [layout_net $net_name]
  if {$net ni $changed} {
    lappend changed $net
  }
  return $net
}
# Trace a clock net back through the tree to its port
proc clock_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] ([$net getName])"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  fail "no clock port behind a spare flip-flop"
}

set used {}
foreach gate $gates {
  lassign $gate group role name pins
  set cluster [dict get $group_cluster $group]
  set inst ""
  foreach candidate [lsort [lsearch -all -inline -glob [dict get $clusters $cluster] ${role}_*]] {
    set spare [dict get $spare_inst $cluster $candidate]
    if {$spare ni $used} {
      set inst $spare
      break
    }
  }
  lappend used $inst
  $inst setDoNotTouch 0
  set tie_low [[[dict get $spare_inst $cluster tie_lo] findITerm L] getNet]
  $tie_low setDoNotTouch 0
  if {$tie_low ni $changed} {
    lappend changed $tie_low
  }
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set net [eco_net $cluster $net_name]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  puts [format "metal_eco: %s is %s (%s)" $name [$inst getName] [[$inst getMaster] getName]]
  if {[dict exists $states $name]} {
    lappend resolved "state $name [dict get $states $name] [$inst getName]"
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    puts "metal_eco: $name is clocked by [clock_source [[$inst findITerm CLK] getNet]]"
  }
}
foreach sink $sinks {
  lassign $sink inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ni $changed} {
    lappend changed $old
  }
  $iterm disconnect
  $iterm connect [eco_net "" $net_name]
  puts "metal_eco: $inst_name/$pin moves from [$old getName] to eco_[string range $net_name 1 end]"
}
# Write the map with the nets of the routed layout, for the slack report,
# and with the spare that holds each register, for the comparison
set file [open $results/5_eco.map w]
puts $file "# $::env(ECO_MAP) with the nets of the routed layout"
puts $file [join $resolved "\n"]
close $file

set cut_before [wire_length $changed]
foreach net $changed {
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: [llength $used] spares used, [llength $new_nets] new nets, [llength $changed] nets of the layout cut"
puts "metal_eco: nets of the layout cut: [lsort [lmap net $changed {$net getName}]]"
puts "metal_eco: new nets: [lsort [lmap net $new_nets {$net getName}]]"
set file [open $results/5_eco_nets.txt w]
puts $file [join [lsort [concat [lmap net $changed {$net getName}] [lmap net $new_nets {$net getName}]]] "\n"]
close $file
global_route -end_incremental

# Route the changed nets in detail
detailed_route -output_drc $results/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $results/5_eco_drc_check.rpt -verbose 0
set file [open $results/5_eco_drc_check.rpt]
set report [string trim [read $file]]
close $file
puts "metal_eco: [regexp -all -line {^violation type} $report] violations after detailed routing"
if {$report ne ""} {
  fail "violations remain, in $results/5_eco_drc_check.rpt"
}

# Report the wire added
# The rerouted nets should account for the whole change of the layout's
# wire, since every other wire is kept.
set routed_after [wire_length [concat $changed $new_nets]]
set layout_after [wire_length [$block getNets]]
puts [format "metal_eco: wire of the %d rerouted nets %.2f um before, %.2f um after, %.2f um added" \
  [expr {[llength $changed] + [llength $new_nets]}] [expr {double($cut_before) / $dbu}] \
  [expr {double($routed_after) / $dbu}] [expr {double($routed_after - $cut_before) / $dbu}]]
puts [format "metal_eco: wire of the layout %.2f um before, %.2f um after, %.2f um added" \
  [expr {double($layout_before) / $dbu}] [expr {double($layout_after) / $dbu}] \
  [expr {double($layout_after - $layout_before) / $dbu}]]

# Walk the scan chains of the level
# Each chain runs from its scan_in port through scan inputs, with buffers
# between flops, and the stage prints its length as the placement did.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master] && ![string match scan_out_buffer* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    fail "the scan chain branches at [$net getName]"
  }
  return [lindex $found 0]
}
foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
  lassign $bterm name bterm
  if {![regexp {^scan_in\[([0-9]+)\]$} $name -> chain]} {
    continue
  }
  set length 0
  set net [$bterm getNet]
  while {$net ne "NULL" && [set flop [chain_next $net]] ne ""} {
    incr length
    if {$length > 100000} {
      fail "scan chain $chain does not end"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$length > 0} {
    puts "scan chain $chain: $length flops"
  }
}

# Fill the rows
# Nothing moved, so the rows must still be full and the fill unchanged.
set before [llength [$block getInsts]]
filler_placement $fill_cells
if {[llength [$block getInsts]] != $before} {
  fail "filler placement added [expr {[llength [$block getInsts]] - $before}] cells"
}
check_placement -verbose
puts "metal_eco: rows full, [check_wiring] wiring faults"

write_stage 5_eco
