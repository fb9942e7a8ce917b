// Lockstep bench of the reference and working RTL

`timescale 1ns/1ps

// Connect one design's pins
`define LOCKSTEP_PORTS(PINS) \
    .clk             (clk), \
    .ring_clk        (ring_clk), \
    .rst_n           (rst_n), \
    .ring_rst_n      (ring_rst_n), \
    .core0_cmd_valid (cmd_valid[0]), \
    .core0_cmd_ready (PINS.core0_cmd_ready), \
    .core0_cmd_op    (cmd_op[0]), \
    .core0_cmd_tile  (cmd_tile[0]), \
    .core0_cmd_slot  (cmd_slot[0]), \
    .core0_cmd_addr  (cmd_addr[0]), \
    .core0_rsp_valid (PINS.core0_rsp_valid), \
    .core0_rsp_tile  (PINS.core0_rsp_tile), \
    .core0_rsp_load  (PINS.core0_rsp_load), \
    .core0_rsp_slot  (PINS.core0_rsp_slot), \
    .core1_cmd_valid (cmd_valid[1]), \
    .core1_cmd_ready (PINS.core1_cmd_ready), \
    .core1_cmd_op    (cmd_op[1]), \
    .core1_cmd_tile  (cmd_tile[1]), \
    .core1_cmd_slot  (cmd_slot[1]), \
    .core1_cmd_addr  (cmd_addr[1]), \
    .core1_rsp_valid (PINS.core1_rsp_valid), \
    .core1_rsp_tile  (PINS.core1_rsp_tile), \
    .core1_rsp_load  (PINS.core1_rsp_load), \
    .core1_rsp_slot  (PINS.core1_rsp_slot), \
    .core2_cmd_valid (cmd_valid[2]), \
    .core2_cmd_ready (PINS.core2_cmd_ready), \
    .core2_cmd_op    (cmd_op[2]), \
    .core2_cmd_tile  (cmd_tile[2]), \
    .core2_cmd_slot  (cmd_slot[2]), \
    .core2_cmd_addr  (cmd_addr[2]), \
    .core2_rsp_valid (PINS.core2_rsp_valid), \
    .core2_rsp_tile  (PINS.core2_rsp_tile), \
    .core2_rsp_load  (PINS.core2_rsp_load), \
    .core2_rsp_slot  (PINS.core2_rsp_slot), \
    .core3_cmd_valid (cmd_valid[3]), \
    .core3_cmd_ready (PINS.core3_cmd_ready), \
    .core3_cmd_op    (cmd_op[3]), \
    .core3_cmd_tile  (cmd_tile[3]), \
    .core3_cmd_slot  (cmd_slot[3]), \
    .core3_cmd_addr  (cmd_addr[3]), \
    .core3_rsp_valid (PINS.core3_rsp_valid), \
    .core3_rsp_tile  (PINS.core3_rsp_tile), \
    .core3_rsp_load  (PINS.core3_rsp_load), \
    .core3_rsp_slot  (PINS.core3_rsp_slot), \
    .l2_ld_valid     (l2_ld_valid), \
    .l2_ld_ready     (PINS.l2_ld_ready), \
    .l2_ld_core      (l2_ld_core), \
    .l2_ld_data      (l2_ld_data), \
    .l2_st_valid     (PINS.l2_st_valid), \
    .l2_st_last      (PINS.l2_st_last), \
    .l2_st_core      (PINS.l2_st_core), \
    .l2_st_addr      (PINS.l2_st_addr), \
    .l2_st_data      (PINS.l2_st_data), \
    .l2_st_credit    (l2_st_credit), \
    .ring_in_valid   (ring_in_valid), \
    .ring_in_data    (ring_in_data), \
    .ring_node_id    (ring_node_id), \
    .ring_out_valid  (PINS.ring_out_valid), \
    .ring_out_data   (PINS.ring_out_data), \
    .scan_en         (scan_en), \
    .scan_in         (scan_in), \
    .scan_out        (PINS.scan_out)

