# Steps of the stepping-D rounds, the first-error log brought into stepping C's routed database.
# The plan (written by scripts/functional_eco.py at the start of the round) names the added
# registers, the cone cells to build and the endpoints to reconnect; everything else is found here
# by query. Stepping B and C keep their own placement step, which refuses any change on a clock
# net, so these steps are D's alone.

# Database names keep the bus brackets escaped
proc database_escape {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
  set inst [$::block findInst [database_escape $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  return $loads
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net of a plan reference. An input port is taken behind its input buffer, so that the port's
# own wire keeps one load.
proc plan_net {reference} {
  switch [lindex $reference 0] {
    new {
      set net [$::block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $reference 1]]
      }
      return $net
    }
    pin {
      set inst [find_instance [lindex $reference 1]]
      set iterm [$inst findITerm [lindex $reference 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on [lindex $reference 1]/[lindex $reference 2]"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port [lindex $reference 1]"
      }
      set net [$bterm getNet]
      set sinks [$net getITerms]
      if {[llength $sinks] == 1} {
        set buffer [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    open {
      return ""
    }
  }
  error "plan reference $reference not understood"
}

# Leaf nets of a clock port that reach flops through buffers alone, with their sinks
proc ungated_leaves {port} {
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set root $net
    set steps 0
    while {[incr steps] < 64} {
      set driver [net_driver $root]
      if {$driver eq ""} { set root ""; break }
      if {[$driver getTypeName] eq "dbBTerm"} { set root [$driver getName]; break }
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV|HB)} $master]} { set root ""; break }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    if {$root eq $port} {
      dict lappend leaves [$net getName] $inst
    }
  }
  return $leaves
}

# Earlier rounds leave registers and clock nets dont_touch in the database. An edit of this
# round clears the flag for its own connection and the flag is set again at the end.
set ::touch_cleared {}

proc allow_edit {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::touch_cleared [list [$object getTypeName] [$object getName]]
  }
}

proc restore_dont_touch {} {
  foreach entry $::touch_cleared {
    lassign $entry kind name
    set object [expr {$kind eq "dbInst" ? [$::block findInst $name] : [$::block findNet $name]}]
    if {$object ne "NULL"} { $object setDoNotTouch 1 }
  }
  set ::touch_cleared {}
}

proc connect_pin {iterm net} {
  allow_edit [$iterm getInst]
  allow_edit $net
  $iterm connect $net
}

proc disconnect_pin {iterm} {
  allow_edit [$iterm getInst]
  if {[$iterm getNet] ne "NULL"} { allow_edit [$iterm getNet] }
  $iterm disconnect
}

# Build the plan: added registers as scan flops, cone cells, and the endpoints moved onto the
# new cones. Returns the new instances and the nets that the endpoints left.
proc apply_plan {plan_registers plan_cells plan_endpoints} {
  set created {}
  set clocks [dict create]
  foreach entry $plan_registers {
    lassign $entry name master pins
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
      error "added register $name is a $master, which has no scan twin here"
    }
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $::block $scan_master [database_escape $name]]
    foreach {pin reference} $pins {
      if {[lindex $reference 0] eq "clock"} {
        dict set clocks [$inst getName] [lindex $reference 1]
        continue
      }
      set net [plan_net $reference]
      if {$net ne ""} { connect_pin [$inst findITerm $pin] $net }
    }
    lappend created $inst
  }
  foreach entry $plan_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "cannot create $name of $master"
    }
    foreach {pin reference} $pins {
      set net [plan_net $reference]
      if {$net ne ""} { connect_pin [$inst findITerm $pin] $net }
    }
    lappend created $inst
  }
  set left {}
  foreach entry $plan_endpoints {
    if {[lindex $entry 0] ne "pin"} {
      error "plan endpoint $entry is not a cell pin; ports are not handled"
    }
    lassign $entry kind name pin reference
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    disconnect_pin $iterm
    connect_pin $iterm [plan_net $reference]
    if {$old ne "NULL"} { lappend left $old }
  }
  return [list $created $clocks $left]
}

