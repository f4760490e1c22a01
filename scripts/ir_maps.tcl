# Static IR drop and current density maps

set level $::env(IR_LEVEL)
if {$level ni {partition top flat}} {
  error "ir_maps: IR_LEVEL must be partition, top or flat, not $level"
}
set database $::env(IR_DB)
set output $::env(IR_OUT)
file mkdir $output
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}]
set scripts [file dirname [file normalize [info script]]]
set root [file dirname $scripts]
set failures {}
set start [clock milliseconds]

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "ir_maps: pass $name ($detail)"
  } else {
    lappend failures $name
    puts "ir_maps: FAIL $name ($detail)"
  }
}

# Report the time and the peak memory so far
proc progress {message} {
  global start
  set file [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $file] -> peak_kb
  close $file
  puts [format "ir_maps: %s (%.0f s, peak %.2f GB)" $message [expr {([clock milliseconds] - $start) / 1000.0}] \
    [expr {$peak_kb / 1048576.0}]]
}

# Read one table of a design's locked limits as a dictionary
proc limits {design table} {
  global root
  set file [open $root/signoff/$design.limits.toml]
  set section {}
  set values [dict create]
  while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^\[(.*)\]$} $line -> section]} continue
    if {$section eq $table && [regexp {^(\S+)\s*=\s*(\S+)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $file
  return $values
}

# Limits at 1.25 times the sustained power
# The levels' drops add, so each level has its share of the 2%, from its limits, and the sum is held to 2%.
set supply 1.20
set load_factor 1.25
set total_pct 2.0
set density_fraction [expr {[info exists ::env(IR_DENSITY_FRACTION)] ? $::env(IR_DENSITY_FRACTION) : 0.70}]
proc share_pct {design} {
  global load_factor
  set values [limits $design limits]
  if {![dict exists $values ir_drop_pct]} {
    error "ir_maps: no ir_drop_pct in the limits of $design"
  }
  return [expr {[dict get $values ir_drop_pct] * $load_factor}]
}

# Read the power that a level's limits add to a macro, in watts
# A two-port SRAM gets the energy of its three idle write cycles in four.
proc idle_write {design} {
  set added [dict create]
  dict for {key milliwatts} [limits $design power] {
    if {[regexp {^macro_mw\.(\S+)$} $key -> macro]} {
      dict set added $macro [expr {$milliwatts * 1e-3}]
    }
  }
  return $added
}

# Load the design
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
puts "ir_maps: $level [$block getName] from $database, nets $nets"

# Read resistances and DC limits from the technology LEF
set lef_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set lef [open $lef_file]
set layer {}
set dc_limit [dict create]
set layer_rc [dict create]
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {$layer ne "" && [regexp {^END (\S+)} $line -> name] && $name eq [$layer getName]} {
    set layer {}
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*DCCURRENTDENSITY AVERAGE ([0-9.]+)} $line -> limit]} {
    dict set dc_limit [$layer getName] $limit
  } elseif {[regexp {^\s*RESISTANCE RPERSQ ([0-9.]+)} $line -> sheet]} {
    $layer setResistance $sheet
    set layer_width [expr {[$layer getWidth] / double($dbu)}]
    dict set layer_rc [$layer getName] [list -layer [$layer getName] -resistance [expr {$sheet / $layer_width * 1e-3}]]
  } elseif {[regexp {^\s*RESISTANCE ([0-9.]+)} $line -> cut] && [$layer getType] eq "CUT"} {
    $layer setResistance $cut
    dict set layer_rc [$layer getName] [list -via [$layer getName] -resistance [expr {$cut * 1e-3}]]
  }
}
close $lef
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  if {![dict exists $dc_limit $name] || ![dict exists $layer_rc $name]} {
    error "ir_maps: no DCCURRENTDENSITY or RESISTANCE for $name in $lef_file"
  }
  puts [format "ir_maps: %-9s %8.4f ohm, DC limit %5.2f mA%s" $name [[$tech findLayer $name] getResistance] \
    [dict get $dc_limit $name] [expr {[[$tech findLayer $name] getType] eq "CUT" ? " a cut" : "/um"}]]
}

# Give every instance its power at 1.25 times the workload
# The flat grid copies each partition's routed grid and instances into the top.
if {$level eq "flat"} {
  set share [dict create top [share_pct [$block getName]]]
  source $scripts/ir_flat.tcl
  dict set share partition [share_pct $partition_design]
} else {
  set share [dict create $level [share_pct [$block getName]]]
  set idle_write_w [idle_write [$block getName]]
  source $scripts/ir_power.tcl
}
progress "power set"

