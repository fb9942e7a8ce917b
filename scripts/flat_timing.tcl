# Flat timing of the unit

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(SDC_MODE)
set out $::env(FLAT_OUT)
set kit [dict get {slow SS fast FF} $corner]
set name ${mode}_$corner
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set groups {op_ swap_ drain_ rst_n scan_}
set misses 0
puts "flat: mode $mode, $corner corner ($kit), setup and hold"

proc miss {text} {
  global misses
  puts "FAIL  $text"
  incr misses
}

# Check the inputs
set inputs {}
foreach variable {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF MEMORY_LEF MEMORY_LIB} {
  set file $::env($variable)
  if {![file isfile $file]} {
    puts "FAIL  $variable: no file $file"
    exit 1
  }
  dict set inputs $variable $file
}
file mkdir $out
file delete $out/$name.ports.rpt $out/$name.unannotated.rpt $out/$name.unclocked.rpt

# Read the cells and memories of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
}
read_lef [dict get $inputs MEMORY_LEF]
read_liberty [dict get $inputs MEMORY_LIB]

# Link both levels
# The slice netlist defines mxu_slice, so no timing view of it is read and
# every slice copy is timed through its own cells.
read_verilog [dict get $inputs SLICE_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
link_design mxu_top -hier
puts "flat: [llength [get_cells -hierarchical *]] instances linked"

# Read the parasitics of every level
proc read_parasitics {} {
  global inputs slices
  read_spef [dict get $inputs TOP_SPEF]
  foreach slice $slices {
    read_spef -path $slice [dict get $inputs SLICE_SPEF]
  }
}
read_parasitics

# Read the constraints behind the tree
# The SPEF is read again after the SDC, because set_load in the SDC is timed
# wrongly until the parasitics are read once more. Placed layouts have no
# tree yet, so their clocks stay ideal.
set placed [expr {[info exists ::env(FLAT_STAGE)] && $::env(FLAT_STAGE) eq "placed"}]
set clock_tree_built [expr {!$placed}]
set top_sdc constraints/mxu_top.sdc
if {[info exists ::env(TOP_SDC)]} {
  set top_sdc $::env(TOP_SDC)
}
read_sdc $top_sdc
if {!$placed} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Check the annotation
# A driver whose net has no load has no wire to extract (an unused half
# adder output, for example), so only loaded nets must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if {![regexp {^\S+/\S+$} $driver]} continue
  set pin [get_pins -quiet $driver]
  set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : ""}]
  if {[llength $pin] == 1 && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 1
      && ![llength [get_ports -quiet -of_objects $net]])} {
    incr unloaded
  } else {
    lappend unannotated $driver
  }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "flat: [llength $unannotated] loaded drivers without parasitics, $partial partly annotated, $unloaded without loads"
if {[llength $unannotated] || $partial > 0} {
  set file [open $out/$name.unannotated.rpt w]
  puts $file $annotation
  close $file
  miss "parasitics: [llength $unannotated] loaded drivers unannotated and $partial partly, listed in $out/$name.unannotated.rpt"
}

# Check that every register is clocked
with_output_to_variable unclocked_text {check_setup -verbose -no_clock}
set unclocked [llength [regexp -all -inline -line {^\s+\S+/\S+$} $unclocked_text]]
puts "flat: $unclocked register clock pins without a clock"
if {$unclocked > 0 || [string match *unclocked* $unclocked_text]} {
  set file [open $out/$name.unclocked.rpt w]
  puts $file $unclocked_text
  close $file
  miss "clocks: registers without a clock, listed in $out/$name.unclocked.rpt"
}

# Stop here for a script that sources this one for the linked design
if {[info exists design_only] && $design_only} {
  return
}

# Open the figures file
set figures [open $out/$name.figures w]
proc figure {key args} {
  global figures
  puts $figures "$key [join $args { }]"
}
figure mode $mode
figure corner $corner
dict for {variable file} $inputs {
  figure input $variable $file [file mtime $file]
}
figure unannotated_drivers [llength $unannotated]
figure partly_annotated_drivers $partial

# Report the whole design
file delete $out/$name.rpt
foreach check {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  if {$check eq "max"} {
    puts [format "flat: setup WNS %.1f ps, TNS %.1f ps" $worst $total]
    figure setup_wns_ps [format %.1f $worst]
    figure setup_tns_ps [format %.1f $total]
    if {$worst < 0} {
      miss [format "setup: WNS %.1f ps, TNS %.1f ps" $worst $total]
    }
  } else {
    puts [format "flat: worst hold %.1f ps, total %.1f ps" $worst $total]
    figure hold_worst_ps [format %.1f $worst]
    figure hold_tns_ps [format %.1f $total]
    if {$worst < 0} {
      miss [format "hold: worst %.1f ps, total %.1f ps" $worst $total]
    }
  }
  report_checks -path_delay $check -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $out/$name.rpt
}

