# fec_rx functional mode (times in ps, loads in fF)

# Stepping B sets FLIT_PERIOD_PS to 892.9; every flit figure below follows it
set flit_period 930.2
if {[info exists ::env(FLIT_PERIOD_PS)]} {
  set flit_period $::env(FLIT_PERIOD_PS)
}
set fab_period 2500.0

# Clocks
create_clock -name clk_flit -period $flit_period [get_ports clk_flit]
set_clock_uncertainty -setup [expr {ceil(0.03 * $flit_period)}] [get_clocks clk_flit]
set_clock_uncertainty -hold 8 [get_clocks clk_flit]

create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup [expr {ceil(0.03 * $fab_period)}] [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: scan_en low keeps every clock gate and SRAM enable under its functional control.
set_case_analysis 0 [get_ports scan_en]

# Where the flow reads a copy of this file, the shared file lies beside SDC_FILE
set shared [file join [file dirname [info script]] fec_rx_common.sdc]
if {![file exists $shared] && [info exists ::env(SDC_FILE)]} {
  set shared [file join [file dirname $::env(SDC_FILE)] fec_rx_common.sdc]
}
source $shared

source /opt/signoff/sdc.tcl
set mean_arrival(clk_flit) [at_mean_arrival clk_flit]
set mean_arrival(clk_fab) [at_mean_arrival clk_fab]

# Flit interface
set flit_inputs [get_ports {flit_in_* rst_flit_n}]
set flit_outputs [get_ports flit_out_*]
set_input_delay {*}$mean_arrival(clk_flit) -max [expr {0.40 * $flit_period}] $flit_inputs
set_input_delay {*}$mean_arrival(clk_flit) -min 0 $flit_inputs
set_output_delay {*}$mean_arrival(clk_flit) -max [expr {0.45 * $flit_period}] $flit_outputs
set_output_delay {*}$mean_arrival(clk_flit) -min 0 $flit_outputs

# AHB-Lite
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports rst_fab_n]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$mean_arrival(clk_fab) -max [expr {0.50 * $fab_period}] $ahb_inputs
set_input_delay {*}$mean_arrival(clk_fab) -min 0 $ahb_inputs
set_output_delay {*}$mean_arrival(clk_fab) -max [expr {0.50 * $fab_period}] $ahb_outputs
set_output_delay {*}$mean_arrival(clk_fab) -min 0 $ahb_outputs

# Scan
set scan_budget(clk_flit) [expr {0.25 * $flit_period}]
set scan_budget(clk_fab) [expr {0.25 * $fab_period}]
foreach clock {clk_flit clk_fab} {
  if {[llength $scan_inputs($clock)]} {
    set_input_delay {*}$mean_arrival($clock) -max $scan_budget($clock) $scan_inputs($clock)
    set_input_delay {*}$mean_arrival($clock) -min 0 $scan_inputs($clock)
    set_output_delay {*}$mean_arrival($clock) -max $scan_budget($clock) $scan_outputs($clock)
    set_output_delay {*}$mean_arrival($clock) -min 0 $scan_outputs($clock)
  }
}

# The chains move only in the shift mode, which times these ports. Here scan_en is low, so no flop
# takes scan_in and nothing outside samples scan_out; the delays above only mark the ports of the
# stitched chains as constrained. Unstitched ports reach nothing, and scan_out is tied low there.
set stitched_inputs [concat $scan_inputs(clk_flit) $scan_inputs(clk_fab)]
set stitched_outputs [concat $scan_outputs(clk_flit) $scan_outputs(clk_fab)]
if {[llength $stitched_inputs]} {
  set_false_path -from $stitched_inputs
  set_false_path -to $stitched_outputs
}
