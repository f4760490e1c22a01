# Standard cell rows

# Clear rows from the partition channels and around every macro
# A 30.24 um halo clears the 20.16 um channels between partitions and the 60 um gap
# between the screen memories, which lies under the middle tap's bars. Neither then holds
# cells or Metal1 rails that the grid would have to reach.
cut_rows -halo_width_x 30.24 -halo_width_y 7.56 -row_min_width 20

# Remove the rows under the north bars and their bridges
# Metal1 rails there could reach neither net's bar without crossing the other's bridge.
source $::env(TOP_FLOW)/grid_plan.tcl
set zone [expr {round($::grid_zone_y0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set removed 0
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMax] > $zone} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "noumea_dle: $removed rows removed under the north bars"
puts "noumea_dle: [llength [[ord::get_db_block] getRows]] rows left after cutting around macros"
