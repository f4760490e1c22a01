# Floorplan and scan target check
#
# openroad -exit -no_init scripts/check_floorplan.tcl with these variables in the environment:
#   CHECK_LEVEL      dle_source or noumea_dle
#   CHECK_CONFIG     the level's flow config.mk
#   CHECK_STAGE      floorplan (utilization at the start, routing layers) or placed (the rest)
#   CHECK_DB         the database of that stage

set level $::env(CHECK_LEVEL)
set failures 0
set checks 0

proc verdict {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check_floorplan: pass $name ($detail)"
  } else {
    incr failures
    puts "check_floorplan: FAIL $name ($detail)"
  }
}

proc config_value {name} {
  set handle [open $::env(CHECK_CONFIG)]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $line -> value]} {
      return $value
    }
  }
  set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/config.mk]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $line -> value]} {
      return $value
    }
  }
  return ""
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Level targets
if {$level eq "dle_source"} {
  set top_layer Metal5
  set target_utilization 53.0
  set pin_edges {* north}
} elseif {$level eq "noumea_dle"} {
  set top_layer TopMetal1
  set target_utilization ""
  set pin_edges {in_* west out_* east * north}
} else {
  puts "check_floorplan: FAIL unknown level $level"
  exit 1
}

set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {$stage eq "floorplan"} {

# Check routing layers of the flow
# The level may route signals up to its top layer, and never on the chip's TopMetal2
set max_layer [config_value MAX_ROUTING_LAYER]
set tech [[ord::get_db] getTech]
set max_level [expr {[$tech findLayer $max_layer] eq "NULL" ? 99 : [[$tech findLayer $max_layer] getRoutingLevel]}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {$max_level <= $top_level}] routing_layers "MAX_ROUTING_LAYER $max_layer, at most $top_layer"

# Measure utilization at the start
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$target_utilization ne ""} {
  set ok [expr {abs($utilization - $target_utilization) <= 3.0}]
  verdict $ok utilization [format "%.1f%% of the core at the floorplan, target %.0f%%" $utilization $target_utilization]
} else {
  verdict [expr {$utilization < 80.0}] utilization [format "%.1f%% of the core at the floorplan" $utilization]
}

} elseif {$stage eq "placed"} {

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the outline
if {$level eq "noumea_dle"} {
  set ratio [expr {$die_width / $die_height}]
  verdict [expr {abs($ratio - 2.0) <= 0.02}] outline [format "%.0f x %.0f um, ratio %.3f" $die_width $die_height $ratio]
}

# Check macro orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] > 0}] macros_found "[llength $macros] macros"
foreach inst $macros {
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MX MY}}] orientation/[$inst getName] "$orient, unrotated (R0, MX or MY) wanted"
  set status [$inst getPlacementStatus]
  verdict [expr {$status in {FIRM LOCKED COVER}}] fixed/[$inst getName] $status
}
set keepout [config_value DLE_MACRO_KEEPOUT]
if {$keepout eq ""} {
  set keepout 1.0
}
foreach inst $macros {
  set box [$inst getBBox]
  set grow [expr {int($keepout * [$block getDbUnitsPerMicron])}]
  set xl [expr {[$box xMin] - $grow}]
  set yl [expr {[$box yMin] - $grow}]
  set xh [expr {[$box xMax] + $grow}]
  set yh [expr {[$box yMax] + $grow}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[is_macro $cell] || [[$cell getMaster] isFiller]} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $xl && [$cbox xMin] < $xh && [$cbox yMax] > $yl && [$cbox yMin] < $yh} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] keepout/[$inst getName] "$intruders cells within ${keepout} um"
}

