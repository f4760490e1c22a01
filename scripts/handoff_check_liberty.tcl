# Hand-off timing view against the level's sign-off

set failures 0
set level $::env(CHECK_LEVEL)
set timing $::env(CHECK_SIGNOFF_TIMING)

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "handoff_check: pass $name ($detail)"
  } else {
    incr failures
    puts "handoff_check: FAIL $name ($detail)"
  }
}

proc lines_of {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split [string map [list "\\\n" " "] $text] "\n"]
}

# Read the cell library first, so that its units are the session's, then the view
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_LIBERTY)

# Wrap the view in a design with the block's ports, taken from its netlist
set declarations {}
set names {}
set inside 0
foreach line [lines_of $::env(CHECK_NETLIST)] {
  if {[regexp "^module $level\\M" $line]} {
    set inside 1
    continue
  }
  if {!$inside} continue
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|sg13g2_|endmodule)} $line]} {
    break
  }
}
set wrapper [file tempfile wrapper_file .v]
puts $wrapper "module handoff_chip ([join $names {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  $level u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design handoff_chip
file delete $wrapper_file
puts "handoff_check: $level view wrapped with [llength $names] ports"

# Take the sign-off's reference arrivals, its derates and each port's worst slack
set references {}
set inputs {}
set outputs {}
set worst {}
foreach line [lines_of $timing/sta.tsv] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    reference {
      dict set references [lindex $fields 1] [lindex $fields 3]
    }
    slack {
      lassign $fields -> side type -> value end start
      if {$side ne "max" || $type ni {setup {output setup}}} continue
      set port [expr {$type eq "setup" ? $start : $end}]
      if {[string first / $port] >= 0 || [string first . $port] >= 0} continue
      if {![dict exists $worst $port] || $value < [dict get $worst $port]} {
        dict set worst $port $value
      }
    }
  }
}
set derate {early 1.0 late 1.0}
foreach line [lines_of $timing/effective.sdc] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
    dict set derate $side $value
  }
}

# Read the sign-off's constraints, counting each budget from the reference arrival
# An input's budget starts at the reference register's clock and an output's ends there,
# so the arrival is added to an input delay and taken off an output delay. The timer takes
# the late arrival for a -max delay and the early one for a -min delay, which are the mean
# arrival that the sign-off lists, scaled by its derates.
set sdc [file tempfile sdc_file .sdc]
puts $sdc "set_cmd_units -time ns -capacitance fF -resistance kohm"
foreach line [lines_of $timing/effective.sdc] {
  if {[regexp {^current_design} $line]} continue
  if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (-clock \[get_clocks \{(\w+)\}\].*?)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
      $line -> command kind value middle clock rest]} {
    set scale 1.0
    if {[string match "*-max*" $middle]} {
      set scale [dict get $derate late]
    } elseif {[string match "*-min*" $middle]} {
      set scale [dict get $derate early]
    }
    set sign [expr {$kind eq "input" ? 1 : -1}]
    set line "$command [expr {$value + $sign * $scale * [dict get $references $clock]}] $middle$rest"
    if {$kind eq "input"} {
      lappend inputs [lindex [regexp -inline {get_ports \{([^\}]+)\}} $rest] 1]
    } else {
      lappend outputs [lindex [regexp -inline {get_ports \{([^\}]+)\}} $rest] 1]
    }
  }
  puts $sdc $line
}
close $sdc
read_sdc $sdc_file
file delete $sdc_file

# Compare the worst input and output paths with the sign-off's
# Each difference is held to 1% of the period of the clock that the path is timed on.
set limit_pct $::env(CHECK_TOLERANCE_PCT)
foreach {kind ports option} [list input [lsort -unique $inputs] -from output [lsort -unique $outputs] -to] {
  set timed {}
  foreach port $ports {
    if {[dict exists $worst $port]} {
      lappend timed $port
    }
  }
  if {[llength $timed] == 0} {
    verdict 0 $kind/$level "no budgeted $kind port in the sign-off's slack list"
    continue
  }
  set signoff_port [lindex [lsort -real -stride 2 -index 1 [dict filter $worst script {port value} {expr {$port in $timed}}]] 0]
  set signoff_slack [dict get $worst $signoff_port]
  set model_slack ""
  foreach end [find_timing_paths $option [get_ports $timed] -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$end slack] * 1e9}]
    if {$model_slack eq "" || $slack < $model_slack} {
      set model_slack $slack
      set model_port [get_full_name [get_property $end [expr {$kind eq "input" ? "startpoint" : "endpoint"}]]]
      set period [get_property [$end target_clk] period]
    }
  }
  set limit [expr {$period * $limit_pct / 100.0}]
  verdict [expr {abs($model_slack - $signoff_slack) <= $limit}] $kind/$level \
    [format "view %.4f ns at %s, sign-off %.4f ns at %s, difference %.4f ns, at most %.4f" \
      $model_slack $model_port $signoff_slack $signoff_port [expr {$model_slack - $signoff_slack}] $limit]
}

puts "handoff_check: $failures failed"
exit [expr {$failures > 0}]
