Integration notes
=================

``fec_rx`` is one flat hard block. The I/O die places eight copies, one per
x2 port of the bifurcated x16 root port, each between its logical PHY slice
and its link layer. This note covers what the chip team needs to place, wire,
program and time it. Ports and registers are defined in the interface
specification, and the function in the specification.

Revisions
---------

Five revisions of the block are delivered, with the same floorplan, pins and
clock tree, so that one slot in the floorplan and one set of wiring serves all
five. The base and steppings B, C and E also share one netlist. Stepping D adds
the first-error log to stepping C's netlist, and its clock tree has the log's
flops as 35 more sinks. The compact derivative is delivered beside them for the
next I/O die. It has its own outline, pins, M7 bands and supply pins, which are
given in section "Compact derivative". Its mask set with spare cells
(``fec_rx_compact_s``) and the metal-only change on that mask set
(``fec_rx_compact_m``) have the compact's outline, pins, bands and supply
pins, and are described in section "Spare cells and the metal-only change".
The derivative with merged memories (``fec_rx_merged``) has seven macros, a
netlist and layout of its own and its own outline, pins, bands and supply
pins, given in section "Derivative with merged memories".

=============  ============  ==========================================================
revision       ``clk_flit``  use
=============  ============  ==========================================================
base           1.075 GHz     with the logical PHY in its standard gearbox mode
stepping B     1.12 GHz      only once the PHY's faster gearbox mode is qualified, since
                             the flit rate follows the PHY's clock
stepping C     1.2 GHz       as stepping B, for a PHY gearbox mode that runs the flit
                             clock at 1.2 GHz; a speed grade of the same block
stepping D     1.2 GHz       as stepping C, where firmware correlates FEC failures with
                             the PHY's lane margining and reads the first-error log
stepping E     1.12 GHz      in place of stepping B, with the same abstract, pins and
                             timing budgets and 0.19 mW less power (section Power)
compact        1.12 GHz      in the next I/O die's smaller engine slice, on the same
                             condition as stepping B
compact_s      1.12 GHz      as the compact derivative, the mask set with spare cells,
                             so that a late fix can be made in metal alone
compact_m      1.12 GHz      as the compact derivative, where software needs error
                             counts that never wrap (the four error counters saturate)
merged         1.12 GHz      on the same condition as stepping B, where the floorplan
                             wants fewer macros: the delay buffer in two 128x64 register
                             files and the CRC sets in one 256x128 SRAM
=============  ============  ==========================================================

Stepping B is the base database after timing rounds (the physical design's
section on them), signed off at 892.9 ps. Stepping E is stepping B's database
after power-recovery rounds that swap cells to a higher threshold or a
smaller drive, also at 892.9 ps. Its LEF is byte for byte stepping B's (both
built by ``make handoff``, compared with ``cmp``), so it drops into stepping
B's place on the die with the same wiring. Stepping C is stepping B's database
after further timing rounds, signed off at 833.3 ps. Stepping D is stepping
C's database after a functional round that adds the log, also at 833.3 ps.
Their ports, timing budgets as fractions of the period, registers and
programming are those of the base, except for the log's registers in
stepping D. Each revision's views carry only its own period.

Placement and wiring
--------------------

The flit input pins are on the west edge, facing the logical PHY, and the
flit output pins are on the east edge, facing the link layer. The AHB-Lite
port, ``clk_fab``, ``rst_fab_n`` and the scan ports are on the north edge.
``clk_flit`` and ``rst_flit_n`` enter on the west edge with the flit data.

Every pin has a fixed place, and every bus runs in bit order. The table gives
the centre of each pin, measured from the lower-left corner of the die
(285.12 x 142.56 um), along the edge: y on the west and east edges, x on the
north edge. Pins on M4 are 0.084 um deep and 0.024 um wide, pins on M5
0.024 um wide and 0.084 um deep, and each touches the die edge. Within a row
the pins follow in the order listed at the stated pitch, so that pin ``n`` of
a row lies at the first centre plus ``n`` pitches. Bit 0 of the flit buses is
at the south end of its edge, so ``flit_in_data[j]`` and ``flit_out_data[j]``
run the same way and no lane crosses another between the PHY and the link
layer.

======  =====  ========  ==========================================  ============  ============
edge    layer  pitch     pins in order                               first (um)    last (um)
======  =====  ========  ==========================================  ============  ============
west    M4     0.288 um  ``flit_in_data[0]`` to ``[127]``,           y 52.572      y 90.012
                         ``flit_in_valid``, ``rst_flit_n``,
                         ``clk_flit``
