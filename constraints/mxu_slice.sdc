# Slice partition constraints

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
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memory macros
# The backing memory has a typical view only, so it takes 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Spine budget
# The outside part of each port path is measured on the routed top, from the
# slice's mean clock arrival (make slice-budgets). On the layouts of commit
# f10f24a the inputs arrived at most 482 ps after it at SS and at least 51 ps
# after it at FF, and the drain data needed 620 ps before the next edge at SS
# and 7.5 ps past the edge at FF. The budgets give the top about 80 ps more
# on the latest times and 10 to 20 ps on the earliest. Every slice port is
# registered at the pin, so the slice still keeps over 350 ps of setup slack
# on its inputs and over 100 ps on its outputs. Scan ports keep 60% of the
# period, since only the 10 ns shift clock times them.
set outside [at_mean_arrival clk]
set input_max 560
set input_min 30
set output_max 700
set output_min -20
set scan_max [expr {round(0.6 * $clk_period)}]

# Shift mode times every port at the 10 ns shift clock, so the spine ports
# take the scan ports' 60% there as their latest time. Their earliest times
# stay, because the same top flops and wires drive them in both modes.
if {$mode eq "shift"} {
  set input_max $scan_max
  set output_max $scan_max
}

# Operation port
set_input_delay {*}$outside -max $input_max [get_ports {op_*}]
set_input_delay {*}$outside -min $input_min [get_ports {op_*}]

# Swap port
set_input_delay {*}$outside -max $input_max [get_ports {swap_*}]
set_input_delay {*}$outside -min $input_min [get_ports {swap_*}]

# Drain port
set_input_delay {*}$outside -max $input_max [get_ports {drain_valid drain_bank drain_row}]
set_input_delay {*}$outside -min $input_min [get_ports {drain_valid drain_bank drain_row}]
set_output_delay {*}$outside -max $output_max [get_ports {drain_data*}]
set_output_delay {*}$outside -min $output_min [get_ports {drain_data*}]

# Reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max $scan_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Scan enable in the flow
# The flow leaves scan_en free so that the shift paths get hold repair, but
# scan_en itself switches only while clk runs at the 10 ns shift period. Its
# paths therefore get nine core periods (9.999 ns) for setup and keep the
# launch edge for hold, as in shift mode. Sign-off holds it by case analysis.
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}
