# Top level sign-off
include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top.json"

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
lib = { slow = "build/mxu_slice/views/mxu_slice_SS.lib", typical = "build/mxu_slice/views/mxu_slice_TT.lib", fast = "build/mxu_slice/views/mxu_slice_FF.lib" }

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
