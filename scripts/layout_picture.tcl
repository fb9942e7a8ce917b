# Layout picture

set platform $::env(PLATFORM_DIR)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $::env(LEFS) {
  read_lef $file
}
read_def $::env(DEF)

# Draw the whole die, in um per pixel
set resolution 0.04
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
