# Top level constraints

source /opt/signoff/sdc.tcl

# Mode
# SDC_MODE is func or shift at sign-off, and views where the block's views
# are written. The flow leaves it unset, which times func with scan_en free,
# so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Core clock
set core_period 1000
set clk_period $core_period
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
set ring_period 5000
if {$mode eq "shift"} {
  set ring_period 10000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Scan enable
if {$mode eq "func"} {
  # Hold scan_en low, so that only functional paths are timed.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Hold scan_en high, so that only the chains and the clock gates' test
  # enables are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Views of the block are written without drivers, because a driving cell on
# the clock port would count into every arc of the timing model.
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core command and response ports
set outside [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {core*_cmd_*}]
set core_outputs [get_ports {core*_cmd_ready core*_rsp_*}]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# L2 load return
set l2_load_inputs [get_ports {l2_ld_valid l2_ld_core* l2_ld_data*}]
set_input_delay {*}$outside -max 560 $l2_load_inputs
set_input_delay {*}$outside -min 0 $l2_load_inputs
set_output_delay {*}$outside -max 560 [get_ports l2_ld_ready]
set_output_delay {*}$outside -min 0 [get_ports l2_ld_ready]

# L2 store and credit return
set l2_store_outputs [get_ports {l2_st_valid l2_st_last l2_st_core* l2_st_addr* l2_st_data*}]
set_output_delay {*}$outside -max 450 $l2_store_outputs
set_output_delay {*}$outside -min 0 $l2_store_outputs
set_input_delay {*}$outside -max 450 [get_ports l2_st_credit]
set_input_delay {*}$outside -min 0 [get_ports l2_st_credit]

# Scan ports
# Chain 31 holds the ring_clk flops, so its ends are timed on ring_clk.
set core_scan_inputs [get_ports -filter "name != scan_in\[31\]" {scan_en scan_in*}]
set core_scan_outputs [get_ports -filter "name != scan_out\[31\]" {scan_out*}]
set scan_max [expr {round(0.5 * $clk_period)}]
set_input_delay {*}$outside -max $scan_max $core_scan_inputs
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports -filter "name != scan_in\[31\]" {scan_in*}]
set_output_delay {*}$outside -max $scan_max $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# Scan enable in the flow
# The flow leaves scan_en free so that the shift paths get hold repair, but
# scan_en itself switches only while clk runs at the 10 ns shift period. Its
# paths therefore get nine core periods (9.999 ns) for setup and keep the
# launch edge for hold, as in shift mode. Sign-off holds it by case analysis.
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
  # The ring_clk flops take scan_en under the crossing bound below, so they
  # get the shift period by a bound of their own.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Slice input hold budget in the flow
# The slices were closed for inputs that arrive at least 30 ps after their
# registers' clock at FF. Their timing views check only a port flop's own
# hold, and at the top's 10 ps hold uncertainty that check passed 6 ps
# below the budget on the operand inputs and up to 20 ps above it on the
# swap inputs (power-r3). The flow's hold repair therefore takes a larger
# hold uncertainty at the slices' clock pins, so that it delays any input
# that would come earlier than the budget. At 65 ps the earliest input came
# 47.9 ps after the slices' registers (power-r5), so 53 ps keeps about 6 ps
# in hand with fewer hold buffers. Sign-off times the views with the
# clock's own uncertainty, and make slice-budgets measures the budget.
if {$mode eq "flow"} {
  set_clock_uncertainty -hold 53 [get_pins u_slice*/clk]
}

# Configuration ring
# The node number straps are tied by the parent and may change only while the
# ring domain is in reset. They are timed as ring inputs all the same, so
# that they need no exception.
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Ring scan chain
set ring_scan_max [expr {round(0.5 * $ring_period)}]
set_input_delay {*}$ring_outside -max $ring_scan_max [get_ports {scan_in[31]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring_outside -max $ring_scan_max [get_ports {scan_out[31]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[31]}]

# Asynchronous resets
# Both resets are asserted at any time and released through a reset
# synchronizer of their own domain, so their wires are bounded to one core
# period rather than timed to a clock edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# The synchronizer's first stage absorbs any arrival, so no hold applies.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# clk and ring_clk are asynchronous. Each crossing enters a two-flop
# synchronizer or a held register qualified by one, so its wire and logic are
# bounded to one core period in place of a phase relation.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring to the core domain.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# An asynchronous capture has no hold relation to the launching edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same from the ring to the core domain.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
