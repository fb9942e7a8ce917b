// Tile drain and L2 store port

module mxu_drain #(
  parameter int COLUMNS = 8,
  parameter int L2_STORE_CREDITS = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        north_rst_n,
  input  logic                        pin_rst_n,
  input  logic                        scan_en,
  input  logic                        store_grant,
  input  logic [1:0]                  store_core,
  input  logic                        store_bank,
  input  logic [3:0][1:0]             head_tile,
  input  logic [3:0][31:0]            head_addr,
  output logic                        drain_active,
  output logic                        drain_bank,
  output logic                        credit_available,
  output logic [3:0]                  store_in_drain,
  output logic [3:0]                  slice_drain_valid,
  output logic [3:0]                  slice_drain_bank,
  output logic [3:0]                  slice_drain_row,
  input  logic [3:0][32*COLUMNS-1:0]  slice_drain_data,
  output logic                        l2_st_valid,
  output logic                        l2_st_last,
  output logic [1:0]                  l2_st_core,
  output logic [31:0]                 l2_st_addr,
  output logic [255:0]                l2_st_data,
  input  logic                        l2_st_credit,
  output logic [3:0]                  rsp_valid,
  output logic [3:0][1:0]             rsp_tile,
  output logic                        error_credit,
  output logic                        error_store_address
);

  localparam int COUNT_BITS = $clog2(L2_STORE_CREDITS + 1);
  localparam logic [COUNT_BITS-1:0] CREDITS_FULL = COUNT_BITS'(L2_STORE_CREDITS);
  localparam int STAGES = 5;

  // Row sequencer
  logic [2:0]            next_row;
  logic [1:0]            drain_core;
  logic [1:0]            drain_tile;
  logic [31:0]           base_addr;

  logic                  row_issue;
  logic                  sequencer_issue;
  logic [2:0]            row;
  logic                  row_bank;
  logic [1:0]            row_core;
  logic [1:0]            row_tile;
  logic [31:0]           row_addr;
  logic                  row_last;

  // Credits
  logic [COUNT_BITS-1:0] credit_count;
  logic                  credit_overflow;
  logic [COUNT_BITS-1:0] credit_kept;
  logic [COUNT_BITS-1:0] credit_spent;
  logic [COUNT_BITS-1:0] credit_count_next;
  logic                  credit_pin;
  logic                  credit_return;

  // Row tags from issue to the pins
  logic [STAGES-1:0]     tag_valid;
  logic [STAGES-1:0]     tag_last;
  logic [1:0]            tag_core [STAGES];
  logic [31:0]           tag_addr [STAGES];

  // Last-row tags for the responses, kept in the south
  logic [STAGES-1:0]     done_valid;
  logic [1:0]            done_core [STAGES];
  logic [1:0]            done_tile [STAGES];

  logic [255:0]          merge_next;
  logic [255:0]          merge_data;

  // Pick the row: row 0 with the grant, the rest from the sequencer
  assign sequencer_issue = drain_active && credit_available;
  assign row_issue = store_grant || sequencer_issue;

  always_comb begin
    if (store_grant) begin
      row = 3'd0;
      row_bank = store_bank;
      row_core = store_core;
      row_tile = head_tile[store_core];
      row_addr = head_addr[store_core];
    end else begin
      row = next_row;
      row_bank = drain_bank;
      row_core = drain_core;
      row_tile = drain_tile;
      row_addr = {base_addr[31:5] + {24'd0, next_row}, base_addr[4:0]};
    end
  end

  assign row_last = row == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      next_row <= 3'd0;
    end else if (row_issue) begin
      drain_active <= !row_last;
      next_row <= row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_grant) begin
      base_addr <= head_addr[store_core];
      drain_bank <= store_bank;
      drain_tile <= head_tile[store_core];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_core <= 2'd0;
    end else if (store_grant) begin
      drain_core <= store_core;
    end
  end

  // Bring the credit pulse south from the pin flop, then count it
  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= l2_st_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= credit_pin;
    end
  end

  // Spend a credit at each row issue and drop a return above the limit. Both
  // outcomes are formed ahead of the issue, which selects one late.
  assign credit_overflow = credit_return && credit_count == CREDITS_FULL;
  assign credit_kept = credit_overflow ? credit_count : credit_count + COUNT_BITS'(credit_return);
  assign credit_spent = credit_count + COUNT_BITS'(credit_return) - COUNT_BITS'(1);
  assign credit_count_next = row_issue ? credit_spent : credit_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS_FULL;
      credit_available <= 1'b1;
      error_credit <= 1'b0;
    end else begin
      credit_count <= credit_count_next;
      credit_available <= row_issue ? credit_spent != '0 : credit_kept != '0;
      error_credit <= credit_overflow && !row_issue;
    end
  end

  // A STORE whose base address is not a multiple of 32 bytes. The term is
  // taken from the held base address and the tag of the row issued in the
  // cycle before, both registers, so that it loads no net of the grant, the
  // credit count or the merge.
  assign error_store_address = tag_valid[0] && base_addr[4:0] != 5'd0;

  // Row request launch, to the owning slice only
  for (genvar i = 0; i < 4; i++) begin : g_launch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_drain_valid[i] <= 1'b0;
      end else begin
        slice_drain_valid[i] <= row_issue && row[2:1] == 2'(i);
      end
    end

    always_ff @(posedge clk) begin
      slice_drain_bank[i] <= row_bank;
      slice_drain_row[i] <= row[0];
    end
  end

  // Carry the row tag beside the slice read, the merge and the output flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid[2:0] <= '0;
      tag_last[2:0] <= '0;
    end else begin
      tag_valid[2:0] <= {tag_valid[1:0], row_issue};
      tag_last[2:0] <= {tag_last[1:0], row_issue && row_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      tag_valid[3] <= 1'b0;
      tag_last[3] <= 1'b0;
    end else begin
      tag_valid[3] <= tag_valid[2];
      tag_last[3] <= tag_last[2];
    end
  end

  // Clear the output valids at the first edge of a core reset, with the readies
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      tag_valid[4] <= 1'b0;
      tag_last[4] <= 1'b0;
    end else begin
      tag_valid[4] <= tag_valid[3];
      tag_last[4] <= tag_last[3];
    end
  end

  // Reset the core tag, so that l2_st_core is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        tag_core[k] <= 2'd0;
      end
    end else begin
      tag_core[0] <= row_core;
      for (int k = 1; k < STAGES; k++) begin
        tag_core[k] <= tag_core[k-1];
      end
    end
  end

  // The address tags take a clock only when their input can change. The
  // row address changes only after an edge with a row issue or a reset, and
  // with the grant's multiplexer in a cycle with a row issue, so the first
  // stage loads in a cycle with a row issue and in the cycle after a row
  // issue or a reset cycle. Each later stage loads one cycle after the stage
  // before it. In every other cycle a stage would load the value it holds.
  logic                  row_issued;
  logic [STAGES-1:0]     addr_enable;

  always_ff @(posedge clk) begin
    row_issued <= row_issue || !rst_n;
    addr_enable[STAGES-1:1] <= addr_enable[STAGES-2:0];
  end

  assign addr_enable[0] = row_issue || row_issued;

  // Each stage is a register of its own, since stages on separate gated
  // clocks in one array would be read as a memory.
  for (genvar k = 0; k < STAGES; k++) begin : g_addr
    logic        addr_clk;
    logic [31:0] addr_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (addr_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_value <= k == 0 ? row_addr : tag_addr[k == 0 ? 0 : k-1];
    end

    assign tag_addr[k] = addr_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= {done_valid[STAGES-2:0], row_issue && row_last};
    end
  end

  always_ff @(posedge clk) begin
    done_core[0] <= row_core;
    done_tile[0] <= row_tile;
    for (int k = 1; k < STAGES; k++) begin
      done_core[k] <= done_core[k-1];
      done_tile[k] <= done_tile[k-1];
    end
  end

  // Merge the four slices, which drive zero when not read
  always_comb begin
    merge_next = '0;
    for (int i = 0; i < 4; i++) begin
      merge_next[32*COLUMNS-1:0] = merge_next[32*COLUMNS-1:0] | slice_drain_data[i];
    end
  end

  // The merge and the output data take a clock only when their input can
  // change. A slice's drain data change only in the two cycles after its
  // request flop was set: they load the row, then the zeros of an idle
  // cycle. merge_loads[k] is high k + 1 cycles after a cycle with a request
  // flop set, so the merge loads in the cycles with merge_loads[1] or [2]
  // and the output data one cycle later. In every other cycle each would
  // load the value it holds. The flags are set in reset, so both load in
  // reset and in the first cycles after it.
  logic [3:0]            merge_loads;
  logic                  merge_enable;
  logic                  data_enable;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      merge_loads <= '1;
    end else begin
      merge_loads <= {merge_loads[2:0], |slice_drain_valid};
    end
  end

  assign merge_enable = merge_loads[1] || merge_loads[2];
  assign data_enable = merge_loads[2] || merge_loads[3];

  // One gate a column of each
  for (genvar j = 0; j < 8; j++) begin : g_merge
    logic merge_clk;
    logic data_clk;

    clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (merge_enable),
      .test_enable (scan_en),
      .gated_clk   (merge_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge merge_clk) begin
      merge_data[32*j +: 32] <= merge_next[32*j +: 32];
    end

    always_ff @(posedge data_clk) begin
      l2_st_data[32*j +: 32] <= merge_data[32*j +: 32];
    end
  end

  // Output flops at the north pins
  assign l2_st_valid = tag_valid[STAGES-1];
  assign l2_st_last = tag_last[STAGES-1];
  assign l2_st_core = tag_core[STAGES-1];
  assign l2_st_addr = tag_addr[STAGES-1];

  // Store response, one cycle after the last row is on the pins
  for (genvar c = 0; c < 4; c++) begin : g_response
    always_ff @(posedge clk) begin
      if (!pin_rst_n) begin
        rsp_valid[c] <= 1'b0;
        rsp_tile[c] <= 2'd0;
      end else begin
        rsp_valid[c] <= done_valid[STAGES-1] && done_core[STAGES-1] == 2'(c);
        if (done_valid[STAGES-1] && done_core[STAGES-1] == 2'(c)) begin
          rsp_tile[c] <= done_tile[STAGES-1];
        end
      end
    end

    // A STORE counts until its last row is on the pins
    always_comb begin
      store_in_drain[c] = drain_active && drain_core == 2'(c);
      for (int k = 0; k < STAGES - 1; k++) begin
        if (done_valid[k] && done_core[k] == 2'(c)) begin
          store_in_drain[c] = 1'b1;
        end
      end
    end
  end

  // Credit and drain checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) row_issue |-> credit_available && credit_count != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store_grant |-> !drain_active);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count <= CREDITS_FULL);

endmodule
