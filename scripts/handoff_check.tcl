# Hand-off views of one mode at one corner (SS or FF), timed alone against the sign-off figures

package require json

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set tolerance $::env(HANDOFF_TOLERANCE_PS)

# Sign-off figures
set file [open $::env(HANDOFF_REFERENCE)]
set figures [dict get [json::json2dict [read $file]] figures]
close $file

# Kit libraries of the corner at every Vt, and the SRAM views
set lib_dir $::env(HANDOFF_LIB_DIR)
set libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${corner}_nldm_2*]]
set macros {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64}
if {[info exists ::env(HANDOFF_MACROS)] && $::env(HANDOFF_MACROS) ne ""} {
  set macros $::env(HANDOFF_MACROS)
}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}
# The clock gate's arcs to GCLK carry a condition on ENA and SE, under which the timer passes no
# clock edge while either is held at 1 by case analysis (scan_en in shift mode). We read copies
# without that condition, so that the registers behind the gates stay timed.
set patched $views/check_libs
file mkdir $patched
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
    set lib $patched/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
    puts "[file tail $lib]: $count clock gate conditions removed"
  }
  read_liberty $lib
}

read_verilog $views/fec_rx.v
link_design fec_rx
read_spef $views/fec_rx.spef
read_sdc $::env(HANDOFF_SDC)

set failures 0

# Unclocked registers, missing port delays, loops
foreach problem [sta::check_timing_cmd 1 1 1 1 0 1 1] {
  set objects [lrange $problem 1 end]
  puts "[lindex $problem 0] ([llength $objects]): [lrange $objects 0 4]"
  incr failures
}

# Ports under a full false path, from the SDC's text
set file [open $::env(HANDOFF_SDC)]
set text [regsub -all {\\\n\s*} [read $file] { }]
close $file
set false_from {}
set false_to {}
foreach line [split $text \n] {
  if {![string match "set_false_path *" $line] || [regexp -- {-(setup|hold)\M} $line]} continue
  set ports [regexp -all -inline {get_ports \{([^\}]+)\}} $line]
  set names [lmap {match name} $ports {set name}]
  if {[regexp -- {-from\M} $line] && ![regexp -- {-to\M} $line]} {
    lappend false_from {*}$names
  } elseif {[regexp -- {-to\M} $line] && ![regexp -- {-from\M} $line]} {
    lappend false_to {*}$names
  }
}

# Unconstrained endpoints. Only those that nothing but a false-pathed port reaches are left out
# on purpose (scan ports in the functional mode, functional ports in shift).
set excused 0
set unconstrained {}
foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $problem 1 end] {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      if {$name in $false_to} {
        incr excused
        continue
      }
    } else {
      set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
      set outside [lmap start $starts {
        set start_name [get_full_name $start]
        if {$start_name in $false_from} continue
        set start_name
      }]
      if {[llength $starts] && ![llength $outside]} {
        incr excused
        continue
      }
    }
    lappend unconstrained $name
  }
}
puts "unconstrained endpoints: [llength $unconstrained], behind full false paths: $excused"
if {[llength $unconstrained]} {
  puts "  [lrange $unconstrained 0 9]"
  incr failures
}

# Worst slack against the sign-off figure of the same mode and corner
puts [format "%-6s %-6s %-3s %10s %10s %8s" check mode corner "here ps" "sign-off" "gap"]
foreach {check side} {setup max hold min} {
  set here [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    puts "$key is missing from the sign-off report"
    incr failures
    continue
  }
  set reference [expr {1000.0 * [dict get $figures $key]}]
  set gap [expr {$here - $reference}]
  puts [format "%-6s %-6s %-3s %10.1f %10.1f %8.1f" $check $mode $corner $here $reference $gap]
  if {abs($gap) > $tolerance} {
    incr failures
  }
}

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

if {$failures} {
  puts "FAIL $mode $corner: $failures problems (tolerance $tolerance ps)"
  exit 1
}
puts "PASS $mode $corner: constrained, slack within $tolerance ps of sign-off"
