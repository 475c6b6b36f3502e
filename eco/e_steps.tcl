# Steps of the stepping-E power-recovery rounds, beside those of common.tcl and c_steps.tcl

# Cells between the CRC state registers and back: the loop that sets the clock
proc crc_loop_cells {} {
  set downstream [dict create]
  foreach cell [get_fanout -from [get_pins u_crc.state_q*/QN] -only_cells] {
    if {$cell ne ""} { dict set downstream [get_full_name $cell] 1 }
  }
  set loop [dict create]
  foreach cell [get_fanin -to [get_pins u_crc.state_q*/D] -only_cells] {
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[dict exists $downstream $name]} { dict set loop $name 1 }
  }
  return $loop
}

# Latest arrival at a pin, or empty where the timer has none (an unclocked or constant pin)
proc latest_arrival {pin} {
  set latest ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# Timing table of every instance for the plan: its kind, the worst setup and hold slack at its
# outputs, the delay from its latest input to its latest output, for each input pin the net's
# driver, capacitance and the pin's slew, and for each output pin the capacitance it drives
proc write_timing_table {file} {
  lassign [clock_tree {clk_flit clk_fab}] tree_cells tree_nets
  set tree [dict create]
  foreach name $tree_cells { dict set tree $name 1 }
  set loop [crc_loop_cells]
  puts "timing table: [dict size $tree] clock-tree cells, [dict size $loop] CRC loop cells"

  set out [open $file w]
  puts $out "instance\tcell\tkind\tsetup_ps\thold_ps\tstage_ps\tinputs\toutputs"
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[is_physical [$master getName]]} continue
    set name [$inst getName]
    set timer_name [string map {\\ {}} $name]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[dict exists $tree $name]} {
      set kind tree
    } elseif {[$master isSequential]} {
      set kind register
    } elseif {[dict exists $loop $timer_name]} {
      set kind loop
    } else {
      set kind logic
    }

    set setup 1e6
    set hold 1e6
    set latest_in ""
    set latest_out ""
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
      set arrival [latest_arrival $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "output"} {
        if {$net ne "" && $net ne "NULL"} {
          lappend outputs [format "%s:%.4f" [get_property $pin lib_pin_name] [get_property $net capacitance]]
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $setup} { set setup $slack }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} { set hold $slack }
        if {$arrival ne "" && ($latest_out eq "" || $arrival > $latest_out)} { set latest_out $arrival }
        continue
      }
      if {$arrival ne "" && ($latest_in eq "" || $arrival > $latest_in)} { set latest_in $arrival }
      if {$net eq "" || $net eq "NULL"} continue
      set driver ""
      foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_full_name [get_cells -of_objects $source]]
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || abs($slew) > 1e20} { set slew 0 }
      lappend inputs [format "%s:%s:%.4f:%.2f" [get_property $pin lib_pin_name] $driver \
        [get_property $net capacitance] $slew]
    }
    set stage 0.0
    if {$latest_in ne "" && $latest_out ne ""} { set stage [expr {$latest_out - $latest_in}] }
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s" $timer_name [$master getName] $kind \
      $setup $hold $stage [join $inputs ";"] [join $outputs ";"]]
  }
  close $out
}

# The plan's changes, in rank order: instance, target cell, kind of change
proc read_plan {file} {
  set changes {}
  set handle [open $file]
  gets $handle header
  if {[lrange [split $header \t] 1 8] ne {instance cell target change saved_w saved_leakage_w setup_ps delta_ps}} {
    error "plan $file has no columns instance, cell, target, change, saved_w, saved_leakage_w, setup_ps, delta_ps"
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] rank name cell target change saved leakage setup delta group flavour fallback fallback_delta
    lappend changes [list $name $cell $target $change $delta $fallback $fallback_delta]
  }
  close $handle
  return $changes
}

proc database_inst {timer_name} {
  set inst [$::block findInst $timer_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $timer_name]]
  }
  return $inst
}

# Every change of the plan in rank order, skipping a cell that the protection holds or that has
# changed since the plan was written. Returns a dict of instance name to its old master, the delay
# that the plan expected of the change, its kind, and the cell to step back to before the old one.
proc apply_plan {changes protected} {
  set done [dict create]
  set skipped 0
  foreach change $changes {
    lassign $change name cell target kind delta fallback fallback_delta
    set inst [database_inst $name]
    if {$inst eq "NULL" || [dict exists $protected [$inst getName]] || [$inst isDoNotTouch]
        || [[$inst getMaster] getName] ne $cell} {
      incr skipped
      continue
    }
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$target] 0]
    dict set done $name [list $cell $delta $kind $fallback $fallback_delta]
  }
  puts "plan applied: [dict size $done] changes, $skipped skipped"
  return $done
}

