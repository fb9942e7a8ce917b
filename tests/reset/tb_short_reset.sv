// Short reset testbench

`timescale 1ns/1ps

module tb_short_reset;

  import mxu_model_pkg::*;

  localparam int CREDITS = 16;
  localparam int PAIRS = 2;
  localparam int ROUNDS = 6;
  localparam int PORTS_OPEN_CYCLES = 48;
  localparam int NODE = 5;
  localparam int REG_CTRL = 0;
  localparam int REG_ERROR = 1;
  localparam int REG_OUTER_PRODUCTS = 2;
  localparam int REG_REVISION = 5;
  localparam int MAX_ERRORS = 20;

  typedef struct {
    op_t          op;
    int           tile;
    int           slot;
    logic [31:0]  addr;
    logic [127:0] beat;
  } command_t;

  typedef struct {
    int           tile;
    logic [31:0]  addr;
    logic [7:0][255:0] rows;
  } store_t;

  typedef struct {
    logic [127:0] data;
    longint       due;
  } beat_t;

  typedef struct {
    logic [41:0] flit;
    bit          dropped;
    bit          valid;
  } flit_t;

  // Clocks, resets and pins
  real         clk_period_ns;
  real         ring_period_ns = 5.0;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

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
  logic [3:0]  ring_node_id = 4'(NODE);
  logic        ring_out_valid;
  logic [41:0] ring_out_data;
  logic [31:0] scan_out;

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
    .scan_en         (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

  // Bench state
  mxu_model        model = new();
  longint          cycle = 0;
  longint          ring_cycle = 0;
  int              errors = 0;
  bit              finished = 0;
  logic [63:0]     random_state = 64'h2545_f491_4f6c_dd1d;

  bit              traffic = 0;
  bit              presenting [4];
  command_t        current [4];
  int              gap_left [4];
  int              step [4];
  int              block [4];
  command_t        pending_loads [4][$];
  beat_t           beats [4][$];
  store_t          expected_stores [4][$];
  longint          rsp_due [4];
  int              rsp_due_tile [4];
  int              active_core = -1;
  int              active_row = 0;
  int              credit_count = CREDITS;
  longint          credit_due [$];

  int              core_reset_width = 0;
  int              core_reset_left = 0;
  bit              core_reset_request = 0;
  bit              core_reset_seen = 0;
  longint          core_reset_cycle = -1;
  longint          core_release_cycle = -1;
  longint          ready_cycle [4];
  longint          first_accept [4];
  int              stores_done [4];
  longint          ops_since_reset = 0;

  int              ring_reset_width = 0;
  int              ring_reset_left = 0;
  bit              ring_reset_request = 0;
  bit              ring_reset_seen = 0;
  longint          ring_reset_cycle = -1;
  longint          ring_release_cycle = -1;
  flit_t           ring_queue [$];
  flit_t           ring_sent;
  int              ring_reads_checked = 0;
  int              ring_flits_dropped = 0;
  int              ring_flits_forwarded = 0;
  logic [31:0]     ring_result [$];
  int              rows_seen = 0;
  int              stores_seen = 0;

  event            core_tick;
  event            ring_tick;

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
    $display("short reset: %0d STOREs and %0d rows checked, %0d ring reads checked, %0d flits forwarded, %0d dropped",
             stores_seen, rows_seen, ring_reads_checked, ring_flits_forwarded, ring_flits_dropped);
    if (errors == 0) begin
      $display("SHORT RESET PASS");
    end else begin
      $display("%0d errors", errors);
      $display("SHORT RESET FAIL");
    end
    $finish;
  endtask

  // Drop every command, beat, row and credit, as the cores and the L2 do at rst_n
  function automatic void clear_core_side();
    for (int c = 0; c < 4; c++) begin
      presenting[c] = 0;
      gap_left[c] = 0;
      step[c] = 0;
      block[c] = 0;
      pending_loads[c].delete();
      beats[c].delete();
      expected_stores[c].delete();
      rsp_due[c] = -1;
      ready_cycle[c] = -1;
      first_accept[c] = -1;
      stores_done[c] = 0;
    end
    active_core = -1;
    active_row = 0;
    credit_count = CREDITS;
    credit_due.delete();
    ops_since_reset = 0;
    model.reset();
  endfunction

  // Next command of a core: blocks of LOAD, MUL or MAC pairs on one tile, then a STORE of it
  function automatic command_t next_command(int c);
    command_t command;
    int       tile;
    tile = (c < 2) ? 0 : block[c] % 2;
    command.tile = tile;
    command.slot = (step[c] / 2) % 8;
    command.addr = 32'h4000_0000 + 32'(c) * 32'h0010_0000 + 32'(tile) * 32'h0001_0000 + 32'(block[c] % 16) * 32'h100;
    command.beat = {random32(), random32(), random32(), random32()};
    if (step[c] == 2 * PAIRS) begin
      command.op = OP_STORE;
      step[c] = 0;
      block[c]++;
    end else begin
      if (step[c] % 2 == 0) begin
        command.op = OP_LOAD;
      end else begin
        command.op = (step[c] == 1) ? OP_MUL : OP_MAC;
      end
      step[c]++;
    end
    return command;
  endfunction

  function automatic void accept_command(int c, command_t command);
    store_t store;
    model.apply(c, command.op, command.tile, command.slot, command.beat);
    if (first_accept[c] < 0) begin
      first_accept[c] = cycle;
    end
    case (command.op)
      OP_LOAD: begin
        pending_loads[c].push_back(command);
      end
      OP_MAC, OP_MUL: begin
        ops_since_reset++;
      end
      OP_STORE: begin
        store.tile = command.tile;
        store.addr = command.addr;
        for (int i = 0; i < 8; i++) begin
          store.rows[i] = model.row(c, command.tile, i);
        end
        expected_stores[c].push_back(store);
      end
    endcase
  endfunction

  // Present commands; one is taken at the next edge when its port is ready
  function automatic void drive_commands();
    for (int c = 0; c < 4; c++) begin
      if (!presenting[c] && rst_n && traffic) begin
        if (gap_left[c] > 0) begin
          gap_left[c]--;
        end else begin
          current[c] = next_command(c);
          presenting[c] = 1;
        end
      end
      cmd_valid[c] = presenting[c];
      cmd_op[c] = presenting[c] ? current[c].op : OP_LOAD;
      cmd_tile[c] = presenting[c] ? 2'(current[c].tile) : 2'd0;
      cmd_slot[c] = presenting[c] ? 3'(current[c].slot) : 3'd0;
      cmd_addr[c] = presenting[c] ? current[c].addr : 32'd0;
      if (presenting[c] && cmd_ready[c] === 1'b1) begin
        accept_command(c, current[c]);
        presenting[c] = 0;
        gap_left[c] = (c < 2) ? 0 : random_range(0, 2);
      end
    end
  endfunction

  // Check each LOAD pulse against the oldest LOAD of its core and schedule its beat
  function automatic void monitor_load_pulses();
    command_t load;
    beat_t    beat;
    for (int c = 0; c < 4; c++) begin
      if (rsp_load[c] !== 1'b1) begin
        continue;
      end
      if (pending_loads[c].size() == 0) begin
        fail($sformatf("core %0d: rsp_load with no LOAD outstanding", c));
        continue;
      end
      load = pending_loads[c].pop_front();
      if (rsp_slot[c] !== 3'(load.slot)) begin
        fail($sformatf("core %0d: rsp_slot %0d, expected %0d", c, rsp_slot[c], load.slot));
      end
      beat.data = load.beat;
      beat.due = cycle + random_range(1, 5);
      beats[c].push_back(beat);
    end
  endfunction

  // Return the oldest due beat, one a cycle, while the port is ready
  function automatic void drive_beats();
    int    chosen;
    beat_t beat;
    l2_ld_valid = 0;
    l2_ld_core = 2'd0;
    l2_ld_data = '0;
    if (!rst_n || l2_ld_ready !== 1'b1) begin
      return;
    end
    chosen = -1;
    for (int c = 0; c < 4; c++) begin
      if (beats[c].size() > 0 && beats[c][0].due <= cycle && (chosen < 0 || beats[c][0].due < beats[chosen][0].due)) begin
        chosen = c;
      end
    end
    if (chosen >= 0) begin
      beat = beats[chosen].pop_front();
      l2_ld_valid = 1;
      l2_ld_core = 2'(chosen);
      l2_ld_data = beat.data;
    end
  endfunction

  // Check store rows against the model and schedule their credits
  function automatic void monitor_rows();
    int     c;
    store_t store;
    if (l2_st_valid !== 1'b1) begin
      return;
    end
    c = int'(l2_st_core);
    rows_seen++;
    credit_count--;
    if (credit_count < 0) begin
      fail("row sent without a credit");
    end
    credit_due.push_back(cycle + random_range(2, 6));
    if (active_core >= 0 && active_core != c) begin
      fail($sformatf("row of core %0d inside the STORE of core %0d", c, active_core));
      return;
    end
    if (expected_stores[c].size() == 0) begin
      fail($sformatf("core %0d: row with no STORE outstanding", c));
      return;
    end
    store = expected_stores[c][0];
    active_core = c;
    if (l2_st_addr !== store.addr + 32'(32 * active_row)) begin
      fail($sformatf("core %0d row %0d: address %08h, expected %08h", c, active_row, l2_st_addr,
                     store.addr + 32'(32 * active_row)));
    end
    if (l2_st_data !== store.rows[active_row]) begin
      fail($sformatf("core %0d tile %0d row %0d: data differ from the model", c, store.tile, active_row));
    end
    if (l2_st_last !== (active_row == 7)) begin
      fail($sformatf("core %0d: l2_st_last is %b on row %0d", c, l2_st_last, active_row));
    end
    if (active_row == 7) begin
      void'(expected_stores[c].pop_front());
      rsp_due[c] = cycle + 1;
      rsp_due_tile[c] = store.tile;
      active_core = -1;
      active_row = 0;
    end else begin
      active_row++;
    end
  endfunction

  function automatic void monitor_responses();
    for (int c = 0; c < 4; c++) begin
      if (rsp_due[c] == cycle) begin
        rsp_due[c] = -1;
        if (rsp_valid[c] !== 1'b1) begin
          fail($sformatf("core %0d: rsp_valid missing one cycle after the last row", c));
        end else if (rsp_tile[c] !== 2'(rsp_due_tile[c])) begin
          fail($sformatf("core %0d: rsp_tile %0d, expected %0d", c, rsp_tile[c], rsp_due_tile[c]));
        end else begin
          stores_done[c]++;
          stores_seen++;
        end
      end else if (rsp_valid[c] !== 1'b0) begin
        fail($sformatf("core %0d: rsp_valid without a finished STORE", c));
      end
    end
  endfunction

  // Return one credit a cycle outside reset
  function automatic void drive_credits();
    l2_st_credit = 0;
    if (rst_n && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      l2_st_credit = 1;
      credit_count++;
    end
  endfunction

  // Check that no control output is unknown once a reset has acted
  function automatic void monitor_unknowns();
    string names;
    names = "";
    if ($isunknown(l2_ld_ready)) names = {names, " l2_ld_ready"};
    if ($isunknown(l2_st_valid)) names = {names, " l2_st_valid"};
    if ($isunknown(l2_st_last)) names = {names, " l2_st_last"};
    for (int c = 0; c < 4; c++) begin
      if ($isunknown(cmd_ready[c])) names = {names, $sformatf(" core%0d_cmd_ready", c)};
      if ($isunknown(rsp_valid[c])) names = {names, $sformatf(" core%0d_rsp_valid", c)};
      if ($isunknown(rsp_load[c])) names = {names, $sformatf(" core%0d_rsp_load", c)};
    end
    if (names != "") begin
      fail($sformatf("unknown control outputs:%s", names));
    end
  endfunction

  // Core domain step, on the falling edge, half a cycle from either clock edge
  always @(negedge clk) begin
    core_step();
  end

  task automatic core_step();
    cycle++;
    if (core_reset_seen && cycle > core_reset_cycle + 1) begin
      monitor_unknowns();
    end

    // Judge the outputs of the edge just passed
    if (!rst_n) begin
      if (core_reset_seen && cycle > core_reset_cycle + 1 && (cmd_ready !== 4'b0 || l2_ld_ready !== 1'b0)) begin
        fail($sformatf("ready high in core reset (cmd_ready %b, l2_ld_ready %b)", cmd_ready, l2_ld_ready));
      end
    end else if (core_reset_seen) begin
      monitor_responses();
      monitor_rows();
      monitor_load_pulses();
      for (int c = 0; c < 4; c++) begin
        if (cmd_ready[c] === 1'b1 && ready_cycle[c] < 0) begin
          ready_cycle[c] = cycle;
          if (cycle - core_release_cycle > PORTS_OPEN_CYCLES) begin
            fail($sformatf("core %0d: port opened %0d cycles after the release", c, cycle - core_release_cycle));
          end
        end else if (ready_cycle[c] < 0 && cycle - core_release_cycle == PORTS_OPEN_CYCLES + 1) begin
          fail($sformatf("core %0d: port still closed %0d cycles after the release", c, PORTS_OPEN_CYCLES));
        end
      end
    end

    // Apply and release a core reset
    if (core_reset_request) begin
      core_reset_request = 0;
      rst_n = 0;
      core_reset_seen = 1;
      core_reset_cycle = cycle;
      core_reset_left = core_reset_width;
      clear_core_side();
    end else if (!rst_n && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1;
        core_release_cycle = cycle;
      end
    end

    drive_commands();
    drive_beats();
    drive_credits();
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
    -> core_tick;
  endtask

  // Ring flits
  function automatic logic [41:0] make_flit(bit done, bit write, int node, int register, logic [31:0] data);
    return {done, write, 4'(node), 4'(register), data};
  endfunction

  function automatic void queue_read(int register);
    flit_t entry;
    entry.flit = make_flit(0, 0, NODE, register, random32());
    entry.valid = 1;
    entry.dropped = 0;
    ring_queue.push_back(entry);
  endfunction

  // Check the flit that left against the one that entered a ring cycle before
  function automatic void monitor_ring();
    if (!ring_rst_n) begin
      if (ring_reset_seen && ring_cycle > ring_reset_cycle + 1 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high in ring reset");
      end
      return;
    end
    if (ring_reset_seen && $isunknown(ring_out_valid)) begin
      fail("unknown ring_out_valid");
    end
    if (!ring_sent.valid || ring_sent.dropped) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high a ring cycle after %s", ring_sent.valid ? "a flit to drop" : "no flit"));
      end
      if (ring_sent.valid) begin
        ring_flits_dropped++;
      end
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring flit %011h lost", ring_sent.flit));
      return;
    end
    ring_flits_forwarded++;
    if (ring_sent.flit[39:36] != 4'(NODE) || ring_sent.flit[41]) begin
      if (ring_out_data !== ring_sent.flit) begin
        fail($sformatf("ring flit %011h forwarded as %011h", ring_sent.flit, ring_out_data));
      end
    end else if (ring_out_data[41:32] !== {1'b1, ring_sent.flit[40:32]}) begin
      fail($sformatf("ring flit %011h left as %011h, header wrong", ring_sent.flit, ring_out_data));
    end else if (!ring_sent.flit[40]) begin
      ring_reads_checked++;
      ring_result.push_back(ring_out_data[31:0]);
    end
  endfunction

  // Ring domain step
  always @(negedge ring_clk) begin
    ring_step();
  end

  task automatic ring_step();
    int drop_left;
    ring_cycle++;
    monitor_ring();

    // Apply and release a ring reset
    if (ring_reset_request) begin
      ring_reset_request = 0;
      ring_rst_n = 0;
      ring_reset_seen = 1;
      ring_reset_cycle = ring_cycle;
      ring_reset_left = ring_reset_width;
    end else if (!ring_rst_n && ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1;
        ring_release_cycle = ring_cycle;
      end
    end

    // Send the next flit; those sampled in reset and at the two edges after it are dropped
    ring_sent.valid = 0;
    ring_sent.dropped = 0;
    ring_sent.flit = '0;
    if (ring_queue.size() > 0) begin
      ring_sent = ring_queue.pop_front();
    end
    drop_left = (ring_release_cycle < 0) ? 0 : int'(ring_release_cycle + 2 - ring_cycle);
    ring_sent.dropped = ring_sent.valid && (!ring_rst_n || drop_left > 0);
    ring_in_valid = ring_sent.valid;
    ring_in_data = ring_sent.valid ? ring_sent.flit : {random32(), random32()};
    -> ring_tick;
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    join_none
  end

  // Watchdog
  initial begin
    #20000;
    fail("watchdog: the run is still going after 20 us");
    finish_bench();
  end

  // Waits
  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  // Read registers in consecutive ring cycles and return what came back
  task automatic ring_reads(int registers [$], output logic [31:0] values [$]);
    ring_result.delete();
    foreach (registers[k]) begin
      queue_read(registers[k]);
    end
    ring_cycles(registers.size() + 2);
    values = ring_result;
  endtask

  function automatic void expect_value(string what, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      fail($sformatf("%s read %08h, expected %08h", what, value, expected));
    end else begin
      $display("short reset: %s read %08h", what, value);
    end
  endfunction

  // Pulse rst_n for a number of clk cycles, with a command on every port in the first cycle after it
  task automatic core_pulse(int width);
    core_reset_width = width;
    core_reset_request = 1;
    @(core_tick);
    $display("short reset: rst_n low for %0d clk cycle%s from cycle %0d", width, width > 1 ? "s" : "", cycle);
    cycles(width);
    $display("short reset: rst_n released in cycle %0d, commands presented on ports %b", cycle, cmd_valid);
    if (cmd_valid !== 4'b1111) begin
      fail("a port had no command in the first cycle after the release");
    end
  endtask

  // Wait until every core has finished one more STORE
  task automatic wait_stores(int limit, string what);
    int  waited;
    int  start [4];
    bit  all_done;
    start = stores_done;
    waited = 0;
    all_done = 0;
    while (!all_done && waited < limit) begin
      cycles(1);
      waited++;
      all_done = 1;
      for (int c = 0; c < 4; c++) begin
        all_done = all_done && stores_done[c] > start[c];
      end
    end
    if (!all_done) begin
      fail($sformatf("%s: not every core finished a STORE within %0d cycles (done %0d %0d %0d %0d)", what, limit,
                     stores_done[0], stores_done[1], stores_done[2], stores_done[3]));
    end else begin
      $display("short reset: %s: every core finished a STORE within %0d cycles", what, waited);
    end
  endtask

  // Report when the ports opened after a release and when they took their first commands
  function automatic void report_release();
    $display("short reset: ports open %0d %0d %0d %0d cycles after the release, first commands taken then",
             ready_cycle[0] - core_release_cycle, ready_cycle[1] - core_release_cycle,
             ready_cycle[2] - core_release_cycle, ready_cycle[3] - core_release_cycle);
    for (int c = 0; c < 4; c++) begin
      if (first_accept[c] != ready_cycle[c]) begin
        fail($sformatf("core %0d: first command after the release taken in cycle %0d, its port opened in %0d", c,
                       first_accept[c], ready_cycle[c]));
      end
    end
  endfunction

  // Pulse ring_rst_n for a number of ring cycles and read from the first ring cycle after it
  task automatic ring_pulse(int width);
    logic [31:0] values [$];
    int          dropped_before;
    ring_reset_width = width;
    ring_reset_request = 1;
    @(ring_tick);
    $display("short reset: ring_rst_n low for %0d ring cycle%s from ring cycle %0d", width, width > 1 ? "s" : "",
             ring_cycle);
    ring_cycles(width - 1);
    dropped_before = ring_flits_dropped;
    ring_reads('{REG_CTRL, REG_CTRL, REG_CTRL, REG_ERROR, REG_REVISION}, values);
    $display("short reset: ring_rst_n released in ring cycle %0d, reads sent from that cycle on, %0d dropped",
             ring_release_cycle, ring_flits_dropped - dropped_before);
    if (ring_flits_dropped - dropped_before != 2) begin
      fail($sformatf("%0d reads dropped after the ring release, expected the two sampled at its first two edges",
                     ring_flits_dropped - dropped_before));
    end
    if (values.size() != 3) begin
      fail($sformatf("%0d of 3 reads returned after the ring release", values.size()));
    end else begin
      expect_value("CTRL at the third edge after the ring release", values[0], 32'h0000_000f);
      expect_value("ERROR after the ring release", values[1], 32'h0);
      expect_value("REVISION after the ring release", values[2], REVISION);
    end
  endtask

  // Test sequence
  initial begin
    logic [31:0] values [$];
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
    ring_sent.valid = 0;
    clear_core_side();

    // Release both domains from the power-on reset
    $display("short reset: power-on reset, clk period %0.3f ns, ring_clk period %0.1f ns", clk_period_ns,
             ring_period_ns);
    ring_reset_width = 4;
    ring_reset_request = 1;
    core_reset_width = 16;
    core_reset_request = 1;
    traffic = 1;
    cycles(20);
    wait_stores(400, "after the power-on reset");
    report_release();

    // Pulse rst_n alone at each width in mid-traffic, at a different phase each round
    for (int width = 1; width <= 3; width++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        cycles(40 + 11 * round + 5 * width);
        core_pulse(width);
        wait_stores(400, "after the rst_n pulse");
        report_release();
      end
    end

    // Pulse ring_rst_n alone at each width while the cores keep working
    for (int width = 1; width <= 3; width++) begin
      ring_cycles(5);
      ring_pulse(width);
      wait_stores(400, "after the ring_rst_n pulse");
    end

    // Stop the cores, let them drain and read the counters
    traffic = 0;
    cycles(1);
    while (presenting[0] || presenting[1] || presenting[2] || presenting[3]) begin
      cycles(1);
    end
    cycles(200);
    for (int c = 0; c < 4; c++) begin
      if (expected_stores[c].size() > 0 || pending_loads[c].size() > 0 || beats[c].size() > 0) begin
        fail($sformatf("core %0d: %0d STOREs, %0d LOAD pulses and %0d beats still open after the drain", c,
                       expected_stores[c].size(), pending_loads[c].size(), beats[c].size()));
      end
    end
    ring_reads('{REG_ERROR, REG_OUTER_PRODUCTS, REG_CTRL}, values);
    if (values.size() != 3) begin
      fail($sformatf("%0d of 3 closing reads returned", values.size()));
    end else begin
      expect_value("ERROR at the end", values[0], 32'h0);
      expect_value("OUTER_PRODUCTS at the end", values[1], 32'(ops_since_reset));
      expect_value("CTRL at the end", values[2], 32'h0000_000f);
    end
    finish_bench();
  end

endmodule