# Check the SRAM column of the partition
if {$level eq "dle_source"} {
  set column {}
  foreach inst $macros {
    lappend column [list [um [[$inst getBBox] yMin]] $inst]
  }
  set column [lsort -real -index 0 $column]
  set xs {}
  foreach entry $column {
    lappend xs [um [[[lindex $entry 1] getBBox] xMin]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  verdict [expr {[llength $column] == 4 && $spread < 1.0}] sram_column "[llength $column] SRAMs, x spread $spread um"
  set lowest [lindex $column 0 1]
  set south_gap [expr {[um [[$lowest getBBox] yMin]] - [um [[$block getCoreArea] yMin]]}]
  verdict [expr {$south_gap <= 30.0}] sram_south [format "lowest SRAM %.1f um above the core edge" $south_gap]
  foreach pair {{0 1} {2 3}} {
    set lower [lindex $column [lindex $pair 0] 1]
    set upper [lindex $column [lindex $pair 1] 1]
    set channel [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
    set facing [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}]
    verdict [expr {$facing && $channel >= 60.0 && $channel <= 100.0}] pin_channel/[$lower getName] \
      [format "%s below %s, channel %.1f um" [$lower getOrient] [$upper getOrient] $channel]
  }
}

# Check the row of partitions along the south edge, their channels and the band above them
if {$level eq "noumea_dle"} {
  set row {}
  set memories {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dle_source"} {
      lappend row [list [um [[$inst getBBox] xMin]] $inst]
    } else {
      lappend memories $inst
    }
  }
  set row [lsort -real -index 0 $row]
  set core_south [um [[$block getCoreArea] yMin]]
  set names [lmap entry $row {[lindex $entry 1] getName}]
  verdict [expr {$names eq {u_source0 u_source1 u_source2 u_source3}}] partition_order "west to east: $names"
  set band_floor 0.0
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    set gap [expr {[um [$box yMin]] - $core_south}]
    verdict [expr {abs($gap) <= 1.0}] partition_south/[[lindex $entry 1] getName] [format "%.2f um above the core edge" $gap]
    set band_floor [expr {max($band_floor, [um [$box yMax]])}]
  }
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[lindex $row [expr {$i - 1}] 1] getBBox]
    set east [[lindex $row $i 1] getBBox]
    set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
    verdict [expr {$channel > 0.0 && $channel <= 25.0}] channel/$i [format "%.2f um, at most 25" $channel]
  }
  set band_height [expr {[um [[$block getCoreArea] yMax]] - $band_floor}]
  verdict [expr {$band_height > 0.0}] band [format "%.2f um above the partitions" $band_height]
  foreach inst $memories {
    set low [um [[$inst getBBox] yMin]]
    verdict [expr {$low >= $band_floor}] in_band/[$inst getName] [format "bottom at %.2f um, band from %.2f" $low $band_floor]
  }
}

# Check pin sides
set wrong_side 0
set checked_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set side ""
    if {[$box yMax] >= [$die yMax]} {
      set side north
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    }
    incr checked_pins
    if {$side ne $wanted} {
      incr wrong_side
      if {$wrong_side <= 5} {
        puts "check_floorplan: pin $name on '$side', wanted $wanted"
      }
    }
  }
}
verdict [expr {$checked_pins > 0 && $wrong_side == 0}] pin_sides "$wrong_side of $checked_pins pins on the wrong edge"

# Check the clock pin position
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2.0}]
set offset [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
verdict [expr {$offset <= 0.05}] clock_pin_centre [format "%.1f%% of the width from the middle" [expr {100.0 * $offset}]]

# Trace a clock net back to its port through gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net $input
  }
  return [$net getName]
}

# Find the next scan flop or the scan output behind a net, through buffers and delay cells
# A flop's Q can also feed logic through buffers, so every buffered branch is searched.
proc next_on_chain {net port_out} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_out} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name])} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

# Trace the scan chains
proc chain_length {block port_in port_out clocks_var} {
  upvar $clocks_var clocks
  set net [[$block findBTerm $port_in] getNet]
  set count 0
  while {$count < 100000} {
    set next [next_on_chain $net $port_out]
    if {$next eq "port"} {
      return $count
    }
    if {$next eq ""} {
      return -1
    }
    incr count
    set clock_net [[$next findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      dict incr clocks [clock_root $clock_net]
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      return -1
    }
  }
  return -1
}

if {$level eq "dle_source"} {
  set chains {0 1 2 3}
} else {
  set chains {16 17 18 19 20}
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
foreach chain $chains {
  set clocks {}
  set length [chain_length $block "scan_in\[$chain\]" "scan_out\[$chain\]" clocks]
  verdict [expr {$length > 0 && $length <= 1200}] chain/$chain "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  verdict [expr {[dict size $clocks] == 1}] chain_clock/$chain "clock nets: [dict keys $clocks]"
  if {$length > 0} {
    incr stitched $length
  }
}
verdict [expr {$scan_flops > 0 && $stitched == $scan_flops}] chains_complete "$stitched of $scan_flops scan flops on the chains"

} else {
  verdict 0 stage "unknown stage $stage"
}

puts "check_floorplan: $level $stage: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
