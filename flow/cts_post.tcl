# fec_rx after the clock tree: macro clock taps, port budgets from the tree, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast}

# Rising-edge arrival at a pin, midway between early and late
proc rise_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of a clock's tree ahead of any gate: from the port through buffers only
proc ungated_tree_nets {root_name} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return $found
}

# Macro clock taps
# Each macro clock pin is driven from the ungated tree net whose arrival is about 50 ps ahead of the
# registers' mean at both corners. The early clock covers the macros' 50 ps of hold, and gives the
# SRAM reads the same time back.
estimate_parasitics -placement
set tap_lead 50.0
set reach 100.0
set clocks {}
foreach entry $::macro_clock_pins {
  dict set clocks [lindex $entry 2] 1
}
foreach root [dict keys $clocks] {
  foreach corner $corners {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $root -edge_triggered -clock_pins] {
      if {![string match SDFH* [get_property [get_property $pin instance] ref_name]]} continue
      set time [rise_arrival $pin $corner $root]
      if {$time eq ""} continue
      set sum [expr {$sum + $time}]
      incr count
    }
    set register_mean($root,$corner) [expr {$sum / max($count, 1)}]
    puts [format "%s at %s: %d registers, mean clock arrival %.1f ps" $root $corner $count $register_mean($root,$corner)]
  }
  set candidates($root) {}
  foreach net [ungated_tree_nets $root] {
    set driver ""
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      lappend places [pin_centre $iterm]
    }
    if {$driver eq ""} continue
    set name "[[$driver getInst] getName]/Y"
    set times {}
    foreach corner $corners {
      lappend times [rise_arrival [get_pins $name] $corner $root]
    }
    if {"" in $times} continue
    lappend candidates($root) [list $net $places $times]
  }
  puts "$root: [llength $candidates($root)] ungated tree nets"
}

# Nearest pin of a net to a point: {distance_um x y}
proc nearest_pin {places x y} {
  set best ""
  foreach place $places {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lset best 0 [expr {[lindex $best 0] / double($dbu)}]
  return $best
}

# Each macro gets a buffer of its own on the chosen net, standing at the net's pin nearest to the
# macro, so that the long wire to the macro hangs on the new buffer and not on the tree. The
# score counts 0.2 ps a micron for the wire to the buffer, and takes the buffer's own delay as
# about 30 ps slow and 17 ps fast.
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_delay [dict create slow 30.0 fast 17.0]
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root
  dict lappend macro_pins [list $inst_name $root] $pin_name
}

# Two rounds: the first takes the buffer's delay from the estimate above, the second from what
# the first measured for that macro, wire to the macro included.
set tapped [dict create]
set k 0
foreach round {1 2} {
  dict for {key pin_names} $macro_pins {
    lassign $key inst_name root
    set inst [$block findInst $inst_name]
    lassign [pin_centre [$inst findITerm [lindex $pin_names 0]]] x y
    set best ""
    set best_score ""
    foreach candidate $candidates($root) {
      lassign $candidate net places times
      set near [nearest_pin $places $x $y]
      if {[lindex $near 0] > $reach} continue
      set score [expr {0.2 * [lindex $near 0]}]
      foreach corner $corners time $times {
        set delay [expr {[info exists tap_measured($inst_name,$corner)] ? $tap_measured($inst_name,$corner) : [dict get $tap_delay $corner]}]
        set score [expr {$score + abs($register_mean($root,$corner) - $time - $delay - $tap_lead)}]
      }
      if {$best_score eq "" || $score < $best_score} {
        set best_score $score
        set best [list $net $near $times]
      }
    }
    if {$best eq ""} {
      utl::error FLW 862 "No tree net of $root within $reach um of $inst_name"
    }
    lassign $best net near times
    if {[dict exists $tapped $inst_name]} {
      set tap_name [lindex [dict get $tapped $inst_name] 2]
      set buffer [$block findInst $tap_name]
      [$buffer findITerm A] disconnect
    } else {
      # Instance and net names differ: netlist readers refuse a cell named like a wire.
      set tap_name "macro_clock_tap_$k"
      set buffer [odb::dbInst_create $block $tap_master $tap_name]
      set tap_net [odb::dbNet_create $block "macro_clock_$k"]
      incr k
      $tap_net setSigType CLOCK
      [$buffer findITerm Y] connect $tap_net
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $tap_net
      }
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [lindex $near 1] [lindex $near 2]
    $buffer setPlacementStatus PLACED
    dict set tapped $inst_name [list $root [$net getName] $tap_name [lindex $near 0] $times \
      [[[$buffer findITerm Y] getNet] getName]]
  }
  set result [catch { detailed_placement } message]
  if {$result != 0} {
    error "Detailed placement of the macro clock taps failed: $message"
  }
  estimate_parasitics -placement
  dict for {inst_name item} $tapped {
    lassign $item root net_name tap_name distance times tap_net_name
    set pin [lindex [get_pins -of_objects [get_nets $tap_net_name] -filter "direction == input"] 0]
    foreach corner $corners time $times {
      set tap_measured($inst_name,$corner) [expr {[rise_arrival $pin $corner $root] - $time}]
    }
  }
}

dict for {inst_name item} $tapped {
  [$block findInst [lindex $item 2]] setDoNotTouch 1
}

# Leads as built, with the wires
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/macro_clock_taps.txt w]
puts $report [format "%-58s %-5s %-24s %7s %9s %9s" macro pin "tree net" "um away" "lead slow" "lead fast"]
dict for {inst_name item} $tapped {
  lassign $item root net_name tap_name distance times tap_net_name
  foreach pin [get_pins -of_objects [get_nets $tap_net_name] -filter "direction == input"] {
    set line [format "%-58s %-5s %-24s %7.1f" $inst_name [get_property [get_property $pin liberty_port] name] \
      $net_name $distance]
    foreach corner $corners {
      set time [rise_arrival $pin $corner $root]
      append line [format " %9.1f" [expr {$register_mean($root,$corner) - $time}]]
    }
    puts $report $line
  }
}
close $report
puts "Macro clock pins on the register tree: [llength $::macro_clock_pins], through [dict size $tapped] buffers"

# scan_en tree
# Its buffers stay dont_touch, but its root and branch nets are handed to the repair: the root
# buffer alone drives the branch buffers across the die, with over 0.4 ns of slew at their inputs.
foreach net [$block getNets] {
  if {[string match scan_en_root [$net getName]] || [string match scan_en_branch_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
repair_design_helper

# Port budgets from the tree
# The constraints place the port delays at the registers' mean clock arrival once the tree is
# built, so they are read again now.
set ::clock_tree_built 1
source $::env(FEC_RX_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

set result [catch { detailed_placement } message]
if {$result != 0} {
  save_progress 4_1_error
  error "Detailed placement failed after the clock tree: $message"
}
check_placement -verbose

estimate_parasitics -placement
puts "After repair at the clock tree:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
