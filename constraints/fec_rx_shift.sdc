# fec_rx scan shift mode (times in ps, loads in fF)

# Clocks
set shift_period 10000.0
create_clock -name clk_flit -period $shift_period [get_ports clk_flit]
create_clock -name clk_fab -period $shift_period [get_ports clk_fab]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode: scan_en high puts every flop on its chain, opens the clock gates and holds the SRAM enables low.
set_case_analysis 1 [get_ports scan_en]

# The crossing bounds in the shared file follow this mode's clk_flit period
set flit_period $shift_period

# Where the flow reads a copy of this file, the shared file lies beside SDC_FILE
set shared [file join [file dirname [info script]] fec_rx_common.sdc]
if {![file exists $shared] && [info exists ::env(SDC_FILE)]} {
  set shared [file join [file dirname $::env(SDC_FILE)] fec_rx_common.sdc]
}
source $shared

source /opt/signoff/sdc.tcl
set mean_arrival(clk_flit) [at_mean_arrival clk_flit]
set mean_arrival(clk_fab) [at_mean_arrival clk_fab]
set port_delay [expr {0.25 * $shift_period}]

# Scan; unstitched ports count as clk_flit
lappend scan_inputs(clk_flit) {*}$scan_inputs(unstitched)
lappend scan_outputs(clk_flit) {*}$scan_outputs(unstitched)
foreach clock {clk_flit clk_fab} {
  if {[llength $scan_inputs($clock)]} {
    set_input_delay {*}$mean_arrival($clock) -max $port_delay $scan_inputs($clock)
    set_input_delay {*}$mean_arrival($clock) -min 0 $scan_inputs($clock)
    set_output_delay {*}$mean_arrival($clock) -max $port_delay $scan_outputs($clock)
    set_output_delay {*}$mean_arrival($clock) -min 0 $scan_outputs($clock)
  }
}

# Functional ports
set flit_inputs [get_ports {flit_in_* rst_flit_n}]
set flit_outputs [get_ports flit_out_*]
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports rst_fab_n]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$mean_arrival(clk_flit) -max $port_delay $flit_inputs
set_input_delay {*}$mean_arrival(clk_flit) -min 0 $flit_inputs
set_output_delay {*}$mean_arrival(clk_flit) -max $port_delay $flit_outputs
set_output_delay {*}$mean_arrival(clk_flit) -min 0 $flit_outputs
set_input_delay {*}$mean_arrival(clk_fab) -max $port_delay $ahb_inputs
set_input_delay {*}$mean_arrival(clk_fab) -min 0 $ahb_inputs
set_output_delay {*}$mean_arrival(clk_fab) -max $port_delay $ahb_outputs
set_output_delay {*}$mean_arrival(clk_fab) -min 0 $ahb_outputs

# While the chains shift, the tester holds the functional inputs and the resets still and strobes
# only scan_out, so no path through a functional port is used in this mode. The delays above only
# mark these ports as constrained.
set_false_path -from [concat $flit_inputs $ahb_inputs]
set_false_path -to [concat $flit_outputs $ahb_outputs]
