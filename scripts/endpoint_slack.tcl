# Setup and hold slack of every endpoint under a limit, at each corner, as a round's own timer sees it

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set limits [dict create max $::env(SLACK_LIMIT_PS) min $::env(HOLD_LIMIT_PS)]
set out [open $::env(SLACK_TABLE) w]
puts $out "corner\tcheck\tslack_ps\tendpoint\tstartpoint"
foreach corner {slow fast} {
  dict for {side limit} $limits {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
    foreach path $paths {
      puts $out [format "%s\t%s\t%.2f\t%s\t%s" $corner $side [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    puts "$corner $side: [llength $paths] endpoints under $limit ps"
  }
}
close $out
