# Layout pictures by unit

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set image $::env(IMAGE)
set start [clock milliseconds]

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $::env(LEFS) {
  read_lef $file
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Groups of cells
# The GUI draws highlight group N in a fixed colour (0 green, 1 yellow,
# 2 cyan, 3 magenta, 4 red, 5 dark green, 6 dark magenta, 7 blue) and draws
# higher groups over lower ones. On the top, group 7 is kept for the H-tree.
# A pattern matches the instance name without its DEF escapes.
if {$level eq "mxu_top"} {
  set groups {
    0 "operand slots"           {^u_slots\.}
    1 "scheduler"               {^u_sched\.}
    2 "drain"                   {^u_drain\.}
    3 "configuration ring"      {^u_ring\.}
    4 "spine launch"            {^u_spine\.}
    5 "L2 load landing"         {^u_landing\.}
    6 "command ports, queues"   {^g_port\[}
  }
} else {
  set groups {}
  for {set column 0} {$column < 8} {incr column} {
    lappend groups $column "PE column $column" "^g_row\\\[\[01\]\\\]\\.g_column\\\[$column\\\]\\."
  }
}

# Sort the cells by name
# Cells without a unit in their name (buffers, repair cells, flattened
# gates) stay open for the vote below. Clock tree and H-tree cells, and the
# slice's own port registers, take no part in it.
set unit [dict create]
set open_cells {}
set port_registers {}
set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cell_count
  set name [string map {\\ {}} [$inst getName]]
  set found 0
  foreach {group label pattern} $groups {
    if {[regexp $pattern $name]} {
      dict set unit $inst $group
      set found 1
      break
    }
  }
  if {$found} continue
  if {[regexp {^(clkbuf_|htree_)} $name]} continue
  if {$level eq "mxu_slice" && [regexp {^[a-z_]+(\[\d+\])?\$_} $name]} {
    lappend port_registers $inst
    continue
  }
  lappend open_cells $inst
}
puts "picture: $cell_count cells, [dict size $unit] named by unit, [llength $port_registers] port registers,\
  [llength $open_cells] open"

# Give each open cell the unit of most of its neighbours
# Only signal nets of at most 16 pins vote, so that the scan enable, reset
# and clock trees do not pull cells across units. Each pass sees only the
# result of the passes before it, and a tie goes to the lower group.
set fanout_limit 16
for {set pass 1} {$pass <= 20 && [llength $open_cells] > 0} {incr pass} {
  set decided [dict create]
  set still_open {}
  foreach inst $open_cells {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $fanout_limit} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {$other ne $inst && [dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still_open $inst
      continue
    }
    set best ""
    foreach group [lsort -integer [dict keys $votes]] {
      if {$best eq "" || [dict get $votes $group] > [dict get $votes $best]} {
        set best $group
      }
    }
    dict set decided $inst $best
  }
  if {[dict size $decided] == 0} break
  set unit [dict merge $unit $decided]
  set open_cells $still_open
}
puts "picture: [dict size $unit] cells have a unit after $pass passes, [llength $open_cells] stay open"

# Count the cells of each group
# A group without cells means that an instance was renamed, and the picture
# would show a colour for nothing.
set counts [dict create]
dict for {inst group} $unit {
  dict incr counts $group
}
foreach {group label pattern} $groups {
  if {![dict exists $counts $group]} {
    error "picture: no cell matches $pattern ($label)"
  }
  puts [format "picture: group %d %-24s %6d cells" $group $label [dict get $counts $group]]
}

# Make a shape in memory for the picture
proc add_shape {layer x0 y0 x1 y1} {
  global block tech dbu
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Draw the H-tree as bands on a hidden layer
# Its wires are 32 nm wide, under one pixel, so each M6 and M7 segment of
# the trunk, the H and the tap nets gets a band 1.6 um wide, highlighted in
# group 7. Every band and swatch is made twice, because a highlight is half
# transparent and two copies give an opaque colour.
set bands {}
if {$level eq "mxu_top"} {
  set band 0.8
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {![regexp {^(clk|htree_.*_out)$} [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$path_shape cget -layer] getName] ni {M6 M7}} continue
        set x0 [expr {double([$shape xMin]) / $dbu}]
        set y0 [expr {double([$shape yMin]) / $dbu}]
        set x1 [expr {double([$shape xMax]) / $dbu}]
        set y1 [expr {double([$shape yMax]) / $dbu}]
        if {$x1 - $x0 > $y1 - $y0} {
          set middle [expr {($y0 + $y1) / 2}]
          set y0 [expr {$middle - $band}]
          set y1 [expr {$middle + $band}]
        } else {
          set middle [expr {($x0 + $x1) / 2}]
          set x0 [expr {$middle - $band}]
          set x1 [expr {$middle + $band}]
        }
        foreach copy {1 2} {
          add_shape V7 $x0 $y0 $x1 $y1
        }
        lappend bands [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      }
    }
  }
  if {[llength $bands] == 0} {
    error "picture: no M6 or M7 wires found on the H-tree nets"
  }

  # Leave the cells under the bands uncoloured
  # A highlight is half transparent, so the tree reads clearly only where
  # no unit colour lies beneath it.
  set covered 0
  dict for {inst group} $unit {
    set box [$inst getBBox]
    foreach rect $bands {
      lassign $rect x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict unset unit $inst
        incr covered
        break
      }
    }
  }
  puts "picture: [llength $bands] H-tree segments, $covered cells under them left uncoloured"
}

