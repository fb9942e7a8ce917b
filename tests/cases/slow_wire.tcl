# Parasitics with one slice input wire made slow

# Take the top netlist and SPEF, a slice instance, one of its pins, the factor on the wire's resistance and the file to write
lassign $argv netlist spef slice pin factor out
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
set net [string trimleft [string trim $net] "\\"]

# Find the net's number in the name map
# SPEF escapes every character that is no letter, digit or underscore.
set file [open $spef]
set lines [split [read $file] \n]
close $file
set number ""
foreach line $lines {
  if {[string match "\*D_NET *" $line]} break
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [string map {\\ ""} $name] eq $net} {
    set number $index
    break
  }
}
if {$number eq ""} {
  puts "slow: net $net is not in the name map of $spef"
  exit 1
}

# Scale the resistors of that net
# Coupling capacitors have the same form as resistors, so only lines under
# *RES count.
set inside 0
set section ""
set resistors 0
set output {}
foreach line $lines {
  if {[regexp {^\*D_NET (\S+) } $line -> name]} {
    set inside [expr {$name eq "*$number"}]
  }
  regexp {^\*(CONN|CAP|RES|END)\s*$} $line -> section
  if {$inside && $section eq "RES" && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> index from to value]
      && [string is double $value]} {
    set line "$index $from $to [expr {$value * $factor}]"
    incr resistors
  }
  lappend output $line
}
if {$resistors == 0} {
  puts "slow: net $net (*$number) has no resistors in $spef"
  exit 1
}

set file [open $out w]
puts -nonewline $file [join $output \n]
close $file
puts "slow: $out has $resistors resistors of net $net to $slice/$pin scaled by $factor"
