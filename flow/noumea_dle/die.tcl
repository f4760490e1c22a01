# Top die from the partition size

# Read the partition outline
set lef [lindex $argv 0]
set file [open $lef]
set text [read $file]
close $file
if {![regexp {MACRO\s+dle_source\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
  error "no dle_source SIZE in $lef"
}

# Snap to the site grid
set site_x 0.48
set row_y 3.78
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Lay four partitions and three channels across the core
set channel [snap_up 20.0 $site_x]
set core_width [snap_up [expr {4 * $width + 3 * $channel}] $site_x]

# Keep one site row band around the core for pins
set margin_x [expr {21 * $site_x}]
set margin_y [expr {3 * $row_y}]

# Make the die 2:1, which leaves the north band above the partitions
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$die_width / 2.0}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {$core_height - $height < 300.0} {
  error "band above the partitions is only [expr {$core_height - $height}] um"
}

# Print die x0 y0 x1 y1 and core x0 y0 x1 y1 for make
puts [format "%.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" \
  0 0 $die_width $die_height \
  $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
