# Placement

source flow/platform.tcl
open_stage 2_3_pdn.odb

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement

# Find the tie cell that alone drives a pin
proc pin_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other getInst] eq [$iterm getInst]} continue
    set inst [$other getInst]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        return NULL
      }
    }
    return $inst
  }
  return NULL
}

# Move the ties of the channel pins to a channel end
# The legalizer puts each tie on the free site nearest its pin, which for a
# pin facing a channel lies past the next memory, so the first memory's 64
# write mask wires overfilled the strip north of the memory row. Each such
# tie goes just outside the nearer channel end that has rows. Every later
# legalization and repair would take a tie with a long wire back beside its
# pin, so the moved ties are marked dont_touch.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set memories [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  list $inst [[$inst getBBox] xMin]
}]]
set moved 0
foreach west [lrange $memories 0 end-1] east [lrange $memories 1 end] {
  set west [lindex $west 0]
  set east [lindex $east 0]
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set y0 [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin]) - $halo}]
  set y1 [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax]) + $halo}]
  set west_middle [expr {([[$west getBBox] xMin] + $x0) / 2}]
  set east_middle [expr {($x1 + [[$east getBBox] xMax]) / 2}]
  foreach iterm [concat [$west getITerms] [$east getITerms]] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found || $pin_x < $west_middle || $pin_x > $east_middle} continue
    set tie [pin_tie $iterm]
    if {$tie eq "NULL" || [$tie isFixed]} continue
    set height [[$tie getMaster] getHeight]
    set ends {}
    if {$y0 - $height >= [$core yMin]} {
      lappend ends [list [expr {$pin_y - $y0}] [expr {$y0 - $height}]]
    }
    if {$y1 + $height <= [$core yMax]} {
      lappend ends [list [expr {$y1 - $pin_y}] $y1]
    }
    if {![llength $ends]} {
      error "place: the channel east of [$west getName] has no end with rows"
    }
    $tie setLocation [expr {($x0 + $x1) / 2}] [lindex [lsort -integer -index 0 $ends] 0 1]
    $tie setDoNotTouch 1
    incr moved
  }
}
if {$moved} {
  detailed_placement -max_displacement 3
}
puts "place: $moved ties moved to the ends of the channels between memories"

# Place the spare cells
# They go in once the other cells stand legally, so that the distance rule
# sees where every cell will stay, and the spares are legalized in turn.
source flow/spares.tcl
global_connect
detailed_placement
optimize_mirroring
source flow/spare_report.tcl
check_placement -verbose

# Check constraints and supplies
# Any gap that check_setup finds, such as an unconstrained endpoint, ends the
# stage. Inputs without a delay are left out of it, since the asynchronous
# resets have a maximum delay in place of one. The estimated wires are kept
# for flat timing of the placed levels.
estimate_parasitics -placement -spef_file $results/3_place.spef
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $results/3_place_check_setup.rpt
set file [open $results/3_place_check_setup.rpt]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
  error "place: the constraints leave gaps\n$gaps"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report setup at the slow corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $results/3_place_paths.rpt
report_worst_slack -max
report_tns
report_design_area
puts [format "setup: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_stage 3_place
write_verilog $results/3_place.v
