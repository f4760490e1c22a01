# Netlist for flat timing

read_db $::env(TIMING_NETLIST_DB)

# Leave out the masters that have supply pins alone
# Antenna diodes stay in. OpenRCX runs some wire trees through a diode's pin, and those
# trees break when the diode is missing from the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical $::env(TIMING_NETLIST)
puts "timing_netlist: wrote $::env(TIMING_NETLIST) without [llength $physical] physical-only masters"

