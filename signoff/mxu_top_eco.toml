# Top level sign-off of release 2.2, the metal-only ECO on the routed 2.1 top
include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top_eco.json"

# The typical view of the routed slice, from its hand-off
[vars]
slice_typical = "build/mxu_slice/handoff/mxu_slice_TT.lib"

# The patched RTL's synthesis, and the layout after the ECO
[files]
synth = "build/mxu_top_eco/1_synth.v"
def = "build/mxu_top_eco/6_final.def"
gds = "build/mxu_top_eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/mxu_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/mxu_top.sdc"]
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
lib = { slow = "build/mxu_slice/handoff/mxu_slice_SS.lib", typical = "$slice_typical", fast = "build/mxu_slice/handoff/mxu_slice_FF.lib" }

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

# Released base layers
# The ECO starts from the routed top of release 2.1 and changes metal and
# vias only, through the spare cells that 2.1 placed.
[frozen]
start = "build/mxu_top/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# Targets of the ECO
# Derived in runs/release-2.2.rst from the mapped patch: 13 spare cells of
# three clusters, four moved pins, 13 new nets, one tie-high joined and 13
# nets of the layout cut, with the tie-low nets of the three clusters. The
# one cell added is that tie-high, whose output is open in the 2.1 layout,
# so sign-off's netlist lacks it there.
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
min = 30
max = 30

