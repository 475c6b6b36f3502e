# fec_rx outline from the synthesized netlist: a utilization of cells after the scan swap and
# macros over the core (FEC_OUTLINE_UTILIZATION, the base's 46% where unset), a 2:1 die, and a
# 2.16 um margin (site, row and M4 track grids all meet there). With FEC_OUTLINE_MAX_DIE_UM2 set,
# the outline is the largest such die of at most that area instead.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set target 0.46
if {[info exists ::env(FEC_OUTLINE_UTILIZATION)] && $::env(FEC_OUTLINE_UTILIZATION) ne ""} {
  set target $::env(FEC_OUTLINE_UTILIZATION)
}
set max_die ""
if {[info exists ::env(FEC_OUTLINE_MAX_DIE_UM2)] && $::env(FEC_OUTLINE_MAX_DIE_UM2) ne ""} {
  set max_die $::env(FEC_OUTLINE_MAX_DIE_UM2)
}
set margin 2.16
set step 2.16

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {$scan_area + [area_of $scan_master] - [area_of $master]}]
    incr flops
  }
}
set total [expr {$cell_area + $scan_area + $macro_area}]
set wanted [expr {$total / $target}]

# Core height in steps of 2.16 um, width twice the height plus the margins, so that the die is 2:1
set best ""
for {set k 40} {$k < 120} {incr k} {
  set height [expr {$k * $step}]
  set width [expr {2 * $height + 2 * $margin}]
  set utilization [expr {$total / ($width * $height)}]
  if {$max_die ne ""} {
    if {($width + 2 * $margin) * ($height + 2 * $margin) <= $max_die} {
      set best [list $width $height $utilization]
    }
  } elseif {$best eq "" || abs($utilization - $target) < abs([lindex $best 2] - $target)} {
    set best [list $width $height $utilization]
  }
}
if {$best eq ""} { utl::error FLW 831 "No 2:1 outline of at most $max_die um2" }
lassign $best core_w core_h utilization

set report [open $::env(REPORT_DIR)/outline.txt w]
foreach line [list \
  [format "Cells in the netlist      %9.1f um2" $cell_area] \
  [format "Scan swap (%5d flops)   %9.1f um2" $flops $scan_area] \
  [format "Macros                    %9.1f um2" $macro_area] \
  [format "Total                     %9.1f um2" $total] \
  [expr {$max_die eq "" ? [format "Core at %.0f%%               %9.1f um2" [expr {100 * $target}] $wanted] \
    : [format "Die at most               %9.1f um2" $max_die]}] \
  [format "Core                      %.3f x %.3f um, %.1f um2, %.2f%%" $core_w $core_h \
    [expr {$core_w * $core_h}] [expr {100 * $utilization}]] \
  [format "DIE_AREA  = 0 0 %.3f %.3f" [expr {$core_w + 2 * $margin}] [expr {$core_h + 2 * $margin}]] \
  [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$core_w + $margin}] [expr {$core_h + $margin}]]] {
  puts $line
  puts $report $line
}
close $report
