diff -ruN a/tb/tb_mxu.sv b/tb/tb_mxu.sv
--- a/tb/tb_mxu.sv
+++ b/tb/tb_mxu.sv
@@ -12,8 +12,16 @@
   localparam int REG_OUTER_PRODUCTS = 2;
   localparam int REG_SWAPS = 3;
   localparam int REG_STALLS = 4;
+  localparam int REG_REVISION = 5;
   localparam int MAX_ERRORS = 20;
 
+  // Cycle figures of the stall count
+  localparam int HEAD_DELAY = 3;
+  localparam int LANDING_DELAY = 2;
+  localparam int READY_DELAY = 2;
+  localparam int STORE_ROW_DELAY = 5;
+  localparam int PORT_DEPTH = 13;
+
   typedef struct {
     op_t          op;
     int           tile;
@@ -26,6 +34,7 @@
     bit           wait_landed;
     bit           probe;
     bit           after_mac;
+    bit           held;
   } command_t;
 
   typedef struct {
@@ -35,12 +44,14 @@
     longint       beat_at;
     longint       accepted;
     bit           probe;
+    bit           held;
   } load_t;
 
   typedef struct {
     logic [127:0] data;
     longint       earliest;
     longint       due;
+    bit           held;
   } beat_t;
 
   typedef struct {
@@ -63,6 +74,12 @@
     realtime    held_until;
   } ctrl_history_t;
 
+  typedef struct {
+    op_t          op;
+    int           load;
+    longint       accepted;
+  } queued_t;
+
   // Clocks, resets and pins
   real         clk_period_ns;
   real         ring_period_ns;
@@ -370,6 +387,28 @@
   longint          ring_flits_checked;
   longint          ring_flits_dropped;
 
+  // Stall count, from the ports of saturated cores
+  mxu_stall_counter stall_model;
+  bit              stall_tracking;
+  logic [3:0]      stall_cores;
+  logic [3:0]      saturated;
+  logic [3:0]      saturation_over;
+  bit              hold_beats;
+  bit              first_ready_grants;
+  queued_t         stall_queue [4][$];
+  longint          head_since [4];
+  longint          last_grant [4];
+  longint          last_accept [4];
+  int              port_commands [4];
+  int              loads_accepted [4];
+  int              slot_load [4][8];
+  longint          landing [4][$];
+  longint          store_row_due [4][$];
+  longint          case_grants;
+  longint          case_waiting;
+  logic [31:0]     stalls_read;
+  realtime         core_release_time;
+
   // Ring chain through the second unit
   bit              ring_chained;
   bit              chain_sent_valid;
@@ -454,11 +493,19 @@
     error_expected = '0;
     epoch_start_cycle = cycle;
     model.reset();
+    clear_stall_count();
   endfunction
 
   // Set every variable, because gate runs start from random values
   function automatic void init_bench();
     model = new();
+    stall_model = new();
+    stall_tracking = 0;
+    stall_cores = '0;
+    hold_beats = 0;
+    first_ready_grants = 0;
+    stalls_read = '0;
+    core_release_time = 0;
     random_state = 64'h9e37_79b9_7f4a_7c15;
     errors = 0;
     finished = 0;
@@ -555,6 +602,7 @@
     command.wait_landed = 0;
     command.probe = 0;
     command.after_mac = 0;
+    command.held = 0;
     return command;
   endfunction
 
@@ -650,9 +698,13 @@
         load.beat_at = command.beat_at;
         load.accepted = cycle;
         load.probe = command.probe;
+        load.held = command.held;
         pending_loads[core].push_back(load);
+        slot_load[core][command.slot] = loads_accepted[core];
+        loads_accepted[core]++;
       end
       OP_MAC, OP_MUL: begin
+        queue_for_grant(core, command);
         ops_epoch++;
         if (ops_epoch > ops_max) begin
           ops_max = ops_epoch;
@@ -670,6 +722,7 @@
         last_op_cycle[core] = cycle;
       end
       OP_STORE: begin
+        queue_for_grant(core, command);
         store.tile = command.tile;
         store.addr = command.addr;
         for (int i = 0; i < 8; i++) begin
@@ -688,6 +741,7 @@
     if (ops_epoch + stores_epoch > commands_max) begin
       commands_max = ops_epoch + stores_epoch;
     end
+    last_accept[core] = cycle;
   endfunction
 
   // Drive the command ports for this cycle
@@ -745,6 +799,7 @@
           end
           delay_floor = cycle + ((load.beat_delay > beat_early) ? load.beat_delay - beat_early : 1);
           beat.data = load.beat;
+          beat.held = load.held;
           beat.earliest = (load.beat_at > delay_floor) ? load.beat_at : delay_floor;
           beat.due = (load.beat_at > cycle + load.beat_delay) ? load.beat_at : cycle + load.beat_delay;
           beats[c].push_back(beat);
