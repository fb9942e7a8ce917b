# Register power by pin

set level $::env(LEVEL)
set signoff $::env(SIGNOFF_DIR)
set platform $::env(PLATFORM_DIR)
set report $::env(REPORT)
puts "pins: $level from $signoff"

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# Name the groups of each level
# Each pattern takes the names of release 4.1 and of the gated release 4.2.
# A register group must match at least one flop. A gate group may match none,
# because release 4.1 has no such gates.
set levels {
  mxu_slice {
    drain_data registers {Drain data} {^(drain_data\[|g_drain\[\d+\]\.drain_value\[)}
    drain_gate gates {Drain data gates} {^g_drain\[\d+\]\.u_gate\.}
  }
  mxu_top {
    merge_data registers {Drain merge data} {^u_drain\.merge_data\[}
    store_data registers {Drain L2 store data} {^u_drain\.l2_st_data\[}
    tag_address registers {Drain tag addresses} {^u_drain\.(tag_addr\[|g_addr\[\d+\]\.addr_value\[)}
    in_entry registers {Port input entries} {^g_port\[\d+\]\.u_port\.in_entry\[}
    buffer_entry registers {Port buffer entries} {^g_port\[\d+\]\.u_port\.(buffer_entry\[|g_buffer\[\d+\]\.entry_value\[)}
    head_entry registers {Port head entries} {^g_port\[\d+\]\.u_port\.head_entry\[}
    merge_gate gates {Drain merge gates} {^u_drain\.(g_merge\[\d+\]\.)?u_merge_gate\.}
    data_gate gates {Drain data gates} {^u_drain\.(g_merge\[\d+\]\.)?u_data_gate\.}
    address_gate gates {Drain tag address gates} {^u_drain\.g_addr\[\d+\]\.u_gate\.}
    in_gate gates {Port input gates} {^g_port\[\d+\]\.u_port\.u_in_gate\.}
    buffer_gate gates {Port buffer gates} {^g_port\[\d+\]\.u_port\.g_buffer\[\d+\]\.u_gate\.}
    head_gate gates {Port head gates} {^g_port\[\d+\]\.u_port\.u_head_gate\.}
  }
}
if {![dict exists $levels $level]} {
  fail "level: no groups for $level"
}
set groups {}
foreach {group kind label pattern} [dict get $levels $level] {
  lappend groups $group
  set kinds($group) $kind
  set labels($group) $label
  set patterns($group) $pattern
}
lappend groups other tree
array set kinds {other registers tree buffers}
array set labels {other {Other registers} tree {Buffers of the gated clocks}}

# Name the clock, data and output pins of each kind of cell
set roles {clock data output}
set role_pins(registers) {CLK D QN}
set role_pins(gates) {CLK ENA GCLK}
set flop_cells {^(SDF|DFF|ASYNC_DFF)}
set gate_cells {^ICG}
set buffer_cells {^(BUF|HB|INV|CKINV)}

# Check the inputs
foreach file {layout/final.odb parasitics/TT.spef power/ports.sdc activity/activity.tcl power/instances.tsv} {
  if {![file isfile $signoff/$file]} {
    fail "inputs: no file $signoff/$file"
  }
}
set macros [lsort [glob -nocomplain -directory $signoff/power macro*.lib]]
if {[llength $macros] == 0} {
  fail "inputs: no macro views in $signoff/power"
}
set out [open $report w]

# Read the design at the typical corner, as the power step does
foreach vt {RVT LVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $macro
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
puts "pins: reading the workload activity"
namespace eval ::so {}
source $signoff/activity/activity.tcl

# Sort the flops and gates into groups
proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}
foreach group $groups {
  set members($group) {}
}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set is_flop [regexp $flop_cells $cell]
  set is_gate [regexp $gate_cells $cell]
  if {!$is_flop && !$is_gate} continue
  set name [plain_name $inst]
  set found other
  foreach group $groups {
    if {![info exists patterns($group)]} continue
    if {[regexp $patterns($group) $name]} {
      set found $group
      break
    }
  }
  if {$kinds($found) eq "registers" && !$is_flop} continue
  if {$kinds($found) eq "gates" && !$is_gate} continue
  lappend members($found) $inst
  set group_of($name) $found
}
foreach group $groups {
  if {$kinds($group) eq "registers" && [llength $members($group)] == 0} {
    fail "groups: $labels($group) matches no flop of $level"
  }
}

# Follow each gated clock through its buffers to the flops
proc load_pins {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}
foreach group $groups {
  if {$kinds($group) ne "gates"} continue
  foreach gate $members($group) {
    set frontier [get_pins -quiet -of_objects $gate -filter "direction == output"]
    while {[llength $frontier]} {
      set next {}
      foreach pin $frontier {
        foreach load [load_pins $pin] {
          set inst [get_cells -of_objects $load]
          set name [plain_name $inst]
          if {[regexp $buffer_cells [get_property $inst ref_name]]} {
            if {![info exists in_tree($name)]} {
              set in_tree($name) 1
              lappend members(tree) $inst
              lappend next {*}[get_pins -quiet -of_objects $inst -filter "direction == output"]
            }
          } elseif {[info exists group_of($name)]} {
            incr clocked($group,$group_of($name))
          }
        }
      }
      set frontier $next
    }
  }
}

# Check that the workload annotated every pin of every member
foreach group $groups {
  set bare {}
  foreach inst $members($group) {
    if {[$inst liberty_cell] eq "NULL"} {
      fail "cells: [plain_name $inst] has no timing view"
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend bare [plain_name $pin]
      }
    }
  }
  if {[llength $bare]} {
    fail "activity: [llength $bare] pins of $labels($group) have no workload activity, such as [join [lrange $bare 0 2] {, }]"
  }
}
puts "pins: every pin of [llength $groups] groups annotated"

# Collect the pins of each role, with their activity to restore
foreach role $roles {
  set saved($role) {}
}
foreach group $groups {
  if {![info exists role_pins($kinds($group))]} continue
  foreach inst $members($group) {
    foreach role $roles port $role_pins($kinds($group)) {
      set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $port"]
      if {[llength $pin] != 1} {
        fail "pins: [plain_name $inst] ([get_property $inst ref_name]) has no pin $port"
      }
      lassign [get_property $pin activity] density duty
      lappend saved($role) $pin $density $duty
    }
  }
}

# Sum the power of every group
proc group_power {} {
  global groups members
  set result {}
  foreach group $groups {
    set sums {0.0 0.0 0.0}
    foreach inst $members($group) {
      set power [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
      set sums [lmap sum $sums part $power { expr {$sum + $part} }]
    }
    dict set result $group $sums
  }
  return $result
}

# Take the baseline, then each role's share of internal power
# A role's share is the drop in internal power when its pins stop toggling.
# The clock pin's drop also holds the output's internal power, which is
# taken off it below.
set base [group_power]
puts "pins: baseline taken"
foreach role $roles {
  foreach {pin density duty} $saved($role) {
    sta::set_power_pin_activity $pin 0 $duty
  }
  set reduced [group_power]
  foreach {pin density duty} $saved($role) {
    sta::set_power_pin_activity $pin $density $duty
  }
  foreach group $groups {
    set share($group,$role) [expr {[lindex [dict get $base $group] 0] - [lindex [dict get $reduced $group] 0]}]
  }
  puts "pins: $role pins done"
}

# Compare the baseline with the power step's own table
set table [open $signoff/power/instances.tsv]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  if {[info exists group_of($name)] || [info exists in_tree($name)]} {
    set reference($name) [lrange $fields 2 4]
  }
}
close $table
foreach group $groups {
  set sum 0.0
  foreach inst $members($group) {
    set name [plain_name $inst]
    if {![info exists reference($name)]} {
      fail "reference: $name is missing from the power step's table"
    }
    set sum [expr {$sum + [tcl::mathop::+ {*}$reference($name)]}]
  }
  set mine [tcl::mathop::+ {*}[dict get $base $group]]
  if {abs($mine - $sum) > 1e-9 + 1e-4 * abs($sum)} {
    fail "reference: $labels($group) draws [format %.4f [expr {$mine * 1e3}]] mW here and [format %.4f [expr {$sum * 1e3}]] mW in the power step"
  }
}
puts "pins: baseline equal to the power step's table"

# Write the table
proc say {text} {
  puts $text
  puts $::out $text
}
proc mw {value} {
  return [format %.3f [expr {$value * 1e3}]]
}
set rule [string repeat = 28]
foreach width {6 9 6 6 9 6 6} {
  append rule "  [string repeat = $width]"
}
set row {%-28s  %6s  %9s  %6s  %6s  %9s  %6s  %6s}
say "Register power by pin of $level (mW)"
say "Folder $signoff"
say ""
say $rule
say [format $row Group Cells {Clock pin} {D pin} Output Switching Other Total]
say $rule
set registers {0.0 0.0 0.0 0.0 0.0 0.0}
foreach group $groups {
  set count [llength $members($group)]
  lassign [dict get $base $group] internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  if {[info exists role_pins($kinds($group))]} {
    set clock [expr {$share($group,clock) - $share($group,output)}]
    set data $share($group,data)
    set output $share($group,output)
    set other [expr {$total - $clock - $data - $output - $switching}]
    say [format $row $labels($group) $count [mw $clock] [mw $data] [mw $output] [mw $switching] [mw $other] [mw $total]]
    if {$kinds($group) eq "registers"} {
      set registers [lmap sum $registers part [list $count $clock $data $output $switching $total] { expr {$sum + $part} }]
    }
  } else {
    set other [expr {$total - $switching}]
    say [format $row $labels($group) $count - - - [mw $switching] [mw $other] [mw $total]]
  }
}
say $rule
lassign $registers count clock data output switching total
say [format $row {All registers} [expr {int($count)}] [mw $clock] [mw $data] [mw $output] [mw $switching] \
  [mw [expr {$total - $clock - $data - $output - $switching}]] [mw $total]]
say $rule
say ""
say "A gate's D pin is its enable and its output the gated clock. Other holds"
say "leakage, the scan pins and, for the buffers, all internal power."

# List the flops that each gate group clocks
foreach group $groups {
  if {$kinds($group) ne "gates" || [llength $members($group)] == 0} continue
  set reached {}
  foreach target $groups {
    if {[info exists clocked($group,$target)]} {
      lappend reached "$clocked($group,$target) $labels($target)"
    }
  }
  if {[llength $reached] == 0} {
    set reached {no flops}
  }
  say "$labels($group) clock [join $reached {, }]."
}
close $out
puts "pins: table written to $report"
