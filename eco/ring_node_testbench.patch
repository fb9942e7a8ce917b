diff -ruN a/tb/tb_mxu.sv b/tb/tb_mxu.sv
--- a/tb/tb_mxu.sv
+++ b/tb/tb_mxu.sv
@@ -7,7 +7,6 @@
   import mxu_model_pkg::*;
 
   localparam int CREDITS = 16;
-  localparam int NODE = 0;
   localparam int REG_CTRL = 0;
   localparam int REG_ERROR = 1;
   localparam int REG_OUTER_PRODUCTS = 2;
@@ -56,6 +55,7 @@
   typedef struct {
     logic [41:0] flit;
     int          id;
+    bit          valid;
   } ring_request_t;
 
   typedef struct {
@@ -95,6 +95,7 @@
 
   logic        ring_in_valid;
   logic [41:0] ring_in_data;
+  logic [3:0]  ring_node_id;
   logic        ring_out_valid;
   logic [41:0] ring_out_data;
   logic        scan_en;
@@ -159,6 +160,7 @@
     .l2_st_credit    (l2_st_credit),
     .ring_in_valid   (ring_in_valid),
     .ring_in_data    (ring_in_data),
+    .ring_node_id    (ring_node_id),
     .ring_out_valid  (ring_out_valid),
     .ring_out_data   (ring_out_data),
     .scan_en         (scan_en),
@@ -166,6 +168,98 @@
     .scan_out        (scan_out)
   );
 
