# Slack of the top's ports by interface

set corner_names [list $::env(PORT_CORNER)]
set clock_tree_built 1
source flow/corners.tcl
set corner [lindex $corner_names 0]
set kit [dict get $corner_kit $corner]
set check [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $check]

# Open the final layout with the hand-off's parasitics of this corner
open_stage 6_final.odb
read_spef -corner $corner $results/handoff/${design}_$kit.spef
puts "ports: $design, $kind at $kit, mode $::env(SDC_MODE)"

# Report the worst path through each interface's inputs and outputs
set interfaces {
  "Core ports"      {core*_cmd_*}                  {core*_cmd_ready core*_rsp_*}
  "L2 load return"  {l2_ld_valid l2_ld_core* l2_ld_data*}  {l2_ld_ready}
  "L2 store"        {l2_st_credit}                 {l2_st_valid l2_st_last l2_st_core* l2_st_addr* l2_st_data*}
  "Ring and straps" {ring_in_* ring_node_id*}      {ring_out_*}
}
set misses 0
foreach {name inputs outputs} $interfaces {
  foreach {direction patterns option} [list input $inputs -from output $outputs -to] {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      puts "FAIL  ports: $name has no $direction port matching $patterns"
      incr misses
      continue
    }
    set paths [find_timing_paths -path_delay $check $option $ports -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL  ports: $name, $direction: no timed path through [llength $ports] ports"
      incr misses
      continue
    }
    set path [lindex $paths 0]
    puts [format "ports: %-16s %-6s %-5s %8.1f ps  %s -> %s" $name $direction $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$misses} {
  exit 1
}
