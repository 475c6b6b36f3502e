# fec_rx power grid
# Followpin rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9 with the block's supply
# pins on M9. M7 straps stand only in the free part of each reserved-band pitch, and carry the
# via stacks from M6 to M8. The regfiles get M5 straps of their own.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pair 12.8 um past each band's start, in the middle of the free 12.8 um of each 19.2 um pitch
# where the bands are 6.4 um wide
set band_offset 6.4
if {[info exists ::env(FEC_BAND_OFFSET)] && $::env(FEC_BAND_OFFSET) ne ""} {
  set band_offset $::env(FEC_BAND_OFFSET)
}
set m7_pair_x [expr {$band_offset + 12.8 - (2 * 0.544 + 2.656) / 2.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 19.2 \
  -offset [expr {$m7_pair_x - $core_x0}]
# M8 at half the M9 pitch, so that no M7 strap runs more than 4.8 um from an M8 crossing
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 9.6 -offset [expr {8.0 - $core_y0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset [expr {8.0 - $core_x0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches: the grid's default via arrays above M6 break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M4 supply pins up to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Regfiles: 7.4 mW each on 8.36 um, where the core pitch leaves one M5 strap of each net. Four
# pairs over each regfile take its M4 pins up to every M6 strap that crosses it. This grid also
# clears the core M5 straps out of the regfiles' keep-outs.
set regfile_master fakeregfile_64x64
if {[info exists ::env(FEC_REGFILE_MACRO)] && $::env(FEC_REGFILE_MACRO) ne ""} {
  set regfile_master $::env(FEC_REGFILE_MACRO)
}
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_master -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
