# Netlist with a delay cell driving one slice pin

# Take the top netlist, a slice instance, one of its pins, the delay cell and the file to write
lassign $argv netlist slice pin cell out
set file [open $netlist]
set text [read $file]
close $file

# Find the net on the slice pin
set start [string first " $slice (" $text]
if {$start < 0} {
  puts "slow: no instance $slice in $netlist"
  exit 1
}
set statement [string range $text $start [string first ";" $text $start]]
if {![regexp "\\.$pin\\((\[^(){}\]+)\\)" $statement -> net]} {
  puts "slow: $slice has no pin $pin on a net of its own in $netlist"
  exit 1
}
set net [string trim $net]

# Find the buffer that drives it
# Only a buffer is swapped, because the delay cell has the same pins and
# function, so the nets and their parasitics stay valid.
set output [string first ".Y($net)" $text]
if {$output < 0 || [string first ".Y($net)" $text [expr {$output + 1}]] >= 0} {
  puts "slow: net $net is not driven exactly once by a Y pin"
  exit 1
}
set driver_start [expr {[string last ";" $text $output] + 1}]
if {![regexp {^\s*(\S+)\s+(\S+)\s*\(} [string range $text $driver_start $output] -> master instance]} {
  puts "slow: no cell found before .Y($net)"
  exit 1
}
if {![string match BUFx* $master]} {
  puts "slow: $net is driven by $instance ($master), which is no buffer"
  exit 1
}

# Swap it for the delay cell
set master_start [string first $master $text $driver_start]
set text [string replace $text $master_start [expr {$master_start + [string length $master] - 1}] $cell]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "slow: $out has $instance on net $net to $slice/$pin as $cell in place of $master"