# Find the supply pins
# A partition is fed over its Metal5 straps. The top is fed only at the landing pads.
set sources {}
foreach name $nets {
  set net [$block findNet $name]
  set pads {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pads [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set layers [lsort -unique [lmap pad $pads {lindex $pad 1}]]
  if {$level eq "partition"} {
    verdict [expr {$layers eq "Metal5"}] pins/$name "[llength $pads] pin shapes on $layers"
    continue
  }
  set names [lsort -unique [lmap pad $pads {lindex $pad 0}]]
  verdict [expr {$layers eq "TopMetal1" && [llength $names] == 5}] pads/$name "$names on $layers"
  dict set sources $name pads $pads
}

# Take the sources from the sign-off configuration, or from IR_SOURCES, each as large as its pad
if {$level ne "partition"} {
  set lines {}
  if {[info exists ::env(IR_SOURCES)]} {
    set file [open $::env(IR_SOURCES)]
    set lines [split [string trim [read $file]] \n]
    close $file
    puts "ir_maps: sources from $::env(IR_SOURCES)"
  } else {
    set config $root/signoff/[$block getName].toml
    set file [open $config]
    set text [read $file]
    close $file
    foreach name $nets {
      set begin [string first "\nsources.$name =" $text]
      set end [string first "\]\]" $text $begin]
      if {$begin < 0 || $end < 0} {
        verdict 0 sources/$name "no sources.$name in $config"
        continue
      }
      set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} \
        [string range $text $begin [expr {$end + 1}]]]
      foreach {whole layer x y} $points {
        set size 0
        foreach pad [dict get $sources $name pads] {
          lassign $pad pin pad_layer x0 y0 x1 y1
          if {$pad_layer eq $layer && $x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
            set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
          }
        }
        lappend lines [list $name $x $y $size]
      }
    }
    puts "ir_maps: sources from $config"
  }

  # Write the source files and check each source against the pads
  foreach name $nets {
    set voltage [expr {$name eq "VDD" ? $supply : 0.0}]
    set vsrc [open $output/$name.sources w]
    set fed {}
    foreach line $lines {
      lassign $line net x y size
      if {$net ne $name} continue
      set half [expr {$size / 2.0 * $dbu}]
      set on {}
      foreach pad [dict get $sources $name pads] {
        lassign $pad pin layer x0 y0 x1 y1
        if {$x * $dbu - $half < $x1 && $x * $dbu + $half > $x0 && $y * $dbu - $half < $y1 && $y * $dbu + $half > $y0} {
          lappend on $pin
        }
      }
      verdict [expr {[llength $on] > 0}] sources/$name "$x $y size $size on [expr {[llength $on] ? $on : {no pad}}]"
      lappend fed {*}$on
      puts $vsrc "$x,$y,$size,$voltage"
    }
    close $vsrc
    foreach pad [dict get $sources $name pads] {
      set pin [lindex $pad 0]
      verdict [expr {$pin in $fed}] sources/$pin [expr {$pin in $fed ? "fed" : "no source on the pad"}]
    }
  }
}

# Stop where the grid cannot be analysed as it is fed
set blocking [lsearch -all -inline -regexp $failures {^(sources|pads|pins|feeds|master|partition_outline)}]
if {[llength $blocking]} {
  error "ir_maps: cannot analyse with [join $blocking {, }]"
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drop_mv {}
set worst_layer {}
foreach name $nets {
  set options [list -net $name -voltage_file $output/$name.voltage.csv -enable_em -em_outfile $output/$name.current.csv]
  if {$level ne "partition"} {
    lappend options -vsrc $output/$name.sources
  }
  analyze_power_grid {*}$options
  progress "$name solved"

  # Take the worst drop at any instance supply pin
  if {$level eq "flat"} continue
  set file [open $output/$name.voltage.csv]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop >= $worst} {
      set worst $drop
      dict set worst_layer $name $layer
      set worst_at "$instance at $x $y on $layer"
    }
  }
  close $file
  dict set drop_mv $name [expr {$worst * 1e3}]
  set percent [expr {$worst / $supply * 100.0}]
  verdict [expr {$percent <= [dict get $share $level]}] drop/$name \
    [format "%.2f mV, %.3f%% against the level's %.4f%%, at %s" [expr {$worst * 1e3}] $percent \
      [dict get $share $level] $worst_at]
}

