# Scan flop replacement

# Swap every flop of the top for its scan twin before the grid is built
# scan_replace can crash on IHP once the grid exists, so it runs on the floorplan. The
# scan pins stay open until scan_stitch.tcl orders the chains by location after global
# placement.
scan_replace
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "noumea_dle: $scan_flops scan flops after replacement"
