// 64 x 64 register file wrapper

module sram_64x64_1r1w (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Clock each port only in the cycles that access it
  // The macro draws power on every edge of its clock pins, whatever its
  // enables are. The enables stay on the macro, so it sees every access as
  // before.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Whole words only
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
