# Hand-off views of the finished block at one corner (HANDOFF_CORNER: WC, TC or BC).
# One corner a session: with several loaded, the fast view takes the slow clock-to-output.

set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_DIR)

foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $out/fec_rx.spef

# Views are timed from ideal port drivers, because the model would otherwise count the
# driving cell of the clock port into every arc. The constraints' driving cells are skipped
# while they are read, since set_drive does not replace one.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]

write_timing_model -library_name fec_rx_$name -cell_name fec_rx $out/fec_rx_$name.lib

# M7 outside the reserved bands, as rectangles in microns. The bands are the block's M7
# routing obstructions; the top routes its lane buses in them.
proc m7_outside_bands {block} {
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set rects {}
  set x [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $x} {
      lappend rects [list [expr {double($x) / $scale}] [expr {double($low) / $scale}]]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$die xMax]} {
    lappend rects [list [expr {double($x) / $scale}] [expr {double([$die xMax]) / $scale}]]
  }
  return [list $rects [expr {double([$die yMin]) / $scale}] [expr {double([$die yMax]) / $scale}] [llength $bands]]
}

# Corner-free views, written once with the slow corner. The abstract blocks every used layer
# whole, except M7, which it leaves open over the reserved bands.
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $out/fec_rx.lef
  lassign [m7_outside_bands [ord::get_db_block]] rects y_low y_high band_count
  if {$band_count == 0} {
    error "no M7 bands found in the layout"
  }
  set m7 "    LAYER M7 ;\n"
  foreach rect $rects {
    lassign $rect x_low x_high
    append m7 [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $x_low $y_low $x_high $y_high]
  }
  set file [open $out/fec_rx.lef]
  set lef [read $file]
  close $file
  set count [regsub {    LAYER M7 ;\n     RECT [^\n]*;\n} $lef $m7 lef]
  if {$count != 1} {
    error "the abstract's M7 obstruction was not found"
  }
  set file [open $out/fec_rx.lef w]
  puts -nonewline $file $lef
  close $file
  puts "M7 left open over $band_count reserved bands"
  write_verilog $out/fec_rx.v
}
