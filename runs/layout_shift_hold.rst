Layout: hold in the shift mode
==============================

Runs ``layout-1`` and ``layout-2``, 2026-12-20: ``make cts route finish`` on
the placement at density 0.55, repair aimed at 892.9 ps.

``layout-1`` met the functional mode at both corners (+59.9 ps setup at
930.2 ps, +8.9 ps hold at the fast corner) but the shift mode missed hold at
the fast corner, from the scan inputs to the first flop of a chain::

  Startpoint: scan_in[1] (input port clocked by clk_flit)
  Endpoint: u_crc.u_sram.write_data_q[40]$_DFF_P_
  ...
           -16.84   slack (VIOLATED)

The flow's constraints (the functional file with ``scan_en`` freed) still
carried that file's full false paths on the stitched scan ports, so nothing
repaired them. ``flow/fec_rx_flow.sdc`` now turns those false paths into
setup-only ones while it sources the functional file, and the ports keep their
hold checks in the flow. The committed constraints are unchanged.

``layout-2`` also renamed the nets of the macro clock taps (see the sign-off
record). Figures from ``make clock-report`` on the routed design:

==================================  ==========  ==========
figure                              layout-1    layout-2
==================================  ==========  ==========
setup WNS at 930.2 ps, slow (ps)    +59.9       +60.0
setup WNS at 892.9 ps, slow (ps)    +23.6       +23.7
hold WNS, fast (ps)                 +8.9        +8.7
shift hold WNS, fast (ps)           -16.8       +8.7
shift hold TNS, fast (ps)           -133.5      0.0
skew at the flops, slow (ps)        19.7        21.0
router violations                   0           0
==================================  ==========  ==========

Global routing of ``layout-2`` ended with two gcell edges on M6, just east of
the regfile column at x 97 to 101 um, each one track over the adjusted
capacity, all with free tracks. ``layout-1`` had none. The nets
there are hold buffers and scan enables at the regfile pins, and detailed
routing closed without violations. This is left open, not repaired.