# Cells that drive nothing once the endpoints have left their nets, from those nets backwards.
# Registers, macros, clock-tree cells and physical cells are never taken.
proc remove_dead_logic {nets protected} {
  set removed {}
  set queue {}
  foreach net $nets {
    lappend queue [$net getName]
  }
  while {[llength $queue]} {
    set net [$::block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} continue
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $protected [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} { set used 1 }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend removed "[$inst getName] [$master getName]"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    lappend queue {*}$inputs
  }
  return $removed
}

# Targets of the new cells: each goes to the mean of its nets' centres, where a net's centre is
# the mean of its other pins, new cells at their current targets. Ports count at their pins.
proc place_targets {created} {
  set new [dict create]
  foreach inst $created {
    dict set new [$inst getName] 1
  }
  set fixed_centre [dict create]
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $fixed_centre [$net getName]]} continue
      set points {}
      foreach other [$net getITerms] {
        if {![dict exists $new [[$other getInst] getName]]} { lappend points [centre_of [$other getInst]] }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      dict set fixed_centre [$net getName] $points
    }
  }
  set core [$::block getCoreArea]
  set target [dict create]
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $fixed_centre [$net getName]]} continue
      foreach point [dict get $fixed_centre [$net getName]] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs]} {
      dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
      dict set target [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $created {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set points [expr {[dict exists $fixed_centre [$net getName]] ? [dict get $fixed_centre [$net getName]] : {}}]
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name ne [$inst getName] && [dict exists $new $other_name]} { lappend points [dict get $target $other_name] }
        }
        if {![llength $points]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend xs [expr {$sum_x / [llength $points]}]
        lappend ys [expr {$sum_y / [llength $points]}]
      }
      if {[llength $xs]} {
        dict set target [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
  return $target
}

# Each added flop joins the nearest ungated leaf of its clock that has room: at most two added
# flops a leaf, and no leaf beyond the largest that the tree builder made. A leaf that takes more
# arrives later, and its launching flops lose the difference (seen on the FLITS and CRC_ERRORS
# counters, whose carry paths have the least setup slack in the register block).
proc connect_clocks {clocks target} {
  set added_per_leaf [dict create]
  set leaves_of [dict create]
  set joined {}
  dict for {name port} $clocks {
    if {![dict exists $leaves_of $port]} {
      dict set leaves_of $port [ungated_leaves $port]
    }
    set leaves [dict get $leaves_of $port]
    set limit 0
    dict for {leaf sinks} $leaves {
      set limit [expr {max($limit, [llength $sinks])}]
    }
    lassign [dict get $target $name] x y
    set best ""
    set best_distance 0
    dict for {leaf sinks} $leaves {
      if {[llength $sinks] >= $limit} continue
      if {[dict exists $added_per_leaf $leaf] && [dict get $added_per_leaf $leaf] >= 2} continue
      foreach sink $sinks {
        lassign [centre_of $sink] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no leaf of $port with room for $name"
    }
    set inst [$::block findInst $name]
    connect_pin [$inst findITerm CLK] [$::block findNet $best]
    dict lappend leaves $best $inst
    dict set leaves_of $port $leaves
    dict incr added_per_leaf $best
    lappend joined "$name $best"
  }
  return $joined
}

# Scan enable from the nearest scan flop whose enable net has room, up to the largest leaf of
# the scan-enable tree as it was built
proc connect_scan_enable {created} {
  set flops {}
  set loads [dict create]
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $created $inst] < 0} {
      lappend flops $inst
      dict incr loads [[[$inst findITerm SE] getNet] getName]
    }
  }
  set limit [tcl::mathfunc::max {*}[dict values $loads]]
  foreach inst $created {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre_of $inst] x y
    set best ""
    set best_distance 0
    foreach flop $flops {
      if {[dict get $loads [[[$flop findITerm SE] getNet] getName]] >= $limit} continue
      lassign [centre_of $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no scan-enable leaf with room for [$inst getName]"
    }
    set net [[$best findITerm SE] getNet]
    connect_pin [$inst findITerm SE] $net
    dict incr loads [$net getName]
  }
  return $limit
}

