# Partitions and screen memories

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_at {inst x y dbu} {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "noumea_dle: %-28s %-34s at %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# Stand the partitions on the south edge of the core, in source order from west to east
set partitions [macros_of $block dle_source]
if {[llength $partitions] != 4} {
  error "expected four dle_source instances, found [llength $partitions]"
}
set channel $::env(PARTITION_CHANNEL)
set x $core_x0
foreach inst $partitions {
  place_at $inst $x $core_y0 $dbu
  set partition_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set partition_top [expr {$core_y0 + [[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$x + $partition_width + $channel}]
}
# Mirror a partition whose logic column lies under a south tap
source $::env(TOP_FLOW)/grid_plan.tcl
mirror_partitions $block $partitions

puts [format "noumea_dle: band from %.2f to %.2f um, %.2f um tall" $partition_top $core_y1 [expr {$core_y1 - $partition_top}]]

# Put the screen memories side by side below the north bars, pins facing south
# The memories' pins lie on their south edge in R0. A 60 um gap between them at the
# die centre lets clk and rst_n come straight down from the north edge.
set memories [macros_of $block RM_IHPSG13_1P_*]
set gap 60.0
set row_height 3.78
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[[lindex $memories 0] getMaster] getHeight] / double($dbu)}]
source $::env(TOP_FLOW)/grid_plan.tcl
set rows_below [expr {floor(($::grid_zone_y0 - 7.56 - $core_y0 - $memory_height) / $row_height)}]
set memory_y [expr {$core_y0 + $rows_below * $row_height}]
set memory_x [expr {floor(($centre - $gap / 2.0 - [llength $memories] / 2.0 * $memory_width) / 0.48) * 0.48}]
foreach inst $memories {
  place_at $inst $memory_x $memory_y $dbu
  set memory_x [expr {ceil(($memory_x + $memory_width + $gap) / 0.48) * 0.48}]
}
