# fec_rx before the clock tree

set block [ord::get_db_block]

# Macro clock pins off the tree
# The tree builder would give the 14 macro clock pins a tree of their own, clocked apart from the
# registers. They are taken off here and hung on the register tree once it stands (cts_post.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 861 "[$inst getName]/$pin is not connected"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# Clock wires are estimated on M5, where the tree will mostly run
set_wire_rc -clock -layer M5
