# Antenna areas of the abstract

# Collect the antenna areas of the cell pins
proc area_of {areas key} {
  if {[dict exists $areas $key]} {
    return [dict get $areas $key]
  }
  return 0.0
}
set gate_area [dict create]
set diff_area [dict create]
foreach cell_lef $::env(DLE_VIEW_CELL_LEFS) {
  set stream [open $cell_lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      dict set gate_area $macro/$pin [expr {[area_of $gate_area $macro/$pin] + $area}]
    }
    if {[regexp {^\s+ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area]} {
      dict set diff_area $macro/$pin [expr {[area_of $diff_area $macro/$pin] + $area}]
    }
  }
  close $stream
}

# Sum them on each pin's net inside the partition
# Inputs carry the gates that they drive and the diodes on them, outputs their driver's diffusion.
set block [ord::get_db_block]
set antenna [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  set gates 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[$port getIoType] eq "INPUT"} {
      if {[$iterm isInputSignal]} {
        set gates [expr {$gates + [area_of $gate_area $key]}]
      }
      set diffusion [expr {$diffusion + [area_of $diff_area $key]}]
    } elseif {[$iterm isOutputSignal]} {
      set diffusion [expr {$diffusion + [area_of $diff_area $key]}]
    }
  }
  set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set lines {}
  if {$diffusion > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $layer]
  }
  if {$gates > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gates $layer]
  }
  dict set antenna [$port getName] $lines
}

# Put them into each pin of the abstract, ahead of its shapes as the cell LEFs have them
set stream [open $lef]
set text [split [string trimright [read $stream] \n] \n]
close $stream
set stream [open $lef w]
set pin ""
set written 0
foreach line $text {
  if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    set pending [expr {[dict exists $antenna $pin] ? [dict get $antenna $pin] : {}}]
  }
  if {$pin ne "" && [regexp {^\s+PORT} $line] && [llength $pending] > 0} {
    puts $stream [join $pending \n]
    set pending {}
    incr written
  }
  puts $stream $line

  # Allow the top to mirror the partition, which it does where a south tap would lie over logic
  if {[regexp {^\s+SIZE } $line]} {
    puts $stream "  SYMMETRY X Y ;"
  }
}
close $stream
puts "dle_source: antenna areas written to $written pins of $lef"
