# Channel limits before legalisation

# Drop the channel density limits, which only steer global placement. The legaliser treats a
# partial blockage as a full one and cannot move the channel's cells out of a closed channel.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "dle_source: released $released channel density limits"

# Connect the supplies of the cells that repair added
global_connect
puts "dle_source: supplies connected after repair"
