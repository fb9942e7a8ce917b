// Status counters and error flags

module mxu_ring_counters (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        event_outer_product,
  input  logic        event_swap,
  input  logic        event_stall,
  input  logic [3:0]  error_beat,
  input  logic        error_credit,
  input  logic        error_store_address,
  output logic [5:0]  error_flags,
  output logic [31:0] outer_products,
  output logic [31:0] swaps,
  output logic [31:0] stalls
);

  // Count events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outer_products <= 32'd0;
      swaps <= 32'd0;
      stalls <= 32'd0;
    end else begin
      outer_products <= outer_products + 32'(event_outer_product);
      swaps <= swaps + 32'(event_swap);
      stalls <= stalls + 32'(event_stall);
    end
  end

  // Sticky error flags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_flags <= 6'd0;
    end else begin
      error_flags <= error_flags | {error_store_address, error_credit, error_beat};
    end
  end

endmodule
