// Operand read and slice launch

module mxu_spine #(
  parameter int COLUMNS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        grant_valid,
  input  logic [1:0]                  grant_core,
  input  logic [2:0]                  grant_slot,
  input  logic                        grant_bank,
  input  logic                        grant_mul,
  input  logic [3:0][7:0][127:0]      slot_data,
  input  logic [3:0][7:0]             slot_written,
  output logic [3:0]                  op_valid,
  output logic [3:0]                  op_mul,
  output logic [3:0]                  op_bank,
  output logic [3:0][15:0]            op_a,
  output logic [3:0][8*COLUMNS-1:0]   op_b
);

  logic [3:0][127:0] core_operand;
  logic [127:0]      operand;

  // Read the granted slot of every core, then pick the core
  for (genvar c = 0; c < 4; c++) begin : g_core
    assign core_operand[c] = slot_written[c][grant_slot] ? slot_data[c][grant_slot] : 128'd0;
  end

  assign operand = core_operand[grant_core];

  // Launch flops, one set per slice to balance the wires to its pins
  for (genvar i = 0; i < 4; i++) begin : g_launch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[i] <= 1'b0;
      end else begin
        op_valid[i] <= grant_valid;
      end
    end

    always_ff @(posedge clk) begin
      op_mul[i] <= grant_mul;
      op_bank[i] <= grant_bank;
      op_a[i] <= operand[16*i +: 16];
      op_b[i] <= operand[64 +: 8*COLUMNS];
    end
  end

endmodule
