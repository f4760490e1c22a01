# Grid rebuild on a routed top

# Rebuilds only the power grid of a routed top, so that a grid change can be judged by its
# drop and current-density maps before a full run. The band's cells and screen memories are
# moved clear of the north bars as the floorplan scripts would place them.
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_FLOW)/grid_plan.tcl
puts "grid_rebuild: [$block getName] from $::env(GRID_DB)"

# Take off the routed grid and its pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# Move the screen memories below the bridges, as the macro placement does
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set band_y0 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dle_source"} {
    set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_1P_* [$master getName]]} continue
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$core_y0 + floor(($::grid_zone_y0 - 7.56 - $core_y0 - $height) / 3.78) * 3.78}]
  $inst setPlacementStatus PLACED
  $inst setLocation [[$inst getBBox] xMin] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "grid_rebuild: %s at y %.2f um" [$inst getName] $y]
}

# Remove the rows under the bars and around the memories
set zone [expr {round($::grid_zone_y0 * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $zone} {
    odb::dbRow_destroy $row
  }
}
cut_rows -halo_width_x 30.24 -halo_width_y 7.56 -row_min_width 20

# Squeeze the band's cells into the rows left below the bars
# Only the grid is judged here, so cells may overlap, but each keeps its share of the
# band's current near where the flow would place it.
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($band_y0 * $dbu)} {
    lappend row_ys [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set row_ys [lsort -integer -index 0 $row_ys]
set low [expr {[lindex $row_ys 0 0] / double($dbu)}]
set footprints {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend footprints [list [expr {[$box xMin] - round(30.24 * $dbu)}] [expr {[$box xMax] + round(30.24 * $dbu)}] \
    [expr {[$box yMin] / double($dbu) - 7.56 - 3.78}]]
}
set moved 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set y [expr {[$box yMin] / double($dbu)}]
  if {$y < $band_y0} continue
  if {[$master isFiller]} {
    odb::dbInst_destroy $inst
    incr removed
    continue
  }

  # Take the nearest row segment of the cell's orientation that holds its x
  # Below a memory the band ends at the memory's halo, elsewhere at the bars' zone.
  set top [expr {$::grid_zone_y0 - 3.78}]
  foreach footprint $footprints {
    lassign $footprint fx0 fx1 fy
    if {[$box xMax] > $fx0 && [$box xMin] < $fx1} {
      set top [expr {min($top, $fy)}]
    }
  }
  set scale [expr {($top - $low) / ($core_y1 - $band_y0)}]
  set wanted [expr {round(($low + ($y - $band_y0) * $scale) * $dbu)}]
  set best ""
  foreach row $row_ys {
    lassign $row row_y row_x0 row_x1 orient
    if {[$box xMin] < $row_x0 || [$box xMax] > $row_x1 || $orient ne [dict get {R0 R0 MY R0 MX MX R180 MX} [$inst getOrient]]} continue
    if {$best eq "" || abs($row_y - $wanted) < abs($best - $wanted)} {
      set best $row_y
    }
  }
  if {$best eq ""} continue
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] $best
  incr moved
}
puts "grid_rebuild: $moved band cells squeezed below the north bars, $removed fillers removed"

# Mirror a partition as the macro placement does
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dle_source" && [$inst getOrient] eq "R0"} {
    lappend partitions $inst
  }
}
mirror_partitions $block $partitions

# Build the grid and the landing bars as the flow does
source $::env(TOP_FLOW)/pdn.tcl
pdngen
source $::env(TOP_FLOW)/landing.tcl
write_db $::env(GRID_OUT)
puts "grid_rebuild: written $::env(GRID_OUT)"
