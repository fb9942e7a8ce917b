# Targets outside sign-off

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set misses 0
set checked 0

proc report {name ok text} {
  global misses checked
  incr checked
  if {$ok} {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr misses
  }
}

proc need {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    return ""
  }
  return $::env($variable)
}

# Read the layout
set def [need DEF]
if {$def eq ""} {
  set missing [expr {[info exists ::env(DEF)] ? $::env(DEF) : "(DEF unset)"}]
  foreach name [dict get {mxu_slice {slvt_share_pct hold_buffer_area_pct utilization_pct} mxu_top {slvt_share_pct hold_buffer_area_pct channel_um}} $level] {
    report $name 0 "not measured, no layout at $missing"
  }
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach file $::env(MACRO_LEFS) {
    read_lef $file
  }
  read_def $def
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "check: $level, [$block getName] from $def"

  proc area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
  }

  # Sort the cells of this level
  # Only masters of type CORE count as cells, so fill, taps, memories and
  # slices are left out.
  set cell_area 0.0
  set cell_count 0
  set slvt_count 0
  set lvt_count 0
  set hold_area 0.0
  set hold_count 0
  set hold_other {}
  set spare_area 0.0
  set spare_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [area $master]}]
    incr cell_count
    if {[string match spare_c* [$inst getName]]} {
      set spare_area [expr {$spare_area + [area $master]}]
      incr spare_count
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
    if {[string match *_ASAP7_75t_L [$master getName]]} {
      incr lvt_count
    }

    # Count the hold buffers by name
    # Hold repair names each buffer that it inserts on a net it fixes
    # hold<N>, a prefix that no other step uses. A cell of that name that is
    # no buffer fails the check, since the prefix would then no longer mark
    # the repair's buffers alone.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + [area $master]}]
      incr hold_count
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        lappend hold_other "[$inst getName] ([$master getName])"
      }
    }
  }
  puts [format "check: %d cells of %.1f um2 at this level" $cell_count $cell_area]

  # Measure the SLVT share
  if {$cell_count == 0} {
    report slvt_share_pct 0 "no cells found"
  } else {
    set share [expr {100.0 * $slvt_count / $cell_count}]
    report slvt_share_pct [expr {$share <= 25.0}] [format "%.1f%% of cells SLVT, %d of %d (limit 25%%)" $share $slvt_count $cell_count]
    puts [format "check: %.1f%% of cells LVT, %d of %d (no limit)" [expr {100.0 * $lvt_count / $cell_count}] $lvt_count $cell_count]
  }

  # Measure the hold buffer share
  if {$cell_area <= 0} {
    report hold_buffer_area_pct 0 "no cell area found"
  } else {
    set share [expr {100.0 * $hold_area / $cell_area}]
    set share_without [expr {100.0 * $hold_area / ($cell_area - $spare_area)}]
    puts [format "check: %d spare cells of %.1f um2 in the cell area, their tie cells aside" $spare_count $spare_area]
    report hold_buffer_area_pct [expr {$share < 8.0 && $share_without < 8.0 && ![llength $hold_other]}] \
      [format "%d hold buffers of %.1f um2, %.2f%% of cell area %.1f um2, %.2f%% without the spares (limit under 8%%)%s" \
      $hold_count $hold_area $share $cell_area $share_without \
      [expr {[llength $hold_other] ? ", not buffers: [lrange $hold_other 0 4]" : ""}]]
  }

  # Measure the slice utilization
  # The floorplan sets the core from the synthesized cells and memories, so
  # these are measured against the final core. The final fill, with the tree
  # and repair cells, is printed beside it.
  if {$level eq "mxu_slice"} {
    set settings [need SETTINGS]
    set netlist [need SYNTH_NETLIST]
    if {$settings eq "" || $netlist eq ""} {
      report utilization_pct 0 "missing settings or synthesized netlist"
    } else {
      source $settings
      set core [$block getCoreArea]
      set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
      set db [ord::get_db]
      set synth_area 0.0
      set unknown {}
      set file [open $netlist]
      while {[gets $file line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name] && $name ne "module"} {
          set master [$db findMaster $name]
          if {$master eq "NULL"} {
            dict incr unknown $name
          } else {
            set synth_area [expr {$synth_area + [area $master]}]
          }
        }
      }
      close $file
      set final_area 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE BLOCK}} {
          set final_area [expr {$final_area + [area $master]}]
        }
      }
      set utilization [expr {100.0 * $synth_area / $core_area}]
      report utilization_pct [expr {![dict size $unknown] && abs($utilization - 54.0) <= 0.5 && $core_utilization == 0.54}] \
        [format "synthesized cells and memories fill %.1f%% of the %.1f um2 core, setting %.0f%%, final cells %.1f%% (target 54%%)%s" \
        $utilization $core_area [expr {100 * $core_utilization}] [expr {100.0 * $final_area / $core_area}] \
        [expr {[dict size $unknown] ? ", unknown cells [dict keys $unknown]" : ""}]]
    }
  }

  # Measure the channels between slices
  # A plain channel is a strip that runs the whole length of the gap between
  # two facing slices with no cell in it. Fill and taps do not count as cells.
  if {$level eq "mxu_top"} {
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "mxu_slice"} {
        dict set slices [$inst getName] [$inst getBBox]
      }
    }
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE BLOCK} && ![dict exists $slices [$inst getName]]} {
        lappend cells [$inst getBBox]
      }
    }
    set widest 0.0
    set where ""
    set gaps 0
    foreach {first box_a} $slices {
      foreach {second box_b} $slices {
        if {$first >= $second} continue

        # Find the gap and its axis
        set x_low [expr {max([$box_a xMin], [$box_b xMin])}]
        set x_high [expr {min([$box_a xMax], [$box_b xMax])}]
        set y_low [expr {max([$box_a yMin], [$box_b yMin])}]
        set y_high [expr {min([$box_a yMax], [$box_b yMax])}]
        if {$x_high > $x_low && $y_low > $y_high} {
          set gap [list $x_low $y_high $x_high $y_low]
          set axis y
        } elseif {$y_high > $y_low && $x_low > $x_high} {
          set gap [list $x_high $y_low $x_low $y_high]
          set axis x
        } else {
          continue
        }
        incr gaps
        lassign $gap gap_x0 gap_y0 gap_x1 gap_y1

        # Collect the spans that cells take across the gap
        set spans {}
        foreach box $cells {
          if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1 || [$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1} continue
          if {$axis eq "y"} {
            lappend spans [list [$box yMin] [$box yMax]]
          } else {
            lappend spans [list [$box xMin] [$box xMax]]
          }
        }

        # Find the widest free span
        set position [expr {$axis eq "y" ? $gap_y0 : $gap_x0}]
        set end [expr {$axis eq "y" ? $gap_y1 : $gap_x1}]
        set free 0
        foreach span [lsort -integer -index 0 $spans] {
          lassign $span low high
          set free [expr {max($free, $low - $position)}]
          set position [expr {max($position, $high)}]
        }
        set free [expr {max($free, $end - $position) / double($dbu)}]
        puts [format "check: gap %s to %s along %s, %.2f um plain of %.2f um" $first $second $axis $free \
          [expr {($axis eq "y" ? $gap_y1 - $gap_y0 : $gap_x1 - $gap_x0) / double($dbu)}]]
        if {$free > $widest} {
          set widest $free
          set where "$first to $second"
        }
      }
    }
    if {[dict size $slices] != 4 || $gaps == 0} {
      report channel_um 0 "[dict size $slices] slices and $gaps gaps found"
    } else {
      report channel_um [expr {$widest <= 12.0}] [format "widest plain channel %.2f um, %s (limit 12 um)" $widest $where]
    }
  }
}

