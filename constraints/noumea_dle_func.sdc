# noumea_dle functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.5106 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and test_mode at 0, the functional setting. The flow reads this file with
# DLE_FLOW_SCAN_FREE set, so that its repair also sees the shift paths through SCD.
if {![info exists ::env(DLE_FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets from the mean clock arrival
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# West edge samples
set samples [get_ports {in_valid[*] in_data[*]}]
set_input_delay {*}$at_clk -max 3.8 $samples
set_input_delay {*}$at_clk -min 0.0 $samples

# East edge composite
set composite [get_ports {out_valid out_data[*]}]
set_output_delay {*}$at_clk -max 3.4 $composite
set_output_delay {*}$at_clk -min 0.0 $composite

# Epoch tick
set_input_delay {*}$at_clk -max 4.3 [get_ports epoch_tick]
set_input_delay {*}$at_clk -min 0.0 [get_ports epoch_tick]

# APB requests and responses
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$at_pclk -max 9.0 $apb_in
set_input_delay {*}$at_pclk -min 0.0 $apb_in
set_output_delay {*}$at_pclk -max 9.0 $apb_out
set_output_delay {*}$at_pclk -min 0.0 $apb_out

# Asynchronous resets
# rst_n and presetn are asserted at any time and released through the reset synchronisers.
# Bound their delay to one core period so that release reaches every synchroniser within a
# cycle, and drop hold, which has no reference edge on an asynchronous input.
set resets [get_ports {rst_n presetn}]
set_max_delay 8.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between clk and pclk
# The APB register file reaches the clk domain by a four-phase handshake whose request and
# acknowledge pass two-flop synchronisers, and the held address and data are stable for the
# whole handshake. Bound every crossing to one core period, so that held data settles before
# the synchronised request that qualifies it, and drop hold between the unrelated clocks.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan chains
# scan_en is 0 in this mode, so scan_in reaches no register's data and scan_out carries no
# functional value. The delays only name each chain's clock, and the false paths take the
# ports out of this mode. They are timed in the shift mode.
set scan_in_clk [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[20]}]]
set scan_out_clk [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[20]}]]
set_input_delay {*}$at_clk 0.0 $scan_in_clk
set_output_delay {*}$at_clk 0.0 $scan_out_clk
set_input_delay {*}$at_pclk 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$at_pclk 0.0 [get_ports {scan_out[20]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
