# Timing repair after the clock tree

# Put the west corridor back in place of the tree's SRAM blockages
set block [ord::get_db_block]
foreach blockage $::tree_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach box $::tree_corridor {
  odb::dbBlockage_create $block {*}$box
}
puts "dle_source: west corridor blocked again"

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(DLE_ROOT)/constraints/dle_source_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "dle_source: constraints read against the built tree"
source $::env(DLE_FLOW)/clock_report.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Move the clock leaves to their flops
# A leaf buffer left across an SRAM from its flops gets a leaf wire that the router takes round
# the SRAM's end (1.3 mm for 300 um, 178 ps of slew at typical), while the placement estimate
# draws it straight across, so slew alone misses it. Each leaf buffer that lies more than the
# cluster diameter from its flops, or whose flops see a slew above 0.17 ns, moves with its dummy
# loads to the centre of its flops. It then takes its clock from the nearest buffer of the level
# above whose wire to it crosses no SRAM and which drives fewer than eight loads.
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set leaf_reach [expr {$::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]}]
set moved_leaves 0
set crossing_leaves 0
set fed_leaves 0

# A wire whose bounding box overlaps an SRAM is routed round the SRAM's end
proc crosses_sram {srams x1 y1 x2 y2} {
  foreach sram $srams {
    if {min($x1, $x2) < [$sram xMax] && max($x1, $x2) > [$sram xMin] &&
        min($y1, $y2) < [$sram yMax] && max($y1, $y2) > [$sram yMin]} {
      return 1
    }
  }
  return 0
}
foreach pass {1 2} {
  set leaf_nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name [get_nets -of_objects $pin]]
    if {[get_property $pin slew_max] > 0.17} {
      dict set leaf_nets $name 1
    } elseif {[string match clknet_leaf_* $name] && ![dict exists $leaf_nets $name]} {
      dict set leaf_nets $name 0
    }
  }

  # Find the nets that feed the leaf buffers, with their drivers
  set feeds [dict create]
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set feed [[[$iterm getInst] findITerm A] getNet]
      foreach load [$feed getITerms] {
        if {[$load isOutputSignal]} {
          set box [[$load getInst] getBBox]
          dict set feeds $feed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {[llength [$feed getITerms]] - 1}]]
        }
      }
    }
  }

  foreach name [dict keys $leaf_nets] {
    set x 0
    set y 0
    set count 0
    set dummies {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      if {![dict exists $registers [get_full_name $pin]]} {
        lappend dummies [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set input [$leaf findITerm A]
    set move [expr {[dict get $leaf_nets $name] || $distance > $leaf_reach}]
    if {!$move} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set crossing 0
    if {[dict exists $feeds [$input getNet]]} {
      lassign [dict get $feeds [$input getNet]] feed_x feed_y
      set crossing [crosses_sram $srams $x $y $feed_x $feed_y]
    }
    if {!$move && !$crossing} continue
    if {$move} {
      foreach inst [concat [list $leaf] $dummies] {
        if {[[$inst getMaster] isBlock]} continue
        $inst setLocation $x $y
      }
      incr moved_leaves
    } else {
      incr crossing_leaves
    }

    # Feed it from the nearest buffer of the level above that reaches it past the SRAMs
    if {![dict exists $feeds [$input getNet]]} continue
    set best [$input getNet]
    set best_distance inf
    if {!$move} {
      set best_distance [expr {2 * (abs($feed_x - $x) + abs($feed_y - $y))}]
    }
    dict for {feed place} $feeds {
      lassign $place feed_x feed_y loads
      if {$loads >= 8 && $feed ne [$input getNet]} continue
      set reach [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      if {![crosses_sram $srams $x $y $feed_x $feed_y] && $reach < $best_distance} {
        set best $feed
        set best_distance $reach
      }
    }
    if {$best ne [$input getNet]} {
      set old [$input getNet]
      $input disconnect
      $input connect $best
      dict set feeds $best [lreplace [dict get $feeds $best] 2 2 [expr {[lindex [dict get $feeds $best] 2] + 1}]]
      dict set feeds $old [lreplace [dict get $feeds $old] 2 2 [expr {[lindex [dict get $feeds $old] 2] - 1}]]
      incr fed_leaves
    }
  }
  estimate_parasitics -placement
}
puts "dle_source: $moved_leaves clock leaf buffers moved to their sinks, $crossing_leaves left in place with a feed across an SRAM, $fed_leaves of them fed from a nearer buffer"

# Give flops on a branch net a leaf buffer of their own
# The tree builder hangs a few flops on the nets of the level above the leaves, and those take
# their clock one buffer early, about 0.12 ns before the rest at the slow corner. Each such group
# gets a buffer of the leaves' master at the centre of its pins. The SRAMs keep their own short
# tree, whose long wires to the clock pins bring them in after the flops once routed.
set leaf_master [[sta::sta_to_db_inst [lindex [get_cells clkbuf_leaf_*] 0]] getMaster]
set register_iterms [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set register_iterms $iterm 1
  }
}
set branch_groups 0
set branch_flops 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match clknet_leaf_* [$net getName]]} continue
  set flops {}
  foreach iterm [$net getITerms] {
    if {[dict exists $register_iterms $iterm]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} continue
  set x 0
  set y 0
  foreach iterm $flops {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set name clkbuf_branch_${branch_groups}_clk_regs
  set buffer [odb::dbInst_create $block $leaf_master $name]
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_branch_${branch_groups}_clk_regs]
  $leaf_net setSigType CLOCK
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  incr branch_groups
  incr branch_flops [llength $flops]
}
estimate_parasitics -placement
puts "dle_source: $branch_flops flops on branch nets given $branch_groups leaf buffers"

# Repair slew and capacitance with the margins of placement, then setup at the slow corner
# and hold at the fast one
repair_design_helper
repair_timing_helper
puts "dle_source: timing repaired after the tree"

# Legalise the repair buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
source $::env(DLE_FLOW)/clock_report.tcl
report_clock_skew -digits 3
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
