# Floorplan

source flow/platform.tcl
open_stage 1_synth.v
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core on whole sites and rows
# A block takes a fixed number of sites and rows, or is sized by its
# utilization and aspect. The top takes the largest core on whole sites and
# rows that its outline (die_size) holds inside the core margin; its
# partitions go to the core's corners (below).
if {[info exists die_size]} {
  lassign $die_size die_limit_width die_limit_height
  set core_width [expr {floor(($die_limit_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
  set core_height [expr {floor(($die_limit_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
} elseif {[info exists core_sites]} {
  set core_width [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {$core_aspect * $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Place the memories
# They stand in a row along the far (west) edge, the first at the core's
# edge and each next one macro_gap east of the one before, all in one
# orientation, against the core's north edge (macro_row_edge north) or at
# the middle of its height. Their origin sits on a 2.16 um grid in y, which
# puts the M4 pins on M4 tracks.
set memories [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  $inst getName
}]]
if {[llength $memories]} {
  set memory_master [[$block findInst [lindex $memories 0]] getMaster]
  set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
  set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
  if {[info exists macro_row_edge] && $macro_row_edge eq "north"} {
    set memory_y [expr {floor(($core_margin + $core_height - $memory_height) / 2.16 + 1e-6) * 2.16}]
  } else {
    set memory_y [expr {round(($core_margin + ($core_height - $memory_height) / 2) / 2.16) * 2.16}]
  }
  set memory_x $core_margin
  foreach name $memories {
    place_macro -macro_name $name -location [list $memory_x $memory_y] -orientation $macro_orientation
    puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $memory_x $memory_y $macro_orientation]
    set memory_x [expr {$memory_x + $memory_width + $macro_gap}]
  }
}

# Place the partitions
# The copies stand at the core's corners, each in its own orientation, so
# that every copy's pins face the spine. The spine takes the width that the
# two columns leave, and the south band, the channel and the north band
# share the height that the two rows leave equally. Corners lie on the
# 2.16 um grid, inside the core.
if {[llength $partition_places]} {
  set partition [[$block findInst [lindex $partition_places 0]] getMaster]
  set partition_width [expr {double([$partition getWidth]) / $dbu}]
  set partition_height [expr {double([$partition getHeight]) / $dbu}]
  set band_height [expr {($core_height - 2 * $partition_height) / 3}]
}
foreach {name corner orientation} $partition_places {
  lassign [split $corner _] row column
  set x [expr {$column eq "west" ? $core_margin : $core_margin + $core_width - $partition_width}]
  set y [expr {$row eq "south" ? $core_margin + $band_height
                               : $core_margin + $core_height - $band_height - $partition_height}]
  set x [expr {($column eq "west" ? ceil($x / 2.16 - 1e-6) : floor($x / 2.16 + 1e-6)) * 2.16}]
  set y [expr {($row eq "south" ? ceil($y / 2.16 - 1e-6) : floor($y / 2.16 + 1e-6)) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

# Keep cells out of the macro halos
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep the channels between the memories free for routing
# The first memories' pins face the next memory's back across the channel,
# and their wires turn there to pass it, so the channel holds no cell.
set memory_boxes [lmap name $memories {[$block findInst $name] getBBox}]
set channels {}
foreach box [lrange $memory_boxes 0 end-1] next [lrange $memory_boxes 1 end] {
  set halo [expr {round($macro_halo * $dbu)}]
  set channel [list [$box xMax] [expr {min([$box yMin], [$next yMin]) - $halo}] \
    [$next xMin] [expr {max([$box yMax], [$next yMax]) + $halo}]]
  odb::dbBlockage_create $block {*}$channel
  lappend channels $channel
  puts [format "floorplan: routing channel of %.3f um between memories" \
    [expr {double([$next xMin] - [$box xMax]) / $dbu}]]
}

# Place the pins
# The groups of an edge follow each other in order, bits in index order,
# centred on the edge and at most pin_pitch apart.
foreach edge {left right top bottom} {
  set pin_names {}
  foreach {group_edge group} $pin_groups {
    if {$group_edge ne $edge} continue
    set names {}
    foreach pattern $group {
      foreach port [get_ports -quiet $pattern] {
        lappend names [get_name $port]
      }
    }
    lappend pin_names {*}[lsort -dictionary -unique $names]
  }
  if {![llength $pin_names]} continue
  set upright [expr {$edge in {left right}}]
  set layer [expr {$upright ? $pin_layer_side : $pin_layer_end}]
  set track [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
  set length [expr {$upright ? $core_height : $core_width}]
  set pitch [expr {min($pin_pitch, floor(($length - 2.0) / [llength $pin_names] / $track) * $track)}]
  if {$pitch < 2 * $track} {
    error "floorplan: [llength $pin_names] pins do not fit the $edge edge"
  }
  set span [expr {$pitch * ([llength $pin_names] - 1)}]
  set along [expr {$core_margin + ($length + ($upright ? $span : -$span)) / 2}]
  foreach name $pin_names {
    switch $edge {
      left {set location [list 0 $along]}
      right {set location [list $die_width $along]}
      top {set location [list $along $die_height]}
      bottom {set location [list $along 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [expr {$upright ? {0.192 0.024} : {0.024 0.192}}] -force_to_die_boundary
    set along [expr {$upright ? $along - $pitch : $along + $pitch}]
  }
  puts "floorplan: [llength $pin_names] pins on the $edge edge, [format %.3f $pitch] um apart"
}

# Place the pins that sit beside a neighbour
# Each copies its neighbour's shape on the next track east. A slot that
# another pin covers stops the floorplan.
if {[info exists pin_slots]} {
  foreach {name neighbour} $pin_slots {
    set bterm [$block findBTerm $name]
    set twin [$block findBTerm $neighbour]
    if {$bterm eq "NULL" || $twin eq "NULL"} {
      error "floorplan: no port $name or $neighbour for a pin slot"
    }
    set twin_pin [lindex [$twin getBPins] 0]
    set box [lindex [$twin_pin getBoxes] 0]
    set layer [$box getTechLayer]
    set pitch [$layer getPitchX]
    set x1 [expr {[$box xMin] + $pitch}]
    set x2 [expr {[$box xMax] + $pitch}]
    foreach other [$block getBTerms] {
      foreach bpin [$other getBPins] {
        foreach other_box [$bpin getBoxes] {
          if {[$other_box getTechLayer] eq $layer && [$other_box xMax] > $x1 - $pitch / 2
              && [$other_box xMin] < $x2 + $pitch / 2 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            error "floorplan: the slot east of $neighbour is taken by [$other getName]"
          }
        }
      }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 [$box yMin] $x2 [$box yMax]
    $bpin setPlacementStatus [$twin_pin getPlacementStatus]
    puts [format "floorplan: pin %s on %s at x %.3f um, east of %s" $name [$layer getName] \
      [expr {double($x1 + $x2) / 2 / $dbu}] $neighbour]
  }
}

# Insert taps and end caps
# Rows stop at the macro halos.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Take the rows out of the channels between memories, with their taps
# The taps cut the rows at the halos, so every row piece that lies between
# two memories stands in a channel.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] == [$box yMin]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: $removed rows taken out of a channel between memories"
}

write_stage 2_1_floorplan
