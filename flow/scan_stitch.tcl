# Scan stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect a pin to the net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch the chains of each clock
# Each clock's scan flops are cut into bands, one band a chain, and a chain
# runs through its band in strips of about scan_strip_height, alternating in
# direction. With scan_flow east the bands are stacked by height and each
# chain starts and ends at the east edge. With scan_flow north the bands
# stand side by side and each chain runs from the south edge to the north.
set strip [expr {$scan_strip_height * $dbu}]
dict for {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $chains]
  set per_chain [expr {([llength $flops] + $count - 1) / $count}]
  if {$per_chain >= $scan_max_length} {
    error "scan: $per_chain flops a chain on $clock, limit $scan_max_length"
  }
  if {$scan_flow eq "east"} {
    set flops [lsort -integer -decreasing -index 2 $flops]
  } else {
    set flops [lsort -integer -increasing -index 1 $flops]
  }

  foreach chain $chains {
    set band [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    if {![llength $band]} {
      error "scan: chain $chain on $clock is empty"
    }

    # Order the band in strips
    # An east chain takes an even number of strips, so that it ends where it
    # started.
    set ys [lsort -integer [lmap flop $band {lindex $flop 2}]]
    set low [lindex $ys 0]
    set high [lindex $ys end]
    set strips [expr {max(1, round(($high - $low) / $strip))}]
    if {$scan_flow eq "east"} {
      set strips [expr {2 * max(1, round(($high - $low) / $strip / 2.0))}]
    }
    set strip_height [expr {max(1.0, double($high - $low + 1) / $strips)}]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      if {$scan_flow eq "east"} {
        set index [expr {min($strips - 1, int(($high - $y) / $strip_height))}]
        lappend keyed [list $index [expr {$index % 2 ? $x : -$x}] $inst]
      } else {
        set index [expr {min($strips - 1, int(($y - $low) / $strip_height))}]
        lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $inst]
      }
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # Take the flops of one clock net at a time within each block
    # A hop between flops under different clock gates meets the skew between
    # their branches, and at FF most such hops needed hold buffers on SI.
    # Within blocks of scan_gate_block height the chain visits each clock
    # net's flops in strip order before it moves on to the next net.
    if {[info exists scan_gate_block]} {
      set block_height [expr {$scan_gate_block * $dbu}]
      set keyed {}
      set position 0
      foreach inst $order {
        lassign [$inst getLocation] x y
        set net [[$inst findITerm CLK] getNet]
        lappend keyed [list [expr {int(($y - $low) / $block_height)}] [$net getName] [incr position] $inst]
      }
      set keyed [lsort -index 1 $keyed]
      set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 3}]
    }

    # Join scan_in, the flops in order, and scan_out
    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # Drive scan_out from the last flop through a buffer, in place of its tie
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $order] flops on $clock"
  }
}
