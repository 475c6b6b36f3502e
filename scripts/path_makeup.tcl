# What the worst setup paths at the slow corner are made of, as a round's own timer sees them: for
# each endpoint under SLACK_LIMIT_PS (at most PATH_COUNT of them), every stage with its cell, Vt,
# drive strength, cell delay, wire delay, fanout and routed wire length, and the path's totals.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed length of a net in um, from its wire's path segments
proc wire_length {net} {
  if {$net eq "NULL"} { return 0.0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {[$wire getLength] / double($::dbu)}
}

set out [open $::env(MAKEUP_TABLE) w]
puts $out "endpoint\tslack_ps\tstage\tinstance\tcell\tvt\tdrive\tcell_ps\twire_ps\tfanout\twire_um"
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $::env(PATH_COUNT) \
  -endpoint_path_count 1 -slack_max $::env(SLACK_LIMIT_PS) -sort_by_slack]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set previous_output ""
  set previous_arrival ""
  set wire_sum 0.0
  set cell_sum 0.0
  set stage 0
  set pending_wire 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival eq ""} {
      set previous_arrival $arrival
      continue
    }
    set delta [expr {$arrival - $previous_arrival}]
    set previous_arrival $arrival
    if {[get_property $pin direction] eq "input"} {
      set pending_wire $delta
      set wire_sum [expr {$wire_sum + $delta}]
      continue
    }
    # An output pin: the step from the input before it is the cell's delay
    set cell_sum [expr {$cell_sum + $delta}]
    incr stage
    set inst [get_property $pin instance]
    set ref [get_property $inst ref_name]
    set vt ""
    set drive ""
    regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt
    regexp {x(p?\d+)_ASAP7} $ref -> drive
    set db_pin [sta::sta_to_db_pin $pin]
    set net "NULL"
    set fanout 0
    if {$db_pin ne "NULL"} {
      set net [$db_pin getNet]
      if {$net ne "NULL"} {
        set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    puts $out [format "%s\t%.2f\t%d\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%d\t%.2f" $endpoint $slack $stage \
      [get_full_name $inst] $ref $vt $drive $delta $pending_wire $fanout [wire_length $net]]
    set pending_wire 0.0
  }
  puts $out [format "%s\t%.2f\ttotal\t\t\t\t\t%.2f\t%.2f\t\t" $endpoint $slack $cell_sum $wire_sum]
}
close $out
puts "[llength $paths] paths under $::env(SLACK_LIMIT_PS) ps written to $::env(MAKEUP_TABLE)"