// Compare one output of the two designs
`define LOCKSTEP_CHECK(PORT) \
    if (working_pins.PORT !== reference_pins.PORT && !known_difference(`"PORT`")) begin \
      report_mismatch(`"PORT`", $sformatf("%h", reference_pins.PORT), $sformatf("%h", working_pins.PORT)); \
    end

module tb_lockstep;

  localparam int CREDITS = 16;
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_MAC = 2'd1;
  localparam logic [1:0] OP_MUL = 2'd2;
  localparam logic [1:0] OP_STORE = 2'd3;
  localparam int DRAIN_LIMIT = 4000;
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_ERROR = 4'd1;
  localparam logic [3:0] REG_REVISION = 4'd5;
  localparam int REGISTERS = 16;
  localparam int AIM_NONE = 0;
  localparam int AIM_ROWS = 1;
  localparam int AIM_GRANT = 2;

  // Write CTRL back to 0xF and wait this long for it to reach the ports,
  // which takes at most 12 ring cycles
  localparam int CTRL_SETTLE_CYCLES = 100;

  // A MAC or MUL gives no response at the pins, so the bench waits this
  // long for the last of them once every LOAD and STORE has answered. A port
  // holds at most 12 commands (4 in the buffer, 7 in the queue and the head),
  // and each MAC or MUL is granted at most 13 cycles after the one before,
  // one tile swap included, so the 48 of four ports take at most 624 cycles.
  localparam int SETTLE_CYCLES = 1000;

  typedef struct {
    logic         core0_cmd_ready;
    logic         core0_rsp_valid;
    logic [1:0]   core0_rsp_tile;
    logic         core0_rsp_load;
    logic [2:0]   core0_rsp_slot;
    logic         core1_cmd_ready;
    logic         core1_rsp_valid;
    logic [1:0]   core1_rsp_tile;
    logic         core1_rsp_load;
    logic [2:0]   core1_rsp_slot;
    logic         core2_cmd_ready;
    logic         core2_rsp_valid;
    logic [1:0]   core2_rsp_tile;
    logic         core2_rsp_load;
    logic [2:0]   core2_rsp_slot;
    logic         core3_cmd_ready;
    logic         core3_rsp_valid;
    logic [1:0]   core3_rsp_tile;
    logic         core3_rsp_load;
    logic [2:0]   core3_rsp_slot;
    logic         l2_ld_ready;
    logic         l2_st_valid;
    logic         l2_st_last;
    logic [1:0]   l2_st_core;
    logic [31:0]  l2_st_addr;
    logic [255:0] l2_st_data;
    logic         ring_out_valid;
    logic [41:0]  ring_out_data;
    logic [31:0]  scan_out;
  } pins_t;

  // Clocks, resets and inputs of both designs
  real          clk_period_ns;
  real          ring_period_ns;
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [3:0]   cmd_valid = '0;
  logic [1:0]   cmd_op [4];
  logic [1:0]   cmd_tile [4];
  logic [2:0]   cmd_slot [4];
  logic [31:0]  cmd_addr [4];
  logic         l2_ld_valid = 1'b0;
  logic [1:0]   l2_ld_core = '0;
  logic [127:0] l2_ld_data = '0;
  logic         l2_st_credit = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [41:0]  ring_in_data = '0;
  logic [3:0]   ring_node_id = '0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;

  pins_t        reference_pins;
  pins_t        working_pins;

  // Reference release and working release
  mxu_top_ref u_reference (
    `LOCKSTEP_PORTS(reference_pins)
  );

  mxu_top u_working (
    `LOCKSTEP_PORTS(working_pins)
  );

  // Run settings
  longint unsigned random_state;
  int              seed;
  int              traffic_cycles;
  bit              scan_window;

  // Progress
  longint          cycle = 0;
  bit              running = 0;
  longint          compared_cycles = 0;
  bit              mismatch_seen = 0;
  int              mismatch_ports = 0;
  int              errors = 0;

  // Core agents
  bit              hold_commands = 1;
  bit              presenting [4];
  int              gap_left [4];
  int              accepted [4][4];
  int              load_pulses [4];
  int              store_responses [4];
  longint          last_accept [4];

  // Commands outstanding at the pins, which a core reset clears
  int              loads_open [4];
  int              stores_open [4];
  bit              ready_seen [4];

  // L2 agents
  longint          beat_due [4][$];
  longint          credit_due [$];
  int              unacknowledged = 0;
  int              max_unacknowledged = 0;
  int              rows = 0;
  int              credits_returned = 0;
  int              beats_sent = 0;
  int              stray_beats = 0;
  int              credit_stall_cycles = 0;

  // Credits held back until every one is spent, then returned back to back
  bit              credit_hold = 0;
  int              hold_length = 0;
  int              hold_full_cycles = 0;
  longint          hold_start = 0;
  int              burst_left = 0;
  int              burst_length = 0;
  int              full_count_episodes = 0;
  int              longest_full_stretch = 0;
  int              full_stretch = 0;
  int              holds_at_full = 0;
  int              full_bursts = 0;
  int              extra_credits_due = 0;
  int              extra_credits = 0;

  // Store rows at the pins
  bit              rows_arriving = 0;
  bit              last_row_before = 0;
  longint          previous_row = -1;
  longint          last_row_cycle = 0;

  // Events counted at the pins
  int              back_to_back_commands = 0;
  int              held_commands = 0;
  int              back_to_back_stores = 0;
  int              row_gaps [5] = '{0, 0, 0, 0, 0};
  int              resets = 0;
  int              single_cycle_resets = 0;
  int              two_cycle_resets = 0;
  int              aimed_at_grants = 0;
  int              grant_commands = 0;
  int              reset_cycles = 0;
  int              resets_with_store = 0;
  int              resets_with_rows = 0;
  int              scan_cycles = 0;
  int              scan_rows = 0;

  // Ring agent
  longint unsigned ring_random_state;
  logic [31:0]     revision_reference;
  logic [31:0]     revision_working;
  bit              ring_traffic = 0;
  bit              ctrl_writes = 0;
  bit              ring_reset_armed = 0;
  bit              ring_first_pending = 0;
  logic [41:0]     ring_forced [$];

  // The flit on ring_in_* and what the ring domain was at the edge that took it
  bit              ring_sent_known = 0;
  logic            ring_sent_valid = 1'b0;
  logic [41:0]     ring_sent_data = '0;
  int              ring_high_edges = 0;
  bit              ring_edge_active = 0;
  bit              ring_edge_first = 0;
  logic [3:0]      ring_edge_node = '0;
  bit              ring_edge_core_reset = 0;
  logic [3:0]      ctrl_model = 4'hF;
  int              ring_errors = 0;

  // Ring events
  int              ring_reads [REGISTERS];
  int              ring_writes [REGISTERS];
  int              ring_status_nonzero [REGISTERS];
  int              ring_flits = 0;
  int              ring_dropped = 0;
  int              ring_other_node = 0;
  int              ring_done_flits = 0;
  int              ring_core_reset_reads = 0;
  int              ring_first_reads = 0;
  int              ctrl_values_carried = 0;
  int              ctrl_disabled_reads = 0;
  logic [5:0]      error_bits_seen = '0;
  int              revision_reads = 0;
  int              revision_core_reset_reads = 0;
  int              known_reads = 0;
  longint          known_cycles = 0;
  int              ring_resets = 0;
  int              single_ring_resets = 0;
  int              node_changes = 0;
  int              both_resets = 0;

  // Random numbers from the seed
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Random numbers of the ring agent, a sequence of its own
  function automatic logic [31:0] ring_random32();
    ring_random_state ^= ring_random_state << 13;
    ring_random_state ^= ring_random_state >> 7;
    ring_random_state ^= ring_random_state << 17;
    return ring_random_state[63:32];
  endfunction

  function automatic int ring_range(int low, int high);
    return low + int'(ring_random32() % 32'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Report one differing port, and stop at the end of the first such cycle
  function automatic void report_mismatch(string port, string reference_value, string working_value);
    if (mismatch_ports == 0) begin
      $display("first mismatch in cycle %0d at %0.3f ns, with l2_st_valid %b and rst_n %b", cycle, $realtime,
               reference_pins.l2_st_valid, rst_n);
    end
    mismatch_ports++;
    $display("MISMATCH cycle %0d port %s reference %s working %s", cycle, port, reference_value, working_value);
  endfunction

  // The one difference allowed: a valid response to a read of REVISION at
  // this node, equal in both designs but for the two release values
  function automatic bit known_difference(string port);
    logic [9:0] header;
    if (port != "ring_out_data" || revision_reference === revision_working) begin
      return 0;
    end
    header = {1'b1, 1'b0, ring_node_id, REG_REVISION};
    if (reference_pins.ring_out_valid === 1'b1 && working_pins.ring_out_valid === 1'b1 &&
        reference_pins.ring_out_data === {header, revision_reference} &&
        working_pins.ring_out_data === {header, revision_working}) begin
      known_cycles++;
      return 1;
    end
    return 0;
  endfunction

  // Compare every output of the top
  function automatic void compare_pins();
    `LOCKSTEP_CHECK(core0_cmd_ready)
    `LOCKSTEP_CHECK(core0_rsp_valid)
    `LOCKSTEP_CHECK(core0_rsp_tile)
    `LOCKSTEP_CHECK(core0_rsp_load)
    `LOCKSTEP_CHECK(core0_rsp_slot)
    `LOCKSTEP_CHECK(core1_cmd_ready)
    `LOCKSTEP_CHECK(core1_rsp_valid)
    `LOCKSTEP_CHECK(core1_rsp_tile)
    `LOCKSTEP_CHECK(core1_rsp_load)
    `LOCKSTEP_CHECK(core1_rsp_slot)
    `LOCKSTEP_CHECK(core2_cmd_ready)
    `LOCKSTEP_CHECK(core2_rsp_valid)
    `LOCKSTEP_CHECK(core2_rsp_tile)
    `LOCKSTEP_CHECK(core2_rsp_load)
    `LOCKSTEP_CHECK(core2_rsp_slot)
    `LOCKSTEP_CHECK(core3_cmd_ready)
    `LOCKSTEP_CHECK(core3_rsp_valid)
    `LOCKSTEP_CHECK(core3_rsp_tile)
    `LOCKSTEP_CHECK(core3_rsp_load)
    `LOCKSTEP_CHECK(core3_rsp_slot)
    `LOCKSTEP_CHECK(l2_ld_ready)
    `LOCKSTEP_CHECK(l2_st_valid)
    `LOCKSTEP_CHECK(l2_st_last)
    `LOCKSTEP_CHECK(l2_st_core)
    `LOCKSTEP_CHECK(l2_st_addr)
    `LOCKSTEP_CHECK(l2_st_data)
    `LOCKSTEP_CHECK(ring_out_valid)
    `LOCKSTEP_CHECK(ring_out_data)
    `LOCKSTEP_CHECK(scan_out)
    if (mismatch_ports > 0) begin
      mismatch_seen = 1;
    end
  endfunction

  // Pins of one core port of the working design
  function automatic logic cmd_ready_of(int core);
    case (core)
      0: return working_pins.core0_cmd_ready;
      1: return working_pins.core1_cmd_ready;
      2: return working_pins.core2_cmd_ready;
      default: return working_pins.core3_cmd_ready;
    endcase
  endfunction

  function automatic logic rsp_load_of(int core);
    case (core)
      0: return working_pins.core0_rsp_load;
      1: return working_pins.core1_rsp_load;
      2: return working_pins.core2_rsp_load;
      default: return working_pins.core3_rsp_load;
    endcase
  endfunction

  function automatic logic rsp_valid_of(int core);
    case (core)
      0: return working_pins.core0_rsp_valid;
      1: return working_pins.core1_rsp_valid;
      2: return working_pins.core2_rsp_valid;
      default: return working_pins.core3_rsp_valid;
    endcase
  endfunction

  function automatic bit commands_presented();
    return presenting[0] || presenting[1] || presenting[2] || presenting[3];
  endfunction

  // A STORE taken at a port without its response yet, or rows still to come
  function automatic bit store_outstanding();
    bit outstanding;
    outstanding = rows_arriving;
    for (int c = 0; c < 4; c++) begin
      outstanding |= stores_open[c] != 0;
    end
    return outstanding;
  endfunction

  // Whether every LOAD taken is reserved with its beat sent, and every STORE has responded
  function automatic bit commands_answered();
    bit answered;
    answered = !commands_presented() && !rows_arriving;
    for (int c = 0; c < 4; c++) begin
      answered &= loads_open[c] == 0 && stores_open[c] == 0 && beat_due[c].size() == 0;
    end
    return answered;
  endfunction

  function automatic bit credits_idle();
    return credit_due.size() == 0 && cycle > last_row_cycle + 8;
  endfunction

  // Forget what a core reset clears in the designs
  function automatic void clear_core_side();
    for (int c = 0; c < 4; c++) begin
      presenting[c] = 0;
      gap_left[c] = 0;
      beat_due[c].delete();
      loads_open[c] = 0;
      stores_open[c] = 0;
      ready_seen[c] = 0;
    end
    credit_due.delete();
    unacknowledged = 0;
    credit_hold = 0;
    burst_left = 0;
    full_stretch = 0;
    rows_arriving = 0;
    last_row_before = 0;
    previous_row = -1;
  endfunction

  // Draw the next command of a core
  function automatic void new_command(int core);
    int pick;
    pick = random_range(0, 99);
    cmd_op[core] = pick < 30 ? OP_LOAD : pick < 55 ? OP_MAC : pick < 70 ? OP_MUL : OP_STORE;
    cmd_tile[core] = 2'(random32());
    cmd_slot[core] = 3'(random32());
    cmd_addr[core] = chance(50) ? random32() & 32'hffff_ffe0 : random32();
    presenting[core] = 1;
  endfunction

  function automatic int total_accepted();
    int total;
    total = 0;
    for (int c = 0; c < 4; c++) begin
      for (int op = 0; op < 4; op++) begin
        total += accepted[c][op];
      end
    end
    return total;
  endfunction

  // Count responses and rows at the working design's pins
  function automatic void observe();
    for (int c = 0; c < 4; c++) begin
      if (rsp_load_of(c) === 1'b1) begin
        load_pulses[c]++;
        if (loads_open[c] == 0) begin
          fail($sformatf("rsp_load on port %0d with no LOAD outstanding", c));
        end else begin
          loads_open[c]--;
        end
        beat_due[c].push_back(cycle + (chance(10) ? random_range(20, 60) : random_range(1, 12)));
      end
      if (rsp_valid_of(c) === 1'b1) begin
        store_responses[c]++;
        if (stores_open[c] == 0) begin
          fail($sformatf("rsp_valid on port %0d with no STORE outstanding", c));
        end else begin
          stores_open[c]--;
        end
      end
    end

    // Rows, and the gap to the row before since the last core reset
    if (working_pins.l2_st_valid === 1'b1) begin
      rows++;
      if (previous_row >= 0) begin
        row_gaps[(cycle - previous_row < 4) ? cycle - previous_row : 4]++;
        if (last_row_before && previous_row == cycle - 1) begin
          back_to_back_stores++;
        end
      end
      previous_row = cycle;
      last_row_cycle = cycle;
      last_row_before = working_pins.l2_st_last === 1'b1;
      rows_arriving = working_pins.l2_st_last !== 1'b1;
      if (scan_en === 1'b1) begin
        scan_rows++;
      end
      unacknowledged++;
      if (unacknowledged > max_unacknowledged) begin
        max_unacknowledged = unacknowledged;
      end
      if (unacknowledged > CREDITS) begin
        fail($sformatf("%0d rows unacknowledged, more than the %0d credits", unacknowledged, CREDITS));
      end
      credit_due.push_back(cycle + (chance(8) ? random_range(20, 80) : random_range(1, 10)));
    end
    if (unacknowledged == CREDITS) begin
      credit_stall_cycles++;
      if (full_stretch == 0) begin
        full_count_episodes++;
      end
      full_stretch++;
      if (full_stretch > longest_full_stretch) begin
        longest_full_stretch = full_stretch;
      end
    end else begin
      full_stretch = 0;
    end
  endfunction

  // Present commands, each held until cmd_ready takes it
  function automatic void drive_commands();
    for (int c = 0; c < 4; c++) begin
      if (!presenting[c] && !hold_commands && rst_n === 1'b1) begin
        if (gap_left[c] > 0) begin
          gap_left[c]--;
        end else begin
          new_command(c);
        end
      end
      cmd_valid[c] = presenting[c];
      if (!presenting[c]) begin
        cmd_op[c] = 2'(random32());
        cmd_tile[c] = 2'(random32());
        cmd_slot[c] = 3'(random32());
        cmd_addr[c] = random32();
      end else if (cmd_ready_of(c) === 1'b1) begin
        accepted[c][cmd_op[c]]++;
        grant_commands += cmd_op[c] != OP_LOAD;
        loads_open[c] += cmd_op[c] == OP_LOAD;
        stores_open[c] += cmd_op[c] == OP_STORE;
        if (last_accept[c] == cycle - 1) begin
          back_to_back_commands++;
        end
        last_accept[c] = cycle;
        presenting[c] = 0;
        gap_left[c] = chance(60) ? 0 : random_range(1, 24);
      end else if (ready_seen[c]) begin
        held_commands++;
      end
      if (cmd_ready_of(c) === 1'b1) begin
        ready_seen[c] = 1;
      end
    end
  endfunction

  // Return the beat of each reserved LOAD, one beat a cycle
  function automatic void drive_beats();
    int chosen;
    int start;
    l2_ld_valid = 0;
    l2_ld_core = 2'(random32());
    l2_ld_data = {random32(), random32(), random32(), random32()};
    if (rst_n !== 1'b1 || working_pins.l2_ld_ready !== 1'b1) begin
      return;
    end
    chosen = -1;
    start = random_range(0, 3);
    for (int k = 0; k < 4 && chosen < 0; k++) begin
      if (beat_due[(start + k) % 4].size() > 0 && beat_due[(start + k) % 4][0] <= cycle) begin
        chosen = (start + k) % 4;
      end
    end
    if (chosen >= 0) begin
      void'(beat_due[chosen].pop_front());
      l2_ld_valid = 1;
      l2_ld_core = 2'(chosen);
      beats_sent++;
    end else if (!hold_commands && chance(1) && beat_due[l2_ld_core].size() == 0) begin
      // A stray beat for a core with no beat due, which the landing drops
      // unless a reservation of that core is only now on its way
      l2_ld_valid = 1;
      stray_beats++;
    end
  endfunction

  // Return store credits, one a cycle, each for a row already seen
  // Now and then the L2 holds every credit back until all 16 are spent,
  // keeps the unit at none for a drawn number of cycles, and then returns
  // them back to back, so that the unit's count climbs from zero to full.
  function automatic void drive_credits();
    l2_st_credit = 0;
    if (rst_n !== 1'b1) begin
      return;
    end

    // Start or end a hold
    if (!credit_hold && burst_left == 0 && !hold_commands && random_range(0, 1999) == 0) begin
      credit_hold = 1;
      hold_length = random_range(20, 200);
      hold_full_cycles = 0;
      hold_start = cycle;
    end
    if (credit_hold) begin
      hold_full_cycles += unacknowledged == CREDITS;
      if (hold_full_cycles < hold_length && cycle - hold_start < 3000 && !hold_commands) begin
        return;
      end
      credit_hold = 0;
      holds_at_full += hold_full_cycles >= hold_length;
      burst_left = credit_due.size();
      burst_length = burst_left;
    end

    // Return the credits held back first
    if (burst_left > 0) begin
      void'(credit_due.pop_front());
      burst_left--;
      l2_st_credit = 1;
      unacknowledged--;
      credits_returned++;
      full_bursts += burst_left == 0 && burst_length == CREDITS;
    end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      l2_st_credit = 1;
      unacknowledged--;
      credits_returned++;
    end else if (extra_credits_due > 0 && unacknowledged == 0 && credits_idle() && !store_outstanding() &&
                 !commands_presented()) begin
      // A credit above the full count, which the unit must ignore and flag
      // in bit 4 of ERROR
      extra_credits_due--;
      extra_credits++;
      l2_st_credit = 1;
    end
  endfunction

  // Report a fault of the ring output, the first ten in full
  function automatic void ring_fail(string message);
    ring_errors++;
    if (ring_errors <= 10) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  function automatic bit own_revision_read(logic [41:0] data);
    return !data[41] && !data[40] && data[39:36] == ring_node_id && data[35:32] == REG_REVISION;
  endfunction

  // Check the working design's ring output against the flit that it took
  // at the last ring edge. Status values are not predicted, only counted,
  // since the comparison with the reference covers them.
  function automatic void check_ring();
    logic        hit;
    logic [3:0]  register;
    logic [31:0] value;
    logic [41:0] expected;
    if (!ring_sent_known) begin
      return;
    end

    // Flits taken while the ring domain is in reset are dropped
    if (!ring_edge_active) begin
      ctrl_model = 4'hF;
      ring_dropped += ring_sent_valid === 1'b1;
      if (working_pins.ring_out_valid !== 1'b0) begin
        ring_fail("ring_out_valid high for a flit taken in the ring domain's reset");
      end
      return;
    end
    if (working_pins.ring_out_valid !== ring_sent_valid) begin
      ring_fail($sformatf("ring_out_valid %b for a flit with ring_in_valid %b", working_pins.ring_out_valid,
                          ring_sent_valid));
      return;
    end
    if (ring_sent_valid !== 1'b1) begin
      return;
    end
    ring_flits++;

    // Carry out an access to this node, and pass every other flit on
    register = ring_sent_data[35:32];
    hit = !ring_sent_data[41] && ring_sent_data[39:36] == ring_edge_node;
    value = working_pins.ring_out_data[31:0];
    expected = ring_sent_data;
    expected[41] = ring_sent_data[41] || hit;
    if (!hit) begin
      ring_done_flits += ring_sent_data[41];
      ring_other_node += !ring_sent_data[41];
    end else if (ring_sent_data[40]) begin
      ring_writes[register]++;
      if (register == REG_CTRL) begin
        ctrl_model = ring_sent_data[3:0];
        ctrl_values_carried++;
      end
    end else begin
      ring_reads[register]++;
      ring_core_reset_reads += ring_edge_core_reset;
      ring_first_reads += ring_edge_first;
      if ($isunknown(value)) begin
        ring_fail($sformatf("read of register %0d returned %h", register, value));
      end
      case (register)
        REG_CTRL: begin
          expected[31:0] = {28'd0, ctrl_model};
          ctrl_disabled_reads += ctrl_model != 4'hF;
        end
        REG_ERROR: begin
          expected[31:0] = {26'd0, value[5:0]};
          error_bits_seen |= value[5:0];
          ring_status_nonzero[register] += value != 32'd0;
        end
        4'd2, 4'd3, 4'd4: begin
          expected[31:0] = value;
          ring_status_nonzero[register] += value != 32'd0;
        end
        REG_REVISION: begin
          expected[31:0] = revision_working;
          revision_reads++;
          revision_core_reset_reads += ring_edge_core_reset;
          if (reference_pins.ring_out_valid !== 1'b1 ||
              reference_pins.ring_out_data !== {expected[41:32], revision_reference}) begin
            ring_fail($sformatf("reference read of REVISION gave %h, not %h", reference_pins.ring_out_data,
                                {expected[41:32], revision_reference}));
          end else if (revision_reference !== revision_working) begin
            if (known_reads == 0) begin
              $display("cycle %0d: known difference on ring_out_data, REVISION read as %h and %h", cycle,
                       revision_reference, revision_working);
            end
            known_reads++;
          end
        end
        default: begin
          expected[31:0] = 32'd0;
        end
      endcase
    end
    if (working_pins.ring_out_data !== expected) begin
      ring_fail($sformatf("ring_out_data %h for the flit %h taken at node %0d, expected %h",
                          working_pins.ring_out_data, ring_sent_data, ring_edge_node, expected));
    end
  endfunction

  // Drive the next flit: a forced one, the first read after a ring reset,
  // or now and then a random one. A read of REVISION at this node goes out
  // only when the next edge is sure to carry it out, because a dropped
  // read still shows its data on ring_out_data, with ring_out_valid low.
  function automatic void drive_ring();
    bit          revision_safe;
    int          pick;
    logic        done;
    logic        write;
    logic [3:0]  node;
    logic [3:0]  register;
    logic [31:0] data;
    revision_safe = !ring_reset_armed && ring_rst_n === 1'b1 && ring_high_edges >= 2;
    ring_in_valid = 1'b0;
    ring_in_data = {10'(ring_random32()), ring_random32()};

    if (ring_forced.size() > 0 && (revision_safe || !own_revision_read(ring_forced[0]))) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_forced.pop_front();
    end else if (ring_first_pending && revision_safe && ring_high_edges == 2) begin
      ring_first_pending = 0;
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 1'b0, ring_node_id, 4'(ring_range(0, 5)), ring_random32()};
    end else if (ring_traffic && ring_range(0, 99) < 50) begin
      pick = ring_range(0, 99);
      done = pick >= 90;
      node = pick >= 75 && pick < 90 ? ring_node_id + 4'(ring_range(1, 15)) : ring_node_id;
      write = ring_range(0, 99) < 30;
      register = 4'(ring_random32());
      data = ring_random32();
      if (write && register == REG_CTRL) begin
        data[3:0] = ctrl_writes && ring_range(0, 1) == 0 ? 4'(ring_random32()) : 4'hF;
      end
      if (!done && !write && node == ring_node_id && register == REG_REVISION && !revision_safe) begin
        register = REG_ERROR;
      end
      ring_in_valid = 1'b1;
      ring_in_data = {done, write, node, register, data};
    end
    ring_sent_valid = ring_in_valid;
    ring_sent_data = ring_in_data;
    ring_sent_known = 1;
  endfunction

  // Ring domain at each ring edge, as the node sees it: out of reset once
  // ring_rst_n has been high at this edge and the two before
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_high_edges = 0;
    end else if (ring_high_edges < 3) begin
      ring_high_edges++;
    end
    ring_edge_first = ring_high_edges == 3 && !ring_edge_active;
    ring_edge_active = ring_high_edges == 3;
    ring_edge_node = ring_node_id;
    ring_edge_core_reset = rst_n !== 1'b1;
  end

  // Ring step: check the flit taken at the last edge, then drive the next
  always @(negedge ring_clk) begin
    if (running) begin
      check_ring();
      drive_ring();
    end
  end

  // Core clock step: compare, observe, then drive the next cycle
  always @(negedge clk) begin
    if (running) begin
      cycle++;
      if (cycle % 50000 == 0) begin
        $display("cycle %0d: %0d rows, %0d commands accepted, no mismatch", cycle, rows, total_accepted());
      end
      compare_pins();
      compared_cycles++;

      // The pins keep the last edge before a reset for a cycle, so count them first
      observe();
      if (rst_n !== 1'b1) begin
        reset_cycles++;
        clear_core_side();
      end
      drive_commands();
      drive_beats();
      drive_credits();
      scan_in = random32();
      if (scan_en === 1'b1) begin
        scan_cycles++;
      end
    end
  end

  // Clocks
  // The ring clock runs at five times the period plus 8 ps for each step
  // of the seed modulo 8, so that its edges drift across the core clock's
  // and the crossings see every phase. Seeds 0 and 8 keep the edges aligned.
  initial begin
    int clock_seed;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    if (!$value$plusargs("seed=%d", clock_seed)) begin
      clock_seed = 1;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = clk_period_ns * 5.0 + 0.008 * real'(clock_seed % 8);
    end
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    join_none
  end

  // Waits
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
    #(clk_period_ns / 10.0);
  endtask

  // Pulse rst_n low for a number of periods, starting away from both edges.
  // AIM_ROWS starts it in a cycle after a STORE's first row and before its
  // last, AIM_GRANT one to six cycles after a MAC, MUL or STORE is taken,
  // while its grant may still be on its way to the slices or the north pins.
  // With ring_reads set, the ring reads REVISION and the status registers
  // while rst_n is low.
  task automatic core_reset(int periods, int aim, bit ring_reads = 0);
    real phase;
    bit  store_seen;
    int  waited;
    int  taken;
    phase = (random_range(0, 1) == 0 ? 0.1 : 0.6) + 0.3 * real'(random_range(0, 100)) / 100.0;
    if (aim == AIM_ROWS) begin
      waited = 0;
      while (!rows_arriving && waited < DRAIN_LIMIT) begin
        cycles(1);
        waited++;
      end
      #(clk_period_ns * (phase - 0.1));
    end else if (aim == AIM_GRANT) begin
      waited = 0;
      taken = grant_commands;
      while (grant_commands == taken && waited < DRAIN_LIMIT) begin
        cycles(1);
        waited++;
      end
      cycles(random_range(1, 6) - 1);
      #(clk_period_ns * (phase - 0.1));
    end else begin
      @(negedge clk);
      #(clk_period_ns * phase);
    end
    rst_n = 0;
    resets++;
    single_cycle_resets += periods == 1;
    two_cycle_resets += periods == 2;
    aimed_at_grants += aim == AIM_GRANT;

    // Note what the pins showed of the drain
    store_seen = store_outstanding();
    resets_with_store += store_seen;
    resets_with_rows += rows_arriving;
    $display("cycle %0d: rst_n low at %0.3f ns for %0d period(s)%0s", cycle, $realtime, periods,
             rows_arriving ? ", with rows of a STORE arriving" : store_seen ? ", with a STORE outstanding" : "");
    if (ring_reads) begin
      for (int register = 5; register >= 1; register--) begin
        ring_forced.push_back({1'b0, 1'b0, ring_node_id, 4'(register), ring_random32()});
      end
    end
    #(clk_period_ns * periods);
    rst_n = 1;
    $display("cycle %0d: rst_n high at %0.3f ns", cycle, $realtime);
  endtask

  // Pulse ring_rst_n low for a number of ring periods, at a random phase,
  // and with new_node set, give the unit another node number in the middle
  // of the pulse. REVISION reads stop one ring cycle ahead of the pulse.
  task automatic ring_reset(int periods, bit new_node);
    real phase;
    ring_reset_armed = 1;
    @(negedge ring_clk);
    phase = (ring_range(0, 1) == 0 ? 0.05 : 0.55) + 0.4 * real'(ring_range(0, 100)) / 100.0;
    #(ring_period_ns * phase);
    ring_rst_n = 0;
    ring_resets++;
    single_ring_resets += periods == 1;
    $display("cycle %0d: ring_rst_n low at %0.3f ns for %0d ring period(s)%0s", cycle, $realtime, periods,
             rst_n !== 1'b1 ? ", with rst_n low" : "");

    // The node number may change from two ring cycles after the pulse
    // starts until one before it ends
    if (new_node && periods >= 4) begin
      #(ring_period_ns * 2.5);
      ring_node_id = ring_node_id + 4'(ring_range(1, 15));
      node_changes++;
      $display("cycle %0d: ring_node_id set to %0d", cycle, ring_node_id);
      #(ring_period_ns * (real'(periods) - 2.5));
    end else begin
      #(ring_period_ns * periods);
    end
    ring_rst_n = 1;
    ring_reset_armed = 0;
    ring_first_pending = 1;
    $display("cycle %0d: ring_rst_n high at %0.3f ns", cycle, $realtime);
  endtask

  // Reset both domains at once, the ring's pulse inside the core's
  task automatic reset_both();
    both_resets++;
    fork
      core_reset(random_range(25, 35), AIM_NONE);
      begin
        cycles(2);
        ring_reset(2, 0);
      end
    join
  endtask

  // Write CTRL back to 0xF and stop random CTRL values, so that every
  // command port takes commands again
  task automatic enable_all_cores(string what);
    int waited;
    ctrl_writes = 0;
    ring_forced.push_back({1'b0, 1'b1, ring_node_id, REG_CTRL, ring_random32() | 32'hF});
    waited = 0;
    while (ring_forced.size() > 0 || ctrl_model != 4'hF) begin
      cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("%s: CTRL not written back to 0xF after %0d cycles", what, DRAIN_LIMIT));
        return;
      end
    end
    cycles(CTRL_SETTLE_CYCLES);
  endtask

  // Stop commands and stray beats, answer every LOAD and wait for every
  // STORE's response, then wait out the MACs and MULs still queued. With
  // credits set, also wait until every credit is returned.
  task automatic wait_idle(string what, bit credits, int limit);
    int waited;
    enable_all_cores(what);
    hold_commands = 1;
    waited = 0;
    while (!(commands_answered() && (!credits || credits_idle()))) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: LOADs or STOREs still outstanding after %0d cycles", what, limit));
        return;
      end
    end
    $display("cycle %0d: %s: every LOAD and STORE answered after %0d cycles, %0d cycles more for the queues",
             cycle, what, waited, SETTLE_CYCLES);
    cycles(SETTLE_CYCLES);
  endtask

  // Raise scan_en for a few cycles on empty command ports
  // Of the working release's gated registers, only the command buffer and
  // the queue head take a clock with scan_en high that the reference's
  // multiplexers would refuse, and neither is read while its port is empty.
  // The window opens at the first row of a lone STORE: its grant has
  // emptied its port, and its rows cross the window.
  task automatic scan_pulse();
    int length;
    int port;
    int waited;
    wait_idle("scan window", 0, DRAIN_LIMIT);
    port = random_range(0, 3);
    new_command(port);
    cmd_op[port] = OP_STORE;
    waited = 0;
    while (!rows_arriving) begin
      cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("scan window: no row of the STORE on port %0d after %0d cycles", port, DRAIN_LIMIT));
        break;
      end
    end
    length = random_range(4, 12);
    scan_en = 1;
    $display("cycle %0d: scan_en high for %0d cycles, from the first row of a STORE on port %0d", cycle, length,
             port);
    cycles(length);
    scan_en = 0;
    cycles(2);
    hold_commands = 0;
  endtask

  // Short core resets in running traffic, each soon after a grant, of one
  // and two cycles in turn
  task automatic short_resets(int count, int spacing);
    for (int k = 0; k < count; k++) begin
      traffic(spacing);
      core_reset(1 + k % 2, AIM_GRANT);
    end
  endtask

  // Return credits above the full count on an idle unit, then read ERROR
  task automatic extra_credit_pulses();
    int waited;
    int count;
    wait_idle("extra credits", 1, DRAIN_LIMIT);
    count = random_range(1, 3);
    extra_credits_due = count;
    waited = 0;
    while (extra_credits_due > 0 && waited < 100) begin
      cycles(1);
      waited++;
    end
    $display("cycle %0d: %0d credit(s) returned above the full count", cycle, count - extra_credits_due);
    if (extra_credits_due > 0) begin
      fail($sformatf("extra credits: %0d not returned after 100 cycles", extra_credits_due));
      extra_credits_due = 0;
    end
    cycles(100);
    ring_forced.push_back({1'b0, 1'b0, ring_node_id, REG_ERROR, ring_random32()});
    cycles(50);
  endtask

  // Run one section of traffic, its length drawn within a tenth
  task automatic traffic(int count);
    ring_traffic = 1;
    ctrl_writes = 1;
    hold_commands = 0;
    cycles(count + random_range(-count / 10, count / 10));
  endtask

  // Fail on a count of zero, unless a mismatch ended the run early
  function automatic void require(int count, string what);
    if (count == 0 && !mismatch_seen) begin
      fail($sformatf("no %s", what));
    end
  endfunction

  // Finish with the counts and the verdict
  task automatic finish_run();
    string names [4] = '{"LOAD", "MAC", "MUL", "STORE"};
    if (mismatch_seen) begin
      $display("run stopped at the first mismatch, so the counts below are not checked");
    end
    $display("accepted commands and responses by port:");
    $display("  port    LOAD     MAC     MUL   STORE  rsp_load  rsp_valid");
    for (int c = 0; c < 4; c++) begin
      $display("  %4d %7d %7d %7d %7d %9d %10d", c, accepted[c][OP_LOAD], accepted[c][OP_MAC], accepted[c][OP_MUL],
               accepted[c][OP_STORE], load_pulses[c], store_responses[c]);
    end
    for (int c = 0; c < 4; c++) begin
      for (int op = 0; op < 4; op++) begin
        require(accepted[c][op], $sformatf("%s accepted on port %0d", names[op], c));
      end
      require(load_pulses[c], $sformatf("rsp_load on port %0d", c));
      require(store_responses[c], $sformatf("rsp_valid on port %0d", c));
    end
    $display("commands accepted in the cycle after one on the same port %0d, cycles with a command held off %0d",
             back_to_back_commands, held_commands);
    $display("rows %0d, credits returned %0d, at most %0d rows unacknowledged, %0d cycles with none left",
             rows, credits_returned, max_unacknowledged, credit_stall_cycles);
    $display("rows 1, 2, 3 and 4 or more cycles after the one before: %0d %0d %0d %0d",
             row_gaps[1], row_gaps[2], row_gaps[3], row_gaps[4]);
    $display("STOREs whose first row follows the last row of the one before %0d", back_to_back_stores);
    $display("beats %0d, stray beats %0d", beats_sent, stray_beats);
    $display("core resets %0d (%0d of a single cycle, %0d of two, %0d soon after a grant, %0d with a STORE outstanding, %0d with rows arriving), %0d cycles with rst_n low",
             resets, single_cycle_resets, two_cycle_resets, aimed_at_grants, resets_with_store, resets_with_rows,
             reset_cycles);
    $display("credits: all 16 spent %0d times, longest %0d cycles, held there as drawn %0d times, all 16 returned back to back %0d times, %0d above the full count",
             full_count_episodes, longest_full_stretch, holds_at_full, full_bursts, extra_credits);
    $display("cycles with scan_en high %0d, rows in them %0d", scan_cycles, scan_rows);
    $display("ring flits carried out or passed %0d: %0d for other nodes, %0d already done, %0d dropped in ring reset",
             ring_flits, ring_other_node, ring_done_flits, ring_dropped);
    $display("ring accesses at this node by register:");
    $display("  register  reads  writes  nonzero");
    for (int register = 0; register < REGISTERS; register++) begin
      $display("  %8d %6d %7d %8d", register, ring_reads[register], ring_writes[register],
               ring_status_nonzero[register]);
    end
    $display("ring reads with rst_n low %0d, at the first edge after a ring reset %0d, of CTRL with a core disabled %0d",
             ring_core_reset_reads, ring_first_reads, ctrl_disabled_reads);
    $display("CTRL writes carried out %0d, ERROR bits seen set %b", ctrl_values_carried, error_bits_seen);
    $display("ring resets %0d (%0d of one ring period, %0d node number changes), resets of both domains %0d",
             ring_resets, single_ring_resets, node_changes, both_resets);
    $display("REVISION reads %0d, %0d of them with rst_n low", revision_reads, revision_core_reset_reads);
    if (revision_reference !== revision_working) begin
      $display("known difference: REVISION 0x%h against 0x%h, %0d reads", revision_reference, revision_working,
               known_reads);
      $display("known difference shown in %0d compared cycles", known_cycles);
      if (known_reads != revision_reads && !mismatch_seen) begin
        fail($sformatf("%0d REVISION reads, but the known difference in %0d", revision_reads, known_reads));
      end
    end else begin
      $display("no known difference: REVISION 0x%h in both designs, %0d reads", revision_working, revision_reads);
    end
    $display("compared %0d cycles from cycle 1 to %0d", compared_cycles, cycle);
    require(back_to_back_commands, "command accepted in the cycle after one on the same port");
    require(held_commands, "command held off by cmd_ready");
    require(rows, "store rows");
    for (int gap = 1; gap <= 4; gap++) begin
      require(row_gaps[gap], $sformatf("row %0d cycles after the one before", gap));
    end
    require(back_to_back_stores, "STORE whose first row follows the last row of the one before");
    require(resets_with_store, "core reset with a STORE outstanding");
    require(resets_with_rows, "core reset with rows of a STORE arriving");
    if (!mismatch_seen && (resets < 2 || single_cycle_resets < 1)) begin
      fail("fewer than two core resets, or none of a single cycle");
    end
    if (scan_window) begin
      require(scan_cycles, "cycle with scan_en high");
      require(scan_rows, "row with scan_en high");
    end
    require(two_cycle_resets, "core reset of two cycles");
    require(aimed_at_grants, "core reset soon after a grant");
    require(holds_at_full, "credit hold at the full count");
    require(full_bursts, "return of all 16 credits back to back");
    require(extra_credits, "credit above the full count");
    for (int register = 0; register < REGISTERS; register++) begin
      require(ring_reads[register], $sformatf("read of register %0d", register));
      require(ring_writes[register], $sformatf("write of register %0d", register));
    end
    for (int register = 2; register <= 4; register++) begin
      require(ring_status_nonzero[register], $sformatf("read of register %0d other than zero", register));
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      require(error_bits_seen[bit_index], $sformatf("read of ERROR with bit %0d set", bit_index));
    end
    require(ring_other_node, "ring flit for another node");
    require(ring_done_flits, "ring flit already done");
    require(ring_dropped, "ring flit dropped in ring reset");
    require(ring_core_reset_reads, "ring read with rst_n low");
    require(ring_first_reads, "ring read at the first edge after a ring reset");
    require(ctrl_disabled_reads, "read of CTRL with a core disabled");
    require(revision_core_reset_reads, "read of REVISION with rst_n low");
    require(single_ring_resets, "ring reset of one ring period");
    require(node_changes, "node number change in a ring reset");
    require(both_resets, "reset of both domains");
    if (compared_cycles == 0) begin
      fail("no cycle compared");
    end
    if (mismatch_seen) begin
      $display("%0d ports differ in the first mismatching cycle", mismatch_ports);
    end
    if (errors == 0 && !mismatch_seen) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("%0d errors", errors);
      $display("LOCKSTEP FAIL");
    end
    $finish;
  endtask

  // Stop at the first mismatch
  always @(negedge clk) begin
    if (mismatch_seen) begin
      #(clk_period_ns / 20.0);
      finish_run();
    end
  end

  // Sequence
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", traffic_cycles)) begin
      traffic_cycles = 20000;
    end
    if (!$value$plusargs("scan=%d", scan_window)) begin
      scan_window = 1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(random32());
    ring_random_state = 64'hd1b5_4a32_d192_ed03 ^ (64'(seed) * 64'h0000_0001_0000_0193);
    void'(ring_random32());
    ring_node_id = 4'(ring_random32());
    if (!$value$plusargs("revision_reference=%h", revision_reference) ||
        !$value$plusargs("revision_working=%h", revision_working)) begin
      fail("no +revision_reference or +revision_working, so REVISION reads cannot be judged");
    end
    $display("lockstep: seed %0d, %0d cycles of traffic, scan window %0s", seed, traffic_cycles,
             scan_window ? "on" : "off");
    $display("lockstep: ring period %0.3f ns, node %0d, REVISION expected as %h in the reference and %h in the working design",
             ring_period_ns, ring_node_id, revision_reference, revision_working);
    for (int c = 0; c < 4; c++) begin
      cmd_op[c] = '0;
      cmd_tile[c] = '0;
      cmd_slot[c] = '0;
      cmd_addr[c] = '0;
      presenting[c] = 0;
      gap_left[c] = 0;
      load_pulses[c] = 0;
      store_responses[c] = 0;
      last_accept[c] = -2;
      loads_open[c] = 0;
      stores_open[c] = 0;
      ready_seen[c] = 0;
      for (int op = 0; op < 4; op++) begin
        accepted[c][op] = 0;
      end
    end
    for (int register = 0; register < REGISTERS; register++) begin
      ring_reads[register] = 0;
      ring_writes[register] = 0;
      ring_status_nonzero[register] = 0;
    end

    // Reset both domains, the ring first, comparing from the first falling edge
    running = 1;
    #(clk_period_ns * 0.3);
    repeat (4) @(negedge ring_clk);
    #(clk_period_ns * 0.3);
    ring_rst_n = 1;
    ring_first_pending = 1;
    cycles(10);
    #(clk_period_ns * 0.2);
    rst_n = 1;
    $display("cycle %0d: resets released, CTRL enables every core through the idle ring", cycle);

    // Traffic with ring accesses throughout, thirteen core resets (two of
    // a single cycle in a STORE's rows, six of one or two cycles after a
    // grant, one with ring reads inside), three ring resets (one of a
    // single ring period, one with a new node number), one reset of both
    // domains, a scan window and credits above the full count
    traffic(traffic_cycles * 12 / 100);
    core_reset(random_range(3, 6), AIM_NONE);
    traffic(traffic_cycles * 10 / 100);
    ring_reset(1, 0);
    traffic(traffic_cycles * 8 / 100);
    core_reset(1, AIM_ROWS);
    traffic(traffic_cycles * 10 / 100);
    core_reset(random_range(25, 40), AIM_NONE, 1);
    short_resets(3, traffic_cycles / 100);
    traffic(traffic_cycles * 5 / 100);
    ring_reset(random_range(4, 6), 1);
    traffic(traffic_cycles * 8 / 100);
    if (scan_window) begin
      scan_pulse();
    end
    traffic(traffic_cycles * 8 / 100);
    extra_credit_pulses();
    traffic(traffic_cycles * 8 / 100);
    core_reset(random_range(2, 8), AIM_NONE);
    traffic(traffic_cycles * 8 / 100);
    reset_both();
    traffic(traffic_cycles * 6 / 100);
    core_reset(1, AIM_ROWS);
    short_resets(3, traffic_cycles / 100);
    traffic(traffic_cycles * 3 / 100);
    ring_reset(2, 0);
    traffic(traffic_cycles * 4 / 100);
    core_reset(random_range(1, 6), AIM_NONE);
    traffic(traffic_cycles * 4 / 100);

    // Drain and compare the idle tail
    wait_idle("end of run", 1, DRAIN_LIMIT);
    cycles(50);
    finish_run();
  end

endmodule
