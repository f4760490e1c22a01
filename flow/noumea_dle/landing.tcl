# Landing pads and bars

# Every TopMetal1 strap is fed from a pad through TopMetal1. Along the north edge a VDD bar
# and, inside it, a VSS bar run the whole width of the die, and each net's pads sit on its
# bar. VDD straps pass under the VSS bar on Metal5 bridges. At each south tap the VDD bar runs
# west and the VSS bar east, each over the straps of its own net.
source $::env(TOP_FLOW)/grid_plan.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_metal [$tech findLayer TopMetal1]
set bridge_metal [$tech findLayer Metal5]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set pad_width 60.0
set pad_gap 10.0

proc dbu_of {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Draw a rectangle of a supply net on a layer
proc draw {net layer x0 y0 x1 y1} {
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [dbu_of $x0] [dbu_of $y0] [dbu_of $x1] [dbu_of $y1] STRIPE
}

# Draw a bar of two strips with a split between them, over y0 to y1
proc draw_bar {net layer x0 x1 y0 y1} {
  foreach {strip_y0 strip_y1} [strips $y0] {
    draw $net $layer $x0 $strip_y0 $x1 $strip_y1
  }
}

# List the strips of a bar that starts at y0
proc strips {y0} {
  set edges {}
  for {set strip 0} {$strip < $::grid_strips} {incr strip} {
    set bottom [expr {$y0 + $strip * ($::grid_strip + $::grid_split)}]
    lappend edges $bottom [expr {$bottom + $::grid_strip}]
  }
  return $edges
}

# Fill a rectangle with TopVia1 cuts between Metal5 and TopMetal1
# Cuts are 0.42 um at 0.42 um spacing, enclosed by 0.1 um of Metal5 and 0.42 um of
# TopMetal1, the rule that the grid generator uses for its own TopVia1 arrays.
proc via_array {net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set cut 420
  set space 420
  set width [expr {[dbu_of $x1] - [dbu_of $x0]}]
  set height [expr {[dbu_of $y1] - [dbu_of $y0]}]
  set columns [expr {($width - 2 * 420 + $space) / ($cut + $space)}]
  set rows [expr {($height - 2 * 420 + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name landing_via_${columns}_${rows}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer Metal5]
    $params setCutLayer [$tech findLayer TopVia1]
    $params setTopLayer [$tech findLayer TopMetal1]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure 100
    $params setYBottomEnclosure 100
    $params setXTopEnclosure 420
    $params setYTopEnclosure 420
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $via [expr {([dbu_of $x0] + [dbu_of $x1]) / 2}] \
    [expr {([dbu_of $y0] + [dbu_of $y1]) / 2}] STRIPE
  return [expr {$rows * $columns}]
}

# List a net's TopMetal1 straps as x ranges, from the grid generator's shapes
proc straps_of {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
      if {[$sbox getDY] < [$sbox getDX]} continue
      dict set straps [list [$sbox xMin] [$sbox xMax]] 1
    }
  }
  return [lsort -integer -index 0 [dict keys $straps]]
}

# Cut a net's shapes on a layer back to below y_stop, or clear of y0 to y1 within x0 to x1
# Vias whose cut lies in the cleared area go too, since they would land on another net.
proc clear_area {net x0 y0 x1 y1} {
  set box_x0 [dbu_of $x0]
  set box_y0 [dbu_of $y0]
  set box_x1 [dbu_of $x1]
  set box_y1 [dbu_of $y1]
  set cleared 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $box_x0 || [$sbox xMin] >= $box_x1} continue
      if {[$sbox yMax] <= $box_y0 || [$sbox yMin] >= $box_y1} continue
      if {[$sbox isVia]} {
        odb::dbSBox_destroy $sbox
        incr cleared
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] eq "Metal1"} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr cleared
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $box_y0} {
        odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 $box_y0 $type
      }
      if {$by1 > $box_y1} {
        odb::dbSBox_create $swire $layer $bx0 $box_y1 $bx1 $by1 $type
      }
      if {$bx0 < $box_x0} {
        odb::dbSBox_create $swire $layer $bx0 [expr {max($by0, $box_y0)}] $box_x0 [expr {min($by1, $box_y1)}] $type
      }
      if {$bx1 > $box_x1} {
        odb::dbSBox_create $swire $layer $box_x1 [expr {max($by0, $box_y0)}] $bx1 [expr {min($by1, $box_y1)}] $type
      }
    }
  }
  return $cleared
}

# Make a pad a supply pin of its net
proc pad {net name x0 y0 x1 y1 layer} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  foreach {strip_y0 strip_y1} [strips $y0] {
    odb::dbBox_create $bpin $layer [dbu_of $x0] [dbu_of $strip_y0] [dbu_of $x1] [dbu_of $strip_y1]
  }
  $bpin setPlacementStatus FIRM
}

