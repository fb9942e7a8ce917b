diff -ruN a/tb/tb_mxu.sv b/tb/tb_mxu.sv
--- a/tb/tb_mxu.sv
+++ b/tb/tb_mxu.sv
@@ -12,8 +12,15 @@
   localparam int REG_OUTER_PRODUCTS = 2;
   localparam int REG_SWAPS = 3;
   localparam int REG_STALLS = 4;
+  localparam int REG_REVISION = 5;
   localparam int MAX_ERRORS = 20;
 
+  // Cycle figures of the stall count
+  localparam int HEAD_DELAY = 3;
+  localparam int LANDING_DELAY = 2;
+  localparam int OP_VALID_DELAY = 2;
+  localparam int STORE_ROW_DELAY = 5;
+
   typedef struct {
     op_t          op;
     int           tile;
@@ -63,6 +70,18 @@
     realtime    held_until;
   } ctrl_history_t;
 
+  typedef struct {
+    op_t          op;
+    logic [127:0] operand;
+    int           load;
+    longint       accepted;
+  } queued_t;
+
+  typedef struct {
+    bit           mul;
+    logic [127:0] operand;
+  } grant_t;
+
   // Clocks, resets and pins
   real         clk_period_ns;
   real         ring_period_ns;
@@ -370,6 +389,29 @@
   longint          ring_flits_checked;
   longint          ring_flits_dropped;
 
+  // Stall count
+  mxu_stall_counter stall_model;
+  queued_t         stall_queue [4][$];
+  longint          head_since [4];
+  longint          last_grant [4];
+  int              loads_accepted [4];
+  int              slot_load [4][8];
+  longint          landing [4][$];
+  grant_t          grant_log [longint];
+  int              store_grant_log [longint];
+  logic [31:0]     stall_history [longint];
+  longint          stall_next;
+  longint          waiting_cycles;
+  int              stall_misses;
+  int              ambiguous_grants;
+  bit              stall_exact;
+  longint          ring_result_cycle [int];
+  logic [31:0]     stalls_read;
+  logic [31:0]     case_stalls;
+  logic [31:0]     case_model;
+  longint          case_waiting;
+  realtime         core_release_time;
+
   // Ring chain through the second unit
   bit              ring_chained;
   bit              chain_sent_valid;
@@ -454,11 +496,17 @@
     error_expected = '0;
     epoch_start_cycle = cycle;
     model.reset();
+    clear_stall_count();
   endfunction
 
   // Set every variable, because gate runs start from random values
   function automatic void init_bench();
     model = new();
+    stall_model = new();
+    stall_history.delete();
+    stall_misses = 0;
+    ambiguous_grants = 0;
+    stall_exact = 0;
     random_state = 64'h9e37_79b9_7f4a_7c15;
     errors = 0;
     finished = 0;
@@ -651,8 +699,11 @@
         load.accepted = cycle;
         load.probe = command.probe;
         pending_loads[core].push_back(load);
+        slot_load[core][command.slot] = loads_accepted[core];
+        loads_accepted[core]++;
       end
       OP_MAC, OP_MUL: begin
+        queue_for_grant(core, command);
         ops_epoch++;
         if (ops_epoch > ops_max) begin
           ops_max = ops_epoch;
@@ -670,6 +721,7 @@
         last_op_cycle[core] = cycle;
       end
       OP_STORE: begin
+        queue_for_grant(core, command);
         store.tile = command.tile;
         store.addr = command.addr;
         for (int i = 0; i < 8; i++) begin
@@ -785,6 +837,7 @@
       l2_ld_core = 2'(chosen);
       l2_ld_data = beat.data;
       beat_log[chosen].push_back(cycle);
+      landing[chosen].push_back(cycle + LANDING_DELAY);
       if (cycle > beat.due) begin
         late_beats++;
       end
@@ -841,6 +894,7 @@
       active_core = c;
       active_row = 0;
       first_row_log[c].push_back(cycle);
+      store_grant_log[cycle - STORE_ROW_DELAY] = c;
       if (store.probe && cycle > store.accepted + 8) begin
         fail($sformatf("core %0d: idle STORE accepted in %0d sent its first row in %0d, bound a+8", c, store.accepted, cycle));
       end
@@ -1005,6 +1059,190 @@
     end
   endfunction
 
