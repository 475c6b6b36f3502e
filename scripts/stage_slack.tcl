# Setup and hold slack of every endpoint under a limit at a saved stage, at each corner, in the
# row format of the sign-off timer's endpoint table, for path_classes.py

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
switch $::env(REPORT_STAGE) {
  4_cts   { estimate_parasitics -placement }
  5_1_grt { estimate_parasitics -global_routing }
  default { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
}

set limits [dict create max 0.2 min 0.05]
foreach corner {slow fast} {
  set out [open $::env(SLACK_TABLE)_$corner.tsv w]
  dict for {side limit} $limits {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max [expr {$limit * 1000}] -sort_by_slack]
    foreach path $paths {
      puts $out [format "slack\t%s\t%s\t-\t%.5f\t%s\t%s" $side $corner [expr {[get_property $path slack] / 1000.0}] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    puts "$corner $side: [llength $paths] endpoints under $limit ns"
  }
  close $out
}
