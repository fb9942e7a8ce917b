// Grid slice partition

module mxu_slice #(
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  op_valid,
  input  logic                  op_mul,
  input  logic                  op_bank,
  input  logic [15:0]           op_a,
  input  logic [8*COLUMNS-1:0]  op_b,
  input  logic                  swap_valid,
  input  logic                  swap_bank,
  input  logic                  swap_spill,
  input  logic                  swap_fill,
  input  logic [3:0]            swap_out_ctx,
  input  logic [3:0]            swap_in_ctx,
  input  logic                  drain_valid,
  input  logic                  drain_bank,
  input  logic                  drain_row,
  output logic [32*COLUMNS-1:0] drain_data,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int HALF = COLUMNS / 2;

  // Reject sizes that do not fill whole quarters of the backing store
  if (COLUMNS != 6 && COLUMNS != 8) begin : g_columns_check
    $fatal(1, "mxu_slice: COLUMNS is %0d, but only 6 and 8 are supported", COLUMNS);
  end

  logic                  op_valid_q;
  logic                  op_mul_q;
  logic                  op_bank_q;
  logic [15:0]           op_a_q;
  logic [8*COLUMNS-1:0]  op_b_q;
  logic                  swap_valid_q;
  logic                  swap_bank_q;
  logic                  swap_spill_q;
  logic                  swap_fill_q;
  logic [3:0]            swap_out_ctx_q;
  logic [3:0]            swap_in_ctx_q;
  logic                  drain_valid_q;
  logic                  drain_bank_q;
  logic                  drain_row_q;

  logic [1:0][1:0][32*COLUMNS-1:0] bank_rows;
  logic [1:0][COLUMNS-1:0][1:0][31:0] pe_accumulator;
  logic [1:0][COLUMNS-1:0][1:0]       pe_fill_enable;
  logic [1:0][COLUMNS-1:0][31:0]      pe_fill_data;
  logic [3:0][1:0]                    fill_enable;
  logic [HALF-1:0][31:0]              fill_data;

  logic                  memory_read_enable;
  logic [5:0]            memory_read_address;
  logic [1:0][63:0]      memory_read_data;
  logic                  memory_write_enable;
  logic [5:0]            memory_write_address;
  logic [1:0][63:0]      memory_write_data;

  // Register the port inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      swap_valid_q <= 1'b0;
      drain_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
      swap_valid_q <= swap_valid;
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_mul_q <= op_mul;
    op_bank_q <= op_bank;
    op_a_q <= op_a;
    op_b_q <= op_b;
    swap_bank_q <= swap_bank;
    swap_spill_q <= swap_spill;
    swap_fill_q <= swap_fill;
    swap_out_ctx_q <= swap_out_ctx;
    swap_in_ctx_q <= swap_in_ctx;
    drain_bank_q <= drain_bank;
    drain_row_q <= drain_row;
  end

  // Build the PE array, quarter 2r+h holding columns HALF*h to HALF*h+HALF-1 of row r
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      assign pe_fill_enable[r][j] = fill_enable[2*r + j/HALF];
      assign pe_fill_data[r][j] = fill_data[j%HALF];
      assign bank_rows[0][r][32*j +: 32] = pe_accumulator[r][j][0];
      assign bank_rows[1][r][32*j +: 32] = pe_accumulator[r][j][1];

      mxu_pe u_pe (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .op_valid    (op_valid_q),
        .op_mul      (op_mul_q),
        .op_bank     (op_bank_q),
        .op_a        (op_a_q[8*r +: 8]),
        .op_b        (op_b_q[8*j +: 8]),
        .fill_enable (pe_fill_enable[r][j]),
        .fill_data   (pe_fill_data[r][j]),
        .accumulator (pe_accumulator[r][j])
      );
    end
  end

  // Sequence swaps through the backing store
  mxu_slice_swap #(
    .COLUMNS (COLUMNS)
  ) u_swap (
    .clk           (clk),
    .rst_n         (rst_n),
    .swap_valid    (swap_valid_q),
    .swap_bank     (swap_bank_q),
    .swap_spill    (swap_spill_q),
    .swap_fill     (swap_fill_q),
    .swap_out_ctx  (swap_out_ctx_q),
    .swap_in_ctx   (swap_in_ctx_q),
    .bank_rows     (bank_rows),
    .read_enable   (memory_read_enable),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .fill_enable   (fill_enable),
    .fill_data     (fill_data)
  );

  for (genvar m = 0; m < 2; m++) begin : g_memory
    sram_64x64_1r1w u_memory (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (memory_read_enable),
      .read_address  (memory_read_address),
      .read_data     (memory_read_data[m]),
      .write_enable  (memory_write_enable),
      .write_address (memory_write_address),
      .write_data    (memory_write_data[m])
    );
  end

  // Drain one row, zero when idle
  // The drain data take a clock in a cycle with a request, to load the row,
  // and in the cycle after one, to load the zeros that the top's merge ORs
  // with the other slices. In the cycles between they hold zeros, which is
  // what they would load. drain_loaded is set in reset, so that the data
  // load zeros in reset and in the first cycle after it.
  logic drain_loaded;
  logic drain_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_loaded <= 1'b1;
    end else begin
      drain_loaded <= drain_valid_q;
    end
  end

  assign drain_enable = drain_valid_q || drain_loaded;

  // One gate a column, as for the PE banks
  for (genvar j = 0; j < COLUMNS; j++) begin : g_drain
    logic        drain_clk;
    logic [31:0] drain_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_enable),
      .test_enable (scan_en),
      .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      if (drain_valid_q) begin
        drain_value <= bank_rows[drain_bank_q][drain_row_q][32*j +: 32];
      end else begin
        drain_value <= '0;
      end
    end

    assign drain_data[32*j +: 32] = drain_value;
  end

  // Tie off the scan chains, which are stitched after placement
  assign scan_out = '0;

  // The two checks below look back one and two cycles, so each also needs
  // rst_n high over its window. A reset inside the window clears the
  // registers between the cycles that it compares.

  // Check that idle cycles drain zeros
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    {rst_n, $past(rst_n, 1)} === '1 && !$past(drain_valid_q, 1) |-> drain_data == '0);

  // Check that no update lands in a bank while its first quarter is read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    {rst_n, $past(rst_n, 1), $past(rst_n, 2)} === '1
    && swap_valid_q && $past(op_valid_q, 2) |-> $past(op_bank_q, 2) != swap_bank_q);

endmodule
