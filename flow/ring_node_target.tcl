# Netlist that the ECO aims at

source flow/platform.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]

# Read the edit
source $::env(ECO_CONE)
puts "target: [llength $eco_ports] new ports, [llength $eco_cells] cells to add, [llength $eco_sinks] register pins to move, [llength $eco_dead] cells to remove"

# Add the strap ports
foreach port $eco_ports {
  set net [odb::dbNet_create $block $port]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType INPUT
  $bterm setSigType SIGNAL
}

# Add the new cells and nets
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "target: $name/$pin names $net_name, which the layout lacks"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Move the register pins to the new cone
set touched [dict create]
foreach sink $eco_sinks {
  lassign $sink inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  dict set touched [$old getName] 1
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# Remove the dead gates
# A listed cell goes only once none of its outputs has a load.
set removed {}
set remaining $eco_dead
while {[llength $remaining]} {
  set kept {}
  foreach name $remaining {
    set inst [$block findInst $name]
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} {
      lappend kept $name
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
    odb::dbInst_destroy $inst
    lappend removed $name
  }
  if {[llength $kept] == [llength $remaining]} {
    error "target: [llength $kept] listed cells still drive loads, such as [lindex $kept 0]"
  }
  set remaining $kept
}

# Drop the nets left with no terminal
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr nets_removed
  }
}
puts "target: [llength $new_insts] cells added, [llength $removed] removed, $nets_removed nets removed"

# Write the netlist
write_verilog $results/eco_target.v
puts "target: netlist in $results/eco_target.v"
