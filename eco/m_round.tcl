# fec_rx_compact_m: the saturating counters by reconnection of spares on fec_rx_compact_s's
# routed layout, in a scratch session read from its DEF. Every net that the plan does not change
# is held as special wiring, so that the router sees it as fixed metal and cannot move it; only
# the changed nets are routed, and their wiring is spliced into the patched DEF afterwards.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_INPUT_DEF)
set_thread_count $::env(NUM_CORES)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set output_dir $::env(ECO_OUTPUT)
file mkdir $output_dir
set start_time [clock seconds]

# Instances by their plain name (the database keeps bus brackets escaped)
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

proc instance {name} {
  if {![dict exists $::instances $name]} { error "no instance $name in the layout" }
  dict get $::instances $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  return ""
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $name/$pin" }
  $iterm getNet
}

# Roles of the gates that the plan moves pins of
foreach {name role} $change_roles {
  set master [[[instance $name] getMaster] getName]
  if {![regexp "^${role}x" $master]} { error "$name is $master, the plan expects $role" }
}

# Nets named by {pin ...} inputs, taken before anything moves
set pin_inputs [dict create]
proc scan_inputs {words} {
  foreach word $words {
    if {[llength $word] == 3 && [lindex $word 0] eq "pin"} {
      dict set ::pin_inputs [lrange $word 1 2] [pin_net [lindex $word 1] [lindex $word 2]]
    }
  }
}
set operations {}
set words $change_plan
while {[llength $words]} {
  set op [lindex $words 0]
  switch $op {
    detect { set count 3 }
    move   { set count 4 }
    gate {
      set count 3
      set master_inputs [dict create inv 1 buf 1 nand2 2 nor2 2 nand4 4 nor4 4 aoi22 4 ao22 4 xor2 2]
      incr count [dict get $master_inputs [lindex $words 1]]
    }
    default { error "unknown plan operation $op" }
  }
  lappend operations [lrange $words 0 [expr {$count - 1}]]
  set words [lrange $words $count end]
}
foreach operation $operations {
  scan_inputs [lrange $operation 1 end]
}

# Free spares by kind: a spare is free while every input is on its cluster's tie nets
set spare_pool [dict create]
set spare_total [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> cluster kind]} { continue }
  if {[string match tie* $kind]} { continue }
  dict incr spare_total $kind
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match "spare_${cluster}_*" [[$iterm getNet] getName]]} { set free 0 }
  }
  if {$free} { dict lappend spare_pool $kind $inst }
}

set plan_nets [dict create]
set changed [dict create]
set used {}

