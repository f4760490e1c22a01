# Partition timing view and abstract

set corner $::env(DLE_VIEW_CORNER)
set views $::env(DLE_VIEW_DIR)
file mkdir $views

# Load the partition with this corner alone
read_db $::env(DLE_VIEW_ODB)
foreach lib $::env(DLE_VIEW_LIBS) { read_liberty $lib }

# Read the functional constraints without the port driver
# A routed database has its tree, so its budgets count from the propagated clock.
set routed [info exists ::env(DLE_VIEW_SPEF)]
set ::dle_timing_view 1
set ::clock_tree_built $routed
read_sdc $::env(DLE_ROOT)/constraints/dle_source_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Read sign-off's wires for this corner, or estimate them from placement
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(DLE_VIEW_SPEF)
  puts "dle_source: parasitics read from $::env(DLE_VIEW_SPEF)"
} else {
  estimate_parasitics -placement
}

# Write the timing view, counting no source latency into its arcs
# DLE_VIEW_CHECK names a view written elsewhere, which is then checked instead.
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(DLE_VIEW_CHECK)]} {
  set view $::env(DLE_VIEW_CHECK)
} else {
  set view $views/dle_source_$corner.lib
  puts "dle_source: writing the $corner timing view"
  write_timing_model -library_name dle_source_$corner -cell_name dle_source $view

  # Write the inputs' setup and hold margins with the partition's derates
  source $::env(DLE_ROOT)/scripts/view_margins.tcl
  set stream [open $view]
  set model [split [read $stream] "\n"]
  close $stream
  set checked [view_checked_inputs $model]
  set margins [view_derated_margins $checked]
  lassign [view_rewrite_margins $model $margins] model replaced
  puts "dle_source: $corner view has derated margins at [dict size $margins] of [dict size $checked] checked inputs, $replaced values rewritten"
  if {[dict size $checked] == 0 || [dict size $margins] != [dict size $checked]} {
    puts "dle_source: FAIL view/$corner, not every checked input has a derated margin"
    exit 1
  }
  set stream [open $view w]
  puts -nonewline $stream [join $model "\n"]
  close $stream
}

# Measure the clock arrival at the registers
# The view counts its clock tree paths without derates, so the measurement drops them too.
proc clock_arrival {} {
  set period [get_property [get_clocks clk] period]
  set count 0
  set sum 0.0
  set latest {rise 0.0 fall 0.0}
  foreach pin [sta::all_registers -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [expr {[get_property $pin arrival_max_fall] - $period / 2}]
    set sum [expr {$sum + $rise}]
    incr count
    dict set latest rise [expr {max([dict get $latest rise], $rise)}]
    dict set latest fall [expr {max([dict get $latest fall], $fall)}]
  }
  return [list $count [expr {$sum / $count}] [dict get $latest rise] [dict get $latest fall]]
}

if {$routed} {
  unset_timing_derate
  lassign [clock_arrival] count mean latest_rise latest_fall
  puts [format "dle_source: %s clock arrival at %d register pins without the port driver: mean %.3f, latest %.3f rise, %.3f fall ns" \
    $corner $count $mean $latest_rise $latest_fall]

  # Read the view's clock tree paths back
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} \
      $text -> view_rise view_fall]} {
    puts "dle_source: FAIL view/$corner, no max_clock_tree_path in $view"
    exit 1
  }
  set rise_error [expr {$view_rise - $latest_rise}]
  set fall_error [expr {$view_fall - $latest_fall}]
  set verdict [expr {abs($rise_error) <= 0.05 && abs($fall_error) <= 0.05 ? "pass" : "FAIL"}]
  puts [format "dle_source: %s view/%s max_clock_tree_path %.3f rise, %.3f fall ns, off by %+.3f and %+.3f ns (at most 0.050)" \
    $verdict $corner $view_rise $view_fall $rise_error $fall_error]

  # Compare with sign-off, which times the clock port through its driver
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
  lassign [clock_arrival] count driven_mean
  set driver [expr {$driven_mean - $mean}]
  puts [format "dle_source: %s port driver adds %.3f ns, so the mean arrival is %.3f ns as sign-off times it" \
    $corner $driver $driven_mean]
  set report [expr {[info exists ::env(DLE_VIEW_SIGNOFF_REPORT)] ? $::env(DLE_VIEW_SIGNOFF_REPORT) : ""}]
  if {[file exists $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {[regexp "\"(clock_arrival_clk_func_${corner}_\[^\"\]*_ns)\": (\[0-9.eE+-\]+)" $text -> key signoff]} {
      puts [format "dle_source: %s sign-off's %s is %.3f ns, %+.3f ns from this session, %.3f ns without the driver" \
        $corner $key $signoff [expr {$signoff - $driven_mean}] [expr {$signoff - $driver}]]
      puts [format "dle_source: %s view's latest rise arrival lies %+.3f ns from sign-off's mean without the driver" \
        $corner [expr {$view_rise - ($signoff - $driver)}]]
    } else {
      puts "dle_source: $corner has no clock arrival figure in $report"
    }
  } else {
    puts "dle_source: no sign-off report to compare with"
  }
  if {$verdict ne "pass"} {
    exit 1
  }
}

# Write the abstract once, from the slow session
# The placed partition has no pin diodes yet, so only the routed one's abstract gets antenna areas.
if {$corner eq "slow" && ![info exists ::env(DLE_VIEW_CHECK)]} {
  set lef $views/dle_source.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "dle_source: abstract written to $lef"
  if {$routed} {
    source $::env(DLE_FLOW)/abstract_antenna.tcl
  }
}
