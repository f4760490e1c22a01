# Flat timing across the hierarchy

set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "flat_timing: pass $name ($detail)"
  } else {
    incr failures
    puts "flat_timing: FAIL $name ($detail)"
  }
}

# Run one command, echo its messages and return them, so that warnings can be counted.
proc logged {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    puts "flat_timing: FAIL [uplevel 1 [list subst $command]] ($message)"
    exit 1
  }
  return $text
}

proc count_matches {pattern text} {
  return [llength [regexp -all -inline -line $pattern $text]]
}

sta::set_thread_count 2
set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set mode [lindex [split [file rootname [file tail $::env(FLAT_SDC)]] _] end]
puts "flat_timing: $design, $mode mode at the $corner corner"

# Stop on a missing input
set spefs $::env(FLAT_SPEFS)
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) [dict values $spefs] $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    puts "flat_timing: FAIL missing $file"
    exit 1
  }
}

# Load one corner and link every level
foreach lib $::env(FLAT_LIBS) {
  logged {read_liberty $lib}
}
foreach netlist $::env(FLAT_NETLISTS) {
  logged {read_verilog $netlist}
}
set text [logged {link_design $design}]
verdict [expr {[count_matches {^Warning} $text] == 0}] link "[llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics before each partition's, which are stitched to the top nets
# through the partition ports. A top SPEF read later would replace the stitched networks.
dict for {path spef} $spefs {
  if {$path eq "."} {
    set text [logged {read_spef $spef}]
  } else {
    set text [logged {read_spef -path $path $spef}]
  }
  set unmatched [count_matches {not found|not connected} $text]
  verdict [expr {$unmatched == 0}] spef/$path "$unmatched names in [file tail $spef] match nothing"
}

# Read the mode with the tree built
# The budgets in the SDC count from the propagated clock only when clock_tree_built is set.
set ::clock_tree_built 1
set text [logged {read_sdc $::env(FLAT_SDC)}]
set_propagated_clock [all_clocks]
verdict [expr {[count_matches {^Warning} $text] == 0}] sdc "[count_matches {^Warning} $text] warnings"

# Count connected drivers without parasitics
# Dummy clock loads, unused SRAM outputs and unused ports have no load, so they are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set reported 0
foreach {line count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $text] {
  incr reported $count
}
set drivers [regexp -all -inline -line {^ \S+$} $text]
verdict [expr {[llength $drivers] == $reported}] annotation_report "[llength $drivers] of $reported drivers listed"
set unannotated 0
foreach name $drivers {
  set name [string trim $name]
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  } else {
    set net [[get_pins $name] net]
    set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    incr unannotated
    puts "flat_timing: no parasitics at $name"
  }
}
set limit $::env(FLAT_UNANNOTATED_MAX)
verdict [expr {$unannotated <= $limit}] annotation "$unannotated drivers without parasitics, at most $limit"

# Find unconstrained endpoints and unclocked registers
# A scan data input whose flop's scan enable this mode holds at 0, and whose every startpoint
# is a scan_in port, is left unconstrained on purpose: the func mode's constraints make scan_in
# false, and the shift mode times it. Every other line from check_setup fails the check.
set text [string trim [logged {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]]
set lines 0
set scan_heads 0
foreach line [expr {$text eq "" ? {} : [split $text "\n"]}] {
  set name [string trim $line]
  if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
    continue
  }
  set pin [expr {[regexp {/SCD$} $name] ? [get_pins -quiet $name] : ""}]
  if {$pin ne ""} {
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set others [lsearch -all -inline -not -glob [lmap start $starts {get_full_name $start}] {scan_in\[*\]}]
    set enable [get_pins -quiet [regsub {/SCD$} $name /SCE]]
    set held [expr {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"}]
    if {$held && [llength $starts] > 0 && [llength $others] == 0} {
      incr scan_heads
      puts "flat_timing: $name is reached only from scan_in, and its scan enable is 0 in this mode"
      continue
    }
  }
  incr lines
  puts "flat_timing: not accepted: $name"
}
verdict [expr {$lines == 0}] constrained "$lines lines from check_setup, besides $scan_heads chain heads reached only from scan_in with scan off"

# Report setup and hold
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -format full_clock_expanded -digits 3
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  verdict [expr {$worst >= 0}] $check/$mode/$corner [format "WNS %.3f ns, TNS %.3f ns" $worst $total]
}

# Measure clk insertion at every register and SRAM clock pin
# Every sink takes the rising edge. The spread runs from the earliest early arrival to the latest
# late one, so it carries both derates.
set sinks [all_registers -clock_pins -clock [get_clocks clk]]
set arrivals {}
foreach pin $sinks {
  lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set by_early [lsort -real -index 1 $arrivals]
set by_late [lsort -real -index 2 -decreasing $arrivals]
lassign [lindex $by_early 0] earliest_pin earliest
lassign [lindex $by_late 0] latest_pin -> latest

# Write every sink's arrivals, latest first
set handle [open $::env(FLAT_ARRIVALS) w]
puts $handle "pin early_ns late_ns"
foreach item $by_late {
  puts $handle [join $item " "]
}
close $handle

puts "flat_timing: [llength $sinks] clk sinks"
puts "flat_timing: earliest early arrival $earliest ns at $earliest_pin"
puts "flat_timing: latest late arrival $latest ns at $latest_pin"
puts "flat_timing: late arrivals from [lindex $by_late end 2] to $latest ns"
set limit $::env(FLAT_INSERTION_MAX)
verdict [expr {$latest <= $limit}] insertion/$mode/$corner [format "%.3f ns, at most %.3f" $latest $limit]
set limit $::env(FLAT_SKEW_MAX)
set spread [expr {$latest - $earliest}]
verdict [expr {$spread <= $limit}] skew/$mode/$corner [format "%.3f ns, at most %.3f" $spread $limit]

puts "flat_timing: $failures failed"
if {$failures > 0} {
  exit 1
}
