# Grant path slack through the ready terms

# A slot's pending flag reaches the grant only through its core's ready
# term, apart from the command port's reservation and the landing's own
# count, so the worst path from a core's flags to any other register is
# its grant path through the ready term. One corner a session.
set corner_names [list $::env(SLACK_CORNER)]
set clock_tree_built 1
source flow/corners.tcl
open_stage $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)

# Collect the endpoints
set ends {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {![string match {g_port*} $name] && ![string match {u_landing.*} $name]} {
    lappend ends $pin
  }
}
puts "grant: [llength $ends] register inputs outside the command ports and the landing"

# Report each core's worst path
set least ""
foreach core {0 1 2 3} {
  set flags {}
  for {set slot 0} {$slot < 8} {incr slot} {
    set cell [get_cells -quiet [format {u_landing.slot_pending\[%d\]*} [expr {$core * 8 + $slot}]]]
    if {[llength $cell] != 1} {
      error "grant: no single pending flag for core $core slot $slot"
    }
    lappend flags $cell
  }
  set path [lindex [find_timing_paths -from $flags -to $ends -path_delay max] 0]
  if {$path eq ""} {
    error "grant: no path from the pending flags of core $core"
  }
  set slack [sta::time_sta_ui [$path slack]]
  puts [format "grant: core %d setup %.1f ps at %s" $core $slack [get_full_name [$path pin]]]
  if {$least eq "" || $slack < $least} {
    set least $slack
  }
}
puts [format "grant: least setup slack through a ready term %.1f ps (%s)" $least $::env(SLACK_CORNER)]
