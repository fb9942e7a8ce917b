# Slice partition settings

# Cells
# Small xp cells crowd pin access, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set tap_cell TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# Routing layers
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M5

# Floorplan
# Release 4.0's slice is landscape, about 75 x 51 um, so that two columns
# of slices and the spine fit the parent's 190 um and two rows with the
# bands and the channel its 140 um. The core keeps the area of release 3.0
# at 54% of the synthesized cells and memories: 181 rows (48.87 um) by
# 1,347 sites (72.738 um).
set core_utilization 0.54
set core_sites 1347
set core_rows 181
set core_margin 1.08
set partition_places {}

# Pins
# Every pin is on the spine-facing (east) edge, on M4 as in release 3.0.
# The 365 pins take two M4 tracks each (0.096 um), 34.9 um of the 48.9 um
# edge. The operation and swap pins sit at the north end, nearest the spine
# centre once the slices are mirrored, and the drain pins fill the rest.
set pin_layer_side M4
set pin_layer_end M5
set pin_pitch 0.096
set pin_groups {
  right {op_valid op_mul op_bank op_a* op_b*}
  right {swap_*}
  right {clk rst_n scan_en scan_in* scan_out*}
  right {drain_valid drain_bank drain_row drain_data*}
}

# Memories
# The two memories (28 um tall) no longer stack in the 48.9 um core, so they
# stand side by side at the far (west) edge, both mirrored so that their
# pins, all on the macro's left edge, face east. The outer memory's pins
# face the inner one's back across an 8.64 um channel that holds no cell:
# its 208 wires (64 of them to the mask's tie cells) turn south there on M3
# and M5. The row stands against the core's north edge, so that they all
# pass under the inner memory through one 18 um passage.
set macro_master fakeregfile_64x64
set macro_orientation MY
set macro_gap 8.64
set macro_halo 2.16
set macro_row_edge north

# Power grid
# Rails join M5 straps, which carry both nets and are the block's supply
# pins. The memories' M4 supply pins join the same straps. At a 5.4 um
# pitch the memories dropped 0.98% of VDD, so the straps are 2.7 um apart,
# which crosses each memory with three pairs.
set pdn_pin_layer M5
set pdn_core_stripes {
  M5 0.12 0.072 2.7
}
set pdn_core_connects {
  {M1 M2}
  {M2 M5}
}
set pdn_macro_master fakeregfile_64x64
set pdn_macro_stripes {}
set pdn_macro_connects {
  {M4 M5}
}

# Scan
# Chains by clock. Synchronizer first stages stay off the chains.
set scan_chains {clk {0 1 2 3}}
set scan_max_length 600
set scan_exclude {*stage1*}
set scan_strip_height 2.0
set scan_flow east
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.62

# Spare cells
# The mix, the distance and the units where fixes are likely follow the
# plan. The clock gate enables spread over the array, one seed for each PE
# row's gates.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_R 1
  buf BUFx4f_ASAP7_75t_L 1
  delay BUFx2_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_rows 4
set spare_distance 12.0
set spare_channel_distance {}
set spare_htree_clearance 2.16
# More than 24 clusters of 12 would pass 3% of the synthesized cells, so the
# placement stops there rather than at the floorplan check.
set spare_max_clusters 24
set spare_units {
  "bank select"         {^op_(bank|valid|mul)_q}
  "clock gates, row 0"  {^g_row\[0\]\..*u_icg$}
  "clock gates, row 1"  {^g_row\[1\]\..*u_icg$}
  "spill and fill"      {^(u_swap\.|swap_[a-z_]+_q)}
  "drain selection"     {^drain_(valid|row|bank)_q}
}
set spare_report_units {
  "bank select"         {^(op_(bank|valid|mul)_q|g_row.*\.(update|copy)_(bank|valid|mul))}
  "clock gates"         {u_icg$}
  "spill and fill"      {^(u_swap\.|swap_[a-z_]+_q)}
  "drain selection"     {^drain_(valid|row|bank)_q}
  "drain data"          {^drain_data}
  "operand inputs"      {^op_[ab]_q}
  "PE row 0"            {^g_row\[0\]}
  "PE row 1"            {^g_row\[1\]}
}

# Views
# The top starts from views of the placed slice, before its clock tree.
set view_source 3_place

# Clock tree
set port_buffer BUFx2_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew 30
set cts_cluster_size 20

# Memory clock gates
set cts_memory_gate ICGx5_ASAP7_75t_L
set memory_clock_offset 3.0

# Timing repair
# The memories ask 50 ps of hold at every input, and sign-off reads hold a
# few picoseconds worse on extracted wires than the estimates do.
set setup_margin 20
set hold_margin 15
set hold_buffer_limit 10
set hold_buffer_share 0.08

# Timing ECO on the routed layout
# Hold at FF gets 10 ps: 2.4 ps between sign-off and the router on the same
# extraction, 4 to 6 ps that flat timing takes from hold inside a block, and
# about 1.5 ps for rerouting. Setup gets 12 ps, since the PE loop read 7.6
# ps worse flat than alone on release 1.2, with the same 2.4 and 1.5 ps.
set eco_setup_margin 12
set eco_hold_margin 10

# Routing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
