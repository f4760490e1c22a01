# Clock insertion report

# Collect the arrival at every flop and SRAM clock pin, midway between early and late
sta::worst_slack_cmd max
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "name =~ *_CLK"]
set arrivals {}
foreach {kind pins} [list flops [sta::all_registers -clock_pins] srams $sram_pins] {
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found clk]} continue
    dict for {corner seconds} [dict get $found clk] {
      dict lappend arrivals "$corner $kind" [expr {$seconds * 1e9}]
    }
  }
}

# Print the range at each corner
foreach key [lsort [dict keys $arrivals]] {
  set times [lsort -real [dict get $arrivals $key]]
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  puts [format "dle_source: clock at %-11s %5d pins, insertion %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $key [llength $times] [lindex $times 0] [lindex $times end] [expr {$sum / [llength $times]}] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}
