# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "noumea_dle: constraints read against the built tree"

# Meet the partitions' flops
# The partition's slow timing view, written from its routed and extracted layout, gives the
# earliest and latest clock arrival at its flops from its clock pin. The tree builder puts the
# partitions and screen SRAMs on one macro tree and the band's flops on another, and balances
# them only coarsely. Clock buffers in front of the register tree's root and of each clock gate
# therefore move the band's flops to the middle of the partitions' flop arrivals, and the
# screen SRAMs to the earliest partition flop, which also gives their read access the most
# time. Every buffer added here is counted in the log.
source $::env(TOP_FLOW)/clock_tools.tcl

set ::delay_buffers 0
proc delay_branch {label sinks target args} {
  set start [slow_mean $sinks]
  set added 0
  while {[slow_mean $sinks] < $target - 0.05 && $added < 20} {
    insert_buffer -buffer_cell sg13g2_buf_16 {*}$args -buffer_name ${label}_offset_$added \
      -net_name ${label}_offset_net_$added
    estimate_parasitics -placement
    incr added
  }
  incr ::delay_buffers $added
  puts [format "noumea_dle: %2d buffers move %-30s from %.3f to %.3f ns, target %.3f" \
    $added $label $start [slow_mean $sinks] $target]
}

set block [ord::get_db_block]
lassign [view_latency $::env(ADDITIONAL_SLOW_LIBS)] earliest latest
set partition_pins [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == dle_source"] -filter "name == clk"] {get_full_name $pin}]
set pin_mean [slow_mean $partition_pins]
set target [expr {$pin_mean + ($earliest + $latest) / 2.0}]
set sram_target [expr {$pin_mean + $earliest}]
puts [format "noumea_dle: partition clock pins at %.3f ns, band flops aimed at %.3f ns and screen SRAMs at %.3f ns" \
  $pin_mean $target $sram_target]

set root_net [$block findNet clk_regs]
if {$root_net eq "NULL"} {
  error "noumea_dle: no register tree root net clk_regs after the tree"
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set location [[$iterm getInst] getLocation]
  }
}
delay_branch clk_regs [clock_sinks $root_net] $target -net clk_regs \
  -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]

foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]]} continue
  set pin [[$sram findITerm A_CLK] getBBox]
  set location [list [$pin xMin] [expr {[$pin yMin] - 10000}]]
  set label [string map {\\ "" [ "" ] "" . _} [$sram getName]]
  delay_branch $label [list "[$sram getName]/A_CLK"] $sram_target \
    -load_pins [list "[$sram getName]/A_CLK"] \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set location [$gate getLocation]
  set label [string map {\\ "" [ "" ] "" . _} [$gate getName]]
  delay_branch $label [clock_sinks [[$gate findITerm GCLK] getNet]] $target \
    -load_pins [list "[$gate getName]/CLK"] \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

puts "noumea_dle: $::delay_buffers delay buffers in the clock tree"

# Report the tree before repair
source $::env(TOP_FLOW)/clock_report.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and capacitance, then setup at the slow corner and hold at the fast one
repair_design_helper
repair_timing_helper
puts "noumea_dle: timing repaired after the tree"

# Legalise the repair buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_report.tcl
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
