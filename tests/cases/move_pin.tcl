# Layout with one pin off its edge

# Moves the first signal pin of the placed layout to the middle of the die's
# west edge, where neither level has pins, for the floorplan check to catch.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [lindex [lsort -dictionary [lmap term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  $term getName
}]] 0]
set pin [lindex [[$block findBTerm $bterm] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] [expr {$y - 12}] [expr {[$die xMin] + 96}] [expr {$y + 12}]
puts "moved $bterm to the west edge"
write_def $::env(BAD_DEF)
