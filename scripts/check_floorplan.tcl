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
    max_width 190.0
    max_height 140.0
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

# Outline
# The parent's region bounds the die's width and height where the level
# has such a limit.
if {[dict exists $target max_width]} {
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  report outline_width [expr {$width <= [dict get $target max_width]}] \
    [format "die %.3f um wide (at most %.1f)" $width [dict get $target max_width]]
  report outline_height [expr {$height <= [dict get $target max_height]}] \
    [format "die %.3f um tall (at most %.1f)" $height [dict get $target max_height]]
}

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
  # A row from the west core edge: the first at the edge, each next one
  # macro_gap east of the one before, at the same height, with no cell in
  # the channel between them.
  set gap [expr {round($macro_gap * $dbu)}]
  set expected_x [$core xMin]
  set row_y ""
  set channel_cells {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    if {$row_y eq ""} {
      set row_y [$box yMin]
    } else {
      foreach cell [$block getInsts] {
        if {[[$cell getMaster] getType] ne "CORE"} continue
        set area [$cell getBBox]
        if {[$area xMax] > $expected_x - $gap && [$area xMin] < $expected_x && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
          lappend channel_cells [$cell getName]
        }
      }
    }
    if {[$inst getOrient] ne [dict get $target macro_orientation] || [$box xMin] != $expected_x || [$box yMin] != $row_y} {
      lappend wrong "[$inst getName] ([$inst getOrient] at [expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
    }
    set expected_x [expr {[$box xMax] + $gap}]
  }
  if {[llength $channel_cells]} {
    lappend wrong "[llength $channel_cells] cells in a channel between memories: [lrange $channel_cells 0 3]"
  }
  report memories [expr {[llength $macros] > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "misplaced: $wrong" : "[llength $macros] in a row from the west core edge, $macro_gap um apart with no cell between, [dict get $target macro_orientation], pins facing east"}]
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