@@ -773,7 +828,7 @@
     end
     chosen = -1;
     for (int c = 0; c < 4; c++) begin
-      if (beats[c].size() > 0 && beats[c][0].earliest <= cycle) begin
+      if (beats[c].size() > 0 && beats[c][0].earliest <= cycle && !(hold_beats && beats[c][0].held)) begin
         if (chosen < 0 || beats[c][0].due < beats[chosen][0].due) begin
           chosen = c;
         end
@@ -785,6 +840,7 @@
       l2_ld_core = 2'(chosen);
       l2_ld_data = beat.data;
       beat_log[chosen].push_back(cycle);
+      landing[chosen].push_back(cycle + LANDING_DELAY);
       if (cycle > beat.due) begin
         late_beats++;
       end
@@ -841,6 +897,13 @@
       active_core = c;
       active_row = 0;
       first_row_log[c].push_back(cycle);
+      if (store_row_due[c].size() > 0) begin
+        if (store_row_due[c][0] != cycle) begin
+          fail($sformatf("core %0d: STORE granted in %0d by its ready pulse sent its first row in %0d, not %0d", c,
+                         store_row_due[c][0] - STORE_ROW_DELAY, cycle, store_row_due[c][0]));
+        end
+        void'(store_row_due[c].pop_front());
+      end
       if (store.probe && cycle > store.accepted + 8) begin
         fail($sformatf("core %0d: idle STORE accepted in %0d sent its first row in %0d, bound a+8", c, store.accepted, cycle));
       end
@@ -1005,6 +1068,160 @@
     end
   endfunction
 
