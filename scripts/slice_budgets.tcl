# Slice port budgets on the flat top

# Link both levels as flat timing does
set design_only 1
source scripts/flat_timing.tcl
set check [dict get {slow max fast min} $corner]
puts "budget: slice ports against the budgets of mode func in $::env(SLICE_SDC)"

# Read the budgets of mode func
# Each budget is a variable of the SDC. Shift mode sets the latest times
# again from the scan budget, so only a numeric assignment is a func value.
set sdc $::env(SLICE_SDC)
if {![file isfile $sdc]} {
  puts "FAIL  budgets: no file $sdc"
  exit 1
}
set file [open $sdc]
set text [read $file]
close $file
set budget {}
foreach variable {input_max input_min output_max output_min} {
  if {[regexp -line "^\\s*set $variable (-?\[0-9.\]+)\\s*$" $text -> value]} {
    dict set budget $variable $value
  }
}
foreach kind {setup hold} {
  if {[regexp -line "^\\s*set_clock_uncertainty -$kind (\[0-9.\]+) \\\[get_clocks clk\\\]" $text -> value]} {
    dict set budget ${kind}_uncertainty $value
  }
}
if {[dict size $budget] != 6} {
  puts "FAIL  budgets: found only [dict keys $budget] in $sdc"
  exit 1
}
puts "budget: inputs -max [dict get $budget input_max] -min [dict get $budget input_min],\
  outputs -max [dict get $budget output_max] -min [dict get $budget output_min],\
  uncertainty [dict get $budget setup_uncertainty] setup [dict get $budget hold_uncertainty] hold (ps)"

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Check that a time was propagated
# An unreached or unconstrained pin has a time near plus or minus infinity.
proc timed {seconds} {
  expr {abs($seconds) < 1e-6}
}

