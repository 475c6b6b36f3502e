# Steps of the stepping-C timing rounds, beside the shared ones of common.tcl. A round script opens
# stepping B's database (or the round before), reads the constraints at FLIT_PERIOD_PS, then calls
# these in order: protect_fixed, its own edits, repair_broken_hold, place_and_route, round_limits.
# Stepping B's round_1.tcl keeps its own inline copy of the protection, placement, routing and
# limit steps, since stepping B is rebuilt from that script as released.

# Clock-tree cells and nets of both clocks, every register and every macro are set dont_touch, so
# that no edit reaches the tree or a sink. Returns the tree's cells, its nets and the protected set.
proc protect_fixed {} {
  lassign [clock_tree {clk_flit clk_fab}] tree_cells tree_nets
  puts "clock tree: [llength $tree_cells] cells on [llength $tree_nets] nets"
  set protected [dict create]
  foreach name $tree_cells {
    dict set protected $name 1
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set protected [$inst getName] 1
    }
  }
  dict for {name flag} $protected {
    [$::block findInst $name] setDoNotTouch 1
  }
  foreach name $tree_nets {
    [$::block findNet $name] setDoNotTouch 1
  }
  return [list $tree_cells $tree_nets $protected]
}

# Hold endpoints of a corner under a slack in ps, by pin name
proc hold_endpoints {corner limit_ps} {
  set names {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $limit_ps -sort_by_slack] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}

# Worst setup slack, in ps, of the endpoints whose pin names match a pattern, at the slow corner
proc class_slack {pattern} {
  set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins -quiet $pattern] \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

# Hold repair only where this round's faster cells broke hold. Endpoints that were under the guard
# band before the round are listed and left out of the claim: repair_timing -hold works on every
# endpoint under its margin, so the round stops when there are any, rather than repair them all.
proc repair_broken_hold {before_slow before_fast guard_ps} {
  retime
  set broken {}
  foreach corner {slow fast} before [list $before_slow $before_fast] {
    foreach name [hold_endpoints $corner $guard_ps] {
      if {[lsearch -exact $before $name] < 0} {
        lappend broken "$corner $name"
      }
    }
  }
  puts "[llength $broken] hold endpoints under $guard_ps ps that were not before the round"
  foreach line [lrange $broken 0 19] {
    puts "  $line"
  }
  if {![llength $broken]} {
    return 0
  }
  if {[llength $before_slow] || [llength $before_fast]} {
    error "hold endpoints were under $guard_ps ps before the round, so a repair would not be limited to the broken ones"
  }
  repair_timing -hold -hold_margin $guard_ps -skip_last_gasp
  puts [slack_figures "after hold repair"]
  return [llength $broken]
}

# Legalize the added, resized and moved cells with every other cell locked, then route their nets
# again, incrementally, and put the fill back
proc place_and_route {before tree_nets output_dir} {
  set touched [touched_instances $before]
  puts "[llength $touched] instances added, resized or moved"
  if {![llength $touched]} {
    return 0
  }
  # Fill within 5 um along the rows of each changed cell, and in the rows beside it, is taken out
  # so that the cell can be legalized there; the rest of the fill keeps its place and name
  set reach [expr {5 * $::dbu}]
  set bin_size [expr {10 * $::dbu}]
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
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] < 0} continue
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

  set touched_names [dict create]
  foreach inst $touched {
    dict set touched_names [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement 5
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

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
  global_route -end_incremental -congestion_report_file $output_dir/congestion.rpt
  detailed_route -output_drc $output_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $::fill_cells
  global_connect
  return [dict size $nets]
}

# Counts and limits of the round, against the database that it started from. The limits of all
# rounds of B and C together, against the frozen base, are held after the round by the ECO limit
# check on its DEF. Returns the faults.
proc round_limits {before tree_cells output_dir} {
  lassign [write_counts $before $output_dir/counts.txt] resized swap_count added removed moved largest
  set share [slvt_share]
  puts [format "resized %d, SLVT swaps %d, added %d, removed %d, moved %d, largest move %.3f um, SLVT %.2f%%" \
    $resized $swap_count $added $removed $moved $largest $share]
  set faults {}
  if {$largest > 5.0} { lappend faults [format "a cell moved %.3f um" $largest] }
  if {$share > 35.0} { lappend faults [format "SLVT at %.2f%% of cells" $share] }
  set logic 0
  dict for {name entry} $before {
    if {![is_physical [lindex $entry 0]]} { incr logic }
  }
  set touched_share [expr {100.0 * ($resized + $swap_count + $added + $removed) / $logic}]
  if {$touched_share > 5.0} { lappend faults [format "%.2f%% of instances touched" $touched_share] }
  foreach name $tree_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      lappend faults "clock tree cell $name changed"
    }
  }
  foreach corner $::corners {
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    if {$hold < 0} { lappend faults [format "hold misses by %.1f ps at the %s corner" [expr {-1e12 * $hold}] $corner] }
  }
  set late [late_endpoints 0]
  if {[llength $late]} { lappend faults "[llength $late] endpoints miss setup" }
  return $faults
}
