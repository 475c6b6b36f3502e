# Pictures of the placed layout, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The display controls work only with the GUI up, so the drawing runs inside it.
proc draw_images {} {
  set block [ord::get_db_block]
  set width_um [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set resolution [expr {$width_um / 1600.0}]

  # Cells, macros and keep-outs, with supply wires shown faintly below M7
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $resolution $::env(IMAGE_DIR)/fec_rx_place.png

  # Reserved M7 bands and the M7 to M9 grid over the placement
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -resolution $resolution $::env(IMAGE_DIR)/fec_rx_grid.png

  # Density and estimated congestion maps
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -resolution $resolution $::env(IMAGE_DIR)/fec_rx_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution $::env(IMAGE_DIR)/fec_rx_rudy.png
}
gui::show draw_images false