# Chain list: chain headers and flop names, as the scan stitching writes it
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> number clock length scan_in scan_out]} {
      lappend chains [list $number $clock $scan_in $scan_out {}]
    } elseif {[string trim $line] ne ""} {
      set last [lindex $chains end]
      lset last 4 [concat [lindex $last 4] [list [string trim $line]]]
      lset chains end $last
    }
  }
  close $file
  return $chains
}

proc write_chains {chains path} {
  set file [open $path w]
  puts $file "# chain clock length scan_in scan_out, then the flops from scan_in on"
  foreach chain $chains {
    lassign $chain number clock scan_in scan_out flops
    puts $file "chain $number $clock [llength $flops] $scan_in $scan_out"
    foreach flop $flops {
      puts $file "  $flop"
    }
  }
  close $file
}

# The added flops of a clock go into its chains as a few segments, each in the chain link nearest
# to its first flop, on one of the shortest chains. A link is a flop and the next one whose scan
# input hangs on that flop's output directly, so that no hold buffer of the chain is split. A
# segment of at most segment_limit flops keeps the chains within their balance, and only one
# existing flop a segment gets a new scan input.
proc stitch_added {created chains segment_limit} {
  set flops_of [dict create]
  foreach inst $created {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre_of $inst] x y
    dict lappend flops_of [ungated_clock_of $inst] [list $x $y $inst]
  }
  set inserted {}
  dict for {clock entries} $flops_of {
    set ordered {}
    foreach entry [lsort -integer -index 0 $entries] {
      lappend ordered [lindex $entry 2]
    }
    set count [expr {int(ceil([llength $ordered] / double($segment_limit)))}]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set segment [lrange $ordered $first [expr {$first + $size - 1}]]
      lassign [centre_of [lindex $segment 0]] x y
      set shortest ""
      foreach chain $chains {
        if {[lindex $chain 1] ne $clock} continue
        set length [llength [lindex $chain 4]]
        if {$shortest eq "" || $length < $shortest} { set shortest $length }
      }
      set best ""
      set best_distance 0
      foreach chain $chains {
        if {[lindex $chain 1] ne $clock || [llength [lindex $chain 4]] > $shortest} continue
        set flops [lindex $chain 4]
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
          set previous [$::block findInst [lindex $flops $index]]
          set next [$::block findInst [lindex $flops [expr {$index + 1}]]]
          if {[[$next findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} continue
          lassign [centre_of $previous] flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list [lindex $chain 0] $index $previous $next]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        error "no chain link for [[lindex $segment 0] getName]"
      }
      lassign $best number index previous next
      set link [[$previous findITerm QN] getNet]
      disconnect_pin [$next findITerm SI]
      set names {}
      foreach inst $segment {
        connect_pin [$inst findITerm SI] $link
        set link [[$inst findITerm QN] getNet]
        lappend names [$inst getName]
      }
      connect_pin [$next findITerm SI] $link
      for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
        set chain [lindex $chains $chain_index]
        if {[lindex $chain 0] != $number} continue
        lset chain 4 [linsert [lindex $chain 4] [expr {$index + 1}] {*}$names]
        lset chains $chain_index $chain
      }
      lappend inserted [list $number [$previous getName] [$next getName] [llength $segment]]
    }
  }
  return [list $chains $inserted]
}

# Clock port of a flop through buffers
proc ungated_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set steps 0
  while {$net ne "NULL" && [incr steps] < 64} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Fill within reach of each target is taken out so that the new cells can be legalized there,
# the new cells go to their targets, and the detailed placer moves them alone
proc clear_fill {points reach_um} {
  set reach [expr {int($reach_um * $::dbu)}]
  set boxes {}
  foreach point $points {
    lassign $point x y
    lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
  set cleared 0
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}

proc place_added {created target reach_um} {
  set points {}
  foreach inst $created {
    lappend points [dict get $target [$inst getName]]
  }
  puts "[clear_fill $points $reach_um] fill cells taken out around the targets"

  set names [dict create]
  foreach inst $created {
    lassign [dict get $target [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement [expr {2 * $reach_um}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set largest 0.0
  foreach inst $created {
    lassign [dict get $target [$inst getName]] x y
    lassign [centre_of $inst] new_x new_y
    set largest [expr {max($largest, hypot($new_x - $x, $new_y - $y) / double($::dbu))}]
  }
  return $largest
}

# Largest distance of a new cell from the pins of its nets
proc reach_of_added {created} {
  set largest 0.0
  set where ""
  foreach inst $created {
    lassign [centre_of $inst] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match clknet* [$net getName]]
          || [string match scan_en* [$net getName]]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [centre_of [$other getInst]] other_x other_y
        set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($::dbu)}]
        if {$distance > $largest} {
          set largest $distance
          set where "[$inst getName] to [[$other getInst] getName]"
        }
      }
    }
  }
  return [list $largest $where]
}

