# Derated input margins of a timing view

# write_timing_model takes the derates out while it builds the model, so the setup and hold
# values that it writes at the inputs are nominal. A derate that the reader puts on the view
# scales its delay arcs, but it can't widen a margin that is a late data path less an early clock
# path. These procedures measure each checked input's margins with the constraints' derates, as
# the view defines them, and write them over the nominal values. An input that reaches no timing
# check, such as a reset bounded by set_max_delay, keeps its nominal arcs.

# List each input with setup and hold checks in the view, with the clock they relate to
proc view_checked_inputs {model} {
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
  return $checked
}

# Measure the derated margins, in ns, of the inputs from view_checked_inputs
# The inputs' delays are set to 0 on their clocks for the measurement and are not restored.
proc view_derated_margins {checked} {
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
  return $margins
}

# Write the margins over the view's nominal constraint values
# Returns the rewritten lines and the number of values replaced.
proc view_rewrite_margins {model margins} {
  set written {}
  set replaced 0
  set pin ""
  set check ""
  set edge ""
  foreach line $model {
    regexp {^\s+pin\("?([^")]+)"?\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> check
    regexp {^\s+(rise|fall)_constraint} $line -> edge
    if {[regexp {^(\s+values\(")[-0-9.]+("\);)$} $line -> head tail] && [dict exists $margins $pin $check $edge]} {
      lappend written [format "%s%.5f%s" $head [dict get $margins $pin $check $edge] $tail]
      incr replaced
      continue
    }
    lappend written $line
  }
  return [list $written $replaced]
}
