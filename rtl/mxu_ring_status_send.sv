// Status transfer, core side

module mxu_ring_status_send #(
  parameter int WIDTH = 101
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             core_settled,
  input  logic [WIDTH-1:0] status,
  output logic             status_request,
  output logic [WIDTH-1:0] status_holding,
  input  logic             status_acknowledge
);

  logic status_acknowledge_sync;
  logic load;

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  // Sample again as soon as the last transfer has closed
  // The reset stays out of this term: it is cleared asynchronously, and in
  // the cycle of a load the request and the holding bits could see its fall
  // at different times. The settle counter stops loads from the next edge.
  assign load = core_settled
             && !status_request
             && !status_acknowledge_sync;

  // Request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (load) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  // The holding register has no reset, so a core reset in mid-transfer
  // cannot change the bits that the ring side is loading.
  always_ff @(posedge clk) begin
    if (load) begin
      status_holding <= status;
    end
  end

endmodule