+  // Follow each core's queue head for the stall count, from the ports, the
+  // slice ports and the cycle figures of the interface
+  function automatic void clear_stall_count();
+    for (int c = 0; c < 4; c++) begin
+      stall_queue[c].delete();
+      landing[c].delete();
+      head_since[c] = 0;
+      last_grant[c] = -1;
+      loads_accepted[c] = 0;
+      for (int s = 0; s < 8; s++) begin
+        slot_load[c][s] = -1;
+      end
+    end
+    grant_log.delete();
+    store_grant_log.delete();
+    stall_model.reset();
+    stall_next = cycle + 1;
+    waiting_cycles = 0;
+  endfunction
+
+  function automatic void queue_for_grant(int core, command_t command);
+    queued_t entry;
+    entry.op = command.op;
+    entry.operand = model.slot_value[core][command.slot];
+    entry.load = (command.op == OP_STORE) ? -1 : slot_load[core][command.slot];
+    entry.accepted = cycle;
+    if (stall_queue[core].size() == 0) begin
+      head_since[core] = cycle + HEAD_DELAY;
+      if (last_grant[core] + 1 > head_since[core]) begin
+        head_since[core] = last_grant[core] + 1;
+      end
+    end
+    stall_queue[core].push_back(entry);
+  endfunction
+
+  // Return the cycle from which a core's head can be granted, or -1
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
+  function automatic bit head_matches(int core, grant_t grant);
+    queued_t head;
+    if (stall_queue[core].size() == 0 || stall_queue[core][0].op == OP_STORE) begin
+      return 0;
+    end
+    head = stall_queue[core][0];
+    return grant.mul == (head.op == OP_MUL) && grant.operand === head.operand;
+  endfunction
+
+  function automatic void advance_head(int core, longint t);
+    void'(stall_queue[core].pop_front());
+    last_grant[core] = t;
+    if (stall_queue[core].size() > 0) begin
+      head_since[core] = stall_queue[core][0].accepted + HEAD_DELAY;
+      if (t + 1 > head_since[core]) begin
+        head_since[core] = t + 1;
+      end
+    end
+  endfunction
+
+  // Fail only in tests whose grants can all be traced to one core
+  function automatic void stall_miss(string message);
+    stall_misses++;
+    if (stall_exact) begin
+      fail($sformatf("stall count: %s", message));
+    end
+  endfunction
+
+  // Count cycle t, whose grants are all known by cycle t + 5
+  function automatic void count_stall_cycle(longint t);
+    logic [3:0] ready;
+    bit         waiting;
+    bit         granted;
+    grant_t     grant;
+    int         winner;
+    int         core;
+    longint     ready_from;
+    waiting = 0;
+    for (int c = 0; c < 4; c++) begin
+      ready_from = head_ready_from(c);
+      ready[c] = ready_from >= 0 && ready_from <= t;
+      waiting |= stall_queue[c].size() > 0 && stall_queue[c][0].op != OP_STORE && head_since[c] <= t && !ready[c];
+    end
+    granted = grant_log.exists(t);
+    stall_history[t] = stall_model.step(ready, granted);
+    if (ready == 4'b0 && waiting && !granted) begin
+      waiting_cycles++;
+    end
+
+    // Match the operands at the slices to a ready head
+    if (granted) begin
+      grant = grant_log[t];
+      grant_log.delete(t);
+      winner = -1;
+      for (int c = 0; c < 4; c++) begin
+        if (ready[c] && head_matches(c, grant)) begin
+          if (winner < 0) begin
+            winner = c;
+          end else begin
+            ambiguous_grants++;
+          end
+        end
+      end
+      if (winner < 0) begin
+        for (int c = 0; c < 4 && winner < 0; c++) begin
+          if (head_matches(c, grant)) begin
+            winner = c;
+          end
+        end
+        if (winner < 0) begin
+          stall_miss($sformatf("grant in cycle %0d matches no MAC or MUL at a queue head", t));
+        end else begin
+          stall_miss($sformatf("core %0d granted in cycle %0d, but its head is ready from %0d by the figures", winner,
+                               t, head_ready_from(winner)));
+        end
+      end
+      if (winner >= 0) begin
+        advance_head(winner, t);
+      end
+    end
+
+    // Take STORE grants from their first rows
+    if (store_grant_log.exists(t)) begin
+      core = store_grant_log[t];
+      store_grant_log.delete(t);
+      if (stall_queue[core].size() == 0 || stall_queue[core][0].op != OP_STORE) begin
+        stall_miss($sformatf("core %0d: STORE granted in cycle %0d with no STORE at the queue head", core, t));
+      end else begin
+        if (head_since[core] > t) begin
+          stall_miss($sformatf("core %0d: STORE granted in cycle %0d, at the queue head from %0d by the figures", core,
+                               t, head_since[core]));
+        end
+        advance_head(core, t);
+      end
+    end
+  endfunction
+
+  // Take MAC and MUL grants from op_valid at the slices
+  function automatic void monitor_stalls();
+    logic [3:0] valid;
+    grant_t     grant;
+    if (rst_n && cycle > core_reset_cycle + 6) begin
+      valid = {dut.u_slice3.op_valid === 1'b1, dut.u_slice2.op_valid === 1'b1, dut.u_slice1.op_valid === 1'b1,
+               dut.u_slice0.op_valid === 1'b1};
+      if (valid != 4'b0) begin
+        if (valid != 4'hf) begin
+          fail($sformatf("op_valid at slices %b, expected at every slice", valid));
+        end
+        grant.mul = dut.u_slice0.op_mul === 1'b1;
+        grant.operand = {dut.u_slice0.op_b, dut.u_slice3.op_a, dut.u_slice2.op_a, dut.u_slice1.op_a, dut.u_slice0.op_a};
+        grant_log[cycle - OP_VALID_DELAY] = grant;
+      end
+    end
+    while (stall_next <= cycle - STORE_ROW_DELAY) begin
+      count_stall_cycle(stall_next);
+      stall_next++;
+    end
+  endfunction
+
+  // Return the model's count in cycle t, or the latest before it
+  function automatic logic [31:0] stall_count_at(longint t);
+    longint key;
+    key = t;
+    if (stall_history.exists(key) || stall_history.prev(key)) begin
+      return stall_history[key];
+    end
+    return 32'd0;
+  endfunction
+
   // Core domain step
   always @(negedge clk) begin
     if (bench_ready) begin
@@ -1022,6 +1260,7 @@
     monitor_rows(quiet);
     monitor_load_pulses(quiet);
     monitor_progress();
+    monitor_stalls();
 
     if (core_reset_request) begin
       core_reset_request = 0;
@@ -1035,6 +1274,7 @@
       rst_n = 1;
       core_in_reset = 0;
       core_release_cycle = cycle;
+      core_release_time = $realtime;
       for (int c = 0; c < 4; c++) begin
         ready_rise_cycle[c] = -1;
         first_accept_cycle[c] = -1;
@@ -1055,6 +1295,15 @@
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
@@ -1087,6 +1336,11 @@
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
@@ -1156,6 +1410,7 @@
     end
     if (ring_sent_id >= 0 && !ring_chained) begin
       ring_result[ring_sent_id] = ring_out_data;
+      ring_result_cycle[ring_sent_id] = cycle;
     end
   endfunction
 
@@ -1214,7 +1469,7 @@
         end
       end else begin
         // Expect zero status, because the second unit takes no commands
-        expected = (register == REG_CTRL) ? {28'b0, peer_ctrl_model} : 32'b0;
+        expected = idle_value(register, peer_ctrl_model);
         if (peer_ring_out_data[31:0] !== expected) begin
           fail($sformatf("second unit: register %0d read %08h, expected %08h", register, peer_ring_out_data[31:0],
                          expected));
@@ -1504,10 +1759,19 @@
     expect_status(REG_OUTER_PRODUCTS, 32'(ops_epoch), "OUTER_PRODUCTS");
     read_status(REG_SWAPS, swaps);
     read_status(REG_STALLS, stalls);
+    stalls_read = stalls;
     if (swaps < 32'(contexts)) begin
       fail($sformatf("SWAPS read %0d, but %0d contexts were updated since reset", swaps, contexts));
     end
-    $display("%0t: %s: SWAPS %0d for %0d contexts, STALLS %0d", $realtime, phase, swaps, contexts, stalls);
+    $display("%0t: %s: SWAPS %0d for %0d contexts, STALLS %0d, model %0d", $realtime, phase, swaps, contexts, stalls,
+             stall_model.count);
+    if (stall_misses > 0 || ambiguous_grants > 0) begin
+      $display("%0t: %s: model not exact, %0d grants matched no ready head and %0d matched more than one", $realtime,
+               phase, stall_misses, ambiguous_grants);
+    end
+    if (stall_exact && stalls !== stall_model.count) begin
+      fail($sformatf("%s: STALLS read %0d, the model counts %0d", phase, stalls, stall_model.count));
+    end
   endtask
 
   // Start from reset in both domains
@@ -1570,10 +1834,225 @@
     end
   endfunction
 
+  // Compare the growth of STALLS over one case with the model's count
+  task automatic stall_case_begin();
+    wait_idle(2000, "before a stall case");
+    read_status(REG_STALLS, case_stalls);
+    case_model = stall_model.count;
+    case_waiting = waiting_cycles;
+  endtask
+
+  task automatic stall_case_end(string name);
+    logic [31:0] value;
+    wait_idle(2000, name);
+    read_status(REG_STALLS, value);
+    $display("%0t: %s: STALLS grew by %0d, the model by %0d, after %0d cycles in which heads only waited for beats",
+             $realtime, name, value - case_stalls, stall_model.count - case_model, waiting_cycles - case_waiting);
+    if (value - case_stalls !== stall_model.count - case_model) begin
+      fail($sformatf("%s: STALLS grew by %0d, the model counts %0d", name, value - case_stalls,
+                     stall_model.count - case_model));
+    end
+  endtask
+
+  // Check a STALLS read against the model's counts over a range of cycles
+  function automatic void check_stalls_range(string name, logic [31:0] value, longint first, longint last);
+    logic [31:0] low;
+    logic [31:0] high;
+    low = stall_count_at(first);
+    high = stall_count_at(last);
+    if (value < low || value > high) begin
+      fail($sformatf("%s: STALLS read %0d, the model counts %0d to %0d in cycles %0d to %0d", name, value, low, high,
+                     first, last));
+    end else begin
+      $display("%0t: %s: STALLS %0d, the model counts %0d to %0d in cycles %0d to %0d", $realtime, name, value, low,
+               high, first, last);
+    end
+  endfunction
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
+                                  output logic [31:0] second_value, output longint first_cycle,
+                                  output longint second_cycle);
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
+    first_cycle = cycle;
+    second_cycle = cycle;
+    for (int k = 0; k < 4; k++) begin
+      ring_collect(ids[k], flits[k], answer, dropped);
+      if (k < 2 && !dropped) begin
+        fail($sformatf("flit sampled at edge %0d after ring_rst_n rose was carried out as %011h", k + 1, answer));
+      end else if (k >= 2 && (dropped || answer[41:32] !== {1'b1, flits[k][40:32]})) begin
+        fail($sformatf("flit %011h sampled at edge %0d after ring_rst_n rose left as %011h", flits[k], k + 1, answer));
+      end else if (k == 2) begin
+        first_value = answer[31:0];
+        first_cycle = ring_result_cycle[ids[k]];
+      end else if (k == 3) begin
+        second_value = answer[31:0];
+        second_cycle = ring_result_cycle[ids[k]];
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
+    longint      reset_cycle;
+    realtime     sample_time;
+
+    // Bound the old value by the model's counts in the last 10 ring cycles
+    // before rst_n falls. The model has not yet counted the last four cycles,
+    // so allow one stall cycle for each.
+    reset_cycle = cycle + 1;
+    core_reset_request = 1;
+    @(step_done);
+    low = stall_count_at(reset_cycle - 60);
+    high = stall_count_at(reset_cycle - 5) + 4;
+    $display("%0t: rst_n asserted with the model at %0d stall cycles", $realtime, stall_count_at(reset_cycle - 5));
+    if (low == 32'd0) begin
+      fail("no stall cycles before rst_n, so the old count cannot be told from the cleared one");
+    end
+    ring_read(REG_REVISION, value);
+    check_revision("rst_n asserted", value);
+    ring_read(REG_STALLS, value);
+    check_old_stalls("rst_n asserted", value, low, high);
+    if (value >= low && value <= high) begin
+      low = value;
+    end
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
+    // Expect the old value until the cleared count arrives, and never after it
+    do begin
+      ring_read(REG_STALLS, value);
+      if (value !== stall_model.count) begin
+        check_old_stalls("after rst_n", value, low, high);
+      end
+    end while (value !== stall_model.count && cycle < core_release_cycle + 100 && !finished);
+    if (value !== stall_model.count) begin
+      fail($sformatf("STALLS still read %0d 100 cycles after rst_n rose, expected %0d", value, stall_model.count));
+    end else begin
+      $display("%0t: STALLS read the cleared %0d by %0d cycles after rst_n rose", $realtime, value,
+               cycle - core_release_cycle);
+    end
+    for (int k = 0; k < 4; k++) begin
+      ring_read(REG_STALLS, value);
+      if (value !== stall_model.count) begin
+        fail($sformatf("STALLS read %0d after the cleared count, expected %0d", value, stall_model.count));
+      end
+    end
+  endtask
+
   // Tests
   task automatic test_workload();
     int   pairs;
     real  macs_per_cycle;
+    stall_exact = 1;
     pairs = 1700;
     beat_early = 1;
     for (int c = 0; c < 2; c++) begin
@@ -1599,6 +2078,7 @@
       fail($sformatf("two streaming cores reached %0.2f MACs per cycle, expected 64", macs_per_cycle));
     end
     check_counters("workload");
+    $display("FIGURE workload_stalls %0d", stalls_read);
   endtask
 
   task automatic test_fast_l2();
@@ -1615,6 +2095,7 @@
   endtask
 
   task automatic test_four_cores();
+    stall_exact = 1;
     for (int cores = 3; cores <= 4; cores++) begin
       // Allow 250 cycles for each MAC of a STORE and for the STORE itself: 200 for the grant bound, the rest for beats and rows
       for (int c = 0; c < cores; c++) begin
@@ -1677,6 +2158,7 @@
     int       busy;
     int       other;
 
+    stall_exact = 1;
     check_victim_order();
     for (int round = 0; round < 2; round++) begin
       late = round;
@@ -1716,6 +2198,7 @@
   task automatic test_store_stream();
     int  rows;
     real rate;
+    stall_exact = 1;
 
     // Make both tiles resident
     for (int c = 0; c < 2; c++) begin
@@ -1798,6 +2281,7 @@
     int  pairs;
     real rate;
     command_t command;
+    stall_exact = 1;
     pairs = 900;
     beat_early = 1;
     for (int c = 0; c < 2; c++) begin
@@ -1837,6 +2321,7 @@
   endtask
 
   task automatic test_core_reset();
+    stall_exact = 1;
     ring_background = 30;
     for (int round = 0; round < 3; round++) begin
       for (int c = 0; c < 4; c++) begin
@@ -1975,14 +2460,14 @@
 
   task automatic test_ring();
     logic [31:0] value;
-    logic [31:0] stalls_start;
     command_t    command;
+    stall_exact = 1;
 
     // Read every register after reset
     for (int r = 0; r < 16; r++) begin
       ring_read(r, value);
-      if (r == REG_CTRL ? value !== 32'hf : value !== 32'h0) begin
-        fail($sformatf("register %0d reads %08h after reset", r, value));
+      if (value !== idle_value(r, 4'hf)) begin
+        fail($sformatf("register %0d reads %08h after reset, expected %08h", r, value, idle_value(r, 4'hf)));
       end
     end
 
@@ -1992,8 +2477,9 @@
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
@@ -2021,17 +2507,13 @@
       wait_idle(1000, "core enabled again");
     end
 
-    // Count stall cycles of a MAC whose beat waits 60 cycles
-    wait_idle(200, "before the stall count");
-    read_status(REG_STALLS, stalls_start);
+    // Count stall cycles of a MAC whose beat waits 60 cycles, on a resident tile
+    push_load(1, 4, 1);
+    push_op(1, OP_MAC, 3, 4);
+    stall_case_begin();
     push_load(1, 4, 60);
     push_op(1, OP_MAC, 3, 4);
-    wait_idle(400, "stall count");
-    read_status(REG_STALLS, value);
-    $display("%0t: a MAC waiting 60 cycles for its beat added %0d stall cycles", $realtime, value - stalls_start);
-    if (value - stalls_start < 55 || value - stalls_start > 95) begin
-      fail($sformatf("STALLS grew by %0d for a MAC that waited about 60 cycles", value - stalls_start));
-    end
+    stall_case_end("a MAC waiting 60 cycles for its beat");
 
     // Send beats with no reservation and a credit above 16
     for (int c = 0; c < 4; c++) begin
@@ -2147,6 +2629,201 @@
     check_counters("order");
   endtask
 
+  task automatic test_stalls();
+    command_t command;
+    stall_exact = 1;
+
+    // Let a MAC on a resident tile wait 60 cycles for its beat
+    push_load(1, 4, 1);
+    push_op(1, OP_MAC, 3, 4);
+    stall_case_begin();
+    push_load(1, 4, 60);
+    push_op(1, OP_MAC, 3, 4);
+    stall_case_end("MAC waiting 60 cycles for its beat");
+
+    // Fill both banks with tiles 0 and 1 of core 0, then swap in tile 2 while core 3 waits for a beat
+    push_load(0, 0, 1);
+    push_op(0, OP_MUL, 0, 0);
+    push_load(0, 1, 1);
+    push_op(0, OP_MUL, 1, 1);
+    stall_case_begin();
+    push_load(0, 2, 1);
+    push_landed(0, OP_MAC, 2, 2);
+    push_op(0, OP_MAC, 2, 2);
+    push_load(3, 0, 40);
+    push_op(3, OP_MAC, 0, 0);
+    stall_case_end("swap of a tile that is not resident");
+
+    // Queue a MAC right behind a STORE of its own tile, so the drain holds the bank
+    push_load(2, 0, 1);
+    push_op(2, OP_MUL, 1, 0);
+    stall_case_begin();
+    push_load(2, 1, 1);
+    command = make_command(OP_STORE, 1, 0);
+    command.wait_landed = 1;
+    push(2, command);
+    push_op(2, OP_MAC, 1, 1);
+    push_load(3, 1, 30);
+    push_op(3, OP_MAC, 0, 1);
+    stall_case_end("MAC behind a STORE of its own tile");
+
+    // Leave four credits to make the drain hold the bank until the last row
+    credit_hold = 1;
+    push_store(2, 0);
+    push_store(2, 0);
+    cycles(60);
+    credits_to_release = 4;
+    cycles(20);
+    stall_case_begin();
+    push_load(2, 2, 1);
+    command = make_command(OP_STORE, 1, 0);
+    command.wait_landed = 1;
+    push(2, command);
+    push_op(2, OP_MAC, 1, 2);
+    push_load(3, 2, 30);
+    push_op(3, OP_MAC, 0, 2);
+    cycles(80);
+    credit_hold = 0;
+    stall_case_end("MAC behind a STORE that runs out of credits");
+
+    // Let three cores ask for a tile 3 of their own, with two banks to share
+    stall_case_begin();
+    for (int c = 0; c < 3; c++) begin
+      push_load(c, 3, 1 + c);
+      push_landed(c, OP_MAC, 3, 3);
+      for (int k = 0; k < 7; k++) begin
+        push_op(c, OP_MAC, 3, 3);
+      end
+    end
+    push_load(3, 3, 40);
+    push_op(3, OP_MAC, 3, 3);
+    stall_case_end("three cores on two banks");
+
+    // Let all four cores contend for the banks
+    stall_case_begin();
+    push_contention(12);
+    stall_case_end("four cores on all their tiles");
+    check_counters("stall cases");
+  endtask
+
+  task automatic test_revision();
+    logic [31:0] held [16];
+    logic [31:0] value;
+    logic [41:0] flit;
+    logic [41:0] answer;
+    logic [31:0] second;
+    longint      read_cycles [2];
+    int          offset;
+    logic [41:0] flits [2];
+    int          ids [2];
+    bit          dropped;
+    logic [31:0] written [4];
+
+    // Read every register after reset
+    for (int r = 0; r < 16; r++) begin
+      ring_read(r, value);
+      if (value !== idle_value(r, 4'hf)) begin
+        fail($sformatf("register %0d reads %08h after reset, expected %08h", r, value, idle_value(r, 4'hf)));
+      end
+    end
+    $display("%0t: every register reads its reset value", $realtime);
+
+    // Run some traffic to give the counters values, then read every register
+    push_stream(0, 2, 24, 6, 3);
+    push_stream(1, 3, 24, 4, 3);
+    wait_idle(4000, "traffic before the writes");
+    ring_cycles(12);
+    for (int r = 0; r < 16; r++) begin
+      ring_read(r, held[r]);
+    end
+
+    // Write REVISION and registers 6 to 15, then expect every register unchanged
+    written = '{32'h0, 32'hffff_ffff, ~REVISION, random32()};
+    foreach (written[i]) begin
+      ring_write(REG_REVISION, written[i]);
+      ring_read(REG_REVISION, value);
+      check_revision($sformatf("after a write of %08h", written[i]), value);
+    end
+    for (int r = 6; r < 16; r++) begin
+      ring_write(r, random32() | 32'h1);
+    end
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
+    ring_reset_reads(REG_REVISION, REG_CTRL, value, second, read_cycles[0], read_cycles[1]);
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
+
+    // Read REVISION while rst_n alone is asserted, and in the first ring cycle after it
+    push_load(0, 0, 1);
+    push_landed(0, OP_MAC, 2, 0);
+    push_load(1, 0, 40);
+    push_op(1, OP_MAC, 2, 0);
+    cycles(30);
+    core_reset_reads(REG_REVISION, REG_STALLS);
+    wait_ports_open(4'hf);
+    check_counters("revision");
+  endtask
+
+  // Reset each domain alone in mid-traffic and read REVISION and STALLS from the first ring cycle on
+  task automatic test_status_resets();
+    logic [31:0] first;
+    logic [31:0] second;
+    longint      read_cycles [2];
+    stall_exact = 1;
+    ring_background = 20;
+    for (int round = 0; round < 4; round++) begin
+      push_contention(16);
+      cycles(random_range(200, 300));
+      if (round < 2) begin
+        $display("%0t: ring_rst_n alone", $realtime);
+        ring_reset_reads(round == 0 ? REG_REVISION : REG_STALLS, round == 0 ? REG_STALLS : REG_REVISION, first, second,
+                         read_cycles[0], read_cycles[1]);
+        check_revision(round == 0 ? "first ring cycle after ring_rst_n" : "second ring cycle after ring_rst_n",
+                       round == 0 ? first : second);
+
+        // Expect a value that the core domain held in the last 10 ring cycles before the read
+        cycles(8);
+        check_stalls_range(round == 0 ? "second ring cycle after ring_rst_n" : "first ring cycle after ring_rst_n",
+                           round == 0 ? second : first, read_cycles[1 - round] - 60, read_cycles[1 - round]);
+      end else begin
+        $display("%0t: rst_n alone", $realtime);
+        core_reset_reads(round == 2 ? REG_REVISION : REG_STALLS, round == 2 ? REG_STALLS : REG_REVISION);
+        wait_ports_open(4'hf);
+        push_contention(4);
+      end
+      wait_idle(8000, "traffic across a reset");
+      check_counters($sformatf("reset %0d", round));
+    end
+    ring_background = 0;
+  endtask
+
   task automatic test_ring_node();
     logic [3:0]  node;
     logic [3:0]  previous;
@@ -2186,7 +2863,7 @@
       // Read every register
       for (int r = 0; r < 16; r++) begin
         ring_read(r, value);
-        expected = (r == REG_CTRL) ? {28'b0, ctrl} : 32'b0;
+        expected = idle_value(r, ctrl);
         if (value !== expected) begin
           fail($sformatf("node %0d: register %0d reads %08h, expected %08h", node, r, value, expected));
         end
@@ -2296,7 +2973,7 @@
       for (int unit = 0; unit < 2; unit++) begin
         for (int r = 0; r < 16; r++) begin
           node_read(unit == 0 ? first : second, r, value);
-          expected = (r == REG_CTRL) ? 32'hf : 32'b0;
+          expected = idle_value(r, 4'hf);
           if (value !== expected) begin
             fail($sformatf("node %0d: register %0d reads %08h, expected %08h", unit == 0 ? first : second, r, value,
                            expected));
@@ -2404,6 +3081,9 @@
       "ring":         test_ring();
       "order":        test_order();
       "ring_node":    test_ring_node();
+      "stalls":       test_stalls();
+      "revision":     test_revision();
+      "status_resets": test_status_resets();
 `ifdef RING_CHAIN
       "ring_chain":   test_ring_chain();
 `else
