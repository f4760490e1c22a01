# noumea_dle scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks, 25 MHz on both clock ports
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and test_mode at 1, the shift setting, which selects every scan input and
# bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets from the mean clock arrival
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Chains 0 to 19 and every clk port
# test_mode bypasses the reset synchronisers, so the tester drives rst_n as a plain input.
set clk_in [get_ports {rst_n in_valid[*] in_data[*] epoch_tick scan_in[*]}]
set clk_in [delete_from_list $clk_in [get_ports {scan_in[20]}]]
set clk_out [get_ports {out_valid out_data[*] scan_out[*]}]
set clk_out [delete_from_list $clk_out [get_ports {scan_out[20]}]]
set_input_delay {*}$at_clk -max 10.0 $clk_in
set_input_delay {*}$at_clk -min 0.0 $clk_in
set_output_delay {*}$at_clk -max 10.0 $clk_out
set_output_delay {*}$at_clk -min 0.0 $clk_out

# Chain 20 and every pclk port
set pclk_in [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] scan_in[20]}]
set pclk_out [get_ports {prdata[*] pready pslverr scan_out[20]}]
set_input_delay {*}$at_pclk -max 10.0 $pclk_in
set_input_delay {*}$at_pclk -min 0.0 $pclk_in
set_output_delay {*}$at_pclk -max 10.0 $pclk_out
set_output_delay {*}$at_pclk -min 0.0 $pclk_out

# Crossings between clk and pclk
# No chain mixes the two clocks, and the tester runs them from separate ports with no
# defined phase. Functional crossings still see data move while shifting, so bound them
# to one core period as in the functional mode and drop hold between the unrelated clocks.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
