# Layout with one fault in its spare cells

# SPARE_FAULT names the fault: count removes one spare of the first
# cluster, distance moves every cluster onto the first, tie frees one spare
# input from its tie, and place moves the first cluster into a channel, or
# into a keep-out where the level has no channel. On a level whose units
# take cells beyond the mix, extras removes them from the last cluster that
# holds them, and extra_clock moves the clock pin of its first extra
# flip-flop to the net of another clock port.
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
  extras -
  extra_clock {
    source flow/settings/$::env(LEVEL).tcl
    if {![info exists spare_unit_mix]} {
      error "spare_fault: $::env(LEVEL) takes no cells beyond the mix"
    }
    set roles {}
    foreach {unit entries} $spare_unit_mix {
      foreach {role master count} $entries {
        lappend roles $role
      }
    }
    set extras [lsearch -all -inline -regexp $spares "^spare_c\[0-9\]+_([join $roles |])_\[0-9\]+\$"]
    if {![llength $extras]} {
      error "spare_fault: no cells beyond the mix in $::env(DEF)"
    }
    regexp {^(spare_c[0-9]+)_} [lindex $extras end] -> last
    if {$::env(SPARE_FAULT) eq "extras"} {
      set removed [lsearch -all -inline $extras ${last}_*]
      foreach name $removed {
        odb::dbInst_destroy [$block findInst $name]
      }
      puts "removed $removed"
    } else {
      set flop ""
      foreach name [lsearch -all -inline $extras ${last}_*] {
        set pin [[$block findInst $name] findITerm CLK]
        if {$flop eq "" && $pin ne "NULL"} {
          set flop $name
        }
      }
      if {$flop eq ""} {
        error "spare_fault: no extra flip-flop in $last"
      }
      set pin [[$block findInst $flop] findITerm CLK]
      set other ""
      foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$other eq "" && $net ne "NULL" && $net ne [$pin getNet] && [$bterm getIoType] eq "INPUT"
            && [string match *clk* [$bterm getName]]} {
          set other $net
        }
      }
      if {$other eq ""} {
        error "spare_fault: no other clock port for $flop"
      }
      $pin disconnect
      $pin connect $other
      puts "moved $flop/CLK to [$other getName]"
    }
  }
  default {
    error "spare_fault: unknown fault $::env(SPARE_FAULT)"
  }
}
write_def $::env(BAD_DEF)