east    M4     0.960 um  ``flit_out_data[0]`` to ``[127]``,          y 7.452       y 135.132
                         ``flit_out_valid``, ``flit_out_first``,
                         ``flit_out_last``, ``flit_out_corrected``,
                         ``flit_out_uncorrectable``,
                         ``flit_out_crc_error``
north   M5     0.192 um  ``clk_fab``, ``rst_fab_n``, ``ahb_hsel``,   x 100.524     x 117.996
                         ``ahb_hready``, ``ahb_htrans[0]`` and
                         ``[1]``,
                         ``ahb_hwrite``, ``ahb_hsize[0]`` to
                         ``[2]``,
                         ``ahb_hreadyout``, ``ahb_hresp``,
                         ``ahb_haddr[0]`` to ``[15]``,
                         ``ahb_hwdata[0]`` to ``[31]``,
                         ``ahb_hrdata[0]`` to ``[31]``
north   M5     4.800 um  ``scan_in[0]``, ``scan_out[0]``,            x 38.220      x 52.620
                         ``scan_in[15]``, ``scan_out[15]``
north   M5     2.400 um  ``scan_in[1]``, ``scan_en``,                x 92.652      x 97.452
                         ``scan_out[1]``
north   M5     6.288 um  ``scan_in[2]``, ``scan_out[2]``,            x 122.412     x 279.612
                         ``scan_in[3]`` and on to ``scan_out[14]``
======  =====  ========  ==========================================  ============  ============

For example, ``flit_out_data[64]`` is pin 64 of the east row, at
y = 7.452 + 64 x 0.96 = 68.892 um, and ``ahb_hwdata[0]`` is pin 28 of the AHB
row, at x = 100.524 + 28 x 0.192 = 105.900 um. The south edge has no pins.

Signal routing stays on M2 to M7. A third of the M7 tracks, in vertical bands
of 6.4 um every 19.2 um across the whole block, is left free for the PHY lane
buses that cross to the next slice; the abstract carries these bands as
obstructions. M8 and M9 carry only power. The supply pins are on M9.

Clocks and resets
-----------------

``clk_flit`` runs at 1.075 GHz in the base revision and at 1.12 GHz in
stepping B. ``clk_fab`` runs at 400 MHz and has no phase relation to
``clk_flit``; every crossing is inside the block. The port budgets assume that
the top delivers each clock with the latency of the block's own tree in the
timing model, and that the PHY and the link layer are timed to the same
clock.

Both resets are active low and must be released synchronously to their own
clock. ``rst_flit_n`` is shared with the logical PHY, so that the first valid
beat after it rises is beat 0 of a flit. The link layer's retrain asserts it
when framing is lost. ``rst_fab_n`` is the fabric's HRESETn.

Programming sequence
--------------------

The engine leaves reset disabled and takes no flit until software enables it.

1. Write the syndrome matrices of each format used (eight 32-bit parts per
   256-bit word, four macros, 64 words).
2. Write the CRC sets used (four parts per 128-bit row, 99 rows per set).
3. Write ``FMTn_CW01`` and ``FMTn_CW2`` of each format used.
4. Write ``CTRL`` with ``ENABLE`` and the format. The CRC set reloads in about
   100 cycles, during which at most 8 flits leave unchecked with
   ``flit_out_crc_error`` set.

To change the matrices, clear ``ENABLE``, poll ``STATUS.BUSY`` until it is 0,
write the matrices and enable again. A matrix write while the engine is
enabled or busy is answered with ERROR and not made. If ``STATUS.BUSY`` stays
1, a flit was cut off by a link stop; a retrain (``rst_flit_n``) clears it.

After a flit-domain reset the block restores its own configuration copy and
reloads its CRC set, and ``RESET_STATUS.FLIT_RESET_SEEN`` is set. AHB
transfers that need the flit domain get ERROR while that domain is in reset
and for up to 16 fabric cycles after it, and must be retried.

Flits leaving the block
-----------------------

A flit leaves 25 cycles after its last beat arrived, as 16 consecutive beats.
The link layer reads the verdict with the last beat: ``flit_out_crc_error``
asks for a replay, ``flit_out_uncorrectable`` marks a flit whose FEC failed
(its CRC check then normally fails as well), and ``flit_out_corrected`` is for
statistics. The counters ``FLITS``, ``CORRECTED``, ``UNCORRECTABLE``,
``CRC_ERRORS`` and ``UNCHECKED`` give the same figures to software.

First-error log in stepping D
-----------------------------

