# fec_rx macro placement
# The fakeram and fakeregfile pins all lie on the west edge of the LEF (M4), so MY turns them
# to face east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# A setting of the level's flow configuration, or the base's value where it has none
proc plan_setting {name base} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $base
}

# Macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  puts "$master: [llength $found]"
  return $found
}

proc macro_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lib_master [[ord::get_db] findMaster $master]
  return [list [expr {[$lib_master getWidth] / double($dbu)}] [expr {[$lib_master getHeight] / double($dbu)}]]
}

# x on the site grid from the core edge, y on the M4 track grid (0.048 um) so that pins sit on tracks
proc on_site {x} {
  set site 0.054
  return [expr {$::macro_core_x0 + ceil(($x - $::macro_core_x0) / $site - 1e-6) * $site}]
}
proc on_track {y} {
  return [expr {round($y / 0.048) * 0.048}]
}
set ::macro_core_x0 $core_x0

set placed {}
proc put {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  uplevel 1 [list lappend placed $name]
}

# Masters and counts by role, the base's where the configuration sets none
set syndrome_master [plan_setting FEC_SYNDROME_MACRO fakeram7_64x256]
set regfile_master [plan_setting FEC_REGFILE_MACRO fakeregfile_64x64]
set crc_master [plan_setting FEC_CRC_MACRO fakeram_256x64]
set regfile_count [plan_setting FEC_REGFILE_COUNT 4]
set crc_count [plan_setting FEC_CRC_COUNT 2]

# Syndrome SRAMs: two facing pairs in the western third, against the north and south edges
set channel [plan_setting FEC_MACRO_CHANNEL 20.0]
lassign [macro_size $syndrome_master] syn_w syn_h
set syn [macros_of $syndrome_master]
if {[llength $syn] != [plan_setting FEC_SYNDROME_COUNT 4]} {
  utl::error FLW 811 "Expected [plan_setting FEC_SYNDROME_COUNT 4] $syndrome_master, found [llength $syn]"
}
set syn_east_x [on_site [expr {$core_x0 + $syn_w + $channel}]]
put [lindex $syn 0] $core_x0 [on_track [expr {$core_y1 - $syn_h}]] MY
put [lindex $syn 1] $syn_east_x [on_track [expr {$core_y1 - $syn_h}]] R0
put [lindex $syn 2] $core_x0 $core_y0 MY
put [lindex $syn 3] $syn_east_x $core_y0 R0

# Delay-buffer regfiles: a column just east of the syndrome SRAMs, pins facing east
# The gap to the SRAMs and between the regfiles is under two halos, so no row sliver is left there.
set macro_gap 2.16
lassign [macro_size $regfile_master] db_w db_h
set db [macros_of $regfile_master]
if {[llength $db] != $regfile_count} { utl::error FLW 812 "Expected $regfile_count $regfile_master, found [llength $db]" }

# Order by half, then bank. The two banks of a half share their write data and meet in one read
# multiplexer, so they stand next to each other. In name order the shared write data of each half
# ran past the pin edge of the other half's regfile, and the pin edge overflowed on M6. A buffer
# without banks has one regfile a half.
set by_half {}
foreach name $db {
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.g_half\\?\[(\d+)\\?\]} $name -> bank half]} {
    lappend by_half [list $half $bank $name]
  } elseif {$regfile_count == 2 && [regexp {g_half\\?\[(\d+)\\?\]} $name -> half]} {
    lappend by_half [list $half 0 $name]
  } else {
    utl::error FLW 814 "No bank and half in the regfile name $name"
  }
}
set db {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $by_half]] {
  lappend db [lindex $entry 2]
}

