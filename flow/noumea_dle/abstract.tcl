# Top abstract

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Check the supply pins: the ten landing pads on TopMetal1
set pads {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    lappend pads [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          error "abstract: supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
if {[llength $pads] != 10} {
  error "abstract: [llength $pads] supply pins ([lsort $pads]), the ten landing pads expected"
}
puts "abstract: supply pins [lsort $pads]"

# Collect every pin shape by layer
set holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Cover the die less the given holes with rectangles, one horizontal band at a time
proc cover {holes x1 y1} {
  set edges [list 0 $y1]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 <= $low && $hy1 >= $high} {
        lappend cuts [list $hx0 $hx1]
      }
    }
    set x 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend rectangles [list $x $low $cx0 $high]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $x1} {
      lappend rectangles [list $x $low $x1 $high]
    }
  }
  return $rectangles
}

# Write the pins, with every used layer obstructed over the whole die
set raw [file tempfile raw_file .lef]
close $raw
write_abstract_lef -bloat_occupied_layers $raw_file
set handle [open $raw_file]
set lines [split [read $handle] "\n"]
close $handle
file delete $raw_file

# Open each obstruction at the pins on its layer
# TopMetal1 then stays obstructed everywhere but the landing pads, which is where the chip
# lands its TopVia2, and the signal pins at the die edges stay reachable.
set start [lsearch -exact $lines "  OBS"]
set stop [lsearch -exact -start $start $lines "  END"]
set layers [lmap line [lrange $lines $start $stop] {
  if {![regexp {^\s+LAYER (\S+) ;} $line -> name]} continue
  set name
}]
set obstructions [list "  OBS"]
foreach layer $layers {
  set rectangles [cover [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}] [$die xMax] [$die yMax]]
  lappend obstructions "    LAYER $layer ;"
  foreach rectangle $rectangles {
    lappend obstructions "     RECT [join [lmap value $rectangle {format %.3f [expr {$value / double($dbu)}]}] { }] ;"
  }
  puts [format "abstract: %-9s obstructed by %4d rectangles around %3d pin shapes" $layer [llength $rectangles] \
    [expr {[dict exists $holes $layer] ? [llength [dict get $holes $layer]] : 0}]]
}
if {"TopMetal1" ni $layers} {
  error "abstract: TopMetal1 is not among the obstructed layers ($layers)"
}
set lines [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines $stop end]]

# Write the abstract
set handle [open $::env(HANDOFF_LEF) w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts [format "abstract: %s, %.2f x %.2f um, written to %s" [$block getName] $width $height $::env(HANDOFF_LEF)]