Stepping D is stepping C with a log of the first failing flit, at the same
1.2 GHz flit clock and with the same pins. A flit fails when it is counted in
``UNCORRECTABLE`` or ``CRC_ERRORS``. The log takes the first such flit after a
flit reset or a write to ``COUNTER_CLEAR`` and keeps it until the next one, so
software that clears the counters also re-arms the log. ``STATUS`` bit 7
(``ERROR_LOGGED``) tells whether a flit is logged, bits 8 and 9 whether it went
into ``UNCORRECTABLE``, ``CRC_ERRORS`` or both, and ``ERROR_FLIT`` at 0x0124
gives its number, which is ``FLITS`` as it read just before that flit was
counted. It counts from 0 at the clear or reset, so the sixth flit sent after
a clear reads 5. On the base and steppings B and C the three bits read 0 and
0x0124 is unmapped, so firmware written for stepping D finds nothing logged
there.

A flit reset between the read of ``STATUS`` and the read of ``ERROR_FLIT``
empties the log, and the second read then returns 0 with OKAY. Firmware
therefore clears ``RESET_STATUS.FLIT_RESET_SEEN``, reads ``STATUS`` and then
``ERROR_FLIT``, and finally reads ``RESET_STATUS``. If ``FLIT_RESET_SEEN`` is
set again, or either read ended with ERROR, it discards the pair and starts
over. *Todiramphus-FEC interface*, section "First-error log in stepping D",
gives the sequence with its reasons and the outcome of every request that can
meet the log.

Test
----

Scan is full scan in 16 chains, 15 on ``clk_flit`` and one on ``clk_fab``,
with ``scan_en`` as the shift enable and the clock gates' test enable. Both
clocks run at 100 MHz in shift. The SRAMs are disabled while ``scan_en`` is
high. Chain lengths and the order of each chain are written by the flow with
the netlist.

Compact derivative
------------------

The compact derivative (level ``fec_rx_compact``) is the base block laid out
again in a smaller die for the next I/O die's engine slice, with the same
function, netlist, ports, registers and programming, and the same timing
budgets as fractions of the period. Like stepping B it is signed off at
892.9 ps (1.12 GHz), in the sign-off run ``signoff-compact2``. The rest of this
note holds for it as written, apart from the outline, pins, M7 bands and
supply pins given here.

The die is 250.56 x 125.28 um, a 2:1 rectangle with the long side east-west,
and the core is 246.24 x 120.96 um, 2.16 um inside the die on every side.

The pins keep the base's edges, layers, shapes and order, and bit 0 of each
flit bus is again at the south end of its edge. The flit rows have finer
pitches than in the base. The input row must fit between the keep-outs of the
two syndrome SRAM pairs on the west edge, a window of 23.36 um, and uses every
third M4 track. The output row is tightened until it stays within the core
height. On the north edge the AHB row and the first two scan rows keep their
places from the base, and the scan row over the CRC array is closed up to
4.944 um. As for the base, the table gives the centre of each pin, measured
from the lower-left corner of the die.

======  =====  ========  ==========================================  ============  ============
edge    layer  pitch     pins in order                               first (um)    last (um)
======  =====  ========  ==========================================  ============  ============
west    M4     0.144 um  ``flit_in_data[0]`` to ``[127]``,           y 53.292      y 72.012
                         ``flit_in_valid``, ``rst_flit_n``,
                         ``clk_flit``
east    M4     0.864 um  ``flit_out_data[0]`` to ``[127]``,          y 5.196       y 120.108
                         ``flit_out_valid``, ``flit_out_first``,
                         ``flit_out_last``, ``flit_out_corrected``,
                         ``flit_out_uncorrectable``,
                         ``flit_out_crc_error``
north   M5     0.192 um  ``clk_fab`` to ``ahb_hrdata[31]``, in the   x 100.524     x 117.996
                         base's order
north   M5     4.800 um  ``scan_in[0]``, ``scan_out[0]``,            x 38.220      x 52.620
                         ``scan_in[15]``, ``scan_out[15]``
north   M5     2.400 um  ``scan_in[1]``, ``scan_en``,                x 92.652      x 97.452
                         ``scan_out[1]``
north   M5     4.944 um  ``scan_in[2]``, ``scan_out[2]``,            x 121.740     x 245.340
                         ``scan_in[3]`` and on to ``scan_out[14]``
======  =====  ========  ==========================================  ============  ============

For example, ``flit_out_data[64]`` is pin 64 of the east row, at
y = 5.196 + 64 x 0.864 = 60.492 um, and ``flit_in_data[64]`` is at
y = 53.292 + 64 x 0.144 = 62.508 um. In the final DEF of ``layout-compact-5``
the shape of ``flit_out_data[64]`` is centred at (250.518, 60.492) um, half its
0.084 um depth in from the east edge, and the other 389 signal pins lie at the
places of the table as well. The south edge has no pins.