# Drop the strap-end pins that pdngen adds, so that the pads are the only supply pins
foreach net [list $vdd $vss] {
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# Clear both nets' straps from the north bars and bridges
set vdd_straps [straps_of $vdd $top_metal]
set vss_straps [straps_of $vss $top_metal]
clear_area $vdd 0.0 $::grid_bridge_y0 $die_x1 $die_y1
clear_area $vss 0.0 $::grid_inner_y0 $die_x1 $die_y1

# Draw the north bars, half a TopMetal1 space inside the die's west and east edges
set edge 1.0
draw_bar $vdd $top_metal $edge [expr {$die_x1 - $edge}] $::grid_outer_y0 $::grid_outer_y1
draw_bar $vss $top_metal $edge [expr {$die_x1 - $edge}] $::grid_inner_y0 $::grid_inner_y1

# Run each VSS strap through both strips of the VSS bar
foreach strap $vss_straps {
  lassign $strap x0 x1
  draw $vss $top_metal [microns $x0] $::grid_inner_y0 [microns $x1] $::grid_inner_y1
}

# Bridge each VDD strap under the VSS bar to the VDD bar
set bridges 0
set bridge_cuts 0
foreach strap $vdd_straps {
  lassign $strap x0 x1
  set centre [expr {([microns $x0] + [microns $x1]) / 2.0}]
  set bx0 [expr {$centre - $::grid_bridge_width / 2.0}]
  set bx1 [expr {$centre + $::grid_bridge_width / 2.0}]
  if {$bx0 < 0.0 || $bx1 > $die_x1} continue
  draw $vdd $top_metal $bx0 $::grid_bridge_y0 $bx1 $::grid_strap_stop
  draw $vdd $bridge_metal $bx0 $::grid_bridge_y0 $bx1 $::grid_bridge_y1
  draw $vdd $top_metal [microns $x0] $::grid_outer_y0 [microns $x1] $::grid_outer_y1
  set low [via_array $vdd $bx0 $::grid_bridge_y0 $bx1 $::grid_strap_stop]
  set high [via_array $vdd $bx0 $::grid_outer_y0 $bx1 $::grid_bridge_y1]
  set bridge_cuts [expr {$bridge_cuts + min($low, $high)}]
  incr bridges
}
puts [format "noumea_dle: north bars VDD %.2f..%.2f and VSS %.2f..%.2f um, %d Metal5 bridges of at least %d cuts an end" \
  $::grid_outer_y0 $::grid_outer_y1 $::grid_inner_y0 $::grid_inner_y1 $bridges [expr {$bridges ? $bridge_cuts / $bridges : 0}]]

# Find the partitions' channels and SRAM columns along the south edge
set channels {}
set columns {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dle_source"} continue
  lappend partitions $inst
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  lassign $::grid_sram_column west east
  if {[$inst getOrient] in {MY R180}} {
    set column_x0 [expr {[microns [$box xMax]] - $east}]
    set column_x1 [expr {[microns [$box xMax]] - $west}]
  } else {
    set column_x0 [expr {[microns [$box xMin]] + $west}]
    set column_x1 [expr {[microns [$box xMin]] + $east}]
  }
  lappend columns [list $column_x0 $column_x1]
  if {$previous ne ""} {
    lappend channels [expr {([microns [$previous xMax]] + [microns [$box xMin]]) / 2.0}]
  }
  set previous $box
}

# End a south bar at the first channel within reach, else inside the SRAM column that it
# crosses or meets, so that no partition Metal1 rail spans the step at the bar's end
proc bar_end {pad_x direction channels columns} {
  foreach channel [lsort -real [expr {$direction < 0 ? "-decreasing" : "-increasing"}] $channels] {
    if {($channel - $pad_x) * $direction > 0 && abs($channel - $pad_x) <= $::grid_south_reach} {
      return [expr {$channel - 5.0 * $direction}]
    }
  }
  foreach column $columns {
    lassign $column x0 x1
    set far [expr {$direction < 0 ? $x0 + 20.0 : $x1 - 20.0}]
    set near [expr {$direction < 0 ? $x1 - 20.0 : $x0 + 20.0}]
    if {($far - $pad_x) * $direction > 0 && abs($far - $pad_x) <= $::grid_south_reach} {
      return $far
    }
    if {($near - $pad_x) * $direction > 0 && abs($near - $pad_x) <= $::grid_south_reach} {
      return $near
    }
  }
  error "noumea_dle: no channel or SRAM column within reach of the pad at $pad_x um"
}

# List the partitions' Metal5 supply pins of a net, in the top's coordinates
proc partition_pins {partitions net_name layer_name} {
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne $layer_name} continue
          if {$mirrored} {
            set x0 [expr {[$box xMax] - [$geometry xMax]}]
            set x1 [expr {[$box xMax] - [$geometry xMin]}]
          } else {
            set x0 [expr {[$box xMin] + [$geometry xMin]}]
            set x1 [expr {[$box xMin] + [$geometry xMax]}]
          }
          lappend boxes [list $x0 [expr {[$box yMin] + [$geometry yMin]}] $x1 [expr {[$box yMin] + [$geometry yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# Join a bar to the partition pins of its net that no strap of the net reaches
proc join_partition_pins {net pins straps x0 y0 x1 y1} {
  set joined 0
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set ix0 [expr {max($px0, [dbu_of $x0])}]
    set ix1 [expr {min($px1, [dbu_of $x1])}]
    set iy0 [expr {max($py0, [dbu_of $y0])}]
    set iy1 [expr {min($py1, [dbu_of $y1])}]
    if {$ix1 <= $ix0 || $iy1 <= $iy0} continue
    set start $ix0
    foreach strap $straps {
      lassign $strap sx0 sx1
      if {$sx1 <= $start || $sx0 >= $ix1} continue
      if {$sx0 - 1000 > $start} {
        set joined [expr {$joined + [via_array $net [microns $start] [microns $iy0] [microns [expr {$sx0 - 1000}]] [microns $iy1]]}]
      }
      set start [expr {$sx1 + 1000}]
    }
    if {$ix1 > $start} {
      set joined [expr {$joined + [via_array $net [microns $start] [microns $iy0] [microns $ix1] [microns $iy1]]}]
    }
  }
  return $joined
}

# Place the taps: 10, 50 and 90% along the north edge, 30 and 70% along the south
foreach {edge percent} {north 10 north 50 north 90 south 30 south 70} {
  set centre [expr {round($die_x1 * $percent / 100.0 / 0.01) * 0.01}]
  set tag [string toupper [string index $edge 0]]$percent
  set vdd_x0 [expr {$centre - $pad_gap / 2.0 - $pad_width}]
  set vdd_x1 [expr {$centre - $pad_gap / 2.0}]
  set vss_x0 [expr {$centre + $pad_gap / 2.0}]
  set vss_x1 [expr {$centre + $pad_gap / 2.0 + $pad_width}]
  if {$edge eq "north"} {
    pad $vdd VDD_$tag $vdd_x0 $::grid_outer_y0 $vdd_x1 $::grid_outer_y1 $top_metal
    pad $vss VSS_$tag $vss_x0 $::grid_inner_y0 $vss_x1 $::grid_inner_y1 $top_metal
    puts [format "noumea_dle: tap %-3s at %8.2f um, VDD pad on the outer bar, VSS pad on the inner bar" $tag $centre]
    continue
  }

  # Run VDD west and VSS east, clear of the other net's straps
  set west_end [bar_end $vdd_x1 -1 $channels $columns]
  set east_end [bar_end $vss_x0 1 $channels $columns]
  set clearance 5.0
  clear_area $vss [expr {$west_end - $clearance}] 0.0 [expr {$vdd_x1 + $clearance}] [expr {$::grid_south_y1 + $clearance}]
  clear_area $vdd [expr {$vss_x0 - $clearance}] 0.0 [expr {$east_end + $clearance}] [expr {$::grid_south_y1 + $clearance}]
  draw_bar $vdd $top_metal $west_end $vdd_x1 0.0 $::grid_south_y1
  draw_bar $vss $top_metal $vss_x0 $east_end 0.0 $::grid_south_y1
  pad $vdd VDD_$tag $vdd_x0 0.0 $vdd_x1 $::grid_south_y1 $top_metal
  pad $vss VSS_$tag $vss_x0 0.0 $vss_x1 $::grid_south_y1 $top_metal
  set vdd_cuts [join_partition_pins $vdd [partition_pins $partitions VDD Metal5] $vdd_straps $west_end 0.0 $vdd_x1 $::grid_south_y1]
  set vss_cuts [join_partition_pins $vss [partition_pins $partitions VSS Metal5] $vss_straps $vss_x0 0.0 $east_end $::grid_south_y1]
  puts [format "noumea_dle: tap %-3s at %8.2f um, VDD bar %7.2f..%7.2f, VSS bar %7.2f..%7.2f, %d + %d cuts to partition pins" \
    $tag $centre $west_end $vdd_x1 $vss_x0 $east_end $vdd_cuts $vss_cuts]
}

# Check that both nets reach every rail, pin and pad
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
