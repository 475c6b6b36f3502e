# Plain SDC of one mode (HANDOFF_MODE), read back from the finished block with its tree built

define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_DATABASE)

set out $::env(HANDOFF_DIR)
read_spef -corner slow $out/fec_rx.spef
read_spef -corner fast $out/fec_rx.spef

# Port delays count from the register whose clock arrival lies nearest the mean. Both corners are
# loaded, so that one reference pin serves the slow and the fast corner alike.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 $out/raw_$mode.sdc

# Header for the integrator in place of the writer's own. The driving cell's library is dropped,
# because the writer names the slow one and the file must serve every corner.
set file [open $out/raw_$mode.sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set lines [split [string trimright $text \n] \n]
while {[string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set file [open $out/fec_rx_$mode.sdc w]
puts $file "# fec_rx $::env(HANDOFF_REVISION), $mode mode, for the routed netlist with propagated clocks (ps, fF)"
puts $file [join $lines \n]
close $file
file delete $out/raw_$mode.sdc
