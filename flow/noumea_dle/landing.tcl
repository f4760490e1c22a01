# Landing pads and bars

# The chip's TopMetal2 comes down at five tap pairs in fixed places. At each tap the VDD
# pad and the VSS pad lie side by side, VDD to the west. Each pad feeds a TopMetal1 bar of
# its own net that runs 600 um away from the other pad along the edge. Straps of the
# pad's net merge into its bar, and straps of the other net stop short of it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_metal [$tech findLayer TopMetal1]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Bar width from its own drop: 40 mA fed at one end of 600 um drops 0.25/W V
set bar_width 60.0
set bar_length 600.0
set pad_gap 10.0
set clearance 5.0

proc dbu_of {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Heights of the Metal1 rails, at every row edge
proc rail_heights {} {
  set heights {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict set heights [$box yMin] 1
    dict set heights [$box yMax] 1
  }
  return $heights
}

# Cut back another net's TopMetal1 straps, and the via stacks under them, clear of a bar
proc clear_bar {net x0 y0 x1 y1 clearance layer} {
  set keep_x0 [dbu_of [expr {$x0 - $clearance}]]
  set keep_x1 [dbu_of [expr {$x1 + $clearance}]]
  set stop_low [dbu_of [expr {$y0 - $clearance}]]
  set stop_high [dbu_of [expr {$y1 + $clearance}]]
  set trimmed 0
  set sites {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $keep_x0 || [$sbox xMin] >= $keep_x1} continue
      if {[$sbox yMax] <= $stop_low || [$sbox yMin] >= $stop_high} continue
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getTopLayer] getName] eq [$layer getName]} {
          lappend sites [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}] \
            [expr {([$sbox xMax] - [$sbox xMin]) / 2}]]
        }
        continue
      }
      if {[$sbox getTechLayer] ne $layer} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $stop_low} {
        odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 [expr {min($by1, $stop_low)}] $type
      }
      if {$by1 > $stop_high} {
        odb::dbSBox_create $swire $layer $bx0 [expr {max($by0, $stop_high)}] $bx1 $by1 $type
      }
      incr trimmed
    }
  }

  # Remove the stacks that landed on the part of a strap now gone
  # A stack is found by its TopVia1 site, and its lower cuts and metal patches by lying
  # on a Metal1 rail within that site's strap: the memories' own Metal4 vias sit off the
  # rails, and the rails and Metal5 straps are too long to be centred there.
  set removed 0
  set rails [rail_heights]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {Metal1 TopMetal1}} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set hit 0
      foreach site $sites {
        lassign $site site_x site_y half_width
        if {abs($x - $site_x) <= $half_width && ($y == $site_y || ([dict exists $rails $y] && abs($y - $site_y) < 1000))} {
          set hit 1
          break
        }
      }
      if {$hit} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  return [list $trimmed $removed]
}

# Draw one net's pad and bar at a tap
proc landing {net name x0 y0 x1 y1 pad_x0 pad_x1 layer} {
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [dbu_of $x0] [dbu_of $y0] [dbu_of $x1] [dbu_of $y1] STRIPE
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [dbu_of $pad_x0] [dbu_of $y0] [dbu_of $pad_x1] [dbu_of $y1]
  $bpin setPlacementStatus FIRM
}

# Drop the strap-end pins that pdngen adds, so that the pads are the only supply pins
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# Place the taps: 10, 50 and 90% along the north edge, 30 and 70% along the south
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach {edge percent} {north 10 north 50 north 90 south 30 south 70} {
  set centre [expr {round($die_x1 * $percent / 100.0 / 0.01) * 0.01}]
  if {$edge eq "north"} {
    set y0 [expr {$die_y1 - $bar_width}]
    set y1 $die_y1
  } else {
    set y0 0.0
    set y1 $bar_width
  }
  set tag [string toupper [string index $edge 0]]$percent

  # Run VDD west and VSS east from the tap
  set vdd_x1 [expr {$centre - $pad_gap / 2.0}]
  set vdd_x0 [expr {max(0.0, $vdd_x1 - $bar_length)}]
  set vss_x0 [expr {$centre + $pad_gap / 2.0}]
  set vss_x1 [expr {min($die_x1, $vss_x0 + $bar_length)}]
  lassign [clear_bar $vss $vdd_x0 $y0 $vdd_x1 $y1 $clearance $top_metal] vss_straps vss_vias
  lassign [clear_bar $vdd $vss_x0 $y0 $vss_x1 $y1 $clearance $top_metal] vdd_straps vdd_vias
  landing $vdd VDD_$tag $vdd_x0 $y0 $vdd_x1 $y1 [expr {$vdd_x1 - $bar_width}] $vdd_x1 $top_metal
  landing $vss VSS_$tag $vss_x0 $y0 $vss_x1 $y1 $vss_x0 [expr {$vss_x0 + $bar_width}] $top_metal
  puts [format "noumea_dle: tap %-3s at %8.2f um, VDD bar %7.2f..%7.2f, VSS bar %7.2f..%7.2f, cut %d+%d straps and %d+%d vias" \
    $tag $centre $vdd_x0 $vdd_x1 $vss_x0 $vss_x1 $vss_straps $vdd_straps $vss_vias $vdd_vias]
}

# Check that both nets reach every rail, pin and pad
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
