# Hand-off netlist, parasitics and constraints read back

set failures 0
set level $::env(CHECK_LEVEL)

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "handoff_check: pass $name ($detail)"
  } else {
    incr failures
    puts "handoff_check: FAIL $name ($detail)"
  }
}

# Run one command, echo its messages unless told not to and return them, so that warnings
# can be counted
proc logged {command {echo 1}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $text
  }
  if {$status} {
    puts "handoff_check: FAIL [uplevel 1 [list subst $command]] ($message)"
    exit 1
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# Link the netlist against this corner's libraries
sta::set_thread_count 2
foreach lib $::env(CHECK_LIBS) {
  logged {read_liberty $lib}
}
set netlist $::env(CHECK_NETLIST)
logged {read_verilog $netlist}
set text [logged {link_design $level} 0]

# Allow the supply pins alone to stay unconnected in a netlist that has them
# The timer knows no supply pin of a cell, so it warns once for each connection to one.
set found [warnings $text]
set supplies 0
if {[info exists ::env(CHECK_SUPPLY_PINS)]} {
  set found [lmap line $found {
    if {[regexp {port (\S+) not found} $line -> pin] && $pin in $::env(CHECK_SUPPLY_PINS)} {
      incr supplies
      continue
    }
    set line
  }]
  puts "handoff_check: $supplies connections to supply pins ($::env(CHECK_SUPPLY_PINS)) left out"
}
foreach line [lrange $found 0 19] {
  puts $line
}
verdict [expr {[llength $found] == 0}] link/[file tail $netlist] \
  "[llength [get_cells -hierarchical *]] instances, [llength $found] warnings[expr {[llength $found] ? ", first: [lindex $found 0]" : ""}]"
if {![info exists ::env(CHECK_SPEF)]} {
  puts "handoff_check: $failures failed"
  exit [expr {$failures > 0}]
}

# Read the parasitics
set spef $::env(CHECK_SPEF)
set text [logged {read_spef $spef}]
set found [warnings $text]
verdict [expr {[llength $found] == 0}] spef/[file tail $spef] "[llength $found] warnings"

# Read the constraints as the sign-off wrote them, in ns, fF and kohm
set_cmd_units -time ns -capacitance fF -resistance kohm
set sdc $::env(CHECK_SDC)
set text [logged {read_sdc $sdc}]
set found [warnings $text]
verdict [expr {[llength $found] == 0}] sdc/[file tail $sdc] "[llength $found] warnings"

# Compare the worst slacks with the sign-off's
set tolerance $::env(CHECK_TOLERANCE_NS)
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set expected $::env(CHECK_[string toupper $check]_NS)
  verdict [expr {abs($worst - $expected) <= $tolerance}] $check/[file rootname [file tail $sdc]] \
    [format "%.4f ns, sign-off %.4f ns, within %.4f" $worst $expected $tolerance]
}

puts "handoff_check: $failures failed"
exit [expr {$failures > 0}]