Signal routing stays on M2 to M7, and M8 and M9 carry only power. The M7 bands
keep the base's period but are one track wider. There are 13 vertical bands of
6.464 um (101 tracks), one every 19.2 um from 6.4 um off the west die edge,
each over the full die height. The first runs from x = 6.4 to 12.864 um and
the last from x = 236.8 to 243.264 um. Together they reserve 1,313 of the die's
3,915 M7 tracks for the PHY lane buses, where bands as wide as the base's would
give 1,300, less than a third. The abstract carries the bands as openings in
its M7 obstruction, as for the base.

The supply pins are M9 straps 1.6 um wide that run over the core height, from
y = 2.151 to 123.129 um. The VSS straps are centred at x = 8.0 + 19.2k um and
the VDD straps at x = 11.2 + 19.2k um, for k = 0 to 12. That gives 13 straps
of each, the last pair at x = 238.4 um (VSS) and 241.6 um (VDD).

Spare cells and the metal-only change
-------------------------------------

``fec_rx_compact_s`` is the compact derivative laid out again with spare
gates, signed off at 892.9 ps in ``signoff-compact-s2``. To the integrator it
is the compact derivative: the same function, registers, outline, pins, M7
bands, supply pins and timing budgets. It holds 79 spare clusters of twelve
gates (two ``INVx1``, ``BUFx2``, two ``NAND2xp5``, two ``NOR2xp33``,
``NAND4xp75``, ``NOR4xp75``, ``AOI22xp5``, ``XOR2xp5`` and ``AO22x1``) with a
tie-high and a tie-low cell each, 97.9 um2 in all (0.95% of the cell area).
The clusters stand on a 20 um grid over the free rows, on a 10 um grid beside
the register block, sequencer and output flags, and on a 5 um grid beside the
flit-side counters. There is no spare flop, so a fix that needs new state takes
a full mask set.

``fec_rx_compact_m`` makes the four error counters saturate (*Todiramphus-FEC
interface*, section "Register map") by reconnecting 52 of the spares in metal and
vias. Every cell, fill and tie included, keeps its master and place, and the
pins, outline and clock tree are those of ``fec_rx_compact_s``, which the
sign-off run ``signoff-compact-m2`` holds with its frozen table. A comparison
of the two GDS files, layer by layer (``make mask-list-compact-m``), gives the
masks that the change needs:

==========  ================  ======================================
layer       GDS layer         differs from ``fec_rx_compact_s``
==========  ================  ======================================
M1, V0      19/0, 18/0        no
V1          21/0              yes
M2          20/0              yes
V2          25/0              yes
M3          30/0              yes
V3          35/0              yes
M4          40/0              yes
V4          45/0              yes
M5          50/0              yes
V5          55/0              yes
M6          60/0              yes
V6          65/0              yes
M7          70/0              yes
V7 to M9    75/0 to 90/0      no
others      base layers       no
==========  ================  ======================================

The change therefore takes the twelve metal and via masks from V1 to M7 and
none of the base layers, M1, or the supply layers V7 to M9. The 231 nets that
the change touches were routed again whole, and 53 of them run partly on M5
to M7.

Derivative with merged memories
-------------------------------

``fec_rx_merged`` has the base's ports, registers, programming and timing
budgets as fractions of the period, and is signed off at 892.9 ps (1.12 GHz)
in the sign-off run ``signoff-merged3`` (layout ``layout-merged-3``). Software
and the link layer see no difference from the base. The rest of this note
holds for it as written, apart from the macros, outline, pins, M7 bands and
supply pins given here.

=======================  =====  ==================================================  ==========
macro                    count  instances                                           power (mW)
=======================  =====  ==================================================  ==========
``fakeram7_64x256``      4      ``u_syndromes.g_sram[0..3].u_sram.u_macro``         4.0 each
``fakeregfile_128x64``   2      ``u_delay_buffer.g_half[0..1].u_regfile.u_macro``   3.0 each
``fakeram_256x128``      1      ``u_crc.u_sram.u_ram``                              0.6
=======================  =====  ==================================================  ==========

The powers are the planned figures that the drop analysis charges, since the
specification gives none for the two new macros. The die is
280.80 x 140.40 um, a 2:1 rectangle with the long side east-west, and the
core is 276.48 x 136.08 um, 2.16 um inside the die on every side.

The pins keep the base's edges, layers, pitches, shapes and order, with bit 0
of each flit bus at the south end of its edge. The table gives the centre of
each pin row's first and last pin from the lower-left corner of the die.

