# Timing ECO on the routed top

set eco_start [clock seconds]
proc progress {text} {
  puts [format "noumea_dle eco: %s (%d s)" $text [expr {[clock seconds] - $::eco_start}]]
}

# Read the libraries of every corner
# The typical corner is timed too, since sign-off judges hold there as well.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Read the routed top and sign-off's parasitics of each corner, named after its cell library
read_db $::env(ECO_SOURCE)/6_final.odb
foreach corner $corners {
  set library [file tail [lindex $::env([string toupper $corner]_LIB_FILES) 0]]
  if {![regexp {^sg13g2_stdcell_(.+)\.lib$} $library -> corner_name]} {
    error "noumea_dle eco: no corner name in $library"
  }
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner_name.spef
}

# Read the constraints as the flow reads them after the tree
# They come after the parasitics, as in sign-off, since the port budgets count from the
# clock arrival found as the file is read.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
progress "routed top, sign-off parasitics and constraints read"

# Report setup and hold of every corner
proc corner_slacks {label} {
  set slacks {}
  foreach corner $::corners {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    dict set slacks $corner [list $setup $hold]
    puts [format "noumea_dle eco: %-6s %-4s setup %7.3f ns, tns %7.3f ns   hold %7.3f ns, tns %7.3f ns" \
      $label $corner $setup [sta::total_negative_slack -corner $corner -max] \
      $hold [sta::total_negative_slack -corner $corner -min]]
  }
  puts [format "noumea_dle eco: %-6s %d setup and %d hold endpoints miss" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  return $slacks
}
set before [corner_slacks before]

# Start the record of the ECO
# A later round of the stage starts from the result of the round before, in the same folder.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set in_place [expr {[file normalize $::env(ECO_SOURCE)] eq [file normalize $::env(RESULTS_DIR)]}]
set record [open $::env(REPORTS_DIR)/6_eco_$round.rpt w]
puts $record "Timing ECO, round $round, on [file normalize $::env(ECO_SOURCE)/6_final.odb]"
puts $record "Parasitics from [file normalize $::env(ECO_PARASITICS)]"

# Read the shift mode's hold misses, found before the ECO in sessions of their own
# This session times the func mode only. A pin that the func mode does not time for hold (a
# scan data input, a synchroniser's reset behind rst_n) gets a delay cell below; the func
# mode's hold repair covers every other pin, and the check after the ECO times both modes.
set shift_pins {}
foreach file [expr {[info exists ::env(ECO_SHIFT_MISSES)] ? $::env(ECO_SHIFT_MISSES) : ""}] {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "miss" && [lindex $line 1] eq "hold"} {
      dict set shift_pins [lindex $line 2] 1
    }
  }
  close $stream
}
set shift_pins [dict keys $shift_pins]
puts $record "Shift-mode hold misses before the ECO: [llength $shift_pins]"

# Find the top's gates that a partition drives
# The kit's antenna deck counts the partition's driver as the wire's protection, though only a
# higher metal joins it to the gate, so its strict copy marked the long nets from the
# partitions' north-edge outputs to the north output buffers. Each such net gets one diode,
# beside its first top gate.
set block [ord::get_db_block]
set diode_sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master getType] eq "CORE" && [$sink isInputSignal]} {
        lappend diode_sites [list $net $sink]
      }
    }
  }
}
puts $record "Top gates driven by a partition: [llength $diode_sites]"

# Plan the clock tree's balance across the hierarchy
# Flat timing measures skew from the earliest early arrival to the latest late one, over the
# band's flops, the screen SRAMs and every partition flop, and the routed tree leaves whole
# subtrees apart. Buffers can only delay, so the tree is walked from the clock port, and each
# node (a buffer's or clock gate's input, a screen SRAM's or a partition's clock pin) is
# delayed until the latest sink below it reaches the latest sink of all, in whole steps of one
# sg13g2_buf_16 (about 0.115 ns at the slow corner, from the tree builder's hook). A
# partition's latest sink is its pin's arrival plus its view's latest clock tree path.
source $::env(TOP_FLOW)/clock_tools.tcl
set clock_step 0.115
lassign [view_latency $::env(ADDITIONAL_SLOW_LIBS)] view_earliest view_latest

