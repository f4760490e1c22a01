# SRAM column

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]

# Find the ring buffer banks, bank 0 first
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "dle_source: expected four SRAM banks, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# Leave a routing corridor between the west edge and the column, since nets between the two
# channels cannot cross an SRAM and would otherwise all detour through the logic column
set corridor 40.32
set column_west [expr {$core_west + $corridor}]

# Stack two facing pairs from the south edge. The lower macro of each pair is mirrored,
# so that both turn their pin edge to the 80 um channel between them.
set channel 80.0
set back_gap 7.56
set y $core_south
foreach {lower upper} $banks {
  place_macro -macro_name $lower -location [list $column_west $y] -orientation MX
  set y [expr {$y + $sram_height + $channel}]
  place_macro -macro_name $upper -location [list $column_west $y] -orientation R0
  set y [expr {$y + $sram_height + $back_gap}]
}

foreach name $banks {
  set box [[$block findInst $name] getBBox]
  puts [format "dle_source: %s at (%.2f %.2f) %s" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [[$block findInst $name] getOrient]]
}
