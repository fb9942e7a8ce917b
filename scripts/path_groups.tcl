# Setup paths of the unit by cause

set design_only 1
source scripts/flat_timing.tcl
set limit [expr {[info exists ::env(GROUP_SLACK_PS)] ? $::env(GROUP_SLACK_PS) : 100}]
set count [expr {[info exists ::env(GROUP_PATHS)] ? $::env(GROUP_PATHS) : 20000}]
set groups {grant operand drain ports memory accumulate multiply scan other}
set titles {
  grant      "grant and bank select"
  operand    "operand broadcast"
  drain      "drain merge"
  ports      "top-to-slice ports"
  memory     "memory paths"
  accumulate "accumulate loop in the PEs"
  multiply   "multiply stage in the PEs"
  scan       "scan ports in mode func"
  other      "other paths"
}

# Sort a path into one group by its ends
# The first rule that matches decides, so a path to a scan port counts under
# scan whatever it passes, a path into a memory counts as a memory path
# wherever it starts, and a path between the levels that carries operands,
# drain data or the bank select counts under that traffic, not as a port.
proc path_group {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set names [list $start $end]
  set levels [lmap name $names {expr {[regexp {^u_slice[0-3]/} $name] ? "slice" : "top"}}]
  if {[regexp {^scan_(in|out)} $start] || [regexp {^scan_(in|out)} $end]} {
    return scan
  }
  if {[lsearch -regexp $names {u_memory|u_macro}] >= 0} {
    return memory
  }
  if {[lsearch -regexp $names {u_drain|drain_|l2_st_}] >= 0} {
    return drain
  }
  if {[lsearch -regexp $names {u_sched|op_bank|op_valid|op_mul|update_bank|update_mul|copy_bank|copy_mul}] >= 0} {
    return grant
  }
  if {[lsearch -regexp $names {op_a|op_b|u_spine|copy_a|copy_b}] >= 0 && ![string match *product* $end]} {
    return operand
  }
  if {[lindex $levels 0] ne [lindex $levels 1]} {
    return ports
  }
  if {[string match *product* $end]} {
    return multiply
  }
  if {[string match *bank_value* $end]} {
    return accumulate
  }
  return other
}

# Measure depth and wire share of one path
# Depth counts the cells between launch and capture. The wire share is the
# delay of the nets over the data path from the launching clock pin. The
# path is found again alone, because the points of paths far down a long
# list come back without pins, and a port's point has no pin either, so
# such points are passed over.
proc path_shape {path} {
  set cells 0
  set wire 0.0
  set previous ""
  set first ""
  set last 0.0
  set path [lindex [find_timing_paths -path_delay max -to [get_property $path endpoint] -group_path_count 1] 0]
  foreach point [get_property $path points] {
    if {[catch {get_property $point pin} pin]} continue
    set arrival [get_property $point arrival]
    if {[get_property $pin is_hierarchical]} continue
    if {$first eq ""} {
      set first $arrival
    }
    set direction [get_property $pin direction]
    if {$previous ne "" && $direction eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    if {$previous ne "" && $direction eq "output"} {
      incr cells
    }
    set previous $arrival
    set last $arrival
  }
  if {$first eq ""} {
    error "groups: no point of the path to [get_full_name [get_property $path endpoint]] has a pin"
  }
  set total [expr {$last - $first}]
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  list [expr {$cells - 1}] $share $total
}

# Collect the worst path to each endpoint within the limit
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
puts "groups: [llength $paths] endpoints with setup slack under $limit ps at $corner, mode $mode"
if {[llength $paths] >= $count} {
  puts "FAIL  groups: the search stopped at $count endpoints"
  exit 1
}
foreach group $groups {
  set failing($group) 0
  set within($group) 0
  set worst($group) {}
}
foreach path $paths {
  set group [path_group $path]
  set slack [get_property $path slack]
  incr within($group)
  if {$slack < 0} {
    incr failing($group)
  }
  regsub -all {u_slice[0-3]/} "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]" {u_slice*/} key
  if {[llength $worst($group)] < 3 && ![info exists seen($key)]} {
    set seen($key) 1
    lassign [path_shape $path] depth share total
    lappend worst($group) [list $slack $depth $share $total \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Print each group with its worst paths
# The same path in another slice is shown once.
set file [open $out/${name}_groups.tsv w]
puts $file "group\tfailing\twithin_${limit}ps\tslack_ps\tdepth\twire_pct\tdata_ps\tstart\tend"
foreach group $groups {
  puts [format "groups: %-28s %5d failing, %5d within %d ps" [dict get $titles $group] \
    $failing($group) $within($group) $limit]
  foreach entry $worst($group) {
    lassign $entry slack depth share total start end
    puts [format "groups:   slack %7.1f ps  depth %2d  wire %4.1f%%  data %6.1f ps  %s -> %s" \
      $slack $depth $share $total $start $end]
    puts $file [format "%s\t%d\t%d\t%.1f\t%d\t%.1f\t%.1f\t%s\t%s" $group $failing($group) $within($group) \
      $slack $depth $share $total $start $end]
  }
}
close $file
puts "groups: table in $out/${name}_groups.tsv"
