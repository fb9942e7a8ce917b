#!/usr/bin/env tclsh
# Netlist copy without some output ports

# Usage: drop_ports.tcl IN OUT PORT..
# Each port leaves the module header and becomes a plain wire, so its driver
# stays and nothing else changes.
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

foreach port $ports {
  set before [string length $text]
  regsub "\\m$port,\\s*" $text "" text
  regsub ",\\s*$port\\)" $text ")" text
  regsub "\\moutput(\\s+\\\[\[0-9:\]+\\\])?\\s+$port;" $text "wire\\1 $port;" text
  if {[string length $text] == $before} {
    puts stderr "drop_ports: no output port $port in $source"
    exit 1
  }
  puts "drop_ports: $port is a wire in $target"
}

set file [open $target w]
puts -nonewline $file $text
close $file
