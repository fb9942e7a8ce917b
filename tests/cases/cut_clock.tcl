# Netlist with one register's clock cut

# Take the netlist, an escaped instance name in it and the file to write
lassign $argv netlist instance out
set file [open $netlist]
set text [read $file]
close $file

# Find the instance
set name "\\$instance "
set start [string first $name $text]
if {$start < 0 || [string first $name $text [expr {$start + 1}]] >= 0} {
  puts "cut: $instance is not named exactly once in $netlist"
  exit 1
}

# Cut its clock pin
set open [string first ".CLK(" $text $start]
set close [string first ")" $text $open]
set statement_end [string first ";" $text $start]
if {$open < 0 || $open > $statement_end} {
  puts "cut: $instance has no CLK pin"
  exit 1
}
set net [string range $text [expr {$open + 5}] [expr {$close - 1}]]
set text [string replace $text [expr {$open + 5}] [expr {$close - 1}]]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "cut: $out has $instance off its clock net $net"
