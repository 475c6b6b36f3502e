# Stepping-C round 1 on stepping B's routed database, at 833.3 ps.
#
# Round 0 found the CRC state loop and the CRC products short: their paths carry their delay in
# cells (about 98% of it), the launch fanout already in SLVT buffers and the XOR and full-adder
# tree behind it in RVT and LVT. So this round swaps the slowest RVT and LVT cells of every path
# under the setup guard band to SLVT, which keeps each footprint and every wire; then upsizes, and
# buffers, only what the swaps left under the guard; then repairs hold only on the endpoints
# that the faster cells broke.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]
source [file join $script_dir c_steps.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Guard bands of the specification's Timing budget section (setup 2 ps at the slow corner, hold
# 3 ps at the fast one), held again on stepping B's database at 833.3 ps in round 0
set setup_guard_ps 2.0
set hold_guard_ps 3.0

set start_time [clock seconds]
set output_dir $::env(ECO_OUTPUT)
file mkdir $output_dir
set before [snapshot]

retime
puts [slack_header]
puts [slack_figures "input"]
foreach {class pattern} {
  "CRC state loop" u_crc.state_q*/D
  "CRC products" u_crc.product_q*/D
} {
  puts [format "worst %-16s %s ps" $class [class_slack $pattern]]
}
set late [late_endpoints $setup_guard_ps]
puts "[llength $late] endpoints under $setup_guard_ps ps"
if {[llength $late]} {
  report_checks -path_delay max -group_path_count [llength $late] -format end -slack_max $setup_guard_ps
}
set hold_before_slow [hold_endpoints slow $hold_guard_ps]
set hold_before_fast [hold_endpoints fast $hold_guard_ps]
puts "hold endpoints under $hold_guard_ps ps before the round: [llength $hold_before_slow] slow, [llength $hold_before_fast] fast"

lassign [protect_fixed] tree_cells tree_nets protected
global_route -start_incremental

set swapped [swap_to_slvt $setup_guard_ps 6 $protected]
puts "SLVT swaps: [llength $swapped]"
puts [slack_figures "after swaps"]

set remaining [llength [late_endpoints $setup_guard_ps]]
if {$remaining} {
  puts "$remaining endpoints under $setup_guard_ps ps after the swaps, upsizing"
  repair_timing -setup -setup_margin $setup_guard_ps -sequence {size} -skip_size_down -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  puts [slack_figures "after sizing"]
}
set remaining [llength [late_endpoints $setup_guard_ps]]
if {$remaining} {
  puts "$remaining endpoints under $setup_guard_ps ps after sizing, buffering"
  repair_timing -setup -setup_margin $setup_guard_ps -sequence {buffer} -skip_size_down -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  puts [slack_figures "after buffering"]
}

repair_broken_hold $hold_before_slow $hold_before_fast $hold_guard_ps
place_and_route $before $tree_nets $output_dir
retime

puts [slack_header]
puts [slack_figures "output"]
foreach {class pattern} {
  "CRC state loop" u_crc.state_q*/D
  "CRC products" u_crc.product_q*/D
} {
  puts [format "worst %-16s %s ps" $class [class_slack $pattern]]
}
set faults [round_limits $before $tree_cells $output_dir]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "round took [expr {[clock seconds] - $start_time}] s"

if {[llength $faults]} {
  error "round breaks its limits: [join $faults {; }]"
}
