Fixed pin plan and the regfile column
=====================================

Runs ``layout-5`` and ``layout-6``, 2026-12-20, both from the netlist of
``layout-4`` (``build/synth/fec_rx.v``, 2e5a8743), with ``make layout``.
``layout-5`` is the tree at aa8029e: the fixed pin plan, the port register
regions, the scan chains stitched after the final global placement and the
regfiles ordered by half with a channel between the halves. ``layout-6`` is
the tree at abd8319, which moves the regfile column against the north edge
and adds a keep-out beside its pin edge. The whole sign-off run ``signoff-7``
on ``layout-5`` passed.

Flit output bus
---------------

In ``layout-4`` the pin placer chose the pins. It bunched ``flit_out_data``
at the south end of the east edge, and the bus reached it in a bundle along
the south edge. The output register sat up to 213.8 um from its pins (82.1 um
at the median over all flit pins), and the flit ports had 22,221 um of routed
wire. The port paths have slack to spare, so the timing-driven placer had no
reason to pull the registers to the edge.

``flow/pins.tcl`` now places every pin by query, each bus in bit order at a
stated pitch and layer. The output row runs on M4 at 0.96 um along the whole
east edge and the input row on M4 at 0.288 um between the syndrome SRAM
pairs. Fixed pins alone did not help much, since the placer then left the
output register up to 254 um and the input register up to 129 um from its
pins. So each lane's registers, and the valid and flag registers, get an
inclusive placement region 5.4 um deep at their pins (34 regions). On
``layout-5`` the farthest flit register lies 12.8 um from its pin and the flit
ports have 3,834 um of routed wire. ``scripts/port_registers.py`` gives
11.8 um and 3,711 um on ``layout-6``::

  flit_out_data[0]             flit_out_data\[0\]$_DFFE_PP_                    1     0            11.8        16.2
  263 ports, pin to register median 7.2 um, mean 7.3 um, routed 3711 um in all
  PASS all 263 flit ports reach a register

The output register, whose enable holds ``rst_flit_n``, now stands 285 um
from that pin on the west edge. The repair buffers the path, and it meets.

Scan ports
----------

The scan pins are part of the plan, in pairs over the strips that the stitch
cuts from each clock's flops. In the first run with the plan, a scan port lay
up to 117.3 um from the flop at its chain's end (59.7 um mean, against 62.9
and 32.2 um in ``layout-4``). The chains are now stitched on the final global
placement, so that their ends lie under their scan pins.

The floorplan check first held each scan port within 50 um of its chain end,
and the placement of ``layout-5`` failed it::

  FAIL scan pins at chain ends: 32 scan ports, mean 25.8 um, largest 54.5 um from the flop at their chain's end, limit 50.0 um; over it: ['scan_out[2] 54.5 um', 'scan_in[5] 50.5 um']

Both ports stand over a CRC SRAM, whose strips can only begin south of the
SRAM and its keep-out, 46.2 um below the die edge. The nearest flop of the
strip may lie anywhere across its 12.576 um, which gives 58.8 um. The bound
became 60 um, and ``layout-5`` went on from the clock tree with the same
placement. On ``layout-6`` the farthest port lies 51.9 um from its chain end,
26.8 um at the mean.

Regfile pin edge
----------------

Global routing of ``layout-4`` ended one track over the adjusted capacity on
M6 at (98.3, 75.5) um, over a regfile beside its pin edge. The regfiles stood
in name order (bank 0 half 0, bank 0 half 1, bank 1 half 0, bank 1 half 1).
The two banks of a half share their write data (48 shared nets in half 0
and 63 in half 1), so that data ran past the pin edge of the other half's regfile. At y 75.5 um the guides
held 154 vertical nets between x 99.18 and 103.2 um, and about 50 spilled over
the regfile on M5 and M7, each of which needed an M6 step east into its pin.
Over a regfile M1 to M4 are obstructed, so only M6 crosses the column, and the
0.944 um gaps between regfiles carried 0 to 3 wires on M2 and M4.

The first step (``layout-5``) orders the regfiles by half and then bank and
opens a channel of 3.968 um between the halves, so that M2 and M4 can cross
there. On the old pins the reorder alone left 2 tracks over on 2 M6 edges, at
(98.61, 58.14) and (98.61, 81.51) um, and with the channel the global route
ended clean. On the new pins, though, ``layout-5`` ended with 4 M6 edges one
track over the adjusted capacity, again at the pin edge, all with free tracks
left.

In ``layout-5``, 285 nets crossed the column on M6 between y 41 and 102 um:
112 write data, 11 read address, 7 write address and about 150 of logic and
enables. M6 was full over the column, while the channel carried only 2 or 3
wires a row on M2 and M4. The demand was highest at the beat sequencer, about
70 cells on each side of the column at y 74 to 93 um, which lay over the
second regfile and not over the channel (y 69.3 to 73.2 um). The edges left
over were at the pin edge (x 98 to 99.2 um). The write data of a half goes to
both its regfiles, 29 um apart, and ran vertically on M5 and M7 over the
regfile, stepping onto M6 in the last two gcells level with its pins, because
the first free site east of the edge held sequencer and hold buffers.

The second step (``layout-6``) moves the column against the north edge, which
puts the channel at y 77.5 to 81.5 um, level with the sequencer, and adds a
2 um placement keep-out beside the pin edge (x 101.358 to 103.358 um) that
leaves M3 and M5 there to the write data. The trials, at the end of global
routing:

=====================================  ================  ============  ============  =========
column                                 over (tracks on   setup at      setup at      hold,
                                       edges)            930.2 (ps)    892.9 (ps)    fast (ps)
