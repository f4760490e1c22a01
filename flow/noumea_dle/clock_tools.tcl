# Clock tree groups of the top

proc view_latency {libraries} {
  foreach library $libraries {
    if {![string match *dle_source*slow*.lib [file tail $library]]} continue
    set file [open $library]
    set text [read $file]
    close $file
    set found {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        error "noumea_dle: no ${kind}_clock_tree_path in $library"
      }
      lappend found $value
    }
    puts "noumea_dle: partition view $library gives clock tree paths [join $found { to }] ns"
    return $found
  }
  error "noumea_dle: no slow timing view of dle_source among the libraries"
}

proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {![$master isBlock] && [string match sg13g2_buf* [$master getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $sinks
}

proc slow_mean {names} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $names {
    set pin [get_pins $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} continue
    set sum [expr {$sum + [lindex [lsort -real [dict values [dict get $found clk]]] end]}]
    incr count
  }
  return [expr {$sum / max($count, 1) * 1e9}]
}

proc slow_arrivals {names} {
  sta::worst_slack_cmd max
  set times {}
  foreach name $names {
    set pin [get_pins $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} continue
    lappend times [expr {[lindex [lsort -real [dict values [dict get $found clk]]] end] * 1e9}]
  }
  return $times
}
