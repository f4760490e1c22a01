# Placed partition review

set results $::env(DLE_REVIEW_RESULTS)
set reports $::env(DLE_REVIEW_REPORTS)
file mkdir $reports
file delete $reports/congestion.rpt

# Load the placed database with the slow corner alone
read_db $results/3_place.odb
foreach lib $::env(DLE_REVIEW_LIBS) { read_liberty $lib }
read_sdc $::env(DLE_ROOT)/constraints/dle_source_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
puts "dle_source: placed database loaded, func mode, slow corner"

# Count cells and area
set block [ord::get_db_block]
set cells 0
set ties 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_tie* [$master getName]]} { incr ties }
  if {[string match sg13g2_buf* [$master getName]]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set summary [open $reports/summary.txt w]
puts $summary [format "cells %d (ties %d, buffers %d)" $cells $ties $buffers]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.2f" [sta::total_negative_slack -max]]
puts $summary [format "violating_endpoints %d" [sta::endpoint_violation_count max]]
close $summary

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  > $reports/setup_endpoints.txt
report_checks -path_delay max -from [get_pins */CLK] -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/setup_paths_registers.txt
report_checks -path_delay max -from [all_inputs] -to [all_registers] -format end -group_path_count 5 \
  > $reports/setup_ports.txt
report_checks -path_delay max -from [all_registers] -to [all_outputs] -format end -group_path_count 5 \
  >> $reports/setup_ports.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Check the grid now that every cell sits on a row
foreach net {VDD VSS} { check_power_grid -net $net }

# Estimate congestion with the global router
source $::env(DLE_FLOW)/fastroute.tcl
global_route -verbose -congestion_report_file $reports/congestion.rpt -allow_congestion
puts "dle_source: review written to $reports"