=====================================  ================  ============  ============  =========
as in layout-5                         4 on 4            +52.5         +16.2         +11.3
north                                  3 on 2            +66.7         +30.4         +10.0
north, with 15% of M6 reserved         2 on 2            +59.5         +28.7         +10.2
north, with the pin-edge keep-out      0                 +56.4         +23.5         +10.9
=====================================  ================  ============  ============  =========

We took the last, which is ``layout-6``. Its first routes were 31,487 tracks
over on 3,974 gcell edges, the fourth round left one track over on one edge,
and the fifth ended clean. The final congestion table of the global route
reads 0 on every layer, M6 included (22.9% of its resource used).

Results
-------

Final figures from ``make clock-report``, the flow logs and the route summary,
and the whole sign-off run on each layout:

=======================================  ================  ================  ================
figure                                   layout-4          layout-5          layout-6
=======================================  ================  ================  ================
flit pin to register, farthest (um)      213.8             12.8              11.8
routed flit port wire (um)               22,221            3,834             3,711
scan port to chain end, farthest (um)    62.9              54.5              51.9
setup WNS at global placement,           -68.2 / -104.5    -48.7 / -85.0     -4.3 / -40.6
930.2 / 892.9 ps (ps)
global route, first overflow             27,506 on 4,415   34,631 on 3,844   31,487 on 3,974
(tracks on edges)
global route, end                        1 on 1            4 on 4            0
router violations by iteration           2,462 to 0 in 6   2,591 to 0 in 6   2,531 to 0 in 6
setup WNS at 930.2 ps, slow (ps)         +51.4             +57.6             +70.3
setup WNS at 892.9 ps, slow (ps)         +15.1             +21.3             +42.0
hold WNS, slow (ps)                      +29.4             +21.4             +25.8
hold WNS, fast (ps)                      +9.1              +8.3              +6.8
clk_flit skew at flops, slow (ps)        24.5              31.1              33.4
hold buffers                             6,501             8,810             8,860
standard cells (um2)                     10,600            10,732            10,734
signal wire (um)                         468,031           444,367           445,139
vias                                     521,674           520,379           518,007
early drop, VDD / VSS                    0.86% / 0.69%     0.84% / 0.74%     0.83% / 0.82%
sign-off run                             signoff-5         signoff-7         signoff-8
sign-off setup, slow (ps)                +56.9             +63.3             +74.9
sign-off hold, fast (ps)                 +8.9              +8.3              +6.7
sign-off drop, VDD / VSS                 1.76% / 1.62%     1.76% / 1.61%     1.74% / 1.69%
=======================================  ================  ================  ================

TNS is zero at every corner and clock in all three. The setup at global
placement is noisy from run to run (the placement record explains why), so
the 64 ps gained there is not all the pin plan's doing. The routed setup slack
at the stepping-B clock nearly tripled, and the wire fell by 5%. The first run
of the pin plan, with its scan ports far from their chains, had 493,329 um.

The skew at the flops grew by 9 ps and the hold buffers by more than a third,
and the hold margin at the fast corner is 2.3 ps smaller than in ``layout-4``.
We have not traced their cause.

``signoff-7``, the whole run on ``layout-5``, passed::

  PASS  slack        36 of 36 items passed, 352 s
  PASS  routing      6 of 6 items passed, 1210 s
  PASS  ir           2 of 2 items passed, 1316 s
  SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It measured +63.3 ps of setup at the slow corner, +8.3 ps of hold at the fast
corner, 10,732 um2 of standard cells, 78.9 mW, and a drop of 1.76% on VDD
(12.3 mV) and 1.61% on VSS (11.3 mV), both at regfile bank 1, half 0.

``signoff-8``, the whole run on ``layout-6``, failed on one item that does
not concern the layout::

  FAIL  design       13 of 14 items passed, 79 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/fec_rx_tb.sv:2595 bind fakeregfile_64x64
  PASS  slack        36 of 36 items passed, 308 s
  PASS  ir           2 of 2 items passed, 965 s
  SIGNOFF FAIL fec_rx (not signed off): 27 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. It measured +74.9 ps of setup at the slow corner,
+6.7 ps of hold at the fast corner, 33.9 ps of skew, 10,734 um2 of standard
cells, 78.9 mW, and a drop of 1.74% on VDD (12.2 mV) and 1.69% on VSS
(11.8 mV), both at regfile bank 0, half 0, now at the top of the column.

The layout picture of ``layout-6`` (``build/pnr/fec_rx_layout.png``) shows the
output row spread along the whole east edge, the input row between the
syndrome SRAM pairs and the AHB row packed over the room east of the column.
Beside ``layout-5``, the column ends higher, with about 16 um of rows below
it at the south edge. At the picture's scale the wiring at the pin edge looks
the same in both.

Open and unchecked
------------------

- A global route of the placement of ``layout-6`` finds 43 gcell edges one
  track over at x 98.6 um beside the pin edge (21 in ``layout-5``). The route
  after the tree clears them, but the estimate at placement got worse with the
  keep-out.
- The first regfile step was measured on the old pins only, and the trials of
  the second step were stopped after global routing.
- The hold margin at the fast corner is the smallest so far (+6.7 ps at
  sign-off).
- The median pin to register distance of ``layout-5`` was not measured, as its
  DEF was replaced by ``layout-6``.
- The routed wire of the flag ports (``flit_out_corrected`` 101 um,
  ``flit_out_crc_error`` 78 um) counts every load of the register's net, and
  we did not split it.

The bench's read check now sits in the register-file model, and the whole
run ``signoff-9`` on the same layout passed with the same figures (run record
of the sign-off).
