# Grid plan

# The rows, the macro placement, the grid and the landing bars all read these heights, so
# the band keeps its cells and screen memories clear of the north bars and their bridges.
set grid_block [ord::get_db_block]
set grid_dbu [$grid_block getDbUnitsPerMicron]
set grid_die_x1 [expr {[[$grid_block getDieArea] xMax] / double($grid_dbu)}]
set grid_die_y1 [expr {[[$grid_block getDieArea] yMax] / double($grid_dbu)}]

# Split every bar into strips under the 30 um width that needs a slit
set ::grid_strip 26.0
set ::grid_split 4.0
set ::grid_strips 3
set ::grid_bar [expr {$::grid_strips * $::grid_strip + ($::grid_strips - 1) * $::grid_split}]

# Stack the VDD bar along the north edge and the VSS bar inside it
set ::grid_outer_y1 $grid_die_y1
set ::grid_outer_y0 [expr {$grid_die_y1 - $::grid_bar}]
set ::grid_inner_y1 [expr {$::grid_outer_y0 - 8.0}]
set ::grid_inner_y0 [expr {$::grid_inner_y1 - $::grid_bar}]

# Take each VDD strap under the VSS bar on a Metal5 bridge
# The strap stops 6 um short of the VSS bar and widens to the bridge's 20 um there, so
# that both ends of the bridge hold a TopVia1 array of about 20 x 14 um.
set ::grid_bridge_width 20.0
set ::grid_strap_stop [expr {$::grid_inner_y0 - 6.0}]
set ::grid_bridge_y0 [expr {$::grid_strap_stop - 14.0}]
set ::grid_bridge_y1 [expr {$::grid_outer_y0 + 12.0}]

# Keep rows and memories below the bridges
set ::grid_zone_y0 [expr {$::grid_bridge_y0 - 2.0}]

# South bars reach as far into the die as the north bars, over the partitions' southern rows
# Each runs from its pad to the next channel, where no partition rail or strap spans the step
# to the unfed straps beyond.
set ::grid_south_y1 $::grid_bar
set ::grid_south_reach 1000.0

# The partition's SRAM column, as its macro placement puts it, west edge first
set ::grid_sram_column {45.20 730.69}

# Mirror a partition whose logic column lies under a south tap
# The two pads' bars end at the tap, so the straps on either side of it differ by the north
# straps' drop. Mirrored, the partition has its SRAM column there, with no Metal1 rails
# to carry the sideways current.
proc mirror_partitions {block partitions} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $::grid_sram_column column_x0 column_x1
  foreach percent {30 70} {
    set tap [expr {[[$block getDieArea] xMax] / double($dbu) * $percent / 100.0}]
    foreach inst $partitions {
      set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
      set x1 [expr {[[$inst getBBox] xMax] / double($dbu)}]
      if {$tap < $x0 || $tap > $x1} continue
      set local [expr {$tap - $x0}]
      set mirrored [expr {$x1 - $tap}]
      if {($local < $column_x0 || $local > $column_x1) && $mirrored >= $column_x0 && $mirrored <= $column_x1} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocationOrient MY
        $inst setPlacementStatus $status
        puts [format "noumea_dle: %s mirrored, so that the %d%% south tap lies over its SRAM column" [$inst getName] $percent]
      }
    }
  }
}