# Report the paths between levels by slice and port group
# Paths through an input pin run from the top into the slice, and paths
# through an output pin from the slice into the top. The operation, swap and
# drain groups must have timed paths in every mode, while case analysis on
# scan_en can leave the scan pins untimed. Each path goes to the figures as
# setup_path or hold_path. The corner's main check (setup at SS, hold at FF)
# is also written under the older key path.
set own_check [dict get {slow max fast min} $corner]
foreach check {max min} {
  set kind [dict get {max setup min hold} $check]
  foreach slice $slices {
    foreach group $groups {
      foreach {direction label} {input top_to_slice output slice_to_top} {
        set pins [get_pins -quiet -filter "direction == $direction" $slice/$group*]
        if {![llength $pins]} continue
        set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          if {$group in {op_ swap_ drain_}} {
            miss "$slice $group $label $kind: [llength $pins] pins and no timed path"
          } else {
            puts [format "flat: %-5s %-8s %-6s %-12s %4d pins  no timed path" $kind $slice $group $label [llength $pins]]
          }
          figure ${kind}_path $slice $group $label none
          if {$check eq $own_check} {
            figure path $slice $group $label none
          }
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "flat: %-5s %-8s %-6s %-12s %4d pins  slack %7.1f ps  %s -> %s" $kind $slice $group $label \
          [llength $pins] $slack $start $end]
        figure ${kind}_path $slice $group $label [format %.1f $slack] $start $end
        if {$check eq $own_check} {
          figure path $slice $group $label [format %.1f $slack] $start $end
        }
        if {$slack < 0} {
          miss [format "%s %s %s %s: slack %.1f ps" $slice $group $label $kind $slack]
        }
        report_checks -path_delay $check -through $pins -format full_clock_expanded -fields {slew cap fanout} \
          -digits 1 >> $out/$name.ports.rpt
      }
    }
  }
}

# Stop before the tree on a placed layout
if {$placed} {
  figure misses $misses
  close $figures
  puts "flat: figures in $out/$name.figures, paths in $out/$name.rpt and $out/$name.ports.rpt"
  puts "flat: $name: placed layout with ideal clocks, no tree measured"
  if {$misses} {
    puts "flat: $name: $misses misses"
    exit 1
  }
  puts "flat: $name: every check met"
  return
}

# Measure the tree
# Each register's clock arrival is its late (derated) arrival at the rising
# edge, so the skew is taken between arrivals of one kind and does not count
# the derate twice. Memories and clock gates are no registers here, and the
# memories' arrivals are printed apart.
set late {}
set memories {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    miss "clock: no arrival at [get_full_name $pin]"
    continue
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} {
    lappend memories [list $arrival [get_full_name $pin]]
  } else {
    lappend late [list $arrival [get_full_name $pin]]
  }
}
if {![llength $late]} {
  miss "clock: no registers on clk"
} else {
  set late [lsort -real -index 0 $late]
  lassign [lindex $late 0] first first_pin
  lassign [lindex $late end] last last_pin
  puts [format "flat: clk reaches %d registers from %.1f ps (%s) to %.1f ps (%s)" \
    [llength $late] $first $first_pin $last $last_pin]
  figure clock_registers [llength $late]
  figure clock_insertion_ps [format %.1f $last] $last_pin
  figure clock_earliest_ps [format %.1f $first] $first_pin
  figure clock_skew_ps [format %.1f [expr {$last - $first}]]

  # Compare the top's registers with the slices'
  set groups_by_level [dict create top {} slices {}]
  foreach entry $late {
    set level [expr {[lindex [split [lindex $entry 1] /] 0] in $slices ? "slices" : "top"}]
    dict lappend groups_by_level $level [lindex $entry 0]
  }
  set means {}
  foreach level {top slices} {
    set values [dict get $groups_by_level $level]
    if {![llength $values]} {
      miss "clock: no $level registers on clk"
      continue
    }
    dict set means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure clock_mean_${level}_ps [format %.1f [dict get $means $level]] [llength $values]
  }
  if {[dict size $means] == 2} {
    set offset [expr {[dict get $means top] - [dict get $means slices]}]
    puts [format "flat: clk mean arrival, top registers %.1f ps, slice registers %.1f ps, offset %+.1f ps" \
      [dict get $means top] [dict get $means slices] $offset]
    figure clock_offset_ps [format %.1f $offset]
  }
}
if {[llength $memories]} {
  set memories [lsort -real -index 0 $memories]
  puts [format "flat: clk reaches %d memory clock pins from %.1f to %.1f ps" [llength $memories] \
    [lindex $memories 0 0] [lindex $memories end 0]]
  figure memory_clock_ps [format %.1f [lindex $memories 0 0]] [format %.1f [lindex $memories end 0]]
}

# Trace each slice's clock pin back to the port
# Every stage on the way is recorded with its arrival, so that the taps
# can be found by name later.
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set stage 0
  while {1} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set path [sta::vertex_worst_arrival_path_rf [lindex [$driver vertices] 0] rise max]
    set arrival [expr {$path eq "NULL" ? "none" : [format %.1f [sta::time_sta_ui [$path arrival]]]}]
    set instance [$driver instance]
    figure clock_stage $slice $stage [get_full_name $instance] [get_property $instance ref_name] $arrival
    incr stage
    set pin [get_pins -quiet -filter "direction == input" [get_full_name $instance]/*]
    if {[llength $pin] != 1} break
  }

  # Time the slice's clock at the first cells inside it
  set arrivals {}
  foreach load [get_pins -quiet -of_objects [get_nets $slice/clk]] {
    if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  if {![llength $arrivals]} {
    miss "clock: no arrival inside $slice at its clock pin"
  } else {
    set arrival [tcl::mathfunc::max {*}$arrivals]
    puts [format "flat: %s/clk at %.1f ps, %d stages from the port" $slice $arrival $stage]
    figure clock_pin $slice [format %.1f $arrival]
  }
}

figure misses $misses
close $figures
puts "flat: figures in $out/$name.figures, paths in $out/$name.rpt and $out/$name.ports.rpt"
if {$misses} {
  puts "flat: $name: $misses misses"
  exit 1
}
puts "flat: $name: every check met"
