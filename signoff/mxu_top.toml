# Top level sign-off
include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top.json"

# Timing views of the routed slice, from its hand-off
# CI's early run points them at the placed slice's views with -D.
[vars]
slice_slow = "build/mxu_slice/handoff/mxu_slice_SS.lib"
slice_typical = "build/mxu_slice/handoff/mxu_slice_TT.lib"
slice_fast = "build/mxu_slice/handoff/mxu_slice_FF.lib"

[files]
synth = "build/mxu_top/1_synth.v"
def = "build/mxu_top/6_final.def"
gds = "build/mxu_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mxu_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mxu_top.sdc"]
vars = { SDC_MODE = "shift" }

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Functional ports in shift mode keep their func budgets
[[timing.port]]
name = ["core*_cmd_*", "core*_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["l2_ld_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["l2_st_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Node number straps, timed as ring inputs in both modes
[[timing.port]]
name = ["ring_node_id*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]

# Scan ports, timed in both modes on half the period of their clock
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Slice partition, placed four times
[[macro]]
name = "mxu_slice"
lef = "build/mxu_slice/views/mxu_slice.lef"
gds = "build/mxu_slice/6_final.gds"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

# Backing memories inside the slices
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Core domain reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the cluster and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "shift keeps the same reset synchronizer, which has no scan bypass"

# Ring domain reset
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the ring domain's reset synchronizer u_ring.u_ring_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["shift"]
reason = "shift keeps the ring domain's reset synchronizer, which has no scan bypass"

# Configuration transfer, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_send.config_request*"]
to = ["u_ring.u_config_receive.u_request_sync.stage1*"]
reason = "four-phase request of the configuration transfer, held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_send.config_holding*"]
reason = "held from the request until the acknowledge, and read only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_receive.config_acknowledge*"]
to = ["u_ring.u_config_send.u_acknowledge_sync.stage1*"]
reason = "four-phase acknowledge of the configuration transfer"

# Core settled flag, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_settle.settled*"]
to = ["u_ring.u_core_settled_sync.stage1*"]
reason = "level that rises once the core domain has left reset and stays high"

# Status transfer, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_status_send.status_request*"]
to = ["u_ring.u_status_receive.u_request_sync.stage1*"]
reason = "four-phase request of the status transfer, held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_send.status_holding*"]
reason = "held from the request until the acknowledge, and read only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_status_receive.u_request_sync.stage2*"]
to = ["u_ring.u_status_send.u_acknowledge_sync.stage1*"]
reason = "the synchronized request returns as the acknowledge of the status transfer"

