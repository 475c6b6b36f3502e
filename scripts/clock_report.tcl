# Clock tree figures and slack of a saved layout stage, at every corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The committed constraints, read as after the tree; the period comes from FLIT_PERIOD_PS if set
set ::clock_tree_built 1
set report_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $::env(FUNC_SDC)}]
read_sdc $report_sdc

set routed [expr {$::env(REPORT_STAGE) ni {4_cts 5_1_grt}}]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set wires extracted
} elseif {$::env(REPORT_STAGE) eq "5_1_grt"} {
  estimate_parasitics -global_routing
  set wires "global-route"
} else {
  estimate_parasitics -placement
  set wires placement
}

set corners {slow fast}
set period [get_property [get_clocks clk_flit] period]
set out [open $::env(REPORT_DIR)/clock_report_$::env(REPORT_STAGE).txt a]
proc note {text} {
  puts $text
  puts $::out $text
}
note "== $::env(REPORT_STAGE), [file tail $report_sdc], clk_flit at $period ps, $wires wires"

# Rising-edge latency at a clock pin, midway between early and late
proc latency {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Registers on port paths, whose clock counts against the port budgets (clock and scan ports aside)
set data_inputs [get_ports -filter "direction == input" {flit_in_* rst_flit_n ahb_* rst_fab_n}]
set data_outputs [get_ports -filter "direction == output" {flit_out_* ahb_*}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}

set clocks {clk_flit clk_fab}

# Flops: insertion delay and skew
note ""
note [format "%-9s %-5s %6s %9s %9s %9s %8s %12s %11s" clock corner flops "min (ps)" "mean" "max" "skew" "port regs" "slew max"]
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_property [get_property $pin instance] ref_name]]} { lappend pins $pin }
  }
  foreach corner $corners {
    set values {}
    set port_values {}
    set worst_slew 0.0
    foreach pin $pins {
      set time [latency $pin $corner $clock]
      if {$time eq ""} continue
      lappend values $time
      if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
        lappend port_values $time
      }
    }
    lassign [stats $values] low mean high
    set mean_of($clock,$corner) $mean
    set port_off 0.0
    foreach time $port_values { set port_off [expr {max($port_off, abs($time - $mean))}] }
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst_slew} { set worst_slew $slew }
    }
    note [format "%-9s %-5s %6d %9.1f %9.1f %9.1f %8.1f %5d %6.1f %11.1f" $clock $corner [llength $values] \
      $low $mean $high [expr {$high - $low}] [llength $port_values] $port_off $worst_slew]
  }
}
note "  (port regs: registers on port paths, and their largest distance from the mean in ps)"
note "  (slew max: the worst of both corners, as the timer keeps it per pin)"

# Macro clock pins against the registers' mean
note ""
note [format "%-58s %-5s %9s %9s %9s %9s" "macro" pin "slow" "lead" "fast" "lead"]
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set line [format "%-58s %-5s" [get_full_name $inst] [get_property [get_property $pin liberty_port] name]]
    foreach corner $corners {
      set time [latency $pin $corner clk_flit]
      if {$time eq ""} {
        append line [format " %9s %9s" - -]
      } else {
        append line [format " %9.1f %9.1f" $time [expr {$mean_of(clk_flit,$corner) - $time}]]
      }
    }
    note $line
  }
}

# Skew between registers joined by a path, with CRPR
note ""
foreach corner $corners {
  foreach side {setup hold} {
    with_output_to_variable text { report_clock_skew -$side -scenes $corner -digits 1 }
    note "report_clock_skew -$side, $corner:"
    foreach line [split [string trim $text] \n] {
      if {[regexp {^Clock|skew|latency} $line]} { note "  [string trim $line]" }
    }
  }
}

# Slack by corner
note ""
note [format "%-6s %11s %11s %11s %11s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  note [format "%-6s %11.1f %11.1f %11.1f %11.1f" $corner {*}$figures]
}
note ""
close $out

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock \
    >> $::env(REPORT_DIR)/clock_report_$::env(REPORT_STAGE)_paths.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock \
    >> $::env(REPORT_DIR)/clock_report_$::env(REPORT_STAGE)_paths.txt
}
