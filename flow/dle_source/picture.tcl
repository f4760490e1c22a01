# Routed partition picture

# Read the routed database named in the environment
read_db $::env(PICTURE_DB)
set picture $::env(PICTURE_FILE)

# Save cells, SRAMs and signal wires at about 1.6 um a pixel, without the grid
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set options {}
foreach {control visible} {
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/Names" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution [expr {$width / 700.0}] {*}$options $picture
puts "dle_source: picture in $picture"