# Mark the port registers and the pins on the Pad layer
# Each pin gets a tick 1.5 um long outside the die edge at its own height,
# since the pin shapes themselves are under one pixel.
set pin_count 0
if {$level eq "mxu_slice"} {
  foreach inst $port_registers {
    set box [$inst getBBox]
    add_shape Pad [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box xMax] < [$die xMax] - $dbu / 2} {
      error "picture: pin [$bterm getName] is not on the east edge"
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_shape Pad [expr {$die_width + 0.3}] [expr {$y - 0.04}] [expr {$die_width + 1.8}] [expr {$y + 0.04}]
    incr pin_count
  }
  puts "picture: [llength $port_registers] port registers, $pin_count pins on the east edge"
}

# Mark the spare clusters
# Each cluster gets a white square frame on the Pad layer around its cells,
# and its number beside it.
set spare_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c([0-9]+)_} [$inst getName] -> number]} continue
  set box [$inst getBBox]
  if {[dict exists $spare_boxes $number]} {
    lassign [dict get $spare_boxes $number] x0 y0 x1 y1
    dict set spare_boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set spare_boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set frame [expr {$level eq "mxu_top" ? 0.5 : 0.2}]

# Find the clusters in use
# A spare drives a net only after a metal-only change. Such a cluster gets
# a second frame.
set used_clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c([0-9]+)_(.*)$} [$inst getName] -> number role] || $role eq "tie_lo"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $number ni $used_clusters} {
      lappend used_clusters $number
    }
  }
}
set frame_gap [expr {$level eq "mxu_top" ? 2.0 : 0.8}]
set spare_labels {}
dict for {number box} $spare_boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {double($x0) / $dbu - $frame_gap}]
  set y0 [expr {double($y0) / $dbu - $frame_gap}]
  set x1 [expr {double($x1) / $dbu + $frame_gap}]
  set y1 [expr {double($y1) / $dbu + $frame_gap}]
  foreach copy {1 2} {
    add_shape Pad $x0 $y0 $x1 [expr {$y0 + $frame}]
    add_shape Pad $x0 [expr {$y1 - $frame}] $x1 $y1
    add_shape Pad $x0 $y0 [expr {$x0 + $frame}] $y1
    add_shape Pad [expr {$x1 - $frame}] $y0 $x1 $y1
  }
  set text [scan $number %d]
  if {$number in $used_clusters} {
    set gap [expr {2 * $frame_gap}]
    foreach copy {1 2} {
      add_shape Pad [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y0 - $gap + $frame}]
      add_shape Pad [expr {$x0 - $gap}] [expr {$y1 + $gap - $frame}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]
      add_shape Pad [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x0 - $gap + $frame}] [expr {$y1 + $gap}]
      add_shape Pad [expr {$x1 + $gap - $frame}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]
    }
    set text "$text used"
    set x1 [expr {$x1 + $gap}]
  }
  lappend spare_labels [list [expr {$x1 + 0.5}] [expr {($y0 + $y1) / 2}] $text]
}
puts "picture: [dict size $spare_boxes] spare clusters framed, [llength $used_clusters] in use"

