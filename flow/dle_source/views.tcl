# Partition timing view and abstract

set corner $::env(DLE_VIEW_CORNER)
set views $::env(DLE_VIEW_DIR)
file mkdir $views

# Load the placed partition with this corner alone
read_db $::env(DLE_VIEW_ODB)
foreach lib $::env(DLE_VIEW_LIBS) { read_liberty $lib }

# Read the functional constraints without the port driver
# A routed database has its tree, so its budgets count from the propagated clock.
set routed [info exists ::env(DLE_VIEW_RCX_RULES)]
set ::dle_timing_view 1
set ::clock_tree_built $routed
read_sdc $::env(DLE_ROOT)/constraints/dle_source_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Extract the routed wires, or estimate them from placement
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(DLE_VIEW_RCX_RULES)
  puts "dle_source: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
}
puts "dle_source: writing the $corner timing view"

# Write the timing view, counting no source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dle_source_$corner -cell_name dle_source $views/dle_source_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dle_source.lef
  puts "dle_source: abstract written to $views/dle_source.lef"
}
