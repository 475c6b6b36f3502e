# Steps shared by the stepping-B timing rounds

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast}
set fill_cells $::env(FILL_CELLS)

proc is_physical {master_name} {
  return [expr {[lsearch -exact $::fill_cells $master_name] >= 0 || [string match TAPCELL* $master_name]}]
}

# Threshold flavour and the name without it, from an ASAP7 cell name
proc flavour {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return [list $master_name ""]
}

# Every instance as it stands: master and lower-left corner
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $state
}

# Clock tree
# From each clock port forward over the nets, through every instance whose output carries a
# clock (buffers, inverters, clock gates, macro taps). Flops and macros end the walk.
proc clock_tree {ports} {
  set nets {}
  set cells {}
  set queue {}
  foreach port $ports {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
        if {$pin eq "" || [llength [get_property $pin clocks]] == 0} continue
        dict set cells [$inst getName] 1
        lappend queue [$output getNet]
      }
    }
  }
  return [list [dict keys $cells] [dict keys $nets]]
}

# The database keeps escapes in names (flits\[1\]) that the timer's names lack. The top, where a
# path ends on a port, has no database instance and gives an empty name.
proc database_name {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL"} {
    return ""
  }
  $db_inst getName
}

# Delays after replace_cell came out stale at the fast corner (hold 3 ps too good), so the
# parasitics are extracted again, which has every delay computed afresh.
proc retime {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# Setup endpoints under a slack, in ps
proc late_endpoints {slack} {
  find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack -sort_by_slack
}

proc slack_figures {label} {
  set line [format "%-22s" $label]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      append line [format " %9.1f %9.1f" [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  return $line
}

proc slack_header {} {
  format "%-22s %9s %9s %9s %9s %9s %9s %9s %9s" "" "slow WNS" "TNS" "hold WNS" "TNS" \
    "fast WNS" "TNS" "hold WNS" "TNS"
}

# Threshold swaps on the late paths
# Each path below the guard band gets its slowest cells swapped to SLVT until the expected gain
# covers its shortfall with a fifth to spare. We expect about 15% of a stage's delay from LVT and
# 30% from RVT. Retiming after each pass keeps the swaps to the paths that still need them.
proc swap_to_slvt {guard passes protected} {
  set swapped {}
  set gain [dict create L 0.15 R 0.30]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [late_endpoints $guard]
    if {![llength $paths]} break
    set count 0
    foreach path $paths {
      set shortfall [expr {1.2 * ($guard - [get_property $path slack])}]
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [get_property $pin instance]
          set name [database_name $inst]
          lassign [flavour [get_property $inst ref_name]] base vt
          if {$name ne "" && [dict exists $gain $vt] && ![dict exists $protected $name]
              && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
            lappend stages [list $inst $name $base [expr {($arrival - $previous) * [dict get $gain $vt]}]]
          }
        }
        set previous $arrival
      }
      set expected 0.0
      foreach stage [lsort -real -decreasing -index 3 $stages] {
        if {$expected >= $shortfall} break
        lassign $stage inst name base delta
        if {[dict exists $swapped $name]} continue
        replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
        dict set swapped $name 1
        set expected [expr {$expected + $delta}]
        incr count
      }
    }
    puts "threshold pass $pass: [llength $paths] endpoints under $guard ps, $count cells swapped"
    retime
    if {$count == 0} break
  }
  return [dict keys $swapped]
}

# Instances whose nets must be routed again: added, resized or moved
proc touched_instances {before} {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[is_physical [$master getName]]} continue
    if {![dict exists $before $name]} {
      lappend touched $inst
      continue
    }
    lassign [dict get $before $name] old_master x y
    lassign [$inst getLocation] new_x new_y
    set old_width [[[ord::get_db] findMaster $old_master] getWidth]
    if {$old_width != [$master getWidth] || $x != $new_x || $y != $new_y} {
      lappend touched $inst
    }
  }
  return $touched
}

# Count file of the round, from the database against the one that it started from
proc write_counts {before file} {
  set resized 0
  set swapped 0
  set added 0
  set moved 0
  set largest 0.0
  set present [dict create]
  set changes {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_physical $master]} continue
    dict set present $name 1
    lassign [$inst getLocation] new_x new_y
    if {![dict exists $before $name]} {
      incr added
      lappend changes "added $name $master"
      continue
    }
    lassign [dict get $before $name] old_master x y
    if {$old_master ne $master} {
      lassign [flavour $old_master] old_base old_vt
      lassign [flavour $master] new_base new_vt
      if {$old_base eq $new_base} {
        incr swapped
        lappend changes "swapped $name $old_master $master"
      } else {
        incr resized
        lappend changes "resized $name $old_master $master"
      }
    }
    if {$x != $new_x || $y != $new_y} {
      incr moved
      set distance [expr {hypot($new_x - $x, $new_y - $y) / double($::dbu)}]
      set largest [expr {max($largest, $distance)}]
      lappend changes [format "moved %s %.3f um" $name $distance]
    }
  }
  set removed 0
  set logic 0
  dict for {name entry} $before {
    if {[is_physical [lindex $entry 0]]} continue
    incr logic
    if {![dict exists $present $name]} {
      incr removed
      lappend changes "removed $name [lindex $entry 0]"
    }
  }
  set out [open $file w]
  puts $out "instances_before $logic"
  puts $out "resized $resized"
  puts $out "vt_swapped $swapped"
  puts $out "added $added"
  puts $out "removed $removed"
  puts $out "moved $moved"
  puts $out [format "largest_move_um %.3f" $largest]
  puts $out [format "touched %d" [expr {$resized + $swapped + $added + $removed}]]
  foreach line $changes {
    puts $out "  $line"
  }
  close $out
  return [list $resized $swapped $added $removed $moved $largest]
}

# SLVT share of the logic cells, fill, tap and decap cells left out
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_physical $master] || [[$inst getMaster] isBlock]} continue
    incr total
    if {[lindex [flavour $master] 1] eq "SL"} { incr slvt }
  }
  expr {100.0 * $slvt / max($total, 1)}
}
