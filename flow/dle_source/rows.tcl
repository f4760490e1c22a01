# Rows and keep-outs beside the SRAMs

# Keep one row clear at the pin edges, where the capture flops wait, and ten sites at the sides
cut_rows -halo_width_x 4.80 -halo_width_y 3.78
set block [ord::get_db_block]
puts "dle_source: [llength [$block getRows]] rows after the SRAM cut"

# Find the column and its channels from the placed SRAMs
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set boxes [lsort -integer -index 1 $boxes]
set column_west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set column_east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set column_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set core [$block getCoreArea]

# Keep cells out of the west corridor so that its Metal2 and Metal4 stay free for routing
odb::dbBlockage_create $block [$core xMin] [$core yMin] $column_west $column_top

# Hold the channels at 30% so that they take the SRAM interface registers and not the Farrow
set channels 0
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  set bottom [lindex $lower 3]
  set top [lindex $upper 1]
  if {$top - $bottom < 40 * [$block getDbUnitsPerMicron]} { continue }
  set blockage [odb::dbBlockage_create $block $column_west $bottom $column_east $top]
  $blockage setMaxDensity 30.0
  incr channels
}
puts "dle_source: west corridor kept clear, $channels channels held at 30% density"
