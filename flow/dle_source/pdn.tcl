# Partition power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, whose Metal5 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal4 straps over logic, VDD and VSS alternating every 38.4 um
add_pdn_stripe -grid core -layer Metal4 -width 1.60 -spacing 36.80 -pitch 76.80 -offset 20.00

# Metal5 straps over the whole partition, VDD and VSS alternating every 20.79 um.
# The 41.58 um pitch puts a VDD strap across every SRAM's 47 um VDD! periphery band, and the
# 1.6 um width takes two TopVia1 cuts while leaving 88% of the Metal5 tracks to the read data.
add_pdn_stripe -grid core -layer Metal5 -width 1.60 -spacing 19.19 -pitch 41.58 -offset 10.00 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# Drop the Metal5 straps onto the SRAMs' Metal4 supply pins
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {4.80 3.78 4.80 3.78} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
puts "dle_source: grid defined for the core and for $sram_masters"
