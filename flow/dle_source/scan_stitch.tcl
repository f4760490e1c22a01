# Scan chain stitching

# Place the read data capture flops first, since the chains follow the placement
source $::env(DLE_FLOW)/capture_place.tcl

set block [ord::get_db_block]
set chain_count 4
set chain_limit 1200
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# Find the flops that reset clears
# Hold rst_n asserted through the test-mode bypass and take the flops whose D input is then
# constant. Synthesis names a register with a synchronous clear $_SDFF_ whatever drives the
# clear, and many clear on a data valid (the ring buffer's taps) rather than on reset.
set_case_analysis 0 [get_ports rst_n]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set cleared [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set cleared [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_pins -of_objects [all_registers] -filter "lib_pin_name == RESET_B"] {
  if {[sta::pin_sim_logic_value $pin] eq "0"} {
    dict set cleared [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}
unset_case_analysis [get_ports rst_n]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
puts "dle_source: [dict size $cleared] flops are cleared by reset"

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} { continue }
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    error "dle_source: [$inst getName] is not clocked by the clk port"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $chain_limit} {
  error "dle_source: $flop_count scan flops need chains of $chain_length, above $chain_limit"
}
puts "dle_source: stitching $flop_count scan flops into $chain_count chains of up to $chain_length"

# Cut the partition into west to east strips of equal flop count
set flops [lsort -integer -index 1 $flops]

# Walk each strip in bands of eight rows from the north edge, turning at each band end
set band [expr {8 * 3.78 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {-int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

  # End the chain on the last flop that reset clears, so that scan_out is known after reset.
  # A synchroniser's first stage never ends a chain.
  set last ""
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $order $i]
    if {[dict exists $cleared $inst] && ![string match {*meta$_*} [$inst getName]]} {
      set last $inst
      set order [concat [lreplace $order $i $i] [list $last]]
      break
    }
  }
  if {$last eq ""} {
    error "dle_source: chain $chain has no flop cleared by reset to end on"
  }

  # Take scan_in through a port buffer beside the first flop
  set first [lindex $order 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_drive_$chain"]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [$buffer findITerm X] connect $previous
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED

  # Chain the flops from scan_in to scan_out
  foreach inst $order {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $output connect $previous
    }
  }

  # Free scan_out from the tie cell that held it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  # Drive scan_out from the last flop through a port buffer beside it
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_drive_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "dle_source: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Connect the port buffers to the supplies
global_connect
