// Slice swap sequencer

module mxu_slice_swap #(
  parameter int COLUMNS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                swap_valid,
  input  logic                                swap_bank,
  input  logic                                swap_spill,
  input  logic                                swap_fill,
  input  logic [3:0]                          swap_out_ctx,
  input  logic [3:0]                          swap_in_ctx,
  input  logic [1:0][1:0][32*COLUMNS-1:0]     bank_rows,
  output logic                                read_enable,
  output logic [5:0]                          read_address,
  input  logic [1:0][63:0]                    read_data,
  output logic                                write_enable,
  output logic [5:0]                          write_address,
  output logic [1:0][63:0]                    write_data,
  output logic [3:0][1:0]                     fill_enable,
  output logic [COLUMNS/2-1:0][31:0]          fill_data
);

  localparam int HALF = COLUMNS / 2;

  logic       held_bank;
  logic       held_spill;
  logic       held_fill;
  logic [3:0] held_out_ctx;
  logic [3:0] held_in_ctx;
  logic [4:1] stage;
  logic       later_quarter;
  logic [1:0] quarter;
  logic       spill_bank;
  logic [32*COLUMNS-1:0] spill_row;
  logic [3:0][31:0]      spill_quarter;
  logic [3:0][31:0]      memory_quarter;

  // Hold the request for quarters 1 to 3
  always_ff @(posedge clk) begin
    if (swap_valid) begin
      held_bank <= swap_bank;
      held_spill <= swap_spill;
      held_fill <= swap_fill;
      held_out_ctx <= swap_out_ctx;
      held_in_ctx <= swap_in_ctx;
    end
  end

  // Step through the quarters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:1], swap_valid};
    end
  end

  // Quarter 0 comes straight from the port flops, so the memories see it in
  // the cycle after the request. Between swaps the quarter rests at 3, which
  // keeps the addresses still.
  always_comb begin
    later_quarter = stage[1] || stage[2] || stage[3];
    if (swap_valid) begin
      quarter = 2'd0;
    end else if (stage[1]) begin
      quarter = 2'd1;
    end else if (stage[2]) begin
      quarter = 2'd2;
    end else begin
      quarter = 2'd3;
    end
  end

  // Drive the memory ports from the port flops, then from the held request
  always_comb begin
    if (swap_valid) begin
      read_enable = swap_fill;
      read_address = {swap_in_ctx, quarter};
      write_enable = swap_spill;
      write_address = {swap_out_ctx, quarter};
      spill_bank = swap_bank;
    end else begin
      read_enable = held_fill && later_quarter;
      read_address = {held_in_ctx, quarter};
      write_enable = held_spill && later_quarter;
      write_address = {held_out_ctx, quarter};
      spill_bank = held_bank;
    end
  end

  // Split the old quarter, its first two columns to memory 0 and the rest to memory 1
  always_comb begin
    spill_row = bank_rows[spill_bank][quarter[1]];
    spill_quarter = '0;
    for (int k = 0; k < HALF; k++) begin
      if (quarter[0]) begin
        spill_quarter[k] = spill_row[32*(HALF+k) +: 32];
      end else begin
        spill_quarter[k] = spill_row[32*k +: 32];
      end
    end
    write_data[0] = {spill_quarter[1], spill_quarter[0]};
    write_data[1] = {spill_quarter[3], spill_quarter[2]};
  end

  // Write the read quarter, or zeros, into the bank one cycle later
  always_comb begin
    memory_quarter = {read_data[1], read_data[0]};
    for (int q = 0; q < 4; q++) begin
      fill_enable[q][0] = stage[q+1] && !held_bank;
      fill_enable[q][1] = stage[q+1] && held_bank;
    end
    for (int k = 0; k < HALF; k++) begin
      fill_data[k] = memory_quarter[k] & {32{held_fill}};
    end
  end

  // Check that the quarters of two swaps never overlap
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) swap_valid |-> !later_quarter);

endmodule
