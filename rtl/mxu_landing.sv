// L2 load return and landing order

module mxu_landing (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ready_rst_n,
  input  logic            l2_ld_valid,
  output logic            l2_ld_ready,
  input  logic [1:0]      l2_ld_core,
  input  logic [127:0]    l2_ld_data,
  input  logic [3:0]      reserve,
  input  logic [3:0][2:0] reserve_slot,
  output logic [3:0][7:0] slot_pending,
  output logic [3:0]      loads_waiting,
  output logic            beat_write,
  output logic [1:0]      beat_core,
  output logic [2:0]      beat_slot,
  output logic [127:0]    beat_data,
  output logic [3:0]      error_beat
);

  localparam int ORDER_DEPTH = 8;

  logic         beat_valid_q;
  logic [1:0]   beat_core_q;
  logic [127:0] beat_data_q;

  logic [2:0]   order_slot [4][ORDER_DEPTH];
  logic [3:0]   order_count [4];
  logic [2:0]   order_head [4];
  logic [3:0]   beat_lands;
  logic [3:0]   beat_dropped;

  // Keep the port open outside reset
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      l2_ld_ready <= 1'b0;
    end else begin
      l2_ld_ready <= rst_n;
    end
  end

  // Capture the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= l2_ld_valid && l2_ld_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_core_q <= l2_ld_core;
    beat_data_q <= l2_ld_data;
  end

  // Land the beat in the oldest reservation of its core. The landing order takes a
  // reservation one cycle late, which is still before its beat can reach the pins.
  for (genvar c = 0; c < 4; c++) begin : g_core
    logic       order_push;
    logic [2:0] order_push_slot;
    logic [2:0] read_pointer;
    logic [2:0] write_pointer;

    assign beat_lands[c] = beat_valid_q && beat_core_q == 2'(c) && order_count[c] != 4'd0;
    assign beat_dropped[c] = beat_valid_q && beat_core_q == 2'(c) && order_count[c] == 4'd0;
    assign loads_waiting[c] = |slot_pending[c];
    assign order_head[c] = order_slot[c][read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_push <= 1'b0;
      end else begin
        order_push <= reserve[c];
      end
    end

    always_ff @(posedge clk) begin
      order_push_slot <= reserve_slot[c];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_count[c] <= 4'd0;
        read_pointer <= 3'd0;
        write_pointer <= 3'd0;
      end else begin
        order_count[c] <= order_count[c] + {3'b000, order_push} - {3'b000, beat_lands[c]};
        if (order_push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (beat_lands[c]) begin
          read_pointer <= read_pointer + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (order_push) begin
        order_slot[c][write_pointer] <= order_push_slot;
      end
    end

    for (genvar s = 0; s < 8; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_pending[c][s] <= 1'b0;
        end else if (reserve[c] && reserve_slot[c] == 3'(s)) begin
          slot_pending[c][s] <= 1'b1;
        end else if (beat_lands[c] && order_head[c] == 3'(s)) begin
          slot_pending[c][s] <= 1'b0;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reserve[c] |-> !slot_pending[c][reserve_slot[c]]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) order_push |-> order_count[c] < 4'(ORDER_DEPTH) || beat_lands[c]);
  end

  // Write port towards the slots
  assign beat_write = |beat_lands;
  assign beat_core = beat_core_q;
  assign beat_slot = order_head[beat_core_q];
  assign beat_data = beat_data_q;

  // Flag a beat without a reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_beat <= 4'd0;
    end else begin
      error_beat <= beat_dropped;
    end
  end

endmodule
