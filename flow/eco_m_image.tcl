# Picture of the register block in fec_rx_compact_m, the spares in use and the gates whose pins moved highlighted

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Spares in use ("kind NAME distance") and moved gates ("move NAME/PIN onto NET")
set changed {}
set stream [open $::env(SPARE_LIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^[a-z0-9]+ (spare_\S+) [0-9.]+$} $line -> name]} { lappend changed $name }
}
close $stream
set stream [open $::env(ROUND_LOG)]
while {[gets $stream line] >= 0} {
  if {[regexp {^move (\S+)/\S+ onto} $line -> name]} { lappend changed $name }
}
close $stream
if {![llength $changed]} {
  error "no spare in use and no moved gate listed"
}

proc draw_change {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name [lsort -unique $::changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cell $name is not in the layout" }
    select -type Inst -name $name -highlight 0
    set box [$inst getBBox]
    if {![info exists x_low] || [$box xMin] < $x_low} { set x_low [$box xMin] }
    if {![info exists x_high] || [$box xMax] > $x_high} { set x_high [$box xMax] }
    if {![info exists y_low] || [$box yMin] < $y_low} { set y_low [$box yMin] }
    if {![info exists y_high] || [$box yMax] > $y_high} { set y_high [$box yMax] }
  }
  set margin [expr {5 * $dbu}]
  set die [$block getDieArea]
  set area [list [expr {max([$die xMin], $x_low - $margin) / double($dbu)}] \
    [expr {max([$die yMin], $y_low - $margin) / double($dbu)}] \
    [expr {min([$die xMax], $x_high + $margin) / double($dbu)}] \
    [expr {min([$die yMax], $y_high + $margin) / double($dbu)}]]
  puts "changed area: $area um, [llength [lsort -unique $::changed]] cells"

  # Cells alone, without wires, supply or fill
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -resolution 0.04 $::env(IMAGE_FILE)
}
gui::show draw_change false
