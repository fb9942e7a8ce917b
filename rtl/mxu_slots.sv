// Operand slots

module mxu_slots (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   beat_write,
  input  logic [1:0]             beat_core,
  input  logic [2:0]             beat_slot,
  input  logic [127:0]           beat_data,
  output logic [3:0][7:0][127:0] slot_data,
  output logic [3:0][7:0]        slot_written
);

  for (genvar c = 0; c < 4; c++) begin : g_core
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic         write_enable;
      logic         slot_clk;
      logic [127:0] slot_value;

      assign write_enable = beat_write && beat_core == 2'(c) && beat_slot == 3'(s);

      // Gate the clock of each slot, so its 128 flops need no load multiplexer
      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      // Slot data needs no reset, the written bit masks it
      always_ff @(posedge slot_clk) begin
        slot_value <= beat_data;
      end

      assign slot_data[c][s] = slot_value;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_written[c][s] <= 1'b0;
        end else if (write_enable) begin
          slot_written[c][s] <= 1'b1;
        end
      end
    end
  end

endmodule
