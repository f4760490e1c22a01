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

# Cut scan chain 0 after its first flop
set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set flop [$iterm getInst]
    set next [[$flop findITerm Q] getNet]
    foreach sink [$next getITerms] {
      if {[[$sink getMTerm] getName] eq "SCD"} {
        $sink disconnect
        puts "break_floorplan: cut chain 0 at [[$sink getInst] getName]"
        break
      }
    }
    break
  }
}

write_db $::env(BAD_DB)