# Supply bumps
# Written by scripts/supply_bumps.py from the top's power grid; run make
# supply-bumps after a change of the outline or the M9 straps. The die is
# assumed to be fed from a bump array of 40 um pitch for each rail, set at
# the die's centre, with the rails alternating 20 um apart along each row.
# Each bump's 12 um pad covers the two M9 straps of its rail nearest its
# centre and feeds each at the pad's rows.
[power]
sources.VDD = [
  ["M9", 8.68, 3.93],
  ["M9", 8.68, 9.93],
  ["M9", 8.68, 15.93],
  ["M9", 18.68, 3.93],
  ["M9", 18.68, 9.93],
  ["M9", 18.68, 15.93],
  ["M9", 8.68, 43.93],
  ["M9", 8.68, 49.93],
  ["M9", 8.68, 55.93],
  ["M9", 18.68, 43.93],
  ["M9", 18.68, 49.93],
  ["M9", 18.68, 55.93],
  ["M9", 8.68, 83.93],
  ["M9", 8.68, 89.93],
  ["M9", 8.68, 95.93],
  ["M9", 18.68, 83.93],
  ["M9", 18.68, 89.93],
  ["M9", 18.68, 95.93],
  ["M9", 8.68, 123.93],
  ["M9", 8.68, 129.93],
  ["M9", 8.68, 135.93],
  ["M9", 18.68, 123.93],
  ["M9", 18.68, 129.93],
  ["M9", 18.68, 135.93],
  ["M9", 48.68, 3.93],
  ["M9", 48.68, 9.93],
  ["M9", 48.68, 15.93],
  ["M9", 58.68, 3.93],
  ["M9", 58.68, 9.93],
  ["M9", 58.68, 15.93],
  ["M9", 48.68, 43.93],
  ["M9", 48.68, 49.93],
  ["M9", 48.68, 55.93],
  ["M9", 58.68, 43.93],
  ["M9", 58.68, 49.93],
  ["M9", 58.68, 55.93],
  ["M9", 48.68, 83.93],
  ["M9", 48.68, 89.93],
  ["M9", 48.68, 95.93],
  ["M9", 58.68, 83.93],
  ["M9", 58.68, 89.93],
  ["M9", 58.68, 95.93],
  ["M9", 48.68, 123.93],
  ["M9", 48.68, 129.93],
  ["M9", 48.68, 135.93],
  ["M9", 58.68, 123.93],
  ["M9", 58.68, 129.93],
  ["M9", 58.68, 135.93],
  ["M9", 88.68, 3.93],
  ["M9", 88.68, 9.93],
  ["M9", 88.68, 15.93],
  ["M9", 98.68, 3.93],
  ["M9", 98.68, 9.93],
  ["M9", 98.68, 15.93],
  ["M9", 88.68, 43.93],
  ["M9", 88.68, 49.93],
  ["M9", 88.68, 55.93],
  ["M9", 98.68, 43.93],
  ["M9", 98.68, 49.93],
  ["M9", 98.68, 55.93],
  ["M9", 88.68, 83.93],
  ["M9", 88.68, 89.93],
  ["M9", 88.68, 95.93],
  ["M9", 98.68, 83.93],
  ["M9", 98.68, 89.93],
  ["M9", 98.68, 95.93],
  ["M9", 88.68, 123.93],
  ["M9", 88.68, 129.93],
  ["M9", 88.68, 135.93],
  ["M9", 98.68, 123.93],
  ["M9", 98.68, 129.93],
  ["M9", 98.68, 135.93],
  ["M9", 128.68, 3.93],
  ["M9", 128.68, 9.93],
  ["M9", 128.68, 15.93],
  ["M9", 138.68, 3.93],
  ["M9", 138.68, 9.93],
  ["M9", 138.68, 15.93],
  ["M9", 128.68, 43.93],
  ["M9", 128.68, 49.93],
  ["M9", 128.68, 55.93],
  ["M9", 138.68, 43.93],
  ["M9", 138.68, 49.93],
  ["M9", 138.68, 55.93],
  ["M9", 128.68, 83.93],
  ["M9", 128.68, 89.93],
  ["M9", 128.68, 95.93],
  ["M9", 138.68, 83.93],
  ["M9", 138.68, 89.93],
  ["M9", 138.68, 95.93],
  ["M9", 128.68, 123.93],
  ["M9", 128.68, 129.93],
  ["M9", 128.68, 135.93],
  ["M9", 138.68, 123.93],
  ["M9", 138.68, 129.93],
  ["M9", 138.68, 135.93],
  ["M9", 168.68, 3.93],
  ["M9", 168.68, 9.93],
  ["M9", 168.68, 15.93],
  ["M9", 178.68, 3.93],
  ["M9", 178.68, 9.93],
  ["M9", 178.68, 15.93],
  ["M9", 168.68, 43.93],
  ["M9", 168.68, 49.93],
  ["M9", 168.68, 55.93],
  ["M9", 178.68, 43.93],
  ["M9", 178.68, 49.93],
  ["M9", 178.68, 55.93],
  ["M9", 168.68, 83.93],
  ["M9", 168.68, 89.93],
  ["M9", 168.68, 95.93],
  ["M9", 178.68, 83.93],
  ["M9", 178.68, 89.93],
  ["M9", 178.68, 95.93],
  ["M9", 168.68, 123.93],
  ["M9", 168.68, 129.93],
  ["M9", 168.68, 135.93],
  ["M9", 178.68, 123.93],
  ["M9", 178.68, 129.93],
  ["M9", 178.68, 135.93],
]
sources.VSS = [
  ["M9", 26.08, 3.93],
  ["M9", 26.08, 9.93],
  ["M9", 26.08, 15.93],
  ["M9", 36.08, 3.93],
  ["M9", 36.08, 9.93],
  ["M9", 36.08, 15.93],
  ["M9", 26.08, 43.93],
  ["M9", 26.08, 49.93],
  ["M9", 26.08, 55.93],
  ["M9", 36.08, 43.93],
  ["M9", 36.08, 49.93],
  ["M9", 36.08, 55.93],
  ["M9", 26.08, 83.93],
  ["M9", 26.08, 89.93],
  ["M9", 26.08, 95.93],
  ["M9", 36.08, 83.93],
  ["M9", 36.08, 89.93],
  ["M9", 36.08, 95.93],
  ["M9", 26.08, 123.93],
  ["M9", 26.08, 129.93],
  ["M9", 26.08, 135.93],
  ["M9", 36.08, 123.93],
  ["M9", 36.08, 129.93],
  ["M9", 36.08, 135.93],
  ["M9", 66.08, 3.93],
  ["M9", 66.08, 9.93],
  ["M9", 66.08, 15.93],
  ["M9", 76.08, 3.93],
  ["M9", 76.08, 9.93],
  ["M9", 76.08, 15.93],
  ["M9", 66.08, 43.93],
  ["M9", 66.08, 49.93],
  ["M9", 66.08, 55.93],
  ["M9", 76.08, 43.93],
  ["M9", 76.08, 49.93],
  ["M9", 76.08, 55.93],
  ["M9", 66.08, 83.93],
  ["M9", 66.08, 89.93],
  ["M9", 66.08, 95.93],
  ["M9", 76.08, 83.93],
  ["M9", 76.08, 89.93],
  ["M9", 76.08, 95.93],
  ["M9", 66.08, 123.93],
  ["M9", 66.08, 129.93],
  ["M9", 66.08, 135.93],
  ["M9", 76.08, 123.93],
  ["M9", 76.08, 129.93],
  ["M9", 76.08, 135.93],
  ["M9", 106.08, 3.93],
  ["M9", 106.08, 9.93],
  ["M9", 106.08, 15.93],
  ["M9", 116.08, 3.93],
  ["M9", 116.08, 9.93],
  ["M9", 116.08, 15.93],
  ["M9", 106.08, 43.93],
  ["M9", 106.08, 49.93],
  ["M9", 106.08, 55.93],
  ["M9", 116.08, 43.93],
  ["M9", 116.08, 49.93],
  ["M9", 116.08, 55.93],
  ["M9", 106.08, 83.93],
  ["M9", 106.08, 89.93],
  ["M9", 106.08, 95.93],
  ["M9", 116.08, 83.93],
  ["M9", 116.08, 89.93],
  ["M9", 116.08, 95.93],
  ["M9", 106.08, 123.93],
  ["M9", 106.08, 129.93],
  ["M9", 106.08, 135.93],
  ["M9", 116.08, 123.93],
  ["M9", 116.08, 129.93],
  ["M9", 116.08, 135.93],
  ["M9", 146.08, 3.93],
  ["M9", 146.08, 9.93],
  ["M9", 146.08, 15.93],
  ["M9", 156.08, 3.93],
  ["M9", 156.08, 9.93],
  ["M9", 156.08, 15.93],
  ["M9", 146.08, 43.93],
  ["M9", 146.08, 49.93],
  ["M9", 146.08, 55.93],
  ["M9", 156.08, 43.93],
  ["M9", 156.08, 49.93],
  ["M9", 156.08, 55.93],
  ["M9", 146.08, 83.93],
  ["M9", 146.08, 89.93],
  ["M9", 146.08, 95.93],
  ["M9", 156.08, 83.93],
  ["M9", 156.08, 89.93],
  ["M9", 156.08, 95.93],
  ["M9", 146.08, 123.93],
  ["M9", 146.08, 129.93],
  ["M9", 146.08, 135.93],
  ["M9", 156.08, 123.93],
  ["M9", 156.08, 129.93],
  ["M9", 156.08, 135.93],
]