======  =====  ========  ==========================================  ============  ============
edge    layer  pitch     pins in order                               first (um)    last (um)
======  =====  ========  ==========================================  ============  ============
west    M4     0.288 um  ``flit_in_data[0]`` to ``[127]``,           y 51.468      y 88.908
                         ``flit_in_valid``, ``rst_flit_n``,
                         ``clk_flit``
east    M4     0.960 um  ``flit_out_data[0]`` to ``[127]``,          y 6.348       y 134.028
                         ``flit_out_valid`` to
                         ``flit_out_crc_error``
north   M5     0.192 um  ``clk_fab`` to ``ahb_hrdata[31]``, in the   x 100.524     x 117.996
                         base's order
north   M5     4.800 um  ``scan_in[0]``, ``scan_out[0]``,            x 38.220      x 52.620
                         ``scan_in[15]``, ``scan_out[15]``
north   M5     2.400 um  ``scan_in[1]``, ``scan_en``,                x 92.652      x 97.452
                         ``scan_out[1]``
north   M5     6.096 um  ``scan_in[2]``, ``scan_out[2]``,            x 122.268     x 274.668
                         ``scan_in[3]`` and on to ``scan_out[14]``
======  =====  ========  ==========================================  ============  ============

For example, ``flit_out_data[64]`` is at y = 6.348 + 64 x 0.96 = 67.788 um.
The south edge has no pins.

Signal routing stays on M2 to M7, and M8 and M9 carry only power. The M7 bands
keep the base's width and period but start at 4.8 um off the west die edge,
so that 15 whole bands of 6.4 um (100 tracks) fit, the first from x = 4.8 to
11.2 um and the last from x = 273.6 to 280.0 um. They reserve 1,500 of the
die's 4,388 M7 tracks.

The supply pins are M9 straps 1.6 um wide over the core height, from
y = 2.151 to 138.249 um. The VSS straps are centred at x = 8.0 + 19.2k um for
k = 0 to 14 (15 straps, the last at 276.8 um) and the VDD straps at
x = 11.2 + 19.2k um for k = 0 to 13 (14 straps, the last at 260.8 um).

Power
-----

The I/O die carries eight engines, so the chip's budget needs each engine's
power at work and at rest and its leakage at every corner. The tables give
them for the base, stepping B and stepping E. Every figure is at the
sustained workload of the bench unless it says idle, at the typical corner
(TT, 0.70 V, 25 C), on the final netlist with its extracted parasitics.

=====================================  ==============  ==============  ==============
one engine (mW)                        ``fec_rx``      ``fec_rx_b``    ``fec_rx_e``
=====================================  ==============  ==============  ==============
flit clock                             0.9302 ns       0.8929 ns       0.8929 ns
workload, total                        78.64 *         80.75 *         80.50 *
  macros, fixed powers                 22.60 *         22.60 *         22.60 *
  macros, Liberty views                42.02 *         43.71 *         43.69 *
  standard cells                       14.02           14.45           14.21
idle, total                            69.02 *         70.88 *         70.88 *
  macros (fixed powers and Liberty)    64.37 *         66.07 *         66.07 *
  standard cells                       4.64            4.82            4.81
leakage, TT (0.70 V, 25 C)             1.319 *         1.319 *         1.314 *
leakage, SS (0.63 V, 100 C)            1.587 *         1.587 *         1.559 *
leakage, FF (0.77 V, 0 C)              1.308 *         1.308 *         1.305 *
  of it standard cells, SS             0.298           0.298           0.270
=====================================  ==============  ==============  ==============

======================================  ==============  ==============  ==============
eight engines (mW)                      ``fec_rx``      ``fec_rx_b``    ``fec_rx_e``
======================================  ==============  ==============  ==============
workload                                629.1 *         646.0 *         644.0 *
idle                                    552.1 *         567.1 *         567.0 *
leakage, TT / SS / FF                   10.6 / 12.7 /   10.6 / 12.7 /   10.5 / 12.5 /
                                        10.5 *          10.5 *          10.4 *
======================================  ==============  ==============  ==============

Figures marked * are estimates, because they rest on the SRAMs' typical-only
views or on the specification's macro powers (4.0 mW for each
``fakeram7_64x256``, 1.5 mW for each ``fakeregfile_64x64``, 0.3 mW for each
``fakeram_256x64``). Those fixed powers are charged whether a macro is
accessed or not, so they are the same at idle as at work. The macros' leakage
(1.289 mW) comes from the typical views at every corner. The standard cells'
figures rest on the kit's Liberty alone.

At work, sign-off splits stepping B's 80.75 mW as follows (stepping E beside
it):

