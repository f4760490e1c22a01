# Partition placeholder views

# Stand in for the partition abstract until the partition flow writes one
lassign $argv out_dir width height
file mkdir $out_dir

# Ports in the order of the partition port table
set ports {
  clk             input  1
  rst_n           input  1
  smp_valid       input  1
  smp_data        input  32
  coef_load       input  1
  coef_delay      input  192
  coef_phase      input  192
  screen_phase    input  16
  ctrl_flag_clear input  1
  ctrl_flag       output 1
  rot_valid       output 1
  rot_data        output 34
  scan_en         input  1
  test_mode       input  1
  scan_in         input  4
  scan_out        output 4
}

# Expand buses into bits
set bits {}
foreach {name direction size} $ports {
  if {$size == 1} {
    lappend bits $name $direction
  } else {
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
      lappend bits "$name\[$i\]" $direction
    }
  }
}
set count [expr {[llength $bits] / 2}]

# Spread the pins over the middle of the north edge on Metal2 tracks
set pitch 1.92
set first [expr {round(($width - ($count - 1) * $pitch) / 2.0 / 0.48) * 0.48}]

# Write the LEF
set lef [open [file join $out_dir dle_source.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO dle_source\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dle_source 0 0 ;"
puts $lef [format "  SIZE %.2f BY %.2f ;\n  SYMMETRY X Y ;" $width $height]
set x $first
foreach {bit direction} $bits {
  puts $lef "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n    USE [expr {$bit eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef "    PORT\n      LAYER Metal2 ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.1}] [expr {$height - 1.0}] [expr {$x + 0.1}] $height]
  puts $lef "    END\n  END $bit"
  set x [expr {$x + $pitch}]
}

# Supply straps on Metal5, alternating every 30 um
set strap 4.0
foreach {net use offset} {VDD POWER 15.0 VSS GROUND 45.0} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  for {set y $offset} {$y + $strap < $height - 10.0} {set y [expr {$y + 60.0}]} {
    puts $lef [format "      LAYER Metal5 ;\n        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap}]]
  }
  puts $lef "    END\n  END $net"
}

# Block Metal1 to Metal4 below the pins
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width [expr {$height - 2.0}]]
}
puts $lef "  END\nEND dle_source\n\nEND LIBRARY"
close $lef

# Write one Liberty view a corner with registered ports
foreach {corner voltage temperature setup clock_to_q} {slow 1.08 125 0.40 0.60 fast 1.32 -40 0.20 0.30} {
  set lib [open [file join $out_dir dle_source_$corner.lib] w]
  puts $lib "library (dle_source_$corner) \{"
  puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ns\";\n  voltage_unit : \"1V\";"
  puts $lib "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1nW\";"
  puts $lib "  capacitive_load_unit (1,pf);\n  nom_process : 1;\n  nom_voltage : $voltage;\n  nom_temperature : $temperature;"
  puts $lib "  default_max_transition : 1.0;\n  default_fanout_load : 1;\n  default_max_fanout : 8;"
  puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_upper_threshold_pct_rise : 90;"
  puts $lib "  slew_lower_threshold_pct_fall : 10;\n  slew_upper_threshold_pct_fall : 90;"
  puts $lib "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;"
  puts $lib "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;"
  foreach size [lsort -unique -integer [lmap {name direction size} $ports {set size}]] {
    if {$size == 1} continue
    puts $lib "  type (bus_$size) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : $size;"
    puts $lib "    bit_from : [expr {$size - 1}];\n    bit_to : 0;\n    downto : true;\n  \}"
  }
  puts $lib "  cell (dle_source) \{\n    area : [format %.1f [expr {$width * $height}]];\n    is_macro_cell : true;"
  puts $lib "    pin (clk) \{\n      direction : input;\n      clock : true;\n      capacitance : 0.010;\n    \}"
  foreach {name direction size} $ports {
    if {$name eq "clk"} continue
    if {$size > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : bus_$size;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction;"
    if {$direction eq "input"} {
      puts $lib "      capacitance : 0.005;"
      foreach {type value} [list setup_rising $setup hold_rising 0.05] {
        puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : $type;"
        puts $lib "        rise_constraint (scalar) \{ values (\"$value\"); \}"
        puts $lib "        fall_constraint (scalar) \{ values (\"$value\"); \}\n      \}"
      }
    } else {
      puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
      foreach table {cell_rise cell_fall} { puts $lib "        $table (scalar) \{ values (\"$clock_to_q\"); \}" }
      foreach table {rise_transition fall_transition} { puts $lib "        $table (scalar) \{ values (\"0.15\"); \}" }
      puts $lib "      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}

puts "placeholder: dle_source [format %.2f $width] x [format %.2f $height] um, $count pins, views in $out_dir"
