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
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -apply_ndr $htree_tree_ndr

# Hand the fifth tap to the tree builder
clock_tree_synthesis -clk_nets [list [$top_net getName]] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -apply_ndr $htree_tree_ndr

# Hand ring_clk to the tree builder
# Its tree takes no non-default rule, as in release 1.1, so that the ring's
# register arrivals, which the ring's port budgets count from, stay put.
clock_tree_synthesis -clk_nets [list [[[$block findBTerm ring_clk] getNet] getName]] -buf_list $cts_buffers \
  -root_buf $cts_root_buffer -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -apply_ndr none
set count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr count
  }
}
puts "htree: $count tree buffers below the taps"

# Give the clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "htree: no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Read the slices' register latency at both corners
# The slice's hand-off writes the mean clock latency of its registers beside
# each timing view. The target at a corner is the mean arrival at the four
# slice clock pins' drivers, the taps or their delay buffers, plus that
# latency.
set slice_master [[[lindex $slice_pins 0] getInst] getMaster]
set latency {}
foreach {corner variable} {slow MACRO_LIBS fast FAST_MACRO_LIBS} {
  foreach file $::env($variable) {
    if {[string match [$slice_master getName]_* [file tail $file]]} {
      set clock_file [file rootname $file].clock
      if {![file isfile $clock_file]} {
        error "htree: no clock latency file $clock_file beside the $corner view"
      }
      set handle [open $clock_file]
      if {![regexp {clock_mean_ps (-?[0-9.]+)} [read $handle] -> value]} {
        error "htree: no clock_mean_ps in $clock_file"
      }
      close $handle
      dict set latency $corner $value
    }
  }
  if {![dict exists $latency $corner]} {
    error "htree: no $corner view of [$slice_master getName] among $variable"
  }
}

# Time the tree
set ::clock_tree_built 1
estimate_parasitics -placement
set tap_pins {}
foreach tap $taps {
  lappend tap_pins [$tap getName]/Y
}
proc slice_feeds {} {
  global slice_pins
  set pins {}
  foreach iterm $slice_pins {
    set driver [[$iterm getNet] getFirstOutput]
    lappend pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
  }
  return $pins
}
proc slice_target {corner} {
  global latency
  set sum 0.0
  set pins [slice_feeds]
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins] + [dict get $latency $corner]}
}

# Give the offset of the top's registers at both corners
# Each offset adds htree_estimate_bias, by which the flat, extracted offset
# differed from this placement estimate on an earlier run.
proc offsets {} {
  global htree_estimate_bias
  set result {}
  foreach corner {slow fast} {
    set offset [expr {[mean_clock_arrival clk $corner] - [slice_target $corner] + [dict get $htree_estimate_bias $corner]}]
    dict set result $corner $offset
  }
  return $result
}
proc worst {offsets} {
  global htree_offset_aim
  tcl::mathfunc::max {*}[lmap corner {slow fast} {
    expr {abs([dict get $offsets $corner] - [dict get $htree_offset_aim $corner])}
  }]
}
proc offset_text {offsets} {
  format "%+.1f ps slow, %+.1f ps fast" [dict get $offsets slow] [dict get $offsets fast]
}

# Feed the top's tree from the root output
# The fifth tap only served the tree builder as a driver. Taking it out
# starts the top's tree one buffer stage ahead of the slice taps, so that the
# tree below, which is deeper than the slices' own, can be balanced from
# either side. The tree's root buffer joins the H, and the H is routed to it.
set before [offsets]
unset_dont_touch [get_nets [$h_net getName]]
set tree_roots {}
foreach iterm [$top_net getITerms] {
  if {[$iterm getInst] ne $top_tap} {
    lappend tree_roots [$iterm getInst]
  }
}
if {[llength $tree_roots] != 1} {
  error "htree: the top's tree has [llength $tree_roots] roots below the fifth tap"
}
set tree_root [lindex $tree_roots 0]
puts [format "htree: slice registers aimed at %.1f ps slow, %.1f ps fast" [slice_target slow] [slice_target fast]]
puts "htree: top registers less slice registers, with the fifth tap [offset_text $before]"
[$tree_root findITerm A] disconnect
[$tree_root findITerm A] connect $h_net
unset_dont_touch [get_cells [$top_tap getName]]
odb::dbInst_destroy $top_tap
odb::dbNet_destroy $top_net
estimate_parasitics -placement
set after [offsets]
puts "htree: top registers less slice registers, from the root output [offset_text $after]"