# Add the partition's drop at the top
if {$level eq "top"} {
  foreach name $nets {
    set partition_mv [dict get $partition_figures drop_${name}_mv]
    set sum [expr {[dict get $drop_mv $name] + $partition_mv}]
    verdict [expr {$sum / $supply / 10.0 <= $total_pct}] total/$name \
      [format "top %.2f mV + partition %.2f mV = %.2f mV, %.3f%% against %.1f%%" [dict get $drop_mv $name] \
        $partition_mv $sum [expr {$sum / $supply / 10.0}] $total_pct]
  }
}

# Split each flat drop where the top feeds the partition
# A load in a partition owes to the partition the drop from the probe nearest to it, and to the
# top the drop at that probe. The top's share is the worst drop at any probe or top instance.
proc partition_at {x y} {
  global partition_um
  foreach partition $partition_um {
    lassign $partition name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return {}
}

proc nearest_feed {partition x y} {
  global feeds
  set i [expr {int(floor($x / 50.0))}]
  set j [expr {int(floor($y / 50.0))}]
  set best {}
  set distance 1e30
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if {![info exists feeds($partition,[expr {$i + $di}],[expr {$j + $dj}])]} continue
      foreach feed $feeds($partition,[expr {$i + $di}],[expr {$j + $dj}]) {
        set d [expr {hypot([lindex $feed 0] - $x, [lindex $feed 1] - $y)}]
        if {$d < $distance} {
          set distance $d
          set best $feed
        }
      }
    }
  }

  # Search the whole partition when no probe lies within one bin
  if {$distance > 50.0} {
    foreach feed $feeds($partition) {
      set d [expr {hypot([lindex $feed 0] - $x, [lindex $feed 1] - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $feed
      }
    }
  }
  return $best
}

if {$level eq "flat"} {
  set partition_um [lmap partition $partitions {
    lassign $partition name x0 y0 x1 y1
    list $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]
  }]
  foreach name $nets {
    array unset feeds
    set loads {}
    set file [open $output/$name.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] instance terminal layer x y voltage
      set drop [expr {$name eq "VDD" ? $supply - $voltage : $voltage}]
      if {[string match ir_probe_* $instance]} {
        set partition [partition_at $x $y]
        lappend feeds($partition) [list $x $y $drop]
        lappend feeds($partition,[expr {int(floor($x / 50.0))}],[expr {int(floor($y / 50.0))}]) [list $x $y $drop]
      } else {
        lappend loads [list $instance $layer $x $y $drop]
      }
    }
    close $file

    set whole {0.0}
    set top {0.0}
    set part {0.0}
    foreach partition $partition_um {
      foreach feed $feeds([lindex $partition 0]) {
        lassign $feed x y drop
        if {$drop > [lindex $top 0]} {
          set top [list $drop "the feed of [lindex $partition 0] at $x $y"]
        }
      }
    }
    foreach load $loads {
      lassign $load instance layer x y drop
      set partition [partition_at $x $y]
      set fed $drop
      if {$partition eq ""} {
        if {$drop > [lindex $top 0]} {
          set top [list $drop "$instance at $x $y"]
        }
      } else {
        lassign [nearest_feed $partition $x $y] feed_x feed_y fed
        if {$drop - $fed > [lindex $part 0]} {
          set part [list [expr {$drop - $fed}] "$instance at $x $y, fed at [format %.2f [expr {$fed * 1e3}]] mV from $feed_x $feed_y"]
        }
      }
      if {$drop > [lindex $whole 0]} {
        set whole [list $drop "$instance at $x $y on $layer, [format %.2f [expr {$fed * 1e3}]] mV of it in the top"]
        dict set worst_layer $name $layer
      }
    }
    if {[llength $whole] < 2 || [llength $top] < 2 || [llength $part] < 2} {
      verdict 0 drop/$name "no drop found in $output/$name.voltage.csv"
      continue
    }
    foreach {key figure limit} [list {} $whole $total_pct ,top $top [dict get $share top] ,partition $part [dict get $share partition]] {
      set percent [expr {[lindex $figure 0] / $supply * 100.0}]
      verdict [expr {$percent <= $limit}] drop/$name$key [format "%.2f mV, %.3f%% against %.4f%%, at %s" \
        [expr {[lindex $figure 0] * 1e3}] $percent $limit [lindex $figure 1]]
    }
  }
  progress "drops split"
}

