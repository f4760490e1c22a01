# Placed design gate
#
# openroad -exit -no_init scripts/check_placed.tcl with CHECK_DB, CHECK_SDC (one mode's file)
# and CHECK_LIBS (Liberty files of one corner) in the environment.

set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "check_placed: pass $name ($detail)"
  } else {
    incr failures
    puts "check_placed: FAIL $name ($detail)"
  }
}

# Load the design and one corner
read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# Read the constraints and count names that match nothing
set unmatched 0
foreach sdc $::env(CHECK_SDC) {
  set log [file join [file dirname $::env(CHECK_DB)] check_placed_sdc.log]
  sta::redirect_file_begin $log
  set status [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {not found|matched no|no objects} $line]} {
      incr unmatched
      puts "check_placed: $line"
    }
  }
  verdict [expr {$status == 0}] read_sdc/[file tail $sdc] [expr {$status == 0 ? "read" : $message}]
}
verdict [expr {$unmatched == 0}] sdc_matches "$unmatched constraints match nothing"

# Find unconstrained endpoints and unclocked registers
set log [file join [file dirname $::env(CHECK_DB)] check_placed_setup.log]
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $log]
set findings [string trim [read $handle]]
close $handle
set count [llength [split $findings "\n"]]
if {$findings eq ""} {
  set count 0
} else {
  puts $findings
}
verdict [expr {$count == 0}] check_setup "$count lines from check_setup"

# Check legal placement of every instance, macros included
set status [catch {check_placement -verbose} message]
verdict [expr {$status == 0}] placement [expr {$status == 0 ? "check_placement clean" : $message}]
set outside 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
    puts "check_placed: macro [$inst getName] lies outside the core"
  }
}
verdict [expr {$outside == 0}] macros_in_core "$outside macros outside the core"

# Check that every supply pin is connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
verdict [expr {$floating == 0}] supply_pins "$floating supply pins without a net"
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} message]
  verdict [expr {$status == 0}] grid/$net [expr {$status == 0 ? "connected" : $message}]
}

puts "check_placed: $failures failed"
if {$failures > 0} {
  exit 1
}
