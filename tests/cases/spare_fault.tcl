# Layout with one fault in its spare cells

# SPARE_FAULT names the fault: count removes one spare of the first
# cluster, distance moves every cluster onto the first, tie frees one spare
# input from its tie, and place moves the first cluster into a channel, or
# into a keep-out where the level has no channel.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
read_def $::env(DEF)

set block [ord::get_db_block]
set spares [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} continue
  $inst getName
}]]
if {![llength $spares]} {
  error "spare_fault: no spare cells in $::env(DEF)"
}
set first [lindex $spares 0]
regexp {^(spare_c[0-9]+)_} $first -> cluster

# Move a cluster's cells by an offset
proc move_cluster {prefix dx dy} {
  global block
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
  }
}

switch $::env(SPARE_FAULT) {
  count {
    set inst [$block findInst ${cluster}_nand2_1]
    odb::dbInst_destroy $inst
    puts "removed ${cluster}_nand2_1"
  }
  distance {
    lassign [[$block findInst $first] getLocation] x0 y0
    set moved {}
    foreach name $spares {
      regexp {^(spare_c[0-9]+)_} $name -> prefix
      if {$prefix eq $cluster || $prefix in $moved} continue
      set anchor [lindex [lsearch -all -inline $spares ${prefix}_*] 0]
      lassign [[$block findInst $anchor] getLocation] x y
      move_cluster $prefix [expr {$x0 - $x}] [expr {$y0 - $y}]
      lappend moved $prefix
    }
    puts "moved [llength $moved] clusters onto $cluster"
  }
  tie {
    set inst [$block findInst ${cluster}_nand2_1]
    [$inst findITerm A] disconnect
    puts "freed ${cluster}_nand2_1/A from its tie"
  }
  place {
    set target {}
    set blocks [lmap inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      $inst getBBox
    }]
    foreach a $blocks {
      foreach b $blocks {
        if {[$a yMax] <= [$b yMin] && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) + 2000} {
          set target [list [expr {max([$a xMin], [$b xMin]) + 1000}] [expr {([$a yMax] + [$b yMin]) / 2}] channel]
        }
      }
    }
    if {$target eq ""} {
      set area [[lindex [$block getBlockages] 0] getBBox]
      set target [list [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}] keep-out]
    }
    lassign [[$block findInst $first] getLocation] x y
    move_cluster $cluster [expr {[lindex $target 0] - $x}] [expr {[lindex $target 1] - $y}]
    puts "moved $cluster into a [lindex $target 2]"
  }
  default {
    error "spare_fault: unknown fault $::env(SPARE_FAULT)"
  }
}
write_def $::env(BAD_DEF)
