# Top timing view

set corner $::env(HANDOFF_CORNER)
set cell $::env(HANDOFF_CELL)
puts "handoff_liberty: $cell at the $corner corner"

# Load the routed top with this corner's libraries and the sign-off's parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints without the port drivers
# write_timing_model folds a driving cell into every arc, so the view is written without
# it and the chip's constraints supply the real one.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set sdc [file tempfile sdc_file .sdc]
puts $sdc [join $kept "\n"]
close $sdc
puts "handoff_liberty: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of [file tail $::env(HANDOFF_SDC)]"
set ::clock_tree_built 1
read_sdc $sdc_file
file delete $sdc_file
set_propagated_clock [all_clocks]

# Write the nominal view
set raw [file tempfile raw_file .lib]
close $raw
write_timing_model -library_name ${cell}_$corner -cell_name $cell $raw_file
set handle [open $raw_file]
set model [split [read $handle] "\n"]
close $handle
file delete $raw_file

# Find each input's checks in the view and the clock they relate to
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}
set checked {}
set pin ""
foreach line $model {
  if {[regexp {^\s+pin\("?([^")]+)"?\)} $line -> pin]} continue
  regexp {related_pin : "?([^";]+)"?;} $line -> related
  if {[regexp {timing_type : (setup|hold)_rising;} $line]} {
    dict set checked $pin [dict get $clock_of $related]
  }
}

# Measure each input's setup and hold margins with the block's derates
# write_timing_model takes the derates out while it works, so its margins are nominal. A derate
# that the chip puts on the view scales its delay arcs as the block's own analysis does, but it
# can't widen a margin that is a late data path less an early clock path. The margins are
# measured here as the view defines them and written over the nominal ones. An input that
# reaches no timing check, such as a reset bounded by set_max_delay, keeps its nominal arcs.
set ports [get_ports [dict keys $checked]]
unset_input_delay $ports
dict for {name clock} $checked {
  set_input_delay 0 -clock $clock [get_ports $name]
}
set margins {}
dict for {name clock} $checked {
  foreach rf {rise fall} {
    foreach {side check} {max setup_rising min hold_rising} {
      set worst ""
      foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay $side -group_path_count 1] {
        if {![$end is_check] || [$end is_path_delay]} continue
        set latency [$end target_clk_delay]
        set arrival [$end data_arrival_time]
        set margin [expr {($side eq "max" ? $arrival - $latency : $latency - $arrival) + [$end margin]}]
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
      }
      if {$worst ne ""} {
        dict set margins $name $check $rf [expr {$worst * 1e9}]
      }
    }
  }
}
puts "handoff_liberty: [dict size $margins] of [dict size $checked] inputs with derated setup and hold margins"

# Find the supply pins, which the view lists as plain inputs
set supplies {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] [expr {[$bterm getSigType] eq "POWER" ? "VDD primary_power" : "VSS primary_ground"}]
  }
}

# Rewrite the view: derated margins, and the supply pins as pg_pin
set written {}
set replaced 0
set pin ""
set check ""
set edge ""
set skip 0
foreach line $model {
  if {$skip > 0} {
    incr skip -1
    continue
  }
  if {[regexp {^\s+nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
    lappend written $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"
    continue
  }
  if {[regexp {^(\s+)pin\("?([^")]+)"?\)} $line -> indent pin] && [dict exists $supplies $pin]} {
    lassign [dict get $supplies $pin] voltage type
    lappend written "${indent}pg_pin(\"$pin\") \{" "${indent}  voltage_name : $voltage;" "${indent}  pg_type : $type;" "${indent}\}"
    set skip 3
    continue
  }
  if {[regexp {timing_type : (\w+);} $line -> check]} {
    lappend written $line
    continue
  }
  if {[regexp {^\s+(rise|fall)_constraint} $line -> rf]} {
    set edge $rf
  }
  if {[regexp {^(\s+values\(")[-0-9.]+("\);)$} $line -> head tail] && [dict exists $margins $pin $check $edge]} {
    lappend written [format "%s%.5f%s" $head [dict get $margins $pin $check $edge] $tail]
    incr replaced
    continue
  }
  lappend written $line
}

# Write the view
set handle [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $handle [join $written "\n"]
close $handle
puts "handoff_liberty: $replaced margins and [dict size $supplies] supply pins rewritten, view written to $::env(HANDOFF_LIBERTY)"
