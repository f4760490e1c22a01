# Release the interpolator fences

# Drop the fences once global placement has gathered the interpolators
# The detailed placer fails with a range error on these regions, and the repair buffers that
# join no group could not be legalised inside them either.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "noumea_dle: fence $name released"
}
