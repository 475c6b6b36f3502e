# Picture of the area that stepping D changed, the cells that its rounds added highlighted

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Added cells, from the rounds' count files ("added NAME MASTER")
set added {}
foreach file [split $::env(ADDED_LISTS)] {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+added (\S+) \S+$} $line -> name]} {
      lappend added $name
    }
  }
  close $stream
}
if {![llength $added]} {
  error "no added cell in $::env(ADDED_LISTS)"
}

proc draw_change {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x_low ""
  foreach name $::added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "added cell $name is not in the layout"
    }
    select -type Inst -name $name -highlight 0
    # The frame is the register block's, where the log and its cones go; buffers that repair
    # adds on the long nets to the flit output flags lie outside it
    if {![string match eco_d_cell_* $name] && ![string match u_registers.* $name]} continue
    set box [$inst getBBox]
    if {$x_low eq "" || [$box xMin] < $x_low} { set x_low [$box xMin] }
    if {![info exists x_high] || [$box xMax] > $x_high} { set x_high [$box xMax] }
    if {![info exists y_low] || [$box yMin] < $y_low} { set y_low [$box yMin] }
    if {![info exists y_high] || [$box yMax] > $y_high} { set y_high [$box yMax] }
  }
  set margin [expr {10 * $dbu}]
  set die [$block getDieArea]
  set area [list [expr {max([$die xMin], $x_low - $margin) / double($dbu)}] \
    [expr {max([$die yMin], $y_low - $margin) / double($dbu)}] \
    [expr {min([$die xMax], $x_high + $margin) / double($dbu)}] \
    [expr {min([$die yMax], $y_high + $margin) / double($dbu)}]]
  puts "changed area: $area um"

  # Cells alone, without wires, supply or fill, so that the highlighted cells show
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -resolution 0.04 $::env(IMAGE_FILE)
}
gui::show draw_change false
