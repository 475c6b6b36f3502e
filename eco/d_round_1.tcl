# Stepping-D round 1 on stepping C's routed database, at 833.3 ps.
#
# Round 0 found 35 added registers (the log) and 34 kept ones whose cone changed (the 32 bits of
# the flit side's response and the two state bits of the fabric side), all in the register
# block. This round builds those cones as the patched netlist has them, legalizes the new cells
# next to their pins with every other cell locked, adds the new flops to the nearest chain links
# and leaf nets, routes the changed nets incrementally, and repairs hold only where the change
# breaks it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]
source [file join $script_dir c_steps.tcl]
source [file join $script_dir d_steps.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Guard bands of the specification's Timing budget section, as in the stepping-C rounds
set setup_guard_ps 2.0
set hold_guard_ps 3.0

set start_time [clock seconds]
set output_dir $::env(ECO_OUTPUT)
file mkdir $output_dir
set before [snapshot]

retime
puts [slack_header]
puts [slack_figures "input"]
set classes {
  "CRC state loop" u_crc.state_q*/D
  "CRC products" u_crc.product_q*/D
  "flit-side response" u_registers.u_flit_registers.response_data*/D
  "fabric-side state" u_registers.u_ahb_slave.state*/D
  "first-error log" {u_registers.u_flit_registers.error_* u_registers.u_flit_registers.logged_*}
}
proc class_figures {classes label} {
  foreach {class pattern} $classes {
    set pins {}
    foreach item $pattern {
      if {[string match */D $item]} {
        lappend pins $item
      } else {
        lappend pins "$item/D"
      }
    }
    set endpoints [get_pins -quiet $pins]
    if {![llength $endpoints]} {
      puts [format "class %-20s %-8s no endpoints" $class $label]
      continue
    }
    set paths [find_timing_paths -path_delay max -scenes slow -to $endpoints \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set setup [expr {[llength $paths] ? [format "%.1f" [get_property [lindex $paths 0] slack]] : "none"}]
    set paths [find_timing_paths -path_delay min -scenes fast -to $endpoints \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set hold [expr {[llength $paths] ? [format "%.1f" [get_property [lindex $paths 0] slack]] : "none"}]
    puts [format "class %-20s %-8s setup SS %8s ps, hold FF %8s ps" $class $label $setup $hold]
  }
}
class_figures $classes before
set setup_late_before [llength [late_endpoints $setup_guard_ps]]
if {$setup_late_before} {
  error "$setup_late_before setup endpoints under $setup_guard_ps ps before the round, so a repair would not be limited to what the change breaks"
}
set hold_before_slow [hold_endpoints slow $hold_guard_ps]
set hold_before_fast [hold_endpoints fast $hold_guard_ps]
puts "hold endpoints under $hold_guard_ps ps before the round: [llength $hold_before_slow] slow, [llength $hold_before_fast] fast"

lassign [clock_tree {clk_flit clk_fab}] tree_cells tree_nets
puts "clock tree: [llength $tree_cells] cells on [llength $tree_nets] nets"
set protected [dict create]
foreach name $tree_cells {
  dict set protected $name 1
}
global_route -start_incremental

# The plan's cones
source $::env(ECO_PLAN)
puts "plan: [llength $plan_registers] registers, [llength $plan_cells] cone cells, [llength $plan_endpoints] endpoints"
lassign [apply_plan $plan_registers $plan_cells $plan_endpoints] created clocks left
set left_names {}
foreach net $left {
  lappend left_names [$net getName]
}
set removed [remove_dead_logic $left $protected]
puts "cells that drive nothing any more, removed: [llength $removed]"
set file [open $output_dir/removed.txt w]
puts $file [join $removed \n]
close $file

# Place, then clock, scan enable and chains by the placed positions
set target [place_targets $created]
set added_flops [dict create]
dict for {name port} $clocks {
  dict set added_flops $name $port
}
set joined [connect_clocks $clocks $target]
foreach line $joined {
  puts "  clock leaf: $line"
}
set displacement [place_added $created $target 10]
puts [format "largest move of a new cell from its target: %.2f um" $displacement]
set enable_limit [connect_scan_enable $created]
puts "scan enable: added flops on leaves of at most $enable_limit loads"
set chains_before [read_chains $::env(ECO_CHAINS_IN)]
# Segments of at most 18 flops: the chains of clk_flit hold 991 or 992 flops, and the floorplan
# check allows them to differ by 2% of the longest
lassign [stitch_added $created $chains_before 18] chains inserted
foreach entry $inserted {
  lassign $entry number previous next length
  puts "scan: $length added flops in chain $number between $previous and $next"
}
write_chains $chains $output_dir/scan_chains.txt
foreach chain $chains old $chains_before {
  puts "chain [lindex $chain 0] [lindex $chain 1]: [llength [lindex $old 4]] flops before, [llength [lindex $chain 4]] after"
}
lassign [reach_of_added $created] reach where
puts [format "largest distance from a new cell to a pin of its nets: %.1f um (%s)" $reach $where]
global_connect

# Nets to route again: every net of a new cell, and the nets that gained or lost a pin
set nets [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach name $left_names {
  set net [$::block findNet $name]
  if {$net ne "NULL"} { dict set nets $name $net }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $output_dir/congestion.rpt
estimate_parasitics -global_routing
puts [slack_figures "after global route"]
class_figures $classes "global"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1

# Slew and capacitance: the patched netlist comes from synthesis without the buffering that the
# flow gave the base, so a cone's high-fanout nets are buffered here, before detailed routing
set design_repaired [repair_broken design 0 $output_dir]
estimate_parasitics -global_routing
puts [slack_figures "after design repair"]

restore_dont_touch
detailed_route -output_drc $output_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
retime
puts [slack_figures "routed"]
class_figures $classes routed

# Setup and hold on the routed change, repaired only where the change broke them: no endpoint was under either guard
# band before the round, so a repair on every endpoint under the band is limited to those
set repaired 0
set late [late_endpoints $setup_guard_ps]
puts "[llength $late] setup endpoints under $setup_guard_ps ps after the change"
if {[llength $late]} {
  report_checks -path_delay max -group_path_count [llength $late] -format end -slack_max $setup_guard_ps
  report_checks -path_delay max -slack_max $setup_guard_ps
  incr repaired [repair_broken setup $setup_guard_ps $output_dir]
}
set broken {}
foreach corner {slow fast} listed [list $hold_before_slow $hold_before_fast] {
  foreach name [hold_endpoints $corner $hold_guard_ps] {
    if {[lsearch -exact $listed $name] < 0} { lappend broken "$corner $name" }
  }
}
puts "[llength $broken] hold endpoints under $hold_guard_ps ps that were not before the round"
foreach line [lrange $broken 0 19] {
  puts "  $line"
}
if {[llength $broken]} {
  if {[llength $hold_before_slow] || [llength $hold_before_fast]} {
    error "hold endpoints were under $hold_guard_ps ps before the round, so a repair would not be limited to the broken ones"
  }
  global_route -start_incremental
  set buffers [buffer_hold_pins $broken $hold_guard_ps]
  set buffer_target [dict create]
  foreach inst $buffers {
    dict set buffer_target [$inst getName] [centre_of $inst]
  }
  place_added $buffers $buffer_target 5
  set hold_nets [dict create]
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set hold_nets [$net getName] $net }
    }
  }
  dict for {name net} $hold_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $output_dir/congestion_hold.rpt
  incr repaired [llength $buffers]
}

if {$repaired} {
  detailed_route -output_drc $output_dir/route_drc_repair.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  retime
  puts [slack_figures "repaired"]
  class_figures $classes repaired
}
filler_placement $::fill_cells
global_connect
retime

puts [slack_header]
puts [slack_figures "output"]
class_figures $classes after
set faults [round_limits $before $tree_cells $output_dir]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set file [open $output_dir/added_flops.txt w]
puts $file [join [dict keys $added_flops] \n]
close $file

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "round took [expr {[clock seconds] - $start_time}] s"

if {[llength $faults]} {
  error "round breaks its limits: [join $faults {; }]"
}
