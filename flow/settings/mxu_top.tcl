# Top level settings

# Cells
# Small xp cells crowd pin access, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set tap_cell TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# Routing layers
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7

# Floorplan
# Four slices stand as two mirrored pairs either side of the spine, so that
# every slice's pins face the spine and its operation pins lie at the end
# nearest the spine centre. A channel runs between the south and north
# pairs, and routing bands run along the south and north edges.
set floorplan_style partitions
set core_utilization {}
set core_margin 1.08
set spine_width 30.24
set channel_height 11.88
set band_height 11.88
set partition_places {
  u_slice0 south_west R0
  u_slice1 south_east MY
  u_slice2 north_west MX
  u_slice3 north_east R180
}

# Pins
# The core ports, the L2 load return, the ring input and the scan inputs
# enter at the south edge, with clk near its centre. The L2 store, the ring
# output and the scan outputs leave at the north edge.
set pin_layer_side M4
set pin_layer_end M5
set pin_pitch 0.096
set pin_groups {
  bottom {core0_* core1_*}
  bottom {ring_in_* scan_in*}
  bottom {rst_n ring_rst_n scan_en ring_clk}
  bottom {clk}
  bottom {l2_ld_*}
  bottom {core2_* core3_*}
  top {l2_st_*}
  top {ring_out_* scan_out*}
}

# Macros
set macro_master {}
set macro_orientation {}
set macro_halo 1.08

# Power grid
# Rails join M5 straps in the spine and bands, and these join an M8 and M9
# mesh by via stacks. Over each slice, M6 and M7 straps join its M5 straps to
# the mesh.
set pdn_pin_layer M9
set pdn_core_stripes {
  M5 0.12 0.072 5.4
  M8 1.6 1.0 20.0
  M9 1.6 1.0 20.0
}
set pdn_core_connects {
  {M1 M2}
  {M2 M5}
  {M5 M8}
  {M8 M9 -cut_pitch 0.114}
}
set pdn_macro_master mxu_slice
set pdn_macro_stripes {
  M6 0.288 0.096 5.4
  M7 0.544 0.096 10.8
}
set pdn_macro_connects {
  {M5 M6}
  {M6 M7 -cut_pitch {0.34 0.08}}
  {M7 M8}
}

# Scan
# Chains by clock. The ring_clk flops have a chain of their own, and
# synchronizer first stages stay off the chains.
set scan_chains {
  clk {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30}
  ring_clk {31}
}
set scan_max_length 600
set scan_exclude {*stage1*}
set scan_strip_height 2.0
set scan_flow north
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.60
