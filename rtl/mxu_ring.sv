// Configuration ring

module mxu_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [41:0] ring_in_data,
  input  logic [3:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [41:0] ring_out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [3:0]  core_enable,
  input  logic        event_outer_product,
  input  logic        event_swap,
  input  logic        event_stall,
  input  logic [3:0]  error_beat,
  input  logic        error_credit,
  input  logic        error_store_address,
  input  logic        scan_en
);

  localparam int STATUS_WIDTH = 6 + 3 * 32;

  logic                    ring_reset_n;
  logic                    ring_settled;
  logic                    core_settled;
  logic                    core_settled_sync;
  logic [3:0]              ctrl;
  logic                    config_request;
  logic [3:0]              config_holding;
  logic                    config_acknowledge;
  logic [5:0]              error_flags;
  logic [31:0]             outer_products;
  logic [31:0]             swaps;
  logic [31:0]             stalls;
  logic                    status_request;
  logic [STATUS_WIDTH-1:0] status_holding;
  logic                    status_acknowledge;
  logic [STATUS_WIDTH-1:0] ring_status;

  // The RTL has no clock gate. The port stays for scan insertion.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Ring domain reset
  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_reset_n)
  );

  mxu_ring_settle #(
    .CYCLES (2)
  ) u_ring_settle (
    .clk     (ring_clk),
    .rst_n   (ring_reset_n),
    .settled (ring_settled)
  );

  // Core side settling after its reset
  mxu_ring_settle #(
    .CYCLES (16)
  ) u_core_settle (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .settled (core_settled)
  );

  sync_2ff u_core_settled_sync (
    .clk      (ring_clk),
    .async_in (core_settled),
    .sync_out (core_settled_sync)
  );

  // Ring node
  mxu_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .node_id        (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ctrl           (ctrl),
    .error_flags    (ring_status[101:96]),
    .outer_products (ring_status[95:64]),
    .swaps          (ring_status[63:32]),
    .stalls         (ring_status[31:0])
  );

  // CTRL from ring to core
  mxu_ring_config_send u_config_send (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_settled       (ring_settled),
    .core_settled_sync  (core_settled_sync),
    .ctrl               (ctrl),
    .config_request     (config_request),
    .config_holding     (config_holding),
    .config_acknowledge (config_acknowledge)
  );

  mxu_ring_config_receive u_config_receive (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_settled       (core_settled),
    .config_request     (config_request),
    .config_holding     (config_holding),
    .config_acknowledge (config_acknowledge),
    .core_enable        (core_enable)
  );

  // Status counters
  mxu_ring_counters u_counters (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .event_outer_product (event_outer_product),
    .event_swap          (event_swap),
    .event_stall         (event_stall),
    .error_beat          (error_beat),
    .error_credit        (error_credit),
    .error_store_address (error_store_address),
    .error_flags         (error_flags),
    .outer_products      (outer_products),
    .swaps               (swaps),
    .stalls              (stalls)
  );

  // Status from core to ring
  mxu_ring_status_send #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_send (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .core_settled       (core_settled),
    .status             ({error_flags, outer_products, swaps, stalls}),
    .status_request     (status_request),
    .status_holding     (status_holding),
    .status_acknowledge (status_acknowledge)
  );

  mxu_ring_status_receive #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_receive (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .core_settled_sync  (core_settled_sync),
    .status_request     (status_request),
    .status_holding     (status_holding),
    .status_acknowledge (status_acknowledge),
    .status             (ring_status)
  );

endmodule
