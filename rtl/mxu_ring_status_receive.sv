// Status transfer, ring side

module mxu_ring_status_receive #(
  parameter int WIDTH = 101
) (
  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic             core_settled_sync,
  input  logic             status_request,
  input  logic [WIDTH-1:0] status_holding,
  output logic             status_acknowledge,
  output logic [WIDTH-1:0] status
);

  logic status_request_sync;
  logic status_request_seen;
  logic take;

  sync_2ff u_request_sync (
    .clk      (ring_clk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  // The synchronized request serves as the acknowledge. A separate flop
  // would add two ring cycles to every transfer, and status must be
  // refreshed within 8 ring cycles.
  assign status_acknowledge = status_request_sync;

  // Detect a new request
  always_ff @(posedge ring_clk) begin
    status_request_seen <= status_request_sync;
  end

  assign take = status_request_sync && !status_request_seen;

  // Transfers go on through a ring reset, so that reads just after it
  // return fresh values. Clear only while the core side is in reset or
  // settling as well, as at power-up, when its counters are zero.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n && !core_settled_sync) begin
      status <= '0;
    end else if (take) begin
      status <= status_holding;
    end
  end

endmodule