# Index the grid's shapes by layer in 5 um bins and its vias in 20 um bins
proc bins {layer step x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
    for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
      lappend keys $layer,$i,$j
    }
  }
  return $keys
}

proc index_grid {net} {
  global index via_index
  array unset index
  array unset via_index
  set via_cuts [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {![dict exists $via_cuts $via]} {
          set count 0
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getType] eq "CUT"} { incr count }
          }
          dict set via_cuts $via $count
        }
        set pair [join [lsort [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]] -]
        set cut_layer [[[$via getBottomLayer] getUpperLayer] getName]
        foreach key [bins $pair 20000 {*}$box] {
          lappend via_index($key) [list {*}$box [dict get $via_cuts $via] $cut_layer [[$via getTopLayer] getName] $sbox]
        }
      } else {
        lassign $box x0 y0 x1 y1
        foreach key [bins [[$sbox getTechLayer] getName] 5000 [expr {$x0 - 5}] [expr {$y0 - 5}] [expr {$x1 + 5}] [expr {$y1 + 5}]] {
          lappend index($key) [list {*}$box [expr {min($x1 - $x0, $y1 - $y0)}]]
        }
      }
    }
  }

  # Add the instances' supply pins, through which the solver reaches its load points
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
      foreach key [bins [$layer getName] 5000 [expr {$x0 - 5}] [expr {$y0 - 5}] [expr {$x1 + 5}] [expr {$y1 + 5}]] {
        lappend index($key) [list $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, $y1 - $y0)}]]
      }
    }
  }
}

# Take the widest shape under a point, or within 5 nm of it, as the conductor there
proc width_at {layer x y} {
  global index
  set width 0
  set key $layer,[expr {$x / 5000}],[expr {$y / 5000}]
  if {[info exists index($key)]} {
    foreach box $index($key) {
      lassign $box x0 y0 x1 y1 size
      if {$size > $width && $x >= $x0 - 5 && $x <= $x1 + 5 && $y >= $y0 - 5 && $y <= $y1 + 5} {
        set width $size
      }
    }
  }
  return $width
}

# Take the via array nearest to either end of a connection, within 6 um
# The solver may place a via's end nodes up to half a TopMetal1 strap away from the array.
proc via_at {pair ax ay bx by} {
  global via_index
  set found {}
  set nearest 6000
  set keys [concat [bins $pair 20000 [expr {$ax - 6000}] [expr {$ay - 6000}] [expr {$ax + 6000}] [expr {$ay + 6000}]] \
    [bins $pair 20000 [expr {$bx - 6000}] [expr {$by - 6000}] [expr {$bx + 6000}] [expr {$by + 6000}]]]
  foreach key [lsort -unique $keys] {
    if {![info exists via_index($key)]} continue
    foreach box $via_index($key) {
      lassign $box x0 y0 x1 y1
      set distance [expr {min(hypot(max(0, $x0 - $ax, $ax - $x1), max(0, $y0 - $ay, $ay - $y1)), \
        hypot(max(0, $x0 - $bx, $bx - $x1), max(0, $y0 - $by, $by - $y1)))}]
      if {$distance < $nearest} {
        set found $box
        set nearest $distance
      }
    }
  }
  return $found
}

# Name the level whose grid holds a shape
# In the flat grid a partition owns its layers inside its outline, and the top owns the rest.
proc owner {layer x y} {
  global level partitions partition_layers
  if {$level ne "flat" || $layer ni $partition_layers} {
    return [expr {$level eq "flat" ? "top" : $level}]
  }
  foreach partition $partitions {
    lassign $partition name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return partition
    }
  }
  return top
}

