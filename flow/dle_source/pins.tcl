# North edge pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc ports_by_bit {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Spread ports west to east over a share of the edge, on Metal4 tracks
proc place_on_north_edge {names from to} {
  upvar die_width die_width die_top die_top
  set count [llength $names]
  set west [expr {$from * $die_width}]
  set step [expr {$count > 1 ? ($to - $from) * $die_width / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set x [expr {round(($west + $index * $step) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_top] \
      -pin_size {0.20 1.00} -force_to_die_boundary
    incr index
  }
}

# Place delay coefficients above the read address logic and the SRAM column
place_on_north_edge [ports_by_bit coef_delay*] 0.02 0.30

# Place samples and epoch load between the two coefficient buses
place_on_north_edge [concat smp_valid [ports_by_bit smp_data*]] 0.315 0.40
place_on_north_edge {coef_load rst_n ctrl_flag_clear ctrl_flag} 0.41 0.44

# Place the test ports on both sides of the clock, which sits at the middle
place_on_north_edge [concat scan_en test_mode [ports_by_bit scan_in*]] 0.455 0.49
place_on_north_edge clk 0.50 0.50
place_on_north_edge [ports_by_bit scan_out*] 0.51 0.53

# Place phase coefficients and screen phase above the sine and cosine logic
place_on_north_edge [ports_by_bit coef_phase*] 0.55 0.80
place_on_north_edge [ports_by_bit screen_phase*] 0.81 0.85

# Place the rotated output at the east end, above the rotator
place_on_north_edge [concat rot_valid [ports_by_bit rot_data*]] 0.86 0.98

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] != "NONE"} { incr placed }
}
puts "dle_source: $placed of [llength [$block getBTerms]] ports placed on the north edge"