# Find the mean clock arrival of each slice
# Each register's arrival is midway between its early and late arrival at
# the rising edge, as for the port budgets at sign-off. Memories are left
# out, because they are no sinks of the tree.
set period [get_property [get_clocks clk] period]
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} continue
  set slice [lindex [split [get_full_name $pin] /] 0]
  if {$slice ni $slices} continue
  set early [$pin arrival rise min]
  set late [$pin arrival rise max]
  if {![timed $early] || ![timed $late]} {
    miss "clock: no arrival at [get_full_name $pin]"
    continue
  }
  dict lappend registers $slice [expr {([ps $early] + [ps $late]) / 2}]
}
set mean {}
foreach slice $slices {
  if {![dict exists $registers $slice]} {
    puts "FAIL  clock: no registers of $slice on clk"
    exit 1
  }
  set arrivals [dict get $registers $slice]
  dict set mean $slice [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "budget: %s mean clock arrival %.1f ps over %d registers" $slice [dict get $mean $slice] [llength $arrivals]]
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc wire_loads {driver} {
  set loads {}
  set edges [[lindex [$driver vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend loads [$edge to_pin]
    }
  }
  $edges finish
  return $loads
}

# Measure one input pin
# The timer gives a hierarchical pin the times of its net's driver. The
# latest arrival is therefore taken at the loads inside the slice, and the
# earliest at the driver in the top, so that each figure holds the wire on
# its pessimistic side.
proc input_figure {slice pin} {
  global check mean
  set net [get_nets -quiet -of_objects $pin]
  set driver [expr {$net eq "" ? "" : [leaf_pins $net output]}]
  if {[llength $driver] != 1} {
    return ""
  }
  if {$check eq "max"} {
    set points {}
    foreach load [wire_loads $driver] {
      if {[string match $slice/* [get_full_name $load]]} {
        lappend points $load
      }
    }
  } else {
    set points $driver
  }
  set times {}
  foreach point $points {
    foreach edge {rise fall} {
      set time [$point arrival $edge $check]
      if {[timed $time]} {
        lappend times [ps $time]
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  expr {[tcl::mathfunc::$check {*}$times] - [dict get $mean $slice]}
}

# Measure one output pin
# The figure is the output delay that makes the slice's own check exactly as
# strict as the flat one. With the reference at the slice's mean clock
# arrival, the slice requires data at the port by
#   period + mean - setup uncertainty - set_output_delay -max
# and holds it until
#   mean + hold uncertainty - set_output_delay -min
# The flat run gives the required times at the pin from the top's capture
# flops, with the uncertainty and the credit for the shared clock path above
# the taps already applied, so
#   setup figure = period + mean - setup uncertainty - latest required time
#   hold figure = mean + hold uncertainty - earliest required time
# A setup figure is the time that the outside path needs before the next
# edge, and the budget (-max) must be at least that. A hold figure is the
# time before the edge at which the data may change (negative: it must stay
# that long after the edge), and the budget (-min) must be at most that. The
# setup requirement is read at the driver inside the slice and the hold
# requirement at the loads in the top, so that the wire again counts on its
# pessimistic side.
proc output_figure {slice pin} {
  global check mean period budget
  if {$check eq "max"} {
    set points $pin
  } else {
    set net [get_nets -quiet -of_objects $pin]
    set points [expr {$net eq "" ? "" : [leaf_pins $net input]}]
  }
  set times {}
  foreach point $points {
    foreach edge {rise fall} {
      set time [$point required $edge $check]
      if {[timed $time]} {
        lappend times [ps $time]
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  if {$check eq "max"} {
    expr {$period + [dict get $mean $slice] - [dict get $budget setup_uncertainty] - [tcl::mathfunc::min {*}$times]}
  } else {
    expr {[dict get $mean $slice] + [dict get $budget hold_uncertainty] - [tcl::mathfunc::max {*}$times]}
  }
}

# Compare every port group with its budget
set groups {
  op         input  {op_*}
  swap       input  {swap_*}
  drain      input  {drain_valid drain_bank drain_row}
  rst_n      input  {rst_n}
  drain_data output {drain_data*}
}
set table [open $out/${name}.pins.tsv w]
puts $table "slice\tpin\tfigure\tps"
foreach slice $slices {
  foreach {group direction patterns} $groups {
    set kind [dict get {input,max latest input,min earliest output,max setup output,min hold} $direction,$check]
    set label "$slice $group ${direction}s $kind"
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $slice/ $pattern}]]
    if {![llength $pins]} {
      miss "$label: no pins"
      continue
    }
    set worst ""
    set worst_pin ""
    set unmeasured {}
    foreach pin $pins {
      set port [string range [get_full_name $pin] [string length $slice/] end]
      set figure [${direction}_figure $slice $pin]
      if {$figure eq ""} {
        lappend unmeasured $port
        continue
      }
      puts $table [format "%s\t%s\t%s\t%.1f" $slice $port $kind $figure]
      if {$worst eq "" || ($check eq "max" ? $figure > $worst : $figure < $worst)} {
        set worst $figure
        set worst_pin $port
      }
    }
    if {[llength $unmeasured]} {
      miss "$label: [llength $unmeasured] of [llength $pins] pins not timed ([lrange $unmeasured 0 4])"
      continue
    }
    set limit [dict get $budget ${direction}_$check]
    set text [format "%.1f ps at %s, budget %s %s ps, %d %s" $worst $worst_pin \
      [expr {$check eq "max" ? "at most" : "at least"}] $limit [llength $pins] [expr {[llength $pins] == 1 ? "pin" : "pins"}]]
    puts [format "budget: %-38s %s" $label $text]
    if {$check eq "max" ? $worst > $limit : $worst < $limit} {
      miss "$label: $text"
    }
  }
}
close $table

puts "budget: figures by pin in $out/${name}.pins.tsv"
if {$misses} {
  puts "budget: $name: $misses misses"
  exit 1
}
puts "budget: $name: every port group within its budget"
