# Power of the idle window at the typical corner, on the sign-off layout and parasitics

set signoff_dir $::env(IDLE_SIGNOFF_DIR)
set activity_file $::env(IDLE_ACTIVITY)
set scope [split $::env(IDLE_SCOPE) /]
set periods [dict create clk_flit $::env(IDLE_FLIT_PERIOD_NS) clk_fab $::env(IDLE_FAB_PERIOD_NS)]
set fixed_mw $::env(IDLE_MACRO_MW)
set min_annotated $::env(IDLE_MIN_ANNOTATED_PCT)
set min_window_cycles $::env(IDLE_MIN_CYCLES)
set out_dir $::env(IDLE_OUT)

proc fail {message} {
  puts "FAIL idle power: $message"
  exit 1
}

# Libraries: the kit's typical views in all three flavours, then the macros
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $flavour typical Liberty under $nldm, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
set macro_views [lsort [glob -nocomplain $signoff_dir/power/macro*.lib]]
if {[llength $macro_views] == 0} {
  fail "no macro Liberty under $signoff_dir/power"
}
foreach view $macro_views {
  read_liberty $view
}

# Layout, parasitics and port loads
# The router cannot read the sign-off database, so it takes the same layout from its DEF.
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach file [lsort [glob $lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $file
}
foreach master [dict keys $fixed_mw] {
  read_lef $lef/$master.lef
}
read_def $signoff_dir/layout/final.def
read_spef $signoff_dir/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc

# Activity
# The simulator writes one entry a net, so every pin on the net takes the net's toggles and high time.
set saif [open $activity_file]
set path {}
set in_net 0
set duration -1
set timescale_s -1
set net_activity [dict create]
set line_number 0
while {[gets $saif line] >= 0} {
  incr line_number
  switch -regexp -matchvar match -- [string trim $line] {
    {^\(([^ ()]+) \(T0 \d+\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)(?: \(IG \d+\))?\)$} {
      lassign $match -> name high unknown toggles
      if {!$in_net} {
        fail "$activity_file:$line_number: a net outside a NET list"
      }
      if {$path eq $scope} {
        dict set net_activity [regsub -all {\\(.)} $name {\1}] [list $toggles $high $unknown]
      }
    }
    {^\(INSTANCE (\S+)$} {
      lappend path [regsub -all {\\(.)} [lindex $match 1] {\1}]
    }
    {^\(NET$} {
      set in_net 1
    }
    {^\)$} {
      if {$in_net} {
        set in_net 0
      } else {
        set path [lrange $path 0 end-1]
      }
    }
    {^\(DURATION (\d+)\)$} {
      set duration [lindex $match 1]
    }
    {^\(TIMESCALE (\d+) (fs|ps|ns|us)\)$} {
      set timescale_s [expr {[lindex $match 1] * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} [lindex $match 2]]}]
    }
    {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)( |$)} {
    }
    default {
      fail "$activity_file:$line_number: unparsed line: $line"
    }
  }
}
close $saif
if {$duration <= 0 || $timescale_s <= 0} {
  fail "$activity_file has no DURATION or TIMESCALE"
}
if {[dict size $net_activity] == 0} {
  fail "$activity_file has no net under [join $scope /]"
}
set window_ns [expr {$duration * $timescale_s * 1e9}]

# Each clock must have run at its signed-off period through the window. A window that is not a whole
# number of cycles can hold a toggle more or less at each end.
dict for {clock period} $periods {
  if {![dict exists $net_activity $clock]} {
    fail "no activity for $clock"
  }
  set toggles [lindex [dict get $net_activity $clock] 0]
  if {$toggles == 0} {
    fail "$clock did not toggle in the window"
  }
  set measured [expr {2.0 * $window_ns / $toggles}]
  puts [format "clock %s: %d toggles in %.3f ns, %.4f ns a cycle, signed off at %.4f ns" \
          $clock $toggles $window_ns $measured $period]
  if {abs($measured - $period) > 2.0 * $period / $toggles} {
    fail "$clock ran at [format %.4f $measured] ns in the window, not at its signed-off [format %.4f $period] ns"
  }
}
set window_cycles [expr {$window_ns / [dict get $periods clk_flit]}]
if {$window_cycles < $min_window_cycles - 0.5} {
  fail [format "the window holds %.0f flit cycles, fewer than %d" $window_cycles $min_window_cycles]
}

# Pins take their net's activity
set design_nets [dict create]
foreach net [get_nets *] {
  dict set design_nets [string map {\\ {}} [get_full_name $net]] $net
}
set missing 0
set unknown_nets 0
dict for {name counts} $net_activity {
  lassign $counts toggles high unknown
  if {![dict exists $design_nets $name]} {
    incr missing
    continue
  }
  if {$unknown > 0} {
    incr unknown_nets
  }
  set pins [get_pins -quiet -of_objects [dict get $design_nets $name]]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / $duration}]
  }
}
puts "activity: [dict size $net_activity] nets in the window, $missing not in the layout, $unknown_nets unknown for a while"

