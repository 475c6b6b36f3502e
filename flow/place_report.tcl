# fec_rx figures at global placement: timing at both flit clocks, density and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORT_DIR)/place_summary.txt w]
proc note {text} {
  puts $text
  puts $::summary $text
}

# Timing, slow corner, ideal clocks
# The base clock is read again from the real SDC, which must give the flow's figure; then the
# stepping-B clock, for which the SDC scales the flit budgets itself.
proc timing_line {label} {
  set worst [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  note [format "%-22s worst slack %7.1f ps   WNS %7.1f ps   TNS %9.1f ps" $label $worst [expr {min($worst, 0)}] $tns]
  report_checks -path_delay max -group_path_count 1 -format end
}
proc flit_timing {} {
  # A proc of its own, since the SDC's globals would overwrite a loop variable here
  foreach flit_ps {930.2 892.9} {
    set ::env(FLIT_PERIOD_PS) $flit_ps
    read_sdc $::env(SDC_FILE)
    timing_line "clk_flit $flit_ps ps"
  }
}
note "Timing at global placement (setup, slow corner, ideal clocks)"
timing_line "flow SDC"
flit_timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $::env(REPORT_DIR)/place_paths.txt

# Cells and utilization
set cell_area 0
set tap_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
note ""
note [format "Cells %d, %.0f um2; macros %.0f um2; taps %.0f um2; core %.0f um2" \
  $cells $cell_area $macro_area $tap_area $core_area]
note [format "Utilization: cells and macros %.1f%%, with taps %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

# Density map
# Cell area over free area in bins of about 20 um; macros and their keep-outs are not free.
set columns 14
set rows 7
set bin_w [expr {[$core dx] / double($columns)}]
set bin_h [expr {[$core dy] / double($rows)}]
set used [lrepeat [expr {$columns * $rows}] 0.0]
set blocked [lrepeat [expr {$columns * $rows}] 0.0]
proc overlap {a0 a1 b0 b1} { expr {max(0.0, min($a1, $b1) - max($a0, $b0))} }
proc add_box {list_name x0 y0 x1 y1} {
  upvar 1 $list_name bins
  global columns rows bin_w bin_h core
  for {set row 0} {$row < $rows} {incr row} {
    set by0 [expr {[$core yMin] + $row * $bin_h}]
    set dy [overlap $y0 $y1 $by0 [expr {$by0 + $bin_h}]]
    if {$dy == 0} { continue }
    for {set column 0} {$column < $columns} {incr column} {
      set bx0 [expr {[$core xMin] + $column * $bin_w}]
      set dx [overlap $x0 $x1 $bx0 [expr {$bx0 + $bin_w}]]
      if {$dx > 0} {
        set index [expr {$row * $columns + $column}]
        lset bins $index [expr {[lindex $bins $index] + $dx * $dy}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} { continue }
  add_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_box blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
note ""
note "Placement density by bin, % of free area (north row first; -- is under a macro)"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set index [expr {$row * $columns + $column}]
    set free [expr {$bin_w * $bin_h - [lindex $blocked $index]}]
    if {$free < 0.2 * $bin_w * $bin_h} {
      append line "   --"
    } else {
      append line [format " %4.0f" [expr {100 * [lindex $used $index] / $free}]]
    }
  }
  note $line
}

# The CRC array against the regfile column
# Only registers keep their unit's name after flattening, so the array is judged by its registers.
set regfile_master fakeregfile_64x64
if {[info exists ::env(FEC_REGFILE_MACRO)] && $::env(FEC_REGFILE_MACRO) ne ""} {
  set regfile_master $::env(FEC_REGFILE_MACRO)
}
set column_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set crc_total 0
set crc_east 0
set east_total 0
set east_crc 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set x [[$inst getBBox] xMin]
  set is_crc [string match u_crc.* [$inst getName]]
  incr crc_total $is_crc
  if {$x > $column_east} {
    incr east_total
    incr crc_east $is_crc
  }
}
note ""
note [format "CRC unit registers east of the regfile column (x > %.1f um): %d of %d (%.1f%%)" \
  [expr {$column_east / double($dbu)}] $crc_east $crc_total [expr {100.0 * $crc_east / max($crc_total, 1)}]]
note [format "Registers east of the column that belong to the CRC unit: %.1f%%" \
  [expr {100.0 * $crc_east / max($east_total, 1)}]]

# Congestion, from a global route of the placed cells
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set congestion_file $::env(REPORT_DIR)/place_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

# Each entry of the report is a gcell edge over its capacity
set edges 0
set excess 0
set boxes {}
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
      incr edges
      incr excess [expr {$usage - $capacity}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
      lappend boxes [list $x $y]
    }
  }
  close $stream
}
note ""
note "Global route at global placement: $edges gcell edges over capacity, by $excess tracks in all"
if {$edges > 0} {
  set xs [lmap box $boxes { lindex $box 0 }]
  set ys [lmap box $boxes { lindex $box 1 }]
  note [format "  within x %.1f to %.1f um, y %.1f to %.1f um" [tcl::mathfunc::min {*}$xs] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $summary
