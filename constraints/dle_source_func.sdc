# dle_source functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.5106 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and test_mode at 0, the functional setting. The flow reads this file with
# DLE_FLOW_SCAN_FREE set, so that its repair also sees the shift paths through SI.
if {![info exists ::env(DLE_FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Electrical environment
# Timing views are written without the driver, which write_timing_model would fold into every arc.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]
if {![info exists ::dle_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 $outputs
set_max_fanout 8 [current_design]

# Port budgets
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.50 $inputs
set_input_delay {*}$outside -min 0.10 $inputs
set_output_delay {*}$outside -max 2.00 $outputs
set_output_delay {*}$outside -min 0.00 $outputs

# Scan enable in the flow
# Allow scan_en four core periods to reach the scan flops. It changes only between shift and
# capture with the clock held, and the shift clock runs at 40 ns. Hold stays on the same edge.
if {[info exists ::env(DLE_FLOW_SCAN_FREE)]} {
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}
