Clock tree: macro clock taps
============================

Runs ``cts-1`` to ``cts-3``, 2026-12-20, on the placement at density 0.55.

The 14 macro clock pins come off the clock net before the tree is built and
go back on the register tree after it, about 50 ps ahead of the registers'
mean arrival, which covers their 50 ps of hold.

``cts-1`` hung each pin on the ungated tree net nearest to it, within 40 um.
It stopped at the CRC SRAMs, whose neighbours are all behind clock gates::

  [ERROR FLW-0862] No tree net of clk_flit within 40.0 um of u_crc.u_sram.u_ram_hi/clk

``cts-2`` allowed 100 um. The macros then came 100 to 170 ps late instead of
early. Four macros had been hung on one small tree net, whose long wires
loaded a BUFx12 with 136 fF::

     7  136.54  107.18   32.81  376.46 ^ clkbuf_5_6__f_clk_flit/Y (BUFx12_ASAP7_75t_L)
                494.68  218.03  594.49 ^ u_crc.u_sram.u_ram_hi/clk (fakeram_256x64)

From ``cts-3`` on, each macro gets a BUFx12 of its own at the chosen tree net,
which drives the wire to the macro. With the buffer's delay assumed (30 ps
slow, 17 ps fast) the leads still spread widely, since the wire after the
buffer was left out. A second round now chooses again with the delay that the
first one measured.

======================  =====================  ======================
lead (ps), slow / fast  one round (cts-3)      two rounds (layout-2)
======================  =====================  ======================
syndrome SRAMs          -11 to 52 / -27 to 26  25 to 71 / -1 to 30
regfiles                -11 to 46 / -25 to 25  47 to 74 / 26 to 38
CRC SRAMs               -9 to 35 / -26 to 7    84 to 95 / 43 to 51
======================  =====================  ======================

The first column is from the tree step's placement estimate, the second from
the routed design.

Syndrome SRAM 0 stays the latest, since the tree nets near the north-west
corner are few, and hold repair pads the rest there. On the layout from the
current netlist (``layout-3``) the routed leads are 38 to 112 ps slow and 9 to
53 ps fast: the tree step's estimate prices the long tap wires higher than
extraction, so the macros come out earlier than chosen. Not tried: choosing
the taps again on the global routes, or a tap buffer halfway to a far macro.
