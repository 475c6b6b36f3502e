Stepping B: trial round on the base layout
==========================================

Run ``eco-trial``: ``make eco equiv-eco`` with ``eco/round_1.tcl`` on a copy of
the signed-off base layout (before its rebuild with the new pin plan), setup
guard band 40 ps, three threads.

At 892.9 ps the base layout meets setup by 15.1 ps at the slow corner, and four
endpoints lie under the guard band::

  u_registers.u_flit_registers.crc_errors[31]$_SDFFE_PP0P_/D   15.14
  u_crc.product_q[37]$_DFF_P_/D                                  29.66
  u_crc.product_q[50]$_DFF_P_/D                                  36.75
  u_registers.u_flit_registers.uncorrectable[31]$_SDFFE_PP0P_/D  39.30

The first is the error counter's increment chain (OR2 and OR3 cells, half of
them LVT), the others the CRC1 products through full adders. One pass of
threshold swaps took seven cells to SLVT (two OR cells, an XNOR2 and an OAI22
on the counter, an XOR2 and two FAx1 on the products). No cell changed
footprint, so nothing was placed or routed again and the flow's merge made the
GDS from the new DEF. The round took 8 s, and the whole ``make eco`` with GDS
and clock report 54 s. The equivalence checker proved the round's netlist equal
to the base netlist register by register in 5 s.

Figures from the clock report at 892.9 ps on extracted wires:

=============================  ==========  ==========
figure                         base        round 1
=============================  ==========  ==========
setup WNS, slow (ps)           +15.1       +45.5
setup WNS, fast (ps)           +264.3      +264.3
hold WNS, slow (ps)            +29.4       +29.4
hold WNS, fast (ps)            +9.1        +9.1
SLVT share of logic cells      0.92%       0.93%
instances touched              .           7 of 60,265
largest move (um)              .           0
=============================  ==========  ==========

Two runs outside the record tried the rest of the script. With a guard band
of 100 ps, 209 endpoints started under it and six passes swapped 641 cells,
leaving 21 endpoints between 95 and 100 ps, which neither upsizing nor
buffering improved. The slow-corner setup WNS rose to +95.6 ps and the
fast-corner hold fell from +9.1 to +5.8 ps. A run that upsized twelve cells by
hand on top of the swaps went through legalization (largest move 0.054 um),
incremental global routing of 36 nets and detailed routing with no violation,
and put back 4,346 fill cells.

Sign-off was not run on the round. The round's own timing after the swaps
read hold 3 ps better than a fresh session did, until the parasitics were
extracted again at the end. The guard band's value is not derived here.
