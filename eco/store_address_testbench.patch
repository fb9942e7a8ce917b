--- a/tb/tb_mxu.sv
+++ b/tb/tb_mxu.sv
@@ -364,8 +364,8 @@
   longint          stores_epoch;
   longint          commands_max;
   bit              context_updated [16];
-  logic [4:0]      error_expected;
-  logic [4:0]      error_possible;
+  logic [5:0]      error_expected;
+  logic [5:0]      error_possible;
   longint          epoch_start_cycle;
   longint          measure_start;
   longint          measure_end;
@@ -381,6 +381,7 @@
   bit              ring_sent_in_reset;
   int              ring_next_id;
   logic [41:0]     ring_result [int];
+  realtime         ring_sample_time [int];
   bit              ring_dropped [int];
   int              ring_background;
   bit              ring_background_ctrl;
@@ -754,6 +755,10 @@
         end
         expected_stores[core].push_back(store);
         stores_epoch++;
+        if (store_address_error(command.addr)) begin
+          error_expected[ERROR_STORE_ADDRESS] = 1'b1;
+          error_possible[ERROR_STORE_ADDRESS] = 1'b1;
+        end
       end
     endcase
     if (ops_epoch + stores_epoch > commands_max) begin
@@ -1390,7 +1395,7 @@
         end
       end
       REG_ERROR: begin
