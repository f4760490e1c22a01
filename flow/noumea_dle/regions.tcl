# Fences for the screen interpolators

# Fence each interpolator unit, with the logic that feeds its registers, beside a screen memory
# Each unit multiplies in one cycle and serves partitions far apart, so the placer otherwise
# spreads its logic along the band and the products miss the cycle by several ns. The fences
# take the memories' height at the top of the band, west and east of the pair, and leave the
# band floor free for the hop registers and shadow banks at the partitions' pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops of one unit, found by name
proc unit_flops {block unit} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string first "g_interp\[$unit\]." [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm D] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Combinational cells in the fan-in of a set of flops, back to the next flop, port or macro
proc fan_in {flops} {
  set seen [dict create]
  set queue {}
  foreach flop $flops {
    lappend queue [[$flop findITerm D] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

# Size each fence for 60% use, as tall as the memories, on the outer side of its memory
set memories {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend memories [list [[$inst getBBox] xMin] $inst]
  }
}
set memories [lmap pair [lsort -integer -index 0 $memories] {lindex $pair 1}]
set halo [expr {round(30.24 * $dbu)}]
set units 0
while {$units < 4 && [llength [unit_flops $block $units]]} {
  incr units
}

# Screen-phase hold flops of each source, found from the partition pins that they drive.
# They join the fence of the unit that serves their source, with the result adder ahead of
# them, so that only a flop-to-flop wire crosses the band to the partition.
proc hold_flops {block source} {
  set flops {}
  set partition [$block findInst "u_source$source"]
  foreach iterm [$partition getITerms] {
    if {![string match "screen_phase*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
        lappend flops [$driver getInst]
      }
    }
  }
  return $flops
}

# Keep each fence to the rows below the north bars
source $::env(TOP_FLOW)/grid_plan.tcl
for {set unit 0} {$unit < [llength $memories]} {incr unit} {
  set flops [unit_flops $block $unit]
  if {![llength $flops]} break
  for {set source $unit} {$source < 4} {incr source $units} {
    lappend flops {*}[hold_flops $block $source]
  }
  set members [concat $flops [fan_in $flops]]
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  }
  set memory [[lindex $memories $unit] getBBox]
  set top [expr {min([[$block getCoreArea] yMax], round($::grid_zone_y0 * $dbu))}]
  set bottom [expr {[$memory yMin] - $halo}]
  set height [expr {($top - $bottom) / double($dbu)}]
  set width [expr {round(ceil($area / 0.6 / $height / 0.48) * 0.48 * $dbu)}]
  if {$unit == 0} {
    set right [expr {[$memory xMin] - $halo}]
    set left [expr {$right - $width}]
  } else {
    set left [expr {[$memory xMax] + $halo}]
    set right [expr {$left + $width}]
  }

  set region [odb::dbRegion_create $block "interp_$unit"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region "interp_$unit"]
  foreach inst $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts [format "noumea_dle: interpolator %d fenced beside %s, %d cells, %.0f um2 in %.0f x %.0f um" \
    $unit [[lindex $memories $unit] getName] [llength $members] $area [expr {$width / double($dbu)}] $height]
}
