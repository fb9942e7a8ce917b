// Grant and residency scheduler

module mxu_sched (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      head_valid,
  input  logic [3:0][1:0] head_op,
  input  logic [3:0][1:0] head_tile,
  input  logic [3:0][2:0] head_slot,
  output logic [3:0]      head_pop,
  input  logic [3:0][7:0] slot_pending,
  input  logic [3:0]      loads_waiting,
  input  logic            drain_active,
  input  logic            drain_bank,
  input  logic            credit_available,
  output logic            mac_grant,
  output logic            grant_valid,
  output logic [1:0]      grant_core,
  output logic [2:0]      grant_slot,
  output logic            grant_bank,
  output logic            grant_mul,
  output logic            store_grant,
  output logic [1:0]      store_core,
  output logic            store_bank,
  output logic [3:0]      swap_valid,
  output logic [3:0]      swap_bank,
  output logic [3:0]      swap_spill,
  output logic [3:0]      swap_fill,
  output logic [3:0][3:0] swap_out_ctx,
  output logic [3:0][3:0] swap_in_ctx,
  output logic            event_outer_product,
  output logic            event_swap,
  output logic            event_stall
);

  localparam logic [1:0] OP_MAC = 2'd1;
  localparam logic [1:0] OP_MUL = 2'd2;
  localparam logic [1:0] OP_STORE = 2'd3;

  localparam logic [1:0] SWAP_IDLE = 2'd0;
  localparam logic [1:0] SWAP_WAIT = 2'd1;
  localparam logic [1:0] SWAP_RUN = 2'd2;

  localparam logic [2:0] SWAP_RUN_CYCLES = 3'd5;
  localparam logic [3:0] PIN_GRANTS = 4'd8;

  // Bank tags and residency state
  logic [1:0]       bank_valid;
  logic [1:0][3:0]  bank_ctx;
  logic [1:0]       bank_dirty;
  logic [1:0]       bank_pinned;
  logic [1:0]       bank_pin_used;
  logic [1:0][3:0]  bank_pin_count;
  logic [1:0][2:0]  bank_update_age;
  logic             lru_bank;
  logic [15:0]      ctx_written;

  // Swap engine
  logic [1:0]       swap_state;
  logic             swap_target;
  logic [3:0]       swap_new_ctx;
  logic [2:0]       swap_count;
  logic             swap_busy;
  logic             swap_start;
  logic             swap_finish;

  // Round-robin masks, set above the last winner
  logic [3:0]       mac_mask;
  logic [3:0]       store_mask;
  logic [3:0]       swap_mask;

  // Head decode
  logic [3:0]       head_mac;
  logic [3:0]       head_store;
  logic [3:0]       mac_ready;
  logic [3:0]       store_ready;
  logic [3:0]       op_ready;
  logic [3:0][3:0]  head_ctx;
  logic [3:0][1:0]  tag_hit;
  logic [3:0]       resident;

  // Bank availability
  logic [1:0]       bank_open;
  logic [1:0]       mac_open;
  logic [1:0]       store_open;
  logic             victim;
  logic             victim_found;
  logic             swap_serve;
  logic [1:0]       victim_block;

  // Requests and grants
  logic [3:0]       mac_request;
  logic [3:0]       store_request;
  logic [3:0]       swap_request_q;
  logic [3:0]       swap_request;
  logic [3:0]       mac_winner;
  logic [3:0]       store_winner;
  logic [3:0]       swap_winner;
  logic             mac_bank;
  logic [1:0]       mac_core;
  logic [2:0]       mac_slot;
  logic             mac_mul;
  logic [3:0]       swap_ctx;
  logic [1:0]       bank_granted;
  logic [1:0]       core_ready_on_bank;
  logic [1:0]       core_ready_on_bank_q;

  function automatic logic [3:0] lowest_one(input logic [3:0] request);
    lowest_one[0] = request[0];
    lowest_one[1] = request[1] && !request[0];
    lowest_one[2] = request[2] && !request[1] && !request[0];
    lowest_one[3] = request[3] && !request[2] && !request[1] && !request[0];
  endfunction

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] mask);
    if ((request & mask) != 4'd0) begin
      round_robin = lowest_one(request & mask);
    end else begin
      round_robin = lowest_one(request);
    end
  endfunction

  function automatic logic [3:0] mask_above(input logic [3:0] winner);
    logic passed;
    passed = 1'b0;
    for (int k = 0; k < 4; k++) begin
      mask_above[k] = passed;
      passed = passed || winner[k];
    end
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (one_hot[k]) begin
        encode = encode | 2'(k);
      end
    end
  endfunction

  // Decode the queue heads
  for (genvar c = 0; c < 4; c++) begin : g_head
    assign head_mac[c] = head_valid[c] && (head_op[c] == OP_MAC || head_op[c] == OP_MUL);
    assign head_store[c] = head_valid[c] && head_op[c] == OP_STORE;
    assign mac_ready[c] = head_mac[c] && !slot_pending[c][head_slot[c]];
    assign store_ready[c] = head_store[c] && !loads_waiting[c] && !drain_active && credit_available;
    assign op_ready[c] = mac_ready[c] || store_ready[c];
    assign head_ctx[c] = {2'(c), head_tile[c]};

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign tag_hit[c][b] = bank_valid[b] && bank_ctx[b] == head_ctx[c];
    end

    assign resident[c] = (|tag_hit[c]) || (swap_busy && swap_new_ctx == head_ctx[c]);
  end

  // Choose the victim: an empty bank first, else the least recently granted unpinned bank
  always_comb begin
    victim_found = !bank_pinned[0] || !bank_pinned[1];
    if (!bank_pinned[0] && !bank_valid[0]) begin
      victim = 1'b0;
    end else if (!bank_pinned[1] && !bank_valid[1]) begin
      victim = 1'b1;
    end else if (!bank_pinned[lru_bank]) begin
      victim = lru_bank;
    end else begin
      victim = !lru_bank;
    end
  end

  // Register bank requests, then serve one a cycle while no swap is in progress. A
  // request stays valid for a cycle because its head cannot change until it is resident.
  assign swap_busy = swap_state != SWAP_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_request_q <= 4'd0;
    end else begin
      swap_request_q <= op_ready & ~resident & {4{!swap_busy}};
    end
  end

  assign swap_request = swap_request_q & {4{!swap_busy}};
  assign swap_serve = (|swap_request) && victim_found;
  assign swap_winner = round_robin(swap_request, swap_mask);
  assign swap_ctx = {encode(swap_winner), head_tile[encode(swap_winner)]};

  // Grants skip the victim in the cycle it is chosen, so a busy bank cannot hold off a swap
  for (genvar b = 0; b < 2; b++) begin : g_open
    assign victim_block[b] = swap_serve && victim == 1'(b);
    assign bank_open[b] = !(swap_busy && swap_target == 1'(b)) && !victim_block[b];
    assign mac_open[b] = bank_open[b] && !(drain_active && drain_bank == 1'(b));
    assign store_open[b] = bank_open[b] && bank_update_age[b] == 3'd0;
  end

  // MAC and MUL grant
  for (genvar c = 0; c < 4; c++) begin : g_request
    assign mac_request[c] = mac_ready[c] && ((tag_hit[c][0] && mac_open[0]) || (tag_hit[c][1] && mac_open[1]));
    assign store_request[c] = store_ready[c] && ((tag_hit[c][0] && store_open[0]) || (tag_hit[c][1] && store_open[1]));
  end

  assign mac_winner = round_robin(mac_request, mac_mask);
  assign mac_grant = |mac_request;
  assign mac_core = encode(mac_winner);

  always_comb begin
    mac_bank = 1'b0;
    mac_slot = 3'd0;
    mac_mul = 1'b0;
    store_bank = 1'b0;
    for (int c = 0; c < 4; c++) begin
      mac_bank = mac_bank || (mac_winner[c] && tag_hit[c][1]);
      mac_slot = mac_slot | ({3{mac_winner[c]}} & head_slot[c]);
      mac_mul = mac_mul || (mac_winner[c] && head_op[c] == OP_MUL);
      store_bank = store_bank || (store_winner[c] && tag_hit[c][1]);
    end
  end

  // STORE grant
  assign store_winner = round_robin(store_request, store_mask);
  assign store_grant = |store_request;
  assign store_core = encode(store_winner);

  assign head_pop = mac_winner | store_winner;

  // Register the MAC grant for the operand read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= mac_grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_core <= mac_core;
    grant_slot <= mac_slot;
    grant_bank <= mac_bank;
    grant_mul <= mac_mul;
  end

  // Advance the round-robin masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_mask <= 4'd0;
      store_mask <= 4'd0;
      swap_mask <= 4'd0;
    end else begin
      if (mac_grant) begin
        mac_mask <= mask_above(mac_winner);
      end
      if (store_grant) begin
        store_mask <= mask_above(store_winner);
      end
      if (swap_serve) begin
        swap_mask <= mask_above(swap_winner);
      end
    end
  end

  // Track grants per bank
  for (genvar b = 0; b < 2; b++) begin : g_bank_state
    assign bank_granted[b] = (mac_grant && mac_bank == 1'(b)) || (store_grant && store_bank == 1'(b));
    assign core_ready_on_bank[b] = op_ready[bank_ctx[b][3:2]] && head_tile[bank_ctx[b][3:2]] == bank_ctx[b][1:0];

    // Release the pin a cycle after its core had no ready operation on the tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        core_ready_on_bank_q[b] <= 1'b0;
      end else begin
        core_ready_on_bank_q[b] <= core_ready_on_bank[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_update_age[b] <= 3'd0;
      end else begin
        bank_update_age[b] <= {bank_update_age[b][1:0], mac_grant && mac_bank == 1'(b)};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[b] <= 1'b0;
        bank_dirty[b] <= 1'b0;
        bank_pinned[b] <= 1'b0;
        bank_pin_used[b] <= 1'b0;
        bank_pin_count[b] <= 4'd0;
      end else if (swap_finish && swap_target == 1'(b)) begin
        bank_valid[b] <= 1'b1;
        bank_dirty[b] <= 1'b0;
        bank_pinned[b] <= 1'b1;
        bank_pin_used[b] <= 1'b0;
        bank_pin_count[b] <= 4'd0;
      end else begin
        if (mac_grant && mac_bank == 1'(b)) begin
          bank_dirty[b] <= 1'b1;
        end
        if (bank_pinned[b] && bank_granted[b]) begin
          bank_pin_used[b] <= 1'b1;
          bank_pin_count[b] <= bank_pin_count[b] + 4'd1;
          if (bank_pin_count[b] == PIN_GRANTS - 4'd1) begin
            bank_pinned[b] <= 1'b0;
          end
        end else if (bank_pin_used[b] && !core_ready_on_bank_q[b]) begin
          bank_pinned[b] <= 1'b0;
        end
      end
    end

    // Context tag, updated when the incoming tile is in place
    always_ff @(posedge clk) begin
      if (swap_finish && swap_target == 1'(b)) begin
        bank_ctx[b] <= swap_new_ctx;
      end
    end
  end

  // Least recently granted bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_bank <= 1'b0;
    end else if (swap_finish) begin
      lru_bank <= !swap_target;
    end else if (bank_granted == 2'b01) begin
      lru_bank <= 1'b1;
    end else if (bank_granted == 2'b10) begin
      lru_bank <= 1'b0;
    end
  end

  // Written bit per context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_written <= 16'd0;
    end else if (mac_grant) begin
      ctx_written[{mac_core, head_tile[mac_core]}] <= 1'b1;
    end
  end

  // Start the swap once the victim's last update has landed and its drain has read its last row
  assign swap_start = swap_state == SWAP_WAIT && bank_update_age[swap_target] == 3'd0 && !(drain_active && drain_bank == swap_target);
  assign swap_finish = swap_state == SWAP_RUN && swap_count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_state <= SWAP_IDLE;
      swap_count <= 3'd0;
    end else begin
      case (swap_state)
        SWAP_IDLE: begin
          if (swap_serve) begin
            swap_state <= SWAP_WAIT;
          end
        end
        SWAP_WAIT: begin
          if (swap_start) begin
            swap_state <= SWAP_RUN;
            swap_count <= SWAP_RUN_CYCLES;
          end
        end
        default: begin
          if (swap_finish) begin
            swap_state <= SWAP_IDLE;
          end else begin
            swap_count <= swap_count - 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (swap_serve) begin
      swap_target <= victim;
      swap_new_ctx <= swap_ctx;
    end
  end

  // Swap launch flops, one set per slice
  for (genvar i = 0; i < 4; i++) begin : g_swap_launch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        swap_valid[i] <= 1'b0;
      end else begin
        swap_valid[i] <= swap_start;
      end
    end

    always_ff @(posedge clk) begin
      swap_bank[i] <= swap_target;
      swap_spill[i] <= bank_valid[swap_target] && bank_dirty[swap_target];
      swap_fill[i] <= ctx_written[swap_new_ctx];
      swap_out_ctx[i] <= bank_ctx[swap_target];
      swap_in_ctx[i] <= swap_new_ctx;
    end
  end

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_outer_product <= 1'b0;
      event_swap <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      event_outer_product <= mac_grant;
      event_swap <= swap_start;
      event_stall <= (|mac_ready) && !mac_grant;
    end
  end

  // No grant to a bank under swap or chosen as victim
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) mac_grant |-> !(swap_busy && swap_target == mac_bank) && !(swap_serve && victim == mac_bank));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_grant |-> !(swap_busy && swap_target == store_bank) && !(swap_serve && victim == store_bank));

  // An update lands before the STORE reads its tile, and before the swap reads the bank
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_grant |-> bank_update_age[store_bank] == 3'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) swap_start |-> !(mac_grant && mac_bank == swap_target));

  // One context per bank
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_valid == 2'b11 |-> bank_ctx[0] != bank_ctx[1]);

endmodule
