// Core command port

module mxu_cmd_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        scan_en,
  input  logic        core_enable,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [1:0]  cmd_tile,
  input  logic [2:0]  cmd_slot,
  input  logic [31:0] cmd_addr,
  output logic        rsp_load,
  output logic [2:0]  rsp_slot,
  input  logic [7:0]  slot_pending,
  input  logic        store_in_drain,
  output logic        reserve,
  output logic [2:0]  reserve_slot,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [1:0]  head_tile,
  output logic [2:0]  head_slot,
  output logic [31:0] head_addr
);

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_MAC = 2'd1;
  localparam logic [1:0] OP_MUL = 2'd2;
  localparam logic [1:0] OP_STORE = 2'd3;

  localparam int ENTRY_BITS = 39;
  localparam int BUFFER_DEPTH = 4;
  localparam int STORAGE_DEPTH = 7;

  // Entry fields: op 38:37, tile 36:35, slot 34:32, addr 31:0
  logic                  cmd_valid_q;
  logic                  cmd_ready_q;
  logic [ENTRY_BITS-1:0] in_entry;
  logic                  in_valid;

  logic [ENTRY_BITS-1:0] buffer_entry [BUFFER_DEPTH];
  logic [2:0]            buffer_count;
  logic [2:0]            buffer_count_next;
  logic [2:0]            push_index;
  logic                  buffer_pop;

  logic [ENTRY_BITS-1:0] buffer_head;
  logic                  buffer_head_valid;
  logic [1:0]            buffer_head_op;
  logic [2:0]            buffer_head_slot;
  logic                  buffer_head_load;

  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] storage_head;
  logic [ENTRY_BITS-1:0] storage_entry [STORAGE_DEPTH];
  logic [STORAGE_DEPTH-1:0] storage_valid;
  logic [2:0]            read_pointer;
  logic [2:0]            write_pointer;
  logic [2:0]            storage_count;
  logic                  storage_empty;
  logic                  queue_full;

  logic                  move;
  logic                  head_load;
  logic                  head_fill;
  logic                  storage_read;
  logic                  storage_write;

  logic                  slot_read_waiting;
  logic                  store_waiting;

  // Capture the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_ready_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_ready_q <= cmd_ready;
    end
  end

  // The input register is read only in the cycle after a handshake, as the
  // entry that in_valid pushes, so its clock runs only in handshake cycles.
  // Its enable comes from the cmd_valid pin and the cmd_ready flop.
  logic in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (cmd_valid && cmd_ready),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_entry <= {cmd_op, cmd_tile, cmd_slot, cmd_addr};
  end

  assign in_valid = cmd_valid_q && cmd_ready_q;

  // Decode the buffer head
  assign buffer_head = buffer_entry[0];
  assign buffer_head_valid = buffer_count != 3'd0;
  assign buffer_head_op = buffer_head[38:37];
  assign buffer_head_slot = buffer_head[34:32];
  assign buffer_head_load = buffer_head_valid && buffer_head_op == OP_LOAD;

  // Check the LOAD order rules against the queue
  always_comb begin
    slot_read_waiting = head_valid && (head_op == OP_MAC || head_op == OP_MUL) && head_slot == buffer_head_slot;
    store_waiting = store_in_drain || (head_valid && head_op == OP_STORE);
    for (int k = 0; k < STORAGE_DEPTH; k++) begin
      if (storage_valid[k] && (storage_entry[k][38:37] == OP_MAC || storage_entry[k][38:37] == OP_MUL) && storage_entry[k][34:32] == buffer_head_slot) begin
        slot_read_waiting = 1'b1;
      end
      if (storage_valid[k] && storage_entry[k][38:37] == OP_STORE) begin
        store_waiting = 1'b1;
      end
    end
  end

  assign reserve = buffer_head_load && !slot_pending[buffer_head_slot] && !slot_read_waiting && !store_waiting;
  assign reserve_slot = buffer_head_slot;

  // Move other commands into the queue
  assign queue_full = storage_count == 3'(STORAGE_DEPTH);
  assign move = buffer_head_valid && !buffer_head_load && !queue_full;
  assign buffer_pop = reserve || move;

  // Command buffer
  assign push_index = buffer_count - {2'b00, buffer_pop};
  assign buffer_count_next = buffer_count + {2'b00, in_valid} - {2'b00, buffer_pop};

  // Each entry takes a clock only when it loads: a push into it or a pop
  // that shifts the buffer. It holds its value in every other cycle, as the
  // multiplexer did before.
  // Each entry is a register of its own, since entries on separate gated
  // clocks in one array would be read as a memory.
  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : g_buffer
    logic                  buffer_clk;
    logic [ENTRY_BITS-1:0] entry_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid && push_index == 3'(k)) || buffer_pop),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (in_valid && push_index == 3'(k)) begin
        entry_value <= in_entry;
      end else begin
        entry_value <= buffer_entry[(k + 1) % BUFFER_DEPTH];
      end
    end

    assign buffer_entry[k] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 3'd0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  // Open the port for one more command after the one in the input flops
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= rst_n && core_enable && ({1'b0, buffer_count_next} + {3'b000, cmd_ready} <= 4'd3);
    end
  end

  // Respond to a reserved LOAD
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      rsp_load <= 1'b0;
      rsp_slot <= 3'd0;
    end else begin
      rsp_load <= reserve;
      if (reserve) begin
        rsp_slot <= buffer_head_slot;
      end
    end
  end

  // Queue head register. Storage writes do not wait for the grant, so a command
  // that passes straight to an emptied head is written and read in one cycle.
  assign storage_empty = storage_count == 3'd0;
  assign storage_write = move && head_valid;
  assign storage_read = head_pop && (!storage_empty || move);
  assign head_load = head_pop || !head_valid;

  always_comb begin
    storage_head = buffer_head;
    for (int k = 0; k < STORAGE_DEPTH; k++) begin
      if (!storage_empty && read_pointer == 3'(k)) begin
        storage_head = storage_entry[k];
      end
    end
  end

  assign head_fill = !storage_empty || move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= head_fill;
    end
  end

  // The head register takes a clock only when a command enters it. Every
  // reader of head_op, head_tile, head_slot and head_addr qualifies them
  // with head_valid, so the value that an emptied head keeps is not read.
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load && head_fill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= storage_head;
  end

  assign head_op = head_entry[38:37];
  assign head_tile = head_entry[36:35];
  assign head_slot = head_entry[34:32];
  assign head_addr = head_entry[31:0];

  // Queue storage behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storage_valid <= '0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      storage_count <= 3'd0;
    end else begin
      for (int k = 0; k < STORAGE_DEPTH; k++) begin
        if (storage_read && read_pointer == 3'(k)) begin
          storage_valid[k] <= 1'b0;
        end else if (storage_write && write_pointer == 3'(k)) begin
          storage_valid[k] <= 1'b1;
        end
      end
      if (storage_read) begin
        read_pointer <= (read_pointer == 3'(STORAGE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (storage_write) begin
        write_pointer <= (write_pointer == 3'(STORAGE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      storage_count <= storage_count + {2'b00, storage_write} - {2'b00, storage_read};
    end
  end

  // Gate the clock of each storage entry, which is written once per command
  for (genvar k = 0; k < STORAGE_DEPTH; k++) begin : g_storage
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (storage_write && write_pointer == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= buffer_head;
    end

    assign storage_entry[k] = entry_value;
  end

  // Port invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> buffer_count < 3'(BUFFER_DEPTH) || buffer_pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !head_valid |-> storage_empty);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_pop |-> head_valid);

endmodule
