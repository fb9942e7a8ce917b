# Vestibule-MXU slice partition (mxu_slice): limits from the specification
kind = "block"
kit = "asap7"
# Planned size: twice the corrected estimate of 10,000 cells, since synthesis
# settings alone move the count by half. The first synthesis gave 10,006 cells
# at 8 columns, the largest width whose 16 tiles fit the two 64x64 memories,
# against a first estimate of 22,000.
cells = 20000

# Static IR drop: 2% per rail shared out as 0.5% here and 1.5% at the top
[limits]
ir_drop_pct = 0.5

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
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Slices route on M1 to M5 only
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Memory power estimate from the specification, and power from the whole
# sustained workload run
[power]
macro_mw.fakeregfile_64x64 = 2.0
workload = "test=workload"

# Outline at 54% utilization: the synthesized cells (1,461 um2) and the two
# memories (468 um2) fill 54% of a 3,572 um2 core, which with its 1.08 um
# margin makes a die of 3,837 um2. The bounds allow 2% either way.
[[goal]]
figure = "die_area_um2"
min = 3760
max = 3915

# Workload power at TT. Release 2.3 took 21.1 mW, of which the clock pins of
# the two memories took 10.8 mW, although the workload's two tiles stay
# resident. With the memory clocks stopped while idle, release 4.0 took
# 10.32 mW, of which 0.31 mW was the clock pins of the drain data registers,
# which load zeros in every idle cycle. With that clock gated on the load, the
# slice needs about 10.0 mW.
[[goal]]
figure = "power_mw"
max = 10.1