# Swap cells of one size for another or for another threshold flavour
proc swap_cells {instances name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "htree: no cell $name"
  }
  foreach inst $instances {
    $inst swapMaster $master
  }
}

# Trim with the slice taps' cell, the tree root's cell, the flavour of the
# tree's upper levels and a delay buffer after each tap, together
# A weaker tap clocks the slices later, by about twice as much at SS as at
# FF, and RVT buffers on the upper levels delay the top nearly three times
# as much at SS as at FF, which brings the two corners' offsets closer. The
# flavour goes to the first level's buffers first, by name, then to the
# second level's, as far as htree_trim_levels reaches. A delay
# buffer between each tap and its slice takes up a change of a whole
# buffer stage in the slice's own tree, which the taps alone cannot. The
# four taps, and the four delay buffers, always share one cell, so that they
# stay together. Each knob is first tried alone from the starting point,
# every combination is then predicted as the sum of the four shifts, and the
# five best predictions are timed. The best of those stays, unless the
# start is better.
set first_level {}
set level_nets [list [[$tree_root findITerm Y] getNet]]
for {set level 1} {$level <= $htree_trim_levels} {incr level} {
  set entries {}
  set next_nets {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $tree_root && [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend entries [list [$inst getName] $inst [[$inst getMaster] getName]]
        lappend next_nets [[$inst findITerm Y] getNet]
      }
    }
  }
  lappend first_level {*}[lsort -index 0 $entries]
  set level_nets $next_nets
}
proc flavour_first {count} {
  global first_level htree_trim_flavour
  foreach entry $first_level {
    lassign $entry label inst name
    if {[incr count -1] >= 0} {
      regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$htree_trim_flavour name
    }
    swap_cells [list $inst] $name
  }
}
proc delay_slices {name} {
  global slice_pins taps dbu
  set buffers {}
  foreach iterm $slice_pins tap $taps {
    set slice [[$iterm getInst] getName]
    lassign [$tap getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.08}]]
    lappend buffers [insert_buffer -buffer_cell $name -load_pins [get_pins $slice/[[$iterm getMTerm] getName]] \
      -location $location -buffer_name htree_slice_delay -net_name htree_slice_delay]
  }
  return $buffers
}
proc trim {tap root count delay} {
  global taps tree_root
  swap_cells $taps $tap
  swap_cells [list $tree_root] $root
  flavour_first $count
  if {$delay eq "none"} {
    estimate_parasitics -placement
    return [offsets]
  }
  begin_trial
  delay_slices $delay
  estimate_parasitics -placement
  set result [offsets]
  end_trial -undo
  return $result
}
proc shift {offsets base} {
  dict create slow [expr {[dict get $offsets slow] - [dict get $base slow]}] \
    fast [expr {[dict get $offsets fast] - [dict get $base fast]}]
}
foreach tap $taps {
  unset_dont_touch [get_cells [$tap getName]]
  unset_dont_touch [get_nets [[[$tap findITerm Y] getNet] getName]]
}
set start_tap [[[lindex $taps 0] getMaster] getName]
set start_root [[$tree_root getMaster] getName]
set base $after
set tap_shifts [dict create $start_tap {slow 0 fast 0}]
foreach name $htree_tap_trim_cells {
  set trial [trim $name $start_root 0 none]
  puts "htree: slice taps $name, [offset_text $trial]"
  dict set tap_shifts $name [shift $trial $base]
}
set root_shifts [dict create $start_root {slow 0 fast 0}]
foreach name $htree_trim_cells {
  set trial [trim $start_tap $name 0 none]
  puts "htree: tree root $name, [offset_text $trial]"
  dict set root_shifts $name [shift $trial $base]
}
set flavour_shifts [dict create 0 {slow 0 fast 0}]
for {set count 1} {$count <= [llength $first_level]} {incr count} {
  set trial [trim $start_tap $start_root $count none]
  puts "htree: $count of [llength $first_level] upper level buffers $htree_trim_flavour, [offset_text $trial]"
  dict set flavour_shifts $count [shift $trial $base]
}
set delay_shifts [dict create none {slow 0 fast 0}]
foreach name $htree_slice_delay_cells {
  set trial [trim $start_tap $start_root 0 $name]
  puts "htree: slice delay buffers $name, [offset_text $trial]"
  dict set delay_shifts $name [shift $trial $base]
}
set predictions {}
dict for {tap tap_shift} $tap_shifts {
  dict for {root root_shift} $root_shifts {
    dict for {count flavour_shift} $flavour_shifts {
      dict for {delay delay_shift} $delay_shifts {
        set predicted {}
        foreach corner {slow fast} {
          dict set predicted $corner [expr {[dict get $base $corner] + [dict get $tap_shift $corner]
            + [dict get $root_shift $corner] + [dict get $flavour_shift $corner] + [dict get $delay_shift $corner]}]
        }
        lappend predictions [list [worst $predicted] $tap $root $count $delay]
      }
    }
  }
}
set best $base
set best_trim [list $start_tap $start_root 0 none]
foreach prediction [lrange [lsort -real -index 0 $predictions] 0 4] {
  lassign $prediction predicted tap root count delay
  set trial [trim $tap $root $count $delay]
  puts [format "htree: predicted %.1f ps for taps %s, root %s, %d upper level %s, slice delay %s: %s" $predicted \
    $tap $root $count $htree_trim_flavour $delay [offset_text $trial]]
  if {[worst $trial] < [worst $best]} {
    set best $trial
    set best_trim [list $tap $root $count $delay]
  }
}
lassign $best_trim best_tap best_root best_count best_delay
trim $best_tap $best_root $best_count none
set slice_delays {}
if {$best_delay ne "none"} {
  set slice_delays [delay_slices $best_delay]
}
estimate_parasitics -placement
foreach tap $taps {
  set_dont_touch [get_cells [$tap getName]]
}
puts "htree: slice taps $best_tap, tree root $best_root, $best_count of [llength $first_level] upper level buffers $htree_trim_flavour, slice delay $best_delay, [offset_text [offsets]]"

