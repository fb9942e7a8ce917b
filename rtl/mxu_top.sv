// Matrix unit top

module mxu_top #(
  parameter int COLUMNS = 8,
  parameter int L2_STORE_CREDITS = 16
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         core0_cmd_valid,
  output logic         core0_cmd_ready,
  input  logic [1:0]   core0_cmd_op,
  input  logic [1:0]   core0_cmd_tile,
  input  logic [2:0]   core0_cmd_slot,
  input  logic [31:0]  core0_cmd_addr,
  output logic         core0_rsp_valid,
  output logic [1:0]   core0_rsp_tile,
  output logic         core0_rsp_load,
  output logic [2:0]   core0_rsp_slot,

  input  logic         core1_cmd_valid,
  output logic         core1_cmd_ready,
  input  logic [1:0]   core1_cmd_op,
  input  logic [1:0]   core1_cmd_tile,
  input  logic [2:0]   core1_cmd_slot,
  input  logic [31:0]  core1_cmd_addr,
  output logic         core1_rsp_valid,
  output logic [1:0]   core1_rsp_tile,
  output logic         core1_rsp_load,
  output logic [2:0]   core1_rsp_slot,

  input  logic         core2_cmd_valid,
  output logic         core2_cmd_ready,
  input  logic [1:0]   core2_cmd_op,
  input  logic [1:0]   core2_cmd_tile,
  input  logic [2:0]   core2_cmd_slot,
  input  logic [31:0]  core2_cmd_addr,
  output logic         core2_rsp_valid,
  output logic [1:0]   core2_rsp_tile,
  output logic         core2_rsp_load,
  output logic [2:0]   core2_rsp_slot,

  input  logic         core3_cmd_valid,
  output logic         core3_cmd_ready,
  input  logic [1:0]   core3_cmd_op,
  input  logic [1:0]   core3_cmd_tile,
  input  logic [2:0]   core3_cmd_slot,
  input  logic [31:0]  core3_cmd_addr,
  output logic         core3_rsp_valid,
  output logic [1:0]   core3_rsp_tile,
  output logic         core3_rsp_load,
  output logic [2:0]   core3_rsp_slot,

  input  logic         l2_ld_valid,
  output logic         l2_ld_ready,
  input  logic [1:0]   l2_ld_core,
  input  logic [127:0] l2_ld_data,

  output logic         l2_st_valid,
  output logic         l2_st_last,
  output logic [1:0]   l2_st_core,
  output logic [31:0]  l2_st_addr,
  output logic [255:0] l2_st_data,
  input  logic         l2_st_credit,

  input  logic         ring_in_valid,
  input  logic [41:0]  ring_in_data,
  input  logic [3:0]   ring_node_id,
  output logic         ring_out_valid,
  output logic [41:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Core command bundles
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0][1:0]   cmd_op;
  logic [3:0][1:0]   cmd_tile;
  logic [3:0][2:0]   cmd_slot;
  logic [3:0][31:0]  cmd_addr;
  logic [3:0]        rsp_valid;
  logic [3:0][1:0]   rsp_tile;
  logic [3:0]        rsp_load;
  logic [3:0][2:0]   rsp_slot;

  // Resets
  logic              core_rst_n;
  logic              south_rst_n;
  logic              centre_rst_n;
  logic              north_rst_n;
  logic [3:0]        slice_rst_n;

  // Queue heads and reservations
  logic [3:0]        core_enable;
  logic [3:0]        reserve;
  logic [3:0][2:0]   reserve_slot;
  logic [3:0][7:0]   slot_pending;
  logic [3:0]        loads_waiting;
  logic [3:0]        store_in_drain;
  logic [3:0]        head_pop;
  logic [3:0]        head_valid;
  logic [3:0][1:0]   head_op;
  logic [3:0][1:0]   head_tile;
  logic [3:0][2:0]   head_slot;
  logic [3:0][31:0]  head_addr;

  // Operand slots
  logic              beat_write;
  logic [1:0]        beat_core;
  logic [2:0]        beat_slot;
  logic [127:0]      beat_data;
  logic [3:0][7:0][127:0] slot_data;
  logic [3:0][7:0]   slot_written;

  // Grants
  logic              mac_grant;
  logic              grant_valid;
  logic [1:0]        grant_core;
  logic [2:0]        grant_slot;
  logic              grant_bank;
  logic              grant_mul;
  logic              store_grant;
  logic [1:0]        store_core;
  logic              store_bank;
  logic              drain_active;
  logic              drain_bank;
  logic              credit_available;

  // Status events
  logic              event_outer_product;
  logic              event_swap;
  logic              event_stall;
  logic [3:0]        error_beat;
  logic              error_credit;
  logic              error_store_address;

  // Slice ports
  logic [3:0]                  slice_op_valid;
  logic [3:0]                  slice_op_mul;
  logic [3:0]                  slice_op_bank;
  logic [3:0][15:0]            slice_op_a;
  logic [3:0][8*COLUMNS-1:0]   slice_op_b;
  logic [3:0]                  slice_swap_valid;
  logic [3:0]                  slice_swap_bank;
  logic [3:0]                  slice_swap_spill;
  logic [3:0]                  slice_swap_fill;
  logic [3:0][3:0]             slice_swap_out_ctx;
  logic [3:0][3:0]             slice_swap_in_ctx;
  logic [3:0]                  slice_drain_valid;
  logic [3:0]                  slice_drain_bank;
  logic [3:0]                  slice_drain_row;
  logic [3:0][32*COLUMNS-1:0]  slice_drain_data;

  // Map the core ports
  assign cmd_valid = {core3_cmd_valid, core2_cmd_valid, core1_cmd_valid, core0_cmd_valid};
  assign cmd_op = {core3_cmd_op, core2_cmd_op, core1_cmd_op, core0_cmd_op};
  assign cmd_tile = {core3_cmd_tile, core2_cmd_tile, core1_cmd_tile, core0_cmd_tile};
  assign cmd_slot = {core3_cmd_slot, core2_cmd_slot, core1_cmd_slot, core0_cmd_slot};
  assign cmd_addr = {core3_cmd_addr, core2_cmd_addr, core1_cmd_addr, core0_cmd_addr};

  assign core0_cmd_ready = cmd_ready[0];
  assign core1_cmd_ready = cmd_ready[1];
  assign core2_cmd_ready = cmd_ready[2];
  assign core3_cmd_ready = cmd_ready[3];
  assign core0_rsp_valid = rsp_valid[0];
  assign core1_rsp_valid = rsp_valid[1];
  assign core2_rsp_valid = rsp_valid[2];
  assign core3_rsp_valid = rsp_valid[3];
  assign core0_rsp_tile = rsp_tile[0];
  assign core1_rsp_tile = rsp_tile[1];
  assign core2_rsp_tile = rsp_tile[2];
  assign core3_rsp_tile = rsp_tile[3];
  assign core0_rsp_load = rsp_load[0];
  assign core1_rsp_load = rsp_load[1];
  assign core2_rsp_load = rsp_load[2];
  assign core3_rsp_load = rsp_load[3];
  assign core0_rsp_slot = rsp_slot[0];
  assign core1_rsp_slot = rsp_slot[1];
  assign core2_rsp_slot = rsp_slot[2];
  assign core3_rsp_slot = rsp_slot[3];

  // Synchronize the core reset
  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  // Reset tree, one flop per region and per slice
  always_ff @(posedge clk) begin
    south_rst_n <= core_rst_n;
    centre_rst_n <= core_rst_n;
    north_rst_n <= core_rst_n;
    slice_rst_n <= {4{core_rst_n}};
  end

  // Command ports
  for (genvar c = 0; c < 4; c++) begin : g_port
    mxu_cmd_port u_port (
      .clk            (clk),
      .rst_n          (south_rst_n),
      .ready_rst_n    (core_rst_n),
      .scan_en        (scan_en),
      .core_enable    (core_enable[c]),
      .cmd_valid      (cmd_valid[c]),
      .cmd_ready      (cmd_ready[c]),
      .cmd_op         (cmd_op[c]),
      .cmd_tile       (cmd_tile[c]),
      .cmd_slot       (cmd_slot[c]),
      .cmd_addr       (cmd_addr[c]),
      .rsp_load       (rsp_load[c]),
      .rsp_slot       (rsp_slot[c]),
      .slot_pending   (slot_pending[c]),
      .store_in_drain (store_in_drain[c]),
      .reserve        (reserve[c]),
      .reserve_slot   (reserve_slot[c]),
      .head_pop       (head_pop[c]),
      .head_valid     (head_valid[c]),
      .head_op        (head_op[c]),
      .head_tile      (head_tile[c]),
      .head_slot      (head_slot[c]),
      .head_addr      (head_addr[c])
    );
  end

  // L2 load return
  mxu_landing u_landing (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .ready_rst_n   (core_rst_n),
    .l2_ld_valid   (l2_ld_valid),
    .l2_ld_ready   (l2_ld_ready),
    .l2_ld_core    (l2_ld_core),
    .l2_ld_data    (l2_ld_data),
    .reserve       (reserve),
    .reserve_slot  (reserve_slot),
    .slot_pending  (slot_pending),
    .loads_waiting (loads_waiting),
    .beat_write    (beat_write),
    .beat_core     (beat_core),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data),
    .error_beat    (error_beat)
  );

  mxu_slots u_slots (
    .clk          (clk),
    .rst_n        (centre_rst_n),
    .scan_en      (scan_en),
    .beat_write   (beat_write),
    .beat_core    (beat_core),
    .beat_slot    (beat_slot),
    .beat_data    (beat_data),
    .slot_data    (slot_data),
    .slot_written (slot_written)
  );

  // Scheduler
  mxu_sched u_sched (
    .clk                 (clk),
    .rst_n               (south_rst_n),
    .head_valid          (head_valid),
    .head_op             (head_op),
    .head_tile           (head_tile),
    .head_slot           (head_slot),
    .head_pop            (head_pop),
    .slot_pending        (slot_pending),
    .loads_waiting       (loads_waiting),
    .drain_active        (drain_active),
    .drain_bank          (drain_bank),
    .credit_available    (credit_available),
    .mac_grant           (mac_grant),
    .grant_valid         (grant_valid),
    .grant_core          (grant_core),
    .grant_slot          (grant_slot),
    .grant_bank          (grant_bank),
    .grant_mul           (grant_mul),
    .store_grant         (store_grant),
    .store_core          (store_core),
    .store_bank          (store_bank),
    .swap_valid          (slice_swap_valid),
    .swap_bank           (slice_swap_bank),
    .swap_spill          (slice_swap_spill),
    .swap_fill           (slice_swap_fill),
    .swap_out_ctx        (slice_swap_out_ctx),
    .swap_in_ctx         (slice_swap_in_ctx),
    .event_outer_product (event_outer_product),
    .event_swap          (event_swap),
    .event_stall         (event_stall)
  );

  // Operand read and launch
  mxu_spine #(
    .COLUMNS (COLUMNS)
  ) u_spine (
    .clk          (clk),
    .rst_n        (centre_rst_n),
    .grant_valid  (grant_valid),
    .grant_core   (grant_core),
    .grant_slot   (grant_slot),
    .grant_bank   (grant_bank),
    .grant_mul    (grant_mul),
    .slot_data    (slot_data),
    .slot_written (slot_written),
    .op_valid     (slice_op_valid),
    .op_mul       (slice_op_mul),
    .op_bank      (slice_op_bank),
    .op_a         (slice_op_a),
    .op_b         (slice_op_b)
  );

  // Drain and store port
  mxu_drain #(
    .COLUMNS          (COLUMNS),
    .L2_STORE_CREDITS (L2_STORE_CREDITS)
  ) u_drain (
    .clk               (clk),
    .rst_n             (south_rst_n),
    .north_rst_n       (north_rst_n),
    .pin_rst_n         (core_rst_n),
    .scan_en           (scan_en),
    .store_grant       (store_grant),
    .store_core        (store_core),
    .store_bank        (store_bank),
    .head_tile         (head_tile),
    .head_addr         (head_addr),
    .drain_active      (drain_active),
    .drain_bank        (drain_bank),
    .credit_available  (credit_available),
    .store_in_drain    (store_in_drain),
    .slice_drain_valid (slice_drain_valid),
    .slice_drain_bank  (slice_drain_bank),
    .slice_drain_row   (slice_drain_row),
    .slice_drain_data  (slice_drain_data),
    .l2_st_valid       (l2_st_valid),
    .l2_st_last        (l2_st_last),
    .l2_st_core        (l2_st_core),
    .l2_st_addr        (l2_st_addr),
    .l2_st_data        (l2_st_data),
    .l2_st_credit      (l2_st_credit),
    .rsp_valid         (rsp_valid),
    .rsp_tile          (rsp_tile),
    .error_credit      (error_credit),
    .error_store_address (error_store_address)
  );

  // Slices
  // The slice is hardened once with its own COLUMNS, so it takes no
  // parameter from here, and the top's COLUMNS must equal the slice's.
  mxu_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .op_valid     (slice_op_valid[0]),
    .op_mul       (slice_op_mul[0]),
    .op_bank      (slice_op_bank[0]),
    .op_a         (slice_op_a[0]),
    .op_b         (slice_op_b[0]),
    .swap_valid   (slice_swap_valid[0]),
    .swap_bank    (slice_swap_bank[0]),
    .swap_spill   (slice_swap_spill[0]),
    .swap_fill    (slice_swap_fill[0]),
    .swap_out_ctx (slice_swap_out_ctx[0]),
    .swap_in_ctx  (slice_swap_in_ctx[0]),
    .drain_valid  (slice_drain_valid[0]),
    .drain_bank   (slice_drain_bank[0]),
    .drain_row    (slice_drain_row[0]),
    .drain_data   (slice_drain_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  mxu_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .op_valid     (slice_op_valid[1]),
    .op_mul       (slice_op_mul[1]),
    .op_bank      (slice_op_bank[1]),
    .op_a         (slice_op_a[1]),
    .op_b         (slice_op_b[1]),
    .swap_valid   (slice_swap_valid[1]),
    .swap_bank    (slice_swap_bank[1]),
    .swap_spill   (slice_swap_spill[1]),
    .swap_fill    (slice_swap_fill[1]),
    .swap_out_ctx (slice_swap_out_ctx[1]),
    .swap_in_ctx  (slice_swap_in_ctx[1]),
    .drain_valid  (slice_drain_valid[1]),
    .drain_bank   (slice_drain_bank[1]),
    .drain_row    (slice_drain_row[1]),
    .drain_data   (slice_drain_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  mxu_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .op_valid     (slice_op_valid[2]),
    .op_mul       (slice_op_mul[2]),
    .op_bank      (slice_op_bank[2]),
    .op_a         (slice_op_a[2]),
    .op_b         (slice_op_b[2]),
    .swap_valid   (slice_swap_valid[2]),
    .swap_bank    (slice_swap_bank[2]),
    .swap_spill   (slice_swap_spill[2]),
    .swap_fill    (slice_swap_fill[2]),
    .swap_out_ctx (slice_swap_out_ctx[2]),
    .swap_in_ctx  (slice_swap_in_ctx[2]),
    .drain_valid  (slice_drain_valid[2]),
    .drain_bank   (slice_drain_bank[2]),
    .drain_row    (slice_drain_row[2]),
    .drain_data   (slice_drain_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  mxu_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .op_valid     (slice_op_valid[3]),
    .op_mul       (slice_op_mul[3]),
    .op_bank      (slice_op_bank[3]),
    .op_a         (slice_op_a[3]),
    .op_b         (slice_op_b[3]),
    .swap_valid   (slice_swap_valid[3]),
    .swap_bank    (slice_swap_bank[3]),
    .swap_spill   (slice_swap_spill[3]),
    .swap_fill    (slice_swap_fill[3]),
    .swap_out_ctx (slice_swap_out_ctx[3]),
    .swap_in_ctx  (slice_swap_in_ctx[3]),
    .drain_valid  (slice_drain_valid[3]),
    .drain_bank   (slice_drain_bank[3]),
    .drain_row    (slice_drain_row[3]),
    .drain_data   (slice_drain_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Top chains are stitched in the layout
  assign scan_out[31:16] = '0;

  logic [15:0] unused_scan_in;
  assign unused_scan_in = scan_in[31:16];

  // Configuration ring and status
  mxu_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_node_id        (ring_node_id),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_enable         (core_enable),
    .event_outer_product (event_outer_product),
    .event_swap          (event_swap),
    .event_stall         (event_stall),
    .error_beat          (error_beat),
    .error_credit        (error_credit),
    .error_store_address (error_store_address),
    .scan_en             (scan_en)
  );

  // Fixed latencies from grant to the slice pins and to the store pins
  // Each check also needs core_rst_n high from the cycle before its grant to
  // the cycle before the check, because a short rst_n pulse clears the
  // pipeline behind a grant taken just before it. Every register copy of the
  // reset follows core_rst_n one cycle later, and the pin flops take it
  // directly.
  assert property (@(posedge clk) disable iff (south_rst_n !== 1'b1)
    {$past(core_rst_n, 1), $past(core_rst_n, 2), $past(core_rst_n, 3)} === '1
    && $past(mac_grant, 2) |-> slice_op_valid == 4'b1111);
  assert property (@(posedge clk) disable iff (south_rst_n !== 1'b1)
    {$past(core_rst_n, 1), $past(core_rst_n, 2), $past(core_rst_n, 3)} === '1
    && !$past(mac_grant, 2) |-> slice_op_valid == 4'b0000);
  assert property (@(posedge clk) disable iff (south_rst_n !== 1'b1)
    {$past(core_rst_n, 1), $past(core_rst_n, 2), $past(core_rst_n, 3), $past(core_rst_n, 4), $past(core_rst_n, 5),
     $past(core_rst_n, 6)} === '1
    && $past(store_grant, 5) |-> l2_st_valid);

endmodule
