# Plain SDC of one mode (HANDOFF_MODE) at one corner (HANDOFF_CORNER: WC, TC or BC), read back
# from the finished block with its tree built

set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_DIR)

foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $out/fec_rx.spef

# Port delays count from the register whose clock arrival lies nearest the mean. Only this corner
# is loaded, as at sign-off, because with several loaded the pick takes the worst offset over all
# of them and can name another register than sign-off does at each.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set raw $out/raw_${mode}_$name.sdc
write_sdc -digits 4 $raw

# Header for the integrator in place of the writer's own. With one corner loaded the writer names
# no library for the driving cells, so the reading session takes them from its own libraries.
set file [open $raw]
set text [read $file]
close $file
set lines [split [string trimright $text \n] \n]
while {[string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set file [open $out/fec_rx_${mode}_$name.sdc w]
puts $file "# fec_rx $::env(HANDOFF_REVISION), $mode mode at the $name corner, for the routed netlist with propagated clocks (ps, fF)"
puts $file "# Driving cells name no library, so they come from the libraries of the session that reads this file"
puts $file [join $lines \n]
close $file
file delete $raw