# Read the flat clock figures
# The flat timing run at the slow corner in mode func writes them, with the
# date of each file it read. A file changed since then makes them stale.
if {$level eq "mxu_top"} {
  set figures [need FLAT_FIGURES]
  set clock {}
  if {$figures eq ""} {
    puts "check: no flat timing figures at $::env(FLAT_FIGURES)"
  } else {
    set file [open $figures]
    set stale {}
    while {[gets $file line] >= 0} {
      set key [lindex $line 0]
      if {$key eq "input"} {
        lassign $line key variable path time
        if {![file isfile $path] || [file mtime $path] != $time} {
          lappend stale $path
        }
      } elseif {$key in {mode corner clock_insertion_ps clock_skew_ps clock_registers clock_offset_ps}} {
        dict set clock $key [lrange $line 1 end]
      } elseif {$key eq "clock_stage"} {
        dict lappend clock stages [lrange $line 1 end]
      }
    }
    close $file
    if {[llength $stale]} {
      puts "check: $figures is stale, since [join $stale {, }] changed after the flat run"
      set clock {}
    } elseif {![dict exists $clock mode] || ![dict exists $clock corner] || [dict get $clock mode] ne "func"
        || [dict get $clock corner] ne "slow"} {
      puts "check: $figures is no run of mode func at the slow corner"
      set clock {}
    }
  }

  # Judge the insertion delay and skew
  if {![dict exists $clock clock_insertion_ps] || ![dict exists $clock clock_skew_ps]} {
    report clock_insertion_ps 0 "not measured"
    report clock_skew_ps 0 "not measured"
  } else {
    lassign [dict get $clock clock_insertion_ps] insertion pin
    report clock_insertion_ps [expr {$insertion <= 595.0}] \
      [format "%.1f ps from the clk port to %s, flat at SS (limit 595 ps)" $insertion $pin]
    set skew [lindex [dict get $clock clock_skew_ps] 0]
    report clock_skew_ps [expr {$skew <= 100.0}] \
      [format "%.1f ps over %s clk registers, flat at SS (limit 100 ps)" $skew [dict get $clock clock_registers]]
  }

  # Judge the offset of the top's registers from the slices' at both corners
  # Each flat run gives the mean late arrival of the top's registers less
  # that of the slices' registers. The fast run's figures lie beside the slow
  # run's, and must be as new as their inputs too.
  set offsets {}
  if {[dict exists $clock clock_offset_ps]} {
    dict set offsets slow [lindex [dict get $clock clock_offset_ps] 0]
  }
  set fast_figures [file join [file dirname $figures] func_fast.figures]
  if {$figures ne "" && [file isfile $fast_figures]} {
    set file [open $fast_figures]
    set fast_stale 0
    while {[gets $file line] >= 0} {
      set key [lindex $line 0]
      if {$key eq "input"} {
        lassign $line key variable path time
        if {![file isfile $path] || [file mtime $path] != $time} {
          set fast_stale 1
        }
      } elseif {$key eq "clock_offset_ps"} {
        set fast_offset [lindex $line 1]
      }
    }
    close $file
    if {!$fast_stale && [info exists fast_offset]} {
      dict set offsets fast $fast_offset
    }
  }
  if {[dict size $offsets] != 2} {
    report clock_offset_ps 0 "not measured at both corners, found [dict keys $offsets]"
  } else {
    set slow_offset [dict get $offsets slow]
    set fast_offset [dict get $offsets fast]
    report clock_offset_ps [expr {abs($slow_offset) <= 10.0 && abs($fast_offset) <= 10.0}] \
      [format "top registers less slice registers %+.1f ps at SS, %+.1f ps at FF, flat (limit 10 ps either way)" \
      $slow_offset $fast_offset]
  }

  # Find the slice taps
  # The tap buffers are the stages on each slice's clock path whose names
  # the H-tree script gives. Every word of that script containing "tap" is
  # taken as a name, with any variable in it matching anything, and the
  # matching stage nearest the slice is its tap.
  set htree $::env(HTREE)
  if {![file isfile $htree]} {
    report clock_tap_spread_ps 0 "no H-tree script $htree, so the taps cannot be found by name"
  } elseif {![dict exists $clock stages]} {
    report clock_tap_spread_ps 0 "not measured, no clock paths in the flat timing figures"
  } else {
    set file [open $htree]
    set text [read $file]
    close $file
    set names {}
    foreach word [regexp -all -inline -nocase {[A-Za-z0-9_${}]*tap[A-Za-z0-9_${}]*} $text] {
      if {[string index $word 0] eq "\$"} continue
      lappend names "[regsub -all {\$\{?[A-Za-z0-9_]+\}?} $word *]*"
    }
    set names [lsort -unique $names]
    set taps {}
    foreach stage [dict get $clock stages] {
      lassign $stage slice index instance cell arrival
      if {[dict exists $taps $slice]} continue
      foreach name $names {
        if {[string match $name $instance] && $arrival ne "none"} {
          dict set taps $slice [list $instance $arrival]
          break
        }
      }
    }
    set found {}
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      if {[dict exists $taps $slice]} {
        lappend found [lindex [dict get $taps $slice] 1]
      }
    }
    if {[llength $found] != 4} {
      report clock_tap_spread_ps 0 "taps found for [dict keys $taps] only, by the names [join $names {, }] from $htree"
    } else {
      set spread [expr {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found]}]
      report clock_tap_spread_ps [expr {$spread <= 15.0}] [format "spread %.1f ps over %s (limit 15 ps)" $spread \
        [join [lmap {slice tap} $taps {format "%s %s ps" [lindex $tap 0] [lindex $tap 1]}] {, }]]
    }
  }
}

