# Hand-off netlists

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Find the masters that have supply pins alone
# Fill, tap and decap cells stay in the netlist with supply pins, which LVS compares with
# the layout, and drop out of the one without, which timing reads. Antenna diodes stay in both.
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

# Write both netlists
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
puts "handoff_netlist: [$block getName], [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out of [file tail $::env(HANDOFF_NETLIST)]"