+  // Follow each core's queue head for the stall count. A core in a stall case
+  // keeps its port full, so every grant to its head shows as a ready pulse.
+  function automatic void clear_stall_count();
+    for (int c = 0; c < 4; c++) begin
+      stall_queue[c].delete();
+      landing[c].delete();
+      store_row_due[c].delete();
+      head_since[c] = 0;
+      last_grant[c] = -1;
+      last_accept[c] = -1;
+      port_commands[c] = 0;
+      loads_accepted[c] = 0;
+      for (int s = 0; s < 8; s++) begin
+        slot_load[c][s] = -1;
+      end
+    end
+    saturated = '0;
+    saturation_over = '0;
+  endfunction
+
+  function automatic void queue_for_grant(int core, command_t command);
+    queued_t entry;
+    if (!stall_tracking || !stall_cores[core]) begin
+      return;
+    end
+    entry.op = command.op;
+    entry.load = (command.op == OP_STORE) ? -1 : slot_load[core][command.slot];
+    entry.accepted = cycle;
+    if (stall_queue[core].size() == 0) begin
+      head_since[core] = cycle + HEAD_DELAY;
+      if (last_grant[core] + 1 > head_since[core]) begin
+        head_since[core] = last_grant[core] + 1;
+      end
+    end
+    stall_queue[core].push_back(entry);
+    port_commands[core]++;
+  endfunction
+
+  // Return the cycle from which a core's head is a MAC or MUL with its beat landed, or -1
+  function automatic longint head_ready_from(int core);
+    queued_t head;
+    longint  ready_from;
+    if (stall_queue[core].size() == 0 || stall_queue[core][0].op == OP_STORE) begin
+      return -1;
+    end
+    head = stall_queue[core][0];
+    ready_from = head_since[core];
+    if (head.load >= 0) begin
+      if (head.load >= landing[core].size()) begin
+        return -1;
+      end
+      if (landing[core][head.load] > ready_from) begin
+        ready_from = landing[core][head.load];
+      end
+    end
+    return ready_from;
+  endfunction
+
+  function automatic void advance_head(int core, longint t);
+    void'(stall_queue[core].pop_front());
+    port_commands[core]--;
+    last_grant[core] = t;
+    if (stall_queue[core].size() > 0) begin
+      head_since[core] = stall_queue[core][0].accepted + HEAD_DELAY;
+      if (t + 1 > head_since[core]) begin
+        head_since[core] = t + 1;
+      end
+    end
+  endfunction
+
+  // Count cycle t from the heads and the grants of that cycle
+  function automatic void count_stall_cycle(longint t, logic [3:0] grants);
+    logic [3:0] ready;
+    longint     ready_from [4];
+    bit         granted;
+    bit         waiting;
+    granted = 0;
+    waiting = 0;
+    for (int c = 0; c < 4; c++) begin
+      ready_from[c] = head_ready_from(c);
+      ready[c] = ready_from[c] >= 0 && ready_from[c] <= t;
+      waiting |= stall_queue[c].size() > 0 && stall_queue[c][0].op != OP_STORE && head_since[c] <= t && !ready[c];
+      if (ready[c] && !saturated[c]) begin
+        fail($sformatf("stall count: core %0d has a ready head in cycle %0d while its port is not full", c, t));
+      end
+    end
+    for (int c = 0; c < 4; c++) begin
+      if (!grants[c]) begin
+        continue;
+      end
+      if (stall_queue[c].size() == 0) begin
+        fail($sformatf("stall count: core %0d: ready pulse for a grant in cycle %0d with no command queued", c, t));
+        continue;
+      end
+      if (stall_queue[c][0].op == OP_STORE) begin
+        store_row_due[c].push_back(t + STORE_ROW_DELAY);
+      end else begin
+        granted = 1;
+        case_grants++;
+        if (!ready[c]) begin
+          fail($sformatf("stall count: core %0d granted in cycle %0d, but its head is ready from %0d by the figures", c,
+                         t, ready_from[c]));
+        end else if (first_ready_grants && ready_from[c] != t) begin
+          fail($sformatf("core %0d: head on a resident tile ready from %0d, granted in %0d", c, ready_from[c], t));
+        end
+      end
+      advance_head(c, t);
+    end
+    if (ready == 4'b0 && waiting && !granted) begin
+      case_waiting++;
+    end
+    void'(stall_model.step(ready, granted));
+  endfunction
+
+  // Take grants from the ready pulses of full ports, two cycles after the grant
+  function automatic void monitor_grants();
+    logic [3:0] grants;
+    if (!stall_tracking) begin
+      return;
+    end
+    grants = '0;
+    for (int c = 0; c < 4; c++) begin
+      if (saturated[c] && cmd_ready[c] === 1'b1) begin
+        grants[c] = 1'b1;
+      end
+    end
+    count_stall_cycle(cycle - READY_DELAY, grants);
+
+    for (int c = 0; c < 4; c++) begin
+      // A pulse that finds no command waiting leaves the port short of full
+      if (saturated[c] && cmd_ready[c] === 1'b1 && last_accept[c] != cycle) begin
+        saturated[c] = 1'b0;
+        saturation_over[c] = 1'b1;
+        foreach (stall_queue[c][i]) begin
+          if (stall_queue[c][i].op != OP_STORE) begin
+            fail($sformatf("stall count: core %0d ran out of commands with a MAC or MUL still queued", c));
+            break;
+          end
+        end
+      end else if (stall_cores[c] && !saturated[c] && !saturation_over[c] && presenting[c] && cmd_ready[c] !== 1'b1
+                   && pending_loads[c].size() == 0 && port_commands[c] > 0) begin
+        saturated[c] = 1'b1;
+        $display("%0t: core %0d: port full, cmd_ready low in cycle %0d after %0d commands, the last accepted in %0d",
+                 $realtime, c, cycle, port_commands[c], last_accept[c]);
+      end
+    end
+
+    // Land the held beats once every port is full
+    if (hold_beats && (saturated & stall_cores) == stall_cores) begin
+      hold_beats = 0;
+      $display("%0t: ports %b full, held beats released", $realtime, stall_cores);
+    end
+  endfunction
+
   // Core domain step
   always @(negedge clk) begin
     if (bench_ready) begin
@@ -1035,6 +1252,7 @@
       rst_n = 1;
       core_in_reset = 0;
       core_release_cycle = cycle;
+      core_release_time = $realtime;
       for (int c = 0; c < 4; c++) begin
         ready_rise_cycle[c] = -1;
         first_accept_cycle[c] = -1;
@@ -1047,6 +1265,7 @@
     end
 
     drive_commands();
+    monitor_grants();
     drive_beats();
     drive_credits();
     if (errors >= MAX_ERRORS) begin
@@ -1055,6 +1274,15 @@
     -> step_done;
   endtask
 
+  // Return a register's value on a unit that has taken no commands since rst_n
+  function automatic logic [31:0] idle_value(int register, logic [3:0] ctrl);
+    case (register)
+      REG_CTRL:     return {28'b0, ctrl};
+      REG_REVISION: return REVISION;
+      default:      return 32'b0;
+    endcase
+  endfunction
+
   // Ring flits
   function automatic logic [41:0] make_flit(bit done, bit write, int node, int register, logic [31:0] data);
     return {done, write, 4'(node), 4'(register), data};
@@ -1087,6 +1315,11 @@
           fail($sformatf("STALLS read %0d after %0d cycles", value, cycle));
         end
       end
+      REG_REVISION: begin
+        if (value !== REVISION) begin
+          fail($sformatf("REVISION read %08h, expected %08h", value, REVISION));
+        end
+      end
       default: begin
         if (value !== 32'b0) begin
           fail($sformatf("unused register %0d read %08h", register, value));
@@ -1214,7 +1447,7 @@
         end
       end else begin
         // Expect zero status, because the second unit takes no commands
-        expected = (register == REG_CTRL) ? {28'b0, peer_ctrl_model} : 32'b0;
+        expected = idle_value(register, peer_ctrl_model);
         if (peer_ring_out_data[31:0] !== expected) begin
           fail($sformatf("second unit: register %0d read %08h, expected %08h", register, peer_ring_out_data[31:0],
                          expected));
@@ -1504,10 +1737,17 @@
     expect_status(REG_OUTER_PRODUCTS, 32'(ops_epoch), "OUTER_PRODUCTS");
     read_status(REG_SWAPS, swaps);
     read_status(REG_STALLS, stalls);
+    stalls_read = stalls;
     if (swaps < 32'(contexts)) begin
       fail($sformatf("SWAPS read %0d, but %0d contexts were updated since reset", swaps, contexts));
     end
     $display("%0t: %s: SWAPS %0d for %0d contexts, STALLS %0d", $realtime, phase, swaps, contexts, stalls);
+
+    // Bound STALLS by the cycles without a grant, since a cycle that counts has none
+    if (longint'(stalls) + ops_epoch > cycle - core_release_cycle) begin
+      fail($sformatf("%s: STALLS read %0d, but only %0d of the %0d cycles since rst_n had no grant", phase, stalls,
+                     cycle - core_release_cycle - ops_epoch, cycle - core_release_cycle));
+    end
   endtask
 
   // Start from reset in both domains
@@ -1570,6 +1810,243 @@
     end
   endfunction
 
+  // Start a stall case on an idle unit, with the beats of its first LOADs held until the ports are full
+  task automatic stall_case_begin(logic [3:0] cores, output logic [31:0] stalls_start);
+    wait_idle(2000, "before a stall case");
+    read_status(REG_STALLS, stalls_start);
+    clear_stall_count();
+    stall_model.reset();
+    case_grants = 0;
+    case_waiting = 0;
+    stall_cores = cores;
+    hold_beats = 1;
+    stall_tracking = 1;
+  endtask
+
+  task automatic stall_case_end(string name, logic [31:0] stalls_start);
+    logic [31:0] value;
+    int          waited;
+    for (waited = 0; hold_beats && waited < 400; waited++) begin
+      cycles(1);
+    end
+    if (hold_beats) begin
+      fail($sformatf("%s: ports %b never full", name, stall_cores & ~saturated));
+      hold_beats = 0;
+    end
+    wait_idle(4000, name);
+    stall_tracking = 0;
+    stall_cores = '0;
+    first_ready_grants = 0;
+    read_status(REG_STALLS, value);
+    $display("%0t: %s: STALLS grew by %0d, the model counts %0d, over %0d grants and %0d cycles in which heads only waited for beats",
+             $realtime, name, value - stalls_start, stall_model.count, case_grants, case_waiting);
+    if (value - stalls_start !== stall_model.count) begin
+      fail($sformatf("%s: STALLS grew by %0d, the model counts %0d", name, value - stalls_start, stall_model.count));
+    end
+  endtask
+
+  // Open a core's part of a stall case with a LOAD whose beat is held
+  function automatic void push_case_load(int core, int slot);
+    command_t command;
+    command = make_command(OP_LOAD, 0, slot);
+    command.beat_delay = 1;
+    command.held = 1;
+    push(core, command);
+  endfunction
+
+  // Close it with enough STOREs to keep the port full past the last MAC
+  function automatic void push_case_stores(int core, logic [3:0] tiles);
+    int tile;
+    tile = 0;
+    for (int k = 0; k < PORT_DEPTH; k++) begin
+      while (!tiles[tile]) begin
+        tile = (tile + 1) % 4;
+      end
+      push_store(core, tile);
+      tile = (tile + 1) % 4;
+    end
+  endfunction
+
+  function automatic void push_macs(int core, int tile, int slot, int count);
+    for (int k = 0; k < count; k++) begin
+      push_op(core, OP_MAC, tile, slot);
+    end
+  endfunction
+
+
+  // Check a STALLS read that must still show the count from before rst_n
+  function automatic void check_old_stalls(string name, logic [31:0] value, logic [31:0] low, logic [31:0] high);
+    if (value < low || value > high) begin
+      fail($sformatf("%s: STALLS read %0d, expected the old count, %0d to %0d", name, value, low, high));
+    end else begin
+      $display("%0t: %s: STALLS %0d, the old count is %0d to %0d", $realtime, name, value, low, high);
+    end
+  endfunction
+
+  function automatic void check_revision(string name, logic [31:0] value);
+    if (value !== REVISION) begin
+      fail($sformatf("%s: REVISION read %08h, expected %08h", name, value, REVISION));
+    end else begin
+      $display("%0t: %s: REVISION %08h", $realtime, name, value);
+    end
+  endfunction
+
+  // Send a command only once every earlier beat of its core has landed
+  function automatic void push_landed(int core, op_t op, int tile, int slot);
+    command_t command;
+    command = make_command(op, tile, slot);
+    command.wait_landed = 1;
+    push(core, command);
+  endfunction
+
+  // Keep every core busy on all its tiles, core 3 with slow beats at its queue head
+  function automatic void push_contention(int pairs);
+    int slot;
+    int tile;
+    for (int c = 0; c < 4; c++) begin
+      for (int k = 0; k < pairs; k++) begin
+        slot = next_slot[c];
+        next_slot[c] = (slot + 1) % 8;
+        tile = random_range(0, 3);
+        if (c < 3) begin
+          push_load(c, slot, random_range(1, 6));
+          push_landed(c, OP_MAC, tile, slot);
+          push_op(c, OP_MAC, tile, slot);
+        end else begin
+          push_load(c, slot, random_range(20, 40));
+          push_op(c, OP_MAC, tile, slot);
+        end
+        if (k % 4 == 3) begin
+          push_store(c, tile);
+        end
+      end
+    end
+  endfunction
+
+  // Reset the ring node and read two registers with the first two flits that it carries out
+  task automatic ring_reset_reads(int first_register, int second_register, output logic [31:0] first_value,
+                                  output logic [31:0] second_value);
+    logic [41:0] flits [4];
+    int          ids [4];
+    logic [41:0] answer;
+    bit          dropped;
+    ring_reset_request = 1;
+    @(ring_step_done);
+    ring_cycles(2);
+    for (int k = 0; k < 4; k++) begin
+      flits[k] = make_flit(0, 0, ring_node_id, k < 3 ? first_register : second_register, random32());
+      ids[k] = ring_post(flits[k]);
+    end
+    ring_release_request = 1;
+    @(ring_step_done);
+
+    // Expect the flits of the first two edges dropped and the next two carried out
+    first_value = 'x;
+    second_value = 'x;
+    for (int k = 0; k < 4; k++) begin
+      ring_collect(ids[k], flits[k], answer, dropped);
+      if (k < 2 && !dropped) begin
+        fail($sformatf("flit sampled at edge %0d after ring_rst_n rose was carried out as %011h", k + 1, answer));
+      end else if (k >= 2 && (dropped || answer[41:32] !== {1'b1, flits[k][40:32]})) begin
+        fail($sformatf("flit %011h sampled at edge %0d after ring_rst_n rose left as %011h", flits[k], k + 1, answer));
+      end else if (k == 2) begin
+        first_value = answer[31:0];
+      end else if (k == 3) begin
+        second_value = answer[31:0];
+      end
+    end
+  endtask
+
+  // Hold rst_n alone for 40 cycles with reads of REVISION and STALLS, release it
+  // in the ring cycle that samples the first of two reads, then wait for STALLS
+  // to read the cleared count
+  task automatic core_reset_reads(int first_register, int second_register);
+    logic [31:0] value;
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] answers [2];
+    logic [41:0] flits [2];
+    int          ids [2];
+    logic [41:0] answer;
+    bit          dropped;
+    longint      read_cycle;
+    longint      reset_cycle;
+    realtime     sample_time;
+
+    // Bound the old count by a read before rst_n falls and the cycles since
+    // the core domain held that value
+    ring_read(REG_STALLS, low);
+    read_cycle = cycle - 10 * 5;
+    ring_cycles(12);
+    reset_cycle = cycle + 1;
+    core_reset_request = 1;
+    @(step_done);
+    high = low + 32'(reset_cycle - read_cycle);
+    $display("%0t: rst_n asserted, STALLS read %0d shortly before", $realtime, low);
+    if (low == 32'd0) begin
+      fail("no stall cycles before rst_n, so the old count cannot be told from the cleared one");
+    end
+    ring_read(REG_REVISION, value);
+    check_revision("rst_n asserted", value);
+    ring_read(REG_STALLS, value);
+    check_old_stalls("rst_n asserted", value, low, high);
+    while (cycle < reset_cycle + 40) begin
+      cycles(1);
+    end
+
+    // Release rst_n between the ring edge before the first read and the edge that samples it
+    @(ring_step_done);
+    for (int k = 0; k < 2; k++) begin
+      flits[k] = make_flit(0, 0, ring_node_id, k == 0 ? first_register : second_register, random32());
+      ids[k] = ring_post(flits[k]);
+    end
+    @(ring_step_done);
+    sample_time = $realtime + ring_period_ns / 2.0;
+    core_release_request = 1;
+    @(step_done);
+    if (core_release_time >= sample_time || core_release_time <= sample_time - ring_period_ns) begin
+      fail($sformatf("rst_n rose at %0t, not in the ring cycle that ends at %0t", core_release_time, sample_time));
+    end else begin
+      $display("%0t: rst_n rose %0.1f ns before the ring edge that samples the first read", $realtime,
+               sample_time - core_release_time);
+    end
+    for (int k = 0; k < 2; k++) begin
+      ring_collect(ids[k], flits[k], answer, dropped);
+      answers[k] = answer[31:0];
+      if (dropped || answer[41:32] !== {1'b1, flits[k][40:32]}) begin
+        fail($sformatf("flit %011h after rst_n rose left as %011h", flits[k], answer));
+      end
+    end
+    for (int k = 0; k < 2; k++) begin
+      if ((k == 0 ? first_register : second_register) == REG_REVISION) begin
+        check_revision(k == 0 ? "first ring cycle after rst_n" : "second ring cycle after rst_n", answers[k]);
+      end else begin
+        check_old_stalls(k == 0 ? "first ring cycle after rst_n" : "second ring cycle after rst_n", answers[k], low,
+                         high);
+      end
+    end
+
+    // Expect the old count until the cleared one arrives, and never after it
+    do begin
+      ring_read(REG_STALLS, value);
+      if (value !== 32'd0) begin
+        check_old_stalls("after rst_n", value, low, high);
+      end
+    end while (value !== 32'd0 && cycle < core_release_cycle + 100 && !finished);
+    if (value !== 32'd0) begin
+      fail($sformatf("STALLS still read %0d 100 cycles after rst_n rose, expected the cleared count", value));
+    end else begin
+      $display("%0t: STALLS read the cleared count by %0d cycles after rst_n rose", $realtime,
+               cycle - core_release_cycle);
+    end
+    for (int k = 0; k < 4; k++) begin
+      ring_read(REG_STALLS, value);
+      if (value !== 32'd0) begin
+        fail($sformatf("STALLS read %0d after the cleared count", value));
+      end
+    end
+  endtask
+
   // Tests
   task automatic test_workload();
     int   pairs;
@@ -1599,6 +2076,7 @@
       fail($sformatf("two streaming cores reached %0.2f MACs per cycle, expected 64", macs_per_cycle));
     end
     check_counters("workload");
+    $display("FIGURE workload_stalls %0d", stalls_read);
   endtask
 
   task automatic test_fast_l2();
@@ -1883,6 +2361,16 @@
       check_counters($sformatf("reset %0d", round));
     end
     ring_background = 0;
+
+    // Reset the core domain alone in mid-traffic, reading REVISION and STALLS across it
+    for (int round = 0; round < 2; round++) begin
+      push_contention(16);
+      cycles(random_range(200, 300));
+      $display("%0t: rst_n alone with reads of REVISION and STALLS", $realtime);
+      core_reset_reads(round == 0 ? REG_REVISION : REG_STALLS, round == 0 ? REG_STALLS : REG_REVISION);
+      wait_ports_open(4'hf);
+      check_counters($sformatf("rst_n alone %0d", round));
+    end
     check_reset_credits();
   endtask
 
@@ -1971,18 +2459,30 @@
     wait_ports_open(4'hf);
     ring_background = 0;
     check_counters("ring resets");
+
+    // Read REVISION and STALLS in the first ring cycles after ring_rst_n alone
+    ring_reset_status(1);
+    ring_reset_status(0);
   endtask
 
   task automatic test_ring();
     logic [31:0] value;
     logic [31:0] stalls_start;
-    command_t    command;
+    logic [31:0] held [16];
+    logic [31:0] written [4];
+    logic [31:0] second;
+    logic [41:0] flit;
+    logic [41:0] answer;
+    logic [41:0] flits [2];
+    int          ids [2];
+    int          offset;
+    bit          dropped;
 
     // Read every register after reset
     for (int r = 0; r < 16; r++) begin
       ring_read(r, value);
-      if (r == REG_CTRL ? value !== 32'hf : value !== 32'h0) begin
-        fail($sformatf("register %0d reads %08h after reset", r, value));
+      if (value !== idle_value(r, 4'hf)) begin
+        fail($sformatf("register %0d reads %08h after reset, expected %08h", r, value, idle_value(r, 4'hf)));
       end
     end
 
@@ -1992,8 +2492,9 @@
     end
     for (int r = 1; r < 16; r++) begin
       ring_read(r, value);
-      if (value !== 32'h0) begin
-        fail($sformatf("read-only register %0d reads %08h after a write", r, value));
+      if (value !== idle_value(r, 4'h0)) begin
+        fail($sformatf("read-only register %0d reads %08h after a write, expected %08h", r, value,
+                       idle_value(r, 4'h0)));
       end
     end
     ring_write(REG_CTRL, 32'hffff_fff5);
@@ -2021,17 +2522,68 @@
       wait_idle(1000, "core enabled again");
     end
 
-    // Count stall cycles of a MAC whose beat waits 60 cycles
-    wait_idle(200, "before the stall count");
+    // Let a MAC on a resident tile wait 60 cycles for its beat, which adds no stall cycle
+    push_load(1, 4, 1);
+    push_op(1, OP_MAC, 3, 4);
+    wait_idle(400, "before the stall count");
     read_status(REG_STALLS, stalls_start);
     push_load(1, 4, 60);
     push_op(1, OP_MAC, 3, 4);
     wait_idle(400, "stall count");
     read_status(REG_STALLS, value);
     $display("%0t: a MAC waiting 60 cycles for its beat added %0d stall cycles", $realtime, value - stalls_start);
-    if (value - stalls_start < 55 || value - stalls_start > 95) begin
-      fail($sformatf("STALLS grew by %0d for a MAC that waited about 60 cycles", value - stalls_start));
+    if (value !== stalls_start) begin
+      fail($sformatf("STALLS grew by %0d for a MAC on a resident tile that only waited for its beat",
+                     value - stalls_start));
+    end
+
+    // Write REVISION and registers 6 to 15, then expect every register unchanged
+    ring_cycles(12);
+    for (int r = 0; r < 16; r++) begin
+      ring_read(r, held[r]);
+    end
+    written = '{32'h0, 32'hffff_ffff, ~REVISION, random32()};
+    foreach (written[i]) begin
+      ring_write(REG_REVISION, written[i]);
+      ring_read(REG_REVISION, value);
+      check_revision($sformatf("after a write of %08h", written[i]), value);
+    end
+    for (int r = 6; r < 16; r++) begin
+      ring_write(r, random32() | 32'h1);
     end
+    for (int r = 0; r < 16; r++) begin
+      ring_read(r, value);
+      if (value !== held[r]) begin
+        fail($sformatf("register %0d reads %08h after writes of REVISION and registers 6 to 15, %08h before", r, value,
+                       held[r]));
+      end
+    end
+    $display("%0t: writes of REVISION and registers 6 to 15 changed no register", $realtime);
+
+    // Write REVISION and read it in the next ring cycle
+    flits[0] = make_flit(0, 1, ring_node_id, REG_REVISION, 32'h0);
+    flits[1] = make_flit(0, 0, ring_node_id, REG_REVISION, random32());
+    for (int k = 0; k < 2; k++) begin
+      ids[k] = ring_post(flits[k]);
+    end
+    for (int k = 0; k < 2; k++) begin
+      ring_collect(ids[k], flits[k], answer, dropped);
+    end
+    check_revision("a ring cycle after a write", answer[31:0]);
+
+    // Read REVISION in the first ring cycle after ring_rst_n, on the same straps and on new ones
+    ring_reset_reads(REG_REVISION, REG_CTRL, value, second);
+    check_revision("first ring cycle after ring_rst_n", value);
+    flit = make_flit(0, 0, ring_node_id ^ 4'ha, REG_REVISION, random32());
+    ring_reset_to(ring_node_id ^ 4'ha, flit, answer, offset);
+    if (offset != 2 || answer !== {1'b1, flit[40:32], REVISION}) begin
+      fail($sformatf("node %0d: REVISION read %011h left as %011h %0d ring cycles after the release", flit[39:36], flit,
+                     answer, offset));
+    end else begin
+      $display("%0t: node %0d: REVISION %08h in the first ring cycle after the release", $realtime, flit[39:36],
+               answer[31:0]);
+    end
+    wait_ports_open(4'hf);
 
     // Send beats with no reservation and a credit above 16
     for (int c = 0; c < 4; c++) begin
@@ -2147,6 +2699,107 @@
     check_counters("order");
   endtask
 
+  task automatic test_stalls();
+    logic [31:0] start;
+
+    // Stream MACs on a resident tile, each granted in its first ready cycle
+    push_load(1, 4, 1);
+    push_op(1, OP_MUL, 3, 4);
+    stall_case_begin(4'b0010, start);
+    first_ready_grants = 1;
+    push_case_load(1, 5);
+    push_macs(1, 3, 5, 24);
+    push_case_stores(1, 4'b1000);
+    stall_case_end("MACs on a resident tile", start);
+
+    // Swap in a tile that is not resident, then the one it evicted
+    push_load(0, 0, 1);
+    push_op(0, OP_MUL, 0, 0);
+    push_op(0, OP_MUL, 1, 0);
+    stall_case_begin(4'b0001, start);
+    push_case_load(0, 1);
+    push_macs(0, 0, 1, 6);
+    push_macs(0, 2, 1, 6);
+    push_macs(0, 1, 1, 6);
+    push_op(0, OP_MUL, 3, 1);
+    push_macs(0, 0, 1, 6);
+    push_case_stores(0, 4'b1111);
+    stall_case_end("swaps of tiles that are not resident", start);
+
+    // Queue MACs right behind STOREs of their own tile, so the drain holds the bank
+    for (int round = 0; round < 2; round++) begin
+      credit_delay = (round == 0) ? 6 : 24;
+      push_load(2, 0, 1);
+      push_op(2, OP_MUL, 1, 0);
+      stall_case_begin(4'b0100, start);
+      push_case_load(2, 1);
+      for (int k = 0; k < 4; k++) begin
+        push_macs(2, 1, 1, 3);
+        push_store(2, 1);
+      end
+      push_macs(2, 1, 1, 3);
+      push_case_stores(2, 4'b0010);
+      stall_case_end($sformatf("MACs behind STOREs of their own tile, credits back after %0d cycles", credit_delay),
+                     start);
+    end
+    credit_delay = 6;
+
+    // Let more cores than banks stream into tiles of their own
+    for (int cores = 3; cores <= 4; cores++) begin
+      stall_case_begin(4'((1 << cores) - 1), start);
+      for (int c = 0; c < cores; c++) begin
+        push_case_load(c, 2);
+        push_macs(c, c % 2, 2, 8);
+        push_op(c, OP_MUL, 2 + c % 2, 2);
+        push_macs(c, 2 + c % 2, 2, 8);
+        push_store(c, c % 2);
+        push_macs(c, c % 2, 2, 4);
+        push_case_stores(c, 4'b1111);
+      end
+      stall_case_end($sformatf("%0d cores on two banks", cores), start);
+    end
+    check_counters("stall cases");
+  endtask
+
+  // Reset the ring node alone in mid-traffic and read REVISION and STALLS in the first ring cycles
+  task automatic ring_reset_status(bit revision_first);
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] stalls;
+
+    push_contention(16);
+    cycles(random_range(200, 300));
+    ring_read(REG_STALLS, low);
+    ring_cycles(12);
+    $display("%0t: ring_rst_n alone, STALLS read %0d shortly before", $realtime, low);
+    if (revision_first) begin
+      ring_reset_reads(REG_REVISION, REG_STALLS, first, second);
+      check_revision("first ring cycle after ring_rst_n", first);
+      stalls = second;
+    end else begin
+      ring_reset_reads(REG_STALLS, REG_REVISION, first, second);
+      check_revision("second ring cycle after ring_rst_n", second);
+      stalls = first;
+    end
+
+    // Expect a count between the reads before and after, never the cleared one
+    ring_cycles(12);
+    ring_read(REG_STALLS, high);
+    if (low == 32'd0) begin
+      fail("no stall cycles before ring_rst_n, so a cleared count cannot be told apart");
+    end
+    if (stalls < low || stalls > high) begin
+      fail($sformatf("STALLS read %0d %s after ring_rst_n, outside %0d to %0d read around it", stalls,
+                     revision_first ? "in the second ring cycle" : "in the first ring cycle", low, high));
+    end else begin
+      $display("%0t: STALLS %0d after ring_rst_n, within %0d to %0d read around it", $realtime, stalls, low, high);
+    end
+    wait_idle(8000, "traffic across ring_rst_n");
+    check_counters("ring_rst_n alone");
+  endtask
+
   task automatic test_ring_node();
     logic [3:0]  node;
     logic [3:0]  previous;
@@ -2186,7 +2839,7 @@
       // Read every register
       for (int r = 0; r < 16; r++) begin
         ring_read(r, value);
-        expected = (r == REG_CTRL) ? {28'b0, ctrl} : 32'b0;
+        expected = idle_value(r, ctrl);
         if (value !== expected) begin
           fail($sformatf("node %0d: register %0d reads %08h, expected %08h", node, r, value, expected));
         end
@@ -2296,7 +2949,7 @@
       for (int unit = 0; unit < 2; unit++) begin
         for (int r = 0; r < 16; r++) begin
           node_read(unit == 0 ? first : second, r, value);
-          expected = (r == REG_CTRL) ? 32'hf : 32'b0;
+          expected = idle_value(r, 4'hf);
           if (value !== expected) begin
             fail($sformatf("node %0d: register %0d reads %08h, expected %08h", unit == 0 ? first : second, r, value,
                            expected));
@@ -2404,6 +3057,7 @@
       "ring":         test_ring();
       "order":        test_order();
       "ring_node":    test_ring_node();
+      "stalls":       test_stalls();
 `ifdef RING_CHAIN
       "ring_chain":   test_ring_chain();
 `else
