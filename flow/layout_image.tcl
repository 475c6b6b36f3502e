# Picture of the routed block, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The display controls work only with the GUI up, so the drawing runs inside it.
proc draw_layout {} {
  set block [ord::get_db_block]
  set width_um [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

  # Cells and signal routing up to M7; supply above M6 and fill left out, so that the wiring shows
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M8 M9 V7 V8 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution [expr {$width_um / 1000.0}] $::env(IMAGE_FILE)
}
gui::show draw_layout false