===================================  ======  ==============  ==============
group (mW)                           cells   ``fec_rx_b``    ``fec_rx_e``
===================================  ======  ==============  ==============
clock-tree buffers (LVT)             1,043   2.152           2.152
clock gates                          103     0.042           0.042
flops                                15,374  3.745           3.739
hold buffers                         8,819   0.321           0.287
other logic                          36,190  8.188           7.987
macros, Liberty views                10      43.705 *        43.695 *
macros, fixed powers                 10      22.600 *        22.600 *
internal / switching / leakage               50.05 / 6.79 /  49.89 / 6.70 /
                                             1.319           1.314
===================================  ======  ==============  ==============

By threshold flavour, the standard cells of stepping B draw 10.45 mW in RVT,
3.12 mW in LVT (2.15 of it the clock tree) and 0.88 mW in SLVT, and those of
stepping E 10.67, 3.10 and 0.44 mW. Stepping E's rounds moved logic from SLVT
and LVT to RVT and to smaller drives, so its RVT figure rose while the total
fell (physical design notes, section Stepping-E power-recovery rounds).

At idle, both clocks run at their signed-off periods with a format loaded and
no valid beat. Almost all of the standard cells' idle power is the clock tree
(2.09 mW in stepping B) and the flops' clock pins (2.70 mW). The kit's SRAM
views charge a read energy on every clock edge whatever the enables, so the
macros draw nearly their working power at idle, and no clock gating in the
block can lower that figure. Sign-off measures the workload only, so the idle
figure is the project's own. ``tb/fec_rx_idle_tb.sv`` resets both domains,
loads CRC set 0 and format 0 through the AHB port, sends eight flits (six
with a corrected byte), checks them, and then runs only the clocks for 2,000
flit cycles after the last flit has left, checking that no beat comes out.
The simulator runs it on the final netlist and writes the activity of that
window, and the timing tool's power report reads it at TT with sign-off's
parasitics, port loads, macro views and fixed macro powers. Fed sign-off's own
workload activity instead, the same report gives sign-off's power within
0.1 uW. Leakage at SS and FF is the same report at each corner's Liberty, in a
session of its own, with the workload's activity.

``make leakage-LEVEL`` writes the split and the leakage of a level into
``build/power/LEVEL`` (``scripts/power_split.py`` and
``scripts/leakage_corners.tcl``), and ``make idle-power-LEVEL`` the idle figure
into ``build/power_idle/LEVEL``, for ``fec_rx``, ``fec_rx_b`` and
``fec_rx_e``. The split fails on an instance whose master it cannot class, on
a missing column or figure, and when its groups do not add up to sign-off's
figures (``make power-split-selftest`` shows each failure on a bad input).
The figures above are from the sign-off folders of ``signoff-10``
(``fec_rx``), ``signoff-b2`` (``fec_rx_b``) and ``signoff-e3`` (``fec_rx_e``).

Hand-off views
--------------

Each revision is delivered in a folder of its own. ``make handoff`` builds
the base into ``build/handoff/base`` from the routed database of the layout
flow, and ``make handoff HANDOFF_REVISION=b`` builds stepping B into
``build/handoff/b`` from the database that the last ECO round leaves in
``build/eco/final`` (``ECO_FINAL`` names another folder), and
``make handoff HANDOFF_REVISION=c`` builds stepping C into
``build/handoff/c`` from ``build/eco_c/final`` (``ECO_C_FINAL``), and
``make handoff HANDOFF_REVISION=d`` builds stepping D into ``build/handoff/d``
from ``build/eco_d/final`` (``ECO_D_FINAL``), and
``make handoff HANDOFF_REVISION=e`` builds stepping E into ``build/handoff/e``
from ``build/eco_e/final`` (``ECO_E_FINAL``).
``make handoff HANDOFF_REVISION=compact`` builds the compact derivative into
``build/handoff/compact`` from its routed database in ``build/compact``, and
``make handoff-compact`` does the same and then runs the check below.
``make handoff HANDOFF_REVISION=merged`` with the derivative's flow
configuration, which ``make handoff-merged`` passes, builds
``fec_rx_merged`` into ``build/handoff/merged``. All these folders hold the
same set of files, under the same names.

============================  ==============================================================
file                          content
============================  ==============================================================
``fec_rx.gds``                layout
``fec_rx.lef``                abstract, every used layer blocked whole except M7, which is
                              open over the reserved bands (15, or 13 in the compact
                              derivative and its levels)
``fec_rx.v``                  final netlist, with the filler, decap and tap instances
``fec_rx.spef``               parasitics, for every corner
``fec_rx_slow.lib``           timing model at SS, and likewise ``_typical`` (TT) and
                              ``_fast`` (FF)
