# fec_rx checks of the placed design for CI: constrained endpoints, legal placement, connected supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set faults 0

# Every endpoint constrained in one mode at least
# The functional SDC leaves the scan ports and the first SI of each chain to the shift mode, and the
# shift SDC leaves the functional ports to the functional mode, so only an endpoint that both leave
# open is a fault.
proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set found {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp -nocase {unconstrained endpoints} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend found $name
    } elseif {$listing && [string trim $line] eq ""} {
      set listing 0
    }
  }
  return $found
}
set func_open [unconstrained_endpoints]
read_sdc [file join [file dirname $::env(SDC_FILE)] fec_rx_shift.sdc]
set shift_open [unconstrained_endpoints]
set both_open [lmap name $func_open { expr {$name in $shift_open ? $name : [continue]} }]
puts "Unconstrained endpoints: functional [llength $func_open], shift [llength $shift_open], both [llength $both_open]"
if {[llength $both_open] > 0} {
  puts "FAIL [llength $both_open] endpoints unconstrained in every mode, such as [lrange $both_open 0 4]"
  incr faults
} else {
  puts "PASS no endpoint is unconstrained in every mode"
}

# Legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr faults
} else {
  puts "PASS placement is legal"
}

# Supplies: every supply pin on its net, each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL $open_pins supply pins are not connected"
  incr faults
} else {
  puts "PASS every supply pin is connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL $net grid: $message"
    incr faults
  } else {
    puts "PASS $net grid is connected"
  }
}

if {$faults > 0} {
  utl::error FLW 851 "$faults CI checks failed"
}