# Compare each segment's current density with the fraction of its layer's DC limit
# A wire segment is judged on the narrower of the conductors at its two ends, which may lie
# in different rectangles of a cell's supply pin.
# Vias are judged on the sum of the currents that the solver gives each array, since it
# may split an array into several connections.
set bands {0.25 0.50 0.75 1.00 1e9}
set allowance [dict map {layer limit} $dc_limit { expr {$density_fraction * $limit} }]
set worst_use {}
foreach name $nets {
  index_grid [$block findNet $name]
  array unset conductors
  foreach band $bands {
    set drawn($name,$band) {}
  }
  set via_current [dict create]
  set via_shape [dict create]
  set judged 0
  set lost 0
  set unlimited {}
  set file [open $output/$name.current.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set milliamps [expr {abs($current) * 1e3}]
    set ax [expr {round($x0 * $dbu)}]
    set ay [expr {round($y0 * $dbu)}]
    set bx [expr {round($x1 * $dbu)}]
    set by [expr {round($y1 * $dbu)}]
    if {$layer0 ne $layer1} {
      set found [via_at [join [lsort [list $layer0 $layer1]] -] $ax $ay $bx $by]
      if {$found eq ""} {
        incr lost
        if {$lost <= 5} { puts "ir_maps: no $name via holds $line" }
        continue
      }
      set sbox [lindex $found 7]
      dict set via_shape $sbox $found
      dict set via_current $sbox [expr {[dict exists $via_current $sbox] ? [dict get $via_current $sbox] + $milliamps : $milliamps}]
      continue
    }
    if {![info exists conductors($layer0,$x0,$y0)]} {
      set conductors($layer0,$x0,$y0) [width_at $layer0 $ax $ay]
    }
    if {![info exists conductors($layer0,$x1,$y1)]} {
      set conductors($layer0,$x1,$y1) [width_at $layer0 $bx $by]
    }
    set conductor [expr {min($conductors($layer0,$x0,$y0), $conductors($layer0,$x1,$y1))}]
    if {$conductor == 0} {
      incr lost
      if {$lost <= 5} { puts "ir_maps: no $name shape holds $line" }
      continue
    }
    if {![dict exists $allowance $layer0]} {
      dict incr unlimited $layer0
      continue
    }
    set density [expr {$milliamps * $dbu / $conductor}]
    set use [expr {$density / [dict get $allowance $layer0]}]
    incr judged
    set band 0
    while {$use > [lindex $bands $band]} { incr band }
    set half [expr {$conductor / 2}]
    lappend drawn($name,[lindex $bands $band]) $layer0 [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
      [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]
    set key $name,$layer0,[owner $layer0 $ax $ay]
    if {![dict exists $worst_use $key] || $use > [lindex [dict get $worst_use $key] 0]} {
      dict set worst_use $key [list $use $density "$x0 $y0"]
    }
  }
  close $file
  dict for {sbox milliamps} $via_current {
    lassign [dict get $via_shape $sbox] vx0 vy0 vx1 vy1 cuts cut_layer top_layer
    if {![dict exists $allowance $cut_layer]} {
      dict incr unlimited $cut_layer
      continue
    }
    set use [expr {$milliamps / $cuts / [dict get $allowance $cut_layer]}]
    incr judged
    set band 0
    while {$use > [lindex $bands $band]} { incr band }
    lappend drawn($name,[lindex $bands $band]) $top_layer $vx0 $vy0 $vx1 $vy1
    set key $name,$cut_layer,[owner $cut_layer $vx0 $vy0]
    if {![dict exists $worst_use $key] || $use > [lindex [dict get $worst_use $key] 0]} {
      dict set worst_use $key [list $use [expr {$milliamps / $cuts}] \
        [format "%.2f %.2f, %d cuts" [expr {$vx0 / double($dbu)}] [expr {$vy0 / double($dbu)}] $cuts]]
    }
  }
  verdict [expr {$lost == 0 && ![dict size $unlimited]}] segments/$name \
    "$judged judged, $lost not found, [expr {[dict size $unlimited] ? "no DC limit on [dict keys $unlimited]" : "every layer limited"}]"
  foreach entry [lsort [dict keys $worst_use $name,*]] {
    lassign [dict get $worst_use $entry] use density at
    lassign [split $entry ,] name layer part
    set unit [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "mA a cut" : "mA/um"}]
    set check density/$name,$layer[expr {$level eq "flat" ? ",$part" : ""}]
    set figure [format "%.3f %s against %.0f%% of %.2f, %.0f%% of the allowance, at %s" \
      $density $unit [expr {$density_fraction * 100}] [dict get $dc_limit $layer] [expr {$use * 100}] $at]

    # Judge density flat only at the top
    # With the partitions as blocks, the solver takes each one's current in at a few nodes of its
    # pins, which overloads those pins' Metal5 and TopVia1, so the top's own run only reports it.
    if {$level eq "top"} {
      puts "ir_maps: note $check ($figure, judged by the flat run)"
    } else {
      verdict [expr {$use <= 1.0}] $check $figure
    }
  }
  progress "$name current density judged"
}

