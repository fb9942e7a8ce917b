# Kit views at the slow and fast corners

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_TOP)
source $::env(SETTINGS)

# Name the corners
# A stage that writes one corner's views sets corner_names before this file,
# because a session with both corners gives the fast view the slow corner's
# clock to output. The hand-off writes a typical view the same way.
if {![info exists corner_names]} {
  set corner_names {slow fast}
}
set corner_kit {slow SS fast FF typical TT}
define_corners {*}$corner_names

# Read the cells and memories of each corner
# The memories have a typical view only, which serves both corners under the
# SDC's wider derate on them.
foreach corner $corner_names {
  set kit [dict get $corner_kit $corner]
  foreach vt {R L} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
  }
  set macro_libs $::env(MACRO_LIBS)
  if {$corner eq "fast" && [info exists ::env(FAST_MACRO_LIBS)]} {
    set macro_libs $::env(FAST_MACRO_LIBS)
  }
  if {$corner eq "typical" && [info exists ::env(TYPICAL_MACRO_LIBS)]} {
    set macro_libs $::env(TYPICAL_MACRO_LIBS)
  }
  foreach file $macro_libs {
    read_liberty -corner $corner $file
  }
}

# Open the previous checkpoint with its constraints
proc open_stage {previous} {
  global platform results
  read_db $results/$previous
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  read_constraints
  set_dont_use $::dont_use_cells
}

# Read the SDC and the wire values
# Behind the tree the SDC is read again, so that port budgets count from the
# registers' mean clock arrival.
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
}

# Write the checkpoint and its DEF
proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Print setup and hold at each corner
proc report_corners {stage} {
  foreach scene [sta::scenes] {
    puts [format "%s: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $stage [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Measure the hold buffers against the cell area
# Taps and fill are no cells here, and hold repair names its buffers hold*.
proc check_hold_buffers {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of cell area %.1f um2" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
  if {$hold_area > $::hold_buffer_share * $cell_area} {
    error "hold buffers take over [expr {100 * $::hold_buffer_share}]% of the cell area"
  }
}
