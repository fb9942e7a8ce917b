// Slice reset testbench
//
// Drives one mxu_slice at its ports and checks drain_data against the
// interface's slice rules alone: the row of a drain requested in cycle p is
// registered at the end of p + 1, drain_data is zero in every other cycle,
// and a reset registers zero from its second cycle on. The run starts in
// reset from whatever state the slice's registers hold at power-up, which
// the simulator draws at random where it is told to, then runs operations
// and drains with further resets of one to four cycles among them.
//
// After every rising edge k, drain_data must be zero unless rst_n and
// drain_valid were both high at edge k - 1. Only the cycle after the first
// edge is not checked, since no cycle before it is known. Swaps are not
// driven.
//
// Plusargs: +seed=N (the traffic), +cycles=N, +period_ns=T.

`timescale 1ns/1ps

module tb_slice_reset #(
  parameter int COLUMNS = 8
);

  localparam int MAX_ERRORS = 20;
  localparam int POWER_UP_RESET = 4;

  real clk_period_ns;
  int  seed;
  int  cycles;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  op_valid = 1'b0;
  logic                  op_mul = 1'b0;
  logic                  op_bank = 1'b0;
  logic [15:0]           op_a = '0;
  logic [8*COLUMNS-1:0]  op_b = '0;
  logic                  drain_valid = 1'b0;
  logic                  drain_bank = 1'b0;
  logic                  drain_row = 1'b0;
  logic [32*COLUMNS-1:0] drain_data;
  logic [3:0]            scan_out;

  mxu_slice #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_valid     (op_valid),
    .op_mul       (op_mul),
    .op_bank      (op_bank),
    .op_a         (op_a),
    .op_b         (op_b),
    .swap_valid   (1'b0),
    .swap_bank    (1'b0),
    .swap_spill   (1'b0),
    .swap_fill    (1'b0),
    .swap_out_ctx (4'd0),
    .swap_in_ctx  (4'd0),
    .drain_valid  (drain_valid),
    .drain_bank   (drain_bank),
    .drain_row    (drain_row),
    .drain_data   (drain_data),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // Inputs as sampled at the previous edge
  int   edges = 0;
  int   errors = 0;
  int   checked = 0;
  int   checked_in_reset = 0;
  int   rows_seen = 0;
  logic rst_n_at_edge = 1'b0;
  logic drain_at_edge = 1'b0;

  always @(posedge clk) begin
    logic may_hold_row;
    may_hold_row = rst_n_at_edge && drain_at_edge;
    edges <= edges + 1;
    rst_n_at_edge <= rst_n;
    drain_at_edge <= drain_valid;
    // drain_data after this edge, read once the edge's updates have landed
    #(clk_period_ns / 4);
    if (edges >= 2 && !may_hold_row) begin
      checked++;
      if (!rst_n) checked_in_reset++;
      if (drain_data !== '0) begin
        errors++;
        if (errors <= MAX_ERRORS) begin
          $display("ERROR slice reset: edge %0d, rst_n %b: drain_data is %h without a drain request at the edge before",
            edges, rst_n, drain_data);
        end
      end
    end else if (may_hold_row) begin
      rows_seen++;
    end
  end

  always #(clk_period_ns / 2) clk = ~clk;

  // Drive the inputs just after each falling edge
  task automatic next_cycle();
    @(negedge clk);
    #(clk_period_ns / 8);
  endtask

  task automatic idle();
    op_valid = 1'b0;
    drain_valid = 1'b0;
  endtask

  task automatic random_cycle();
    op_valid = ($urandom % 2) == 0;
    op_mul = $urandom;
    op_bank = $urandom;
    op_a = $urandom;
    for (int j = 0; j < COLUMNS; j++) op_b[8*j +: 8] = $urandom;
    drain_valid = ($urandom % 3) == 0;
    drain_bank = $urandom;
    drain_row = $urandom;
  endtask

  int resets = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    void'($urandom(seed));
    $display("slice reset: COLUMNS %0d, traffic seed %0d, %0d cycles, power-up reset of %0d cycles",
      COLUMNS, seed, cycles, POWER_UP_RESET);

    // Power-up: reset from time 0, with requests held low
    rst_n = 1'b0;
    idle();
    repeat (POWER_UP_RESET) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    // Traffic with resets of one to four cycles among it
    for (int c = 0; c < cycles; c++) begin
      random_cycle();
      if (($urandom % 40) == 0) begin
        int length;
        length = 1 + $urandom % 4;
        resets++;
        rst_n = 1'b0;
        repeat (length) begin
          next_cycle();
          random_cycle();
        end
        rst_n = 1'b1;
      end
      next_cycle();
    end
    idle();
    repeat (4) next_cycle();

    $display("slice reset: %0d cycles checked for zero (%0d in reset), %0d cycles after a request, %0d resets in traffic",
      checked, checked_in_reset, rows_seen, resets);
    if (checked_in_reset < POWER_UP_RESET - 2 || rows_seen == 0) begin
      $display("ERROR slice reset: too few cycles checked");
      errors++;
    end
    if (errors == 0) $display("SLICE RESET PASS");
    else $display("SLICE RESET FAIL");
    $finish;
  end

endmodule
