// CTRL transfer, ring side

module mxu_ring_config_send (
  input  logic       ring_clk,
  input  logic       ring_reset_n,
  input  logic       ring_settled,
  input  logic       core_settled_sync,
  input  logic [3:0] ctrl,
  output logic       config_request,
  output logic [3:0] config_holding,
  input  logic       config_acknowledge
);

  logic config_acknowledge_sync;
  logic resend;
  logic start;

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_sync)
  );

  // Start when idle and CTRL has changed or must be sent again
  // The reset stays out of this term: it is cleared asynchronously, and in
  // the cycle of a start the request and the holding bits could see its fall
  // at different times. The settle counter stops starts from the next edge.
  assign start = ring_settled
              && core_settled_sync
              && !config_request
              && !config_acknowledge_sync
              && (resend || (ctrl != config_holding));

  // Request
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      config_request <= 1'b0;
    end else if (start) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  // Resend after either reset
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      resend <= 1'b1;
    end else if (!core_settled_sync) begin
      resend <= 1'b1;
    end else if (start) begin
      resend <= 1'b0;
    end
  end

  // The holding register has no reset, so a ring reset in mid-transfer
  // cannot change the bits that the core side is loading.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      config_holding <= ctrl;
    end
  end

endmodule
