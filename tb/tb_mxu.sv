// Top-level testbench

`timescale 1ns/1ps

module tb_mxu;

  import mxu_model_pkg::*;

  localparam int CREDITS = 16;
  localparam int NODE = 0;
  localparam int REG_CTRL = 0;
  localparam int REG_ERROR = 1;
  localparam int REG_OUTER_PRODUCTS = 2;
  localparam int REG_SWAPS = 3;
  localparam int REG_STALLS = 4;
  localparam int MAX_ERRORS = 20;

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
  } command_t;

  typedef struct {
    int           slot;
    logic [127:0] beat;
    int           beat_delay;
    longint       beat_at;
    longint       accepted;
    bit           probe;
  } load_t;

  typedef struct {
    logic [127:0] data;
    longint       earliest;
    longint       due;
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
  } ring_request_t;

  typedef struct {
    logic [3:0] value;
    realtime    held_until;
  } ctrl_history_t;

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
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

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
  logic [4:0]      error_expected;
  logic [4:0]      error_possible;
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
  logic [31:0]     ring_result [int];
  bit              ring_dropped [int];
  int              ring_background;
  bit              ring_background_ctrl;
  logic [3:0]      ctrl_model;
  ctrl_history_t   ctrl_history [$];
  realtime         ctrl_change_time;
  longint          ring_flits_checked;
  longint          ring_flits_dropped;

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
  endfunction

  // Set every variable, because gate runs start from random values
  function automatic void init_bench();
    model = new();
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
        pending_loads[core].push_back(load);
      end
      OP_MAC, OP_MUL: begin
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
      end
    endcase
    if (ops_epoch + stores_epoch > commands_max) begin
      commands_max = ops_epoch + stores_epoch;
    end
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
      if (beats[c].size() > 0 && beats[c][0].earliest <= cycle) begin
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
    drive_beats();
    drive_credits();
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
    -> step_done;
  endtask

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
        if ((value & ~{27'b0, error_possible}) != 0) begin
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
    if (sent[39:36] == 4'(NODE) && !sent[41]) begin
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
      if (ring_sent_id >= 0) begin
        ring_result[ring_sent_id] = ring_out_data[31:0];
      end
    end else if (ring_out_data !== sent) begin
      fail($sformatf("ring flit %011h forwarded as %011h", sent, ring_out_data));
    end
  endfunction

  // Background flits: other nodes, done flits and reads of every register
  function automatic logic [41:0] background_flit();
    int kind;
    kind = random_range(0, 9);
    if (kind < 3) begin
      return make_flit(random32() & 1, random32() & 1, random_range(1, 15), random_range(0, 15), random32());
    end else if (kind < 4) begin
      return make_flit(1, random32() & 1, NODE, random_range(0, 15), random32());
    end else if (kind < 5) begin
      return make_flit(0, 1, NODE, random_range(1, 15), random32());
    end else if (kind < 6 && ring_background_ctrl) begin
      return make_flit(0, 1, NODE, REG_CTRL, random32());
    end
    return make_flit(0, 0, NODE, random_range(0, 15), random32());
  endfunction

  function automatic void drive_ring();
    ring_request_t request;
    ring_in_valid = 0;
    ring_in_data = {random32(), random32()};
    ring_sent_valid = 0;
    ring_sent_id = -1;
    if (ring_queue.size() > 0) begin
      request = ring_queue.pop_front();
      ring_in_valid = 1;
      ring_in_data = request.flit;
      ring_sent_id = request.id;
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
    monitor_ring();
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
  task automatic ring_access(logic [41:0] flit, output logic [31:0] value, output bit dropped);
    int id;
    int waited;
    id = ring_next_id++;
    ring_queue.push_back('{flit: flit, id: id});
    waited = 0;
    while (!ring_result.exists(id) && !ring_dropped.exists(id) && waited < 400) begin
      ring_cycles(1);
      waited++;
    end
    dropped = !ring_result.exists(id);
    value = dropped ? '0 : ring_result[id];
    if (waited >= 400) begin
      fail($sformatf("ring access %011h got no answer", flit));
    end
  endtask

  task automatic ring_read(int register, output logic [31:0] value);
    bit dropped;
    do begin
      ring_access(make_flit(0, 0, NODE, register, random32()), value, dropped);
    end while (dropped && !finished);
  endtask

  task automatic ring_write(int register, logic [31:0] value);
    logic [31:0] unused;
    bit          dropped;
    do begin
      ring_access(make_flit(0, 1, NODE, register, value), unused, dropped);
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
    expect_status(REG_ERROR, {27'b0, error_expected}, "ERROR");
    expect_status(REG_OUTER_PRODUCTS, 32'(ops_epoch), "OUTER_PRODUCTS");
    read_status(REG_SWAPS, swaps);
    read_status(REG_STALLS, stalls);
    if (swaps < 32'(contexts)) begin
      fail($sformatf("SWAPS read %0d, but %0d contexts were updated since reset", swaps, contexts));
    end
    $display("%0t: %s: SWAPS %0d for %0d contexts, STALLS %0d", $realtime, phase, swaps, contexts, stalls);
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
    ring_queue.push_back('{flit: make_flit(0, 1, NODE, REG_CTRL, 32'hf), id: -1});
    ring_queue.push_back('{flit: make_flit(0, 1, NODE, REG_CTRL, 32'he), id: -1});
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
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] stalls_start;
    command_t    command;

    // Read every register after reset
    for (int r = 0; r < 16; r++) begin
      ring_read(r, value);
      if (r == REG_CTRL ? value !== 32'hf : value !== 32'h0) begin
        fail($sformatf("register %0d reads %08h after reset", r, value));
      end
    end

    // Write every register
    for (int r = 0; r < 16; r++) begin
      ring_write(r, random32() | 32'h10);
    end
    for (int r = 1; r < 16; r++) begin
      ring_read(r, value);
      if (value !== 32'h0) begin
        fail($sformatf("read-only register %0d reads %08h after a write", r, value));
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

    // Count stall cycles of a MAC whose beat waits 60 cycles
    wait_idle(200, "before the stall count");
    read_status(REG_STALLS, stalls_start);
    push_load(1, 4, 60);
    push_op(1, OP_MAC, 3, 4);
    wait_idle(400, "stall count");
    read_status(REG_STALLS, value);
    $display("%0t: a MAC waiting 60 cycles for its beat added %0d stall cycles", $realtime, value - stalls_start);
    if (value - stalls_start < 55 || value - stalls_start > 95) begin
      fail($sformatf("STALLS grew by %0d for a MAC that waited about 60 cycles", value - stalls_start));
    end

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
      expect_status(REG_ERROR, {27'b0, error_expected}, "ERROR after a beat with no reservation");
    end
    extra_credit_request = 1;
    cycles(4);
    expect_status(REG_ERROR, 32'h1f, "ERROR after a credit above 16");

    // Keep working with the flags set, then clear them with rst_n
    push_stream(2, 1, 20, 5, 3);
    wait_idle(2000, "traffic with the error flags set");
    expect_status(REG_ERROR, 32'h1f, "ERROR stays set");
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
      "ring":         test_ring();
      "order":        test_order();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0t: run %s done after %0d cycles", $realtime, test_name, cycle);
    finish_bench();
  end

endmodule
