# SRAM column for the tree builder

# Give the tree builder the SRAM column as boxes that it cannot merge. It joins touching
# blockages into one shape and keeps only that shape's bounding box, so the west corridor and
# the SRAMs became one box over the whole column, channels included, and the leaf buffers of the
# capture flops in the channels went to the column's edges. For the tree, each run of SRAMs with
# no rows between them gets one box that takes in the corridor beside it. The corridor itself
# comes back in the hook after the tree.
set block [ord::get_db_block]
set ::tree_corridor {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    set box [$blockage getBBox]
    lappend ::tree_corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}

# Group the SRAMs from south to north
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set boxes [lsort -integer -index 1 $boxes]
set west [tcl::mathfunc::min {*}[lmap box [concat $boxes $::tree_corridor] {lindex $box 0}]]
set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set channel [expr {40 * [$block getDbUnitsPerMicron]}]
set runs {}
foreach box $boxes {
  lassign $box x_min y_min x_max y_max
  if {[llength $runs] > 0 && $y_min - [lindex $runs end 1] < $channel} {
    lset runs end 1 $y_max
  } else {
    lappend runs [list $y_min $y_max]
  }
}

# Block each run across the column and the corridor
set ::tree_blockages {}
foreach run $runs {
  lassign $run bottom top
  lappend ::tree_blockages [odb::dbBlockage_create $block $west $bottom $east $top]
}
puts "dle_source: [llength $::tree_blockages] SRAM runs blocked for the tree, corridor lifted"