# Power of every instance, and the share of pins that the activity set
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set instance_power [dict create]
set pin_count 0
set annotated 0
set no_liberty {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set signal_pins {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend signal_pins $pin
    }
  }
  # Fill, decap and tap cells have no Liberty view and no signal pin
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength $signal_pins] > 0} {
      lappend no_liberty $cell
    }
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  dict set instance_power $name [list $cell {*}$power]
  puts $table [join [list $name $cell {*}$power] \t]
  foreach pin $signal_pins {
    incr pin_count
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
close $table
if {[llength $no_liberty] > 0} {
  fail "no Liberty for [llength $no_liberty] instances ([lsort -unique $no_liberty])"
}
if {$pin_count == 0} {
  fail "no pins found"
}
set annotated_pct [expr {100.0 * $annotated / $pin_count}]
puts [format "annotated: %.2f %% of %d pins (at least %s)" $annotated_pct $pin_count $min_annotated]

# Groups as sign-off forms them: macros, then the clock network, then registers, then the rest.
# Clocks are created only now, so that the power above is computed without them, as in sign-off.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
# The macro views time the read as a combinational arc from the clock pin, which would carry the clock
# into the logic behind every macro. The arcs are cut for the grouping alone.
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst ref_name] in $macro_masters} {
    set_disable_timing $inst
  }
}
set group [dict create]
foreach inst [all_registers -cells] {
  dict set group [string map {\\ {}} [get_full_name $inst]] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set group [string map {\\ {}} [get_full_name [$pin instance]]] clock
  }
}
set sums [dict create]
foreach kind {clock sequential combinational macro} {
  dict set sums $kind {0.0 0.0 0.0 0.0}
}
set fixed_total 0.0
set macro_count 0
set by_macro [dict create]
dict for {name entry} $instance_power {
  lassign $entry cell internal switching leakage total
  if {$cell in $macro_masters} {
    if {![dict exists $fixed_mw $cell]} {
      fail "the specification gives no fixed power for the macro $cell"
    }
    set kind macro
    set fixed_total [expr {$fixed_total + [dict get $fixed_mw $cell]}]
    incr macro_count
    dict lappend by_macro $cell [expr {1e3 * $total}]
  } elseif {[dict exists $group $name]} {
    set kind [dict get $group $name]
  } else {
    set kind combinational
  }
  set sum {}
  foreach value [dict get $sums $kind] part [list $internal $switching $leakage $total] {
    lappend sum [expr {$value + 1e3 * $part}]
  }
  dict set sums $kind $sum
}

# Report
set rows {}
set all {0.0 0.0 0.0 0.0 0.0}
dict for {kind sum} $sums {
  lassign $sum internal switching leakage total
  set fixed [expr {$kind eq "macro" ? $fixed_total : 0.0}]
  set row [list $internal $switching $leakage $fixed [expr {$total + $fixed}]]
  lappend rows [format "%-14s %10.4f %10.4f %10.4f %10.4f %10.4f" $kind {*}$row]
  set all [lmap value $all part $row {expr {$value + $part}}]
}
set total [lindex $all 4]
set macro_rows {}
dict for {master powers} $by_macro {
  set count [llength $powers]
  set liberty [tcl::mathop::+ {*}$powers]
  set fixed [expr {$count * [dict get $fixed_mw $master]}]
  lappend macro_rows [format "%-20s %5d %10.4f %10.4f %10.4f" $master $count $liberty $fixed [expr {$liberty + $fixed}]]
}
set report [open $out_dir/idle_power.txt w]
foreach line [list \
    "level           $::env(IDLE_LEVEL)" \
    "activity        $activity_file" \
    [format "window          %.1f ns, %.0f flit cycles" $window_ns $window_cycles] \
    "corner          TT, parasitics $signoff_dir/parasitics/TT.spef" \
    [format "annotated pins  %.2f %% of %d" $annotated_pct $pin_count] \
    "" \
    [format "%-14s %10s %10s %10s %10s %10s" "group (mW)" internal switching leakage fixed total] \
    {*}$rows \
    [format "%-14s %10.4f %10.4f %10.4f %10.4f %10.4f" all {*}$all] \
    "" \
    [format "%-20s %5s %10s %10s %10s" "macro (mW)" count Liberty fixed total] \
    {*}$macro_rows \
    "" \
    "The fixed column is the specification's power of each of the $macro_count macros, charged whether or" \
    "not the macro is accessed."] {
  puts $line
  puts $report $line
}
close $report

if {$annotated_pct < $min_annotated} {
  fail [format "the activity sets only %.2f %% of the pins, under %s %%" $annotated_pct $min_annotated]
}
puts "PASS idle power [format %.3f $total] mW"
