# Input pin diodes

# Put an antenna diode on each input pin's net, at the pin. The top can run millimetres of wire
# into a pin, and its router sees only the abstract, so the partition protects its own gates.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [$diode_master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$diode_master getHeight]) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], $y))}]
  set name [string map {[ _ ] {}} [$port getName]]
  set diode [odb::dbInst_create $block $diode_master "input_diode_$name"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "dle_source: $diodes input pin diodes placed"

# Legalise them and connect their supplies
global_connect
detailed_placement
check_placement -verbose
