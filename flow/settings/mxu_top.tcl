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
# The outline is the parent's region of release 4.0, at most 190 um wide and
# 140 um tall; the core is the largest on whole sites and rows inside it.
# Four slices stand as two mirrored pairs at the core's corners, so that
# every slice's pins face the spine and its operation pins lie at the end
# nearest the spine centre. The spine takes the width between the columns,
# and the south band, the channel between the pairs and the north band
# share the height between the rows equally.
set die_size {190.0 140.0}
set core_utilization {}
set core_margin 1.08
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

# Node number straps
# Each strap takes the M5 track just east of the ring input bit that it is
# compared with. Release 1.1 put them there on free tracks, so every other
# pin keeps its place.
set pin_slots {
  ring_node_id[0] ring_in_data[36]
  ring_node_id[1] ring_in_data[37]
  ring_node_id[2] ring_in_data[38]
  ring_node_id[3] ring_in_data[39]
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
# The mesh and the straps over the slices are dense because each slice's
# 19.6 mW enters the top's grid through them; at 20 um and 5.4 um pitches the
# drop at the slices was 3.8% of VDD (top-r5). The M5 to M8 stacks take a
# wider cut pitch, since the default arrays broke V6 spacing and M6 width.
set pdn_core_stripes {
  M5 0.12 0.072 5.4
  M8 1.6 1.0 10.0
  M9 1.6 1.0 10.0
}
set pdn_core_connects {
  {M1 M2}
  {M2 M5}
  {M5 M8 -cut_pitch {0.34 0.08} -max_rows 2}
  {M8 M9 -cut_pitch 0.114}
}
set pdn_macro_master mxu_slice
set pdn_macro_stripes {
  M6 0.288 0.096 2.7
  M7 0.544 0.096 5.4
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
# The slots' and ports' registers sit under many clock gates, and about
# 5,900 of 8,200 hops joined flops under different gates, 3,500 of them with
# hold buffers on SI, which took the hold buffers to 8.25% after the repair
# on global routes (cong-r8). Within 4 um blocks each gate's flops are taken
# together: hold buffers 4.7%, for 24 mm of hops between flops against 12 mm
# in the plain order (scan-r2).
set scan_gate_block 4.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.60

# Spare cells
# The mix, the distances and the units where fixes are likely follow the
# plan. Cells in the centre channel, which holds no spares, are served from
# the spine with the longer distance.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_R 1
  buf BUFx4f_ASAP7_75t_L 2
  delay BUFx2_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_rows 4
set spare_distance 31.0
set spare_channel_distance 67.0
set spare_htree_clearance 2.16
set spare_max_clusters 60
set spare_units {
  "command port 0"      {^g_port\[0\]\.}
  "command port 1"      {^g_port\[1\]\.}
  "command port 2"      {^g_port\[2\]\.}
  "command port 3"      {^g_port\[3\]\.}
  "scheduler"           {^u_sched\.}
  "slots of core 0"     {^u_slots\.g_core\[0\]\.}
  "slots of core 1"     {^u_slots\.g_core\[1\]\.}
  "slots of core 2"     {^u_slots\.g_core\[2\]\.}
  "slots of core 3"     {^u_slots\.g_core\[3\]\.}
  "drain control"       {^u_drain\.(base|credit_(available|count)|done|drain|next|rsp)}
  "drain merge"         {^u_drain\.(l|merge_data)\[}
  "ring node"           {^u_ring\.(u_node|u_status_receive|u_config_send|u_ring_settle)}
  "ring counters"       {^u_ring\.(u_counters|u_status_send|u_config_receive)}
}
# The ring node takes two clusters. One register read in release 2.2 took
# ten of the fifteen cells of its only cluster, and left the drain and slot
# cells around it without an AND term in reach.
set spare_unit_clusters {"ring node" 2}
# Each ring node cluster also takes a ring_clk flip-flop and an AO22 beyond
# the mix. The metal-only fix of release 4.1 used the top's only ring_clk
# spare flip-flop and the AO22s around the node, so a further fix in the
# ring domain would have needed new base layers.
set spare_unit_mix {
  "ring node" {
    ring_flop SDFHx1_ASAP7_75t_R 1
    ring_ao22 AO22x1_ASAP7_75t_L 1
  }
}
set spare_role_clocks {ring_flop ring_clk}
# The queues' flops pack the south band, where legalizing the spares with
# the other cells spread a cluster to 3.5 um. The spares are held where
# they are placed, and the other cells move around them.
set spare_hold_before_legalizing 1
# The clock tree put a buffer of a slot gate's tree 42.5 um from the nearest
# cluster, in the north band's east end, where no cell stood when the spares
# were placed (record-4.3a). Points of the free rows are served as well.
set spare_serve_free 1
set spare_serve_pitch 2.0
set spare_report_units {
  "command ports"       {^g_port\[[0-3]\]\.u_port\.[^g]}
  "command queues"      {^g_port\[[0-3]\]\.u_port\.g_storage}
  "scheduler"           {^u_sched\.}
  "operand slots"       {^u_slots\.}
  "drain"               {^u_drain\.}
  "ring"                {^u_ring\.}
  "spine launch"        {^u_spine\.}
  "L2 load landing"     {^u_landing\.}
}

# Clock tree
# The core clock reaches the slices and the top's own tree through the
# H-tree, built by its own script. The top's tree hangs on the root output,
# one buffer stage ahead of the slice taps, and the script trims the taps,
# a delay buffer after each tap, the tree's root and its upper levels to
# bring the top's registers to the slices' at both corners. Below the root
# the tree builder works as in the slice, with LVT buffers and a
# non-default rule on every level above the registers, which cut the top's
# wire delay by about 5 ps at SS (top-r13). In the landscape slice of
# release 4.0 the slices' registers come about 23 ps later at SS, so the
# top was 15.6 ps early at SS with every buffer of two upper levels in RVT
# (land-r1). The trim now reaches three levels and may give the taps LVT,
# which both move the SS offset about three times as far as the FF one.
set htree_script flow/htree.tcl
set htree_root_buffer BUFx16f_ASAP7_75t_R
set htree_tap_buffer BUFx12f_ASAP7_75t_R
set htree_delay_buffer BUFx2_ASAP7_75t_R
set htree_tap_trim_cells {BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set htree_trim_cells {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_R \
  BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set htree_trim_flavour R
set htree_trim_levels 3
set htree_slice_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set htree_tree_ndr full
# The placement estimate misses part of the extracted wire and the slower
# edge that a tap or a slice delay buffer gives the slice's clock pin. The
# flat offset came out this much below the script's raw estimate on
# power-r1, the first routed top with the register gates of release 4.2
# (land-r1 gave -5.2 ps at SS and -3.0 ps at FF).
set htree_estimate_bias {slow -3.9 fast -1.6}
# The trim aims the offset a little late at FF rather than at zero. The
# slices' input hold budget (30 ps after their registers' clock at FF) holds
# only while the spine's launch registers are clocked a few picoseconds after
# the slices' registers at FF: power-r2 came out at -8.0 ps at SS and +1.8 ps
# at FF, and its earliest slice input arrived at 27.5 ps. With the corners
# about 10 ps apart, -4 and +6 ps keep both inside the 10 ps limit.
set htree_offset_aim {slow -4.0 fast 6.0}
set htree_trunk_layers M7
set htree_layers M6-M7
set htree_tap_gap 1.0
set port_buffer BUFx2_ASAP7_75t_R
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 30
set cts_cluster_size 20

# Timing repair
# Scan chains cross between gated and free branches of the top's tree, so
# hold repair needs more buffers than in the slice. The top has no memory
# inputs, so a smaller hold margin than the slice's serves.
set setup_margin 20
# The margin is 5 ps rather than 2: timed flat, the mean clock arrival that
# the port budgets count from takes in the slices' registers, which lies
# up to 5.0 ps before the top's own mean at FF while the top's registers
# are clocked at most 10 ps after the slices' (8,004 of 16,071 registers).
set hold_margin 5
set hold_buffer_limit 30
set hold_buffer_share 0.08

# Hold repair on global routes
# A margin just under zero stops the padding of ends that already meet hold,
# which the router's repair adds for crosstalk that sign-off does not time.
set route_hold_margin -0.5

# Timing ECO on the routed layout
# Both margins are read on extracted wires. Hold at FF gets 9 ps: sign-off
# read the top's worst shift path 2.4 ps below the router (1.9 against 4.3
# ps, top-r7), the flat reference of the top's inputs lies up to 5.0 ps
# before the top's own mean, and rerouting leaves about 1.5 ps. Setup gets
# 10 ps, which the last runs never came near.
set eco_setup_margin 10
set eco_hold_margin 9

# Routing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
