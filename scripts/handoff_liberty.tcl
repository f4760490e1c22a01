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

# Measure each input's setup and hold margins with the block's derates
source [file join [file dirname [info script]] view_margins.tcl]
set checked [view_checked_inputs $model]
set margins [view_derated_margins $checked]
puts "handoff_liberty: [dict size $margins] of [dict size $checked] inputs with derated setup and hold margins"
lassign [view_rewrite_margins $model $margins] model replaced

# Find the supply pins, which the view lists as plain inputs
set supplies {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] [expr {[$bterm getSigType] eq "POWER" ? "VDD primary_power" : "VSS primary_ground"}]
  }
}

# Rewrite the supply pins as pg_pin
set written {}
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
  lappend written $line
}

# Write the view
set handle [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $handle [join $written "\n"]
close $handle
puts "handoff_liberty: $replaced margins and [dict size $supplies] supply pins rewritten, view written to $::env(HANDOFF_LIBERTY)"