# Place the legend right of the die
set legend_x [expr {$die_width + ($level eq "mxu_top" ? 6.0 : 5.0)}]
set legend_step [expr {$level eq "mxu_top" ? 6.0 : 3.0}]
set swatch [expr {$level eq "mxu_top" ? 4.0 : 2.0}]
set legend {}
set row_y [expr {$die_height - 2 * $legend_step}]
proc legend_row {layer text} {
  global legend legend_x row_y legend_step swatch
  set y0 [expr {$row_y - $swatch / 2}]
  set y1 [expr {$row_y + $swatch / 2}]
  foreach copy {1 2} {
    add_shape $layer $legend_x $y0 [expr {$legend_x + $swatch}] $y1
  }
  legend_text [expr {$legend_x + $swatch * 1.5}] $text
}
proc legend_text {x text} {
  global legend row_y legend_step
  lappend legend [list $x $row_y $text]
  set row_y [expr {$row_y - $legend_step}]
}
legend_text $legend_x [format "die %.1f x %.1f um" $die_width $die_height]
set row_y [expr {$row_y - $legend_step / 2}]
legend_text $legend_x [expr {$level eq "mxu_top" ? "cells by unit" : "PE cells of both rows"}]
foreach {group label pattern} $groups {
  legend_row V$group $label
}
if {$level eq "mxu_top"} {
  legend_row V7 "H-tree (trunk, H, taps)"
  set row_y [expr {$row_y - $legend_step}]
  legend_text $legend_x "grey blocks: slice abstracts"
  legend_text $legend_x "mem: slice memory"
} else {
  legend_row Pad "port registers"
  set row_y [expr {$row_y - $legend_step}]
  legend_text $legend_x "ticks at the edge: $pin_count pins"
}
legend_text $legend_x "white frames: [dict size $spare_boxes] spare"
legend_text $legend_x "cell clusters, numbered"
if {[llength $used_clusters]} {
  legend_text $legend_x "double frames: clusters"
  legend_text $legend_x "used by the metal ECO"
}
legend_text $legend_x "grey outlines: cells"
legend_text $legend_x "without a unit"

# Label the slices and the memories
# On the top the memories are found through the slice abstract, as its
# blockages of exactly a memory's size.
set labels {}
set memory [[ord::get_db] findMaster fakeregfile_64x64]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$master eq $memory} {
    regexp {g_memory\\?\[(\d)\\?\]} [$inst getName] -> index
    lappend labels [list $centre_x $centre_y "memory $index" 12]
  } elseif {[$master isBlock]} {
    lappend labels [list $centre_x $centre_y [$inst getName] 14]
    set orient [$inst getOrient]
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "M1"} continue
      if {[$obstruction getDX] != [$memory getWidth] || [$obstruction getDY] != [$memory getHeight]} continue
      set x [expr {([$obstruction xMin] + [$obstruction xMax]) / 2.0}]
      set y [expr {([$obstruction yMin] + [$obstruction yMax]) / 2.0}]
      if {$orient in {MY R180}} {
        set x [expr {[$master getWidth] - $x}]
      }
      if {$orient in {MX R180}} {
        set y [expr {[$master getHeight] - $y}]
      }
      lappend labels [list [expr {([$box xMin] + $x) / $dbu}] [expr {([$box yMin] + $y) / $dbu}] mem 10]
    }
  }
}

# Draw the picture
proc draw_picture {} {
  global unit level image die_width die_height legend labels legend_x legend_step spare_labels
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M2" visible true
  gui::set_display_controls "Layers/M2" color #404040
  gui::set_display_controls "Layers/Pad" visible true
  gui::set_display_controls "Layers/Pad" color white
  if {$level eq "mxu_slice"} {
    foreach layer {M3 M4 M5} {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }

  dict for {inst group} $unit {
    gui::highlight_inst [$inst getName] $group
  }
  for {set group 0} {$group < 8} {incr group} {
    select -type Obstruction -filter Layer=V$group -highlight $group
  }
  gui::clear_selections

  foreach label $labels {
    lassign $label x y text size
    gui::add_label $x $y $text center white $size
  }
  foreach label $spare_labels {
    lassign $label x y text
    gui::add_label $x $y $text "left center" white [expr {$level eq "mxu_top" ? 9 : 8}]
  }
  set size [expr {$level eq "mxu_top" ? 14 : 13}]
  gui::add_label $legend_x [expr {$die_height - $legend_step}] $level "left center" white [expr {$size + 2}]
  foreach row $legend {
    lassign $row x y text
    gui::add_label $x $y $text "left center" white $size
  }

  if {$level eq "mxu_top"} {
    save_image -area [list -1 -1 [expr {$die_width + 68.0}] [expr {$die_height + 1}]] -resolution 0.22 $image
  } else {
    save_image -area [list -0.5 -0.5 [expr {$die_width + 35.0}] [expr {$die_height + 0.5}]] -resolution 0.11 $image
  }
}
file delete $image
gui::show draw_picture false
if {![file exists $image]} {
  error "picture: $image was not written"
}
puts [format "picture: wrote %s in %.1f s" $image [expr {([clock milliseconds] - $start) / 1000.0}]]