# Over a regfile only M6 crosses the column from west to east. The channel between the halves lets
# M2 and M4 cross too. At two keep-outs wide it holds no row.
# The column stands against the north edge, with only its keep-out above it, so that the channel
# comes up to the sequencer. The sequencer is placed on both sides of the column at about y 74 to
# 93 um, and its nets filled M6 over the regfile there while the channel lower down stayed half
# empty. Where the core is barely taller than the column, the gap above it and the channel are
# settings (FEC_REGFILE_TOP_GAP, FEC_REGFILE_CHANNEL), so that the spare height goes to the channel.
set db_x [on_site [expr {$syn_east_x + $syn_w + $macro_gap}]]
set db_pitch [on_track [expr {$db_h + 0.96}]]
set channel_pitch [on_track [expr {$db_h + [plan_setting FEC_REGFILE_CHANNEL 3.96]}]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set db_top [on_track [expr {$core_y1 - [plan_setting FEC_REGFILE_TOP_GAP $halo_y] - $db_h}]]
set steps {}
for {set i 1} {$i < $regfile_count} {incr i} {
  lappend steps [expr {$i == $regfile_count / 2 ? $channel_pitch : $db_pitch}]
}
if {$db_top + $db_h > $core_y1 + 1e-6 || $db_top - [tcl::mathop::+ 0 {*}$steps] < $core_y0 - 1e-6} {
  utl::error FLW 815 "The regfile column does not fit in the core height"
}
set db_y [list $db_top]
foreach step $steps {
  lappend db_y [expr {[lindex $db_y end] - $step}]
}
foreach name $db y $db_y {
  put $name $db_x $y MY
}

# CRC SRAMs: a facing pair against the north edge at the west end of the CRC array, with room
# for the AHB port and configuration between them and the regfile column
lassign [macro_size $crc_master] crc_w crc_h
set crc [macros_of $crc_master]
if {[llength $crc] != $crc_count} { utl::error FLW 813 "Expected $crc_count $crc_master, found [llength $crc]" }
set crc_place [plan_setting FEC_CRC_PLACE pair]
if {$crc_place eq "pair"} {
  set ahb_room [plan_setting FEC_AHB_ROOM 20.0]
  set crc_x [on_site [expr {$db_x + $db_w + $ahb_room}]]
  set crc_y [on_track [expr {$core_y1 - $crc_h}]]
  put [lindex $crc 0] $crc_x $crc_y MY
  put [lindex $crc 1] [on_site [expr {$crc_x + $crc_w + $channel}]] $crc_y R0
} else {
  # One CRC SRAM against the north or south edge inside the array, pins facing west, with
  # FEC_CRC_EAST_ROOM um of rows between its keep-out and the east edge for the output registers
  # The rows start on the first site past the keep-out, so the macro steps west a site at a time
  # until that site leaves the whole room
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set row_limit [expr {$core_x1 - [plan_setting FEC_CRC_EAST_ROOM 14.0]}]
  set crc_x [on_site [expr {$row_limit - $halo_x - $crc_w}]]
  while {[on_site [expr {$crc_x + $crc_w + $halo_x}]] > $row_limit + 1e-6} {
    set crc_x [expr {$crc_x - 0.054}]
  }
  set crc_y [expr {$crc_place eq "north" ? [on_track [expr {$core_y1 - $crc_h}]] : $core_y0}]
  put [lindex $crc 0] $crc_x $crc_y R0
}

# Fixed, with a placement keep-out round each macro
foreach name $placed {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
  puts [format "%-40s %-6s %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Second keep-out east of the regfile column
# The write data of each half reaches the pins of both its regfiles, so 64 wires run up and down
# the pin edge. With cells on the first free site east of the edge these wires ran on M5 and M7
# over the regfile and joined their pins on M6, which overflowed beside the pin edge. The extra
# 2 um leaves M3 and M5 free beside the edge for them. It starts behind the row end caps, which
# stand at the keep-out edge.
set pin_edge_room 2.0
set end_cap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set column_boxes [lmap name $db { [$block findInst $name] getBBox }]
set row_start [on_site [expr {[[lindex $column_boxes 0] xMax] / double($dbu) + $halo_x}]]
set x0 [expr {round($row_start * $dbu) + [$end_cap getWidth]}]
set x1 [expr {$x0 + round($pin_edge_room * $dbu)}]
set y0 [expr {max([$core yMin], [[lindex $column_boxes end] yMin] - round($halo_y * $dbu))}]
set y1 [expr {min([$core yMax], [[lindex $column_boxes 0] yMax] + round($halo_y * $dbu))}]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
puts [format "Pin edge keep-out: %.3f to %.3f um by %.3f to %.3f um" \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
