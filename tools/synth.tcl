# Synthesis of fec_rx: gatesyn tools/synth.tcl OUT_DIR TOP RTL_FILES..
lassign $argv out_dir top
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# Slow corner, three thresholds, macros last; the list also serves the equivalence check
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# A level with other macros names them in SYNTH_MACROS (the make include takes them from its
# design description), and they get the derate as well
set macros {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
  set ::env(FEC_DERATE_MACROS) $macros
}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries
set listing [open $out_dir/liberty.txt w]
puts $listing [join $libraries \n]
close $listing

# The platform's barred cells, and flops that have no scan twin, so that SDFH can replace every
# flop after the floorplan. ICGx1 stays free for the clock gates that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
unset_dont_use ICGx1_ASAP7_75t_*

set_thread_count 4

read_rtl -top $top {*}$rtl_files
set_reset_inputs {rst_flit_n rst_fab_n}

# Registers as in the RTL, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# We build for the stepping-B clock. The base netlist stays frozen through the ECO rounds, which
# may change only 5% of its instances, so it has to carry the 1.12 GHz slack from the start.
set ::env(FLIT_PERIOD_PS) 892.9
read_sdc -read_dir /opt/signoff constraints/fec_rx_func.sdc

# Clock gates as instantiated
set clock_gates [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt

# Threshold shares; the specification allows at most 30% SLVT in the base
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> tag]} {
    dict incr counts $tag
    incr total
  }
}
set report [open $out_dir/threshold.rpt w]
foreach {tag name} {L LVT R RVT SL SLVT} {
  puts $report [format "%-5s %7d  %5.1f%%" $name [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / max($total, 1)}]]
}
puts $report [format "%-5s %7d" cells $total]
close $report
set slvt_share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
if {$slvt_share > 30.0} {
  error [format "SLVT is %.1f%% of the cells, above 30%%" $slvt_share]
}

# Paths: the estimate counts the buffers that layout adds, the checks time the bare netlist at both clocks
report_estimate -path_count 4 > $out_dir/estimate.rpt
foreach {revision flit_ps} {base 930.2 stepping 892.9} {
  set ::env(FLIT_PERIOD_PS) $flit_ps
  read_sdc -read_dir /opt/signoff constraints/fec_rx_func.sdc
  report_checks -path_count 20 -format end > $out_dir/timing_$revision.rpt
  report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_count 5 >> $out_dir/timing_$revision.rpt
}

# Last, so that make sees no netlist from a failed run
write_netlist $out_dir/$top.v
