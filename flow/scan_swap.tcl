# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of the same drive and Vt. SE goes to scan_en at once, so the
# netlist is functional in every step. SI stays open until the chains are stitched.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavor]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      utl::error FLW 801 "No scan flop for $name"
    }
    # The scan flop has two pins more, so the database cannot swap the master in place: a new
    # instance of the same name takes over the connections.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename "${inst_name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $name]} {
    lappend plain [$inst getName]
  }
}
puts "Scan swap: $swapped flops now SDFH"

# A register that is not a DFFHQN has no scan twin here and would be left out of every chain.
if {[llength $plain] > 0} {
  utl::error FLW 803 "[llength $plain] registers without a scan flop, such as [lindex $plain 0]"
}
