// Configuration ring node

module mxu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [41:0] ring_in_data,
  input  logic [3:0]  node_id,
  output logic        ring_out_valid,
  output logic [41:0] ring_out_data,
  output logic [3:0]  ctrl,
  input  logic [5:0]  error_flags,
  input  logic [31:0] outer_products,
  input  logic [31:0] swaps,
  input  logic [31:0] stalls
);

  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_ERROR = 4'd1;
  localparam logic [3:0] REG_OUTER_PRODUCTS = 4'd2;
  localparam logic [3:0] REG_SWAPS = 4'd3;
  localparam logic [3:0] REG_STALLS = 4'd4;
  localparam logic [3:0] REG_REVISION = 4'd5;

  // Base layers of release 4.4, metal revision 0
  localparam logic [7:0] BASE_RELEASE = 8'h44;
  localparam logic [7:0] METAL_REVISION = 8'd0;

  logic        in_done;
  logic        in_write;
  logic [3:0]  in_node;
  logic [3:0]  in_register;
  logic        hit;
  logic [31:0] read_data;

  // Flit fields
  assign in_done = ring_in_data[41];
  assign in_write = ring_in_data[40];
  assign in_node = ring_in_data[39:36];
  assign in_register = ring_in_data[35:32];

  assign hit = ring_in_valid && !in_done && (in_node == node_id);

  // Register read
  always_comb begin
    case (in_register)
      REG_CTRL:           read_data = {28'd0, ctrl};
      REG_ERROR:          read_data = {26'd0, error_flags};
      REG_OUTER_PRODUCTS: read_data = outer_products;
      REG_SWAPS:          read_data = swaps;
      REG_STALLS:         read_data = stalls;
      REG_REVISION:       read_data = {16'd0, BASE_RELEASE, METAL_REVISION};
      default:            read_data = 32'd0;
    endcase
  end

  // Forward every flit one cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data[41] <= in_done || hit;
    ring_out_data[40:32] <= ring_in_data[40:32];
    ring_out_data[31:0] <= (hit && !in_write) ? read_data : ring_in_data[31:0];
  end

  // Write CTRL
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ctrl <= 4'hF;
    end else if (hit && in_write && (in_register == REG_CTRL)) begin
      ctrl <= ring_in_data[3:0];
    end
  end

endmodule
