# Early static drop at the first placement, with the specification's SRAM powers and a logic estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]

source [file join [file dirname [info script]] upper_layers.tcl]

# Powers in watts
# SRAMs at the specification's figures. The logic is taken as 20 mW in all, shared by cell area,
# since no activity exists before the clock tree and the workload.
set macro_power {fakeram7_64x256 4.0e-3 fakeregfile_64x64 1.5e-3 fakeram_256x64 0.3e-3}
if {[info exists ::env(FEC_MACRO_POWER_MW)] && $::env(FEC_MACRO_POWER_MW) ne ""} {
  set macro_power {}
  foreach {master milliwatts} $::env(FEC_MACRO_POWER_MW) {
    lappend macro_power $master [expr {$milliwatts / 1000.0}]
  }
}
set logic_power 20.0e-3

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![string match TAPCELL* [$master getName]]} {
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set total_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $macro_power $name]} {
    set power [dict get $macro_power $name]
    set total_macro [expr {$total_macro + $power}]
  } elseif {[string match TAPCELL* $name]} {
    set power 0.0
  } else {
    set power [expr {$logic_power * [$master getWidth] * double([$master getHeight]) / $logic_area}]
  }
  foreach corner {slow fast} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $corner
  }
}

# Drop per rail at the slow corner, fed over the M9 supply pins
set report [open $::env(REPORT_DIR)/early_drop.txt w]
set supply 0.63
puts $report [format "Early static drop, slow corner (%.2f V), macros %.1f mW, logic %.1f mW, fed at the M9 pins" \
  $supply [expr {$total_macro * 1e3}] [expr {$logic_power * 1e3}]]
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner slow -source_type FULL \
      -voltage_file $::env(REPORT_DIR)/early_drop_$net.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop:\s+([-0-9.e]+)\s*V} $text -> drop]} {
    regexp -nocase {worst[a-z ]*drop[^0-9-]*([-0-9.e]+)} $text -> drop
  }
  if {![info exists drop]} {
    close $report
    utl::error FLW 841 "No drop figure for $net"
  }
  set percent [expr {100.0 * abs($drop) / $supply}]

  # Where the drop is worst, from the pin voltages
  set stream [open $::env(REPORT_DIR)/early_drop_$net.csv]
  gets $stream
  set worst ""
  set worst_drop -1.0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$pin_drop > $worst_drop} {
      set worst_drop $pin_drop
      set worst [format "%s at (%.1f, %.1f)" $inst $x $y]
    }
  }
  close $stream
  puts $report [format "%-4s worst drop %6.2f mV  %5.2f%%  limit 3%%  %-6s  %s" $net [expr {abs($drop) * 1e3}] \
    $percent [expr {$percent <= 3.0 ? "met" : "MISSED"}] $worst]
  unset drop
}
close $report