-        if ((value & ~{27'b0, error_possible}) != 0) begin
+        if ((value & ~{26'b0, error_possible}) != 0) begin
           fail($sformatf("ERROR read %08h, never caused bits outside %02h", value, error_possible));
         end
       end
@@ -1566,6 +1571,9 @@
       ring_in_valid = request.valid;
       ring_in_data = request.flit;
       ring_sent_id = request.id;
+      if (request.id >= 0) begin
+        ring_sample_time[request.id] = $realtime + ring_period_ns / 2.0;
+      end
     end else if (ring_background > 0 && random_range(0, 99) < ring_background) begin
       ring_in_valid = 1;
       ring_in_data = background_flit();
@@ -1827,7 +1835,7 @@
       contexts += int'(context_updated[i]);
     end
     $display("%0t: %s: checking the status registers", $realtime, phase);
-    expect_status(REG_ERROR, {27'b0, error_expected}, "ERROR");
+    expect_status(REG_ERROR, {26'b0, error_expected}, "ERROR");
     expect_status(REG_OUTER_PRODUCTS, 32'(ops_epoch), "OUTER_PRODUCTS");
     read_status(REG_SWAPS, swaps);
     read_status(REG_STALLS, stalls);
@@ -2705,16 +2713,16 @@
     for (int c = 0; c < 4; c++) begin
       illegal_beat_core = c;
       cycles(4);
-      expect_status(REG_ERROR, {27'b0, error_expected}, "ERROR after a beat with no reservation");
+      expect_status(REG_ERROR, {26'b0, error_expected}, "ERROR after a beat with no reservation");
     end
     extra_credit_request = 1;
     cycles(4);
-    expect_status(REG_ERROR, 32'h1f, "ERROR after a credit above 16");
+    expect_status(REG_ERROR, {26'b0, error_expected[ERROR_STORE_ADDRESS], 5'h1f}, "ERROR after a credit above 16");
 
     // Keep working with the flags set, then clear them with rst_n
     push_stream(2, 1, 20, 5, 3);
     wait_idle(2000, "traffic with the error flags set");
-    expect_status(REG_ERROR, 32'h1f, "ERROR stays set");
+    expect_status(REG_ERROR, {26'b0, error_expected[ERROR_STORE_ADDRESS], 5'h1f}, "ERROR stays set");
     core_reset(6);
     wait_ports_open(4'hf);
     check_counters("after rst_n");
@@ -3165,6 +3173,443 @@
     ring_chained = 0;
   endtask
 
+  // Bit 5 of ERROR and the STORE addresses that set it
+  localparam logic [31:0] STORE_ADDRESS_FLAG = 32'(1) << ERROR_STORE_ADDRESS;
+
+  function automatic logic [31:0] aligned_address();
+    return random32() & ~32'h1f;
+  endfunction
+
+  function automatic logic [31:0] unaligned_address();
+    return aligned_address() | 32'(random_range(1, 31));
+  endfunction
+
+  function automatic void push_store_at(int core, int tile, logic [31:0] addr);
+    command_t command;
+    command = make_command(OP_STORE, tile, random_range(0, 7));
+    command.addr = addr;
+    push(core, command);
+  endfunction
+
+  // Write products into every tile of a core, so its STORE rows carry data
+  function automatic void push_products(int core);
+    for (int t = 0; t < 4; t++) begin
+      push_load(core, t, 2);
+      push_op(core, OP_MUL, t, t);
+      push_load(core, 4 + t, 2);
+      push_op(core, OP_MAC, t, 4 + t);
+    end
+  endfunction
+
+  // Move every STORE that a core has yet to send to a 32-byte boundary
+  function automatic int align_stores(int core);
+    int count;
+    count = 0;
+    for (int i = 0; i < program_queue[core].size(); i++) begin
+      if (program_queue[core][i].op == OP_STORE) begin
+        program_queue[core][i].addr[4:0] = 5'd0;
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Compare an ERROR read in full, and name bit 5 when it is the bit that differs
+  function automatic void check_error(logic [31:0] value, logic [31:0] expected, string what);
+    if (value === expected) begin
+      return;
+    end
+    if (value[ERROR_STORE_ADDRESS] !== expected[ERROR_STORE_ADDRESS]) begin
+      fail($sformatf("ERROR bit 5 read %b %s (ERROR %08h, expected %08h)", value[ERROR_STORE_ADDRESS], what, value,
+                     expected));
+    end else begin
+      fail($sformatf("ERROR read %08h %s, expected %08h", value, what, expected));
+    end
+  endfunction
+
+  // Read ERROR from 12 ring cycles on, and check that the bench's flags agree
+  task automatic expect_error(logic [31:0] expected, string what, int reads);
+    logic [31:0] value;
+    if ({26'b0, error_expected} !== expected) begin
+      fail($sformatf("bench flags ERROR %08h %s, the case expects %08h", {26'b0, error_expected}, what, expected));
+    end
+    ring_cycles(12);
+    for (int k = 0; k < reads; k++) begin
+      ring_read(REG_ERROR, value);
+      check_error(value, expected, what);
+      ring_cycles(random_range(0, 6));
+    end
+    $display("%0t: ERROR %08h %s, %0d reads", $realtime, expected, what, reads);
+  endtask
+
+  // Expect the old ERROR until the core side's first transfer after rst_n, then zero for good
+  task automatic wait_error_cleared(logic [31:0] old, string what);
+    logic [31:0] value;
+    do begin
+      ring_read(REG_ERROR, value);
+      if (value !== 32'd0 && value !== old) begin
+        check_error(value, old, $sformatf("%s, before the cleared value", what));
+      end
+    end while (value !== 32'd0 && cycle < core_release_cycle + 100 && !finished);
+    if (value !== 32'd0) begin
+      check_error(value, 32'd0, $sformatf("100 cycles after rst_n rose, %s", what));
+    end else begin
+      $display("%0t: %s: ERROR read zero by %0d cycles after rst_n rose", $realtime, what, cycle - core_release_cycle);
+    end
+    for (int k = 0; k < 4; k++) begin
+      ring_read(REG_ERROR, value);
+      check_error(value, 32'd0, $sformatf("after the cleared value, %s", what));
+    end
+  endtask
+
+  // Start a case from a fresh rst_n
+  task automatic fresh_core_reset(string what);
+    logic [31:0] old;
+    wait_idle(4000, what);
+    old = {26'b0, error_expected};
+    core_reset(6);
+    wait_ports_open(4'hf);
+    wait_error_cleared(old, what);
+  endtask
+
+  // Stream ERROR reads while an unaligned STORE sets bit 5. A read sampled
+  // before the set must show zero, and one sampled more than 10 ring cycles
+  // after it must show the bit. With held credits the STORE waits behind two
+  // aligned STOREs that take all 16 credits, so it is accepted long before its
+  // first row.
+  task automatic check_flag_rise(int core, int phase, bit held);
+    logic [41:0] flits [$];
+    int          ids [$];
+    logic [41:0] answer;
+    logic [31:0] addr;
+    logic [31:0] value;
+    realtime     set_time;
+    realtime     sample;
+    realtime     first_seen;
+    bit          dropped;
+    int          early;
+    int          late;
+    int          waited;
+    int          earlier_stores;
+    string       wait_note;
+
+    fresh_core_reset($sformatf("before flag rise case %0d", phase));
+    addr = unaligned_address();
+
+    // Post a read for every ring cycle, and send the STORE 12 ring cycles in
+    @(ring_step_done);
+    for (int k = 0; k < (held ? 72 : 48); k++) begin
+      flits.push_back(make_flit(0, 0, ring_node_id, REG_ERROR, random32()));
+      ids.push_back(ring_post(flits[k]));
+    end
+    ring_cycles(12);
+    cycles(phase);
+    earlier_stores = 0;
+    if (held) begin
+      credit_hold = 1;
+      push_store_at(core, 0, aligned_address());
+      push_store_at(core, 1, aligned_address());
+      earlier_stores = 2;
+    end
+    push_store_at(core, phase % 4, addr);
+    if (held) begin
+      cycles(100);
+      credit_hold = 0;
+    end
+
+    // Take the set from the first row, on the pins in cycle r: the edge that ends cycle r - 4
+    waited = 0;
+    while (first_row_log[core].size() <= earlier_stores && waited < 300) begin
+      cycles(1);
+      waited++;
+    end
+    if (first_row_log[core].size() <= earlier_stores) begin
+      fail($sformatf("flag rise case %0d: no row of the STORE at %08h", phase, addr));
+      return;
+    end
+    set_time = $realtime - 3.5 * clk_period_ns;
+
+    early = 0;
+    late = 0;
+    first_seen = -1.0;
+    foreach (ids[k]) begin
+      ring_collect(ids[k], flits[k], answer, dropped);
+      if (dropped || answer[41:32] !== {1'b1, flits[k][40:32]}) begin
+        fail($sformatf("flag rise case %0d: read %011h left as %011h", phase, flits[k], answer));
+        continue;
+      end
+      value = answer[31:0];
+      sample = ring_sample_time[ids[k]];
+      if (value[ERROR_STORE_ADDRESS] === 1'b1 && first_seen < 0) begin
+        first_seen = sample - set_time;
+      end
+      if (sample <= set_time) begin
+        early++;
+        check_error(value, 32'd0, $sformatf("in a read sampled %0.1f ns before the STORE at %08h set it", set_time - sample,
+                                            addr));
+      end else if (sample > set_time + 10.0 * ring_period_ns) begin
+        late++;
+        check_error(value, STORE_ADDRESS_FLAG, $sformatf("in a read sampled %0.1f ns after the STORE at %08h set it",
+                                                         sample - set_time, addr));
+      end else if (value !== 32'd0 && value !== STORE_ADDRESS_FLAG) begin
+        fail($sformatf("ERROR read %08h %0.1f ns after the STORE at %08h set bit 5, expected 00000000 or %08h", value,
+                       sample - set_time, addr, STORE_ADDRESS_FLAG));
+      end
+    end
+    if (early == 0 || late == 0) begin
+      fail($sformatf("flag rise case %0d: %0d reads before the set and %0d more than 10 ring cycles after it", phase,
+                     early, late));
+    end
+    wait_note = "";
+    if (held) begin
+      wait_note = " behind held credits";
+    end
+    $display("%0t: flag rise case %0d: STORE at %08h of core %0d%s, %0d reads before the set, %0d more than 10 ring cycles after it, bit 5 first read %0.1f ns after the set",
+             $realtime, phase, addr, core, wait_note, early, late, first_seen);
+    wait_idle(1000, "flag rise");
+  endtask
+
+  // Reset the core domain alone in mid-traffic with bit 5 set, releasing it in the ring cycle that samples a read
+  task automatic store_address_core_reset();
+    logic [41:0] flits [2];
+    int          ids [2];
+    logic [41:0] answer;
+    logic [31:0] value;
+    bit          dropped;
+    longint      reset_cycle;
+    int          waited;
+    int          aligned;
+
+    for (int c = 0; c < 4; c++) begin
+      push_random(c, 60, 4'b1111, 1, 8);
+    end
+
+    // Wait for an unaligned STORE with rows to go
+    waited = 0;
+    while (!(active_core >= 0 && active_row >= 2 && store_address_error(expected_stores[active_core][0].addr))
+           && waited < 4000) begin
+      cycles(1);
+      waited++;
+    end
+    if (waited >= 4000) begin
+      fail("no unaligned STORE mid-tile to reset into");
+      return;
+    end
+    $display("%0t: rst_n alone at row %0d of the STORE at %08h of core %0d", $realtime, active_row,
+             expected_stores[active_core][0].addr, active_core);
+    reset_cycle = cycle + 1;
+    core_reset_request = 1;
+    @(step_done);
+
+    // Expect the old value while rst_n is asserted
+    ring_read(REG_ERROR, value);
+    check_error(value, STORE_ADDRESS_FLAG, "while rst_n is asserted");
+    $display("%0t: ERROR %08h while rst_n is asserted", $realtime, value);
+    while (cycle < reset_cycle + 20) begin
+      cycles(1);
+    end
+
+    // Release rst_n between the ring edge before the first read and the edge that samples it
+    @(ring_step_done);
+    for (int k = 0; k < 2; k++) begin
+      flits[k] = make_flit(0, 0, ring_node_id, k == 0 ? REG_ERROR : REG_REVISION, random32());
+      ids[k] = ring_post(flits[k]);
+    end
+    @(ring_step_done);
+    core_release_request = 1;
+    @(step_done);
+    for (int k = 0; k < 2; k++) begin
+      ring_collect(ids[k], flits[k], answer, dropped);
+      if (dropped || answer[41:32] !== {1'b1, flits[k][40:32]}) begin
+        fail($sformatf("flit %011h after rst_n rose left as %011h", flits[k], answer));
+      end else if (ring_sample_time[ids[k]] <= core_release_time
+                   || (k == 0 && ring_sample_time[ids[k]] > core_release_time + ring_period_ns)) begin
+        fail($sformatf("read %0d sampled at %0t, rst_n rose at %0t", k, ring_sample_time[ids[k]], core_release_time));
+      end else if (k == 1) begin
+        check_revision("second ring cycle after rst_n", answer[31:0]);
+      end else begin
+        check_error(answer[31:0], STORE_ADDRESS_FLAG,
+                    $sformatf("in a read sampled %0.1f ns after rst_n rose, before the core side's first transfer",
+                              ring_sample_time[ids[k]] - core_release_time));
+        $display("%0t: ERROR %08h in a read sampled %0.1f ns after rst_n rose", $realtime, answer[31:0],
+                 ring_sample_time[ids[k]] - core_release_time);
+      end
+    end
+
+    // Send aligned traffic, and expect zero once the cleared value arrives
+    wait_ports_open(4'hf);
+    aligned = 0;
+    for (int c = 0; c < 4; c++) begin
+      push_random(c, 40, 4'b1111, 1, 6);
+      aligned += align_stores(c);
+    end
+    wait_error_cleared(STORE_ADDRESS_FLAG, "in mid-traffic");
+    wait_idle(8000, "aligned traffic after rst_n");
+    expect_error(32'd0, $sformatf("after rst_n alone and %0d aligned STOREs", aligned), 3);
+  endtask
+
+  task automatic test_store_address();
+    logic [31:0] value;
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] addr;
+    int          aligned;
+    int          reads;
+    longint      start;
+    realtime     ring_reset_time;
+    realtime     ring_release_time;
+    realtime     set_time;
+
+    watchdog_ns = 60000.0;
+    ring_read(REG_REVISION, value);
+    check_revision("store_address", value);
+    expect_error(32'd0, "after reset", 2);
+
+    // Send an unaligned STORE from each core, then aligned traffic
+    for (int c = 0; c < 4; c++) begin
+      fresh_core_reset($sformatf("before the STORE of core %0d", c));
+      push_products(c);
+      wait_idle(1000, "products");
+      expect_error(32'd0, $sformatf("after LOADs and MACs of core %0d", c), 1);
+      addr = unaligned_address();
+      push_store_at(c, random_range(0, 3), addr);
+      wait_idle(1000, "unaligned STORE");
+      expect_error(STORE_ADDRESS_FLAG, $sformatf("after an unaligned STORE of core %0d at %08h", c, addr), 4);
+      aligned = 0;
+      for (int d = 0; d < 4; d++) begin
+        push_random(d, 30, 4'b1111, 1, 6);
+        aligned += align_stores(d);
+      end
+      wait_idle(8000, "aligned traffic");
+      expect_error(STORE_ADDRESS_FLAG, $sformatf("after an unaligned STORE of core %0d and %0d aligned STOREs", c,
+                                                 aligned), 3);
+    end
+
+    // Set each address bit 4:0 alone
+    for (int b = 0; b < 5; b++) begin
+      fresh_core_reset($sformatf("before address bit %0d", b));
+      addr = aligned_address() | (32'h1 << b);
+      push_store_at(b % 4, b % 4, addr);
+      wait_idle(1000, "one address bit");
+      expect_error(STORE_ADDRESS_FLAG, $sformatf("after a STORE at %08h, address bit %0d alone", addr, b), 2);
+    end
+
+    // Send only aligned STOREs, reading ERROR all the while
+    fresh_core_reset("before aligned STOREs");
+    aligned = 0;
+    for (int c = 0; c < 4; c++) begin
+      push_products(c);
+      push_store_at(c, 0, 32'h0);
+      push_store_at(c, 1, 32'hffff_ffe0);
+      push_random(c, 100, 4'b1111, 1, 6);
+      aligned += align_stores(c);
+    end
+    reads = 0;
+    start = cycle;
+    while (!bench_idle() && cycle < start + 20000 && !finished) begin
+      ring_read(REG_ERROR, value);
+      check_error(value, 32'd0, "with only aligned STOREs");
+      reads++;
+    end
+    wait_idle(8000, "aligned STOREs");
+    $display("%0t: %0d ERROR reads during %0d aligned STOREs", $realtime, reads, aligned);
+    expect_error(32'd0, $sformatf("after %0d aligned STOREs", aligned), 4);
+
+    // Check rows, addresses and credits of unaligned STOREs against the model
+    for (int c = 0; c < 2; c++) begin
+      push_products(c);
+    end
+    wait_idle(1000, "products");
+    credit_hold = 1;
+    rows_seen = 0;
+    for (int k = 0; k < 3; k++) begin
+      for (int c = 0; c < 2; c++) begin
+        push_store_at(c, k, unaligned_address());
+      end
+    end
+    cycles(200);
+    if (rows_seen != CREDITS) begin
+      fail($sformatf("%0d rows of unaligned STOREs sent on 16 credits", rows_seen));
+    end
+    credit_hold = 0;
+    wait_idle(2000, "unaligned STOREs on held credits");
+    push_store_at(2, 0, 32'hffff_ffe1);
+    push_store_at(3, 1, 32'hffff_ff1f);
+    for (int k = 0; k < 16; k++) begin
+      credit_delay = random_range(0, 20);
+      push_store_at(k % 4, k % 4, unaligned_address());
+    end
+    wait_idle(4000, "unaligned STOREs at random credit delays");
+    credit_delay = 6;
+    expect_error(STORE_ADDRESS_FLAG, "after unaligned STOREs on held and late credits", 2);
+
+    // Let bit 5 rise while reads stream, at five phases of the ring clock
+    for (int phase = 0; phase < 5; phase++) begin
+      check_flag_rise(phase % 4, phase, 1'b0);
+    end
+    check_flag_rise(2, 5, 1'b1);
+
+    // Reset the ring domain alone in mid-traffic and read in its first ring cycles
+    for (int round = 0; round < 2; round++) begin
+      push_random(round, 40, 4'b1111, 1, 8);
+      push_random(round + 2, 40, 4'b1111, 1, 8);
+      cycles(random_range(100, 200));
+      $display("%0t: ring_rst_n alone in mid-traffic with bit 5 set", $realtime);
+      if (round == 0) begin
+        ring_reset_reads(REG_ERROR, REG_REVISION, first, second);
+        check_error(first, STORE_ADDRESS_FLAG, "in the first ring cycle after ring_rst_n");
+        $display("%0t: ERROR %08h in the first ring cycle after ring_rst_n", $realtime, first);
+        check_revision("second ring cycle after ring_rst_n", second);
+      end else begin
+        ring_reset_reads(REG_REVISION, REG_ERROR, first, second);
+        check_revision("first ring cycle after ring_rst_n", first);
+        check_error(second, STORE_ADDRESS_FLAG, "in the second ring cycle after ring_rst_n");
+        $display("%0t: ERROR %08h in the second ring cycle after ring_rst_n", $realtime, second);
+      end
+      wait_idle(8000, "traffic across ring_rst_n");
+      expect_error(STORE_ADDRESS_FLAG, "after ring_rst_n alone", 3);
+    end
+
+    // Let bit 5 rise while the ring domain alone is in reset
+    fresh_core_reset("before a set in ring reset");
+    ring_reset_request = 1;
+    @(ring_step_done);
+    ring_reset_time = $realtime;
+    ring_cycles(1);
+    addr = unaligned_address();
+    push_store_at(3, 2, addr);
+    ring_cycles(8);
+    ring_release_request = 1;
+    @(ring_step_done);
+    ring_release_time = $realtime;
+    wait_idle(1000, "STORE in ring reset");
+    set_time = (real'(first_row_log[3][0]) - 3.5) * clk_period_ns;
+    if (set_time <= ring_reset_time || set_time >= ring_release_time) begin
+      fail($sformatf("STORE at %08h set bit 5 at %0t, outside the ring reset from %0t to %0t", addr, set_time,
+                     ring_reset_time, ring_release_time));
+    end else begin
+      $display("%0t: STORE at %08h set bit 5 at %0t, inside the ring reset from %0t to %0t", $realtime, addr, set_time,
+               ring_reset_time, ring_release_time);
+    end
+    expect_error(STORE_ADDRESS_FLAG, $sformatf("after the STORE at %08h set it while ring_rst_n was asserted", addr), 2);
+
+    // Reset the core domain alone in mid-traffic
+    store_address_core_reset();
+
+    // Set bit 5 beside a beat with no reservation and a credit above 16, then clear all three
+    fresh_core_reset("before the three flags");
+    push_store_at(1, 0, aligned_address() | 32'h10);
+    wait_idle(1000, "unaligned STORE");
+    illegal_beat_core = 2;
+    cycles(4);
+    extra_credit_request = 1;
+    cycles(4);
+    expect_error(STORE_ADDRESS_FLAG | 32'h14, "after an unaligned STORE, a beat with no reservation and a credit above 16",
+                 2);
+    fresh_core_reset("after the three flags");
+    check_counters("store address");
+  endtask
+
   // Run the test named on the command line
   initial begin
     int seed;
@@ -3191,10 +3636,17 @@
       "slow_core":    test_slow_core();
       "core_reset":   test_core_reset();
       "ring_reset":   test_ring_reset();
-      "ring":         test_ring();
+      // The store address cases follow the ring run, since sign-off takes
+      // at most 12 runs.
+      "ring": begin
+        test_ring();
+        fresh_core_reset("before the store address cases");
+        test_store_address();
+      end
       "order":        test_order();
       "ring_node":    test_ring_node();
       "stalls":       test_stalls();
+      "store_address": test_store_address();
 `ifdef RING_CHAIN
       "ring_chain":   test_ring_chain();
 `else
