// Slice scan shift testbench

`timescale 1ns/1ps

module tb_scan_slice;

  logic       clk = 1'b0;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock
  always #5 clk = ~clk;

  // Slice with every functional input held
  mxu_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .op_valid     (1'b0),
    .op_mul       (1'b0),
    .op_bank      (1'b0),
    .op_a         (16'd0),
    .op_b         (64'd0),
    .swap_valid   (1'b0),
    .swap_bank    (1'b0),
    .swap_spill   (1'b0),
    .swap_fill    (1'b0),
    .swap_out_ctx (4'd0),
    .swap_in_ctx  (4'd0),
    .drain_valid  (1'b0),
    .drain_bank   (1'b0),
    .drain_row    (1'b0),
    .drain_data   (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift #(.CHAINS(4)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