``fec_rx_func_slow.sdc``      constraints of the functional mode at SS
``fec_rx_func_typical.sdc``   constraints of the functional mode at TT
``fec_rx_func_fast.sdc``      constraints of the functional mode at FF
``fec_rx_shift_slow.sdc``     constraints of the scan shift mode at SS
``fec_rx_shift_typical.sdc``  constraints of the scan shift mode at TT
``fec_rx_shift_fast.sdc``     constraints of the scan shift mode at FF
============================  ==============================================================

The SPEF is extracted from the DEF with the kit's rules and the platform's via
resistances, in the same way as at sign-off. The kit has one set of extraction
rules, so one file serves all three corners. We first used the router's own
extraction, which left the slow setup slack 5 ps below the sign-off figure.
Each timing model is written in a session with only its own corner loaded,
from the functional constraints and this SPEF. The ports are driven ideally in
those sessions, because the model would otherwise count the driving cell of
the clock port into every arc. The SRAM models behind the Liberty views are
typical-only estimates, so every figure on a macro path carries a 10% derate.

The SDCs are plain constraints. They source no file and read no environment
variable, and every exception names the ports and pins it covers. Times are in
ps and capacitances in fF. Each is written back from the routed database
after the mode's constraints have been read with the clock tree built, in a
session with only its own corner loaded. Our port budgets count from the mean
clock arrival at the block's registers, which the written file expresses as a
reference pin. Every input and output delay names the clock pin of one
register (``-reference_pin``), the one whose arrival lies nearest the mean at
the file's corner, by the rule that sign-off applies with that corner loaded
alone. One corner is loaded a session, because with several loaded the pick
mixes the corners. The three files of a mode differ only in these pins, and
the chip's timing reads the file of the corner it times
(``fec_rx_func_slow.sdc`` at SS, for example). The driving cells name no
library, so they are taken from the libraries of that session. The
constraints hold only for the flat netlist with propagated clocks.
In steppings B and E and the compact derivative the flit clock period is 892.9 ps,
and the flit port delays follow it (357.16 ps at the flit inputs, for
example); in stepping C it is 833.3 ps (333.32 ps at the flit inputs), as in
stepping D.

The kit's clock gate (``ICGx*``) carries a condition on ENA and SE on its
arcs from CLK to GCLK. OpenSTA passes no clock edge through such an arc while
``scan_en`` holds SE at 1, so in the shift mode it leaves every register
behind a gate untimed. The check below reads copies of the sequential
libraries without that condition, and the chip's timing must do the same.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads each mode's slow SDC at SS and its fast SDC at FF
with the netlist and the SPEF in a bare OpenSTA session, one for each mode
and corner, with nothing else loaded. A session fails on any finding of
OpenSTA's ``check_timing`` (an unclocked register, a port without a delay, a
loop or an unconstrained endpoint), or when its worst setup or hold slack lies
more than 3 ps (``HANDOFF_TOLERANCE_PS``) from the figure of the same mode and
corner in the revision's sign-off report. An endpoint that only ports under a
full false path reach is not counted. These are the first flop of each scan
chain in the functional mode (16) and the register inputs that only functional
inputs reach in shift (130). ``HANDOFF_CHECK_SDC`` names another folder of
SDCs, and ``HANDOFF_CHECK_CORNERS=TT`` checks the typical files against
sign-off's TT figures in the same way. On the nine levels below all 18 TT
sessions passed, with gaps of up to 1.6 ps.

Against the reports of the whole sign-off runs ``signoff-10`` (base),
``signoff-b2`` (stepping B), ``signoff-c2`` (stepping C) and ``signoff-d3``
(stepping D), every session passed with no unconstrained endpoint:

========  ======  ======  ===============  ===============  ==============  ==============
revision  mode    corner  setup (ps)       setup at         hold (ps)       hold at
                                           sign-off (ps)                    sign-off (ps)
========  ======  ======  ===============  ===============  ==============  ==============
base      func    SS      97.7             97.7             31.7            31.7
base      func    FF      306.8            306.8            7.8             7.8
base      shift   SS      6867.5           6867.1           31.7            31.7
base      shift   FF      7053.3           7053.3           7.8             7.8
b         func    SS      61.4             61.4             31.7            31.7
b         func    FF      285.4            285.4            7.8             7.8
b         shift   SS      6867.5           6867.1           31.7            31.7
b         shift   FF      7053.3           7053.3           7.8             7.8
c         func    SS      9.8              9.8              31.7            31.7
c         func    FF      251.7            251.6            7.8             7.8
c         shift   SS      6867.5           6867.1           31.7            31.7
c         shift   FF      7053.3           7053.3           7.8             7.8
d         func    SS      9.8              9.8              31.7            31.6
d         func    FF      251.7            252.6            7.8             7.8
d         shift   SS      6867.4           6867.5           31.7            31.6
d         shift   FF      7053.4           7054.3           7.8             7.8
========  ======  ======  ===============  ===============  ==============  ==============

