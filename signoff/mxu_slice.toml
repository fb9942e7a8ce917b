# Slice partition sign-off
include = "signoff/mxu_slice.limits.toml"
design = "designs/mxu_slice.json"

[files]
synth = "build/mxu_slice/1_synth.v"
def = "build/mxu_slice/6_final.def"
gds = "build/mxu_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mxu_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mxu_slice.sdc"]
vars = { SDC_MODE = "shift" }

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Spine budget, from the top's H-tree and routed layout
[[timing.port]]
name = ["op_*", "swap_*", "drain_*", "rst_n"]
modes = ["func"]
input_ns = [0.030, 0.560]
output_ns = [-0.020, 0.700]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Shift mode: the same earliest times, since the same top flops drive the
# ports, and 60% of the 10 ns period as the latest
[[timing.port]]
name = ["op_*", "swap_*", "drain_*", "rst_n"]
modes = ["shift"]
input_ns = [0.030, 6.0]
output_ns = [-0.020, 6.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Backing memories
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
