# fec_rx pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc boxes_of {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {$boxes eq {}} { utl::error FLW 822 "No $master in the floorplan" }
  return $boxes
}

# A setting of the level's flow configuration, or the base's value where it has none
proc plan_setting {name base} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $base
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Places a row of pins along an edge at a fixed pitch, the first on the track nearest to start.
# West and east rows run south to north, north rows west to east.
proc place_row {edge layer pitch start names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set pitch_dbu [expr {round($pitch * [$block getDbUnitsPerMicron])}]
  if {$pitch_dbu % $step} { utl::error FLW 823 "Pitch $pitch um is off the $layer tracks" }
  set first [expr {$origin + round(($start * [$block getDbUnitsPerMicron] - $origin) / double($step)) * $step}]
  set depth 42
  switch $edge {
    west  { set fixed [expr {[$die xMin] + $depth}]; set size {0.084 0.024} }
    east  { set fixed [expr {[$die xMax] - $depth}]; set size {0.084 0.024} }
    north { set fixed [expr {[$die yMax] - $depth}]; set size {0.024 0.084} }
  }
  set i 0
  foreach name $names {
    set along [expr {$first + $i * $pitch_dbu}]
    if {$edge eq "north"} {
      set location [list [microns $along] [microns $fixed]]
    } else {
      set location [list [microns $fixed] [microns $along]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set centre [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$centre != $along} {
      utl::error FLW 824 "$name went to [microns $centre] um, not its place at [microns $along] um"
    }
    incr i
  }
  return [list [microns $first] [microns [expr {$first + ($i - 1) * $pitch_dbu}]]]
}

# Centre of a row of count pins at pitch within the span lo to hi
proc centred {lo hi count pitch} {
  set length [expr {($count - 1) * $pitch}]
  if {$length > $hi - $lo} { utl::error FLW 825 "$count pins at $pitch um need $length um, the span has [expr {$hi - $lo}]" }
  return [expr {($lo + $hi - $length) / 2.0}]
}

# Floorplan landmarks
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set syndrome [boxes_of [plan_setting FEC_SYNDROME_MACRO fakeram7_64x256]]
set regfiles [boxes_of [plan_setting FEC_REGFILE_MACRO fakeregfile_64x64]]
set crc [boxes_of [plan_setting FEC_CRC_MACRO fakeram_256x64]]

# West: flit input between the syndrome SRAM pairs, where the input register sits. The bus rises
# from bit 0 at the south, with valid, reset and clock at its north end.
set west_lo [microns [$core yMin]]
set west_hi [microns [$core yMax]]
foreach box $syndrome {
  lassign $box x0 y0 x1 y1
  if {$y1 < $middle_y} { set west_lo [expr {max($west_lo, $y1 + 2.0)}] }
  if {$y0 > $middle_y} { set west_hi [expr {min($west_hi, $y0 - 2.0)}] }
}
set west [concat [bus flit_in_data 128] flit_in_valid rst_flit_n clk_flit]
set west_pitch [plan_setting FEC_WEST_PIN_PITCH 0.288]
set row [place_row west M4 $west_pitch [centred $west_lo $west_hi [llength $west] $west_pitch] $west]
puts [format "Pins west: %d on M4 at %.3f um, %.3f to %.3f um" [llength $west] $west_pitch {*}$row]

# East: flit output over most of the edge, bit 0 at the south, the flags north of flit_out_valid.
# The wide pitch spreads the output register along the edge instead of bunching it in one corner.
set east [concat [bus flit_out_data 128] flit_out_valid flit_out_first flit_out_last \
  flit_out_corrected flit_out_uncorrectable flit_out_crc_error]
set east_pitch [plan_setting FEC_EAST_PIN_PITCH 0.96]
set row [place_row east M4 $east_pitch \
  [centred [microns [$core yMin]] [microns [$core yMax]] [llength $east] $east_pitch] $east]
puts [format "Pins east: %d on M4 at %.3f um, %.3f to %.3f um" [llength $east] $east_pitch {*}$row]

# North: AHB over the channel between the regfile column and the CRC SRAMs, where the port logic
# sits, grouped by signal: clock and reset, controls, address, write data, read data.
set column_east [tcl::mathfunc::max {*}[lmap box $regfiles { lindex $box 2 }]]
set crc_west [tcl::mathfunc::min {*}[lmap box $crc { lindex $box 0 }]]

# With FEC_SCAN_ANCHOR = column a single CRC SRAM stands somewhere inside the array, so the AHB
# window and the scan window no longer end at it. They keep the base's geometry from the column
# instead: the AHB row in the FEC_AHB_ROOM east of the column, the scan window from there on.
set array_west $crc_west
if {[plan_setting FEC_SCAN_ANCHOR crc] eq "column"} {
  set array_west [expr {$column_east + [plan_setting FEC_AHB_ROOM 20.0]}]
}
set ahb [concat clk_fab rst_fab_n ahb_hsel ahb_hready [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  ahb_hreadyout ahb_hresp [bus ahb_haddr 16] [bus ahb_hwdata 32] [bus ahb_hrdata 32]]
set ahb_pitch 0.192
set row [place_row north M5 $ahb_pitch [centred $column_east $array_west [llength $ahb] $ahb_pitch] $ahb]
puts [format "Pins north, AHB: %d on M5 at %.3f um, %.3f to %.3f um" [llength $ahb] $ahb_pitch {*}$row]

# North: scan. The stitch cuts each clock's flops into strips of equal count from west to east, so
# chain 0 and the clk_fab chain lie among the syndrome SRAMs, chain 1 about the regfile column
# and chains 2 to 14 over the CRC array. Each pair stands about over its strip, scan_in above
# the strip's western half and scan_out above its eastern half.
set north_syndrome {}
foreach box $syndrome {
  if {[lindex $box 1] > $middle_y} { lappend north_syndrome $box }
}
set north_syndrome [lsort -real -index 0 $north_syndrome]
set channel_lo [lindex $north_syndrome 0 2]
set channel_hi [lindex $north_syndrome 1 0]
set scan_west {scan_in[0] scan_out[0] scan_in[15] scan_out[15]}
set row [place_row north M5 4.8 [centred $channel_lo $channel_hi 4 4.8] $scan_west]
puts [format "Pins north, scan over the syndrome channel: 4 on M5 at 4.8 um, %.3f to %.3f um" {*}$row]

set column_west [tcl::mathfunc::min {*}[lmap box $regfiles { lindex $box 0 }]]
set scan_column {scan_in[1] scan_en scan_out[1]}
set row [place_row north M5 2.4 [centred $column_west $column_east 3 2.4] $scan_column]
puts [format "Pins north, scan over the regfile column: 3 on M5 at 2.4 um, %.3f to %.3f um" {*}$row]

set strip [expr {floor(([microns [$core xMax]] - $array_west) / 13 / 0.096) * 0.096}]
set scan_east {}
for {set k 2} {$k < 15} {incr k} { lappend scan_east "scan_in\[$k\]" "scan_out\[$k\]" }
set row [place_row north M5 [expr {$strip / 2}] [expr {$array_west + $strip / 4}] $scan_east]
puts [format "Pins north, scan over the CRC array: 26 on M5 at %.3f um, %.3f to %.3f um" [expr {$strip / 2}] {*}$row]

# Port registers beside their pins
# The timing-driven placer left the flit registers up to 254 um from their pins, because the port
# paths have slack to spare. Each lane's registers therefore get a region at the edge, as tall as
# the lane's pins. The registers are found from the ports, through buffers and inverters and at most
# one gate (flit_in_valid meets the synchronous reset in an AND before its register).
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc registers_fed_by {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    set left [expr {[is_buffer $inst] ? $gates : $gates - 1}]
    if {$left < 0} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_fed_by [$output getNet] $left]
      }
    }
  }
  return $found
}

