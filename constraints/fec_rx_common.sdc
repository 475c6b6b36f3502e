# fec_rx settings shared by both modes; the mode's file sets flit_period and its clocks first

# Port drive and load, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register-file views are typical only, so their delays carry 10% each way. A level
# with other macros names them in FEC_DERATE_MACROS; a name that matches no library cell stops the
# read, so that a wrong name cannot leave a macro without the derate.
set derated_macros {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64}
if {[info exists ::env(FEC_DERATE_MACROS)] && $::env(FEC_DERATE_MACROS) ne ""} {
  set derated_macros $::env(FEC_DERATE_MACROS)
}
foreach macro $derated_macros {
  set lib_cells [get_lib_cells */$macro]
  if {[llength $lib_cells] == 0} {
    error "derate: no library cell $macro"
  }
  puts "derate: $macro, [llength $lib_cells] library cells"
  set_timing_derate -cell_delay -early 0.90 $lib_cells
  set_timing_derate -cell_delay -late 1.10 $lib_cells
}

# Crossings between clk_fab and clk_flit
# All traffic between the clocks is one request and acknowledge handshake. Its control levels
# (request, acknowledge, not-ready and the reset acknowledge) enter two-flop synchronizers, whose
# first stage is the register meta. We bound each such path to one clk_flit period, the shorter
# of the two, so that a change is at the first stage within one cycle of either clock and the
# handshake keeps the cycle counts of its four phases.
set first_stages [get_pins *.meta*/D]
set_max_delay $flit_period -ignore_clock_latency -from [get_clocks clk_fab] -to $first_stages
set_max_delay $flit_period -ignore_clock_latency -from [get_clocks clk_flit] -to $first_stages

# The payload (command, address, SRAM word) and the response are loaded before their control level
# rises and held while it is high. The far side first samples them on the edge after the
# synchronizer's second stage, two cycles of its own clock after the first stage could have taken
# the level. We bound them to one and a half clk_flit periods, which leaves at least half a period
# for skew between the synchronizer and the registers that sample the payload.
set payload_bound [expr {1.5 * $flit_period}]
set_max_delay $payload_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_flit]
set_max_delay $payload_bound -ignore_clock_latency -from [get_clocks clk_flit] -to [get_clocks clk_fab]

# The clocks have no fixed phase, so a hold check between them means nothing. The synchronizers
# and the held payload cover these paths, and the bounds above keep their setup side.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_flit]
set_false_path -hold -from [get_clocks clk_flit] -to [get_clocks clk_fab]

# Scan chains
# Each chain runs on one clock. A scan_in and scan_out pair takes the clock of the flops that
# scan_in reaches, and a scan_in that reaches nothing belongs to a chain not stitched yet.
set fab_data_pins [lmap pin [all_registers -clock clk_fab -data_pins] {get_full_name $pin}]
foreach chain {clk_flit clk_fab unstitched} {
  set scan_inputs($chain) {}
  set scan_outputs($chain) {}
}
foreach scan_input [get_ports scan_in*] {
  set reached [lmap pin [get_fanout -from $scan_input -endpoints_only -flat] {get_full_name $pin}]
  set chain [expr {[llength $reached] ? "clk_flit" : "unstitched"}]
  foreach pin $reached {
    if {$pin in $fab_data_pins} {
      set chain clk_fab
    }
  }
  lappend scan_inputs($chain) $scan_input
  lappend scan_outputs($chain) [get_ports [string map {scan_in scan_out} [get_full_name $scan_input]]]
}