# Tabulate the worst segment of every layer and the worst via of every cut layer, by level
set order [dict keys $dc_limit]
puts [format "ir_maps: %-4s %-9s %-10s %15s %15s %6s  %s" net level layer current allowance use at]
foreach entry [lsort -command {apply {{a b} {
    upvar #0 order order
    lassign [split $a ,] net_a layer_a level_a
    lassign [split $b ,] net_b layer_b level_b
    if {$net_a ne $net_b} { return [string compare $net_a $net_b] }
    if {$level_a ne $level_b} { return [string compare $level_b $level_a] }
    return [expr {[lsearch $order $layer_a] - [lsearch $order $layer_b]}]
  }}} [dict keys $worst_use]] {
  lassign [split $entry ,] name layer part
  lassign [dict get $worst_use $entry] use density at
  set unit [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "mA a cut" : "mA/um"}]
  puts [format "ir_maps: %-4s %-9s %-10s %6.3f %-8s %6.3f %-8s %5.0f%%  %s" $name $part $layer $density $unit \
    [dict get $allowance $layer] $unit [expr {$use * 100}] $at]
}
foreach name $nets {
  set idle [lmap layer [dict keys $dc_limit] {
    if {[llength [dict keys $worst_use $name,$layer,*]]} continue
    set layer
  }]
  puts "ir_maps: $name carries no current on [join $idle {, }]"
}

# Record the figures that the top adds to its own
if {$level eq "partition"} {
  set file [open $output/figures.txt w]
  puts $file "design [$block getName]"
  puts $file "database $database"
  puts $file "power_w $total_power"
  foreach name $nets {
    puts $file "drop_${name}_mv [dict get $drop_mv $name]"
  }
  close $file
}

# Draw each segment's share of its allowance as a net of its own, one for each band
# The solver drops its results when the block changes, so these nets are made only after
# the drop maps have been saved. Segments over a quarter of their allowance are drawn at
# least three pixels wide, since a rail is far narrower than a pixel.
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 1400.0}]
set colours {7 0 1 3 4}
proc draw_density {name} {
  global block tech bands drawn resolution dbu
  set visible [expr {round(3 * $resolution * $dbu)}]
  foreach band $bands {
    set swire [odb::dbSWire_create [odb::dbNet_create $block density_${name}_$band] ROUTED]
    set least [expr {$band == [lindex $bands 0] ? 0 : $visible}]
    foreach {layer x0 y0 x1 y1} $drawn($name,$band) {
      set grow_x [expr {max(0, ($least - ($x1 - $x0)) / 2)}]
      set grow_y [expr {max(0, ($least - ($y1 - $y0)) / 2)}]
      odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] \
        [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}] STRIPE
    }
  }
}

# Save the maps with the GUI offscreen
set pictures {}
set script {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop ShowLegend 1
  foreach name $nets {
    gui::set_heatmap IRDrop Net $name
    gui::set_heatmap IRDrop Layer [dict get $worst_layer $name]
    gui::set_heatmap IRDrop rebuild
    save_image -resolution $resolution $output/${name}_drop.png
    lappend pictures $output/${name}_drop.png
  }
  gui::set_display_controls "Heat Maps/IR Drop" visible false
  gui::set_display_controls "Instances/Macro" visible true
  foreach name $nets {
    draw_density $name
    foreach band $bands colour $colours {
      select -type Net -name density_${name}_$band -highlight $colour
    }
    gui::clear_selections
    save_image -resolution $resolution $output/${name}_density.png
    lappend pictures $output/${name}_density.png
    gui::clear_highlights -1
  }
}
gui::show $script false
puts "ir_maps: density maps show up to 25% of the allowance in blue, 50% green, 75% yellow, 100% magenta and more in red"
foreach name $nets {
  foreach picture [list $output/${name}_drop.png $output/${name}_density.png] {
    verdict [expr {$picture in $pictures && [file exists $picture] && [file size $picture] > 0}] \
      picture/[file tail $picture] $picture
  }
}
progress "maps saved"

# Give the verdict
if {[llength $failures]} {
  puts "ir_maps: FAIL [llength $failures] ([join $failures {, }])"
  exit 1
}
puts "ir_maps: PASS $level [$block getName]"
