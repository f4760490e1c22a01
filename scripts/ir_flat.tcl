# Flat power grid of the top and its partitions

# Open the partition's routed database beside the top's
set partition_database $::env(IR_PARTITION_DB)
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $partition_database
set source [[$source_db getChip] getBlock]
set partition_design [$source getName]
set idle_write_w [idle_write $partition_design]
set copies [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_design} continue
  set inst
}]
if {![llength $copies]} {
  error "ir_maps: no instance of $partition_design in [$block getName]"
}
set die [$source getDieArea]
set abstract [[lindex $copies 0] getMaster]
verdict [expr {[$die dx] == [$abstract getWidth] && [$die dy] == [$abstract getHeight]}] partition_outline \
  [format "%s %.2f x %.2f um, its abstract %.2f x %.2f um" $partition_database \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$abstract getWidth] / double($dbu)}] [expr {[$abstract getHeight] / double($dbu)}]]
progress "read $partition_design with [llength [$source getInsts]] instances, [llength $copies] copies in the top"

# Read the masters that only the partition uses
set missing [dict create]
foreach inst [$source getInsts] {
  set name [[$inst getMaster] getName]
  if {[$db findMaster $name] eq "NULL"} {
    dict set missing $name [$inst getMaster]
  }
}
foreach lef [expr {[info exists ::env(IR_LEFS)] ? $::env(IR_LEFS) : {}}] {
  set file [open $lef]
  set text [read $file]
  close $file
  foreach name [dict keys $missing] {
    if {[$db findMaster $name] eq "NULL" && [regexp "\nMACRO $name\\s" $text]} {
      read_lef $lef
      break
    }
  }
}
dict for {name master} $missing {
  set copy [$db findMaster $name]
  verdict [expr {$copy ne "NULL" && [$copy getWidth] == [$master getWidth] && [$copy getHeight] == [$master getHeight]}] \
    master/$name [expr {$copy eq "NULL" ? "in no file of IR_LEFS" : "read from IR_LEFS, same size"}]
}
if {[llength $failures]} {
  error "ir_maps: cannot build the flat grid with [join $failures {, }]"
}

# Write orientations as matrices, so that placements compose
set matrix [dict create R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0} \
  MY {-1 0 0 1} MX {1 0 0 -1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}]
set orientation [dict create]
dict for {name entries} $matrix {
  dict set orientation $entries $name
}