proc input_net {word} {
  switch [lindex $word 0] {
    net {
      set name [lindex $word 1]
      if {![dict exists $::plan_nets $name]} { error "plan net $name is used before a gate drives it" }
      return [dict get $::plan_nets $name]
    }
    pin { return [dict get $::pin_inputs [lrange $word 1 2]] }
    tie { return "" }
  }
  error "bad plan input $word"
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc spare_distance {spare point} {
  lassign [centre $spare] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# Nearest free spare of a kind to a point
proc take_spare {kind point} {
  if {![dict exists $::spare_pool $kind] || ![llength [dict get $::spare_pool $kind]]} {
    error "no free spare $kind left"
  }
  set best ""
  foreach inst [dict get $::spare_pool $kind] {
    set distance [spare_distance $inst $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  claim_spare $kind $best $best_distance
}

proc claim_spare {kind spare distance} {
  dict set ::spare_pool $kind [lsearch -all -inline -not -exact [dict get $::spare_pool $kind] $spare]
  lappend ::used [list $kind [$spare getName] [format %.1f [expr {$distance / 1000.0}]]]
  return $spare
}

# Positions of the pins that a plan net will be moved onto
proc move_points {net_name} {
  set points {}
  foreach operation $::operations {
    if {[lindex $operation 0] eq "move" && [lindex $operation 3] eq [list net $net_name]} {
      lappend points [centre [instance [lindex $operation 1]]]
    }
  }
  return $points
}

proc gate_point {output nets} {
  set points [move_points $output]
  foreach net $nets {
    if {$net eq ""} { continue }
    set point [driver_point $net]
    if {$point ne ""} { lappend points $point }
  }
  mean_point $points
}

proc build_gate {kind output inputs {spare ""}} {
  set nets [lmap word $inputs {input_net $word}]
  if {$spare eq ""} {
    set spare [take_spare $kind [gate_point $output $nets]]
  }
  set pins [lsort [lmap iterm [$spare getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
  }]]
  if {[llength $pins] != [llength $nets]} { error "$kind has [llength $pins] inputs, the plan gives [llength $nets]" }
  foreach pin $pins net $nets {
    if {$net ne ""} { reconnect [$spare findITerm $pin] $net }
  }
  set net [odb::dbNet_create $::block eco_$output]
  $net setSigType SIGNAL
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} { reconnect $iterm $net }
  }
  $spare setDoNotTouch 1
  dict set ::plan_nets $output $net
}

# First level of a counter's detect. The sixteen lowest bits that have a QN inverter are taken
# from its output, so that the extra load stays off the QN nets that start the incrementer's
# ripple chain, and the rest on QN. Each half is grouped by place.
proc detect_first_level {name register} {
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [instance "$register\[$bit\]\$_SDFFE_PP0P_"]
    set qn [[$flop findITerm QN] getNet]
    set q ""
    foreach iterm [$qn getITerms] {
      if {[$iterm isInputSignal] && [regexp {^INVx} [[[$iterm getInst] getMaster] getName]]} {
        set q [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    lassign [centre $flop] x y
    lappend bits [list $bit $y $x $qn $q]
    dict set ::plan_nets ${name}_qn_$bit $qn
    if {$q ne ""} { dict set ::plan_nets ${name}_q_$bit $q }
  }
  set with_q [lsearch -all -inline -not -index 4 $bits ""]
  if {[llength $with_q] < 16} { error "$register: only [llength $with_q] bits have a QN inverter" }
  set half_a [lsort -integer -index 1 [lrange $with_q 0 15]]
  set taken [lmap bit $half_a {lindex $bit 0}]
  set half_b [lsort -integer -index 1 [lmap bit $bits {expr {[lindex $bit 0] in $taken ? [continue] : $bit}}]]
  puts "detect $name: bits [lsort -integer $taken] from QN inverters, the rest from QN"
  set requests {}
  for {set group 0} {$group < 4} {incr group} {
    set four [lrange $half_a [expr {4 * $group}] [expr {4 * $group + 3}]]
    lappend requests [list nand4 ${name}_a$group [lmap bit $four {list net ${name}_q_[lindex $bit 0]}] 1.0]
    set four [lrange $half_b [expr {4 * $group}] [expr {4 * $group + 3}]]
    lappend requests [list nor4 ${name}_b$group [lmap bit $four {list net ${name}_qn_[lindex $bit 0]}] 2.0]
  }
  return $requests
}

# First-level gates of every detect matched to spares together, closest pair first. A gate on QN
# counts its distance twice, since its wire loads the ripple chain's first stage.
proc build_first_levels {requests} {
  set pairs {}
  foreach request $requests {
    lassign $request kind output inputs weight
    set point [gate_point $output [lmap word $inputs {input_net $word}]]
    foreach spare [dict get $::spare_pool $kind] {
      lappend pairs [list [expr {$weight * [spare_distance $spare $point]}] $output $spare [spare_distance $spare $point]]
    }
  }
  set assigned [dict create]
  set claimed [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair - output spare distance
    if {[dict exists $assigned $output] || [dict exists $claimed $spare]} { continue }
    dict set assigned $output [list $spare $distance]
    dict set claimed $spare 1
  }
  foreach request $requests {
    lassign $request kind output inputs
    if {![dict exists $assigned $output]} { error "no free spare $kind left for $output" }
    lassign [dict get $assigned $output] spare distance
    build_gate $kind $output $inputs [claim_spare $kind $spare $distance]
  }
}

proc detect_second_level {name} {
  build_gate nor4 ${name}_sat_a [lmap group {0 1 2 3} {list net ${name}_a$group}]
  build_gate nand4 ${name}_sat_b_n [lmap group {0 1 2 3} {list net ${name}_b$group}]
}

set requests {}
foreach operation $operations {
  if {[lindex $operation 0] eq "detect"} {
    lappend requests {*}[detect_first_level {*}[lrange $operation 1 end]]
  }
}
build_first_levels $requests

foreach operation $operations {
  switch [lindex $operation 0] {
    detect { detect_second_level [lindex $operation 1] }
    gate   { build_gate [lindex $operation 1] [lindex $operation 2] [lrange $operation 3 end] }
    move {
      lassign $operation - name pin word
      reconnect [[instance $name] findITerm $pin] [input_net $word]
      puts "move $name/$pin onto [[input_net $word] getName]"
    }
  }
}

# Spares used and left by kind
set record [open $output_dir/spares.txt w]
puts $record "# kind used left total"
foreach kind [lsort [dict keys $spare_total]] {
  set left [llength [dict get $spare_pool $kind]]
  set total [dict get $spare_total $kind]
  puts $record "$kind [expr {$total - $left}] $left $total"
}
puts $record "# spare kind, instance, distance from the wanted place (um)"
foreach item $used {
  puts $record $item
}
close $record
puts "spares used: [llength $used]"

# Nets held as special wiring: every routed net outside the change
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held as special wiring: $held nets, $shapes shapes"

# Changed nets lose their old wiring and are routed again
set record [open $output_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} { error "the change touches clock net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $record $name
}
close $record
puts "changed nets: [dict size $changed]"

# Top layer of the changed nets (ECO_TOP_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer 0.25
global_route -verbose
detailed_route -output_drc $output_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $top_layer -verbose 1

write_def $output_dir/scratch.def
puts "round took [expr {[clock seconds] - $start_time}] s"
