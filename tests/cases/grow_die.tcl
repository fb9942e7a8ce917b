# Layout with a die beyond the parent's region

# Moves the die's east edge (GROW=width) or north edge (GROW=height) to half
# a micron beyond the level's limit of 190 um or 140 um, for the floorplan
# check to catch.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set x1 [$die xMax]
set y1 [$die yMax]
switch $::env(GROW) {
  width {set x1 [expr {round(190.5 * $dbu)}]}
  height {set y1 [expr {round(140.5 * $dbu)}]}
  default {error "grow_die: GROW is width or height"}
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $x1 $y1]
puts [format "die grown to %.3f x %.3f um" [expr {double($x1 - [$die xMin]) / $dbu}] [expr {double($y1 - [$die yMin]) / $dbu}]]
write_def $::env(BAD_DEF)
