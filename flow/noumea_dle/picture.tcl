# Layout picture

# Read the placed database named in the environment
set database $::env(PICTURE_DB)
set picture $::env(PICTURE_FILE)
read_db $database

# Save cells, macros and pins at about 3.5 um a pixel
# The grid is left out, since TopMetal1 would cover the band.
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
save_image -resolution [expr {$width / 1200.0}] {*}$options $picture
puts "noumea_dle: picture in $picture"

# Save the band above the partitions at 1.5 um a pixel, where single cells show
set block [ord::get_db_block]
set band_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dle_source"} {
    set band_bottom [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set band_picture [file rootname $picture]_band[file extension $picture]
save_image -area [list 0 [expr {$band_bottom - 20.0}] $width $height] -resolution 1.5 {*}$options $band_picture
puts "noumea_dle: band picture in $band_picture"
