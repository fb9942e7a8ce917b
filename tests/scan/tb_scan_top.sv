// Top-level scan shift testbench

`timescale 1ns/1ps

module tb_scan_top;

  logic        clk = 1'b0;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Shift clock, which also drives ring_clk, because chain 31 holds the ring flops
  always #5 clk = ~clk;

  // Top level with both resets released and every functional input held
  mxu_top dut (
    .clk             (clk),
    .ring_clk        (clk),
    .rst_n           (1'b1),
    .ring_rst_n      (1'b1),
    .core0_cmd_valid (1'b0),
    .core0_cmd_op    (2'd0),
    .core0_cmd_tile  (2'd0),
    .core0_cmd_slot  (3'd0),
    .core0_cmd_addr  (32'd0),
    .core0_cmd_ready (),
    .core0_rsp_valid (),
    .core0_rsp_tile  (),
    .core0_rsp_load  (),
    .core0_rsp_slot  (),
    .core1_cmd_valid (1'b0),
    .core1_cmd_op    (2'd0),
    .core1_cmd_tile  (2'd0),
    .core1_cmd_slot  (3'd0),
    .core1_cmd_addr  (32'd0),
    .core1_cmd_ready (),
    .core1_rsp_valid (),
    .core1_rsp_tile  (),
    .core1_rsp_load  (),
    .core1_rsp_slot  (),
    .core2_cmd_valid (1'b0),
    .core2_cmd_op    (2'd0),
    .core2_cmd_tile  (2'd0),
    .core2_cmd_slot  (3'd0),
    .core2_cmd_addr  (32'd0),
    .core2_cmd_ready (),
    .core2_rsp_valid (),
    .core2_rsp_tile  (),
    .core2_rsp_load  (),
    .core2_rsp_slot  (),
    .core3_cmd_valid (1'b0),
    .core3_cmd_op    (2'd0),
    .core3_cmd_tile  (2'd0),
    .core3_cmd_slot  (3'd0),
    .core3_cmd_addr  (32'd0),
    .core3_cmd_ready (),
    .core3_rsp_valid (),
    .core3_rsp_tile  (),
    .core3_rsp_load  (),
    .core3_rsp_slot  (),
    .l2_ld_valid     (1'b0),
    .l2_ld_ready     (),
    .l2_ld_core      (2'd0),
    .l2_ld_data      (128'd0),
    .l2_st_valid     (),
    .l2_st_last      (),
    .l2_st_core      (),
    .l2_st_addr      (),
    .l2_st_data      (),
    .l2_st_credit    (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (42'd0),
    .ring_node_id    (4'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift #(.CHAINS(32)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