# Read the bench figures
# Each figure is the worst over the logs that print it, and a log whose run
# did not end in BENCH PASS gives none.
if {$level eq "mxu_top"} {
  set values {}
  foreach log $::env(BENCH_LOGS) {
    if {![file isfile $log]} {
      puts "check: no bench log $log"
      continue
    }
    set file [open $log]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "BENCH PASS"} {
      puts "check: $log did not end in BENCH PASS"
      continue
    }
    foreach line $lines {
      if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value] && [string is double $value]} {
        dict lappend values $name $value
      }
    }
  }
  # The four slices take each operation in the same cycle, which an
  # assertion in rtl/mxu_top.sv checks in every bench run, so the grant to
  # update latency is one figure for all of them.
  foreach {name kind limit text} {
    macs_per_cycle min 64.0 "MACs per cycle"
    grant_to_update_cycles max 6 "cycles from issue grant to accumulator update"
    store_to_pins_cycles max 5 "cycles from store grant to data at the north pins"
  } {
    if {![dict exists $values $name]} {
      report bench_$name 0 "no FIGURE $name line in [join $::env(BENCH_LOGS) {, }]"
      continue
    }
    set worst [tcl::mathfunc::$kind {*}[dict get $values $name]]
    set ok [expr {$kind eq "min" ? $worst >= $limit : $worst <= $limit}]
    report bench_$name $ok "$worst $text, worst of [llength [dict get $values $name]] ([expr {$kind eq "min" ? "at least" : "at most"}] $limit)"
  }
}

if {$misses} {
  puts "check: $level: $misses of $checked targets missed"
  exit 1
}
puts "check: $level: all $checked targets met"
