// Reset settling counter

module mxu_ring_settle #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  output logic settled
);

  localparam int WIDTH = $clog2(CYCLES);

  logic [WIDTH-1:0] count;

  if (CYCLES < 2) begin : g_cycles_check
    $error("mxu_ring_settle: CYCLES must be 2 or more");
  end

  // Count cycles after the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      count <= count + 1'b1;
      settled <= (count == WIDTH'(CYCLES - 1));
    end
  end

endmodule
