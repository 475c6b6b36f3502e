# fec_rx pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# West: flit input, between the two syndrome SRAM pairs where the input register sits
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set west_lo [expr {[$core yMin] / double($dbu)}]
set west_hi [expr {[$core yMax] / double($dbu)}]
foreach box [span_of fakeram7_64x256] {
  lassign $box x0 y0 x1 y1
  if {$y1 < $middle_y} { set west_lo [expr {max($west_lo, $y1 + 2.0)}] }
  if {$y0 > $middle_y} { set west_hi [expr {min($west_hi, $y0 - 2.0)}] }
}
set west [port_names {clk_flit rst_flit_n flit_in_*}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $west_lo $west_hi]

# East: flit output
set east [port_names {flit_out_*}]
set_io_pin_constraint -pin_names $east -region right:*

# North: AHB and its clock and reset above the port logic, from the regfile column to the CRC SRAMs
set ahb_lo [expr {[$core xMax] / double($dbu)}]
set ahb_hi [expr {[$core xMin] / double($dbu)}]
foreach box [concat [span_of fakeregfile_64x64] [span_of fakeram_256x64]] {
  lassign $box x0 y0 x1 y1
  set ahb_lo [expr {min($ahb_lo, $x0)}]
  set ahb_hi [expr {max($ahb_hi, $x1)}]
}
set ahb [port_names {clk_fab rst_fab_n ahb_*}]
set_io_pin_constraint -pin_names $ahb -region [format "top:%.3f-%.3f" $ahb_lo $ahb_hi]

# North: scan ports, anywhere along the edge near their chains
set scan [port_names {scan_*}]
set_io_pin_constraint -pin_names $scan -region top:*

set placed [expr {[llength $west] + [llength $east] + [llength $ahb] + [llength $scan]}]
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr total }
}
puts "Pin sides: west [llength $west], east [llength $east], north [expr {[llength $ahb] + [llength $scan]}]"
if {$placed != $total} {
  utl::error FLW 821 "[expr {$total - $placed}] ports have no side"
}
