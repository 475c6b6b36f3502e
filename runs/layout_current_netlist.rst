Layout from the current netlist
===============================

Run ``layout-3``, 2026-12-20: ``make layout`` (placement, clock tree, routing,
finish and picture) from ``build/synth/fec_rx.v`` as it stands, with the
``scan_en`` repair below.

The first whole sign-off run (``signoff-1``) failed ``equiv`` and ``rtl`` on
the beat sequencer::

  fail registers: 115 of 15326 registers' next states differ from the synthesised netlist: u_sequencer.flit_hi[0], ...
  note: 48 registers of the synthesised netlist have no partner: u_sequencer.copy_enable, u_sequencer.copy_format[0], ...

The placement that the layout started from had been made at 17:31 from an
earlier netlist: the flow's copy (``1_2_yosys.v``) differs from the netlist
that synthesis wrote at 17:33, and the differences are the beat sequencer's
registers. So ``make layout`` now runs from the floorplan on, and the layout
follows the current netlist.

The same run failed ``electrical`` on 26 pins of the ``scan_en`` tree::

  fail slew/func/SS: 26 pins over; worst scan_en_branch_buffer_35/A 0.4405 ns (at most 0.32)

The stitch step marks the tree's buffers and nets ``dont_touch``, so no repair
had touched the root net, on which one BUFx12f drives 41 branch buffers
across the die. The nets are now freed for repair after the tree (the buffers
stay), which added one buffer. The worst branch input then has 37 ps.

===================================  =================  =================
figure                               layout-2           layout-3
===================================  =================  =================
WNS at global placement, 930.2 (ps)  -14.1              -157.4
setup WNS at 930.2 ps, routed (ps)   +60.0              +72.2
setup WNS at 892.9 ps, routed (ps)   +23.7              +50.8
hold WNS, fast, routed (ps)          +8.7               +8.1
shift hold WNS, fast, routed (ps)    +8.7               +8.1
skew at the flops, slow (ps)         21.0               27.8
worst scan_en branch slew (ps)       440                37
global-route overflow                2 tracks, 2 edges  1 track, 1 edge
router violations                    0                  0
standard cells (um2)                 10,595             10,522
===================================  =================  =================

The new netlist places 143 ps worse at 0.55 (an FAx1 sum behind an INVx1 on a
12 fF wire), and the repair after the tree still closes it with more margin
than before. The leftover global-route overflow is one track over the adjusted
capacity at the regfile pin edge, with free tracks, and detailed routing is
clean. It is left open.