# Delay the top's tree where that brings it nearer
# Buffers go between the H and the tree's root, one at a time as a trial,
# while each brings the worst offset down.
set chain {}
set offsets_now [offsets]
while {1} {
  begin_trial
  set buffer [insert_buffer -buffer_cell $htree_delay_buffer -load_pins [get_pins [$tree_root getName]/A] \
    -location [list $root_x [expr {$root_y + 2.0}]] -buffer_name htree_delay -net_name htree_delay]
  estimate_parasitics -placement
  set trial [offsets]
  if {[worst $trial] >= [worst $offsets_now]} {
    end_trial -undo
    break
  }
  end_trial -keep
  lappend chain $buffer
  set offsets_now $trial
}
set_dont_touch [get_nets [$h_net getName]]
set_dont_touch [get_cells [$tree_root getName]]
puts "htree: [llength $chain] delay buffers, [offset_text $offsets_now]"

# Legalize the trimmed taps with the rest
# A wider tap cell grows from its origin, so a tap east of the spine can
# overlap the end cap at the slice's halo.
foreach tap $taps {
  $tap setPlacementStatus PLACED
}
detailed_placement
foreach tap $taps {
  $tap setPlacementStatus FIRM
}
foreach buffer [concat $chain $slice_delays] {
  set_dont_touch $buffer
}
foreach iterm $slice_pins tap $taps {
  set_dont_touch [get_nets [[[$tap findITerm Y] getNet] getName]]
  set_dont_touch [get_nets [[$iterm getNet] getName]]
}

# Report the taps at both corners
foreach corner {slow fast} {
  set arrivals {}
  foreach pin $tap_pins {
    lappend arrivals [pin_arrival $pin $corner]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "htree: %s taps %s ps, spread %.1f ps, top registers %.1f ps, slice registers %.1f ps" $corner \
    [join [lmap value $arrivals {format %.1f $value}] " "] $spread [mean_clock_arrival clk $corner] [slice_target $corner]]
}
