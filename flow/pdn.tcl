# Power grid

source flow/platform.tcl
open_stage 2_2_scan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows. Straps carry both nets, and those on
# the pin layer are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch} $pdn_core_stripes {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 2}] -extend_to_core_ring
}
foreach connect $pdn_core_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# Join the macros
# A macro grid reaches each macro's own supply pins from the straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $pdn_macro_master \
  -halo [lrepeat 4 $macro_halo]
foreach {layer width spacing pitch} $pdn_macro_stripes {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$pitch / 2}]
}
foreach connect $pdn_macro_connects {
  add_pdn_connect -grid macros -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 2_3_pdn
