# fec_rx constraints for the layout steps from the clock tree on (flow only; sign-off reads the mode files)

# The functional file takes the stitched scan ports out of timing with full false paths. Here
# those become setup-only, so that the hold checks from scan_in and to scan_out, which the shift
# mode times at sign-off, are repaired too. The file's other false paths are hold-only already.
rename set_false_path flow_set_false_path
proc set_false_path {args} {
  if {"-hold" ni $args && "-setup" ni $args} {
    set args [linsert $args 0 -setup]
  }
  flow_set_false_path {*}$args
}
source [file join [file dirname [file normalize [info script]]] .. constraints fec_rx_func.sdc]
rename set_false_path {}
rename flow_set_false_path set_false_path

# The functional file holds scan_en at 0, which turns off the checks at the SI pins. We free it
# here so that hold repair also pads the shift paths from one flop's QN to the next flop's SI.
# scan_en itself has no input delay, so nothing is timed from it.
unset_case_analysis [get_ports scan_en]
