// Mid-cycle reset testbench

`timescale 1ns/1ps

module tb_reset_mid_cycle;

  localparam int NODE = 5;
  localparam int REG_CTRL = 0;
  localparam logic [3:0] CTRL_RESET = 4'hf;
  localparam real FRACTIONS [3] = '{0.1, 0.5, 0.9};
  localparam int MAX_ERRORS = 20;

  // Clocks, resets and pins
  real         clk_period_ns;
  real         ring_period_ns = 5.0;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic [3:0]  cmd_ready;
  logic [3:0]  rsp_valid;
  logic [1:0]  rsp_tile [4];
  logic [3:0]  rsp_load;
  logic [2:0]  rsp_slot [4];
  logic        l2_ld_ready;
  logic        l2_st_valid;
  logic        l2_st_last;
  logic [1:0]  l2_st_core;
  logic [31:0] l2_st_addr;
  logic [255:0] l2_st_data;
  logic        ring_in_valid = 1'b0;
  logic [41:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [41:0] ring_out_data;
  logic [31:0] scan_out;

  mxu_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core0_cmd_valid (1'b0),
    .core0_cmd_ready (cmd_ready[0]),
    .core0_cmd_op    (2'd0),
    .core0_cmd_tile  (2'd0),
    .core0_cmd_slot  (3'd0),
    .core0_cmd_addr  (32'd0),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_tile  (rsp_tile[0]),
    .core0_rsp_load  (rsp_load[0]),
    .core0_rsp_slot  (rsp_slot[0]),
    .core1_cmd_valid (1'b0),
    .core1_cmd_ready (cmd_ready[1]),
    .core1_cmd_op    (2'd0),
    .core1_cmd_tile  (2'd0),
    .core1_cmd_slot  (3'd0),
    .core1_cmd_addr  (32'd0),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_tile  (rsp_tile[1]),
    .core1_rsp_load  (rsp_load[1]),
    .core1_rsp_slot  (rsp_slot[1]),
    .core2_cmd_valid (1'b0),
    .core2_cmd_ready (cmd_ready[2]),
    .core2_cmd_op    (2'd0),
    .core2_cmd_tile  (2'd0),
    .core2_cmd_slot  (3'd0),
    .core2_cmd_addr  (32'd0),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_tile  (rsp_tile[2]),
    .core2_rsp_load  (rsp_load[2]),
    .core2_rsp_slot  (rsp_slot[2]),
    .core3_cmd_valid (1'b0),
    .core3_cmd_ready (cmd_ready[3]),
    .core3_cmd_op    (2'd0),
    .core3_cmd_tile  (2'd0),
    .core3_cmd_slot  (3'd0),
    .core3_cmd_addr  (32'd0),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_tile  (rsp_tile[3]),
    .core3_rsp_load  (rsp_load[3]),
    .core3_rsp_slot  (rsp_slot[3]),
    .l2_ld_valid     (1'b0),
    .l2_ld_ready     (l2_ld_ready),
    .l2_ld_core      (2'd0),
    .l2_ld_data      (128'd0),
    .l2_st_valid     (l2_st_valid),
    .l2_st_last      (l2_st_last),
    .l2_st_core      (l2_st_core),
    .l2_st_addr      (l2_st_addr),
    .l2_st_data      (l2_st_data),
    .l2_st_credit    (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_node_id    (4'(NODE)),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

  // Terms watched, one per crossing sender
  // Each loads its holding register and sets its request. Its inputs are
  // registers of the sender's own clock, so it may change only at that
  // clock's rising edge, never when a reset falls between two edges.
  wire config_start = dut.u_ring.u_config_send.start;
  wire status_load = dut.u_ring.u_status_send.load;
  wire [3:0] core_enable = dut.u_ring.core_enable;

  // Bench state
  int      errors = 0;
  bit      watching = 0;
  realtime clk_edge = 0.0;
  realtime ring_edge = 0.0;
  int      config_changes = 0;
  int      status_changes = 0;
  int      cases_run = 0;
  int      cases_reached = 0;
  logic [3:0] enable_allowed [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endfunction

  function automatic void finish_bench();
    $display("reset mid cycle: %0d of %0d cases reached their term high, %0d CTRL and %0d status term changes between edges",
             cases_reached, cases_run, config_changes, status_changes);
    if (cases_reached != cases_run || cases_run != 2 * $size(FRACTIONS)) begin
      errors++;
      $display("ERROR %.3f ns: %0d cases ran and %0d reached their term high, expected %0d of each",
               $realtime, cases_run, cases_reached, 2 * $size(FRACTIONS));
    end
    if (errors == 0) begin
      $display("RESET MID CYCLE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("RESET MID CYCLE FAIL");
    end
    $finish;
  endfunction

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

  always @(posedge clk) begin
    clk_edge = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge = $realtime;
  end

  // Watch both terms between edges
  always @(config_start) begin
    if (watching && $realtime != ring_edge) begin
      config_changes++;
      fail($sformatf("CTRL start term went to %b %.3f ns after a ring_clk edge, with ring_rst_n %b",
                     config_start, $realtime - ring_edge, ring_rst_n));
    end
  end

  always @(status_load) begin
    if (watching && $realtime != clk_edge) begin
      status_changes++;
      fail($sformatf("status load term went to %b %.3f ns after a clk edge, with rst_n %b",
                     status_load, $realtime - clk_edge, rst_n));
    end
  end

  // Check that the ports only ever run on a CTRL value that was written
  // The enables are cleared while the core domain is in reset or settling.
  always @(core_enable) begin
    if (watching && !(core_enable inside {enable_allowed}) && !(core_enable == 4'h0 && !dut.u_ring.core_settled)) begin
      fail($sformatf("core enables became %h, not a written CTRL value", core_enable));
    end
  end

  // Watchdog
  initial begin
    #100000;
    fail("watchdog: the run is still going after 100 us");
    finish_bench();
  end

  // Ring write of one register, sent between two ring edges
  task automatic ring_write(int register, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b1, 4'(NODE), 4'(register), data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Wait until the core enables show a value
  task automatic wait_enable(logic [3:0] value, string what);
    int waited;
    waited = 0;
    while (core_enable !== value && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (core_enable !== value) begin
      fail($sformatf("%s: core enables %h after 200 ring cycles, expected %h", what, core_enable, value));
    end
  endtask

  // Bring both domains out of reset and let them settle
  task automatic bring_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1.3 rst_n = 1'b1;
    #0.7 ring_rst_n = 1'b1;
    enable_allowed = '{CTRL_RESET};
    wait_enable(CTRL_RESET, "bring-up");
  endtask

  // CTRL case: ring_rst_n falls in the ring cycle in which a CTRL transfer starts
  task automatic config_case(real fraction);
    int waited;
    cases_run++;
    ring_write(REG_CTRL, 32'h3);
    enable_allowed = '{CTRL_RESET, 4'h3};
    wait_enable(4'h3, "CTRL 0x3");
    repeat (10) @(posedge ring_clk);
    enable_allowed = '{CTRL_RESET, 4'h3, 4'hc};

    // Send the write, and find the cycle after its edge, with the start term high
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b1, 4'(NODE), 4'(REG_CTRL), 32'hc};
    waited = 0;
    do begin
      @(posedge ring_clk);
      #(ring_period_ns * 0.02);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      waited++;
    end while (config_start !== 1'b1 && waited < 20);
    #(ring_period_ns * (fraction - 0.02));
    if (config_start === 1'b1) begin
      cases_reached++;
    end else begin
      fail($sformatf("CTRL case at %.1f of a ring cycle: the start term was not high when ring_rst_n fell", fraction));
    end
    ring_rst_n = 1'b0;
    $display("reset mid cycle: ring_rst_n fell %.3f ns after a ring_clk edge, in the cycle in which CTRL 0x3 to 0xc starts",
             $realtime - ring_edge);

    // Hold, release, and see the reset value of CTRL arrive
    repeat (3) @(posedge ring_clk);
    #1.1 ring_rst_n = 1'b1;
    wait_enable(CTRL_RESET, "after the ring reset");
    enable_allowed = '{CTRL_RESET};
  endtask

  // Status case: rst_n falls in the clk cycle in which the status holding register loads
  task automatic status_case(real fraction);
    int waited;
    cases_run++;
    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period_ns * 0.02);
      waited++;
    end while (status_load !== 1'b1 && waited < 200);
    #(clk_period_ns * (fraction - 0.02));
    if (status_load === 1'b1) begin
      cases_reached++;
    end else begin
      fail($sformatf("status case at %.1f of a clk cycle: the load term was not high when rst_n fell", fraction));
    end
    rst_n = 1'b0;
    $display("reset mid cycle: rst_n fell %.3f ns after a clk edge, in the cycle in which the status holding register loads",
             $realtime - clk_edge);

    // Hold, release, and let the core side settle and send again
    repeat (3) @(posedge clk);
    #0.3 rst_n = 1'b1;
    enable_allowed = '{CTRL_RESET};
    wait_enable(CTRL_RESET, "after the core reset");
  endtask

  // Cases
  initial begin
    bring_up();
    watching = 1;
    foreach (FRACTIONS[i]) begin
      config_case(FRACTIONS[i]);
    end
    foreach (FRACTIONS[i]) begin
      status_case(FRACTIONS[i]);
    end
    repeat (20) @(posedge ring_clk);
    finish_bench();
  end

endmodule
