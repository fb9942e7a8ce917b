# Slack through the nets of a metal-only ECO

# One corner a session: setup at the slow corner, hold at the fast one. The
# nets are those that the map names, read from the copy that the ECO stage
# wrote with the nets of the routed layout in place of pin references, and
# new ones with their eco_ prefix. The tie nets carry constants and have no
# paths.
set corner_names [list $::env(SLACK_CORNER)]
set clock_tree_built 1
source flow/corners.tcl
open_stage $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set block [ord::get_db_block]
set kind [expr {$::env(SLACK_CORNER) eq "slow" ? "max" : "min"}]
set label [expr {$kind eq "max" ? "setup" : "hold"}]

# Collect the nets
set names {}
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] "\n"] {
  foreach field [lrange [regexp -all -inline {\S+} [lindex [split $line "#"] 0]] 1 end] {
    set net [lindex [split $field =] end]
    if {[string match pin:* $net]} {
      error "slack: $net is not resolved to a net of the layout"
    }
    if {[string index $net 0] eq "@"} {
      set net eco_[string range $net 1 end]
    } elseif {![string match *=* $field] || $net eq "tie_high"} {
      continue
    }
    if {$net ni $names} {
      lappend names $net
    }
  }
}
close $file

# Report the worst path through each net
puts [format "slack: %s worst %s %.1f ps" $::env(SLACK_CORNER) $label [sta::time_sta_ui [sta::worst_slack_scene [lindex [sta::scenes] 0] $kind]]]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    puts "slack: $name $label none"
    continue
  }
  set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $kind] 0]
  if {$path eq ""} {
    puts "slack: $name $label unconstrained"
    continue
  }
  puts [format "slack: %s %s %.1f %s" $name $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
