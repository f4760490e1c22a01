# Instance power of one level for the drop maps

# Load the libraries and constraints at the typical corner
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
set sdc [expr {[info exists ::env(IR_SDC)] ? $::env(IR_SDC) : "[file rootname $database].sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Take wire loads from the extracted file, else estimate them from the placement
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "ir_maps: parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "ir_maps: parasitics estimated from the placement"
}

# Give the grid solver the technology LEF's resistances
# The solver takes a layer's resistance from the wire estimate before the LEF, and the
# estimate's units are the Liberty's, so they are set only now.
dict for {name options} $layer_rc {
  set_layer_rc {*}$options
}

# Set every signal net to toggle in half the cycles, unless IR_ACTIVITY says otherwise, with tie cells held
# Noise-like full-scale samples toggle each data bit in about half the cycles, and
# few nets of the design toggle more without glitches, which the power check leaves out.
set drivers {}
set held_low {}
set held_high {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[string match sg13g2_tielo* $master]} {
      lappend held_low $pin
    } elseif {[string match sg13g2_tiehi* $master]} {
      lappend held_high $pin
    } else {
      lappend drivers $pin
    }
  }
}
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.5}]
set_power_activity -pins $drivers -activity $activity -duty 0.5
set_power_activity -pins $held_low -activity 0 -duty 0
set_power_activity -pins $held_high -activity 0 -duty 1
set_power_activity -input -activity $activity -duty 0.5
foreach port {scan_en test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    set_power_activity -input_ports [get_ports $port] -activity 0 -duty 0
  }
}
puts "ir_maps: activity $activity on [llength $drivers] drivers, [llength $held_low] + [llength $held_high] tie cells held"

# Keep every SRAM read port reading in every cycle
# A write port is left at duty 0.5 on its enables, which the timer takes as independent
# pins, so it writes in one cycle of four, as the workload does.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} continue
  lappend srams $inst
  foreach port {A B} {
    set tied {}
    foreach enable {MEN WEN REN} {
      set iterm [$inst findITerm ${port}_$enable]
      if {$iterm eq "NULL"} continue
      set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/${port}_$enable]] \
        -filter "direction == output"] 0]
      dict set tied $enable [expr {[string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]}]
      dict set enables $enable $driver
    }
    if {![dict size $tied]} continue
    if {[dict get $tied REN]} {
      set_power_activity -pins [list [dict get $enables MEN] [dict get $enables WEN]] -activity 0.5 -duty 0.5
    } else {
      foreach enable {MEN REN} {
        if {![dict get $tied $enable]} { set_power_activity -pins [dict get $enables $enable] -activity 0 -duty 1 }
      }
      if {![dict get $tied WEN]} { set_power_activity -pins [dict get $enables WEN] -activity 0 -duty 0 }
    }
  }
}
puts "ir_maps: [llength $srams] SRAMs"

# Read the partition's own power for its instances at the top
set partition_power {}
if {$level eq "top"} {
  set figures_file $::env(IR_PARTITION_FIGURES)
  set partition_figures [dict create {*}[exec cat $figures_file]]
  set partition_design [dict get $partition_figures design]
  set partition_power [dict get $partition_figures power_w]
  set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_design} continue
    set inst
  }]
  if {![llength $partitions]} {
    error "ir_maps: no instance of $partition_design in [$block getName]"
  }
  puts [format "ir_maps: %d partitions at %.2f mW each, from %s" [llength $partitions] \
    [expr {$partition_power * 1e3}] $figures_file]
}

# Read each instance's power from the workload, where a power table is given
# The table is the sign-off power check's, from the activity of the sustained workload on the
# final netlist, with the two-port SRAMs' idle-write addition left out.
set workload_power {}
if {[info exists ::env(IR_POWER)]} {
  set file [open $::env(IR_POWER)]
  gets $file header
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    error "ir_maps: $::env(IR_POWER) is not an instance power table"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set workload_power [lindex $fields 0] [lindex $fields end]
  }
  close $file
  puts "ir_maps: workload power of [dict size $workload_power] instances from $::env(IR_POWER)"
}

# Load every instance with 1.25 times its power
# The grid solver adds a power that is set to the one that it computes, so only the
# difference is set.
set scene [sta::cmd_scene]
set total_power 0.0
set unlisted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set computed [lindex [sta::instance_power [get_cells $name] $scene] 3]
  set power $computed
  set plain [string map {\\ {}} $name]
  if {[dict size $workload_power]} {
    if {[dict exists $workload_power $plain]} {
      set power [dict get $workload_power $plain]
    } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr unlisted
    }
  }
  if {[dict exists $idle_write_w $master]} {
    set power [expr {$power + [dict get $idle_write_w $master]}]
  } elseif {$level eq "top" && $master eq $partition_design} {
    set power $partition_power
  }
  set total_power [expr {$total_power + $power}]
  set extra [expr {$load_factor * $power - $computed}]
  if {$extra != 0.0} {
    set_pdnsim_inst_power -inst $name -power $extra
  }
}
if {[dict size $workload_power]} {
  verdict [expr {$unlisted == 0}] power_table "$unlisted placed instances missing from the table"
}
puts [format "ir_maps: power %.2f mW sustained, %.2f mW analysed" [expr {$total_power * 1e3}] \
  [expr {$total_power * $load_factor * 1e3}]]
