# Hand-off constraints of one mode

set corner_names {slow}
set clock_tree_built 1
source flow/corners.tcl
read_db $results/6_final.odb
read_spef -corner slow $results/handoff/${design}_SS.spef

# Read the mode's constraints on the extracted layout
# Each port budget then counts from the register nearest the extracted mean
# clock arrival, as at sign-off.
set mode $::env(SDC_MODE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $results/handoff/${design}_$mode.sdc
puts "handoff: $mode constraints in $results/handoff/${design}_$mode.sdc"
