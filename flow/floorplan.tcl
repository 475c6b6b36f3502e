# fec_rx floorplan additions, after the outline is made

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Reserved M7 bands
# The top owns one third of the M7 tracks for the lane buses that cross the block. They are vertical
# routing blockages over the whole die height, in the base 6.4 um in every 19.2 um (100 of every 300
# tracks) from 6.4 um off the west die edge. Pitch, width and offset are settings of the level's
# flow configuration (FEC_BAND_PITCH, FEC_BAND_WIDTH, FEC_BAND_OFFSET), the base's where unset.
proc band_setting {name base} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $base
}
set m7 [[ord::get_db_tech] findLayer M7]
set band_pitch [expr {round([band_setting FEC_BAND_PITCH 19.2] * $dbu)}]
set band_width [expr {round([band_setting FEC_BAND_WIDTH 6.4] * $dbu)}]
set band_offset [expr {round([band_setting FEC_BAND_OFFSET 6.4] * $dbu)}]
set bands 0
for {set x [expr {[$die xMin] + $band_offset}]} {$x < [$die xMax]} {incr x $band_pitch} {
  set x_end [expr {min($x + $band_width, [$die xMax])}]
  odb::dbObstruction_create $block $m7 $x [$die yMin] $x_end [$die yMax]
  incr bands
}
puts "Reserved M7 bands: $bands, [expr {$band_width / double($dbu)}] um every [expr {$band_pitch / double($dbu)}] um"

source [file join [file dirname [info script]] scan_swap.tcl]