The gaps of up to 0.9 ps come from the reference pin. Many registers lie
within hundredths of a ps of the mean, so sign-off's session of a corner,
with its own libraries and parasitics, often settles on another register than
the hand-off session does. Such registers can differ by several ps in their
late arrival, from which setup on a port path counts. In ``fec_rx_compact_m``
at SS, for example, the 30 registers nearest the mean lie within 0.01 ps of
it, and their late arrivals span 5.4 ps. A gap over the tolerance therefore
calls first for a look at the two reference registers, which the hand-off SDC
and sign-off's effective SDC of that mode and corner name.

The check was seen to fail on bad copies of the functional SDC. Without
``clk_fab`` it found 504 unclocked register pins and 2,203 unconstrained
endpoints, without the output delays of ten flit outputs it found those 10
endpoints, and with the flit period 10 ps longer it found a setup gap of
10.0 ps.

The functional SDCs of stepping B have the 892.9 ps flit period, and those of
steppings C and D the 833.3 ps one. The views were built by
``make handoff-base handoff-b handoff-c handoff-d`` from the layouts that
those runs judged.

The compact derivative's views are checked in the same way and with the same
tolerance, against the report of its whole sign-off run ``signoff-compact2``.
``make handoff-compact`` built them from ``layout-compact-5``, and every
session passed with no unconstrained endpoint:

========  ======  ======  ===============  ===============  ==============  ==============
revision  mode    corner  setup (ps)       setup at         hold (ps)       hold at
                                           sign-off (ps)                    sign-off (ps)
========  ======  ======  ===============  ===============  ==============  ==============
compact   func    SS      60.8             60.8             21.7            21.7
compact   func    FF      272.9            272.9            9.8             9.8
compact   shift   SS      6919.9           6918.6           21.7            21.7
compact   shift   FF      7063.7           7063.6           9.8             9.8
========  ======  ======  ===============  ===============  ==============  ==============

As for the base, 16 endpoints in the functional mode and 130 in shift are
reached only by ports under a full false path and are not counted.

``make handoff-compact-s`` and ``make handoff-compact-m`` build the views of
``fec_rx_compact_s`` and ``fec_rx_compact_m`` into ``build/handoff/compact_s``
and ``build/handoff/compact_m``, with the same files as the other revisions,
and check them against ``signoff-compact-s2`` and ``signoff-compact-m2``
with the same tolerance. Every session passed with no unconstrained endpoint:

==========  ======  ======  ===============  ===============  ==============  ==============
revision    mode    corner  setup (ps)       setup at         hold (ps)       hold at
                                             sign-off (ps)                    sign-off (ps)
==========  ======  ======  ===============  ===============  ==============  ==============
compact_s   func    SS      22.2             22.2             28.4            28.4
compact_s   func    FF      278.5            279.0            9.1             9.1
compact_s   shift   SS      6911.1           6910.4           28.4            28.4
compact_s   shift   FF      7062.4           7062.9           9.1             9.1
compact_m   func    SS      21.9             21.9             28.4            28.4
compact_m   func    FF      278.8            278.4            9.1             9.1
compact_m   shift   SS      6915.7           6915.6           28.4            28.4
compact_m   shift   FF      7062.7           7062.3           9.1             9.1
==========  ======  ======  ===============  ===============  ==============  ==============

``make handoff-merged`` checks the views of ``fec_rx_merged`` against
``signoff-merged3``, and ``make handoff-e`` those of ``fec_rx_e`` against
``signoff-e3``, in the same way. Every session passed with no unconstrained
endpoint:

==========  ======  ======  ===============  ===============  ==============  ==============
revision    mode    corner  setup (ps)       setup at         hold (ps)       hold at
                                             sign-off (ps)                    sign-off (ps)
==========  ======  ======  ===============  ===============  ==============  ==============
merged      func    SS      41.1             41.1             34.5            34.5
merged      func    FF      267.7            267.8            10.7            10.7
merged      shift   SS      6915.3           6915.3           34.5            34.5
merged      shift   FF      7064.6           7064.6           8.6             8.7
e           func    SS      12.2             12.2             31.3            31.3
e           func    FF      284.4            283.7            7.8             7.8
e           shift   SS      6867.1           6867.6           31.3            31.3
e           shift   FF      7053.8           7053.1           7.8             7.8
==========  ======  ======  ===============  ===============  ==============  ==============
