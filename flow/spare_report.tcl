# Spare cell report

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold the spares in place
# Later legalization then moves other cells around them.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> number]} {
    $inst setPlacementStatus FIRM
    dict lappend clusters [scan $number %d] $inst
  }
}

# Find each cluster's centre and clocks
# A cluster's unit is the one that spares.tcl seeded it for, if any.
set centres {}
set flop_counts {}
set flop_clocks {}
set spare_area 0.0
foreach number [lsort -integer [dict keys $clusters]] {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  set clocks {}
  set unit "no unit"
  if {[info exists spare_cluster_units] && [dict exists $spare_cluster_units $number]
      && [dict get $spare_cluster_units $number] ne ""} {
    set unit [dict get $spare_cluster_units $number]
  }
  foreach inst [dict get $clusters $number] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set clock [expr {[$clock_pin getNet] eq "NULL" ? "no clock" : [[$clock_pin getNet] getName]}]
      lappend clocks $clock
      dict incr flop_counts [list $unit $clock]
      if {$clock ni $flop_clocks} {
        lappend flop_clocks $clock
      }
    }
  }
  dict set centres $number [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
    [expr {($x1 - $x0) / 2.0}] [expr {($y1 - $y0) / 2.0}] [lsort $clocks]]
}

# Find the cells each cluster serves
# A cluster placed for free rows can be nearest to no cell.
set served {}
set farthest {}
set unit_counts {}
foreach number [dict keys $centres] {
  dict set served $number 0
  dict set farthest $number 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_c* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  dict for {number centre} $centres {
    lassign $centre centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $number
      set best_distance $distance
    }
  }
  dict incr served $best
  if {$best_distance > [dict get $farthest $best]} {
    dict set farthest $best $best_distance
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern} $spare_report_units {
    if {[regexp $pattern $name]} {
      dict for {number centre} $centres {
        lassign $centre centre_x centre_y
        if {abs($x - $centre_x) + abs($y - $centre_y) <= $spare_distance * $dbu} {
          dict incr unit_counts "$number $unit"
        }
      }
      break
    }
  }
}

# Write the report
set file [open $results/3_place_spares.rpt w]
puts $file "Spare cells of $design"
puts $file [format "clusters %d, spare cells %d, area %.2f um2" [dict size $clusters] \
  [::tcl::mathop::+ 0 {*}[lmap number [dict keys $clusters] {llength [dict get $clusters $number]}]] $spare_area]
puts $file [format "distance rule %.1f um%s" $spare_distance \
  [expr {$spare_channel_distance ne "" ? [format ", %.1f um in a channel" $spare_channel_distance] : ""}]]
foreach number [lsort -integer [dict keys $centres]] {
  lassign [dict get $centres $number] x y half_x half_y clocks
  puts $file ""
  puts $file [format "cluster %02d at (%.2f, %.2f) um, %.2f x %.2f um, serves %d cells, farthest %.2f um, %s on %s" \
    $number [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {2 * $half_x / $dbu}] [expr {2 * $half_y / $dbu}] \
    [dict get $served $number] [expr {double([dict get $farthest $number]) / $dbu}] \
    [expr {[llength $clocks] > 1 ? "flip-flops" : "flip-flop"}] [expr {[llength $clocks] ? [join $clocks {, }] : "none"}]]
  set units {}
  foreach {unit pattern} $spare_report_units {
    if {[dict exists $unit_counts "$number $unit"]} {
      lappend units [list $unit [dict get $unit_counts "$number $unit"]]
    }
  }
  set units [lrange [lsort -integer -decreasing -index 1 $units] 0 2]
  if {![llength $units]} {
    set units {{"no named unit" 0}}
  }
  puts $file "  units within [format %.1f $spare_distance] um: [join [lmap unit $units {format {%s (%d cells)} {*}$unit}] {, }]"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $number]] {
    set location [$inst getLocation]
    puts $file [format "  %-22s %-22s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
}

# Count the spare flip-flops by unit and clock
set flop_clocks [lsort $flop_clocks]
set flop_units [lsort -unique [lmap key [dict keys $flop_counts] {lindex $key 0}]]
set lines [list [format "%-20s %s %8s" unit [join [lmap clock $flop_clocks {format %8s $clock}] " "] total]]
foreach unit $flop_units {
  set counts [lmap clock $flop_clocks {
    expr {[dict exists $flop_counts [list $unit $clock]] ? [dict get $flop_counts [list $unit $clock]] : 0}
  }]
  lappend lines [format "%-20s %s %8d" $unit [join [lmap count $counts {format %8d $count}] " "] [::tcl::mathop::+ 0 {*}$counts]]
}
set totals [lmap clock $flop_clocks {
  ::tcl::mathop::+ 0 {*}[lmap {key count} $flop_counts {expr {[lindex $key 1] eq $clock ? $count : 0}}]
}]
lappend lines [format "%-20s %s %8d" total [join [lmap count $totals {format %8d $count}] " "] [::tcl::mathop::+ 0 {*}$totals]]
puts $file ""
puts $file "spare flip-flops by unit and clock"
foreach line $lines {
  puts $file "  $line"
  puts "spares: $line"
}
close $file
puts [format "spares: %d clusters, %.2f um2, report in %s" [dict size $clusters] $spare_area $results/3_place_spares.rpt]
