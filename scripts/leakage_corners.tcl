# Leakage and power of a signed-off level at one corner, by the split's cell groups and flavours

set corner $::env(POWER_CORNER)
set signoff $::env(POWER_SIGNOFF)
set platform $::env(POWER_PLATFORM)
set out $::env(POWER_OUT)

proc conditions {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set voltage ""
  set temperature ""
  while {($voltage eq "" || $temperature eq "") && [gets $channel line] >= 0} {
    regexp {^\s*nom_voltage\s*:\s*([-0-9.eE+]+)} $line -> voltage
    regexp {^\s*nom_temperature\s*:\s*([-0-9.eE+]+)} $line -> temperature
  }
  close $channel
  if {$voltage eq "" || $temperature eq ""} {
    error "[file tail $path] gives no nom_voltage or nom_temperature"
  }
  return [list $voltage $temperature]
}

# Groups and flavours of the split
set groups [dict create]
set macros [dict create]
set file [open $::env(POWER_GROUPS)]
gets $file header
if {$header ne "instance\tcell\tgroup\tflavour"} {
  error "$::env(POWER_GROUPS) does not start with the groups header"
}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell group flavour
  dict set groups $name [list $group $flavour]
  if {$group eq "macros"} {
    dict set macros $cell 1
  }
}
close $file

# Standard cells of the corner
# These are the files of the platform's corner lists. The FF corner also has a later SIMPLE_RVT
# file, which neither the flow nor sign-off reads, so the dates are given here and not globbed.
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "expected one $family $vt library at $corner under $lib_dir, found [llength $found]"
    }
    lappend libs [lindex $found 0]
  }
}
set corner_conditions {}
foreach lib $libs {
  lappend corner_conditions [conditions $lib]
}
if {[llength [lsort -unique $corner_conditions]] != 1} {
  error "the $corner libraries disagree on voltage and temperature: [lsort -unique $corner_conditions]"
}
lassign [lindex $corner_conditions 0] voltage temperature

# Macro views as sign-off read them. They are typical only and stand in at every corner.
set macro_libs [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {![llength $macro_libs]} {
  error "no macro Liberty under $signoff/power"
}
set macro_conditions {}
foreach lib $macro_libs {
  lappend macro_conditions [list [file tail $lib] {*}[conditions $lib]]
}

foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
foreach macro [dict keys $macros] {
  if {[llength [get_lib_cells -quiet */$macro]] == 0} {
    error "no Liberty of macro $macro among [join [lmap lib $macro_libs {file tail $lib}]]"
  }
}

# Layout and parasitics
set tech_lef [glob -nocomplain $platform/lef/asap7_tech_1x_*.lef]
if {[llength $tech_lef] != 1} {
  error "expected one technology LEF under $platform/lef"
}
read_lef [lindex $tech_lef 0]
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach macro [dict keys $macros] {
  read_lef $platform/lef/$macro.lef
}
read_def $signoff/layout/final.def
read_spef $signoff/parasitics/$corner.spef

# Port loads and the workload's activity, as sign-off set them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

set activity [dict create]
set file [open $signoff/activity/activity.tcl]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $file
if {![dict size $activity]} {
  error "no activity in $signoff/activity/activity.tcl"
}

# The file gives transitions per second, and -density counts per ns under these units.
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "activity on $annotated pins and ports"

# Power of every instance, summed by group and flavour
set scene [sta::cmd_scene]
set sums [dict create]
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $groups $name]} {
    error "instance $name is not in $::env(POWER_GROUPS)"
  }
  set key [dict get $groups $name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] instances sum_internal sum_switching sum_leakage sum_total
  dict set sums $key [list [incr instances] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
  incr count
}
if {$count != [dict size $groups]} {
  error "the layout has $count instances and the split [dict size $groups]"
}

# Result
set rows {}
set all_leakage 0.0
dict for {key values} $sums {
  lassign $key group flavour
  lassign $values instances internal switching leakage total
  set all_leakage [expr {$all_leakage + $leakage}]
  lappend rows [format {{"group": "%s", "flavour": "%s", "instances": %d, "internal_w": %.9e, "switching_w": %.9e, "leakage_w": %.9e, "total_w": %.9e}} \
    $group $flavour $instances $internal $switching $leakage $total]
}
set views {}
foreach entry $macro_conditions {
  lassign $entry name view_voltage view_temperature
  lappend views [format {{"file": "%s", "voltage": %s, "temperature": %s}} $name $view_voltage $view_temperature]
}
set file [open $out/leakage_$corner.json w]
puts $file "{\"corner\": \"$corner\", \"voltage\": $voltage, \"temperature\": $temperature,"
puts $file " \"libraries\": \[[join [lmap lib $libs {format {"%s"} [file tail $lib]}] {, }]\],"
puts $file " \"macro_libraries\": \[[join $views {, }]\],"
puts $file " \"rows\": \[\n  [join $rows ",\n  "]\n \]}"
close $file
puts [format "%s at %s V and %s C: %d instances, leakage %.4f mW" $corner $voltage $temperature $count \
  [expr {1e3 * $all_leakage}]]