# Find the latest sink below every node
proc clock_walk {net} {
  set latest -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set output ""
    if {[$master getName] eq "dle_source"} {
      set below [expr {[lindex [slow_arrivals [list $pin]] 0] + $::view_latest}]
    } elseif {[$master isBlock]} {
      set below [lindex [slow_arrivals [list $pin]] 0]
    } elseif {[$master getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
    } elseif {[$master isSequential]} {
      set latest [expr {max($latest, [lindex [slow_arrivals [list $pin]] 0])}]
      continue
    } else {
      continue
    }
    if {$output ne ""} {
      if {$output eq "NULL"} continue
      set below [clock_walk $output]
      dict set ::clock_outputs $pin $output
    }
    dict set ::clock_nodes $pin [list $net $below]
    set latest [expr {max($latest, $below)}]
  }
  return $latest
}
set clock_nodes {}
set clock_outputs {}
set clock_root [[$block findBTerm clk] getNet]
set clock_latest [clock_walk $clock_root]

# Delay each node by the steps that its latest sink can take, less those above it
proc clock_plan {net above} {
  dict for {pin fields} $::clock_nodes {
    lassign $fields parent below
    if {$parent ne $net} continue
    set room [expr {$::clock_latest - $below - $above * $::clock_step}]
    set steps [expr {max(0, int(floor($room / $::clock_step + 0.25)))}]
    if {$steps} {
      dict set ::clock_steps $pin $steps
    }
    if {[dict exists $::clock_outputs $pin]} {
      clock_plan [dict get $::clock_outputs $pin] [expr {$above + $steps}]
    }
  }
}
# Only the first round balances: a later round repairs what the round before left, and its
# walk would round a few more leaves up by a step (52 of them in a trial on route-4).
set clock_steps {}
if {$round == 1} {
  clock_plan $clock_root 0
} else {
  puts $record "Clock balance left to round 1"
}
puts $record [format "Clock sinks aligned on the latest, %.3f ns at slow, by %d buffers at %d nodes" \
  $clock_latest [tcl::mathop::+ 0 {*}[dict values $clock_steps]] [dict size $clock_steps]]
dict for {pin steps} $clock_steps {
  puts $record [format "Clock node %-50s latest sink %.3f ns, %d buffers" $pin [lindex [dict get $clock_nodes $pin] 1] $steps]
}
progress "clock tree walked, [dict size $clock_nodes] nodes, [dict size $clock_steps] to delay"

# Hand on the routed top unchanged when it meets and needs no diode
set misses [llength $shift_pins]
dict for {corner slacks} $before {
  lassign $slacks setup hold
  if {$setup < 0 || $hold < 0} {
    incr misses
  }
}
set diodes_needed 0
foreach site $diode_sites {
  lassign $site net sink
  set has_diode 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      set has_diode 1
    }
  }
  if {!$has_diode} {
    incr diodes_needed
  }
}
set clock_buffers_needed [dict size $clock_steps]
if {$misses == 0 && $diodes_needed == 0 && $clock_buffers_needed == 0} {
  if {!$in_place} {
    foreach view [glob $::env(ECO_SOURCE)/6_final.*] {
      file copy -force $view $::env(RESULTS_DIR)
    }
  }
  puts $record "No change: setup and hold meet at every corner."
  dict for {corner slacks} $before {
    puts $record [format "%-4s setup %.3f ns, hold %.3f ns" $corner {*}$slacks]
  }
  close $record
  progress "no change, the routed top meets at every corner"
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

# Start incremental routing, with the flow's layers and derates
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
progress "incremental routing started"

# Load the routed nets' guides
# Repair builds its buffer trees from them, and without them it stops with RSZ-0074.
if {![grt::have_routes]} {
  error "noumea_dle eco: the routed top holds no global routes"
}

# Delay the early clock nodes, as planned above
set clock_buffers 0
dict for {name steps} $clock_steps {
  set pin [get_pins $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yMax]]]
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] -location $location \
      -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
    incr clock_buffers
  }
}
puts $record "Clock buffers added for the balance across the hierarchy: $clock_buffers"
progress "$clock_buffers clock buffers added"

