# Stepping-E round 1 on stepping B's routed database, at 892.9 ps.
#
# The plan ranks one change a logic cell (a swap to a higher threshold or the next smaller drive)
# by the workload power it saves and keeps the largest savings within the cap. The round makes
# them all, then puts back every change on a path that falls under the setup guard band, on a new
# hold endpoint under the hold band, or on a new slew or capacitance failure. Swaps keep the
# footprint and the wires; downsized cells keep their place and their nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]
source [file join $script_dir c_steps.tcl]
source [file join $script_dir e_steps.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Guard bands of the specification's Timing budget section, measured between this timer and
# sign-off on stepping C's rounds
set setup_guard_ps 2.0
set hold_guard_ps 3.0

set start_time [clock seconds]
set output_dir $::env(ECO_OUTPUT)
file mkdir $output_dir
set before [snapshot]

retime
puts [slack_header]
puts [slack_figures "input"]
set hold_before [dict create slow [hold_endpoints slow $hold_guard_ps] fast [hold_endpoints fast $hold_guard_ps]]
set failing [limit_failures $output_dir/limits_before.rpt]
if {[llength $failing]} {
  error "[llength $failing] pins fail their slew, capacitance or fanout limit before the round"
}

lassign [protect_fixed] tree_cells tree_nets protected
dict for {name flag} [crc_loop_cells] {
  set inst [database_inst $name]
  $inst setDoNotTouch 1
  dict set protected [$inst getName] 1
}
global_route -start_incremental

set changed [apply_plan [read_plan $::env(ECO_PLAN)] $protected]
puts [slack_figures "after the plan"]
set changed [revert_failures $changed $setup_guard_ps $hold_guard_ps $hold_before $output_dir {swap downsize}]
puts "changes kept: [dict size $changed]"
puts [slack_figures "after reverts"]

place_and_route $before $tree_nets $output_dir
retime
puts [slack_figures "after routing"]

# Swaps go back first, since they keep the wires. A path that is still late with no swap left on
# it takes back its downsized cells, whose nets are then routed again.
set changed [revert_failures $changed $setup_guard_ps $hold_guard_ps $hold_before $output_dir {swap} 0]
set routed [snapshot]
global_route -start_incremental
set changed [revert_failures $changed $setup_guard_ps $hold_guard_ps $hold_before $output_dir {swap downsize}]
if {[llength [touched_instances $routed]]} {
  place_and_route $routed $tree_nets $output_dir
  retime
  puts [slack_figures "after routing again"]
  set changed [revert_failures $changed $setup_guard_ps $hold_guard_ps $hold_before $output_dir {swap}]
} else {
  global_route -end_incremental
}
puts "changes kept after routing: [dict size $changed]"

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
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "round took [expr {[clock seconds] - $start_time}] s"

if {[llength $faults]} {
  error "round breaks its limits: [join $faults {; }]"
}
