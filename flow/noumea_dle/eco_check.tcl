# Slack around the timing ECO

set mode $::env(ECO_CHECK_MODE)
set corner $::env(ECO_CHECK_CORNER)
set label "$mode $corner"

# Read the corner's libraries
# One corner to a session, as sign-off times it. With all three in one session, slacks read
# up to 6 ps off sign-off's.
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}

# Read the database and sign-off's parasitics of the corner, named after its cell library
read_db $::env(ECO_CHECK_DB)
if {![regexp {^sg13g2_stdcell_(.+)\.lib$} [file tail [lindex $libraries 0]] -> corner_name]} {
  error "noumea_dle eco check: no corner name in [lindex $libraries 0]"
}
read_spef $::env(ECO_CHECK_PARASITICS)/$corner_name.spef

# Read the mode's constraints as sign-off reads them, after the parasitics
# The port budgets count from the clock arrival found as the file is read. The flow's
# settings leave the test controls free, which sign-off never does.
unset -nocomplain ::env(DLE_FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(DLE_ROOT)/constraints/noumea_dle_$mode.sdc
set_propagated_clock [all_clocks]

# Write the worst slacks and the endpoints that miss
set figures [open $::env(ECO_CHECK_FIGURES) w]
foreach {check min_max} {setup max hold min} {
  set slack [sta::worst_slack -$min_max]
  set ends [find_timing_paths -path_delay $min_max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
  puts $figures [format "slack %s %.4f" $check $slack]
  foreach end $ends {
    puts $figures "miss $check [get_full_name [[$end path] pin]]"
  }
  puts [format "noumea_dle eco check: %-11s %-5s worst slack %7.3f ns, tns %7.3f ns, %d endpoints miss" \
    $label $check $slack [sta::total_negative_slack -$min_max] [llength $ends]]
}
close $figures

# List the endpoints that miss
report_checks -path_delay max -slack_max 0.0 -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -slack_max 0.0 -group_path_count 20 -endpoint_path_count 1 -format end

# Compare with the figures from before the ECO
# A worst slack that met must still meet, one that missed must not miss by more, and no
# endpoint may miss that met before.
if {[info exists ::env(ECO_CHECK_BEFORE)]} {
  set file [open $::env(ECO_CHECK_BEFORE)]
  set before_slack {}
  set before_misses {}
  foreach line [split [string trim [read $file]] \n] {
    lassign $line kind check value
    if {$kind eq "slack"} {
      dict set before_slack $check $value
    } else {
      dict set before_misses "$check $value" 1
    }
  }
  close $file
  if {[dict size $before_slack] != 2} {
    error "noumea_dle eco check: no worst slacks in $::env(ECO_CHECK_BEFORE)"
  }

  set worse 0
  set file [open $::env(ECO_CHECK_FIGURES)]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line kind check value
    if {$kind eq "miss"} {
      if {![dict exists $before_misses "$check $value"]} {
        puts "noumea_dle eco check: $label $check misses at $value, which met before"
        incr worse
      }
      continue
    }
    set before [dict get $before_slack $check]
    if {$value < min($before, 0.0) - 0.0001} {
      set verdict WORSE
      incr worse
    } elseif {$value < $before - 0.0001} {
      set verdict "lower, still met"
    } elseif {$value > $before + 0.0001} {
      set verdict better
    } else {
      set verdict unchanged
    }
    puts [format "noumea_dle eco check: %-11s %-5s %7.3f -> %7.3f ns, %s" $label $check $before $value $verdict]
  }
  close $file
  if {$worse} {
    error "noumea_dle eco check: timing of $label is worse after the ECO"
  }
  puts "noumea_dle eco check: $label no worse after the ECO"
}