# Supply bumps
# The die is assumed to be fed from a bump array of 40 um pitch for each
# rail. Rows run 7 um in from the south and north edges, so that both routing
# bands have bumps of both rails, and the rails alternate along each row.
# Each bump's 12 um pad covers two M9 straps of its rail, 5 um either side of
# its centre, and feeds each at the pad's rows.
[power]
sources.VDD = [
  ["M9", 8.68, 7.0],
  ["M9", 18.68, 7.0],
  ["M9", 8.68, 13.0],
  ["M9", 18.68, 13.0],
  ["M9", 48.68, 7.0],
  ["M9", 58.68, 7.0],
  ["M9", 48.68, 13.0],
  ["M9", 58.68, 13.0],
  ["M9", 88.68, 7.0],
  ["M9", 98.68, 7.0],
  ["M9", 88.68, 13.0],
  ["M9", 98.68, 13.0],
  ["M9", 128.68, 7.0],
  ["M9", 138.68, 7.0],
  ["M9", 128.68, 13.0],
  ["M9", 138.68, 13.0],
  ["M9", 8.68, 41.0],
  ["M9", 18.68, 41.0],
  ["M9", 8.68, 47.0],
  ["M9", 18.68, 47.0],
  ["M9", 8.68, 53.0],
  ["M9", 18.68, 53.0],
  ["M9", 48.68, 41.0],
  ["M9", 58.68, 41.0],
  ["M9", 48.68, 47.0],
  ["M9", 58.68, 47.0],
  ["M9", 48.68, 53.0],
  ["M9", 58.68, 53.0],
  ["M9", 88.68, 41.0],
  ["M9", 98.68, 41.0],
  ["M9", 88.68, 47.0],
  ["M9", 98.68, 47.0],
  ["M9", 88.68, 53.0],
  ["M9", 98.68, 53.0],
  ["M9", 128.68, 41.0],
  ["M9", 138.68, 41.0],
  ["M9", 128.68, 47.0],
  ["M9", 138.68, 47.0],
  ["M9", 128.68, 53.0],
  ["M9", 138.68, 53.0],
  ["M9", 8.68, 81.0],
  ["M9", 18.68, 81.0],
  ["M9", 8.68, 87.0],
  ["M9", 18.68, 87.0],
  ["M9", 8.68, 93.0],
  ["M9", 18.68, 93.0],
  ["M9", 48.68, 81.0],
  ["M9", 58.68, 81.0],
  ["M9", 48.68, 87.0],
  ["M9", 58.68, 87.0],
  ["M9", 48.68, 93.0],
  ["M9", 58.68, 93.0],
  ["M9", 88.68, 81.0],
  ["M9", 98.68, 81.0],
  ["M9", 88.68, 87.0],
  ["M9", 98.68, 87.0],
  ["M9", 88.68, 93.0],
  ["M9", 98.68, 93.0],
  ["M9", 128.68, 81.0],
  ["M9", 138.68, 81.0],
  ["M9", 128.68, 87.0],
  ["M9", 138.68, 87.0],
  ["M9", 128.68, 93.0],
  ["M9", 138.68, 93.0],
  ["M9", 8.68, 121.0],
  ["M9", 18.68, 121.0],
  ["M9", 8.68, 127.0],
  ["M9", 18.68, 127.0],
  ["M9", 8.68, 133.0],
  ["M9", 18.68, 133.0],
  ["M9", 48.68, 121.0],
  ["M9", 58.68, 121.0],
  ["M9", 48.68, 127.0],
  ["M9", 58.68, 127.0],
  ["M9", 48.68, 133.0],
  ["M9", 58.68, 133.0],
  ["M9", 88.68, 121.0],
  ["M9", 98.68, 121.0],
  ["M9", 88.68, 127.0],
  ["M9", 98.68, 127.0],
  ["M9", 88.68, 133.0],
  ["M9", 98.68, 133.0],
  ["M9", 128.68, 121.0],
  ["M9", 138.68, 121.0],
  ["M9", 128.68, 127.0],
  ["M9", 138.68, 127.0],
  ["M9", 128.68, 133.0],
  ["M9", 138.68, 133.0],
  ["M9", 8.68, 161.0],
  ["M9", 18.68, 161.0],
  ["M9", 8.68, 167.0],
  ["M9", 18.68, 167.0],
  ["M9", 8.68, 173.0],
  ["M9", 18.68, 173.0],
  ["M9", 48.68, 161.0],
  ["M9", 58.68, 161.0],
  ["M9", 48.68, 167.0],
  ["M9", 58.68, 167.0],
  ["M9", 48.68, 173.0],
  ["M9", 58.68, 173.0],
  ["M9", 88.68, 161.0],
  ["M9", 98.68, 161.0],
  ["M9", 88.68, 167.0],
  ["M9", 98.68, 167.0],
  ["M9", 88.68, 173.0],
  ["M9", 98.68, 173.0],
  ["M9", 128.68, 161.0],
  ["M9", 138.68, 161.0],
  ["M9", 128.68, 167.0],
  ["M9", 138.68, 167.0],
  ["M9", 128.68, 173.0],
  ["M9", 138.68, 173.0],
]
sources.VSS = [
  ["M9", 26.08, 7.0],
  ["M9", 36.08, 7.0],
  ["M9", 26.08, 13.0],
  ["M9", 36.08, 13.0],
  ["M9", 66.08, 7.0],
  ["M9", 76.08, 7.0],
  ["M9", 66.08, 13.0],
  ["M9", 76.08, 13.0],
  ["M9", 106.08, 7.0],
  ["M9", 116.08, 7.0],
  ["M9", 106.08, 13.0],
  ["M9", 116.08, 13.0],
  ["M9", 26.08, 41.0],
  ["M9", 36.08, 41.0],
  ["M9", 26.08, 47.0],
  ["M9", 36.08, 47.0],
  ["M9", 26.08, 53.0],
  ["M9", 36.08, 53.0],
  ["M9", 66.08, 41.0],
  ["M9", 76.08, 41.0],
  ["M9", 66.08, 47.0],
  ["M9", 76.08, 47.0],
  ["M9", 66.08, 53.0],
  ["M9", 76.08, 53.0],
  ["M9", 106.08, 41.0],
  ["M9", 116.08, 41.0],
  ["M9", 106.08, 47.0],
  ["M9", 116.08, 47.0],
  ["M9", 106.08, 53.0],
  ["M9", 116.08, 53.0],
  ["M9", 26.08, 81.0],
  ["M9", 36.08, 81.0],
  ["M9", 26.08, 87.0],
  ["M9", 36.08, 87.0],
  ["M9", 26.08, 93.0],
  ["M9", 36.08, 93.0],
  ["M9", 66.08, 81.0],
  ["M9", 76.08, 81.0],
  ["M9", 66.08, 87.0],
  ["M9", 76.08, 87.0],
  ["M9", 66.08, 93.0],
  ["M9", 76.08, 93.0],
  ["M9", 106.08, 81.0],
  ["M9", 116.08, 81.0],
  ["M9", 106.08, 87.0],
  ["M9", 116.08, 87.0],
  ["M9", 106.08, 93.0],
  ["M9", 116.08, 93.0],
  ["M9", 26.08, 121.0],
  ["M9", 36.08, 121.0],
  ["M9", 26.08, 127.0],
  ["M9", 36.08, 127.0],
  ["M9", 26.08, 133.0],
  ["M9", 36.08, 133.0],
  ["M9", 66.08, 121.0],
  ["M9", 76.08, 121.0],
  ["M9", 66.08, 127.0],
  ["M9", 76.08, 127.0],
  ["M9", 66.08, 133.0],
  ["M9", 76.08, 133.0],
  ["M9", 106.08, 121.0],
  ["M9", 116.08, 121.0],
  ["M9", 106.08, 127.0],
  ["M9", 116.08, 127.0],
  ["M9", 106.08, 133.0],
  ["M9", 116.08, 133.0],
  ["M9", 26.08, 161.0],
  ["M9", 36.08, 161.0],
  ["M9", 26.08, 167.0],
  ["M9", 36.08, 167.0],
  ["M9", 26.08, 173.0],
  ["M9", 36.08, 173.0],
  ["M9", 66.08, 161.0],
  ["M9", 76.08, 161.0],
  ["M9", 66.08, 167.0],
  ["M9", 76.08, 167.0],
  ["M9", 66.08, 173.0],
  ["M9", 76.08, 173.0],
  ["M9", 106.08, 161.0],
  ["M9", 116.08, 161.0],
  ["M9", 106.08, 167.0],
  ["M9", 116.08, 167.0],
  ["M9", 106.08, 173.0],
  ["M9", 116.08, 173.0],
]
