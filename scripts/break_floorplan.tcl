# Deliberately broken copy of a placed partition

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Turn the first SRAM by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "break_floorplan: turned [$inst getName] to R90"
    break
  }
}

# Cut one scan chain between two flops
set cut 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$scan_in getNet] getITerms] {
    if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "Q"} {
      $scan_in disconnect
      puts "break_floorplan: cut a chain at [$inst getName]"
      set cut 1
      break
    }
  }
  if {$cut} {
    break
  }
}

write_db $::env(BAD_DB)
