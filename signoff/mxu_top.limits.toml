# Vestibule-MXU top level (mxu_top): limits from the specification
kind = "block"
kit = "asap7"
# Planned size: twice the estimate of 17,000 cells, since synthesis settings alone move the count by half
cells = 34000

# Static IR drop: 2% per rail shared out as 1.5% here and 0.5% in each slice
[limits]
ir_drop_pct = 1.5

[timing]

# Clocks by mode
# The core clock is held to the 1 GHz speed grade. Release 1.2 closed at
# the specification's 900 MHz (1.111 ns) and rebuilds from its own commit.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Core command and response ports, south edge
[[timing.port]]
name = ["core*_cmd_*", "core*_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# L2 load return, south edge
[[timing.port]]
name = ["l2_ld_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# L2 store and its credit return, north edge
[[timing.port]]
name = ["l2_st_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Configuration ring, in at the south edge and out at the north edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Power from the whole sustained workload run
[power]
workload = "test=workload"

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput of the workload run
[[goal]]
figure = "bench_macs_per_cycle"
min = 64.0

# Workload power of the unit at TT, the four slices included. Release 2.3
# took 95.2 mW, of which the clock pins of the idle memories took 43.0 mW.
# Release 4.0 took 52.42 mW. Of that, about 3.3 mW was the clock pins of
# registers that hold their value through a multiplexer in most cycles: the
# top's drain (0.96 mW), the drain data of the four slices (1.24 mW) and the
# command ports' buffer, head and input registers (1.09 mW). With those
# clocks gated on the load, the unit needs about 49.2 mW.
[[goal]]
figure = "power_mw"
max = 50.0

# Outline of release 4.0: the parent's region is at most 190 um wide and
# 140 um tall. The width and height are held by the project's floorplan
# check, and the area here.
[[goal]]
figure = "die_area_um2"
max = 26600