# Copy the partition's block vias with their parameters
# The parameters hold the partition database's own layers, so each layer is found again by name.
set via_copies [dict create]
foreach via [$source getVias] {
  set copy [odb::dbVia_create $block ${partition_design}_[$via getName]]
  if {$copy eq "NULL"} {
    error "ir_maps: [$block getName] already holds a via ${partition_design}_[$via getName]"
  }
  if {[$via hasParams]} {
    set from [$via getViaParams]
    set params [$copy getViaParams]
    foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure XBottomEnclosure \
        YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin XTopOffset YTopOffset XBottomOffset YBottomOffset} {
      $params set$field [$from get$field]
    }
    foreach field {TopLayer CutLayer BottomLayer} {
      $params set$field [$tech findLayer [[$from get$field] getName]]
    }
    $copy setViaParams $params
  } else {
    foreach shape [$via getBoxes] {
      odb::dbBox_create $copy [$tech findLayer [[$shape getTechLayer] getName]] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  dict set via_copies [$via getName] $copy
}

# Check that every via keeps its shape in each copy's orientation
foreach inst $copies {
  if {[$inst getOrient] eq "R0"} continue
  lassign [dict get $matrix [$inst getOrient]] a b c d
  foreach via [$source getVias] {
    set shapes {}
    set turned {}
    foreach shape [$via getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
      lappend turned [list $layer [expr {min($a * $x0 + $b * $y0, $a * $x1 + $b * $y1)}] \
        [expr {min($c * $x0 + $d * $y0, $c * $x1 + $d * $y1)}] [expr {max($a * $x0 + $b * $y0, $a * $x1 + $b * $y1)}] \
        [expr {max($c * $x0 + $d * $y0, $c * $x1 + $d * $y1)}]]
    }
    if {[lsort $shapes] ne [lsort $turned]} {
      error "ir_maps: via [$via getName] changes shape in [$inst getName]'s orientation [$inst getOrient]"
    }
  }
}

# Copy each partition's supply wires and vias into the top's nets
set grid_layers [dict create]
foreach inst $copies {
  lassign [$inst getOrigin] ox oy
  lassign [dict get $matrix [$inst getOrient]] a b c d
  foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach wire [[$source findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          if {[$box getBlockVia] ne "NULL"} {
            set via [dict get $via_copies [[$box getBlockVia] getName]]
          } else {
            set via [$tech findVia [[$box getTechVia] getName]]
          }
          odb::dbSBox_create $swire $via [expr {$ox + $a * $x + $b * $y}] [expr {$oy + $c * $x + $d * $y}] \
            [$box getWireShapeType]
          continue
        }
        set layer [$box getTechLayer]
        dict set grid_layers [$layer getRoutingLevel] [$layer getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set xa [expr {$ox + $a * $x0 + $b * $y0}]
        set ya [expr {$oy + $c * $x0 + $d * $y0}]
        set xb [expr {$ox + $a * $x1 + $b * $y1}]
        set yb [expr {$oy + $c * $x1 + $d * $y1}]
        odb::dbSBox_create $swire [$tech findLayer [$layer getName]] [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
          [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] [$box getWireShapeType]
      }
    }
  }
}
set grid_levels [lsort -integer [dict keys $grid_layers]]
set feed_layer [dict get $grid_layers [lindex $grid_levels end]]
set partition_layers {}
for {set layer [$tech findLayer [dict get $grid_layers [lindex $grid_levels 0]]]} {[$layer getName] ne $feed_layer} \
    {set layer [$layer getUpperLayer]} {
  lappend partition_layers [$layer getName]
}
lappend partition_layers $feed_layer
progress "copied the grid of $partition_design, [dict get $grid_layers [lindex $grid_levels 0]] to $feed_layer"

# Read both levels' instance power tables
# Each gives the mean power of its cells too, for instances that it misses.
proc read_power {path} {
  set file [open $path]
  gets $file header
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    error "ir_maps: $path is not an instance power table"
  }
  set table [dict create]
  set sums [dict create]
  set counts [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    set cell [lindex $fields 1]
    set power [lindex $fields end]
    dict set table [lindex $fields 0] $power
    dict incr counts $cell
    dict set sums $cell [expr {[dict exists $sums $cell] ? [dict get $sums $cell] + $power : $power}]
  }
  close $file
  puts "ir_maps: workload power of [dict size $table] instances from $path"
  return [list $table [dict map {cell sum} $sums { expr {$sum / [dict get $counts $cell]} }]]
}
lassign [read_power $::env(IR_POWER)] top_table top_means
lassign [read_power $::env(IR_PARTITION_POWER)] partition_table partition_means

# Take each instance's power from its level's table
# An instance that the table misses gets the mean power of its cell there, so that the maps
# can still be read, and the table check fails.
set instance_power [dict create]
set estimated [dict create top 0 partition 0]
proc table_power {level name cell} {
  upvar #0 ${level}_table table ${level}_means means estimated estimated
  set plain [string map {\\ {}} $name]
  if {[dict exists $table $plain]} {
    return [dict get $table $plain]
  }
  dict incr estimated $level
  return [expr {[dict exists $means $cell] ? [dict get $means $cell] : 0.0}]
}
set top_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getName] eq $partition_design} continue
  set power [table_power top [$inst getName] [$master getName]]
  dict set instance_power [$inst getName] $power
  set top_power [expr {$top_power + $power}]
}

