# Timing table of stepping B's routed database for the stepping-E plan, at 892.9 ps

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set script_dir [file dirname [info script]]
source [file join $script_dir common.tcl]
source [file join $script_dir e_steps.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
retime
puts [slack_header]
puts [slack_figures "start"]
write_timing_table $::env(ECO_TABLE)
