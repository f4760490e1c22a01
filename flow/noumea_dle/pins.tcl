# Top pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Band height from the partition outline
set partition_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dle_source"} {
    set partition_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
set band_bottom [expr {[[$block getCoreArea] yMin] / double($dbu) + $partition_height + 10.0}]
set band_top [expr {$die_height - 10.0}]

# Bits of a bus from high to low
proc bits {name high low} {
  set names {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spread ports evenly along an edge between two positions on its tracks
proc spread {side from to names} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  if {$side in {north south}} {
    set layer Metal2
    set pitch 0.48
    set size {0.20 0.80}
    set edge [expr {$side eq "north" ? [$die yMax] / double($dbu) : 0.0}]
  } else {
    set layer Metal3
    set pitch 0.42
    set size {0.80 0.20}
    set edge [expr {$side eq "east" ? [$die xMax] / double($dbu) : 0.0}]
  }
  set position $from
  foreach name $names {
    set snapped [expr {round($position / $pitch) * $pitch}]
    if {$side in {north south}} {
      set location [list $snapped $edge]
    } else {
      set location [list $edge $snapped]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "noumea_dle: %3d pins on the %s edge from %.1f to %.1f um" $count $side $from $to]
}

# West edge: samples of source 0 lowest, nearest the band floor
set samples {}
for {set k 0} {$k < 4} {incr k} {
  lappend samples "in_valid\[$k\]" {*}[lreverse [bits in_data [expr {32 * $k + 31}] [expr {32 * $k}]]]
}
spread west [expr {$band_bottom + 20.0}] [expr {$band_top - 20.0}] $samples

# East edge: composite output in the middle of the band
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
spread east [expr {$band_middle - 60.0}] [expr {$band_middle + 60.0}] \
  [list out_valid {*}[bits out_data 31 0]]

# North edge centre: clk and rst_n between the screen memories
set centre [expr {$die_width / 2.0}]
spread north [expr {$centre - 4.8}] [expr {$centre + 4.8}] {clk rst_n}

# North edge west of the memories: APB, with its scan chain 20 beside it
set apb [list pclk presetn psel penable pwrite {*}[bits pprot 2 0] {*}[bits pstrb 3 0] \
  {*}[bits paddr 15 0] {*}[bits pwdata 31 0] {*}[bits prdata 31 0] pready pslverr]
spread north [expr {0.14 * $die_width}] [expr {0.24 * $die_width}] $apb
spread north [expr {0.25 * $die_width}] [expr {0.25 * $die_width + 4.8}] {scan_in[20] scan_out[20]}

# North edge east of the memories: epoch tick, scan control and the top's clk chains
set control [list epoch_tick scan_en test_mode]
for {set chain 16} {$chain < 20} {incr chain} {
  lappend control "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread north [expr {0.62 * $die_width}] [expr {0.64 * $die_width}] $control

# North edge over each partition, clear of the APB pins and memories: its four chains
set chain_sites {0.08 0.32 0.68 0.88}
for {set k 0} {$k < 4} {incr k} {
  set names {}
  for {set j 0} {$j < 4} {incr j} {
    lappend names "scan_in\[[expr {4 * $k + $j}]\]" "scan_out\[[expr {4 * $k + $j}]\]"
  }
  set from [expr {[lindex $chain_sites $k] * $die_width}]
  spread north $from [expr {$from + 20.0}] $names
}
