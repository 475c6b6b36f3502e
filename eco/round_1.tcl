# Stepping-B round 1: SLVT swaps, then upsizing and buffering, on the paths under the guard band

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] common.tcl]

# Constraints at the stepping-B clock (FLIT_PERIOD_PS), as after the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Guard bands in ps, from the largest slack that this timer reads over sign-off's on the base
# (setup at the slow corner, hold at the fast one). Only setup endpoints under the first are
# worked on, and hold is repaired up to the second.
set setup_guard_ps 2.0
if {[info exists ::env(ECO_SETUP_GUARD_PS)]} {
  set setup_guard_ps $::env(ECO_SETUP_GUARD_PS)
}
set hold_guard_ps 3.0
if {[info exists ::env(ECO_HOLD_GUARD_PS)]} {
  set hold_guard_ps $::env(ECO_HOLD_GUARD_PS)
}

set start_time [clock seconds]
set output_dir $::env(ECO_OUTPUT)
file mkdir $output_dir
set before [snapshot]

retime
puts [slack_header]
puts [slack_figures "input"]
set late [late_endpoints $setup_guard_ps]
puts "[llength $late] endpoints under $setup_guard_ps ps"
if {[llength $late]} {
  report_checks -path_delay max -group_path_count [llength $late] -format end -slack_max $setup_guard_ps
}

# Cells that no round may touch: the clock tree of both clocks, every register and macro
lassign [clock_tree {clk_flit clk_fab}] tree_cells tree_nets
puts "clock tree: [llength $tree_cells] cells on [llength $tree_nets] nets"
set protected [dict create]
foreach name $tree_cells {
  dict set protected $name 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set protected [$inst getName] 1
  }
}
dict for {name flag} $protected {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $tree_nets {
  [$block findNet $name] setDoNotTouch 1
}

# Incremental routing follows every edit from here on
global_route -start_incremental

# Threshold swaps first, since they keep footprint and wires
set swapped [swap_to_slvt $setup_guard_ps 6 $protected]
puts "SLVT swaps: [llength $swapped]"
puts [slack_figures "after swaps"]

# Upsizing, then buffering, for what the swaps left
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

# Hold at both corners, which the faster cells can break
retime
set hold_worst [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], \
  [sta::worst_slack_scene [sta::find_scene fast] min])}]
if {$hold_worst < 1e-12 * $hold_guard_ps} {
  repair_timing -hold -hold_margin $hold_guard_ps -skip_last_gasp
  puts [slack_figures "after hold repair"]
}

# Placement and routing, only where cells were added, resized or moved
set touched [touched_instances $before]
puts "[llength $touched] instances added, resized or moved"
if {[llength $touched]} {
  # Free the fill within 5 um along the rows of each changed cell and the rows beside it, so that
  # it can be legalized there; the rest of the fill keeps its place and name
  set reach [expr {5 * $dbu}]
  set bin_size [expr {10 * $dbu}]
  set boxes [dict create]
  foreach inst $touched {
    set box [$inst getBBox]
    set row [$box getDY]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row}]]
    for {set bin [expr {[lindex $area 0] / $bin_size}]} {$bin <= [lindex $area 2] / $bin_size} {incr bin} {
      dict lappend boxes $bin $area
    }
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    set bin [expr {[$box xMin] / $bin_size}]
    if {![dict exists $boxes $bin]} continue
    foreach area [dict get $boxes $bin] {
      lassign $area x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  puts "$cleared fill cells taken out around them"

  # Only the changed cells may move: the rest are locked while they are legalized
  set locked {}
  set touched_names [lmap inst $touched {$inst getName}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched_names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement 5
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Wires of every net on a changed cell are taken out and routed again
  set nets [dict create]
  foreach inst [touched_instances $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[lsearch -exact $tree_nets [$net getName]] >= 0} {
        error "changed cell [$inst getName] sits on clock net [$net getName]"
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "[dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $output_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  filler_placement $fill_cells
  global_connect
}
retime

# Limits of the round
puts [slack_header]
puts [slack_figures "output"]
lassign [write_counts $before $output_dir/counts.txt] resized swap_count added removed moved largest
set share [slvt_share]
puts [format "resized %d, SLVT swaps %d, added %d, removed %d, moved %d, largest move %.3f um, SLVT %.2f%%" \
  $resized $swap_count $added $removed $moved $largest $share]
set faults {}
if {$largest > 5.0} { lappend faults [format "a cell moved %.3f um" $largest] }
if {$share > 35.0} { lappend faults [format "SLVT at %.2f%% of cells" $share] }

# Touched share of this round alone; the 5% limit holds for all rounds together against the base
set logic 0
dict for {name entry} $before {
  if {![is_physical [lindex $entry 0]]} { incr logic }
}
set touched_share [expr {100.0 * ($resized + $swap_count + $added + $removed) / $logic}]
if {$touched_share > 5.0} { lappend faults [format "%.2f%% of instances touched" $touched_share] }
foreach name $tree_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend faults "clock tree cell $name changed"
  }
}
foreach corner $corners {
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  if {$hold < 0} { lappend faults [format "hold misses by %.1f ps at the %s corner" [expr {-1e12 * $hold}] $corner] }
}
set late [late_endpoints 0]
if {[llength $late]} { lappend faults "[llength $late] endpoints miss setup" }
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# The round's database, DEF and netlist
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "round took [expr {[clock seconds] - $start_time}] s"

if {[llength $faults]} {
  error "round breaks its limits: [join $faults {; }]"
}
