# Scan flops and north edge pins

# Swap flops for scan flops now, since scan_replace fails once the grid exists
set flops_before [llength [all_registers -cells]]
scan_replace
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]
puts "dle_source: $scan_flops of $flops_before registers are scan flops"

source $::env(DLE_FLOW)/pins.tcl