proc register_driving {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_register $driver]} { return $driver }
    if {![is_buffer $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Region for the registers of a group of ports on the west or east edge: depth um into the core,
# over the pins of the group, or over span if given
proc port_region {name edge names depth {span {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set registers {}
  set centres {}
  foreach port [expr {$span eq {} ? $names : $span}] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach port $names {
    set bterm [$block findBTerm $port]
    if {$edge eq "west"} {
      set found [registers_fed_by [$bterm getNet] 1]
    } else {
      set found [register_driving [$bterm getNet]]
    }
    if {$found eq {}} { utl::error FLW 827 "$port has no register" }
    lappend registers {*}$found
  }
  set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
  set half [expr {([tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]) / 2 + 144}]
  set y0 [expr {max([$core yMin], $middle - $half)}]
  set y1 [expr {min([$core yMax], $middle + $half)}]
  if {$edge eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + round($depth * $dbu)}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {$x1 - round($depth * $dbu)}]
  }
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set registers [lsort -unique $registers]
  foreach inst $registers {
    if {[$inst getRegion] eq "NULL"} { $region addInst $inst }
  }
  return [llength $registers]
}

# A finer pin pitch makes each lane's region shorter, so its depth grows to keep the rows it needs.
set region_depth [plan_setting FEC_WEST_REGION_DEPTH 5.4]
set count 0
for {set lane 0} {$lane < 16} {incr lane} {
  set bits [lrange [bus flit_in_data 128] [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  incr count [port_region flit_in_lane_$lane west $bits $region_depth]
}
incr count [port_region flit_in_valid west flit_in_valid $region_depth {flit_in_valid rst_flit_n clk_flit}]
puts [format "Port registers: %d flit input registers in 17 regions %.1f um deep" $count $region_depth]

set region_depth [plan_setting FEC_EAST_REGION_DEPTH 5.4]
set count 0
for {set lane 0} {$lane < 16} {incr lane} {
  set bits [lrange [bus flit_out_data 128] [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  incr count [port_region flit_out_lane_$lane east $bits $region_depth]
}
incr count [port_region flit_out_flags east [lrange $east 128 end] $region_depth]
puts [format "Port registers: %d flit output registers in 17 regions %.1f um deep" $count $region_depth]

# Every signal port has its place
set plan [concat $west $east $ahb $scan_west $scan_column $scan_east]
set left {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $plan [$bterm getName]] < 0} {
    lappend left [$bterm getName]
  }
}
if {$left ne {}} {
  utl::error FLW 821 "[llength $left] ports have no place in the plan, such as [lindex $left 0]"
}
if {[llength [lsort -unique $plan]] != [llength $plan]} {
  utl::error FLW 826 "The plan places a port twice"
}
