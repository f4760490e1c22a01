# Deliberately broken copy of the top's grid

read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set outline [[$block findInst $::env(BREAK_INST)] getBBox]

# Remove every via that the top places over one partition
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "break_grid: removed $removed vias over $::env(BREAK_INST)"

write_db $::env(BREAK_OUT)
