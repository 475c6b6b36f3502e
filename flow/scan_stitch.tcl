# fec_rx scan chains, stitched by location on the final global placement

set block [ord::get_db_block]

# Chains of each clock, in the order of the scan ports
set chain_plan {clk_flit 15 clk_fab 1}

# Driver of a net, or the port that feeds it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_of_net {net} {
  set seen 0
  while {$net ne "NULL" && $net ne "" && [incr seen] < 64} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Register that drives a net, through buffers and inverters
proc register_behind {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {![is_buffer $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set domain [dict create]
set flops_of [dict create]
set orphans {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set clock [clock_of_net [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $clock]} {
    lappend orphans [$inst getName]
    continue
  }
  dict set domain $inst $clock
  dict lappend flops_of $clock $inst
}
if {[llength $orphans] > 0} {
  utl::error FLW 831 "[llength $orphans] scan flops on no planned clock, such as [lindex $orphans 0]"
}

# Registers that take D straight from a register of the other clock: the synchronizers' first
# stages, and the registers that sample the handshake payload, which stay off the chain ends too
set first_stages [dict create]
dict for {inst clock} $domain {
  set source [register_behind [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
    dict set first_stages $inst 1
  }
}
puts "Scan: [dict size $domain] flops, [dict size $first_stages] fed from the other clock"

# Order by location
# Each clock's flops are cut into equal vertical strips, one a chain. A chain runs south through
# the western half of its strip and back north through the eastern half, so both of its ends are
# near the north edge, where the scan ports stand over the strips.
proc strip_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [centre_of $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $keyed $half end]]
  return [lmap item [concat $down $up] { lindex $item 0 }]
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { utl::error FLW 833 "No placed port $name" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index of the flop in a chain nearest to a port, among those not in skip
proc nearest_to {chain port skip} {
  lassign [pin_centre $port] px py
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set inst [lindex $chain $i]
    if {[dict exists $skip $inst]} { continue }
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# Gating-group order (FEC_SCAN_ORDER = gating)
# A link between flops behind different clock gates diverges high in the clock tree, so the
# timer's derate leaves it short of hold and repair pads it; in the base, 84% of such links got a
# hold buffer and links inside one gate's group almost none. Along the strip order, each window of
# flops is therefore chained group by group, the group nearest the last flop first, and each group
# nearest-neighbour. The chain ends stay where the port placement put them.
proc clock_group {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc distance_between {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc gating_order {chain window} {
  set previous [lindex $chain 0]
  set order [list $previous]
  set middle [lrange $chain 1 end-1]
  for {set start 0} {$start < [llength $middle]} {incr start $window} {
    set groups [dict create]
    foreach inst [lrange $middle $start [expr {$start + $window - 1}]] {
      dict lappend groups [clock_group $inst] $inst
    }
    while {[dict size $groups] > 0} {
      set best ""
      set best_key {}
      dict for {group members} $groups {
        set nearest -1
        foreach inst $members {
          set distance [distance_between $previous $inst]
          if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
        }
        set key [list [expr {$group eq [clock_group $previous] ? 0 : 1}] $nearest]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best $group
          set best_key $key
        }
      }
      set rest [dict get $groups $best]
      dict unset groups $best
      while {[llength $rest] > 0} {
        set pick 0
        set nearest -1
        for {set i 0} {$i < [llength $rest]} {incr i} {
          set distance [distance_between $previous [lindex $rest $i]]
          if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set pick $i
          }
        }
        set previous [lindex $rest $pick]
        lappend order $previous
        set rest [lreplace $rest $pick $pick]
      }
    }
  }
  lappend order [lindex $chain end]
  return $order
}

set scan_order [expr {[info exists ::env(FEC_SCAN_ORDER)] ? $::env(FEC_SCAN_ORDER) : "strip"}]
set scan_window [expr {[info exists ::env(FEC_SCAN_WINDOW)] ? $::env(FEC_SCAN_WINDOW) : 200}]
if {$scan_order ni {strip gating}} { utl::error FLW 835 "Unknown scan order $scan_order" }

set chains {}
set index 0
dict for {clock count} $chain_plan {
  set keyed {}
  foreach inst [dict get $flops_of $clock] {
    lappend keyed [list $inst [lindex [centre_of $inst] 0]]
  }
  set sorted [lmap item [lsort -integer -index 1 $keyed] { lindex $item 0 }]
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [strip_order [lrange $sorted $first $last]]

    # The flop nearest scan_in starts the chain and the one nearest scan_out ends it. A chain must
    # not end on a synchronizer's first stage, so the end is chosen among the others.
    set i [nearest_to $chain "scan_in\[$index\]" {}]
    set chain [concat [list [lindex $chain $i]] [lreplace $chain $i $i]]
    set skip [dict merge $first_stages [dict create [lindex $chain 0] 1]]
    set i [nearest_to $chain "scan_out\[$index\]" $skip]
    if {$i < 0} { utl::error FLW 834 "Chain $index has no flop that may end it" }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    if {$scan_order eq "gating"} {
      set chain [gating_order $chain $scan_window]
    }
    lappend chains [list $clock $chain]
    incr index
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 832 "No port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_buffer {name master net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $net_out setDoNotTouch 1
  return $inst
}

proc remove_dead {inst} {
  # Drivers left with no load, such as the buffer and tie behind a scan output that was tied low
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 1 && $driver ne "" && [$driver getTypeName] eq "dbITerm"} {
      remove_dead [$driver getInst]
    }
  }
}

# Stitch
# SDFH has only QN, so each stage inverts: a flop at position i holds scan_in inverted i times,
# and scan_out is the chain's input inverted once per flop. The chain file records the order.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain clock length scan_in scan_out, then the flops from scan_in on"
set scan_enable [port_net scan_en]
set leaves {}
set leaf_size 24
for {set k 0} {$k < [llength $chains]} {incr k} {
  lassign [lindex $chains $k] clock chain
  puts $record "chain $k $clock [llength $chain] scan_in\[$k\] scan_out\[$k\]"

  set previous [port_net "scan_in\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $record "  [$inst getName]"
  }

  # Scan output through a buffer of its own, in place of the RTL's constant
  set out_net [port_net "scan_out\[$k\]"]
  set driver [net_driver $out_net]
  if {$driver ne "" && [$driver getTypeName] eq "dbITerm"} {
    set old [$driver getInst]
    $driver disconnect
    remove_dead $old
  }
  lassign [centre_of [lindex $chain end]] x y
  new_buffer "scan_out_buffer_$k" BUFx2_ASAP7_75t_L $previous $out_net $x $y

  # scan_en leaves, a buffer for each run of flops along the chain
  for {set first 0} {$first < [llength $chain]} {incr first $leaf_size} {
    set run [lrange $chain $first [expr {$first + $leaf_size - 1}]]
    set n [llength $leaves]
    set net [odb::dbNet_create $block "scan_en_leaf_$n"]
    set sum_x 0
    set sum_y 0
    foreach inst $run {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $net
      lassign [centre_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend leaves [list $net [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]]
  }
}
close $record

# scan_en tree: port, one root buffer, branches of 16 leaves, leaves of 24 flops
set root_net [odb::dbNet_create $block scan_en_root]
set branch_size 16
set branches {}
for {set first 0} {$first < [llength $leaves]} {incr first $branch_size} {
  set group [lrange $leaves $first [expr {$first + $branch_size - 1}]]
  set n [llength $branches]
  set branch_net [odb::dbNet_create $block "scan_en_branch_$n"]
  set sum_x 0
  set sum_y 0
  foreach leaf $group {
    lassign $leaf net x y
    set index [string range [$net getName] [string length scan_en_leaf_] end]
    new_buffer "scan_en_leaf_buffer_$index" BUFx4f_ASAP7_75t_L $branch_net $net $x $y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  new_buffer "scan_en_branch_buffer_$n" BUFx8_ASAP7_75t_L $root_net $branch_net $x $y
  lappend branches [list $x $y]
}
set core [$block getCoreArea]
new_buffer scan_en_root_buffer BUFx12f_ASAP7_75t_L $scan_enable $root_net \
  [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]

puts "Scan: [llength $chains] chains, [llength $leaves] scan_en leaves in [llength $branches] branches"
foreach item $chains {
  lassign $item clock chain
  puts "  $clock [llength $chain]"
}
