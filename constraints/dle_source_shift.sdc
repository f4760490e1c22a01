# dle_source scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and test_mode at 1: every scan flop takes SI, and test_mode selects the rst_n port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Electrical environment
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]
if {![info exists ::dle_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 $outputs
set_max_fanout 8 [current_design]

# Functional ports
set outside [at_mean_arrival clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 2.50 [delete_from_list $inputs $scan_inputs]
set_input_delay {*}$outside -min 0.10 [delete_from_list $inputs $scan_inputs]
set_output_delay {*}$outside -max 2.00 [delete_from_list $outputs $scan_outputs]
set_output_delay {*}$outside -min 0.00 [delete_from_list $outputs $scan_outputs]

# Scan chain ports
set_input_delay {*}$outside -max 12.00 $scan_inputs
set_input_delay {*}$outside -min 0.00 $scan_inputs
set_output_delay {*}$outside -max 12.00 $scan_outputs
set_output_delay {*}$outside -min 0.00 $scan_outputs
