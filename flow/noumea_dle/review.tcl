# Placed top review

set results $::env(TOP_REVIEW_RESULTS)
set reports $::env(TOP_REVIEW_REPORTS)
file mkdir $reports

# Load the placed database with the slow corner alone
read_db $results/3_6_place_repair_timing.odb
foreach lib $::env(TOP_REVIEW_LIBS) { read_liberty $lib }
read_sdc $::env(DLE_ROOT)/constraints/noumea_dle_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
puts "noumea_dle: placed database loaded, func mode, slow corner"

# Count cells and area
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set summary [open $reports/summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.2f" [sta::total_negative_slack -max]]
puts $summary [format "violating_endpoints %d" [sta::endpoint_violation_count max]]
close $summary

# Report the worst paths
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  > $reports/setup_endpoints.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/setup_paths.txt

# Estimate congestion with the global router
source $::env(TOP_FLOW)/fastroute.tcl
global_route -verbose -allow_congestion
puts "noumea_dle: review written to $reports"
