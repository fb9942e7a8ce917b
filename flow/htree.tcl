# Core clock H-tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set trunk [$clock_port getNet]

# Find the slices by their clock pins
set slice_pins {}
foreach iterm [$trunk getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  }
}
if {[llength $slice_pins] != 4} {
  error "htree: [llength $slice_pins] blocks on clk, where the floorplan has four slices"
}

# Put the root at the centre of the slice clock pins
set sum_x 0.0
set sum_y 0.0
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set root_x [expr {$sum_x / 4 / $dbu}]
set root_y [expr {$sum_y / 4 / $dbu}]
set die [$block getDieArea]
puts [format "htree: die %.2f x %.2f um, root at (%.2f, %.2f)" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $root_x $root_y]

# Make a buffer on a new output net
proc htree_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

# Place the root buffer on the trunk
set root [htree_buffer htree_root $htree_root_buffer $root_x $root_y $trunk]
set h_net [[$root findITerm Y] getNet]

# Place a tap beside each slice clock pin
# Each tap stands in the spine, its edge htree_tap_gap from the slice, at
# the height of the pin.
set taps {}
set tap_width [expr {double([[[ord::get_db] findMaster $htree_tap_buffer] getWidth]) / $dbu}]
foreach iterm $slice_pins {
  set slice [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set side [expr {$x < $root_x ? 1 : -1}]
  set tap_x [expr {$x + $side * ($htree_tap_gap + $tap_width / 2)}]
  set tap [htree_buffer htree_tap_[$slice getName] $htree_tap_buffer $tap_x $y $h_net]
  $iterm disconnect
  $iterm connect [[$tap findITerm Y] getNet]
  lappend taps $tap
}

# Place the fifth tap for the top's own tree
# It stands just north of the root, and every other sink of clk moves to it.
set top_tap [htree_buffer htree_tap_top $htree_tap_buffer $root_x [expr {$root_y + 1.0}] $h_net]
set top_net [[$top_tap findITerm Y] getNet]
set moved 0
foreach iterm [$trunk getITerms] {
  if {[$iterm getInst] eq $root} continue
  $iterm disconnect
  $iterm connect $top_net
  incr moved
}
puts "htree: $moved sinks moved to the fifth tap"

# Legalize the buffers and hold them in place
detailed_placement
foreach inst [concat [list $root $top_tap] $taps] {
  $inst setPlacementStatus FIRM
  set location [$inst getLocation]
  puts [format "htree: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}

# Route the trunk and the H on the upper layers
set_net_routing -layers $htree_trunk_layers [get_nets [$trunk getName]]
set_net_routing -layers $htree_layers [get_nets [$h_net getName]]
set fixed_nets [list $trunk $h_net]
foreach tap $taps {
  lappend fixed_nets [[$tap findITerm Y] getNet]
}
foreach net $fixed_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [concat [list $root $top_tap] $taps] {
  set_dont_touch [get_cells [$inst getName]]
}

# Hand the clock gates to the tree builder
# Gated nets get a tree only if they are listed. Their trees are built first,
# so that the tree of the fifth tap sees their delay and clocks the gates
# early enough to balance gated against free registers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "htree: [llength $gated_nets] gated nets to the tree builder"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -apply_ndr none

# Hand the fifth tap and ring_clk to the tree builder
set tree_nets [list [$top_net getName] [[[$block findBTerm ring_clk] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -apply_ndr none
set count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr count
  }
}
puts "htree: $count tree buffers below the taps"

# Read the slices' internal clock latency from their slow view
# The view gives the earliest and latest tree path inside the block by input
# slew. Their mean at the tap's slew is the latency to match.
proc view_latency {file slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]*)"\)} $text -> index
  set index [split $index ,]
  set found {}
  foreach kind {min max} {
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"\)}
    regexp [string map [list KIND $kind] $pattern] $text -> values
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend found $value
  }
  return $found
}

# Give the clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "htree: no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Time the tree
set ::clock_tree_built 1
estimate_parasitics -placement
set slice_master [[[lindex $slice_pins 0] getInst] getMaster]
set view ""
foreach file $::env(MACRO_LIBS) {
  if {[string match [$slice_master getName]_* [file tail $file]]} {
    set view $file
  }
}
if {$view eq ""} {
  error "htree: no slow view of [$slice_master getName] among MACRO_LIBS"
}
set tap_pins {}
set tap_sum 0.0
foreach tap $taps {
  lappend tap_pins [$tap getName]/Y
  set tap_sum [expr {$tap_sum + [pin_arrival [$tap getName]/Y slow]}]
}
set tap_slew [get_property [get_pins [lindex $tap_pins 0]] slew_max]
lassign [view_latency $view $tap_slew] inside_min inside_max
set target [expr {$tap_sum / [llength $taps] + ($inside_min + $inside_max) / 2}]
puts [format "htree: slice tree inside %.1f to %.1f ps at %.1f ps slew, top registers aimed at %.1f ps" \
  $inside_min $inside_max $tap_slew $target]

# Delay the top's tree to the slices' registers
# Buffers go between the fifth tap and the tree, one at a time, while each
# brings the top's mean arrival nearer the target.
set chain {}
set mean [mean_clock_arrival clk slow]
while {1} {
  begin_trial
  set loads [get_pins -of_objects [get_nets [$top_net getName]] -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell $htree_delay_buffer -load_pins $loads -load_pins_on_diff_nets \
    -location [list $root_x [expr {$root_y + 2.0}]] -buffer_name htree_delay -net_name htree_delay]
  estimate_parasitics -placement
  set later [mean_clock_arrival clk slow]
  if {abs($later - $target) >= abs($mean - $target)} {
    end_trial -undo
    break
  }
  end_trial -keep
  lappend chain $buffer
  set mean $later
}
puts [format "htree: %d delay buffers, top registers at %.1f ps for %.1f ps" [llength $chain] $mean $target]
detailed_placement
foreach buffer $chain {
  set_dont_touch $buffer
}

# Report the taps at both corners
foreach corner {slow fast} {
  set arrivals {}
  foreach pin $tap_pins {
    lappend arrivals [pin_arrival $pin $corner]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "htree: %s taps %s ps, spread %.1f ps, top tap %.1f ps, top registers %.1f ps" $corner \
    [join [lmap value $arrivals {format %.1f $value}] " "] $spread [pin_arrival htree_tap_top/Y $corner] \
    [mean_clock_arrival clk $corner]]
}