# Scan chains, traced through buffers and inverters from scan_in to scan_out
# Timing repair on the routed layout puts inverter pairs into some chains.
proc next_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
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
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]
      && ![string match spare_c* [$inst getName]]} {
    incr loose
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
report chains [expr {![llength $broken] && !$loose && $longest < [dict get $target max_chain]}] \
  "[llength $lengths] chains of $lengths flops (limit [dict get $target max_chain]), $loose scan flops off every chain besides the spares[expr {[llength $broken] ? ", $broken" : ""}]"

# Spare cells
# Clusters go by the number in their names. A full cluster holds the whole
# mix within 1.5 um of its centre. The cells that a unit's clusters take
# beyond the mix are checked with the units below.
set mix [dict create]
foreach {role master count} $spare_mix {
  dict set mix $role [list $master $count]
}
dict set mix tie_lo [list $spare_tie_low 1]
dict set mix tie_hi [list $spare_tie_high 1]
set mix_size [::tcl::mathop::+ {*}[lmap {role entry} $mix {lindex $entry 1}]]
set unit_mix [expr {[info exists spare_unit_mix] ? $spare_unit_mix : {}}]
set extra_masters [dict create]
foreach {unit entries} $unit_mix {
  foreach {role master count} $entries {
    dict set extra_masters $role $master
  }
}
set clusters {}
set stray {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[regexp {^spare_c([0-9]+)_([a-z0-9_]+?)(_[0-9]+)?$} [$inst getName] -> number role]} {
    dict lappend clusters $number $inst
  } else {
    lappend stray [$inst getName]
  }
}
set full {}
set partial {}
set spare_area 0.0
set spare_cells 0
set cluster_centres {}
set extra_counts {}
set extra_cells 0
dict for {number insts} $clusters {
  set counts {}
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach inst $insts {
    regexp {^spare_c[0-9]+_([a-z0-9_]+?)(_[0-9]+)?$} [$inst getName] -> role
    if {[dict exists $mix $role] && [[$inst getMaster] getName] eq [lindex [dict get $mix $role] 0]} {
      dict incr counts $role
    } elseif {[dict exists $extra_masters $role] && [[$inst getMaster] getName] eq [dict get $extra_masters $role]} {
      dict incr extra_counts "$number $role"
      incr extra_cells
    } else {
      lappend stray [$inst getName]
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
  }
  dict set cluster_centres $number [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set whole 1
  dict for {role entry} $mix {
    if {![dict exists $counts $role] || [dict get $counts $role] < [lindex $entry 1]} {
      set whole 0
    }
  }
  if {$whole && $x1 - $x0 <= 3 * $dbu && $y1 - $y0 <= 3 * $dbu} {
    dict set full $number [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  } else {
    lappend partial $number
  }
}
set synth_cells 0
set file [open $::env(SYNTH_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name] && [string match *_ASAP7_75t_* $name]} {
    incr synth_cells
  }
}
close $file
set share [expr {$synth_cells ? 100.0 * $spare_cells / $synth_cells : 0}]
report spare_count [expr {[dict size $full] > 0 && ![llength $partial] && ![llength $stray] && $share >= 1.0 && $share <= 3.0}] \
  [format "%d full clusters of %d cells%s, %d spare cells of %.2f um2, %.2f%% of the %d synthesized cells (planned 1 to 3%%)%s%s" \
  [dict size $full] $mix_size [expr {$extra_cells ? ", $extra_cells cells beyond the mix" : ""}] $spare_cells $spare_area $share $synth_cells \
  [expr {[llength $partial] ? ", clusters not whole or spread: [lrange $partial 0 5]" : ""}] \
  [expr {[llength $stray] ? ", cells outside the mix: [lrange $stray 0 5]" : ""}]]

# Extra cells of the units
# A unit's clusters are the ones nearest the centre of its cells, as many as
# spare_unit_clusters gives it. Each must hold the unit's extra cells, each
# extra flip-flop must be clocked from the port that spare_role_clocks
# names for its role, through buffers at most, and no other cluster may
# hold them.
proc clock_port {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
if {[dict size $unit_mix]} {
  set role_clocks [expr {[info exists spare_role_clocks] ? $spare_role_clocks : {}}]
  set lacking {}
  set text {}
  set owned {}
  foreach {unit entries} $unit_mix {
    set cells_x 0.0
    set cells_y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || ![regexp [dict get $spare_units $unit] [string map {\\ {}} [$inst getName]]]} continue
      set box [$inst getBBox]
      set cells_x [expr {$cells_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set cells_y [expr {$cells_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {!$count} {
      lappend lacking "$unit has no cells"
      continue
    }
    set wanted [expr {[info exists spare_unit_clusters] && [dict exists $spare_unit_clusters $unit] ? [dict get $spare_unit_clusters $unit] : 1}]
    set ranked [lsort -real -index 1 [lmap {number centre} $cluster_centres {
      lassign $centre x y
      list $number [expr {abs($x - $cells_x / $count) + abs($y - $cells_y / $count)}]
    }]]
    set numbers [lsort [lmap entry [lrange $ranked 0 [expr {$wanted - 1}]] {lindex $entry 0}]]
    foreach number $numbers {
      dict lappend owned $number $unit
      foreach {role master role_count} $entries {
        set found [expr {[dict exists $extra_counts "$number $role"] ? [dict get $extra_counts "$number $role"] : 0}]
        if {$found < $role_count} {
          lappend lacking "cluster $number of the $unit holds $found of $role_count $role"
        }
        if {[dict exists $role_clocks $role]} {
          for {set index 1} {$index <= $role_count} {incr index} {
            set inst [$block findInst spare_c${number}_${role}_$index]
            if {$inst eq "NULL"} continue
            set pin [$inst findITerm CLK]
            set port [expr {$pin eq "NULL" || [$pin getNet] eq "NULL" ? "" : [clock_port [$pin getNet]]}]
            if {$port ne [dict get $role_clocks $role]} {
              lappend lacking "[$inst getName] clocked from [expr {$port eq "" ? "no port" : $port}], not [dict get $role_clocks $role]"
            }
          }
        }
      }
    }
    lappend text "$unit in clusters [join $numbers { and }] with [join [lmap {role master role_count} $entries {
      format "%d %s%s" $role_count $role [expr {[dict exists $role_clocks $role] ? " on [dict get $role_clocks $role]" : ""}]
    }] {, }] each"
  }
  dict for {key found} $extra_counts {
    lassign $key number role
    set allowed 0
    if {[dict exists $owned $number]} {
      foreach unit [dict get $owned $number] {
        foreach {entry_role master role_count} [dict get $unit_mix $unit] {
          if {$entry_role eq $role && $found <= $role_count} {
            set allowed 1
          }
        }
      }
    }
    if {!$allowed} {
      lappend lacking "cluster $number holds $found $role outside its units' share"
    }
  }
  report spare_units [expr {![llength $lacking]}] \
    [expr {[llength $lacking] ? [join [lrange $lacking 0 5] {, }] : [join $text {, }]}]
}

# Channels and the H-tree's path
# The channels are the gaps between blocks that stand one above the other,
# out to the halos at their ends.
# The H-tree's root stands at the centre of the slice clock pins, its trunk
# runs up from the clock port and its bars join the pins of each row.
set channels {}
set block_boxes [lmap inst $macros {$inst getBBox}]
foreach a $block_boxes {
  foreach b $block_boxes {
    if {[$a yMax] <= [$b yMin] && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
      lappend channels [list [expr {max([$a xMin], [$b xMin]) - $halo}] [$a yMax] \
        [expr {min([$a xMax], [$b xMax]) + $halo}] [$b yMin]]
    }
  }
}
set htree {}
if {[info exists htree_script]} {
  set clock_net [[$block findBTerm clk] getNet]
  set pin_points {}
  foreach inst $macros {
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL"} {
      lappend pin_points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set clearance [expr {round($spare_htree_clearance * $dbu)}]
  set root_x [expr {[::tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 0}]] / [llength $pin_points]}]
  set root_y [expr {[::tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 1}]] / [llength $pin_points]}]
  set pin_ys [lsort -unique -integer [lmap point $pin_points {lindex $point 1}]]
  set high_y [expr {max($root_y + $dbu, [tcl::mathfunc::max {*}$pin_ys])}]
  lappend htree [list [expr {$root_x - $clearance}] [$die yMin] [expr {$root_x + $clearance}] [expr {$high_y + $clearance}]]
  foreach y $pin_ys {
    set row_xs {}
    foreach point $pin_points {
      if {[lindex $point 1] == $y} {
        lappend row_xs [lindex $point 0]
      }
    }
    lappend htree [list [expr {[tcl::mathfunc::min {*}$row_xs] - $clearance}] [expr {$y - $clearance}] \
      [expr {[tcl::mathfunc::max {*}$row_xs] + $clearance}] [expr {$y + $clearance}]]
  }
}
proc inside {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Distance from every cell to the nearest full cluster
set worst {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set region [expr {[inside $box $channels] ? "channel" : "core"}]
  set nearest 1e30
  dict for {number centre} $full {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {![dict exists $worst $region] || $nearest > [lindex [dict get $worst $region] 0]} {
    dict set worst $region [list $nearest [$inst getName]]
  }
}
set limits [dict create core $spare_distance channel $spare_channel_distance]
set ok [expr {[dict size $worst] > 0}]
set text {}
dict for {region entry} $worst {
  lassign $entry distance name
  set limit [dict get $limits $region]
  if {$limit eq "" || $distance / $dbu > $limit} {
    set ok 0
  }
  lappend text [format "%s cells %.2f um at %s (limit %s um)" [expr {$region eq "core" ? "other" : "channel"}] \
    [expr {$distance / $dbu}] $name [expr {$limit eq "" ? "none" : $limit}]]
}
report spare_distance $ok "largest distance to a full cluster: [join $text {, }]"

# Ties and clocks of the spares
# Every input but a clock pin hangs on its own cluster's tie cell, and the
# flip-flop's clock pin on a driven net.
set loose {}
set inputs 0
dict for {number insts} $clusters {
  foreach inst $insts {
    if {[string match *_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      incr inputs
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {[$mterm getName] eq "CLK"} {
        if {$driver eq "NULL" && ($net eq "NULL" || ![llength [$net getBTerms]])} {
          lappend loose "[$inst getName]/CLK"
        }
      } elseif {$driver eq "NULL" || ![string match spare_c${number}_tie_* [[$driver getInst] getName]]} {
        lappend loose "[$inst getName]/[$mterm getName]"
      }
    }
  }
}
report spare_ties [expr {$inputs > 0 && ![llength $loose]}] \
  [expr {[llength $loose] ? "off their cluster's tie: [lrange $loose 0 5]" : "$inputs spare inputs on their cluster's ties, every spare flip-flop clocked"}]

# Spares clear of keep-outs, channels and the H-tree's path
set keepouts [lmap blockage [$block getBlockages] {
  set area [$blockage getBBox]
  list [$area xMin] [$area yMin] [$area xMax] [$area yMax]
}]
foreach box $block_boxes {
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set misplaced {}
dict for {number insts} $clusters {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach {what boxes} [list keep-out $keepouts channel $channels "H-tree path" $htree] {
      if {[inside $box $boxes]} {
        lappend misplaced "[$inst getName] in a $what"
      }
    }
  }
}
report spare_places [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {, }] : "no spare in a keep-out, a channel ([llength $channels]) or the H-tree's path ([llength $htree] boxes)"}]

if {$misses} {
  puts "check: $misses of the floorplan and scan targets missed"
  exit 1
}
puts "check: every floorplan and scan target held"