# Place each partition's instances in every copy, without fillers
# Fillers take no power, and their supply pins lie wholly on the rails.
set partitions {}
foreach inst $copies {
  lassign [$inst getOrigin] ox oy
  lassign [dict get $matrix [$inst getOrient]] a b c d
  set outline [$inst getBBox]
  lappend partitions [list [$inst getName] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  set partition_power 0.0
  foreach cell [$source getInsts] {
    set master [$cell getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]/[$cell getName]
    set copy [odb::dbInst_create $block [$db findMaster [$master getName]] $name]
    lassign [$cell getOrigin] x y
    lassign [dict get $matrix [$cell getOrient]] e f g h
    $copy setOrient [dict get $orientation [list [expr {$a * $e + $b * $g}] [expr {$a * $f + $b * $h}] \
      [expr {$c * $e + $d * $g}] [expr {$c * $f + $d * $h}]]]
    $copy setOrigin [expr {$ox + $a * $x + $b * $y}] [expr {$oy + $c * $x + $d * $y}]
    $copy setPlacementStatus FIRM
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$block findNet [$net getName]]
    }
    set power [table_power partition [$cell getName] [$master getName]]
    if {[dict exists $idle_write_w [$master getName]]} {
      set power [expr {$power + [dict get $idle_write_w [$master getName]]}]
    }
    dict set instance_power $name $power
    set partition_power [expr {$partition_power + $power}]

    # Check each macro's place against the partition's own
    if {[$master isBlock]} {
      set from [$cell getBBox]
      set to [$copy getBBox]
      set xa [expr {$ox + $a * [$from xMin] + $b * [$from yMin]}]
      set ya [expr {$oy + $c * [$from xMin] + $d * [$from yMin]}]
      set xb [expr {$ox + $a * [$from xMax] + $b * [$from yMax]}]
      set yb [expr {$oy + $c * [$from xMax] + $d * [$from yMax]}]
      if {[list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]] ne \
          [list [$to xMin] [$to yMin] [$to xMax] [$to yMax]]} {
        error "ir_maps: $name lands off its place in $partition_design"
      }
    }
  }
}
verdict [expr {[dict get $estimated top] == 0}] power_table/top \
  "[dict get $estimated top] placed instances missing from $::env(IR_POWER)"
verdict [expr {[dict get $estimated partition] == 0}] power_table/partition \
  "[dict get $estimated partition] placed instances missing from $::env(IR_PARTITION_POWER)"
set total_power [expr {$top_power + [llength $copies] * $partition_power}]
puts [format "ir_maps: power %.2f mW in the top and %d x %.2f mW in the partitions, %.2f mW sustained, %.2f mW analysed" \
  [expr {$top_power * 1e3}] [llength $copies] [expr {$partition_power * 1e3}] [expr {$total_power * 1e3}] \
  [expr {$total_power * $load_factor * 1e3}]]

# Place a probe on every site where the top feeds a partition's grid
# A probe is a cell without power whose one pin lies on the partition's top layer under the top's
# via, so that the solver reports the partition's potential there.
set probe_lef $output/ir_probe_[join $nets _].lef
set file [open $probe_lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $file "MACRO ir_probe\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.2 BY 0.2 ;"
puts $file "  PIN P\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER $feed_layer ;"
puts $file "        RECT 0 0 0.2 0.2 ;\n    END\n  END P\nEND ir_probe\nEND LIBRARY"
close $file
read_lef $probe_lef
set probe [$db findMaster ir_probe]
set feed_cut [[[$tech findLayer $feed_layer] getUpperLayer] getName]
set probes 0
foreach net $nets {
  set sites [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne $feed_layer} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach partition $partitions {
        lassign $partition name x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          dict lappend sites $name [list $x $y]
        }
      }
    }
  }
  foreach partition $partitions {
    set name [lindex $partition 0]
    set count [expr {[dict exists $sites $name] ? [llength [dict get $sites $name]] : 0}]
    verdict [expr {$count > 0}] feeds/$net,$name "$count $feed_cut sites onto $feed_layer"
    if {!$count} continue
    foreach site [dict get $sites $name] {
      lassign $site x y
      set inst [odb::dbInst_create $block $probe ir_probe_$probes]
      $inst setOrigin [expr {$x - 100}] [expr {$y - 100}]
      $inst setPlacementStatus FIRM
      [$inst findITerm P] connect [$block findNet $net]
      incr probes
    }
  }
}

# Take the partition blocks and the top's fillers out of the grid
foreach inst $copies {
  odb::dbInst_destroy $inst
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

# Load every instance with 1.25 times its power
# No Liberty is read, so the solver computes no power of its own and takes this power alone.
dict for {name power} $instance_power {
  if {$power > 0.0} {
    set_pdnsim_inst_power -inst $name -power [expr {$load_factor * $power}]
  }
}
progress "flat grid built, [dict size $instance_power] instances with power, $probes probes"
