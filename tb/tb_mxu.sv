// Top-level testbench

`timescale 1ns/1ps

module tb_mxu;

  import mxu_model_pkg::*;

  localparam int CREDITS = 16;
  localparam int REG_CTRL = 0;
  localparam int REG_ERROR = 1;
  localparam int REG_OUTER_PRODUCTS = 2;
  localparam int REG_SWAPS = 3;
  localparam int REG_STALLS = 4;
  localparam int REG_REVISION = 5;
  localparam int MAX_ERRORS = 20;

  // Cycle figures of the stall count
  localparam int HEAD_DELAY = 3;
  localparam int LANDING_DELAY = 2;
  localparam int READY_DELAY = 2;
  localparam int STORE_ROW_DELAY = 5;
  localparam int PORT_DEPTH = 13;
  localparam int PORT_COMMANDS = 12;

  typedef struct {
    op_t          op;
    int           tile;
    int           slot;
    logic [31:0]  addr;
    logic [127:0] beat;
    int           beat_delay;
    longint       beat_at;
    int           gap;
    bit           wait_landed;
    bit           probe;
    bit           after_mac;
    bit           held;
  } command_t;

  typedef struct {
    int           slot;
    logic [127:0] beat;
    int           beat_delay;
    longint       beat_at;
    longint       accepted;
    bit           probe;
    bit           held;
  } load_t;

  typedef struct {
    logic [127:0] data;
    longint       earliest;
    longint       due;
    bit           held;
  } beat_t;

  typedef struct {
    int                tile;
    logic [31:0]       addr;
    logic [7:0][255:0] rows;
    longint            accepted;
    bit                probe;
    bit                after_mac;
  } store_t;

  typedef struct {
    logic [41:0] flit;
    int          id;
    bit          valid;
  } ring_request_t;

  typedef struct {
    logic [3:0] value;
    realtime    held_until;
  } ctrl_history_t;

  typedef struct {
    op_t          op;
    int           load;
    longint       accepted;
    int           behind;
    bit           unloaded;
  } queued_t;

  // Clocks, resets and pins
  real         clk_period_ns;
  real         ring_period_ns;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;

  logic [3:0]  cmd_valid;
  logic [3:0]  cmd_ready;
  logic [1:0]  cmd_op [4];
  logic [1:0]  cmd_tile [4];
  logic [2:0]  cmd_slot [4];
  logic [31:0] cmd_addr [4];
  logic [3:0]  rsp_valid;
  logic [1:0]  rsp_tile [4];
  logic [3:0]  rsp_load;
  logic [2:0]  rsp_slot [4];

  logic         l2_ld_valid;
  logic         l2_ld_ready;
  logic [1:0]   l2_ld_core;
  logic [127:0] l2_ld_data;
  logic         l2_st_valid;
  logic         l2_st_last;
  logic [1:0]   l2_st_core;
  logic [31:0]  l2_st_addr;
  logic [255:0] l2_st_data;
  logic         l2_st_credit;

  logic        ring_in_valid;
  logic [41:0] ring_in_data;
  logic [3:0]  ring_node_id;
  logic        ring_out_valid;
  logic [41:0] ring_out_data;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Design under test
  mxu_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core0_cmd_valid (cmd_valid[0]),
    .core0_cmd_ready (cmd_ready[0]),
    .core0_cmd_op    (cmd_op[0]),
    .core0_cmd_tile  (cmd_tile[0]),
    .core0_cmd_slot  (cmd_slot[0]),
    .core0_cmd_addr  (cmd_addr[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_tile  (rsp_tile[0]),
    .core0_rsp_load  (rsp_load[0]),
    .core0_rsp_slot  (rsp_slot[0]),
    .core1_cmd_valid (cmd_valid[1]),
    .core1_cmd_ready (cmd_ready[1]),
    .core1_cmd_op    (cmd_op[1]),
    .core1_cmd_tile  (cmd_tile[1]),
    .core1_cmd_slot  (cmd_slot[1]),
    .core1_cmd_addr  (cmd_addr[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_tile  (rsp_tile[1]),
    .core1_rsp_load  (rsp_load[1]),
    .core1_rsp_slot  (rsp_slot[1]),
    .core2_cmd_valid (cmd_valid[2]),
    .core2_cmd_ready (cmd_ready[2]),
    .core2_cmd_op    (cmd_op[2]),
    .core2_cmd_tile  (cmd_tile[2]),
    .core2_cmd_slot  (cmd_slot[2]),
    .core2_cmd_addr  (cmd_addr[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_tile  (rsp_tile[2]),
    .core2_rsp_load  (rsp_load[2]),
    .core2_rsp_slot  (rsp_slot[2]),
    .core3_cmd_valid (cmd_valid[3]),
    .core3_cmd_ready (cmd_ready[3]),
    .core3_cmd_op    (cmd_op[3]),
    .core3_cmd_tile  (cmd_tile[3]),
    .core3_cmd_slot  (cmd_slot[3]),
    .core3_cmd_addr  (cmd_addr[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_tile  (rsp_tile[3]),
    .core3_rsp_load  (rsp_load[3]),
    .core3_rsp_slot  (rsp_slot[3]),
    .l2_ld_valid     (l2_ld_valid),
    .l2_ld_ready     (l2_ld_ready),
    .l2_ld_core      (l2_ld_core),
    .l2_ld_data      (l2_ld_data),
    .l2_st_valid     (l2_st_valid),
    .l2_st_last      (l2_st_last),
    .l2_st_core      (l2_st_core),
    .l2_st_addr      (l2_st_addr),
    .l2_st_data      (l2_st_data),
    .l2_st_credit    (l2_st_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_node_id    (ring_node_id),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Second unit, chained behind the first on the ring
  logic        peer_clocks_on = 1'b0;
  logic        peer_clk_enable = 1'b0;
  logic        peer_ring_clk_enable = 1'b0;
  logic        peer_clk;
  logic        peer_ring_clk;
  logic        peer_rst_n = 1'b0;
  logic        peer_ring_rst_n = 1'b0;
  logic [3:0]  peer_node_id = 4'd0;
  logic [3:0]  peer_cmd_ready;
  logic        peer_ring_out_valid;
  logic [41:0] peer_ring_out_data;

  // Gate the clocks on their falling edges, so the unit stays idle outside ring_chain
  always @(negedge clk) peer_clk_enable <= peer_clocks_on;
  always @(negedge ring_clk) peer_ring_clk_enable <= peer_clocks_on;
  assign peer_clk = clk & peer_clk_enable;
  assign peer_ring_clk = ring_clk & peer_ring_clk_enable;

  // Build the second unit only with RING_CHAIN, because sign-off's testbench
  // holds exactly one design under test.
`ifdef RING_CHAIN
  mxu_top peer (
    .clk             (peer_clk),
    .ring_clk        (peer_ring_clk),
    .rst_n           (peer_rst_n),
    .ring_rst_n      (peer_ring_rst_n),
    .core0_cmd_valid (1'b0),
    .core0_cmd_ready (peer_cmd_ready[0]),
    .core0_cmd_op    (2'd0),
    .core0_cmd_tile  (2'd0),
    .core0_cmd_slot  (3'd0),
    .core0_cmd_addr  (32'd0),
    .core0_rsp_valid (),
    .core0_rsp_tile  (),
    .core0_rsp_load  (),
    .core0_rsp_slot  (),
    .core1_cmd_valid (1'b0),
    .core1_cmd_ready (peer_cmd_ready[1]),
    .core1_cmd_op    (2'd0),
    .core1_cmd_tile  (2'd0),
    .core1_cmd_slot  (3'd0),
    .core1_cmd_addr  (32'd0),
    .core1_rsp_valid (),
    .core1_rsp_tile  (),
    .core1_rsp_load  (),
    .core1_rsp_slot  (),
    .core2_cmd_valid (1'b0),
    .core2_cmd_ready (peer_cmd_ready[2]),
    .core2_cmd_op    (2'd0),
    .core2_cmd_tile  (2'd0),
    .core2_cmd_slot  (3'd0),
    .core2_cmd_addr  (32'd0),
    .core2_rsp_valid (),
    .core2_rsp_tile  (),
    .core2_rsp_load  (),
    .core2_rsp_slot  (),
    .core3_cmd_valid (1'b0),
    .core3_cmd_ready (peer_cmd_ready[3]),
    .core3_cmd_op    (2'd0),
    .core3_cmd_tile  (2'd0),
    .core3_cmd_slot  (3'd0),
    .core3_cmd_addr  (32'd0),
    .core3_rsp_valid (),
    .core3_rsp_tile  (),
    .core3_rsp_load  (),
    .core3_rsp_slot  (),
    .l2_ld_valid     (1'b0),
    .l2_ld_ready     (),
    .l2_ld_core      (2'd0),
    .l2_ld_data      (128'd0),
    .l2_st_valid     (),
    .l2_st_last      (),
    .l2_st_core      (),
    .l2_st_addr      (),
    .l2_st_data      (),
    .l2_st_credit    (1'b0),
    .ring_in_valid   (ring_out_valid),
    .ring_in_data    (ring_out_data),
    .ring_node_id    (peer_node_id),
    .ring_out_valid  (peer_ring_out_valid),
    .ring_out_data   (peer_ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (32'd0),
    .scan_out        ()
  );
`else
  assign peer_cmd_ready = '0;
  assign peer_ring_out_valid = 1'b0;
  assign peer_ring_out_data = '0;
`endif

  // Bench state, with the steps held off until it is set
  bit              bench_ready = 1'b0;
  mxu_model        model;
  string           test_name;
  longint unsigned random_state;
  int              errors;
  bit              finished;
  bit              check_unknowns;
  realtime         watchdog_ns;
  event            step_done;
  event            ring_step_done;

  longint          cycle;
  longint          ring_cycle;

  bit              core_reset_request;
  bit              core_release_request;
  bit              core_in_reset;
  bit              core_reset_acted;
  longint          core_reset_cycle;
  longint          core_release_cycle;
  bit              ring_reset_request;
  bit              ring_release_request;
  bit              ring_reset_acted;
  longint          ring_reset_cycle;
  longint          ring_release_cycle;
  bit              ring_passed_since_release;

  // Core agents
  command_t        program_queue [4][$];
  command_t        current [4];
  bit              presenting [4];
  int              gap_left [4];
  longint          ready_rise_cycle [4];
  longint          first_accept_cycle [4];

  // Latency probes on an idle unit
  longint          front_end_cycles = -1;
  longint          store_to_pins_cycles = -1;
  longint          probe_mac_accepted [4];
  longint          last_op_cycle [4];
  longint          max_op_gap [4];
  bit              watch_op_gap [4];
  int              next_slot [4];
  int              address_count [4];
  int              default_beat_delay;

  // L2 load model
  load_t           pending_loads [4][$];
  beat_t           beats [4][$];
  int              beat_early;
  int              illegal_beat_core;
  longint          pulse_log [4][$];
  longint          beat_log [4][$];
  longint          late_beats;

  // L2 store model
  store_t          expected_stores [4][$];
  int              active_core;
  int              active_row;
  longint          rsp_expected_cycle [4];
  int              rsp_expected_tile [4];
  longint          first_row_log [4][$];
  longint          last_row_log [4][$];
  longint          credit_due [$];
  int              credit_count;
  int              credit_delay;
  bit              credit_hold;
  int              credits_to_release;
  bit              extra_credit_request;
  int              reset_credit_cycles;
  int              max_unacked;
  longint          rows_seen;
  longint          row_cycles [$];
  bit              log_rows;

  // Progress and counters
  longint          last_progress [4];
  int              progress_bound [4];
  longint          ops_epoch;
  longint          ops_max;
  longint          stores_epoch;
  longint          commands_max;
  bit              context_updated [16];
  logic [5:0]      error_expected;
  logic [5:0]      error_possible;
  longint          epoch_start_cycle;
  longint          measure_start;
  longint          measure_end;
  bit [3:0]        measure_mask;
  longint          measured_ops;

  // Ring agent
  ring_request_t   ring_queue [$];
  bit              ring_sent_valid;
  logic [41:0]     ring_sent_flit;
  int              ring_sent_id;
  longint          ring_sent_cycle;
  bit              ring_sent_in_reset;
  int              ring_next_id;
  logic [41:0]     ring_result [int];
  realtime         ring_sample_time [int];
  bit              ring_dropped [int];
  int              ring_background;
  bit              ring_background_ctrl;
  logic [3:0]      ctrl_model;
  ctrl_history_t   ctrl_history [$];
  realtime         ctrl_change_time;
  longint          ring_flits_checked;
  longint          ring_flits_dropped;

  // Stall count, from the ports of saturated cores
  mxu_stall_counter stall_model;
  bit              stall_tracking;
  logic [3:0]      stall_cores;
  logic [3:0]      saturated;
  logic [3:0]      saturation_over;
  bit              hold_beats;
  bit              first_ready_grants;
  queued_t         stall_queue [4][$];
  longint          head_since [4];
  longint          last_grant [4];
  longint          last_accept [4];
  int              port_commands [4];
  int              loads_accepted [4];
  int              slot_load [4][8];
  longint          landing [4][$];
  longint          store_row_due [4][$];
  longint          case_grants;
  longint          case_waiting;
  longint          case_unloaded;
  longint          case_behind_load;
  bit              slot_loaded [4][8];
  longint          load_pulse [4][$];
  bit              head_by_pulse [4];
  bit              loads_hold_ports;
  logic [3:0]      held_by_load;
  logic [3:0]      refilling;
  logic [31:0]     stalls_read;
  realtime         core_release_time;

  // Ring chain through the second unit
  bit              ring_chained;
  bit              chain_sent_valid;
  logic [41:0]     chain_sent_flit;
  int              chain_sent_id;
  logic [3:0]      peer_ctrl_model;
  longint          chain_flits_checked;

  // Random numbers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [127:0] random_beat();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("summary: %0d rows, %0d ring flits checked, %0d dropped in reset, %0d late beats, at most %0d rows unacknowledged",
             rows_seen, ring_flits_checked, ring_flits_dropped, late_beats, max_unacked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clear the core agents and L2 models
  function automatic void clear_core_side();
    for (int c = 0; c < 4; c++) begin
      program_queue[c].delete();
      pending_loads[c].delete();
      beats[c].delete();
      expected_stores[c].delete();
      pulse_log[c].delete();
      beat_log[c].delete();
      first_row_log[c].delete();
      last_row_log[c].delete();
      presenting[c] = 0;
      gap_left[c] = 0;
      ready_rise_cycle[c] = -1;
      first_accept_cycle[c] = -1;
      rsp_expected_cycle[c] = -1;
      rsp_expected_tile[c] = 0;
      last_progress[c] = cycle;
      last_op_cycle[c] = cycle;
      max_op_gap[c] = 0;
      next_slot[c] = 0;
      for (int s = 0; s < 8; s++) begin
        slot_loaded[c][s] = 0;
      end
    end
    credit_due.delete();
    row_cycles.delete();
    credit_count = CREDITS;
    credits_to_release = 0;
    extra_credit_request = 0;
    active_core = -1;
    active_row = 0;
    illegal_beat_core = -1;
    ops_epoch = 0;
    stores_epoch = 0;
    for (int i = 0; i < 16; i++) begin
      context_updated[i] = 0;
    end
    error_expected = '0;
    epoch_start_cycle = cycle;
    model.reset();
    clear_stall_count();
  endfunction

  // Set every variable, because gate runs start from random values
  function automatic void init_bench();
    model = new();
    stall_model = new();
    stall_tracking = 0;
    stall_cores = '0;
    hold_beats = 0;
    first_ready_grants = 0;
    loads_hold_ports = 0;
    case_unloaded = 0;
    case_behind_load = 0;
    stalls_read = '0;
    core_release_time = 0;
    random_state = 64'h9e37_79b9_7f4a_7c15;
    errors = 0;
    finished = 0;
    watchdog_ns = 25000.0;
    cycle = 0;
    ring_cycle = 0;
    core_reset_request = 0;
    core_release_request = 0;
    core_in_reset = 1;
    core_reset_acted = 0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    ring_reset_request = 0;
    ring_release_request = 0;
    ring_reset_acted = 0;
    ring_reset_cycle = 0;
    ring_release_cycle = 0;
    ring_passed_since_release = 0;
    default_beat_delay = 4;
    beat_early = 0;
    late_beats = 0;
    credit_delay = 6;
    credit_hold = 0;
    reset_credit_cycles = -1;
    max_unacked = 0;
    rows_seen = 0;
    log_rows = 0;
    ops_max = 0;
    commands_max = 0;
    error_possible = '0;
    measure_start = -1;
    measure_end = -1;
    measure_mask = '0;
    measured_ops = 0;
    for (int c = 0; c < 4; c++) begin
      progress_bound[c] = 0;
      watch_op_gap[c] = 0;
      address_count[c] = 0;
    end
    clear_core_side();
    ring_queue.delete();
    ring_sent_valid = 0;
    ring_sent_flit = '0;
    ring_sent_id = -1;
    ring_sent_cycle = 0;
    ring_sent_in_reset = 1;
    ring_next_id = 0;
    ring_background = 0;
    ring_background_ctrl = 0;
    ctrl_model = 4'hf;
    ctrl_history.delete();
    ctrl_change_time = 0;
    ring_flits_checked = 0;
    ring_flits_dropped = 0;
    ring_chained = 0;
    chain_sent_valid = 0;
    chain_sent_flit = '0;
    chain_sent_id = -1;
    peer_ctrl_model = 4'hf;
    chain_flits_checked = 0;

    rst_n = 0;
    ring_rst_n = 0;
    cmd_valid = '0;
    for (int c = 0; c < 4; c++) begin
      cmd_op[c] = '0;
      cmd_tile[c] = '0;
      cmd_slot[c] = '0;
      cmd_addr[c] = '0;
    end
    l2_ld_valid = 0;
    l2_ld_core = '0;
    l2_ld_data = '0;
    l2_st_credit = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_node_id = '0;
    scan_en = 0;
    scan_in = '0;
    bench_ready = 1;
  endfunction

  // Build commands
  function automatic command_t make_command(op_t op, int tile, int slot);
    command_t command;
    command.op = op;
    command.tile = tile;
    command.slot = slot;
    command.addr = random32();
    command.beat = random_beat();
    command.beat_delay = default_beat_delay;
    command.beat_at = 0;
    command.gap = 0;
    command.wait_landed = 0;
    command.probe = 0;
    command.after_mac = 0;
    command.held = 0;
    return command;
  endfunction

  function automatic void push(int core, command_t command);
    program_queue[core].push_back(command);
  endfunction

  function automatic void push_load(int core, int slot, int delay);
    command_t command;
    command = make_command(OP_LOAD, random_range(0, 3), slot);
    command.beat_delay = delay;
    push(core, command);
  endfunction

  function automatic void push_op(int core, op_t op, int tile, int slot);
    push(core, make_command(op, tile, slot));
  endfunction

  function automatic void push_store(int core, int tile);
    push(core, make_command(OP_STORE, tile, random_range(0, 7)));
  endfunction

  // Stream LOAD, MAC pairs with a STORE every few pairs
  function automatic void push_stream(int core, int tiles, int pairs, int store_every, int delay);
    int tile;
    int slot;
    tile = 0;
    for (int k = 0; k < pairs; k++) begin
      slot = next_slot[core];
      next_slot[core] = (slot + 1) % 8;
      push_load(core, slot, delay);
      push_op(core, (k % 64 == 0) ? OP_MUL : OP_MAC, tile, slot);
      if (store_every > 0 && (k + 1) % store_every == 0) begin
        push_store(core, tile);
        tile = (tile + 1) % tiles;
      end
    end
  endfunction

  // Mix every command at random over the tiles in a mask
  function automatic void push_random(int core, int count, logic [3:0] tile_mask, int delay_low, int delay_high);
    int choice;
    int tile;
    for (int k = 0; k < count; k++) begin
      choice = random_range(0, 99);
      do begin
        tile = random_range(0, 3);
      end while (!tile_mask[tile]);
      if (choice < 35) begin
        push_load(core, random_range(0, 7), random_range(delay_low, delay_high));
      end else if (choice < 75) begin
        push_op(core, OP_MAC, tile, random_range(0, 7));
      end else if (choice < 85) begin
        push_op(core, OP_MUL, tile, random_range(0, 7));
      end else begin
        push_store(core, tile);
      end
    end
    for (int t = 0; t < 4; t++) begin
      if (tile_mask[t]) begin
        push_store(core, t);
      end
    end
  endfunction

  function automatic bit core_idle(int core);
    return program_queue[core].size() == 0 && !presenting[core] && pending_loads[core].size() == 0
           && beats[core].size() == 0 && expected_stores[core].size() == 0 && rsp_expected_cycle[core] < 0;
  endfunction

  function automatic bit bench_idle();
    bit idle;
    idle = active_core < 0 && (credit_hold || credit_due.size() == 0);
    for (int c = 0; c < 4; c++) begin
      idle = idle && core_idle(c);
    end
    return idle;
  endfunction

  // Command acceptance
  function automatic void accept_command(int core, command_t command);
    load_t  load;
    store_t store;
    model.apply(core, command.op, command.tile, command.slot, command.beat);
    if (first_accept_cycle[core] < 0) begin
      first_accept_cycle[core] = cycle;
    end
    case (command.op)
      OP_LOAD: begin
        load.slot = command.slot;
        load.beat = command.beat;
        load.beat_delay = command.beat_delay;
        load.beat_at = command.beat_at;
        load.accepted = cycle;
        load.probe = command.probe;
        load.held = command.held;
        pending_loads[core].push_back(load);
        slot_load[core][command.slot] = loads_accepted[core];
        slot_loaded[core][command.slot] = 1;
        loads_accepted[core]++;
      end
      OP_MAC, OP_MUL: begin
        queue_for_grant(core, command);
        ops_epoch++;
        if (ops_epoch > ops_max) begin
          ops_max = ops_epoch;
        end
        context_updated[4 * core + command.tile] = 1;
        if (command.probe) begin
          probe_mac_accepted[core] = cycle;
        end
        if (measure_mask[core] && cycle >= measure_start && cycle < measure_end) begin
          measured_ops++;
        end
        if (watch_op_gap[core] && cycle - last_op_cycle[core] > max_op_gap[core]) begin
          max_op_gap[core] = cycle - last_op_cycle[core];
        end
        last_op_cycle[core] = cycle;
      end
      OP_STORE: begin
        queue_for_grant(core, command);
        store.tile = command.tile;
        store.addr = command.addr;
        for (int i = 0; i < 8; i++) begin
          store.rows[i] = model.row(core, command.tile, i);
        end
        store.accepted = cycle;
        store.probe = command.probe;
        store.after_mac = command.after_mac;
        if (expected_stores[core].size() == 0) begin
          last_progress[core] = cycle;
        end
        expected_stores[core].push_back(store);
        stores_epoch++;
        if (store_address_error(command.addr)) begin
          error_expected[ERROR_STORE_ADDRESS] = 1'b1;
          error_possible[ERROR_STORE_ADDRESS] = 1'b1;
        end
      end
    endcase
    if (ops_epoch + stores_epoch > commands_max) begin
      commands_max = ops_epoch + stores_epoch;
    end
    last_accept[core] = cycle;
  endfunction

  // Drive the command ports for this cycle
  function automatic void drive_commands();
    for (int c = 0; c < 4; c++) begin
      if (!presenting[c] && !core_in_reset && program_queue[c].size() > 0) begin
        if (gap_left[c] > 0) begin
          gap_left[c]--;
        end else if (!program_queue[c][0].wait_landed || (pending_loads[c].size() == 0 && beats[c].size() == 0)) begin
          current[c] = program_queue[c].pop_front();
          presenting[c] = 1;
        end
      end
      cmd_valid[c] = presenting[c];
      cmd_op[c] = presenting[c] ? current[c].op : OP_LOAD;
      cmd_tile[c] = presenting[c] ? 2'(current[c].tile) : 2'(random32());
      cmd_slot[c] = presenting[c] ? 3'(current[c].slot) : 3'(random32());
      cmd_addr[c] = presenting[c] ? current[c].addr : random32();
      if (presenting[c] && cmd_ready[c] === 1'b1) begin
        accept_command(c, current[c]);
        presenting[c] = 0;
        if (program_queue[c].size() > 0) begin
          gap_left[c] = program_queue[c][0].gap;
        end
      end
    end
  endfunction

  // Check LOAD pulses and schedule their beats
  function automatic void monitor_load_pulses(bit quiet);
    load_t load;
    beat_t beat;
    longint delay_floor;
    for (int c = 0; c < 4; c++) begin
      if (rsp_load[c] === 1'b1 && !quiet) begin
        if (pending_loads[c].size() == 0) begin
          fail($sformatf("core %0d: rsp_load with no LOAD outstanding", c));
        end else begin
          load = pending_loads[c].pop_front();
          pulse_log[c].push_back(cycle);
          load_pulse[c].push_back(cycle);
          if (rsp_slot[c] !== 3'(load.slot)) begin
            fail($sformatf("core %0d: rsp_slot %0d, expected %0d (LOAD pulses out of program order)", c, rsp_slot[c], load.slot));
          end
          if (cycle <= load.accepted) begin
            fail($sformatf("core %0d: rsp_load in cycle %0d for a LOAD accepted in %0d", c, cycle, load.accepted));
          end
          if (load.probe && cycle > load.accepted + 3) begin
            fail($sformatf("core %0d: idle LOAD accepted in %0d gave rsp_load in %0d, bound a+3", c, load.accepted, cycle));
          end
          // Take the command front end from the LOAD, which is reserved in
          // the cycle in which a STORE would reach its queue head
          if (load.probe) begin
            front_end_cycles = cycle - load.accepted;
            $display("FIGURE load_to_reservation_cycles %0d", front_end_cycles);
          end
          delay_floor = cycle + ((load.beat_delay > beat_early) ? load.beat_delay - beat_early : 1);
          beat.data = load.beat;
          beat.held = load.held;
          beat.earliest = (load.beat_at > delay_floor) ? load.beat_at : delay_floor;
          beat.due = (load.beat_at > cycle + load.beat_delay) ? load.beat_at : cycle + load.beat_delay;
          beats[c].push_back(beat);
        end
      end
    end
  endfunction

  // Return beats, oldest due first, one a cycle
  function automatic void drive_beats();
    int     chosen;
    beat_t  beat;
    l2_ld_valid = 0;
    l2_ld_core = 2'(random32());
    l2_ld_data = random_beat();
    if (core_in_reset || l2_ld_ready !== 1'b1) begin
      return;
    end
    if (illegal_beat_core >= 0 && pending_loads[illegal_beat_core].size() == 0 && beats[illegal_beat_core].size() == 0) begin
      l2_ld_valid = 1;
      l2_ld_core = 2'(illegal_beat_core);
      error_expected[illegal_beat_core] = 1'b1;
      error_possible[illegal_beat_core] = 1'b1;
      illegal_beat_core = -1;
      return;
    end
    chosen = -1;
    for (int c = 0; c < 4; c++) begin
      if (beats[c].size() > 0 && beats[c][0].earliest <= cycle && !(hold_beats && beats[c][0].held)) begin
        if (chosen < 0 || beats[c][0].due < beats[chosen][0].due) begin
          chosen = c;
        end
      end
    end
    if (chosen >= 0) begin
      beat = beats[chosen].pop_front();
      l2_ld_valid = 1;
      l2_ld_core = 2'(chosen);
      l2_ld_data = beat.data;
      beat_log[chosen].push_back(cycle);
      landing[chosen].push_back(cycle + LANDING_DELAY);
      if (cycle > beat.due) begin
        late_beats++;
      end
    end
  endfunction

  // Check store responses
  function automatic void monitor_responses(bit quiet);
    for (int c = 0; c < 4; c++) begin
      if (rsp_expected_cycle[c] == cycle) begin
        rsp_expected_cycle[c] = -1;
        if (rsp_valid[c] !== 1'b1) begin
          fail($sformatf("core %0d: rsp_valid missing one cycle after l2_st_last", c));
        end else if (rsp_tile[c] !== 2'(rsp_expected_tile[c])) begin
          fail($sformatf("core %0d: rsp_tile %0d, expected %0d", c, rsp_tile[c], rsp_expected_tile[c]));
        end
        last_progress[c] = cycle;
      end else if (rsp_valid[c] !== 1'b0 && !quiet) begin
        fail($sformatf("core %0d: rsp_valid without a finished STORE", c));
      end
    end
  endfunction

  // Check store rows against the model
  function automatic void monitor_rows(bit quiet);
    int     c;
    store_t store;
    if (l2_st_valid !== 1'b1 || quiet) begin
      return;
    end
    c = int'(l2_st_core);
    rows_seen++;
    if (log_rows) begin
      row_cycles.push_back(cycle);
    end
    credit_count--;
    if (credit_count < 0) begin
      fail($sformatf("row sent without a credit (%0d rows unacknowledged)", CREDITS - credit_count));
    end
    if (CREDITS - credit_count > max_unacked) begin
      max_unacked = CREDITS - credit_count;
    end
    credit_due.push_back(cycle + credit_delay);
    if (active_core >= 0 && active_core != c) begin
      fail($sformatf("row of core %0d inside the STORE of core %0d at row %0d", c, active_core, active_row));
      return;
    end
    if (expected_stores[c].size() == 0) begin
      fail($sformatf("core %0d: row with no STORE outstanding", c));
      return;
    end
    store = expected_stores[c][0];
    if (active_core < 0) begin
      active_core = c;
      active_row = 0;
      first_row_log[c].push_back(cycle);
      if (store_row_due[c].size() > 0) begin
        if (store_row_due[c][0] != cycle) begin
          fail($sformatf("core %0d: STORE granted in %0d by its ready pulse sent its first row in %0d, not %0d", c,
                         store_row_due[c][0] - STORE_ROW_DELAY, cycle, store_row_due[c][0]));
        end
        void'(store_row_due[c].pop_front());
      end
      if (store.probe && cycle > store.accepted + 8) begin
        fail($sformatf("core %0d: idle STORE accepted in %0d sent its first row in %0d, bound a+8", c, store.accepted, cycle));
      end
      // Grant to pins is the first row less the front end
      if (store.probe && front_end_cycles >= 0) begin
        store_to_pins_cycles = cycle - store.accepted - front_end_cycles;
        $display("FIGURE store_to_first_row_cycles %0d", cycle - store.accepted);
        $display("FIGURE store_to_pins_cycles %0d", store_to_pins_cycles);
      end
      // A STORE right behind a MAC on its tile is granted once the update
      // has landed, and the drain reads the bank two cycles after its grant,
      // so this bounds the MAC's grant to update latency from above
      if (store.after_mac && store_to_pins_cycles >= 0) begin
        $display("FIGURE grant_to_update_cycles %0d",
                 cycle - store_to_pins_cycles + 2 - (probe_mac_accepted[c] + front_end_cycles));
      end
    end
    if (l2_st_addr !== store.addr + 32'(32 * active_row)) begin
      fail($sformatf("core %0d tile %0d row %0d: address %08h, expected %08h", c, store.tile, active_row, l2_st_addr,
                     store.addr + 32'(32 * active_row)));
    end
    if (l2_st_data !== store.rows[active_row]) begin
      for (int j = 0; j < 8; j++) begin
        if (l2_st_data[32*j +: 32] !== store.rows[active_row][32*j +: 32]) begin
          fail($sformatf("core %0d tile %0d row %0d column %0d: %08h, expected %08h", c, store.tile, active_row, j,
                         l2_st_data[32*j +: 32], store.rows[active_row][32*j +: 32]));
          break;
        end
      end
    end
    if (l2_st_last !== (active_row == 7)) begin
      fail($sformatf("core %0d: l2_st_last is %b on row %0d", c, l2_st_last, active_row));
    end
    if (active_row == 7) begin
      void'(expected_stores[c].pop_front());
      last_row_log[c].push_back(cycle);
      rsp_expected_cycle[c] = cycle + 1;
      rsp_expected_tile[c] = store.tile;
      active_core = -1;
      active_row = 0;
    end else begin
      active_row++;
    end
  endfunction

  // Return store credits, one a cycle
  function automatic void drive_credits();
    l2_st_credit = 0;

    // Pulse the credit in every cycle of a reset, up to the last edge after which l2_ld_ready is still low
    if (reset_credit_cycles >= 0 && (core_in_reset || cycle <= core_release_cycle + reset_credit_cycles)) begin
      l2_st_credit = 1;
      return;
    end
    if (core_in_reset) begin
      return;
    end
    if (extra_credit_request) begin
      extra_credit_request = 0;
      l2_st_credit = 1;
      if (credit_count == CREDITS) begin
        error_expected[4] = 1'b1;
        error_possible[4] = 1'b1;
      end else begin
        credit_count++;
      end
    end else if ((!credit_hold || credits_to_release > 0) && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      l2_st_credit = 1;
      credit_count++;
      if (credits_to_release > 0) begin
        credits_to_release--;
      end
    end
  endfunction

  // Ports open only for cores that some recent CTRL value enables
  function automatic logic [3:0] allowed_enables(realtime window);
    logic [3:0] allowed;
    allowed = ctrl_model;
    foreach (ctrl_history[i]) begin
      if (ctrl_history[i].held_until >= $realtime - window) begin
        allowed = allowed | ctrl_history[i].value;
      end
    end
    return allowed;
  endfunction

  function automatic void set_ctrl(logic [3:0] value);
    ctrl_history_t entry;
    if (value != ctrl_model) begin
      entry.value = ctrl_model;
      entry.held_until = $realtime;
      ctrl_history.push_back(entry);
      ctrl_model = value;
      ctrl_change_time = $realtime;
    end
    while (ctrl_history.size() > 0 && ctrl_history[0].held_until < $realtime - 400.0) begin
      void'(ctrl_history.pop_front());
    end
  endfunction

  // Check readies around resets and against CTRL
  function automatic void monitor_ports();
    logic [3:0] allowed;
    if (!rst_n) begin
      if (core_reset_acted && cycle > core_reset_cycle && (cmd_ready !== 4'b0 || l2_ld_ready !== 1'b0)) begin
        fail($sformatf("ready high in core reset (cmd_ready %b, l2_ld_ready %b)", cmd_ready, l2_ld_ready));
      end
      return;
    end
    if (cycle >= core_release_cycle + 8 && l2_ld_ready !== 1'b1) begin
      fail("l2_ld_ready low outside reset");
    end
    allowed = allowed_enables(12 * ring_period_ns + 8 * clk_period_ns);
    for (int c = 0; c < 4; c++) begin
      if (cmd_ready[c] === 1'b1) begin
        if (ready_rise_cycle[c] < 0) begin
          ready_rise_cycle[c] = cycle;
        end
        if (!allowed[c]) begin
          fail($sformatf("core %0d: cmd_ready high while CTRL disables it", c));
        end
      end else if (ready_rise_cycle[c] < 0 && ctrl_model[c] && ring_rst_n && cycle > core_release_cycle + 40
                   && $realtime > ctrl_change_time + 12 * ring_period_ns + 40 * clk_period_ns) begin
        fail($sformatf("core %0d: command port still closed 40 cycles after reset", c));
        ready_rise_cycle[c] = cycle;
      end
    end
  endfunction

  // Check that every core keeps finishing STOREs
  function automatic void monitor_progress();
    for (int c = 0; c < 4; c++) begin
      if (progress_bound[c] > 0 && expected_stores[c].size() > 0 && cycle - last_progress[c] > progress_bound[c]) begin
        fail($sformatf("core %0d: no STORE finished for %0d cycles", c, progress_bound[c]));
        last_progress[c] = cycle;
      end
    end
  endfunction

  // Check that no control output is unknown
  function automatic void monitor_unknowns();
    string names;
    if (!check_unknowns || !core_reset_acted) begin
      return;
    end
    names = "";
    if ($isunknown(l2_ld_ready)) names = {names, " l2_ld_ready"};
    if ($isunknown(l2_st_valid)) names = {names, " l2_st_valid"};
    if ($isunknown(l2_st_last)) names = {names, " l2_st_last"};
    if ($isunknown(l2_st_core)) names = {names, " l2_st_core"};
    for (int c = 0; c < 4; c++) begin
      if ($isunknown(cmd_ready[c])) names = {names, $sformatf(" core%0d_cmd_ready", c)};
      if ($isunknown(rsp_valid[c])) names = {names, $sformatf(" core%0d_rsp_valid", c)};
      if ($isunknown(rsp_tile[c])) names = {names, $sformatf(" core%0d_rsp_tile", c)};
      if ($isunknown(rsp_load[c])) names = {names, $sformatf(" core%0d_rsp_load", c)};
      if ($isunknown(rsp_slot[c])) names = {names, $sformatf(" core%0d_rsp_slot", c)};
    end
    if (names != "") begin
      fail($sformatf("unknown control outputs:%s", names));
    end
  endfunction

  // Follow each core's queue head for the stall count. A core in a stall case
  // keeps its port full, so every grant to its head shows as a ready pulse.
  function automatic void clear_stall_count();
    for (int c = 0; c < 4; c++) begin
      stall_queue[c].delete();
      landing[c].delete();
      store_row_due[c].delete();
      load_pulse[c].delete();
      head_by_pulse[c] = 0;
      head_since[c] = 0;
      last_grant[c] = -1;
      last_accept[c] = -1;
      port_commands[c] = 0;
      loads_accepted[c] = 0;
      for (int s = 0; s < 8; s++) begin
        slot_load[c][s] = -1;
      end
    end
    saturated = '0;
    saturation_over = '0;
    held_by_load = '0;
    refilling = '0;
  endfunction

  function automatic void queue_for_grant(int core, command_t command);
    queued_t entry;
    if (!stall_tracking || !stall_cores[core]) begin
      return;
    end
    entry.op = command.op;
    entry.load = (command.op == OP_STORE) ? -1 : slot_load[core][command.slot];
    entry.accepted = cycle;
    entry.behind = loads_accepted[core] - 1;
    entry.unloaded = command.op != OP_STORE && !slot_loaded[core][command.slot];
    if (stall_queue[core].size() == 0) begin
      head_since[core] = cycle + HEAD_DELAY;
      if (last_grant[core] + 1 > head_since[core]) begin
        head_since[core] = last_grant[core] + 1;
      end
    end
    stall_queue[core].push_back(entry);
    port_commands[core]++;
  endfunction

  // Return the cycle from which a core's first queued command is at the head, or -1 while the LOAD
  // ahead of it in the command buffer has given no pulse
  function automatic longint head_from(int core);
    queued_t head;
    longint  from;
    head = stall_queue[core][0];
    from = head_since[core];
    head_by_pulse[core] = 0;
    if (head.behind >= 0) begin
      if (head.behind >= load_pulse[core].size()) begin
        return -1;
      end
      if (load_pulse[core][head.behind] + 1 > from) begin
        from = load_pulse[core][head.behind] + 1;
        head_by_pulse[core] = 1;
      end
    end
    return from;
  endfunction

  // Return the cycle from which a core's head is a MAC or MUL with its beat landed, or -1
  function automatic longint head_ready_from(int core);
    queued_t head;
    longint  ready_from;
    if (stall_queue[core].size() == 0 || stall_queue[core][0].op == OP_STORE) begin
      return -1;
    end
    head = stall_queue[core][0];
    ready_from = head_from(core);
    if (ready_from < 0) begin
      return -1;
    end
    if (head.load >= 0) begin
      if (head.load >= landing[core].size()) begin
        return -1;
      end
      if (landing[core][head.load] > ready_from) begin
        ready_from = landing[core][head.load];
      end
    end
    return ready_from;
  endfunction

  function automatic void advance_head(int core, longint t);
    void'(stall_queue[core].pop_front());
    port_commands[core]--;
    last_grant[core] = t;
    if (stall_queue[core].size() > 0) begin
      head_since[core] = stall_queue[core][0].accepted + HEAD_DELAY;
      if (t + 1 > head_since[core]) begin
        head_since[core] = t + 1;
      end
    end
  endfunction

  // Count cycle t from the heads and the grants of that cycle
  function automatic void count_stall_cycle(longint t, logic [3:0] grants);
    logic [3:0] ready;
    longint     ready_from [4];
    longint     head_cycle;
    bit         granted;
    bit         waiting;
    bit         unloaded;
    bit         by_pulse;
    granted = 0;
    waiting = 0;
    unloaded = 1;
    by_pulse = 0;
    for (int c = 0; c < 4; c++) begin
      ready_from[c] = head_ready_from(c);
      ready[c] = ready_from[c] >= 0 && ready_from[c] <= t;
      head_cycle = (stall_queue[c].size() > 0) ? head_from(c) : -1;
      waiting |= stall_queue[c].size() > 0 && stall_queue[c][0].op != OP_STORE && head_cycle >= 0 && head_cycle <= t
                 && !ready[c];
      if (ready[c]) begin
        unloaded &= stall_queue[c][0].unloaded;
        by_pulse |= head_by_pulse[c];
      end
      if (ready[c] && !saturated[c] && !refilling[c]) begin
        fail($sformatf("stall count: core %0d has a ready head in cycle %0d while its port is not full", c, t));
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (!grants[c]) begin
        continue;
      end
      if (stall_queue[c].size() == 0) begin
        fail($sformatf("stall count: core %0d: ready pulse for a grant in cycle %0d with no command queued", c, t));
        continue;
      end
      if (stall_queue[c][0].op == OP_STORE) begin
        store_row_due[c].push_back(t + STORE_ROW_DELAY);
      end else begin
        granted = 1;
        case_grants++;
        if (!ready[c]) begin
          fail($sformatf("stall count: core %0d granted in cycle %0d, but its head is ready from %0d by the figures", c,
                         t, ready_from[c]));
        end else if (first_ready_grants && ready_from[c] != t) begin
          fail($sformatf("core %0d: head on a resident tile ready from %0d, granted in %0d", c, ready_from[c], t));
        end
      end
      advance_head(c, t);
    end
    if (ready == 4'b0 && waiting && !granted) begin
      case_waiting++;
    end
    if (ready != 4'b0 && !granted) begin
      case_unloaded += unloaded;
      case_behind_load += by_pulse;
    end
    void'(stall_model.step(ready, granted));
  endfunction

  // Take grants from the ready pulses of full ports, two cycles after the grant
  function automatic void monitor_grants();
    logic [3:0] grants;
    if (!stall_tracking) begin
      return;
    end
    grants = '0;
    for (int c = 0; c < 4; c++) begin
      if (saturated[c] && cmd_ready[c] === 1'b1) begin
        grants[c] = 1'b1;
      end
    end
    count_stall_cycle(cycle - READY_DELAY, grants);

    for (int c = 0; c < 4; c++) begin
      // A pulse that finds no command waiting leaves the port short of full
      if (saturated[c] && cmd_ready[c] === 1'b1 && last_accept[c] != cycle) begin
        saturated[c] = 1'b0;
        saturation_over[c] = 1'b1;
        foreach (stall_queue[c][i]) begin
          if (stall_queue[c][i].op != OP_STORE) begin
            fail($sformatf("stall count: core %0d ran out of commands with a MAC or MUL still queued", c));
            break;
          end
        end
      end else if (stall_cores[c] && !saturated[c] && !saturation_over[c] && presenting[c] && cmd_ready[c] !== 1'b1
                   && pending_loads[c].size() == 0 && port_commands[c] > 0) begin
        saturated[c] = 1'b1;
        $display("%0t: core %0d: port full, cmd_ready low in cycle %0d after %0d commands, the last accepted in %0d",
                 $realtime, c, cycle, port_commands[c], last_accept[c]);
      end
    end

    // Follow a port held by a LOAD in its command buffer. Every queued command waits behind that LOAD, so
    // no grant is hidden while it waits. After its pulse the queue refills, and the port must then hold
    // exactly 12 commands when cmd_ready drops, or a grant passed without a pulse.
    if (loads_hold_ports) begin
      for (int c = 0; c < 4; c++) begin
        if (held_by_load[c] && pending_loads[c].size() == 0) begin
          held_by_load[c] = 1'b0;
          refilling[c] = 1'b1;
          $display("%0t: core %0d: LOAD reserved from the command buffer in cycle %0d, queue refilling", $realtime, c,
                   load_pulse[c][load_pulse[c].size() - 1] - 1);
        end else if (refilling[c] && saturated[c]) begin
          refilling[c] = 1'b0;
          if (port_commands[c] != PORT_COMMANDS) begin
            fail($sformatf("stall count: core %0d: port full again with %0d commands, not %0d, so a grant went unseen",
                           c, port_commands[c], PORT_COMMANDS));
          end
        end else if (stall_cores[c] && !saturated[c] && !held_by_load[c] && !refilling[c] && !saturation_over[c]
                     && presenting[c] && cmd_ready[c] !== 1'b1 && pending_loads[c].size() > 0 && port_commands[c] > 0) begin
          held_by_load[c] = 1'b1;
          $display("%0t: core %0d: port held by a LOAD, cmd_ready low in cycle %0d after %0d commands behind it",
                   $realtime, c, cycle, port_commands[c]);
          for (int i = 0; i < stall_queue[c].size(); i++) begin
            if (stall_queue[c][i].behind < load_pulse[c].size()) begin
              fail($sformatf("stall count: core %0d: a command ahead of the waiting LOAD could be granted unseen", c));
              break;
            end
          end
        end
      end
    end

    // Land the held beats once every port is full
    if (hold_beats && ((saturated | held_by_load) & stall_cores) == stall_cores) begin
      hold_beats = 0;
      $display("%0t: ports %b full, held beats released", $realtime, stall_cores);
    end
  endfunction

  // Core domain step
  always @(negedge clk) begin
    if (bench_ready) begin
      core_step();
    end
  end

  task automatic core_step();
    bit quiet;
    cycle++;
    quiet = cycle <= core_reset_cycle + 6;
    monitor_unknowns();
    monitor_ports();
    monitor_responses(quiet);
    monitor_rows(quiet);
    monitor_load_pulses(quiet);
    monitor_progress();

    if (core_reset_request) begin
      core_reset_request = 0;
      rst_n = 0;
      core_in_reset = 1;
      core_reset_cycle = cycle;
      clear_core_side();
    end
    if (core_release_request) begin
      core_release_request = 0;
      rst_n = 1;
      core_in_reset = 0;
      core_release_cycle = cycle;
      core_release_time = $realtime;
      for (int c = 0; c < 4; c++) begin
        ready_rise_cycle[c] = -1;
        first_accept_cycle[c] = -1;
        last_progress[c] = cycle;
      end
      epoch_start_cycle = cycle;
    end
    if (!rst_n && cycle == core_reset_cycle + 2) begin
      core_reset_acted = 1;
    end

    drive_commands();
    monitor_grants();
    drive_beats();
    drive_credits();
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
    -> step_done;
  endtask

  // Return a register's value on a unit that has taken no commands since rst_n
  function automatic logic [31:0] idle_value(int register, logic [3:0] ctrl);
    case (register)
      REG_CTRL:     return {28'b0, ctrl};
      REG_REVISION: return REVISION;
      default:      return 32'b0;
    endcase
  endfunction

  // Ring flits
  function automatic logic [41:0] make_flit(bit done, bit write, int node, int register, logic [31:0] data);
    return {done, write, 4'(node), 4'(register), data};
  endfunction

  function automatic void check_status(int register, logic [31:0] value);
    case (register)
      REG_CTRL: begin
        if (value !== {28'b0, ctrl_model}) begin
          fail($sformatf("CTRL read %08h, expected %08h", value, {28'b0, ctrl_model}));
        end
      end
      REG_ERROR: begin
        if ((value & ~{26'b0, error_possible}) != 0) begin
          fail($sformatf("ERROR read %08h, never caused bits outside %02h", value, error_possible));
        end
      end
      REG_OUTER_PRODUCTS: begin
        if (value > 32'(ops_max)) begin
          fail($sformatf("OUTER_PRODUCTS read %0d, more than the %0d MAC and MUL accepted", value, ops_max));
        end
      end
      REG_SWAPS: begin
        if (value > 32'(2 * commands_max + 16)) begin
          fail($sformatf("SWAPS read %0d, more than twice the %0d commands that need a tile", value, commands_max));
        end
      end
      REG_STALLS: begin
        if (value > 32'(cycle)) begin
          fail($sformatf("STALLS read %0d after %0d cycles", value, cycle));
        end
      end
      REG_REVISION: begin
        if (value !== REVISION) begin
          fail($sformatf("REVISION read %08h, expected %08h", value, REVISION));
        end
      end
      default: begin
        if (value !== 32'b0) begin
          fail($sformatf("unused register %0d read %08h", register, value));
        end
      end
    endcase
  endfunction

  // Check the flit that left against the one that entered a ring cycle before
  function automatic void monitor_ring();
    logic [41:0] sent;
    int          register;
    if (!ring_rst_n) begin
      if (ring_reset_acted && ring_cycle > ring_reset_cycle && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high in ring reset");
      end
      if (ring_sent_valid) begin
        ring_flits_dropped++;
        if (ring_sent_id >= 0) begin
          ring_dropped[ring_sent_id] = 1;
        end
      end
      return;
    end
    if (check_unknowns && ring_reset_acted && $isunknown(ring_out_valid)) begin
      fail("unknown ring_out_valid");
    end
    if (!ring_sent_valid) begin
      if (ring_out_valid !== 1'b0 && ring_cycle > ring_release_cycle) begin
        fail("ring_out_valid high with no flit a ring cycle before");
      end
      return;
    end
    sent = ring_sent_flit;
    if (ring_out_valid !== 1'b1) begin
      if (ring_sent_in_reset || (!ring_passed_since_release && ring_sent_cycle <= ring_release_cycle + 2)) begin
        ring_flits_dropped++;
        if (ring_sent_id >= 0) begin
          ring_dropped[ring_sent_id] = 1;
        end
      end else begin
        fail($sformatf("ring flit %011h lost", sent));
        if (ring_sent_id >= 0) begin
          ring_dropped[ring_sent_id] = 1;
        end
      end
      return;
    end
    ring_passed_since_release = 1;
    ring_flits_checked++;
    register = int'(sent[35:32]);
    if (sent[39:36] == ring_node_id && !sent[41]) begin
      if (ring_out_data[41:32] !== {1'b1, sent[40:32]}) begin
        fail($sformatf("ring flit %011h left as %011h, header wrong", sent, ring_out_data));
      end else if (sent[40]) begin
        if (ring_out_data[31:0] !== sent[31:0]) begin
          fail($sformatf("ring write %011h left with data %08h", sent, ring_out_data[31:0]));
        end
        if (register == REG_CTRL) begin
          set_ctrl(sent[3:0]);
        end
      end else begin
        check_status(register, ring_out_data[31:0]);
      end
    end else if (ring_out_data !== sent) begin
      fail($sformatf("ring flit %011h forwarded as %011h", sent, ring_out_data));
    end
    if (ring_sent_id >= 0 && !ring_chained) begin
      ring_result[ring_sent_id] = ring_out_data;
    end
  endfunction

  // Background flits: other nodes, done flits and reads of every register
  function automatic logic [41:0] background_flit();
    int kind;
    kind = random_range(0, 9);
    if (ring_chained && kind == 9) begin
      return make_flit(random32() & 1, random32() & 1, peer_node_id, random_range(0, 15), random32());
    end else if (kind < 3) begin
      return make_flit(random32() & 1, random32() & 1, ring_node_id + 4'(random_range(1, 15)), random_range(0, 15),
                       random32());
    end else if (kind < 4) begin
      return make_flit(1, random32() & 1, ring_node_id, random_range(0, 15), random32());
    end else if (kind < 5) begin
      return make_flit(0, 1, ring_node_id, random_range(1, 15), random32());
    end else if (kind < 6 && ring_background_ctrl) begin
      return make_flit(0, 1, ring_node_id, REG_CTRL, random32());
    end
    return make_flit(0, 0, ring_node_id, random_range(0, 15), random32());
  endfunction

  // Check the second unit's flit against the first unit's flit a ring cycle before
  function automatic void monitor_chain();
    logic [41:0] sent;
    int          register;
    logic [31:0] expected;
    if (!ring_chained || !peer_ring_rst_n) begin
      return;
    end
    if (!chain_sent_valid) begin
      if (peer_ring_out_valid !== 1'b0) begin
        fail("second unit: ring_out_valid high with no flit a ring cycle before");
      end
      return;
    end
    sent = chain_sent_flit;
    if (peer_ring_out_valid !== 1'b1) begin
      fail($sformatf("second unit: ring flit %011h lost", sent));
      if (chain_sent_id >= 0) begin
        ring_dropped[chain_sent_id] = 1;
      end
      return;
    end
    chain_flits_checked++;
    register = int'(sent[35:32]);
    if (sent[39:36] == peer_node_id && !sent[41]) begin
      if (peer_ring_out_data[41:32] !== {1'b1, sent[40:32]}) begin
        fail($sformatf("second unit: ring flit %011h left as %011h, header wrong", sent, peer_ring_out_data));
      end else if (sent[40]) begin
        if (peer_ring_out_data[31:0] !== sent[31:0]) begin
          fail($sformatf("second unit: ring write %011h left with data %08h", sent, peer_ring_out_data[31:0]));
        end
        if (register == REG_CTRL) begin
          peer_ctrl_model = sent[3:0];
        end
      end else begin
        // Expect zero status, because the second unit takes no commands
        expected = idle_value(register, peer_ctrl_model);
        if (peer_ring_out_data[31:0] !== expected) begin
          fail($sformatf("second unit: register %0d read %08h, expected %08h", register, peer_ring_out_data[31:0],
                         expected));
        end
      end
    end else if (peer_ring_out_data !== sent) begin
      fail($sformatf("second unit: ring flit %011h forwarded as %011h", sent, peer_ring_out_data));
    end
    if (chain_sent_id >= 0) begin
      ring_result[chain_sent_id] = peer_ring_out_data;
    end
  endfunction

  function automatic void drive_ring();
    ring_request_t request;
    ring_in_valid = 0;
    ring_in_data = {random32(), random32()};
    ring_sent_valid = 0;
    ring_sent_id = -1;
    if (ring_queue.size() > 0) begin
      request = ring_queue.pop_front();
      ring_in_valid = request.valid;
      ring_in_data = request.flit;
      ring_sent_id = request.id;
      if (request.id >= 0) begin
        ring_sample_time[request.id] = $realtime + ring_period_ns / 2.0;
      end
    end else if (ring_background > 0 && random_range(0, 99) < ring_background) begin
      ring_in_valid = 1;
      ring_in_data = background_flit();
    end
    ring_sent_valid = ring_in_valid;
    ring_sent_flit = ring_in_data;
    ring_sent_cycle = ring_cycle;
    ring_sent_in_reset = !ring_rst_n;
  endfunction

  // Ring domain step
  always @(negedge ring_clk) begin
    if (bench_ready) begin
      ring_step();
    end
  end

  task automatic ring_step();
    ring_cycle++;
    monitor_chain();
    monitor_ring();
    chain_sent_valid = ring_out_valid === 1'b1;
    chain_sent_flit = ring_out_data;
    chain_sent_id = ring_sent_valid ? ring_sent_id : -1;
    if (ring_reset_request) begin
      ring_reset_request = 0;
      ring_rst_n = 0;
      ring_reset_cycle = ring_cycle;
      set_ctrl(4'hf);
    end
    if (ring_release_request) begin
      ring_release_request = 0;
      ring_rst_n = 1;
      ring_release_cycle = ring_cycle;
      ring_passed_since_release = 0;
    end
    if (!ring_rst_n && ring_cycle == ring_reset_cycle + 2) begin
      ring_reset_acted = 1;
    end
    drive_ring();
    -> ring_step_done;
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.111;
    end
    ring_period_ns = 5.0;
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    join_none
  end

  // Watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
        finish_bench();
      end
    end
  end

  // Waits
  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_step_done);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles", what, limit));
        for (int c = 0; c < 4; c++) begin
          $display("  core %0d: %0d commands to send, presenting %0d, %0d LOADs unreserved, %0d beats due, %0d STOREs open",
                   c, program_queue[c].size(), presenting[c], pending_loads[c].size(), beats[c].size(),
                   expected_stores[c].size());
        end
        $display("  credits %0d, %0d to return, store row %0d of core %0d", credit_count, credit_due.size(), active_row,
                 active_core);
        return;
      end
    end
    cycles(24);
  endtask

  // Resets
  task automatic core_reset(int hold);
    core_reset_request = 1;
    @(step_done);
    cycles(hold);
    core_release_request = 1;
    @(step_done);
  endtask

  task automatic ring_reset(int hold);
    ring_reset_request = 1;
    @(ring_step_done);
    ring_cycles(hold);
    ring_release_request = 1;
    @(ring_step_done);
  endtask

  // Change the straps one ring cycle before the release, the least that the rule allows, and send the same flit in
  // the release cycle and the three after it. The first flit that leaves is returned with its cycle after the release.
  task automatic ring_reset_to(logic [3:0] node, logic [41:0] flit, output logic [41:0] answer, output int offset);
    int ids [4];
    bit dropped;
    ring_reset_request = 1;
    @(ring_step_done);
    ring_cycles(2);
    ring_node_id = node;
    for (int k = 0; k < 4; k++) begin
      ids[k] = ring_post(flit);
    end
    ring_release_request = 1;
    @(ring_step_done);

    // Take the first flit that was not dropped
    offset = -1;
    answer = '0;
    for (int k = 0; k < 4 && offset < 0; k++) begin
      ring_collect(ids[k], flit, answer, dropped);
      if (!dropped) begin
        offset = k;
      end
    end
    ring_cycles(4);
  endtask

  // Strap the second unit in its own ring reset, starting its clocks on first use
  task automatic peer_reset_to(logic [3:0] node);
    peer_ring_rst_n = 0;
    if (!peer_clocks_on) begin
      peer_rst_n = 0;
      peer_clocks_on = 1;
      ring_cycles(4);
    end
    ring_cycles(2);
    peer_node_id = node;
    peer_ctrl_model = 4'hf;
    ring_cycles(1);
    peer_ring_rst_n = 1;
    ring_cycles(4);
    if (!peer_rst_n) begin
      @(step_done);
      peer_rst_n = 1;
    end
    for (int waited = 0; peer_cmd_ready !== 4'hf; waited++) begin
      if (waited >= 200) begin
        fail($sformatf("second unit: command ports %b after reset", peer_cmd_ready));
        break;
      end
      cycles(1);
    end
  endtask

  task automatic wait_ports_open(logic [3:0] cores);
    int waited;
    waited = 0;
    for (int c = 0; c < 4; c++) begin
      while (cores[c] && cmd_ready[c] !== 1'b1 && waited < 200) begin
        cycles(1);
        waited++;
      end
    end
    if (waited >= 200) begin
      fail($sformatf("command ports %b not open", cores & ~cmd_ready));
    end
  endtask

  // Ring accesses
  function automatic int ring_post(logic [41:0] flit);
    int id;
    id = ring_next_id++;
    ring_queue.push_back('{flit: flit, id: id, valid: 1'b1});
    return id;
  endfunction

  task automatic ring_collect(int id, logic [41:0] flit, output logic [41:0] answer, output bit dropped);
    int waited;
    waited = 0;
    while (!ring_result.exists(id) && !ring_dropped.exists(id) && waited < 400) begin
      ring_cycles(1);
      waited++;
    end
    dropped = !ring_result.exists(id);
    answer = dropped ? '0 : ring_result[id];
    if (waited >= 400) begin
      fail($sformatf("ring access %011h got no answer", flit));
    end
  endtask

  task automatic ring_access(logic [41:0] flit, output logic [31:0] value, output bit dropped);
    logic [41:0] answer;
    ring_collect(ring_post(flit), flit, answer, dropped);
    value = answer[31:0];
  endtask

  task automatic ring_read(int register, output logic [31:0] value);
    node_read(ring_node_id, register, value);
  endtask

  task automatic ring_write(int register, logic [31:0] value);
    node_write(ring_node_id, register, value);
  endtask

  task automatic node_read(logic [3:0] node, int register, output logic [31:0] value);
    bit dropped;
    do begin
      ring_access(make_flit(0, 0, node, register, random32()), value, dropped);
    end while (dropped && !finished);
  endtask

  task automatic node_write(logic [3:0] node, int register, logic [31:0] value);
    logic [31:0] unused;
    bit          dropped;
    do begin
      ring_access(make_flit(0, 1, node, register, value), unused, dropped);
    end while (dropped && !finished);
  endtask

  // Read a status register twice, because the first read after rst_n can show the old value
  task automatic read_status(int register, output logic [31:0] value);
    ring_cycles(12);
    ring_read(register, value);
    ring_cycles(12);
    ring_read(register, value);
  endtask

  task automatic expect_status(int register, logic [31:0] expected, string name);
    logic [31:0] value;
    read_status(register, value);
    if (value !== expected) begin
      fail($sformatf("%s read %0d (%08h), expected %0d", name, value, value, expected));
    end else begin
      $display("%0t: %s = %0d as expected", $realtime, name, value);
    end
  endtask

  // Check every counter after the unit went idle
  task automatic check_counters(string phase);
    logic [31:0] swaps;
    logic [31:0] stalls;
    int          contexts;
    contexts = 0;
    for (int i = 0; i < 16; i++) begin
      contexts += int'(context_updated[i]);
    end
    $display("%0t: %s: checking the status registers", $realtime, phase);
    expect_status(REG_ERROR, {26'b0, error_expected}, "ERROR");
    expect_status(REG_OUTER_PRODUCTS, 32'(ops_epoch), "OUTER_PRODUCTS");
    read_status(REG_SWAPS, swaps);
    read_status(REG_STALLS, stalls);
    stalls_read = stalls;
    if (swaps < 32'(contexts)) begin
      fail($sformatf("SWAPS read %0d, but %0d contexts were updated since reset", swaps, contexts));
    end
    $display("%0t: %s: SWAPS %0d for %0d contexts, STALLS %0d", $realtime, phase, swaps, contexts, stalls);

    // Bound STALLS by the cycles without a grant, since a cycle that counts has none
    if (longint'(stalls) + ops_epoch > cycle - core_release_cycle) begin
      fail($sformatf("%s: STALLS read %0d, but only %0d of the %0d cycles since rst_n had no grant", phase, stalls,
                     cycle - core_release_cycle - ops_epoch, cycle - core_release_cycle));
    end
  endtask

  // Start from reset in both domains
  task automatic start_bench();
    core_reset_cycle = 0;
    ring_reset_cycle = 0;
    cycles(12);
    $asserton;
    ring_release_request = 1;
    ring_cycles(4);
    core_release_request = 1;
    @(step_done);
    wait_ports_open(4'hf);
    $display("%0t: reset released, command ports open", $realtime);
  endtask

  // Check LOAD and STORE latency on an idle unit
  task automatic probe_latency(int core, int tile);
    command_t command;
    wait_idle(2000, "before the latency probe");
    command = make_command(OP_LOAD, 0, 5);
    command.beat_delay = 1;
    command.probe = 1;
    push(core, command);
    push_op(core, OP_MAC, tile, 5);
    wait_idle(400, "latency probe LOAD");
    command = make_command(OP_STORE, tile, 0);
    command.probe = 1;
    push(core, command);
    wait_idle(400, "latency probe STORE");
    command = make_command(OP_MAC, tile, 5);
    command.probe = 1;
    push(core, command);
    command = make_command(OP_STORE, tile, 0);
    command.after_mac = 1;
    push(core, command);
    wait_idle(400, "latency probe MAC then STORE");
    $display("%0t: core %0d latency probe done", $realtime, core);
  endtask

  // Watch the pauses between accepted MAC and MUL commands
  function automatic void watch_ops(logic [3:0] cores);
    for (int c = 0; c < 4; c++) begin
      watch_op_gap[c] = cores[c];
      last_op_cycle[c] = cycle;
      max_op_gap[c] = 0;
    end
  endfunction

  // Allow 50 cycles over the 200-cycle grant bound for the beat and the command buffer
  function automatic void check_op_gaps();
    $display("%0t: longest pauses between MACs %0d, %0d, %0d, %0d cycles", $realtime, max_op_gap[0], max_op_gap[1],
             max_op_gap[2], max_op_gap[3]);
    for (int c = 0; c < 4; c++) begin
      if (watch_op_gap[c] && max_op_gap[c] > 250) begin
        fail($sformatf("core %0d accepted no MAC for %0d cycles, beyond the 200-cycle grant bound", c, max_op_gap[c]));
      end
      watch_op_gap[c] = 0;
      progress_bound[c] = 0;
    end
  endfunction

  // Start a stall case on an idle unit, with the beats of its first LOADs held until the ports are full
  task automatic stall_case_begin(logic [3:0] cores, output logic [31:0] stalls_start);
    wait_idle(2000, "before a stall case");
    read_status(REG_STALLS, stalls_start);
    clear_stall_count();
    stall_model.reset();
    case_grants = 0;
    case_waiting = 0;
    case_unloaded = 0;
    case_behind_load = 0;
    stall_cores = cores;
    hold_beats = 1;
    stall_tracking = 1;
  endtask

  task automatic stall_case_end(string name, logic [31:0] stalls_start);
    logic [31:0] value;
    int          waited;
    for (waited = 0; hold_beats && waited < 400; waited++) begin
      cycles(1);
    end
    if (hold_beats) begin
      fail($sformatf("%s: ports %b never full", name, stall_cores & ~saturated));
      hold_beats = 0;
    end
    wait_idle(4000, name);
    if (((held_by_load | refilling) & stall_cores) != '0) begin
      fail($sformatf("%s: ports %b never full again after their LOAD", name, (held_by_load | refilling) & stall_cores));
    end
    stall_tracking = 0;
    stall_cores = '0;
    first_ready_grants = 0;
    loads_hold_ports = 0;
    read_status(REG_STALLS, value);
    $display("%0t: %s: STALLS grew by %0d, the model counts %0d, over %0d grants and %0d cycles in which heads only waited for beats",
             $realtime, name, value - stalls_start, stall_model.count, case_grants, case_waiting);
    if (value - stalls_start !== stall_model.count) begin
      fail($sformatf("%s: STALLS grew by %0d, the model counts %0d", name, value - stalls_start, stall_model.count));
    end
  endtask

  // Fail a case that counted no cycle of the kind that it is written for
  function automatic void expect_case_cycles(string name, string kind, longint value);
    if (value == 0) begin
      fail($sformatf("%s: no counted cycle %s", name, kind));
    end else begin
      $display("%0t: %s: %0d counted cycles %s", $realtime, name, value, kind);
    end
  endfunction

  // Open a core's part of a stall case with a LOAD whose beat is held
  function automatic void push_case_load(int core, int slot);
    command_t command;
    command = make_command(OP_LOAD, 0, slot);
    command.beat_delay = 1;
    command.held = 1;
    push(core, command);
  endfunction

  // Close it with enough STOREs to keep the port full past the last MAC
  function automatic void push_case_stores(int core, logic [3:0] tiles);
    int tile;
    tile = 0;
    for (int k = 0; k < PORT_DEPTH; k++) begin
      while (!tiles[tile]) begin
        tile = (tile + 1) % 4;
      end
      push_store(core, tile);
      tile = (tile + 1) % 4;
    end
  endfunction

  function automatic void push_macs(int core, int tile, int slot, int count);
    for (int k = 0; k < count; k++) begin
      push_op(core, OP_MAC, tile, slot);
    end
  endfunction


  // Check a STALLS read that must still show the count from before rst_n
  function automatic void check_old_stalls(string name, logic [31:0] value, logic [31:0] low, logic [31:0] high);
    if (value < low || value > high) begin
      fail($sformatf("%s: STALLS read %0d, expected the old count, %0d to %0d", name, value, low, high));
    end else begin
      $display("%0t: %s: STALLS %0d, the old count is %0d to %0d", $realtime, name, value, low, high);
    end
  endfunction

  function automatic void check_revision(string name, logic [31:0] value);
    if (value !== REVISION) begin
      fail($sformatf("%s: REVISION read %08h, expected %08h", name, value, REVISION));
    end else begin
      $display("%0t: %s: REVISION %08h", $realtime, name, value);
    end
  endfunction

  // Send a command only once every earlier beat of its core has landed
  function automatic void push_landed(int core, op_t op, int tile, int slot);
    command_t command;
    command = make_command(op, tile, slot);
    command.wait_landed = 1;
    push(core, command);
  endfunction

  // Keep every core busy on all its tiles, core 3 with slow beats at its queue head
  function automatic void push_contention(int pairs);
    int slot;
    int tile;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < pairs; k++) begin
        slot = next_slot[c];
        next_slot[c] = (slot + 1) % 8;
        tile = random_range(0, 3);
        if (c < 3) begin
          push_load(c, slot, random_range(1, 6));
          push_landed(c, OP_MAC, tile, slot);
          push_op(c, OP_MAC, tile, slot);
        end else begin
          push_load(c, slot, random_range(20, 40));
          push_op(c, OP_MAC, tile, slot);
        end
        if (k % 4 == 3) begin
          push_store(c, tile);
        end
      end
    end
  endfunction

  // Reset the ring node and read two registers with the first two flits that it carries out
  task automatic ring_reset_reads(int first_register, int second_register, output logic [31:0] first_value,
                                  output logic [31:0] second_value);
    logic [41:0] flits [4];
    int          ids [4];
    logic [41:0] answer;
    bit          dropped;
    ring_reset_request = 1;
    @(ring_step_done);
    ring_cycles(2);
    for (int k = 0; k < 4; k++) begin
      flits[k] = make_flit(0, 0, ring_node_id, k < 3 ? first_register : second_register, random32());
      ids[k] = ring_post(flits[k]);
    end
    ring_release_request = 1;
    @(ring_step_done);

    // Expect the flits of the first two edges dropped and the next two carried out
    first_value = 'x;
    second_value = 'x;
    for (int k = 0; k < 4; k++) begin
      ring_collect(ids[k], flits[k], answer, dropped);
      if (k < 2 && !dropped) begin
        fail($sformatf("flit sampled at edge %0d after ring_rst_n rose was carried out as %011h", k + 1, answer));
      end else if (k >= 2 && (dropped || answer[41:32] !== {1'b1, flits[k][40:32]})) begin
        fail($sformatf("flit %011h sampled at edge %0d after ring_rst_n rose left as %011h", flits[k], k + 1, answer));
      end else if (k == 2) begin
        first_value = answer[31:0];
      end else if (k == 3) begin
        second_value = answer[31:0];
      end
    end
  endtask

  // Hold rst_n alone for 40 cycles with reads of REVISION and STALLS, release it
  // in the ring cycle that samples the first of two reads, then wait for STALLS
  // to read the cleared count
  task automatic core_reset_reads(int first_register, int second_register);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] answers [2];
    logic [41:0] flits [2];
    int          ids [2];
    logic [41:0] answer;
    bit          dropped;
    longint      read_cycle;
    longint      reset_cycle;
    realtime     sample_time;

    // Bound the old count by a read before rst_n falls and the cycles since
    // the core domain held that value
    ring_read(REG_STALLS, low);
    read_cycle = cycle - 10 * 5;
    ring_cycles(12);
    reset_cycle = cycle + 1;
    core_reset_request = 1;
    @(step_done);
    high = low + 32'(reset_cycle - read_cycle);
    $display("%0t: rst_n asserted, STALLS read %0d shortly before", $realtime, low);
    if (low == 32'd0) begin
      fail("no stall cycles before rst_n, so the old count cannot be told from the cleared one");
    end
    ring_read(REG_REVISION, value);
    check_revision("rst_n asserted", value);
    ring_read(REG_STALLS, value);
    check_old_stalls("rst_n asserted", value, low, high);
    while (cycle < reset_cycle + 40) begin
      cycles(1);
    end

    // Release rst_n between the ring edge before the first read and the edge that samples it
    @(ring_step_done);
    for (int k = 0; k < 2; k++) begin
      flits[k] = make_flit(0, 0, ring_node_id, k == 0 ? first_register : second_register, random32());
      ids[k] = ring_post(flits[k]);
    end
    @(ring_step_done);
    sample_time = $realtime + ring_period_ns / 2.0;
    core_release_request = 1;
    @(step_done);
    if (core_release_time >= sample_time || core_release_time <= sample_time - ring_period_ns) begin
      fail($sformatf("rst_n rose at %0t, not in the ring cycle that ends at %0t", core_release_time, sample_time));
    end else begin
      $display("%0t: rst_n rose %0.1f ns before the ring edge that samples the first read", $realtime,
               sample_time - core_release_time);
    end
    for (int k = 0; k < 2; k++) begin
      ring_collect(ids[k], flits[k], answer, dropped);
      answers[k] = answer[31:0];
      if (dropped || answer[41:32] !== {1'b1, flits[k][40:32]}) begin
        fail($sformatf("flit %011h after rst_n rose left as %011h", flits[k], answer));
      end
    end
    for (int k = 0; k < 2; k++) begin
      if ((k == 0 ? first_register : second_register) == REG_REVISION) begin
        check_revision(k == 0 ? "first ring cycle after rst_n" : "second ring cycle after rst_n", answers[k]);
      end else begin
        check_old_stalls(k == 0 ? "first ring cycle after rst_n" : "second ring cycle after rst_n", answers[k], low,
                         high);
      end
    end

    // Expect the old count until the cleared one arrives, and never after it
    do begin
      ring_read(REG_STALLS, value);
      if (value !== 32'd0) begin
        check_old_stalls("after rst_n", value, low, high);
      end
    end while (value !== 32'd0 && cycle < core_release_cycle + 100 && !finished);
    if (value !== 32'd0) begin
      fail($sformatf("STALLS still read %0d 100 cycles after rst_n rose, expected the cleared count", value));
    end else begin
      $display("%0t: STALLS read the cleared count by %0d cycles after rst_n rose", $realtime,
               cycle - core_release_cycle);
    end
    for (int k = 0; k < 4; k++) begin
      ring_read(REG_STALLS, value);
      if (value !== 32'd0) begin
        fail($sformatf("STALLS read %0d after the cleared count", value));
      end
    end
  endtask

  // Tests
  task automatic test_workload();
    int   pairs;
    real  macs_per_cycle;
    pairs = 1700;
    beat_early = 1;
    for (int c = 0; c < 2; c++) begin
      push_stream(c, 1, pairs, 0, 12);
      push_store(c, 0);
    end

    // Count MAC/MUL acceptances in the window, since a bounded queue makes them equal to grants in steady state
    measure_start = cycle + 600;
    measure_end = measure_start + 2048;
    measure_mask = 4'b0011;
    $display("%0t: cores 0 and 1 stream %0d LOAD, MAC pairs, beats 12 cycles after rsp_load", $realtime, pairs);
    wait_idle(20000, "workload");
    if (cycle < measure_end) begin
      fail("workload ended before the end of its window");
    end
    macs_per_cycle = 64.0 * real'(measured_ops) / real'(measure_end - measure_start);
    $display("%0t: %0d outer products accepted in cycles %0d to %0d", $realtime, measured_ops, measure_start, measure_end);
    $display("FIGURE macs_per_cycle %0.2f", macs_per_cycle);

    // Allow 1% for commands that sit in the buffers at the ends of the window
    if (macs_per_cycle < 63.0) begin
      fail($sformatf("two streaming cores reached %0.2f MACs per cycle, expected 64", macs_per_cycle));
    end
    check_counters("workload");
    $display("FIGURE workload_stalls %0d", stalls_read);
  endtask

  task automatic test_fast_l2();
    probe_latency(0, 0);
    probe_latency(3, 2);
    ring_background = 20;
    for (int c = 0; c < 4; c++) begin
      push_random(c, 400, (c % 2 == 0) ? 4'b0011 : 4'b1111, 1, 1);
    end
    $display("%0t: four cores run random commands, each beat one cycle after rsp_load", $realtime);
    wait_idle(40000, "random commands");
    ring_background = 0;
    check_counters("one-cycle L2");
  endtask

  task automatic test_four_cores();
    for (int cores = 3; cores <= 4; cores++) begin
      // Allow 250 cycles for each MAC of a STORE and for the STORE itself: 200 for the grant bound, the rest for beats and rows
      for (int c = 0; c < cores; c++) begin
        progress_bound[c] = 250 * 5;
        push_stream(c, 4, 160, 4, random_range(2, 12));
      end
      $display("%0t: %0d cores stream into their own tiles", $realtime, cores);
      wait_idle(40000, $sformatf("%0d cores streaming", cores));
      check_counters($sformatf("%0d cores", cores));
    end

    // Let two cores ask for a MAC every cycle, then two others while cores 1 and 2 store after each MAC
    watch_ops(4'b0011);
    for (int c = 0; c < 2; c++) begin
      push_load(c, 0, 4);
      push_op(c, OP_MUL, 1, 0);
      for (int k = 0; k < 400; k++) begin
        push_op(c, OP_MAC, 1, 0);
      end
      push_store(c, 1);
    end
    $display("%0t: cores 0 and 1 send back-to-back MACs", $realtime);
    wait_idle(20000, "MAC bursts");
    check_op_gaps();
    watch_ops(4'b1111);
    progress_bound[1] = 250 * 2;
    progress_bound[2] = 250 * 2;
    for (int c = 0; c < 4; c += 3) begin
      push_load(c, 0, 4);
      push_op(c, OP_MUL, 1, 0);
      for (int k = 0; k < 400; k++) begin
        push_op(c, OP_MAC, 1, 0);
      end
      push_store(c, 1);
    end
    push_stream(1, 2, 100, 1, 4);
    push_stream(2, 2, 100, 1, 4);
    $display("%0t: cores 0 and 3 send back-to-back MACs, cores 1 and 2 store after every MAC", $realtime);
    wait_idle(20000, "MAC bursts");
    check_op_gaps();
    check_counters("MAC bursts");
  endtask

  // Count the swaps of one core's tiles from reset: empty banks first, then the least recently granted bank
  task automatic check_victim_order();
    int tiles [6] = '{1, 2, 3, 2, 0, 2};
    for (int k = 0; k < 6; k++) begin
      push_load(0, k, 1);
      push_op(0, (k < 2) ? OP_MUL : OP_MAC, tiles[k], k);
      wait_idle(1000, "victim order");
    end
    $display("%0t: core 0 used tiles 1, 2, 3, 2, 0, 2 one at a time", $realtime);
    expect_status(REG_SWAPS, 32'd4, "SWAPS after tiles 1, 2, 3, 2, 0, 2");
  endtask

  task automatic test_swap_race();
    command_t command;
    longint   base;
    int       late;
    int       busy;
    int       other;

    check_victim_order();
    for (int round = 0; round < 2; round++) begin
      late = round;
      busy = 1 - round;
      for (int offset = -4; offset <= 4; offset++) begin
        // Make the late core's tile resident and least recently used
        push_load(late, 1, 1);
        push_op(late, OP_MAC, 0, 1);
        wait_idle(1000, "swap race set-up");
        push_load(busy, 0, 1);
        push_op(busy, OP_MAC, 0, 0);
        wait_idle(1000, "swap race set-up");

        // Land the late beat while core 2 or 3 asks for a bank
        base = cycle + 30;
        command = make_command(OP_LOAD, 0, 1);
        command.beat_at = base;
        push(late, command);
        push_op(late, OP_MAC, 0, 1);
        other = 2 + (offset & 1);
        command = make_command(OP_LOAD, 0, 2);
        command.beat_at = base + offset;
        push(other, command);
        push_op(other, OP_MAC, (offset + 4) % 3, 2);
        wait_idle(1000, "swap race");
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 4; t++) begin
        push_store(c, t);
      end
    end
    wait_idle(2000, "swap race stores");
    check_counters("swap race");
  endtask

  task automatic test_store_stream();
    int  rows;
    real rate;

    // Make both tiles resident
    for (int c = 0; c < 2; c++) begin
      push_stream(c, 1, 4, 0, 2);
    end
    wait_idle(1000, "store warm-up");

    // Stream STOREs with each credit back 6 cycles after its row
    credit_delay = 6;
    log_rows = 1;
    for (int k = 0; k < 12; k++) begin
      for (int c = 0; c < 2; c++) begin
        push_store(c, 0);
      end
    end
    wait_idle(2000, "back-to-back STOREs");
    log_rows = 0;
    if (row_cycles.size() < 32) begin
      fail($sformatf("only %0d rows from back-to-back STOREs", row_cycles.size()));
      return;
    end
    rows = row_cycles.size() - 16;
    rate = real'(rows) / real'(row_cycles[row_cycles.size() - 1] - row_cycles[16] + 1);
    $display("%0t: %0d rows after the first two STOREs at %0.3f rows per cycle", $realtime, rows, rate);
    $display("FIGURE store_rows_per_cycle %0.3f", rate);
    if (rate < 1.0) begin
      fail($sformatf("back-to-back STOREs sent %0.3f rows per cycle, expected 1", rate));
    end

    // Hold credits to zero, then release them
    credit_hold = 1;
    rows_seen = 0;
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 2; c++) begin
        push_store(c, 0);
      end
    end
    cycles(200);
    if (rows_seen != CREDITS) begin
      fail($sformatf("%0d rows sent on 16 credits", rows_seen));
    end
    $display("%0t: %0d rows sent with credits held", $realtime, rows_seen);
    credit_hold = 0;
    wait_idle(2000, "credit release");

    // Leave one credit and a STORE with rows to go
    credit_hold = 1;
    push_store(0, 0);
    push_store(1, 0);
    cycles(100);
    credits_to_release = 1;
    cycles(20);
    rows_seen = 0;
    push_store(0, 0);
    cycles(100);
    if (rows_seen != 1) begin
      fail($sformatf("%0d rows sent on one credit", rows_seen));
    end
    credits_to_release = 3;
    cycles(60);
    credit_hold = 0;
    wait_idle(2000, "one credit left");

    // Return credits at random delays
    for (int k = 0; k < 16; k++) begin
      credit_delay = random_range(0, 20);
      push_store(k % 2, 0);
      push_store(2 + k % 2, k % 4);
    end
    wait_idle(4000, "random credit delays");
    credit_delay = 6;

    // Send a credit above 16
    extra_credit_request = 1;
    cycles(4);
    check_counters("store stream");
  endtask

  task automatic test_slow_core();
    int  pairs;
    real rate;
    command_t command;
    pairs = 900;
    beat_early = 1;
    for (int c = 0; c < 2; c++) begin
      push_stream(c, 1, pairs, 0, 12);
      push_store(c, 0);
      watch_op_gap[c] = 1;
    end
    push_stream(2, 2, 300, 8, 4);
    watch_op_gap[2] = 1;
    progress_bound[2] = 250 * 9;

    // Let core 3 wait 100 cycles for every beat
    for (int k = 0; k < 14; k++) begin
      command = make_command(OP_LOAD, 0, k % 8);
      command.beat_delay = 100;
      command.wait_landed = 1;
      push(3, command);
      push_op(3, OP_MAC, 1 + k % 2, k % 8);
    end
    push_store(3, 1);
    push_store(3, 2);
    measure_start = cycle + 300;
    measure_end = measure_start + 1200;
    measure_mask = 4'b0011;
    $display("%0t: core 3 waits 100 cycles for each beat while cores 0 to 2 stream", $realtime);
    wait_idle(20000, "slow core");
    rate = real'(measured_ops) / real'(measure_end - measure_start);
    $display("%0t: cores 0 and 1 issued %0.3f outer products per cycle, longest pauses %0d, %0d, %0d cycles",
             $realtime, rate, max_op_gap[0], max_op_gap[1], max_op_gap[2]);
    for (int c = 0; c < 3; c++) begin
      if (max_op_gap[c] > 200) begin
        fail($sformatf("core %0d issued no MAC for %0d cycles while core 3 waited", c, max_op_gap[c]));
      end
      watch_op_gap[c] = 0;
    end
    check_counters("slow core");
  endtask

  task automatic test_core_reset();
    ring_background = 30;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 4; c++) begin
        push_stream(c, 2, 60, 3, 30);
      end

      // Reset with beats outstanding and a STORE mid-tile
      while (!(active_core >= 0 && active_row == 3 + round && beats[0].size() + beats[1].size() > 0)) begin
        cycles(1);
        if (bench_idle()) begin
          fail("no STORE mid-tile with loads outstanding to reset into");
          break;
        end
      end
      $display("%0t: rst_n asserted with %0d beats due and core %0d at row %0d", $realtime,
               beats[0].size() + beats[1].size() + beats[2].size() + beats[3].size(), active_core, active_row);
      core_reset_request = 1;
      @(step_done);
      cycles(4 + round);

      // Offer a command before the ports open
      push_load(0, 0, 1);
      push_op(0, OP_MAC, 1, 0);
      push_op(1, OP_MUL, 2, 3);
      push_store(2, 3);
      push_load(3, 7, 1);
      push_op(3, OP_MUL, 0, 7);
      for (int c = 0; c < 4; c++) begin
        push_store(c, c % 2 == 0 ? 1 : 2);
        push_store(c, 0);
      end
      core_release_request = 1;
      @(step_done);
      wait_ports_open(4'hf);
      cycles(2);
      for (int c = 0; c < 4; c++) begin
        if (first_accept_cycle[c] != ready_rise_cycle[c]) begin
          fail($sformatf("core %0d: first command accepted in %0d, ready rose in %0d", c, first_accept_cycle[c],
                         ready_rise_cycle[c]));
        end
      end
      $display("%0t: ports open %0d cycles after release", $realtime, ready_rise_cycle[0] - core_release_cycle);
      wait_idle(4000, "after rst_n");
      check_counters($sformatf("reset %0d", round));
    end
    ring_background = 0;

    // Reset the core domain alone in mid-traffic, reading REVISION and STALLS across it
    for (int round = 0; round < 2; round++) begin
      push_contention(16);
      cycles(random_range(200, 300));
      $display("%0t: rst_n alone with reads of REVISION and STALLS", $realtime);
      core_reset_reads(round == 0 ? REG_REVISION : REG_STALLS, round == 0 ? REG_STALLS : REG_REVISION);
      wait_ports_open(4'hf);
      check_counters($sformatf("rst_n alone %0d", round));
    end
    check_reset_credits();
  endtask

  // Return credits in the last cycles of a reset, where the unit must ignore them
  task automatic check_reset_credits();
    int ready_delay;

    // Count the cycles from the release until l2_ld_ready is seen high
    wait_idle(2000, "before the reset credits");
    core_reset(4);
    while (l2_ld_ready !== 1'b1 && cycle < core_release_cycle + 40) begin
      cycles(1);
    end
    ready_delay = int'(cycle - core_release_cycle);
    $display("%0t: l2_ld_ready seen high %0d cycles after the release", $realtime, ready_delay);
    wait_ports_open(4'hf);

    // Stop two cycles before that, because a credit driven in cycle k is taken at the edge whose l2_ld_ready the
    // bench sees in cycle k + 1, and only an edge that leaves l2_ld_ready low is still in reset
    reset_credit_cycles = ready_delay - 2;
    core_reset(6);
    cycles(ready_delay + 2);
    reset_credit_cycles = -1;
    $display("%0t: credit returned in every reset cycle up to %0d cycles after the release", $realtime, ready_delay - 2);
    wait_ports_open(4'hf);

    // Expect exactly 16 credits afterwards
    credit_hold = 1;
    rows_seen = 0;
    for (int k = 0; k < 3; k++) begin
      push_store(k, 3);
    end
    cycles(200);
    if (rows_seen != CREDITS) begin
      fail($sformatf("%0d rows sent on the credits left after a reset with credit pulses", rows_seen));
    end
    $display("%0t: %0d rows sent with credits held after the reset", $realtime, rows_seen);
    credit_hold = 0;
    wait_idle(2000, "after the reset credits");
    check_counters("reset credits");
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;

    // Stream while the ring reads every register and writes CTRL
    ring_background = 60;
    ring_background_ctrl = 1;
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 4; c++) begin
        push_random(c, 60, 4'b0011, 1, 8);
      end
      cycles(random_range(150, 400));
      if (round % 2 == 0) begin
        $display("%0t: ring_rst_n alone", $realtime);
        ring_reset(random_range(2, 5));
      end else begin
        $display("%0t: rst_n alone with ring accesses in flight", $realtime);
        core_reset(random_range(3, 8));
      end
      ring_read(REG_CTRL, value);
      cycles(random_range(100, 300));
    end
    ring_background_ctrl = 0;
    ring_write(REG_CTRL, 32'hf);
    wait_idle(20000, "ring resets");
    ring_background = 0;

    // Write 1111 then 1110 one ring cycle apart
    ring_queue.push_back('{flit: make_flit(0, 1, ring_node_id, REG_CTRL, 32'hf), id: -1, valid: 1'b1});
    ring_queue.push_back('{flit: make_flit(0, 1, ring_node_id, REG_CTRL, 32'he), id: -1, valid: 1'b1});
    ring_cycles(16);
    push_load(0, 1, 1);
    cycles(300);
    if (program_queue[0].size() + pending_loads[0].size() != 0 || !presenting[0]) begin
      fail("core 0 took a command after CTRL 1111 then 1110");
    end
    ring_write(REG_CTRL, 32'hf);
    wait_idle(1000, "core 0 enabled again");

    // Release each reset and access at once
    ring_background = 100;
    ring_reset(3);
    ring_cycles(8);
    core_reset(5);
    wait_ports_open(4'hf);
    ring_background = 0;
    check_counters("ring resets");

    // Read REVISION and STALLS in the first ring cycles after ring_rst_n alone
    ring_reset_status(1);
    ring_reset_status(0);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] stalls_start;
    logic [31:0] held [16];
    logic [31:0] written [4];
    logic [31:0] second;
    logic [41:0] flit;
    logic [41:0] answer;
    logic [41:0] flits [2];
    int          ids [2];
    int          offset;
    bit          dropped;

    // Read every register after reset
    for (int r = 0; r < 16; r++) begin
      ring_read(r, value);
      if (value !== idle_value(r, 4'hf)) begin
        fail($sformatf("register %0d reads %08h after reset, expected %08h", r, value, idle_value(r, 4'hf)));
      end
    end

    // Write every register
    for (int r = 0; r < 16; r++) begin
      ring_write(r, random32() | 32'h10);
    end
    for (int r = 1; r < 16; r++) begin
      ring_read(r, value);
      if (value !== idle_value(r, 4'h0)) begin
        fail($sformatf("read-only register %0d reads %08h after a write, expected %08h", r, value,
                       idle_value(r, 4'h0)));
      end
    end
    ring_write(REG_CTRL, 32'hffff_fff5);
    ring_read(REG_CTRL, value);

    // Forward flits of other nodes and flits already done
    ring_background = 100;
    ring_cycles(300);
    ring_background = 0;
    ring_write(REG_CTRL, 32'hf);

    // Disable each core in turn
    for (int c = 0; c < 4; c++) begin
      ring_write(REG_CTRL, 32'hf & ~(32'h1 << c));
      ring_cycles(14);
      for (int d = 0; d < 4; d++) begin
        push_load(d, 2, 3);
        push_op(d, OP_MAC, c, 2);
      end
      cycles(200);
      if (program_queue[c].size() != 1 || !presenting[c]) begin
        fail($sformatf("disabled core %0d took a command", c));
      end
      ring_write(REG_CTRL, 32'hf);
      wait_idle(1000, "core enabled again");
    end

    // Let a MAC on a resident tile wait 60 cycles for its beat, which adds no stall cycle
    push_load(1, 4, 1);
    push_op(1, OP_MAC, 3, 4);
    wait_idle(400, "before the stall count");
    read_status(REG_STALLS, stalls_start);
    push_load(1, 4, 60);
    push_op(1, OP_MAC, 3, 4);
    wait_idle(400, "stall count");
    read_status(REG_STALLS, value);
    $display("%0t: a MAC waiting 60 cycles for its beat added %0d stall cycles", $realtime, value - stalls_start);
    if (value !== stalls_start) begin
      fail($sformatf("STALLS grew by %0d for a MAC on a resident tile that only waited for its beat",
                     value - stalls_start));
    end

    // Write REVISION and registers 6 to 15, then expect every register unchanged
    ring_cycles(12);
    for (int r = 0; r < 16; r++) begin
      ring_read(r, held[r]);
    end
    written = '{32'h0, 32'hffff_ffff, ~REVISION, random32()};
    foreach (written[i]) begin
      ring_write(REG_REVISION, written[i]);
      ring_read(REG_REVISION, value);
      check_revision($sformatf("after a write of %08h", written[i]), value);
    end
    for (int r = 6; r < 16; r++) begin
      ring_write(r, random32() | 32'h1);
    end
    for (int r = 0; r < 16; r++) begin
      ring_read(r, value);
      if (value !== held[r]) begin
        fail($sformatf("register %0d reads %08h after writes of REVISION and registers 6 to 15, %08h before", r, value,
                       held[r]));
      end
    end
    $display("%0t: writes of REVISION and registers 6 to 15 changed no register", $realtime);

    // Write REVISION and read it in the next ring cycle
    flits[0] = make_flit(0, 1, ring_node_id, REG_REVISION, 32'h0);
    flits[1] = make_flit(0, 0, ring_node_id, REG_REVISION, random32());
    for (int k = 0; k < 2; k++) begin
      ids[k] = ring_post(flits[k]);
    end
    for (int k = 0; k < 2; k++) begin
      ring_collect(ids[k], flits[k], answer, dropped);
    end
    check_revision("a ring cycle after a write", answer[31:0]);

    // Read REVISION in the first ring cycle after ring_rst_n, on the same straps and on new ones
    ring_reset_reads(REG_REVISION, REG_CTRL, value, second);
    check_revision("first ring cycle after ring_rst_n", value);
    flit = make_flit(0, 0, ring_node_id ^ 4'ha, REG_REVISION, random32());
    ring_reset_to(ring_node_id ^ 4'ha, flit, answer, offset);
    if (offset != 2 || answer !== {1'b1, flit[40:32], REVISION}) begin
      fail($sformatf("node %0d: REVISION read %011h left as %011h %0d ring cycles after the release", flit[39:36], flit,
                     answer, offset));
    end else begin
      $display("%0t: node %0d: REVISION %08h in the first ring cycle after the release", $realtime, flit[39:36],
               answer[31:0]);
    end
    wait_ports_open(4'hf);

    // Send beats with no reservation and a credit above 16
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 4; t++) begin
        push_store(c, t);
      end
    end
    wait_idle(2000, "stores before the errors");
    check_counters("ring registers");
    for (int c = 0; c < 4; c++) begin
      illegal_beat_core = c;
      cycles(4);
      expect_status(REG_ERROR, {26'b0, error_expected}, "ERROR after a beat with no reservation");
    end
    extra_credit_request = 1;
    cycles(4);
    expect_status(REG_ERROR, {26'b0, error_expected[ERROR_STORE_ADDRESS], 5'h1f}, "ERROR after a credit above 16");

    // Keep working with the flags set, then clear them with rst_n
    push_stream(2, 1, 20, 5, 3);
    wait_idle(2000, "traffic with the error flags set");
    expect_status(REG_ERROR, {26'b0, error_expected[ERROR_STORE_ADDRESS], 5'h1f}, "ERROR stays set");
    core_reset(6);
    wait_ports_open(4'hf);
    check_counters("after rst_n");
  endtask

  task automatic test_order();
    command_t command;
    longint   beat_cycle;
    longint   pulse_cycle;

    probe_latency(1, 3);

    // LOAD slot 3 behind a queued MAC that reads the old slot 3
    push_load(0, 3, 1);
    push_op(0, OP_MAC, 0, 3);
    wait_idle(400, "slot 3 first load");
    pulse_log[0].delete();
    beat_log[0].delete();
    push_load(0, 5, 40);
    push_op(0, OP_MAC, 0, 5);
    push_op(0, OP_MAC, 0, 3);
    push_load(0, 3, 1);
    push_op(0, OP_MAC, 1, 3);
    push_store(0, 0);
    push_store(0, 1);
    wait_idle(1000, "MAC before LOAD of its slot");
    beat_cycle = beat_log[0][0];
    pulse_cycle = pulse_log[0][1];
    if (pulse_cycle < beat_cycle + 4) begin
      fail($sformatf("LOAD 3 pulsed in %0d, before the MAC on slot 3 could be granted (beat of slot 5 in %0d)", pulse_cycle,
                     beat_cycle));
    end

    // Two LOADs of one slot before any beat
    push_load(1, 3, 10);
    push_load(1, 3, 10);
    push_op(1, OP_MAC, 0, 3);
    push_store(1, 0);
    wait_idle(1000, "two LOADs of one slot");

    // Idle cores 0 and 1 must not keep both banks
    for (int c = 0; c < 2; c++) begin
      push_load(c, 0, 1);
      push_op(c, OP_MUL, 2, 0);
    end
    cycles(60);
    for (int c = 2; c < 4; c++) begin
      progress_bound[c] = 500;
      push_load(c, 0, 1);
      push_op(c, OP_MUL, 3, 0);
      push_store(c, 3);
    end
    wait_idle(1000, "MULs of cores 2 and 3 after idle cores 0 and 1");
    progress_bound[2] = 0;
    progress_bound[3] = 0;

    // STORE waits for earlier beats, LOAD waits for earlier STOREs
    pulse_log[2].delete();
    beat_log[2].delete();
    first_row_log[2].delete();
    last_row_log[2].delete();
    push_load(2, 6, 30);
    push_store(2, 3);
    push_load(2, 6, 1);
    push_op(2, OP_MAC, 3, 6);
    push_store(2, 3);
    wait_idle(1000, "LOAD and STORE order");
    if (first_row_log[2][0] <= beat_log[2][0]) begin
      fail($sformatf("STORE sent its first row in %0d, before the earlier beat in %0d", first_row_log[2][0], beat_log[2][0]));
    end
    if (pulse_log[2][1] <= last_row_log[2][0]) begin
      fail($sformatf("LOAD pulsed in %0d, before the earlier STORE sent its last row in %0d", pulse_log[2][1],
                     last_row_log[2][0]));
    end

    // STORE then MAC on the same tile, MUL after MAC, unread slots and tiles
    for (int c = 0; c < 4; c++) begin
      push_op(c, OP_MAC, 1, 6);
      push_store(c, 1);
      push_op(c, OP_MAC, 1, 0);
      push_op(c, OP_MUL, 1, 3);
      push_store(c, 1);
      push_store(c, 2);
      push_store(c, 3);
    end
    wait_idle(2000, "order of STOREs and updates");
    for (int c = 0; c < 4; c++) begin
      push_random(c, 100, 4'b1111, 0, 6);
    end
    wait_idle(10000, "random order");
    check_counters("order");
  endtask

  task automatic test_stalls();
    logic [31:0] start;
    string       name;

    // Stream MACs on a resident tile, each granted in its first ready cycle
    push_load(1, 4, 1);
    push_op(1, OP_MUL, 3, 4);
    stall_case_begin(4'b0010, start);
    first_ready_grants = 1;
    push_case_load(1, 5);
    push_macs(1, 3, 5, 24);
    push_case_stores(1, 4'b1000);
    stall_case_end("MACs on a resident tile", start);

    // Swap in a tile that is not resident, then the one it evicted
    push_load(0, 0, 1);
    push_op(0, OP_MUL, 0, 0);
    push_op(0, OP_MUL, 1, 0);
    stall_case_begin(4'b0001, start);
    push_case_load(0, 1);
    push_macs(0, 0, 1, 6);
    push_macs(0, 2, 1, 6);
    push_macs(0, 1, 1, 6);
    push_op(0, OP_MUL, 3, 1);
    push_macs(0, 0, 1, 6);
    push_case_stores(0, 4'b1111);
    stall_case_end("swaps of tiles that are not resident", start);

    // Queue MACs right behind STOREs of their own tile, so the drain holds the bank
    for (int round = 0; round < 2; round++) begin
      credit_delay = (round == 0) ? 6 : 24;
      push_load(2, 0, 1);
      push_op(2, OP_MUL, 1, 0);
      stall_case_begin(4'b0100, start);
      push_case_load(2, 1);
      for (int k = 0; k < 4; k++) begin
        push_macs(2, 1, 1, 3);
        push_store(2, 1);
      end
      push_macs(2, 1, 1, 3);
      push_case_stores(2, 4'b0010);
      stall_case_end($sformatf("MACs behind STOREs of their own tile, credits back after %0d cycles", credit_delay),
                     start);
    end
    credit_delay = 6;

    // Let more cores than banks stream into tiles of their own
    for (int cores = 3; cores <= 4; cores++) begin
      stall_case_begin(4'((1 << cores) - 1), start);
      for (int c = 0; c < cores; c++) begin
        push_case_load(c, 2);
        push_macs(c, c % 2, 2, 8);
        push_op(c, OP_MUL, 2 + c % 2, 2);
        push_macs(c, 2 + c % 2, 2, 8);
        push_store(c, c % 2);
        push_macs(c, c % 2, 2, 4);
        push_case_stores(c, 4'b1111);
      end
      stall_case_end($sformatf("%0d cores on two banks", cores), start);
    end

    // Swap tiles in for MACs and a MUL on slots that were never loaded, which read zero and so count
    name = "MACs on slots never loaded";
    stall_case_begin(4'b1000, start);
    push_case_load(3, 0);
    push_op(3, OP_MAC, 0, 0);
    push_macs(3, 2, 7, 4);
    push_op(3, OP_MUL, 1, 6);
    push_macs(3, 1, 6, 3);
    push_macs(3, 2, 7, 2);
    push_case_stores(3, 4'b0111);
    stall_case_end(name, start);
    expect_case_cycles(name, "with only slots never loaded at the ready heads", case_unloaded);

    // Hold a second LOAD of a slot in the command buffer until the first beat lands. Behind it, a MUL on a
    // landed slot swaps its tile in, and MACs then wait for the second beat.
    name = "MACs behind a LOAD held in the command buffer";
    stall_case_begin(4'b0010, start);
    loads_hold_ports = 1;
    push_case_load(1, 3);
    push_load(1, 3, 40);
    push_op(1, OP_MUL, 2, 5);
    push_macs(1, 2, 5, 3);
    push_macs(1, 2, 3, 3);
    push_case_stores(1, 4'b0100);
    stall_case_end(name, start);
    expect_case_cycles(name, "with a head that left the command buffer after the LOAD's pulse", case_behind_load);
    check_counters("stall cases");
  endtask

  // Reset the ring node alone in mid-traffic and read REVISION and STALLS in the first ring cycles
  task automatic ring_reset_status(bit revision_first);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] stalls;

    push_contention(16);
    cycles(random_range(200, 300));
    ring_read(REG_STALLS, low);
    ring_cycles(12);
    $display("%0t: ring_rst_n alone, STALLS read %0d shortly before", $realtime, low);
    if (revision_first) begin
      ring_reset_reads(REG_REVISION, REG_STALLS, first, second);
      check_revision("first ring cycle after ring_rst_n", first);
      stalls = second;
    end else begin
      ring_reset_reads(REG_STALLS, REG_REVISION, first, second);
      check_revision("second ring cycle after ring_rst_n", second);
      stalls = first;
    end

    // Expect a count between the reads before and after, never the cleared one
    ring_cycles(12);
    ring_read(REG_STALLS, high);
    if (low == 32'd0) begin
      fail("no stall cycles before ring_rst_n, so a cleared count cannot be told apart");
    end
    if (stalls < low || stalls > high) begin
      fail($sformatf("STALLS read %0d %s after ring_rst_n, outside %0d to %0d read around it", stalls,
                     revision_first ? "in the second ring cycle" : "in the first ring cycle", low, high));
    end else begin
      $display("%0t: STALLS %0d after ring_rst_n, within %0d to %0d read around it", $realtime, stalls, low, high);
    end
    wait_idle(8000, "traffic across ring_rst_n");
    check_counters("ring_rst_n alone");
  endtask

  task automatic test_ring_node();
    logic [3:0]  node;
    logic [3:0]  previous;
    logic [3:0]  ctrl;
    logic [41:0] flit;
    logic [41:0] answer;
    logic [31:0] value;
    logic [31:0] expected;
    int          offset;
    bit          dropped;
    logic [41:0] flits [$];
    int          ids [$];

    watchdog_ns = 60000.0;
    for (int k = 0; k < 16; k++) begin
      previous = ring_node_id;
      node = 4'(15 - k);

      // Restrap and access the new node from the release on, a read or a write of CTRL
      if (k % 2 == 0) begin
        flit = make_flit(0, 0, node, REG_CTRL, random32());
        ctrl = 4'hf;
      end else begin
        ctrl = node ^ 4'h9;
        flit = make_flit(0, 1, node, REG_CTRL, 32'hffff_fff0 | 32'(ctrl));
      end
      ring_reset_to(node, flit, answer, offset);
      $display("%0t: node %0d: first flit carried out %0d ring cycles after the release", $realtime, node, offset);
      if (offset != 2) begin
        fail($sformatf("node %0d: first flit handled %0d ring cycles after the release, not 2", node, offset));
      end else if (answer[41:32] !== {1'b1, flit[40:32]}) begin
        fail($sformatf("node %0d: first flit %011h after the release left as %011h", node, flit, answer));
      end else if (flit[40] ? answer[31:0] !== flit[31:0] : answer[31:0] !== 32'hf) begin
        fail($sformatf("node %0d: first flit %011h after the release left with data %08h", node, flit, answer[31:0]));
      end

      // Read every register
      for (int r = 0; r < 16; r++) begin
        ring_read(r, value);
        expected = idle_value(r, ctrl);
        if (value !== expected) begin
          fail($sformatf("node %0d: register %0d reads %08h, expected %08h", node, r, value, expected));
        end
      end

      // Write CTRL, read it back and let the ports follow
      ctrl = node ^ 4'h5;
      ring_write(REG_CTRL, 32'hffff_fff0 | 32'(ctrl));
      ring_read(REG_CTRL, value);
      if (value !== {28'b0, ctrl}) begin
        fail($sformatf("node %0d: CTRL reads %08h after a write of %0h", node, value, ctrl));
      end
      ring_cycles(14);
      if (cmd_ready !== ctrl) begin
        fail($sformatf("node %0d: command ports %b after CTRL %b", node, cmd_ready, ctrl));
      end

      // Send flits of every other node, done flits and idle cycles that hold an access
      flits.delete();
      for (int n = 0; n < 16; n++) begin
        if (n != int'(node)) begin
          flits.push_back(make_flit(0, 1, n, REG_CTRL, 32'(~ctrl)));
          flits.push_back(make_flit(0, 0, n, random_range(0, 15), random32()));
        end
      end
      flits.push_back(make_flit(1, 1, node, REG_CTRL, 32'(~ctrl)));
      flits.push_back(make_flit(1, 0, node, REG_CTRL, random32()));
      flits.push_back(make_flit(1, 0, node, REG_STALLS, random32()));
      ids.delete();
      foreach (flits[i]) begin
        ids.push_back(ring_post(flits[i]));
        if (i % 8 == 7) begin
          ring_queue.push_back('{flit: make_flit(0, 1, node, REG_CTRL, 32'(~ctrl)), id: -1, valid: 1'b0});
        end
      end
      foreach (ids[i]) begin
        ring_collect(ids[i], flits[i], answer, dropped);
        if (dropped || answer !== flits[i]) begin
          fail($sformatf("node %0d: flit %011h left as %011h", node, flits[i], answer));
        end
      end
      ring_read(REG_CTRL, value);
      if (value !== {28'b0, ctrl}) begin
        fail($sformatf("node %0d: CTRL reads %08h after flits it must pass, expected %0h", node, value, ctrl));
      end

      // Mix random traffic
      ring_background = 100;
      ring_cycles(40);
      ring_background = 0;
      ring_cycles(2);

      // Restart the ring on the same straps and write CTRL for the old node from the release on
      flit = make_flit(0, 1, previous, REG_CTRL, 32'h0);
      ring_reset_to(node, flit, answer, offset);
      if (offset != 2) begin
        fail($sformatf("node %0d: first flit handled %0d ring cycles after the release, not 2", node, offset));
      end else if (answer !== flit) begin
        fail($sformatf("node %0d: flit %011h for node %0d left as %011h after the release", node, flit, previous,
                       answer));
      end
      ring_read(REG_CTRL, value);
      if (value !== 32'hf) begin
        fail($sformatf("node %0d: CTRL reads %08h after a ring reset and writes for node %0d", node, value, previous));
      end
      $display("%0t: node %0d: CTRL %0h written and read back, %0d flits of other nodes or done passed unchanged",
               $realtime, node, node ^ 4'h5, flits.size());
    end
    wait_ports_open(4'hf);
  endtask

  task automatic test_ring_chain();
    logic [3:0]  first_nodes [2];
    logic [3:0]  second_nodes [2];
    logic [3:0]  first;
    logic [3:0]  second;
    logic [3:0]  first_ctrl;
    logic [3:0]  second_ctrl;
    logic [3:0]  other;
    logic [41:0] flit;
    logic [41:0] answer;
    logic [31:0] value;
    logic [31:0] expected;
    int          offset;
    bit          dropped;
    logic [41:0] flits [$];
    int          ids [$];

    first_nodes = '{4'd5, 4'd15};
    second_nodes = '{4'd10, 4'd0};
    for (int round = 0; round < 2; round++) begin
      first = first_nodes[round];
      second = second_nodes[round];

      // Strap both units, the first with a read in the first ring cycles
      ring_chained = 0;
      flit = make_flit(0, 0, first, REG_CTRL, random32());
      ring_reset_to(first, flit, answer, offset);
      if (answer !== {1'b1, flit[40:32], 32'hf}) begin
        fail($sformatf("first unit: flit %011h after the release left as %011h", flit, answer));
      end
      peer_reset_to(second);
      ring_chained = 1;
      $display("%0t: ring chain of node %0d then node %0d", $realtime, first, second);

      // Read every register of both units
      for (int unit = 0; unit < 2; unit++) begin
        for (int r = 0; r < 16; r++) begin
          node_read(unit == 0 ? first : second, r, value);
          expected = idle_value(r, 4'hf);
          if (value !== expected) begin
            fail($sformatf("node %0d: register %0d reads %08h, expected %08h", unit == 0 ? first : second, r, value,
                           expected));
          end
        end
      end

      // Write CTRL of both units back to back, then read both back
      first_ctrl = 4'(random32());
      second_ctrl = ~first_ctrl;
      flits.delete();
      flits.push_back(make_flit(0, 1, second, REG_CTRL, 32'hffff_fff0 | 32'(second_ctrl)));
      flits.push_back(make_flit(0, 1, first, REG_CTRL, 32'hffff_fff0 | 32'(first_ctrl)));
      flits.push_back(make_flit(0, 0, first, REG_CTRL, random32()));
      flits.push_back(make_flit(0, 0, second, REG_CTRL, random32()));
      ids.delete();
      foreach (flits[i]) begin
        ids.push_back(ring_post(flits[i]));
      end
      foreach (ids[i]) begin
        ring_collect(ids[i], flits[i], answer, dropped);
        if (dropped) begin
          fail($sformatf("ring chain: flit %011h dropped", flits[i]));
        end else if (answer[41:32] !== {1'b1, flits[i][40:32]}) begin
          fail($sformatf("ring chain: flit %011h left as %011h", flits[i], answer));
        end else if (flits[i][40] && answer[31:0] !== flits[i][31:0]) begin
          fail($sformatf("ring chain: write %011h left with data %08h", flits[i], answer[31:0]));
        end else if (!flits[i][40] && answer[31:0] !== {28'b0, i == 2 ? first_ctrl : second_ctrl}) begin
          fail($sformatf("ring chain: CTRL of node %0d reads %08h", flits[i][39:36], answer[31:0]));
        end
      end
      ring_cycles(14);
      if (cmd_ready !== first_ctrl || peer_cmd_ready !== second_ctrl) begin
        fail($sformatf("ring chain: command ports %b and %b after CTRL %b and %b", cmd_ready, peer_cmd_ready,
                       first_ctrl, second_ctrl));
      end
      $display("%0t: CTRL %0h of node %0d and %0h of node %0d written and read back through the chain", $realtime,
               first_ctrl, first, second_ctrl, second);

      // Pass flits of a third node and done flits of both through both units
      other = first ^ second ^ 4'h3;
      flits.delete();
      flits.push_back(make_flit(0, 1, other, REG_CTRL, 32'h0));
      flits.push_back(make_flit(0, 0, other, REG_SWAPS, random32()));
      flits.push_back(make_flit(1, 1, first, REG_CTRL, 32'h0));
      flits.push_back(make_flit(1, 0, second, REG_CTRL, random32()));
      flits.push_back(make_flit(1, 1, second, REG_CTRL, 32'h0));
      flits.push_back(make_flit(1, 0, first, REG_ERROR, random32()));
      ids.delete();
      foreach (flits[i]) begin
        ids.push_back(ring_post(flits[i]));
      end
      foreach (ids[i]) begin
        ring_collect(ids[i], flits[i], answer, dropped);
        if (dropped || answer !== flits[i]) begin
          fail($sformatf("ring chain: flit %011h left as %011h", flits[i], answer));
        end
      end

      // Mix random traffic for both nodes and others, then read CTRL of both
      ring_background = 100;
      ring_cycles(200);
      ring_background = 0;
      ring_cycles(4);
      node_read(first, REG_CTRL, value);
      if (value !== {28'b0, first_ctrl}) begin
        fail($sformatf("node %0d: CTRL reads %08h after random traffic, expected %0h", first, value, first_ctrl));
      end
      node_read(second, REG_CTRL, value);
      if (value !== {28'b0, peer_ctrl_model}) begin
        fail($sformatf("node %0d: CTRL reads %08h after random traffic, expected %0h", second, value,
                       peer_ctrl_model));
      end
      $display("%0t: %0d flits checked at the end of the chain", $realtime, chain_flits_checked);
    end
    ring_chained = 0;
  endtask

  // Bit 5 of ERROR and the STORE addresses that set it
  localparam logic [31:0] STORE_ADDRESS_FLAG = 32'(1) << ERROR_STORE_ADDRESS;

  function automatic logic [31:0] aligned_address();
    return random32() & ~32'h1f;
  endfunction

  function automatic logic [31:0] unaligned_address();
    return aligned_address() | 32'(random_range(1, 31));
  endfunction

  function automatic void push_store_at(int core, int tile, logic [31:0] addr);
    command_t command;
    command = make_command(OP_STORE, tile, random_range(0, 7));
    command.addr = addr;
    push(core, command);
  endfunction

  // Write products into every tile of a core, so its STORE rows carry data
  function automatic void push_products(int core);
    for (int t = 0; t < 4; t++) begin
      push_load(core, t, 2);
      push_op(core, OP_MUL, t, t);
      push_load(core, 4 + t, 2);
      push_op(core, OP_MAC, t, 4 + t);
    end
  endfunction

  // Move every STORE that a core has yet to send to a 32-byte boundary
  function automatic int align_stores(int core);
    int count;
    count = 0;
    for (int i = 0; i < program_queue[core].size(); i++) begin
      if (program_queue[core][i].op == OP_STORE) begin
        program_queue[core][i].addr[4:0] = 5'd0;
        count++;
      end
    end
    return count;
  endfunction

  // Compare an ERROR read in full, and name bit 5 when it is the bit that differs
  function automatic void check_error(logic [31:0] value, logic [31:0] expected, string what);
    if (value === expected) begin
      return;
    end
    if (value[ERROR_STORE_ADDRESS] !== expected[ERROR_STORE_ADDRESS]) begin
      fail($sformatf("ERROR bit 5 read %b %s (ERROR %08h, expected %08h)", value[ERROR_STORE_ADDRESS], what, value,
                     expected));
    end else begin
      fail($sformatf("ERROR read %08h %s, expected %08h", value, what, expected));
    end
  endfunction

  // Read ERROR from 12 ring cycles on, and check that the bench's flags agree
  task automatic expect_error(logic [31:0] expected, string what, int reads);
    logic [31:0] value;
    if ({26'b0, error_expected} !== expected) begin
      fail($sformatf("bench flags ERROR %08h %s, the case expects %08h", {26'b0, error_expected}, what, expected));
    end
    ring_cycles(12);
    for (int k = 0; k < reads; k++) begin
      ring_read(REG_ERROR, value);
      check_error(value, expected, what);
      ring_cycles(random_range(0, 6));
    end
    $display("%0t: ERROR %08h %s, %0d reads", $realtime, expected, what, reads);
  endtask

  // Expect the old ERROR until the core side's first transfer after rst_n, then zero for good
  task automatic wait_error_cleared(logic [31:0] old, string what);
    logic [31:0] value;
    do begin
      ring_read(REG_ERROR, value);
      if (value !== 32'd0 && value !== old) begin
        check_error(value, old, $sformatf("%s, before the cleared value", what));
      end
    end while (value !== 32'd0 && cycle < core_release_cycle + 100 && !finished);
    if (value !== 32'd0) begin
      check_error(value, 32'd0, $sformatf("100 cycles after rst_n rose, %s", what));
    end else begin
      $display("%0t: %s: ERROR read zero by %0d cycles after rst_n rose", $realtime, what, cycle - core_release_cycle);
    end
    for (int k = 0; k < 4; k++) begin
      ring_read(REG_ERROR, value);
      check_error(value, 32'd0, $sformatf("after the cleared value, %s", what));
    end
  endtask

  // Start a case from a fresh rst_n
  task automatic fresh_core_reset(string what);
    logic [31:0] old;
    wait_idle(4000, what);
    old = {26'b0, error_expected};
    core_reset(6);
    wait_ports_open(4'hf);
    wait_error_cleared(old, what);
  endtask

  // Stream ERROR reads while an unaligned STORE sets bit 5. A read sampled
  // before the set must show zero, and one sampled more than 10 ring cycles
  // after it must show the bit. With held credits the STORE waits behind two
  // aligned STOREs that take all 16 credits, so it is accepted long before its
  // first row.
  task automatic check_flag_rise(int core, int phase, bit held);
    logic [41:0] flits [$];
    int          ids [$];
    logic [41:0] answer;
    logic [31:0] addr;
    logic [31:0] value;
    realtime     set_time;
    realtime     sample;
    realtime     first_seen;
    bit          dropped;
    int          early;
    int          late;
    int          waited;
    int          earlier_stores;
    string       wait_note;

    fresh_core_reset($sformatf("before flag rise case %0d", phase));
    addr = unaligned_address();

    // Post a read for every ring cycle, and send the STORE 12 ring cycles in
    @(ring_step_done);
    for (int k = 0; k < (held ? 72 : 48); k++) begin
      flits.push_back(make_flit(0, 0, ring_node_id, REG_ERROR, random32()));
      ids.push_back(ring_post(flits[k]));
    end
    ring_cycles(12);
    cycles(phase);
    earlier_stores = 0;
    if (held) begin
      credit_hold = 1;
      push_store_at(core, 0, aligned_address());
      push_store_at(core, 1, aligned_address());
      earlier_stores = 2;
    end
    push_store_at(core, phase % 4, addr);
    if (held) begin
      cycles(100);
      credit_hold = 0;
    end

    // Take the set from the first row, on the pins in cycle r: the edge that ends cycle r - 4
    waited = 0;
    while (first_row_log[core].size() <= earlier_stores && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (first_row_log[core].size() <= earlier_stores) begin
      fail($sformatf("flag rise case %0d: no row of the STORE at %08h", phase, addr));
      return;
    end
    set_time = $realtime - 3.5 * clk_period_ns;

    early = 0;
    late = 0;
    first_seen = -1.0;
    foreach (ids[k]) begin
      ring_collect(ids[k], flits[k], answer, dropped);
      if (dropped || answer[41:32] !== {1'b1, flits[k][40:32]}) begin
        fail($sformatf("flag rise case %0d: read %011h left as %011h", phase, flits[k], answer));
        continue;
      end
      value = answer[31:0];
      sample = ring_sample_time[ids[k]];
      if (value[ERROR_STORE_ADDRESS] === 1'b1 && first_seen < 0) begin
        first_seen = sample - set_time;
      end
      if (sample <= set_time) begin
        early++;
        check_error(value, 32'd0, $sformatf("in a read sampled %0.1f ns before the STORE at %08h set it", set_time - sample,
                                            addr));
      end else if (sample > set_time + 10.0 * ring_period_ns) begin
        late++;
        check_error(value, STORE_ADDRESS_FLAG, $sformatf("in a read sampled %0.1f ns after the STORE at %08h set it",
                                                         sample - set_time, addr));
      end else if (value !== 32'd0 && value !== STORE_ADDRESS_FLAG) begin
        fail($sformatf("ERROR read %08h %0.1f ns after the STORE at %08h set bit 5, expected 00000000 or %08h", value,
                       sample - set_time, addr, STORE_ADDRESS_FLAG));
      end
    end
    if (early == 0 || late == 0) begin
      fail($sformatf("flag rise case %0d: %0d reads before the set and %0d more than 10 ring cycles after it", phase,
                     early, late));
    end
    wait_note = "";
    if (held) begin
      wait_note = " behind held credits";
    end
    $display("%0t: flag rise case %0d: STORE at %08h of core %0d%s, %0d reads before the set, %0d more than 10 ring cycles after it, bit 5 first read %0.1f ns after the set",
             $realtime, phase, addr, core, wait_note, early, late, first_seen);
    wait_idle(1000, "flag rise");
  endtask

  // Reset the core domain alone in mid-traffic with bit 5 set, releasing it in the ring cycle that samples a read
  task automatic store_address_core_reset();
    logic [41:0] flits [2];
    int          ids [2];
    logic [41:0] answer;
    logic [31:0] value;
    bit          dropped;
    longint      reset_cycle;
    int          waited;
    int          aligned;

    for (int c = 0; c < 4; c++) begin
      push_random(c, 60, 4'b1111, 1, 8);
    end

    // Wait for an unaligned STORE with rows to go
    waited = 0;
    while (!(active_core >= 0 && active_row >= 2 && store_address_error(expected_stores[active_core][0].addr))
           && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 4000) begin
      fail("no unaligned STORE mid-tile to reset into");
      return;
    end
    $display("%0t: rst_n alone at row %0d of the STORE at %08h of core %0d", $realtime, active_row,
             expected_stores[active_core][0].addr, active_core);
    reset_cycle = cycle + 1;
    core_reset_request = 1;
    @(step_done);

    // Expect the old value while rst_n is asserted
    ring_read(REG_ERROR, value);
    check_error(value, STORE_ADDRESS_FLAG, "while rst_n is asserted");
    $display("%0t: ERROR %08h while rst_n is asserted", $realtime, value);
    while (cycle < reset_cycle + 20) begin
      cycles(1);
    end

    // Release rst_n between the ring edge before the first read and the edge that samples it
    @(ring_step_done);
    for (int k = 0; k < 2; k++) begin
      flits[k] = make_flit(0, 0, ring_node_id, k == 0 ? REG_ERROR : REG_REVISION, random32());
      ids[k] = ring_post(flits[k]);
    end
    @(ring_step_done);
    core_release_request = 1;
    @(step_done);
    for (int k = 0; k < 2; k++) begin
      ring_collect(ids[k], flits[k], answer, dropped);
      if (dropped || answer[41:32] !== {1'b1, flits[k][40:32]}) begin
        fail($sformatf("flit %011h after rst_n rose left as %011h", flits[k], answer));
      end else if (ring_sample_time[ids[k]] <= core_release_time
                   || (k == 0 && ring_sample_time[ids[k]] > core_release_time + ring_period_ns)) begin
        fail($sformatf("read %0d sampled at %0t, rst_n rose at %0t", k, ring_sample_time[ids[k]], core_release_time));
      end else if (k == 1) begin
        check_revision("second ring cycle after rst_n", answer[31:0]);
      end else begin
        check_error(answer[31:0], STORE_ADDRESS_FLAG,
                    $sformatf("in a read sampled %0.1f ns after rst_n rose, before the core side's first transfer",
                              ring_sample_time[ids[k]] - core_release_time));
        $display("%0t: ERROR %08h in a read sampled %0.1f ns after rst_n rose", $realtime, answer[31:0],
                 ring_sample_time[ids[k]] - core_release_time);
      end
    end

    // Send aligned traffic, and expect zero once the cleared value arrives
    wait_ports_open(4'hf);
    aligned = 0;
    for (int c = 0; c < 4; c++) begin
      push_random(c, 40, 4'b1111, 1, 6);
      aligned += align_stores(c);
    end
    wait_error_cleared(STORE_ADDRESS_FLAG, "in mid-traffic");
    wait_idle(8000, "aligned traffic after rst_n");
    expect_error(32'd0, $sformatf("after rst_n alone and %0d aligned STOREs", aligned), 3);
  endtask

  task automatic test_store_address();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] addr;
    int          aligned;
    int          reads;
    longint      start;
    realtime     ring_reset_time;
    realtime     ring_release_time;
    realtime     set_time;

    watchdog_ns = 60000.0;
    ring_read(REG_REVISION, value);
    check_revision("store_address", value);
    expect_error(32'd0, "after reset", 2);

    // Send an unaligned STORE from each core, then aligned traffic
    for (int c = 0; c < 4; c++) begin
      fresh_core_reset($sformatf("before the STORE of core %0d", c));
      push_products(c);
      wait_idle(1000, "products");
      expect_error(32'd0, $sformatf("after LOADs and MACs of core %0d", c), 1);
      addr = unaligned_address();
      push_store_at(c, random_range(0, 3), addr);
      wait_idle(1000, "unaligned STORE");
      expect_error(STORE_ADDRESS_FLAG, $sformatf("after an unaligned STORE of core %0d at %08h", c, addr), 4);
      aligned = 0;
      for (int d = 0; d < 4; d++) begin
        push_random(d, 30, 4'b1111, 1, 6);
        aligned += align_stores(d);
      end
      wait_idle(8000, "aligned traffic");
      expect_error(STORE_ADDRESS_FLAG, $sformatf("after an unaligned STORE of core %0d and %0d aligned STOREs", c,
                                                 aligned), 3);
    end

    // Set each address bit 4:0 alone
    for (int b = 0; b < 5; b++) begin
      fresh_core_reset($sformatf("before address bit %0d", b));
      addr = aligned_address() | (32'h1 << b);
      push_store_at(b % 4, b % 4, addr);
      wait_idle(1000, "one address bit");
      expect_error(STORE_ADDRESS_FLAG, $sformatf("after a STORE at %08h, address bit %0d alone", addr, b), 2);
    end

    // Send only aligned STOREs, reading ERROR all the while
    fresh_core_reset("before aligned STOREs");
    aligned = 0;
    for (int c = 0; c < 4; c++) begin
      push_products(c);
      push_store_at(c, 0, 32'h0);
      push_store_at(c, 1, 32'hffff_ffe0);
      push_random(c, 100, 4'b1111, 1, 6);
      aligned += align_stores(c);
    end
    reads = 0;
    start = cycle;
    while (!bench_idle() && cycle < start + 20000 && !finished) begin
      ring_read(REG_ERROR, value);
      check_error(value, 32'd0, "with only aligned STOREs");
      reads++;
    end
    wait_idle(8000, "aligned STOREs");
    $display("%0t: %0d ERROR reads during %0d aligned STOREs", $realtime, reads, aligned);
    expect_error(32'd0, $sformatf("after %0d aligned STOREs", aligned), 4);

    // Check rows, addresses and credits of unaligned STOREs against the model
    for (int c = 0; c < 2; c++) begin
      push_products(c);
    end
    wait_idle(1000, "products");
    credit_hold = 1;
    rows_seen = 0;
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 2; c++) begin
        push_store_at(c, k, unaligned_address());
      end
    end
    cycles(200);
    if (rows_seen != CREDITS) begin
      fail($sformatf("%0d rows of unaligned STOREs sent on 16 credits", rows_seen));
    end
    credit_hold = 0;
    wait_idle(2000, "unaligned STOREs on held credits");
    push_store_at(2, 0, 32'hffff_ffe1);
    push_store_at(3, 1, 32'hffff_ff1f);
    for (int k = 0; k < 16; k++) begin
      credit_delay = random_range(0, 20);
      push_store_at(k % 4, k % 4, unaligned_address());
    end
    wait_idle(4000, "unaligned STOREs at random credit delays");
    credit_delay = 6;
    expect_error(STORE_ADDRESS_FLAG, "after unaligned STOREs on held and late credits", 2);

    // Let bit 5 rise while reads stream, at five phases of the ring clock
    for (int phase = 0; phase < 5; phase++) begin
      check_flag_rise(phase % 4, phase, 1'b0);
    end
    check_flag_rise(2, 5, 1'b1);

    // Reset the ring domain alone in mid-traffic and read in its first ring cycles
    for (int round = 0; round < 2; round++) begin
      push_random(round, 40, 4'b1111, 1, 8);
      push_random(round + 2, 40, 4'b1111, 1, 8);
      cycles(random_range(100, 200));
      $display("%0t: ring_rst_n alone in mid-traffic with bit 5 set", $realtime);
      if (round == 0) begin
        ring_reset_reads(REG_ERROR, REG_REVISION, first, second);
        check_error(first, STORE_ADDRESS_FLAG, "in the first ring cycle after ring_rst_n");
        $display("%0t: ERROR %08h in the first ring cycle after ring_rst_n", $realtime, first);
        check_revision("second ring cycle after ring_rst_n", second);
      end else begin
        ring_reset_reads(REG_REVISION, REG_ERROR, first, second);
        check_revision("first ring cycle after ring_rst_n", first);
        check_error(second, STORE_ADDRESS_FLAG, "in the second ring cycle after ring_rst_n");
        $display("%0t: ERROR %08h in the second ring cycle after ring_rst_n", $realtime, second);
      end
      wait_idle(8000, "traffic across ring_rst_n");
      expect_error(STORE_ADDRESS_FLAG, "after ring_rst_n alone", 3);
    end

    // Let bit 5 rise while the ring domain alone is in reset
    fresh_core_reset("before a set in ring reset");
    ring_reset_request = 1;
    @(ring_step_done);
    ring_reset_time = $realtime;
    ring_cycles(1);
    addr = unaligned_address();
    push_store_at(3, 2, addr);
    ring_cycles(8);
    ring_release_request = 1;
    @(ring_step_done);
    ring_release_time = $realtime;
    wait_idle(1000, "STORE in ring reset");
    set_time = (real'(first_row_log[3][0]) - 3.5) * clk_period_ns;
    if (set_time <= ring_reset_time || set_time >= ring_release_time) begin
      fail($sformatf("STORE at %08h set bit 5 at %0t, outside the ring reset from %0t to %0t", addr, set_time,
                     ring_reset_time, ring_release_time));
    end else begin
      $display("%0t: STORE at %08h set bit 5 at %0t, inside the ring reset from %0t to %0t", $realtime, addr, set_time,
               ring_reset_time, ring_release_time);
    end
    expect_error(STORE_ADDRESS_FLAG, $sformatf("after the STORE at %08h set it while ring_rst_n was asserted", addr), 2);

    // Reset the core domain alone in mid-traffic
    store_address_core_reset();

    // Set bit 5 beside a beat with no reservation and a credit above 16, then clear all three
    fresh_core_reset("before the three flags");
    push_store_at(1, 0, aligned_address() | 32'h10);
    wait_idle(1000, "unaligned STORE");
    illegal_beat_core = 2;
    cycles(4);
    extra_credit_request = 1;
    cycles(4);
    expect_error(STORE_ADDRESS_FLAG | 32'h14, "after an unaligned STORE, a beat with no reservation and a credit above 16",
                 2);
    fresh_core_reset("after the three flags");
    check_counters("store address");
  endtask

  // Run the test named on the command line
  initial begin
    int seed;
    // Hold the design's assertions off until reset has acted, because
    // gate-level runs start from random register states.
    $assertoff;
    init_bench();
    check_unknowns = $test$plusargs("xcheck");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    end
    $timeformat(-9, 1, " ns", 0);
    $display("%0t: run %s", $realtime, test_name);
    start_bench();
    case (test_name)
      "workload":     test_workload();
      "fast_l2":      test_fast_l2();
      "four_cores":   test_four_cores();
      "swap_race":    test_swap_race();
      "store_stream": test_store_stream();
      "slow_core":    test_slow_core();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      // The store address cases follow the ring run, since sign-off takes
      // at most 12 runs.
      "ring": begin
        test_ring();
        fresh_core_reset("before the store address cases");
        test_store_address();
      end
      "order":        test_order();
      "ring_node":    test_ring_node();
      "stalls":       test_stalls();
      "store_address": test_store_address();
`ifdef RING_CHAIN
      "ring_chain":   test_ring_chain();
`else
      "ring_chain":   fail("ring_chain needs the testbench built with RING_CHAIN");
`endif
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0t: run %s done after %0d cycles", $realtime, test_name, cycle);
    finish_bench();
  end

endmodule
