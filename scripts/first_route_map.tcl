# Congestion of the first global route

set clock_tree_built 1
source flow/corners.tcl
open_stage 4_cts.odb
set out $::env(MAP_DIR)

# Route once, without the rounds that remove overflow
global_route -congestion_iterations 0 -allow_congestion -guide_file $out/first_route.guide -verbose

# Write the capacity and usage of every gcell and layer
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set file [open $out/first_route.tsv w]
puts $file "# gcell [lindex [$grid getGridX] 1] dbu, [$block getDbUnitsPerMicron] dbu per um"
puts $file "layer\tx\ty\tcapacity\tusage"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      puts $file "$name\t$i\t$j\t[$grid getCapacity $layer $i $j]\t[$grid getUsage $layer $i $j]"
    }
  }
}
close $file
puts "map: $columns x $rows gcells written to $out/first_route.tsv"
