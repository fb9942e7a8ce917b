# Vestibule-MXU slice partition (mxu_slice): limits from the specification
kind = "block"
kit = "asap7"
# Planned size: twice the estimate of 22,000 cells, since synthesis settings alone move the count by half
cells = 44000

# Static IR drop: 2% per rail shared out as 0.5% here and 1.5% at the top
[limits]
ir_drop_pct = 0.5

[timing]

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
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

# Memory power estimate from the specification
[power]
macro_mw.fakeregfile_64x64 = 2.0
