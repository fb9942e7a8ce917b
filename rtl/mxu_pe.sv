// Processing element

module mxu_pe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              op_valid,
  input  logic              op_mul,
  input  logic              op_bank,
  input  logic [7:0]        op_a,
  input  logic [7:0]        op_b,
  input  logic [1:0]        fill_enable,
  input  logic [31:0]       fill_data,
  output logic [1:0][31:0]  accumulator
);

  logic               copy_valid;
  logic               copy_mul;
  logic               copy_bank;
  logic signed [7:0]  copy_a;
  logic signed [7:0]  copy_b;
  logic               update_valid;
  logic               update_mul;
  logic               update_bank;
  logic signed [15:0] product;
  logic [31:0]        addend;
  logic [31:0]        result;

  // Copy the operation into this element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    copy_mul <= op_mul;
    copy_bank <= op_bank;
    copy_a <= op_a;
    copy_b <= op_b;
  end

  // Register the product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_mul <= copy_mul;
    update_bank <= copy_bank;
    product <= copy_a * copy_b;
  end

  // Add into the selected bank, or into zero for a multiply
  always_comb begin
    if (update_mul) begin
      addend = '0;
    end else begin
      addend = accumulator[update_bank];
    end
    result = addend + {{16{product[15]}}, product};
  end

  // Gate each bank on its own update or fill
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_enable;
    logic        bank_clk;
    logic [31:0] bank_value;

    assign bank_enable = (update_valid && update_bank == 1'(b)) || fill_enable[b];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (fill_enable[b]) begin
        bank_value <= fill_data;
      end else begin
        bank_value <= result;
      end
    end

    assign accumulator[b] = bank_value;
  end

  // Check that a swap fill and an update never meet on one bank
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(update_valid && fill_enable[update_bank]));

endmodule
