# Timing and slew ECO on the routed partition
# The flow repairs hold and slew on estimated parasitics, after the tree and after global
# routing. Nets at the SRAM pins detour in the pin channels once they are routed, so a few
# of them can miss on sign-off's extraction. This session reads that extraction, repairs slew
# and capacitance, then setup and hold, and routes only the nets that changed.

set eco_start [clock seconds]
proc progress {text} {
  puts [format "dle_source eco: %s (%d s)" $text [expr {[clock seconds] - $::eco_start}]]
}

# Read the libraries of every corner
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Read the routed partition and sign-off's parasitics of each corner, named after its cell library
read_db $::env(ECO_SOURCE)/6_final.odb
foreach corner $corners {
  set library [file tail [lindex $::env([string toupper $corner]_LIB_FILES) 0]]
  if {![regexp {^sg13g2_stdcell_(.+)\.lib$} $library -> corner_name]} {
    error "dle_source eco: no corner name in $library"
  }
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner_name.spef
}

# Read the constraints as the flow reads them after the tree, after the parasitics
# The port budgets count from the clock arrival found as the file is read.
set ::clock_tree_built 1
read_sdc $::env(DLE_ROOT)/constraints/dle_source_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
progress "routed partition, sign-off parasitics and constraints read"

# Report setup, hold and electrical misses
proc figures {label} {
  set result {}
  foreach corner $::corners {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    dict set result $corner [list $setup $hold]
    puts [format "dle_source eco: %-6s %-4s setup %7.3f ns, tns %7.3f ns   hold %7.3f ns, tns %7.3f ns" \
      $label $corner $setup [sta::total_negative_slack -corner $corner -max] \
      $hold [sta::total_negative_slack -corner $corner -min]]
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  dict set result electrical [list $slew $cap]
  puts [format "dle_source eco: %-6s %d setup and %d hold endpoints miss, %d slew and %d capacitance misses" \
    $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] $slew $cap]
  report_check_types -max_slew -max_capacitance -violators
  return $result
}
set before [figures before]

# Start the record of the ECO
set record [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $record "Timing and slew ECO on [file normalize $::env(ECO_SOURCE)/6_final.odb]"
puts $record "Parasitics from [file normalize $::env(ECO_PARASITICS)]"

# Find the SRAM inputs whose gates the strict antenna deck would mark
# OpenROAD's antenna check leaves out the SRAM pins' own Metal2 (ANTENNAPARTIALMETALAREA in
# the SRAM's LEF), which the strict deck of the integration notes counts. At g_bank[2]'s
# B_ADDR[1] in route-6 the check read a cumulative ratio of 177.6 up to Metal3, where the
# driver joins only on Metal4; the pin's own 11.09 um2 over its 0.20085 um2 gate adds 55.2,
# and the deck read 234.1 against the 220 that the project allows. Each SRAM input whose
# check figure plus its pin's own ratio exceeds the kit's limit, at a layer where no driver
# protects it, gets a diode beside the pin below.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "dle_source eco: no sg13g2_antennanp in the libraries"
}
set antenna_limit 200.0

# Each SRAM pin's own metal over its gate area, from the SRAM's LEF (the flow's added LEFs)
proc sram_pin_ratios {lefs} {
  set lines {}
  foreach lef $lefs {
    set stream [open $lef]
    lappend lines {*}[split [read $stream] \n]
    close $stream
  }
  set ratios {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set metal 0.0
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {ANTENNAPARTIALMETALAREA\s+([0-9.]+)} $line -> area]} {
      set metal [expr {$metal + $area}]
    } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> gate] && $gate > 0} {
      dict set ratios $pin [expr {$metal / $gate}]
    }
  }
  if {[dict size $ratios] == 0} {
    error "dle_source eco: no antenna figures read from $lefs"
  }
  return $ratios
}
set pin_ratios [sram_pin_ratios $::env(ADDITIONAL_LEFS)]

# The worst unprotected cumulative ratio of the check on one SRAM input, with its pin's own
proc strict_ratio {iterm pin_ratios} {
  set net [$iterm getNet]
  set file $::env(REPORTS_DIR)/6_eco_antenna_net.txt
  tee -quiet -file $file "check_antennas -verbose -net {[$net getName]}"
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set own [dict get $pin_ratios [[$iterm getMTerm] getName]]
  set worst 0.0
  set in_pin 0
  set cumulative ""
  set figures 0
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set in_pin [expr {$name eq $pin_name}]
    } elseif {$in_pin && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set cumulative $value
    } elseif {$in_pin && [regexp {Required ratio:\s+([0-9.]+) \((.*)\)} $line -> required kind]} {
      if {$kind eq "Cumulative area" && $cumulative ne ""} {
        incr figures
        if {$required <= $::antenna_limit} {
          set worst [expr {max($worst, $cumulative + $own)}]
        }
      }
      set cumulative ""
    }
  }
  if {$figures == 0} {
    error "dle_source eco: the antenna check gave no cumulative figure for $pin_name"
  }
  return $worst
}

# Every routed SRAM input, with its estimated ratio; the check counts a diode already joined
set sram_inputs 0
set antenna_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $pin_ratios [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    incr sram_inputs
    set ratio [strict_ratio $iterm $pin_ratios]
    if {$ratio > $antenna_limit} {
      lappend antenna_pins $iterm
      puts [format "dle_source eco: %s/%s on %s reads %.1f with its pin's own metal" \
        [$inst getName] [[$iterm getMTerm] getName] [$net getName] $ratio]
    }
  }
}
if {$sram_inputs == 0} {
  error "dle_source eco: no routed SRAM input found"
}
progress "$sram_inputs SRAM inputs checked, [llength $antenna_pins] above the antenna limit"

