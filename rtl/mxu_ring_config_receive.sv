// CTRL transfer, core side

module mxu_ring_config_receive (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       core_settled,
  input  logic       config_request,
  input  logic [3:0] config_holding,
  output logic       config_acknowledge,
  output logic [3:0] core_enable
);

  logic config_request_sync;
  logic take;

  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  assign take = core_settled && config_request_sync && !config_acknowledge;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= core_settled && config_request_sync;
    end
  end

  // Take the held CTRL once per request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_enable <= 4'h0;
    end else if (take) begin
      core_enable <= config_holding;
    end
  end

endmodule
