# Scan flop swap

source flow/platform.tcl
open_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every plain flop for its scan twin
# A flop whose name matches scan_exclude is a synchronizer's first stage and
# stays plain. Flops with an asynchronous clear have no twin and stay too.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} continue
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [$inst getName] ([$master getName])"
  }

  # Rebuild the flop on the twin, since their pin counts differ
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer stages kept plain"

write_stage 2_2_scan