# Hand on the routed partition unchanged when it meets
set misses [llength $antenna_pins]
dict for {corner slacks} $before {
  if {$corner eq "electrical"} {
    lassign $slacks slew cap
    incr misses [expr {$slew + $cap}]
    continue
  }
  lassign $slacks setup hold
  if {$setup < 0 || $hold < 0} {
    incr misses
  }
}
if {$misses == 0} {
  foreach view [glob $::env(ECO_SOURCE)/6_final.*] {
    file copy -force $view $::env(RESULTS_DIR)
  }
  puts $record "No change: setup, hold, slew and capacitance meet at every corner, and and no SRAM input needs a diode."
  close $record
  progress "no change, the routed partition meets at every corner"
  exit
}

# Keep the cells' masters and the nets' pins
# Fill goes first, so that the new cells find room and fill is not counted.
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  set old_pins([$net getName]) [net_pins $net]
}

# Start incremental routing, with the flow's layers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {![grt::have_routes]} {
  error "dle_source eco: the routed partition holds no global routes"
}
progress "incremental routing started"

# Find the nets that miss slew or capacitance on sign-off's extraction
# repair_design cannot serve here: it times on estimated wires (EST-0027), and in a trial it
# buffered 47 nets that sign-off passes and left the one that misses. Each pin in the
# violator reports names its net, whose driver is then made stronger below.
proc electrical_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "dle_source eco: violator $name is no pin"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  return [dict keys $nets]
}

# Drive each such net from the strongest buffer
# A buffer or inverter driver takes the strongest cell of its kind in place. Any other
# driver gets a strong buffer beside it, which drives all the net's loads.
set strong_drivers 0
foreach name [electrical_nets] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "dle_source eco: net $name misses slew or capacitance and has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
    replace_cell [$inst getName] sg13g2_${kind}_16
    puts "dle_source eco: $master [$inst getName] driving $name replaced by sg13g2_${kind}_16"
  } else {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set box [$driver getBBox]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name eco_drive_$strong_drivers -net_name eco_drive_net_$strong_drivers
    puts "dle_source eco: buffer eco_drive_$strong_drivers added after $master [$inst getName] on $name"
  }
  incr strong_drivers
}
puts $record "Nets that missed slew or capacitance, given a strong driver: $strong_drivers"
progress "$strong_drivers nets given a strong driver"

# Put a diode beside each SRAM input found above
# It goes just outside the SRAM's pin edge, in line with the pin; legalisation below moves it
# to the nearest free site.
set diodes 0
foreach iterm $antenna_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set sram_box [$inst getBBox]
  set height [$diode_master getHeight]
  if {[$sram_box yMax] - [$pin_box yMax] < [$pin_box yMin] - [$sram_box yMin]} {
    set y [expr {[$sram_box yMax] + $height}]
  } else {
    set y [expr {[$sram_box yMin] - 2 * $height}]
  }
  set diode [odb::dbInst_create $block $diode_master eco_sram_diode_$diodes]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setOrigin [$pin_box xMin] $y
  $diode setPlacementStatus PLACED
  puts "dle_source eco: diode eco_sram_diode_$diodes beside [$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
  incr diodes
}
puts $record "SRAM inputs given a diode against the strict antenna ratio: $diodes"
progress "$diodes SRAM inputs given a diode"

# Repair setup, then hold
# Repair leaves the clock nets alone. A rerouted net is timed from its global route, so hold
# is repaired with the flow's margin in hand.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -verbose
progress "setup repaired"
repair_timing -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
progress "hold repaired"

# Find the new and resized cells, and the nets whose pins changed
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)]} {
    incr added
  } elseif {$old_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  set is_changed($name) 1
  lappend changed $inst
}
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
progress "$added cells added, $resized resized, [dict size $touched] nets touched"

# Legalise only the new and resized cells
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_changed([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "new and resized cells legalised"

# Route the touched nets again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
progress "touched nets routed globally"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
progress "detailed routing done"

# Repair antennas on the new wires
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antennas [check_antennas]
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || $antennas > 0} {
  error "dle_source eco: routing left $violations violations and $antennas antenna violations"
}
if {![design_is_routed]} {
  error "dle_source eco: unrouted nets after the ECO"
}

# Put back fill and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result, with estimated parasitics on the rerouted nets
set after [figures after]

# Count the cells added
set cell_count 0
set added_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists old_master([$inst getName])] && ![$master isFiller]} {
    dict incr added_masters [$master getName]
    incr cell_count
  }
}

# Write the result as the fill stage of the ECO variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

puts $record "$cell_count cells added, $resized resized, [dict size $touched] nets routed again"
dict for {master count} $added_masters {
  puts $record [format "  %4d %s" $count $master]
}
puts $record "Routing and antennas: no violations"
puts $record "Worst slack before the ECO, and after it with estimated parasitics on the rerouted nets:"
foreach corner $corners {
  puts $record [format "%-4s setup %7.3f -> %7.3f ns, hold %7.3f -> %7.3f ns" $corner \
    [lindex [dict get $before $corner] 0] [lindex [dict get $after $corner] 0] \
    [lindex [dict get $before $corner] 1] [lindex [dict get $after $corner] 1]]
}
puts $record [format "Slew and capacitance misses: %d and %d -> %d and %d" \
  {*}[dict get $before electrical] {*}[dict get $after electrical]]
close $record
progress "$cell_count cells added, result written to $::env(RESULTS_DIR)/6_1_fill.odb"