+  // Second unit, chained behind the first on the ring
+  logic        peer_clocks_on = 1'b0;
+  logic        peer_clk_enable = 1'b0;
+  logic        peer_ring_clk_enable = 1'b0;
+  logic        peer_clk;
+  logic        peer_ring_clk;
+  logic        peer_rst_n = 1'b0;
+  logic        peer_ring_rst_n = 1'b0;
+  logic [3:0]  peer_node_id = 4'd0;
+  logic [3:0]  peer_cmd_ready;
+  logic        peer_ring_out_valid;
+  logic [41:0] peer_ring_out_data;
+
+  // Gate the clocks on their falling edges, so the unit stays idle outside ring_chain
+  always @(negedge clk) peer_clk_enable <= peer_clocks_on;
+  always @(negedge ring_clk) peer_ring_clk_enable <= peer_clocks_on;
+  assign peer_clk = clk & peer_clk_enable;
+  assign peer_ring_clk = ring_clk & peer_ring_clk_enable;
+
+  // Build the second unit only with RING_CHAIN, because sign-off's testbench
+  // holds exactly one design under test.
+`ifdef RING_CHAIN
+  mxu_top peer (
+    .clk             (peer_clk),
+    .ring_clk        (peer_ring_clk),
+    .rst_n           (peer_rst_n),
+    .ring_rst_n      (peer_ring_rst_n),
+    .core0_cmd_valid (1'b0),
+    .core0_cmd_ready (peer_cmd_ready[0]),
+    .core0_cmd_op    (2'd0),
+    .core0_cmd_tile  (2'd0),
+    .core0_cmd_slot  (3'd0),
+    .core0_cmd_addr  (32'd0),
+    .core0_rsp_valid (),
+    .core0_rsp_tile  (),
+    .core0_rsp_load  (),
+    .core0_rsp_slot  (),
+    .core1_cmd_valid (1'b0),
+    .core1_cmd_ready (peer_cmd_ready[1]),
+    .core1_cmd_op    (2'd0),
+    .core1_cmd_tile  (2'd0),
+    .core1_cmd_slot  (3'd0),
+    .core1_cmd_addr  (32'd0),
+    .core1_rsp_valid (),
+    .core1_rsp_tile  (),
+    .core1_rsp_load  (),
+    .core1_rsp_slot  (),
+    .core2_cmd_valid (1'b0),
+    .core2_cmd_ready (peer_cmd_ready[2]),
+    .core2_cmd_op    (2'd0),
+    .core2_cmd_tile  (2'd0),
+    .core2_cmd_slot  (3'd0),
+    .core2_cmd_addr  (32'd0),
+    .core2_rsp_valid (),
+    .core2_rsp_tile  (),
+    .core2_rsp_load  (),
+    .core2_rsp_slot  (),
+    .core3_cmd_valid (1'b0),
+    .core3_cmd_ready (peer_cmd_ready[3]),
+    .core3_cmd_op    (2'd0),
+    .core3_cmd_tile  (2'd0),
+    .core3_cmd_slot  (3'd0),
+    .core3_cmd_addr  (32'd0),
+    .core3_rsp_valid (),
+    .core3_rsp_tile  (),
+    .core3_rsp_load  (),
+    .core3_rsp_slot  (),
+    .l2_ld_valid     (1'b0),
+    .l2_ld_ready     (),
+    .l2_ld_core      (2'd0),
+    .l2_ld_data      (128'd0),
+    .l2_st_valid     (),
+    .l2_st_last      (),
+    .l2_st_core      (),
+    .l2_st_addr      (),
+    .l2_st_data      (),
+    .l2_st_credit    (1'b0),
+    .ring_in_valid   (ring_out_valid),
+    .ring_in_data    (ring_out_data),
+    .ring_node_id    (peer_node_id),
+    .ring_out_valid  (peer_ring_out_valid),
+    .ring_out_data   (peer_ring_out_data),
+    .scan_en         (1'b0),
+    .scan_in         (32'd0),
+    .scan_out        ()
+  );
+`else
+  assign peer_cmd_ready = '0;
+  assign peer_ring_out_valid = 1'b0;
+  assign peer_ring_out_data = '0;
+`endif
+
   // Bench state, with the steps held off until it is set
   bit              bench_ready = 1'b0;
   mxu_model        model;
@@ -266,7 +360,7 @@
   longint          ring_sent_cycle;
   bit              ring_sent_in_reset;
   int              ring_next_id;
-  logic [31:0]     ring_result [int];
+  logic [41:0]     ring_result [int];
   bit              ring_dropped [int];
   int              ring_background;
   bit              ring_background_ctrl;
@@ -276,6 +370,14 @@
   longint          ring_flits_checked;
   longint          ring_flits_dropped;
 
+  // Ring chain through the second unit
+  bit              ring_chained;
+  bit              chain_sent_valid;
+  logic [41:0]     chain_sent_flit;
+  int              chain_sent_id;
+  logic [3:0]      peer_ctrl_model;
+  longint          chain_flits_checked;
+
   // Random numbers
   function automatic logic [31:0] random32();
     random_state = random_state ^ (random_state << 13);
@@ -411,6 +513,12 @@
     ctrl_change_time = 0;
     ring_flits_checked = 0;
     ring_flits_dropped = 0;
+    ring_chained = 0;
+    chain_sent_valid = 0;
+    chain_sent_flit = '0;
+    chain_sent_id = -1;
+    peer_ctrl_model = 4'hf;
+    chain_flits_checked = 0;
 
     rst_n = 0;
     ring_rst_n = 0;
@@ -427,6 +535,7 @@
     l2_st_credit = 0;
     ring_in_valid = 0;
     ring_in_data = '0;
+    ring_node_id = '0;
     scan_en = 0;
     scan_in = '0;
     bench_ready = 1;
@@ -1029,7 +1138,7 @@
     ring_passed_since_release = 1;
     ring_flits_checked++;
     register = int'(sent[35:32]);
-    if (sent[39:36] == 4'(NODE) && !sent[41]) begin
+    if (sent[39:36] == ring_node_id && !sent[41]) begin
       if (ring_out_data[41:32] !== {1'b1, sent[40:32]}) begin
         fail($sformatf("ring flit %011h left as %011h, header wrong", sent, ring_out_data));
       end else if (sent[40]) begin
@@ -1042,28 +1151,81 @@
       end else begin
         check_status(register, ring_out_data[31:0]);
       end
-      if (ring_sent_id >= 0) begin
-        ring_result[ring_sent_id] = ring_out_data[31:0];
-      end
     end else if (ring_out_data !== sent) begin
       fail($sformatf("ring flit %011h forwarded as %011h", sent, ring_out_data));
     end
+    if (ring_sent_id >= 0 && !ring_chained) begin
+      ring_result[ring_sent_id] = ring_out_data;
+    end
   endfunction
 
   // Background flits: other nodes, done flits and reads of every register
   function automatic logic [41:0] background_flit();
     int kind;
     kind = random_range(0, 9);
-    if (kind < 3) begin
-      return make_flit(random32() & 1, random32() & 1, random_range(1, 15), random_range(0, 15), random32());
+    if (ring_chained && kind == 9) begin
+      return make_flit(random32() & 1, random32() & 1, peer_node_id, random_range(0, 15), random32());
+    end else if (kind < 3) begin
+      return make_flit(random32() & 1, random32() & 1, ring_node_id + 4'(random_range(1, 15)), random_range(0, 15),
+                       random32());
     end else if (kind < 4) begin
-      return make_flit(1, random32() & 1, NODE, random_range(0, 15), random32());
+      return make_flit(1, random32() & 1, ring_node_id, random_range(0, 15), random32());
     end else if (kind < 5) begin
-      return make_flit(0, 1, NODE, random_range(1, 15), random32());
+      return make_flit(0, 1, ring_node_id, random_range(1, 15), random32());
     end else if (kind < 6 && ring_background_ctrl) begin
-      return make_flit(0, 1, NODE, REG_CTRL, random32());
+      return make_flit(0, 1, ring_node_id, REG_CTRL, random32());
+    end
+    return make_flit(0, 0, ring_node_id, random_range(0, 15), random32());
+  endfunction
+
+  // Check the second unit's flit against the first unit's flit a ring cycle before
+  function automatic void monitor_chain();
+    logic [41:0] sent;
+    int          register;
+    logic [31:0] expected;
+    if (!ring_chained || !peer_ring_rst_n) begin
+      return;
+    end
+    if (!chain_sent_valid) begin
+      if (peer_ring_out_valid !== 1'b0) begin
+        fail("second unit: ring_out_valid high with no flit a ring cycle before");
+      end
+      return;
+    end
+    sent = chain_sent_flit;
+    if (peer_ring_out_valid !== 1'b1) begin
+      fail($sformatf("second unit: ring flit %011h lost", sent));
+      if (chain_sent_id >= 0) begin
+        ring_dropped[chain_sent_id] = 1;
+      end
+      return;
+    end
+    chain_flits_checked++;
+    register = int'(sent[35:32]);
+    if (sent[39:36] == peer_node_id && !sent[41]) begin
+      if (peer_ring_out_data[41:32] !== {1'b1, sent[40:32]}) begin
+        fail($sformatf("second unit: ring flit %011h left as %011h, header wrong", sent, peer_ring_out_data));
+      end else if (sent[40]) begin
+        if (peer_ring_out_data[31:0] !== sent[31:0]) begin
+          fail($sformatf("second unit: ring write %011h left with data %08h", sent, peer_ring_out_data[31:0]));
+        end
+        if (register == REG_CTRL) begin
+          peer_ctrl_model = sent[3:0];
+        end
+      end else begin
+        // Expect zero status, because the second unit takes no commands
+        expected = (register == REG_CTRL) ? {28'b0, peer_ctrl_model} : 32'b0;
+        if (peer_ring_out_data[31:0] !== expected) begin
+          fail($sformatf("second unit: register %0d read %08h, expected %08h", register, peer_ring_out_data[31:0],
+                         expected));
+        end
+      end
+    end else if (peer_ring_out_data !== sent) begin
+      fail($sformatf("second unit: ring flit %011h forwarded as %011h", sent, peer_ring_out_data));
+    end
+    if (chain_sent_id >= 0) begin
+      ring_result[chain_sent_id] = peer_ring_out_data;
     end
-    return make_flit(0, 0, NODE, random_range(0, 15), random32());
   endfunction
 
   function automatic void drive_ring();
@@ -1074,7 +1236,7 @@
     ring_sent_id = -1;
     if (ring_queue.size() > 0) begin
       request = ring_queue.pop_front();
-      ring_in_valid = 1;
+      ring_in_valid = request.valid;
       ring_in_data = request.flit;
       ring_sent_id = request.id;
     end else if (ring_background > 0 && random_range(0, 99) < ring_background) begin
@@ -1096,7 +1258,11 @@
 
   task automatic ring_step();
     ring_cycle++;
+    monitor_chain();
     monitor_ring();
+    chain_sent_valid = ring_out_valid === 1'b1;
+    chain_sent_flit = ring_out_data;
+    chain_sent_id = ring_sent_valid ? ring_sent_id : -1;
     if (ring_reset_request) begin
       ring_reset_request = 0;
       ring_rst_n = 0;
@@ -1187,6 +1353,60 @@
     @(ring_step_done);
   endtask
 
+  // Change the straps one ring cycle before the release, the least that the rule allows, and send the same flit in
+  // the release cycle and the three after it. The first flit that leaves is returned with its cycle after the release.
+  task automatic ring_reset_to(logic [3:0] node, logic [41:0] flit, output logic [41:0] answer, output int offset);
+    int ids [4];
+    bit dropped;
+    ring_reset_request = 1;
+    @(ring_step_done);
+    ring_cycles(2);
+    ring_node_id = node;
+    for (int k = 0; k < 4; k++) begin
+      ids[k] = ring_post(flit);
+    end
+    ring_release_request = 1;
+    @(ring_step_done);
+
+    // Take the first flit that was not dropped
+    offset = -1;
+    answer = '0;
+    for (int k = 0; k < 4 && offset < 0; k++) begin
+      ring_collect(ids[k], flit, answer, dropped);
+      if (!dropped) begin
+        offset = k;
+      end
+    end
+    ring_cycles(4);
+  endtask
+
+  // Strap the second unit in its own ring reset, starting its clocks on first use
+  task automatic peer_reset_to(logic [3:0] node);
+    peer_ring_rst_n = 0;
+    if (!peer_clocks_on) begin
+      peer_rst_n = 0;
+      peer_clocks_on = 1;
+      ring_cycles(4);
+    end
+    ring_cycles(2);
+    peer_node_id = node;
+    peer_ctrl_model = 4'hf;
+    ring_cycles(1);
+    peer_ring_rst_n = 1;
+    ring_cycles(4);
+    if (!peer_rst_n) begin
+      @(step_done);
+      peer_rst_n = 1;
+    end
+    for (int waited = 0; peer_cmd_ready !== 4'hf; waited++) begin
+      if (waited >= 200) begin
+        fail($sformatf("second unit: command ports %b after reset", peer_cmd_ready));
+        break;
+      end
+      cycles(1);
+    end
+  endtask
+
   task automatic wait_ports_open(logic [3:0] cores);
     int waited;
     waited = 0;
@@ -1202,35 +1422,53 @@
   endtask
 
   // Ring accesses
-  task automatic ring_access(logic [41:0] flit, output logic [31:0] value, output bit dropped);
+  function automatic int ring_post(logic [41:0] flit);
     int id;
-    int waited;
     id = ring_next_id++;
-    ring_queue.push_back('{flit: flit, id: id});
+    ring_queue.push_back('{flit: flit, id: id, valid: 1'b1});
+    return id;
+  endfunction
+
+  task automatic ring_collect(int id, logic [41:0] flit, output logic [41:0] answer, output bit dropped);
+    int waited;
     waited = 0;
     while (!ring_result.exists(id) && !ring_dropped.exists(id) && waited < 400) begin
       ring_cycles(1);
       waited++;
     end
     dropped = !ring_result.exists(id);
-    value = dropped ? '0 : ring_result[id];
+    answer = dropped ? '0 : ring_result[id];
     if (waited >= 400) begin
       fail($sformatf("ring access %011h got no answer", flit));
     end
   endtask
 
+  task automatic ring_access(logic [41:0] flit, output logic [31:0] value, output bit dropped);
+    logic [41:0] answer;
+    ring_collect(ring_post(flit), flit, answer, dropped);
+    value = answer[31:0];
+  endtask
+
   task automatic ring_read(int register, output logic [31:0] value);
+    node_read(ring_node_id, register, value);
+  endtask
+
+  task automatic ring_write(int register, logic [31:0] value);
+    node_write(ring_node_id, register, value);
+  endtask
+
+  task automatic node_read(logic [3:0] node, int register, output logic [31:0] value);
     bit dropped;
     do begin
-      ring_access(make_flit(0, 0, NODE, register, random32()), value, dropped);
+      ring_access(make_flit(0, 0, node, register, random32()), value, dropped);
     end while (dropped && !finished);
   endtask
 
-  task automatic ring_write(int register, logic [31:0] value);
+  task automatic node_write(logic [3:0] node, int register, logic [31:0] value);
     logic [31:0] unused;
     bit          dropped;
     do begin
-      ring_access(make_flit(0, 1, NODE, register, value), unused, dropped);
+      ring_access(make_flit(0, 1, node, register, value), unused, dropped);
     end while (dropped && !finished);
   endtask
 
@@ -1714,8 +1952,8 @@
     ring_background = 0;
 
     // Write 1111 then 1110 one ring cycle apart
-    ring_queue.push_back('{flit: make_flit(0, 1, NODE, REG_CTRL, 32'hf), id: -1});
-    ring_queue.push_back('{flit: make_flit(0, 1, NODE, REG_CTRL, 32'he), id: -1});
+    ring_queue.push_back('{flit: make_flit(0, 1, ring_node_id, REG_CTRL, 32'hf), id: -1, valid: 1'b1});
+    ring_queue.push_back('{flit: make_flit(0, 1, ring_node_id, REG_CTRL, 32'he), id: -1, valid: 1'b1});
     ring_cycles(16);
     push_load(0, 1, 1);
     cycles(300);
@@ -1909,6 +2147,234 @@
     check_counters("order");
   endtask
 
+  task automatic test_ring_node();
+    logic [3:0]  node;
+    logic [3:0]  previous;
+    logic [3:0]  ctrl;
+    logic [41:0] flit;
+    logic [41:0] answer;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          offset;
+    bit          dropped;
+    logic [41:0] flits [$];
+    int          ids [$];
+
+    watchdog_ns = 60000.0;
+    for (int k = 0; k < 16; k++) begin
+      previous = ring_node_id;
+      node = 4'(15 - k);
+
+      // Restrap and access the new node from the release on, a read or a write of CTRL
+      if (k % 2 == 0) begin
+        flit = make_flit(0, 0, node, REG_CTRL, random32());
+        ctrl = 4'hf;
+      end else begin
+        ctrl = node ^ 4'h9;
+        flit = make_flit(0, 1, node, REG_CTRL, 32'hffff_fff0 | 32'(ctrl));
+      end
+      ring_reset_to(node, flit, answer, offset);
+      $display("%0t: node %0d: first flit carried out %0d ring cycles after the release", $realtime, node, offset);
+      if (offset != 2) begin
+        fail($sformatf("node %0d: first flit handled %0d ring cycles after the release, not 2", node, offset));
+      end else if (answer[41:32] !== {1'b1, flit[40:32]}) begin
+        fail($sformatf("node %0d: first flit %011h after the release left as %011h", node, flit, answer));
+      end else if (flit[40] ? answer[31:0] !== flit[31:0] : answer[31:0] !== 32'hf) begin
+        fail($sformatf("node %0d: first flit %011h after the release left with data %08h", node, flit, answer[31:0]));
+      end
+
+      // Read every register
+      for (int r = 0; r < 16; r++) begin
+        ring_read(r, value);
+        expected = (r == REG_CTRL) ? {28'b0, ctrl} : 32'b0;
+        if (value !== expected) begin
+          fail($sformatf("node %0d: register %0d reads %08h, expected %08h", node, r, value, expected));
+        end
+      end
+
+      // Write CTRL, read it back and let the ports follow
+      ctrl = node ^ 4'h5;
+      ring_write(REG_CTRL, 32'hffff_fff0 | 32'(ctrl));
+      ring_read(REG_CTRL, value);
+      if (value !== {28'b0, ctrl}) begin
+        fail($sformatf("node %0d: CTRL reads %08h after a write of %0h", node, value, ctrl));
+      end
+      ring_cycles(14);
+      if (cmd_ready !== ctrl) begin
+        fail($sformatf("node %0d: command ports %b after CTRL %b", node, cmd_ready, ctrl));
+      end
+
+      // Send flits of every other node, done flits and idle cycles that hold an access
+      flits.delete();
+      for (int n = 0; n < 16; n++) begin
+        if (n != int'(node)) begin
+          flits.push_back(make_flit(0, 1, n, REG_CTRL, 32'(~ctrl)));
+          flits.push_back(make_flit(0, 0, n, random_range(0, 15), random32()));
+        end
+      end
+      flits.push_back(make_flit(1, 1, node, REG_CTRL, 32'(~ctrl)));
+      flits.push_back(make_flit(1, 0, node, REG_CTRL, random32()));
+      flits.push_back(make_flit(1, 0, node, REG_STALLS, random32()));
+      ids.delete();
+      foreach (flits[i]) begin
+        ids.push_back(ring_post(flits[i]));
+        if (i % 8 == 7) begin
+          ring_queue.push_back('{flit: make_flit(0, 1, node, REG_CTRL, 32'(~ctrl)), id: -1, valid: 1'b0});
+        end
+      end
+      foreach (ids[i]) begin
+        ring_collect(ids[i], flits[i], answer, dropped);
+        if (dropped || answer !== flits[i]) begin
+          fail($sformatf("node %0d: flit %011h left as %011h", node, flits[i], answer));
+        end
+      end
+      ring_read(REG_CTRL, value);
+      if (value !== {28'b0, ctrl}) begin
+        fail($sformatf("node %0d: CTRL reads %08h after flits it must pass, expected %0h", node, value, ctrl));
+      end
+
+      // Mix random traffic
+      ring_background = 100;
+      ring_cycles(40);
+      ring_background = 0;
+      ring_cycles(2);
+
+      // Restart the ring on the same straps and write CTRL for the old node from the release on
+      flit = make_flit(0, 1, previous, REG_CTRL, 32'h0);
+      ring_reset_to(node, flit, answer, offset);
+      if (offset != 2) begin
+        fail($sformatf("node %0d: first flit handled %0d ring cycles after the release, not 2", node, offset));
+      end else if (answer !== flit) begin
+        fail($sformatf("node %0d: flit %011h for node %0d left as %011h after the release", node, flit, previous,
+                       answer));
+      end
+      ring_read(REG_CTRL, value);
+      if (value !== 32'hf) begin
+        fail($sformatf("node %0d: CTRL reads %08h after a ring reset and writes for node %0d", node, value, previous));
+      end
+      $display("%0t: node %0d: CTRL %0h written and read back, %0d flits of other nodes or done passed unchanged",
+               $realtime, node, node ^ 4'h5, flits.size());
+    end
+    wait_ports_open(4'hf);
+  endtask
+
+  task automatic test_ring_chain();
+    logic [3:0]  first_nodes [2];
+    logic [3:0]  second_nodes [2];
+    logic [3:0]  first;
+    logic [3:0]  second;
+    logic [3:0]  first_ctrl;
+    logic [3:0]  second_ctrl;
+    logic [3:0]  other;
+    logic [41:0] flit;
+    logic [41:0] answer;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          offset;
+    bit          dropped;
+    logic [41:0] flits [$];
+    int          ids [$];
+
+    first_nodes = '{4'd5, 4'd15};
+    second_nodes = '{4'd10, 4'd0};
+    for (int round = 0; round < 2; round++) begin
+      first = first_nodes[round];
+      second = second_nodes[round];
+
+      // Strap both units, the first with a read in the first ring cycles
+      ring_chained = 0;
+      flit = make_flit(0, 0, first, REG_CTRL, random32());
+      ring_reset_to(first, flit, answer, offset);
+      if (answer !== {1'b1, flit[40:32], 32'hf}) begin
+        fail($sformatf("first unit: flit %011h after the release left as %011h", flit, answer));
+      end
+      peer_reset_to(second);
+      ring_chained = 1;
+      $display("%0t: ring chain of node %0d then node %0d", $realtime, first, second);
+
+      // Read every register of both units
+      for (int unit = 0; unit < 2; unit++) begin
+        for (int r = 0; r < 16; r++) begin
+          node_read(unit == 0 ? first : second, r, value);
+          expected = (r == REG_CTRL) ? 32'hf : 32'b0;
+          if (value !== expected) begin
+            fail($sformatf("node %0d: register %0d reads %08h, expected %08h", unit == 0 ? first : second, r, value,
+                           expected));
+          end
+        end
+      end
+
+      // Write CTRL of both units back to back, then read both back
+      first_ctrl = 4'(random32());
+      second_ctrl = ~first_ctrl;
+      flits.delete();
+      flits.push_back(make_flit(0, 1, second, REG_CTRL, 32'hffff_fff0 | 32'(second_ctrl)));
+      flits.push_back(make_flit(0, 1, first, REG_CTRL, 32'hffff_fff0 | 32'(first_ctrl)));
+      flits.push_back(make_flit(0, 0, first, REG_CTRL, random32()));
+      flits.push_back(make_flit(0, 0, second, REG_CTRL, random32()));
+      ids.delete();
+      foreach (flits[i]) begin
+        ids.push_back(ring_post(flits[i]));
+      end
+      foreach (ids[i]) begin
+        ring_collect(ids[i], flits[i], answer, dropped);
+        if (dropped) begin
+          fail($sformatf("ring chain: flit %011h dropped", flits[i]));
+        end else if (answer[41:32] !== {1'b1, flits[i][40:32]}) begin
+          fail($sformatf("ring chain: flit %011h left as %011h", flits[i], answer));
+        end else if (flits[i][40] && answer[31:0] !== flits[i][31:0]) begin
+          fail($sformatf("ring chain: write %011h left with data %08h", flits[i], answer[31:0]));
+        end else if (!flits[i][40] && answer[31:0] !== {28'b0, i == 2 ? first_ctrl : second_ctrl}) begin
+          fail($sformatf("ring chain: CTRL of node %0d reads %08h", flits[i][39:36], answer[31:0]));
+        end
+      end
+      ring_cycles(14);
+      if (cmd_ready !== first_ctrl || peer_cmd_ready !== second_ctrl) begin
+        fail($sformatf("ring chain: command ports %b and %b after CTRL %b and %b", cmd_ready, peer_cmd_ready,
+                       first_ctrl, second_ctrl));
+      end
+      $display("%0t: CTRL %0h of node %0d and %0h of node %0d written and read back through the chain", $realtime,
+               first_ctrl, first, second_ctrl, second);
+
+      // Pass flits of a third node and done flits of both through both units
+      other = first ^ second ^ 4'h3;
+      flits.delete();
+      flits.push_back(make_flit(0, 1, other, REG_CTRL, 32'h0));
+      flits.push_back(make_flit(0, 0, other, REG_SWAPS, random32()));
+      flits.push_back(make_flit(1, 1, first, REG_CTRL, 32'h0));
+      flits.push_back(make_flit(1, 0, second, REG_CTRL, random32()));
+      flits.push_back(make_flit(1, 1, second, REG_CTRL, 32'h0));
+      flits.push_back(make_flit(1, 0, first, REG_ERROR, random32()));
+      ids.delete();
+      foreach (flits[i]) begin
+        ids.push_back(ring_post(flits[i]));
+      end
+      foreach (ids[i]) begin
+        ring_collect(ids[i], flits[i], answer, dropped);
+        if (dropped || answer !== flits[i]) begin
+          fail($sformatf("ring chain: flit %011h left as %011h", flits[i], answer));
+        end
+      end
+
+      // Mix random traffic for both nodes and others, then read CTRL of both
+      ring_background = 100;
+      ring_cycles(200);
+      ring_background = 0;
+      ring_cycles(4);
+      node_read(first, REG_CTRL, value);
+      if (value !== {28'b0, first_ctrl}) begin
+        fail($sformatf("node %0d: CTRL reads %08h after random traffic, expected %0h", first, value, first_ctrl));
+      end
+      node_read(second, REG_CTRL, value);
+      if (value !== {28'b0, peer_ctrl_model}) begin
+        fail($sformatf("node %0d: CTRL reads %08h after random traffic, expected %0h", second, value,
+                       peer_ctrl_model));
+      end
+      $display("%0t: %0d flits checked at the end of the chain", $realtime, chain_flits_checked);
+    end
+    ring_chained = 0;
+  endtask
+
   // Run the test named on the command line
   initial begin
     int seed;
@@ -1937,6 +2403,12 @@
       "ring_reset":   test_ring_reset();
       "ring":         test_ring();
       "order":        test_order();
+      "ring_node":    test_ring_node();
+`ifdef RING_CHAIN
+      "ring_chain":   test_ring_chain();
+`else
+      "ring_chain":   fail("ring_chain needs the testbench built with RING_CHAIN");
+`endif
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0t: run %s done after %0d cycles", $realtime, test_name, cycle);
diff -ruN a/tests/scan/tb_scan_top.sv b/tests/scan/tb_scan_top.sv
--- a/tests/scan/tb_scan_top.sv
+++ b/tests/scan/tb_scan_top.sv
@@ -70,6 +70,7 @@
     .l2_st_credit    (1'b0),
     .ring_in_valid   (1'b0),
     .ring_in_data    (42'd0),
+    .ring_node_id    (4'd0),
     .ring_out_valid  (),
     .ring_out_data   (),
     .scan_en         (scan_en),