# Repair of what the change broke, with the tree, registers and macros dont_touch: slew and
# capacitance (design), or the endpoints that the change pushed under the setup guard band
# (setup), judged on the extracted parasitics of the routed change. Setup takes threshold swaps
# first, as the stepping-C rounds do, then sizes, then buffers. New buffers and resized cells are then legalized with every other cell
# locked (5 um at most, the limit for a cell that existed before), and their nets routed again
# by the incremental global route. Returns the number of cells touched.
proc repair_broken {side guard_ps output_dir} {
  lassign [protect_fixed] tree_cells tree_nets protected
  global_route -start_incremental
  set before_repair [snapshot]
  if {$side eq "design"} {
    repair_design
  } elseif {$side eq "setup"} {
    set swapped [swap_to_slvt $guard_ps 4 $protected]
    set swap_count [llength $swapped]
    puts "setup repair: [llength $swapped] cells swapped to SLVT"
    if {[llength [late_endpoints $guard_ps]]} {
      repair_timing -setup -setup_margin $guard_ps -sequence {size} -skip_size_down -skip_last_gasp \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    if {[llength [late_endpoints $guard_ps]]} {
      repair_timing -setup -setup_margin $guard_ps -sequence {buffer} -skip_size_down -skip_last_gasp \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
  } else {
    repair_timing -hold -hold_margin $guard_ps -skip_last_gasp
  }
  set touched [touched_instances $before_repair]
  puts "$side repair: [llength $touched] cells added or resized"
  if {[llength $touched]} {
    set names [dict create]
    set points {}
    foreach inst $touched {
      dict set names [$inst getName] 1
      lappend points [centre_of $inst]
    }
    puts "[clear_fill $points 5] fill cells taken out around them"
    set locked {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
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
    foreach inst $touched {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_connect
  }
  global_route -end_incremental -congestion_report_file $output_dir/congestion_$side.rpt
  # The incremental session takes the wires off every net whose pins changed, swapped cells'
  # nets too, so the caller routes again whenever this is not 0
  return [expr {[llength $touched] + ([info exists swap_count] ? $swap_count : 0)}]
}

# Hold on the pins that the change broke, mended one by one with buffers in front of the pin.
# repair_timing -hold works on every endpoint under its margin in its own estimate, which on
# this database went far beyond the broken pins, so the round buffers only these. Each buffer is
# taken to add about 8 ps at the fast corner; the round routes, extracts and looks again.
proc buffer_hold_pins {broken guard_ps} {
  set added {}
  foreach entry $broken {
    lassign $entry corner name
    set pin [get_pins $name]
    set paths [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
    set slack [get_property [lindex $paths 0] slack]
    set count [expr {max(1, int(ceil(($guard_ps - $slack) / 8.0)))}]
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    lassign [centre_of $inst] x y
    set names [dict create]
    foreach other [$::block getInsts] {
      dict set names [$other getName] 1
    }
    for {set step 0} {$step < $count} {incr step} {
      allow_edit $inst
      allow_edit [[$inst findITerm [get_property [get_pins $name] lib_pin_name]] getNet]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name eco_d_hold -net_name eco_d_hold_net
    }
    foreach other [$::block getInsts] {
      if {![dict exists $names [$other getName]]} { lappend added $other }
    }
    restore_dont_touch
    puts [format "hold: %d buffers in front of %s (%.1f ps at the %s corner)" $count $name $slack $corner]
  }
  return $added
}