# Repair setup, then hold
# Setup repair swaps no pins. A rerouted net is timed from its global route, which read about
# half the extracted capacitance on the long nets here, and a swap then gained a third of
# what repair expected. The new clock nets are timed the same way, and in a trial on the
# routed top with the clock balance, routing took back 0.08 ns of setup slack (the shadow
# banks' write data) and 0.055 ns of hold slack at the fast corner against what repair saw, so
# both margins are 0.1 ns.
set footprint [expr {$::env(MATCH_CELL_FOOTPRINT) ? "-match_cell_footprint" : ""}]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap {*}$footprint -verbose
progress "setup repaired"
repair_timing -hold -setup_margin 0.0 -hold_margin 0.1 {*}$footprint -verbose
progress "hold repaired"

# Delay the endpoints that hold repair left (RSZ-0064)
# The delay cell takes about 0.7 ns at the slow corner, so it goes in front of a pin only
# while the pin keeps a nanosecond of setup slack.
set delay_cell sg13g2_dlygate4sd3_1
set delay_cells 0
for {set round 0} {$round < 3} {incr round} {
  # Take the pins first, since each insertion ends the paths found
  set pins [lmap end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 \
    -endpoint_path_count 1] {[$end path] pin}]
  if {![llength $pins]} {
    break
  }
  set inserted 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] || [get_property $pin slack_max] < 1.0} {
      puts "noumea_dle eco: no delay cell at $name"
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location \
      -buffer_name eco_delay_$delay_cells -net_name eco_delay_net_$delay_cells
    puts "noumea_dle eco: delay cell eco_delay_$delay_cells in front of $name"
    incr delay_cells
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}

# Delay the shift mode's hold misses at pins that the func mode does not time for hold
# A pin keeps the same rule as above: a nanosecond of func setup slack, or none timed.
set shift_delays 0
foreach name $shift_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "noumea_dle eco: shift-mode pin $name not found"
    continue
  }
  set hold_slack [get_property $pin slack_min]
  set setup_slack [get_property $pin slack_max]
  if {$hold_slack < 1e10} {
    puts "noumea_dle eco: $name is timed for hold in the func mode too (slack $hold_slack ns), left to its repair"
    continue
  }
  if {$setup_slack < 1.0} {
    puts "noumea_dle eco: no delay cell at $name, func setup slack $setup_slack ns"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location \
    -buffer_name eco_shift_delay_$shift_delays -net_name eco_shift_delay_net_$shift_delays
  puts "noumea_dle eco: delay cell eco_shift_delay_$shift_delays in front of $name (shift-mode hold)"
  incr shift_delays
}
puts $record "Delay cells for the shift mode's hold: $shift_delays"

# Put a diode on each net from a partition to top gates, beside the first of them
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach site $diode_sites {
  lassign $site net sink
  set has_diode 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      set has_diode 1
    }
  }
  if {$has_diode} continue
  set box [$sink getBBox]
  set diode [odb::dbInst_create $block $diode_master "eco_diode_$diode_count"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {[$box xCenter] - [$diode_master getWidth] / 2}] \
    [expr {[$box yCenter] - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  incr diode_count
}
puts $record "Diodes at top gates driven by a partition: $diode_count"
progress "$shift_delays shift-mode delay cells and $diode_count diodes added"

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
progress "$added cells added ($delay_cells delay cells), $resized resized, [dict size $touched] nets touched"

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
  error "noumea_dle eco: routing left $violations violations and $antennas antenna violations"
}
if {![design_is_routed]} {
  error "noumea_dle eco: unrouted nets after the ECO"
}

# Put back fill and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result, with estimated parasitics on the rerouted nets
set after [corner_slacks after]

# Count the cells added, antenna diodes included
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
if {!$in_place} {
  file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
}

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
close $record
progress "$cell_count cells added, result written to $::env(RESULTS_DIR)/6_1_fill.odb"
