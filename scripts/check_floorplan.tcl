# Floorplan and scan check

# Run in openroad with LEVEL, DEF, SYNTH_NETLIST, PLATFORM_DIR and MACRO_LEFS
# set. Exits 1 on the first report that shows a miss, after all checks ran.
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl

# Targets of each level
set targets {
  mxu_slice {
    utilization 0.54
    pin_edges {* right}
    macro_orientation MY
    partitions {}
    top_layer M5
    top_supply_layer M5
    chains {0 1 2 3}
    max_chain 600
  }
  mxu_top {
    utilization {}
    pin_edges {{l2_st_* ring_out_* scan_out*} top * bottom}
    macro_orientation {}
    partitions {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
    max_channel 12.0
    top_layer M7
    top_supply_layer M9
    chains {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}
    max_chain 600
  }
}
set target [dict get $targets $level]
set misses 0

proc report {name ok text} {
  global misses
  if {$ok} {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr misses
  }
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "check: $level, [$block getName], die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# Utilization of the synthesized cells and memories
if {[dict get $target utilization] ne ""} {
  set file [open $::env(SYNTH_NETLIST)]
  set synth_area 0.0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name]} {
      set master [$db findMaster $name]
      if {$master ne "NULL"} {
        set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  close $file
  set utilization [expr {$synth_area / $core_area}]
  set goal [dict get $target utilization]
  report utilization [expr {abs($utilization - $goal) <= 0.005 && $core_utilization == $goal}] \
    [format "synthesized cells and memories fill %.1f%% of the core (target %.0f%%, setting %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $goal}] [expr {100 * $core_utilization}]]
}

# Placed utilization, for the record
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "check: placed cells, taps and memories fill %.1f%% of the core" [expr {100 * $placed_area / $core_area}]]

# Pin edges
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMax] >= [$die xMax]} {
    set edge right
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge left
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge top
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge bottom
  } else {
    set edge inside
  }
  set wanted ""
  foreach {patterns side} [dict get $target pin_edges] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern [$bterm getName]]} {
        set wanted $side
      }
    }
  }
  if {$edge ne $wanted} {
    dict lappend edges wrong "[$bterm getName] ($edge, not $wanted)"
  } else {
    dict incr edges $edge
  }
}
report pins [expr {![dict exists $edges wrong]}] \
  [expr {[dict exists $edges wrong] ? "off their edge: [lrange [dict get $edges wrong] 0 5]" : "by edge: [dict remove $edges wrong]"}]

# Memory orientation and edge
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
if {[dict get $target macro_orientation] ne ""} {
  set wrong {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ne [dict get $target macro_orientation] || [$box xMin] != [$core xMin]} {
      lappend wrong "[$inst getName] ([$inst getOrient] at x [expr {[$box xMin] / double($dbu)}])"
    }
  }
  report memories [expr {[llength $macros] > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "misplaced: $wrong" : "[llength $macros] at the west core edge, [dict get $target macro_orientation], pins facing the array"}]
}

# Macro halos
# Every macro needs a blockage over its halo, and no cell inside it
set halo [expr {round($macro_halo * $dbu)}]
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      set covered 0
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
report keepouts [expr {![llength $bare]}] \
  [expr {[llength $bare] ? "halo open at $bare" : "[format %.2f $macro_halo] um halo held clear around [llength $macros] macros"}]

# Partition orientations and channels
# The south and north copies of each column leave a plain channel between
# them, which must stay narrow.
if {[dict get $target partitions] ne ""} {
  set wrong {}
  set boxes {}
  dict for {name orientation} [dict get $target partitions] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      lappend wrong "$name [$inst getOrient], not $orientation"
    }
    dict set boxes $name [$inst getBBox]
  }
  set channels {}
  foreach {south north} {u_slice0 u_slice2 u_slice1 u_slice3} {
    if {[dict exists $boxes $south] && [dict exists $boxes $north]} {
      lappend channels [expr {([[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax]) / double($dbu)}]
    }
  }
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 1e9}]
  report partitions [expr {![llength $wrong] && $widest <= [dict get $target max_channel]}] \
    [expr {[llength $wrong] ? $wrong : "[dict size $boxes] copies as planned, channels [lmap c $channels {format %.2f $c}] um (limit [dict get $target max_channel])"}]
}

# Routing layers
set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer [dict get $target top_supply_layer]] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
set setting_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
report layers [expr {![llength $above] && $setting_level <= $top_level}] \
  [expr {[llength $above] ? "above the limit: [lrange [lsort -unique $above] 0 5]" : "signals up to $max_routing_layer (limit [dict get $target top_layer]), supplies up to [dict get $target top_supply_layer]"}]

# Scan chains, traced through buffers from scan_in to scan_out
proc next_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return {}
}
set on_chain {}
set lengths {}
set broken {}
foreach chain [dict get $target chains] {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    lassign [next_load $net] kind item
    if {$kind eq "flop"} {
      incr length
      dict set on_chain [$item getName] $chain
      set last [$item getName]
      set net [[$item findITerm QN] getNet]
    } else {
      break
    }
  }
  if {$kind ne "port" || $item ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain stops after $length flops"
  } elseif {[string match $scan_exclude $last]} {
    lappend broken "chain $chain ends on $last"
  }
  lappend lengths $length
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
report chains [expr {![llength $broken] && !$loose && $longest < [dict get $target max_chain]}] \
  "[llength $lengths] chains of $lengths flops (limit [dict get $target max_chain]), $loose scan flops off every chain[expr {[llength $broken] ? ", $broken" : ""}]"

if {$misses} {
  puts "check: $misses of the floorplan and scan targets missed"
  exit 1
}
puts "check: every floorplan and scan target held"
