# Top power grid

# Connect cell, memory and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the band above the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set band_y0 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dle_source"} {
    set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# Top grid: TopMetal1 straps over the whole die, Metal5 straps and Metal1 rails in the band
# TopMetal1 carries 12 um of each net every 40 um, 60% of the layer, which leaves room
# under its 70% density limit for the landing bars. The Metal5 straps are 1 um wide, midway
# between two rails, every ten rows: a 2 um strap, or one over a rail, leaves the rail beside
# it without a via stack and pdngen stops with PDN-0179.
set row_height 3.78
set band_pitch [expr {10 * $row_height}]
set band_offset [expr {ceil(($band_y0 - $core_y0 + 10.0) / $row_height) * $row_height + $row_height / 2.0 - 0.5}]
source $::env(TOP_FLOW)/grid_plan.tcl
set band_straps [expr {int(($::grid_zone_y0 - $core_y0 - $band_offset - 10.0) / $band_pitch)}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal5 -width 1.0 -pitch $band_pitch -offset $band_offset \
  -number_of_straps $band_straps
add_pdn_stripe -grid top -layer TopMetal1 -width 12.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
puts [format "noumea_dle: band %.2f to %.2f um, %d Metal5 strap pairs" $band_y0 $core_y1 $band_straps]

# Join the band's Metal1 rails to TopMetal1 by via stacks
# Metal1 rails and Metal5 straps run the same way and never cross. The stacks are two
# cuts wide, so that Metal2 and Metal4 keep most of their tracks under each strap.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# Feed each partition by TopVia1 onto its Metal5 straps
define_pdn_grid -name partition -macro -cells dle_source -grid_over_boundary
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

# Cross the screen memories' Metal4 supply pins with Metal5
define_pdn_grid -name screen -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist \
  -grid_over_boundary -halo {5.0 5.0}
add_pdn_stripe -grid screen -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid screen -layers {Metal4 Metal5}
add_pdn_connect -grid screen -layers {Metal5 TopMetal1}
