# Spare gate clusters, placed over the free rows after the final global placement

set ::block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]

# One cluster: kind, master, count and the tie its inputs take. NAND inputs sit on the tie-high
# net and the others on the tie-low net, so that a partly used gate keeps its function with the
# pins left on the ties.
set spare_kit {
  inv   INVx1_ASAP7_75t_L     2 low
  buf   BUFx2_ASAP7_75t_L     1 low
  nand2 NAND2xp5_ASAP7_75t_L  2 high
  nor2  NOR2xp33_ASAP7_75t_L  2 low
  nand4 NAND4xp75_ASAP7_75t_L 1 high
  nor4  NOR4xp75_ASAP7_75t_L  1 low
  aoi22 AOI22xp5_ASAP7_75t_L  1 low
  xor2  XOR2xp5_ASAP7_75t_L   1 low
  ao22  AO22x1_ASAP7_75t_L    1 low
}
set tie_masters {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}

# Grid: every point of a 20 um lattice, a 10 um lattice beside control registers, and a 5 um
# lattice beside the flit-side counters
set coarse_pitch 20.0
set control_pitch 10.0
set counter_pitch 5.0
set control_pattern {^(u_registers\.|u_sequencer\.|u_crc\.u_reload\.|flit_out_(valid|first|last|corrected|uncorrectable|crc_error)|out_|delay_(valid|first|last|corrected|uncorrectable)|enable_q|rst_|flits_inside)}
set counter_pattern {^u_registers\.u_flit_registers\.(flits|corrected|uncorrectable|crc_errors|unchecked)\[}
set control_reach 10.0
set control_min 80
set counter_reach 5.0
set counter_min 2

# Register positions
set control_points {}
set counter_points {}
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} { continue }
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  if {[regexp $control_pattern $name]} { lappend control_points $point }
  if {[regexp $counter_pattern $name]} { lappend counter_points $point }
}

proc points_near {points x y reach} {
  set count 0
  foreach point $points {
    if {abs([lindex $point 0] - $x) <= $reach && abs([lindex $point 1] - $y) <= $reach} { incr count }
  }
  return $count
}

# Cluster footprint: two rows of half the kit each
set kit_width 0
foreach {kind master count tie} $spare_kit {
  set kit_width [expr {$kit_width + $count * [[$db findMaster $master] getWidth]}]
}
foreach {tie master} $tie_masters {
  set kit_width [expr {$kit_width + [[$db findMaster $master] getWidth]}]
}
set ::half_width [expr {$kit_width / 2 + 2 * [[$db findMaster INVx1_ASAP7_75t_L] getWidth]}]
set ::row_height [[$db findMaster INVx1_ASAP7_75t_L] getHeight]

# Keep-outs: placement blockages (the macro halos) and the port-register regions
set ::keepouts {}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$::block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A point is free when two stacked rows hold the whole footprint clear of every keep-out
proc row_at {x0 x1 y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && $x1 <= [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

proc free_point {x y} {
  set x0 [expr {round($x * $::dbu) - $::half_width / 2}]
  set x1 [expr {$x0 + $::half_width}]
  set y0 [expr {round($y * $::dbu)}]
  set lower [row_at $x0 $x1 $y0]
  if {$lower eq ""} { return "" }
  set base [[$lower getBBox] yMin]
  set upper [row_at $x0 $x1 [expr {$base + $::row_height}]]
  if {$upper eq ""} { return "" }
  set y1 [expr {$base + 2 * $::row_height}]
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $base < $ky1 && $ky0 < $y1} { return "" }
  }
  return [list $lower $upper $x0]
}

# Cluster points on the finest lattice
set core_x0 [expr {[$core xMin] / double($::dbu)}]
set core_y0 [expr {[$core yMin] / double($::dbu)}]
set core_x1 [expr {[$core xMax] / double($::dbu)}]
set core_y1 [expr {[$core yMax] / double($::dbu)}]
set coarse_step [expr {round($coarse_pitch / $counter_pitch)}]
set control_step [expr {round($control_pitch / $counter_pitch)}]
set clusters {}
for {set i 0} {$core_x0 + ($i + 1) * $counter_pitch <= $core_x1} {incr i} {
  for {set j 0} {$core_y0 + ($j + 1) * $counter_pitch <= $core_y1} {incr j} {
    set x [expr {$core_x0 + ($i + 0.5) * $counter_pitch}]
    set y [expr {$core_y0 + ($j + 0.5) * $counter_pitch}]
    set reason ""
    if {$i % $coarse_step == 1 && $j % $coarse_step == 1} {
      set reason coarse
    } elseif {$i % $control_step == 1 && $j % $control_step == 1
              && [points_near $control_points $x $y $control_reach] >= $control_min} {
      set reason control
    } elseif {[points_near $counter_points $x $y $counter_reach] >= $counter_min} {
      set reason counter
    }
    if {$reason eq ""} { continue }
    set place [free_point $x $y]
    if {$place eq ""} { continue }
    lappend clusters [list $x $y $reason {*}$place]
  }
}

# Cells of each cluster, inputs on the cluster's tie nets, outputs open
set created 0
set index 0
set tally [dict create]
foreach cluster $clusters {
  lassign $cluster x y reason lower upper x0
  incr index
  dict incr tally $reason
  set rows [list $lower $upper]
  set cursor [list $x0 $x0]
  set ties [dict create]
  set cells {}
  foreach {tie master} $tie_masters {
    lappend cells [list tie_$tie $master $tie]
  }
  foreach {kind master count tie} $spare_kit {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list [expr {$count > 1 ? "${kind}_$n" : $kind}] $master $tie]
    }
  }
  foreach cell $cells {
    lassign $cell suffix master_name tie
    set master [$db findMaster $master_name]
    set row_index [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
    set row [lindex $rows $row_index]
    set cell_x [lindex $cursor $row_index]
    set inst [odb::dbInst_create $::block $master spare_${index}_$suffix]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    lset cursor $row_index [expr {$cell_x + [$master getWidth]}]
    if {[string match tie_* $suffix]} {
      set net [odb::dbNet_create $::block spare_${index}_$tie]
      $net setSigType SIGNAL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      dict set ties $tie $net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
      }
    }
    $inst setDoNotTouch 1
    incr created
  }
  dict for {tie net} $ties {
    $net setDoNotTouch 1
  }
}
global_connect

puts "spares: [llength $clusters] clusters ([join [lmap {key value} $tally {list $key $value}] {, }]), $created cells"