# Changed cells that a failing path runs through or loads, with the delay that the plan expected
# of each: the first for setup, both for hold, since a downsized load speeds up the net's driver.
# Only the kinds of change given count.
proc changed_on_path {path changed with_loads kinds} {
  set found [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $changed $inst] && [lindex [dict get $changed $inst] 2] in $kinds} {
      dict set found $inst [lindex [dict get $changed $inst] 1]
    }
    if {!$with_loads || [get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name [get_cells -of_objects $load]]
      if {[dict exists $changed $name] && [lindex [dict get $changed $name] 2] in $kinds} {
        dict set found $name [lindex [dict get $changed $name] 1]
      }
    }
  }
  return $found
}

# Pins that fail their slew, capacitance or fanout limit, from the timer's report
proc limit_failures {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set pins {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[catch {lindex $line 0} name] || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} { lappend pins $pin }
  }
  close $handle
  return $pins
}

# Changed cells that drive or are a pin failing its slew, capacitance or fanout limit
proc changed_on_limits {changed file kinds} {
  set found {}
  set failing [limit_failures $file]
  foreach pin $failing {
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $changed $inst] && [lindex [dict get $changed $inst] 2] in $kinds} { lappend found $inst }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_full_name [get_cells -of_objects $source]]
      if {[dict exists $changed $driver] && [lindex [dict get $changed $driver] 2] in $kinds} { lappend found $driver }
    }
  }
  list [llength $failing] [lsort -unique $found]
}

# Puts changed cells back until no setup endpoint is under the guard band, no hold endpoint is
# under its band that was not before, and no slew, capacitance or fanout limit fails. A swap two
# thresholds up steps back to the one between before it goes back whole. On a late
# path the changes with the largest expected delay go back first, until they cover its shortfall
# with a fifth to spare; on a hold path or a failing limit every change on it goes back. After
# routing only swaps go back, since they keep the wires: a failure that no swap can mend stops
# the round.
proc revert_failures {changed setup_guard hold_guard hold_before output_dir kinds {strict 1}} {
  for {set pass 1} {$pass <= 8} {incr pass} {
    retime
    set undo {}
    set late 0
    foreach path [late_endpoints $setup_guard] {
      incr late
      set shortfall [expr {1.2 * ($setup_guard - [get_property $path slack])}]
      set covered 0.0
      foreach {name delta} [join [lsort -real -decreasing -index 1 [dict_pairs [changed_on_path $path $changed 0 $kinds]]]] {
        if {$covered >= $shortfall} break
        lappend undo $name
        set covered [expr {$covered + $delta}]
      }
    }
    set early 0
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $hold_guard] {
        if {[lsearch -exact [dict get $hold_before $corner] [get_full_name [get_property $path endpoint]]] >= 0} continue
        incr early
        lappend undo {*}[dict keys [changed_on_path $path $changed 1 $kinds]]
      }
    }
    lassign [changed_on_limits $changed $output_dir/limits_[join $kinds _]_$pass.rpt $kinds] failing limits
    lappend undo {*}$limits
    set undo [lsort -unique $undo]
    puts "revert pass $pass ([join $kinds {, }]): [llength $undo] changes to undo ($late late endpoints, $early new hold endpoints, $failing pins over a limit)"
    if {![llength $undo]} {
      if {$strict && ($late || $early || $failing)} {
        error "$late late endpoints, $early new hold endpoints and $failing pins over a limit that no [join $kinds { or }] can mend"
      }
      return $changed
    }
    set stepped 0
    foreach name $undo {
      lassign [dict get $changed $name] old delta kind fallback fallback_delta
      if {$fallback ne ""} {
        replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$fallback] 0]
        dict set changed $name [list $old $fallback_delta $kind "" ""]
        incr stepped
        continue
      }
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$old] 0]
      dict unset changed $name
    }
    puts "  $stepped of them stepped back to the threshold between"
  }
  error "changes still break timing after 8 passes of reverts"
}

proc dict_pairs {values} {
  set pairs {}
  dict for {key value} $values { lappend pairs [list $key $value] }
  return $pairs
}
