Physical design
===============

``fec_rx`` is placed and routed flat in ASAP7, on a 2:1 die whose long side runs
east-west. Flits come in on the west edge and leave on the east edge, and the
AHB port and the scan ports are on the north edge. The ten SRAMs sit in the
western half, so that the CRC array, which holds four fifths of the cells, has
the whole eastern part of the core to itself. The flow scripts are in
``flow/``. ``make floorplan`` and ``make place`` run the first steps,
``make cts``, ``make route`` and ``make finish`` the rest, and ``make layout``
runs all of them.

Outline
-------

The core is sized for 46% utilization, counted as the standard cells of the
scan-inserted netlist plus the macros over the core area. The netlist has
DFFHQN flops until the floorplan, where each becomes an SDFH of the same drive,
which is one site (0.27 um) wider. We add that difference for every flop before
sizing the core.

=====================================  ===========
item                                   area (um2)
=====================================  ===========
standard cells of the netlist              8,272.9
scan swap, 15,328 flops x 0.0729           1,117.4
4 x fakeram7_64x256 (33.25 x 46.8)         6,224.4
4 x fakeregfile_64x64 (8.36 x 28.0)          936.3
2 x fakeram_256x64 (16.72 x 42.0)          1,404.5
total                                     17,955.5
core for 46%                              39,033.6
=====================================  ===========

The core edge lies 2.16 um inside the die on every side. That margin is a
whole number of sites (0.054 um), rows (0.27 um) and M4 tracks (0.048 um), so a
macro placed flush with a core edge has its M4 pins on tracks. For the same
reason the core height is a multiple of 2.16 um. The core width is twice the
height plus 4.32 um, which makes the die exactly twice as wide as it is tall.
The height closest to 46% is 64 steps:

===========  =======================  ====================
             die                      core
===========  =======================  ====================
size         285.12 x 142.56 um       280.80 x 138.24 um
corners      (0, 0) (285.12, 142.56)  (2.16, 2.16) (282.96, 140.40)
area         40,647 um2               38,818 um2
===========  =======================  ====================

The utilization is then 46.3%. ``make outline`` repeats this derivation from a
new netlist. The outline in ``flow/config.mk`` freezes with
the RTL.

Macros
------

The macro script finds the SRAMs by their master. The syndrome and CRC SRAMs
are placed in name order, and the regfiles by half and then by bank. Every
fakeram and fakeregfile has its signal pins on the west edge of its LEF (M4),
so the orientation MY turns them to face east. The positions below are those
of ``layout-7``:

==========================  ======  ==================  =========  ===========================
macro                       orient  lower left (um)     pins face  place
==========================  ======  ==================  =========  ===========================
syndrome SRAM 0             MY      (2.160, 93.600)     east       north pair, west
syndrome SRAM 1             R0      (55.458, 93.600)    west       north pair, east
syndrome SRAM 2             MY      (2.160, 2.160)      east       south pair, west
syndrome SRAM 3             R0      (55.458, 2.160)     west       south pair, east
regfile, bank 0, half 0     MY      (90.882, 110.400)   east       column, first from north
regfile, bank 1, half 0     MY      (90.882, 81.456)    east       column, second
regfile, bank 0, half 1     MY      (90.882, 49.488)    east       column, third
regfile, bank 1, half 1     MY      (90.882, 20.544)    east       column, fourth
CRC SRAM (high half)        MY      (119.286, 98.400)   east       north pair, west
CRC SRAM (low half)         R0      (156.006, 98.400)   west       north pair, east
==========================  ======  ==================  =========  ===========================

Each pair faces across a channel of 20 um (20.048 um for the syndrome pairs, as
the east SRAM goes to the next site). The channels hold the lane products of
the syndrome array and the start of the CRC load register. The 20 um between
the regfile column and the CRC SRAMs is for the AHB port and the configuration
registers.

Regfile column
~~~~~~~~~~~~~~

The four regfiles of the delay buffer stand in one column, 2.174 um east of
the syndrome SRAMs. The two banks of a half share their write data and meet in
one read multiplexer, so they stand next to each other: both banks of half 0
at the top, then both banks of half 1. The banks of a half are 0.944 um apart.
In name order (bank 0 half 0, bank 0 half 1, and so on) the shared write data
of each half ran past the pin edge of the other half's regfile.

Over a regfile, M1 to M4 are obstructed, so M6 is the only layer on which a
wire can cross the column from west to east. The halves are therefore 3.968 um
apart (y 77.488 to 81.456 um), which lets M2 and M4 cross as well. The gap is
narrower than two keep-outs, so it holds no row. The column stands against the
north edge, with only its keep-out above it, so that this channel comes level
with the beat sequencer. The sequencer's cells are placed on both sides of the
column at about y 74 to 93 um, and when the column was centred they filled M6 over the
regfile there while the channel lower down stayed half empty. Below the column
16.4 um of rows remain at the south edge.

A second placement keep-out, 2 um wide, runs beside the pin edge of the column
(x 101.358 to 103.358 um, y 18.544 to 140.400 um). It starts behind the row end
caps, which stand at the edge of the macro keep-out. The write data of a half
reaches the pins of both its regfiles, 29 um apart, so its 64 wires run up and
down the pin edge. With cells on the first free site east of the edge, these
wires ran on M5 and M7 over the regfile and stepped onto M6 in the last two
gcells before their pins, and M6 overflowed there. The free strip keeps M3 and
M5 beside the edge open for them. It costs 2 um of the AHB room, so 13.9 um of
rows remain between the column and the keep-out of the CRC SRAMs. The run
record of the pin plan gives the global route before and after each step.

Each macro has a placement keep-out of 2 um on every side, clipped at the core
edge, and the rows are cut 2 um from it. Gaps narrower than two keep-outs are
covered completely, and every macro is either flush with a core edge or one
keep-out from it, so no row piece under 14 um remains beside a macro. Such a
piece would get no well tap.

Pins
----

Every pin has a fixed place, and each bus runs in bit order, so that the eight
copies on the I/O die can be wired to the PHY and the link layer without
crossings and so that the plan stays the same from one netlist to the next.
``flow/pins.tcl`` finds the windows from the macros and the core, puts each row
on the track nearest its start, and steps along the edge at a pitch that is a
whole number of tracks. The script runs before the first placement step, so
the flow skips its placement without pins, and the flow's own pin step finds
nothing left to place. The exact places are tabled in the integration notes.

The plan follows the data. A beat enters on the west edge between the two
syndrome SRAM pairs, where the input register feeds the lane products in both
channels. The corrected beat leaves on the east edge, beyond the CRC array.
The AHB port drops straight into the 20 um channel between the regfile column
and the CRC SRAMs, where the port logic and the configuration registers sit.

======================  ======  =====  ========  ===================================================
row                     edge    layer  pitch     pin centres (um)
======================  ======  =====  ========  ===================================================
flit input              west    M4     0.288 um  y 52.572 to 90.012, centred between the syndrome
                                                 SRAM pairs (50.96 to 91.60 with the keep-outs)
flit output             east    M4     0.96 um   y 7.452 to 135.132, centred on the core
AHB                     north   M5     0.192 um  x 100.524 to 117.996, centred on the channel from
                                                 the regfile column (99.242) to the CRC SRAMs
                                                 (119.286)
scan, syndrome channel  north   M5     4.8 um    x 38.220 to 52.620, chains 0 and 15
scan, regfile column    north   M5     2.4 um    x 92.652 to 97.452, chain 1 and ``scan_en``
scan, CRC array         north   M5     6.288 um  x 122.412 to 279.612, chains 2 to 14
======================  ======  =====  ========  ===================================================

The flit input row holds ``flit_in_data`` and then ``flit_in_valid``,
``rst_flit_n`` and ``clk_flit``. The flit output row holds ``flit_out_data``
and then ``flit_out_valid`` with the five flags. The AHB row is grouped by
signal: clock and reset, the controls, ``ahb_haddr``, ``ahb_hwdata`` and
``ahb_hrdata``. Bit 0 is at the south end of the west and east rows and at
the west end of each north group.

The east pitch is wide on purpose. Left to the pin placer, the output pins
bunched at the south end of the east edge and were fed by a bundle along the
south edge, and the output register sat up to 214 um from its pins, because
the port paths have slack to spare. The spread row gives each lane of the
output its own 7.7 um of the edge.

The pitch of the AHB row is 4 M5 tracks, so that its 92 pins fit over the
channel. The scan pairs stand over the strips that the stitch cuts from each
clock's flops in equal counts: chain 0 and the ``clk_fab`` chain in the west,
chain 1 about the regfile column, and chains 2 to 14 at 12.576 um over the CRC
array. Within a pair ``scan_in`` is the western pin.

Port registers
~~~~~~~~~~~~~~

Fixed pins alone did not bring the flit registers to the edges. With the
pins fixed and nothing else, the timing-driven placer left the output register
up to 254 um from its pins and the input register up to 129 um, 98 um at the
median over all flit pins. Each lane's registers are therefore given a
placement region at their pins. A region is 5.4 um deep from the core edge and
spans the lane's eight pins (2.3 um on the west, 7.0 um on the east), and
``flit_in_valid``, with the beat counter bit that it feeds, and the output flags
have one each. The regions are inclusive, so other cells may share them. The
registers are found from the ports through buffers and inverters and at most
one gate (``flit_in_valid`` meets the synchronous reset in an AND before its
register).

Note that the output register now sits at the east edge, 285 um from
``rst_flit_n``, which holds its enable. That input path is the one that the
repair has to buffer across the whole die.

``scripts/port_registers.py`` reports the register behind each flit pin, the
distance from pin to register and, on a routed DEF, the wire between them. It
fails when a flit port reaches no register. On ``layout-7`` the farthest
register lies 12.5 um from its pin (``flit_out_data[0]``), the median is
7.0 um, and the 263 flit ports have 4,149 um of routed wire in all.

Layers and the reserved M7 bands
--------------------------------

Signals route on M2 to M7, and nothing but the supply grid lies above M7. The
top level keeps a third of the M7 tracks for the PHY lane buses that cross the
block from north to south. They are reserved as vertical routing blockages over
the whole die height, 6.4 um wide every 19.2 um, which is 100 of every 300 M7
tracks (0.064 um pitch). The first band starts 6.4 um from the west die edge,
so the die holds 15 bands, 96 um of its 285.12 um width (33.7%). Because the
bands are blockages in the layout database, the abstract carries them.

Power grid
----------

===========  ======  ===========  ==========  =====================================
layer        dir     width (um)   pitch (um)  role
===========  ======  ===========  ==========  =====================================
M1, M2       H       0.018        0.54        followpin rails
M5           V       0.12         5.4         straps, and the macros' M4 pins below
M5           V       0.12         2.16        straps over each regfile only
M6           H       0.288        5.4         straps
M7           V       0.544        19.2        one VDD and VSS pair in the free part
                                              of each band pitch
M8           H       1.6          9.6         mesh
M9           V       1.6          19.2        mesh, the block's supply pins
===========  ======  ===========  ==========  =====================================

The M7 pair stands in the middle of the 12.8 um between two bands, so the via
stacks from M6 to M8 land in every pitch and no M7 supply shape enters a band.
The vias above M6 use cut pitches of 0.078 um (M6 to M8) and 0.114 um (M8 to
M9), since the default via arrays break the kit's via spacing. Each macro joins
the M5 straps over its M4 supply pins.

The regfiles need more than that. At sign-off each one draws about 7.4 mW
(5.9 mW from its own Liberty in the workload plus the specification's 1.5 mW),
which is 10.6 mA on 8.36 x 28 um. The core pitch leaves one M5 strap of each
net over a regfile, and the four regfiles of the column hang on one M7 pair.
So each regfile has a grid of its own, with four M5 pairs at 2.16 um that
take its eighteen M4 pins of each net up to every M6 strap crossing it. M8 runs
at half the M9 pitch, so that no point of an M7 strap lies more than 4.8 um
from an M8 crossing. M8 carries nothing but supply, so the denser mesh costs
no routing. The run record of the IR fix gives the drop before and after.

Static drop at sign-off, on the workload's instance powers with the
specification's macro powers added, fed at the M9 pins, at the typical corner
(0.7 V), from the whole sign-off run ``signoff-10`` on ``layout-7``:

======  =========  ======  =====  ==================================================
rail    drop (mV)  drop    limit  worst place
======  =========  ======  =====  ==================================================
VDD     15.7       2.25%   3%     clock tap of regfile bank 1, half 0, (88.29, 75.33)
VSS     15.4       2.20%   3%     clock tap of syndrome SRAM 2, (88.29, 76.14)
======  =========  ======  =====  ==================================================

Both places are BUFx12 macro clock taps (see Clock tree), which stand side
by side west of the regfile column, level with its channel between the
halves.

Every SRAM and register-file figure, in timing and in power, rests on
typical-only views and is an estimate (timing reads them with a 10% derate).
Sign-off adds the specification's macro powers to what each macro's own
Liberty draws in the workload, so the sign-off power and drop figures lie
above the first estimate of 42.6 mW for the block.

The early drop analysis runs at the first placement with the specification's
SRAM powers (22.6 mW in all) and 20 mW of logic spread over the cells by area,
fed at the M9 pins, at the slow corner (0.63 V). From ``make place`` of
``layout-7``:

======  =========  ======  =====  ========================================
rail    drop (mV)  drop    limit  worst place
======  =========  ======  =====  ========================================
VDD     5.25       0.83%   3%     syndrome SRAM 2, in the south-west corner
VSS     5.17       0.82%   3%     regfile bank 0, half 0, top of the column
======  =========  ======  =====  ========================================

M8 and M9 have no resistance in the platform, so the early analysis gives them
8.4 and 8.9 mohm/um, about a thirtieth of what sign-off takes for a 1.6 um
strap (0.25 ohm/um). It also gives each regfile only the specification's
1.5 mW. It therefore ranks places but does not predict the sign-off figure.
Both analyses hold for a grid fed at every M9 strap. The top's own feed and
the drop in the top come on top of them.

Scan
----

After the floorplan, every DFFHQN is replaced by the SDFH of the same drive
and threshold, with SE on ``scan_en``. The layout database cannot swap a master
with more pins in place, so the script makes a new instance of the same name
and moves the connections to it. The flops are stitched into 16 chains by
location on the final global placement, ahead of the repair and legalization
steps, which move them only a little. Each chain keeps to one clock:

======  ============  ===========  ====================  ====================
chains  clock         flops each   scan inputs           scan outputs
======  ============  ===========  ====================  ====================
15      ``clk_flit``  991 or 992   ``scan_in[14:0]``     ``scan_out[14:0]``
1       ``clk_fab``   504          ``scan_in[15]``       ``scan_out[15]``
======  ============  ===========  ====================  ====================

The chains of a clock may differ in length by at most 2% of the longest (the
floorplan check holds every revision to it). Stepping D adds 35 flops to two
``clk_flit`` chains, which then hold 1,008 (chain 0) and 1,009 (chain 1), and
both change their parity, so its patterns take order and parity from the chain
list that its round writes.

The flops of a clock are cut into equal vertical strips, one a chain. A chain
runs south through the western half of its strip and back north through the
eastern half. The flop nearest ``scan_in`` is then taken to the start of the
chain and the flop nearest ``scan_out`` to its end.

The chains were first stitched on the placement that the flow makes before
its pin step. The final global placement starts again from the centre, so it
moved the CRC flops away from the strips they had been cut from, and on the
routed design the chain ends lay a mean of 59.6 um and up to 116.5 um from
their ports. Stitched on the final global placement, they are a mean of
24.7 um and at most 48.3 um away.

Every scan port must be within 60 um of the flop at its end of the chain
(Manhattan distance, pin centre to cell centre). A pair over a CRC SRAM can
only reach flops south of the SRAM and its keep-out, 46.2 um below the die
edge, and the nearest flop of its strip can lie anywhere across the 12.576 um
strip, which gives 58.8 um. The pairs of chains 2 to 6, whose strips lie
under the CRC SRAMs, have the largest distances, and chains 11 to 13 come
next, as the CRC array thins out towards the north-east corner. A first bound
of 50 um, a quarter strip over the depth, failed on ``layout-5`` at 54.5 um
(``scan_out[2]``) and 50.5 um (``scan_in[5]``). On ``layout-7`` the farthest
scan port lies 53.8 um from its chain end, and the mean over the 32 ports is
23.7 um.

SDFH has only the output QN, and SI of each flop takes QN of the one before it.
Each stage therefore inverts. A flop at position ``i`` (0 at ``scan_in``) holds
the bit shifted in ``i`` cycles earlier, inverted ``i`` times, and
``scan_out`` gives the bit that entered ``n`` cycles earlier inverted ``n``
times, for a chain of ``n`` flops. A pattern for a chain must be loaded with
that parity. ``build/pnr/scan_chains.txt`` lists every chain from ``scan_in``
on, and the scan shift simulation takes the order and parity from it.

No chain ends on a register whose D comes straight from a register of the other
clock. That covers the first stage of every synchronizer (and, to be safe, the
registers that sample the held handshake payload). Where a strip would end on
one, the nearest other flop takes the last place.

``scan_en`` reaches the SE pins through a buffer tree: a root buffer, branch
buffers that drive 16 leaves each, and leaf buffers that drive 24 consecutive
flops of a chain. The tree and the scan output buffers are marked
``dont_touch``, since the timing-driven placement would otherwise remove them.

Placement
---------

Placement is timing-driven, at a target density of 0.55, with the slow and fast
corners loaded (each SRAM's typical view is read at both). The flow keeps DEF
files of the floorplan (``build/pnr/2_floorplan.def``), of global placement
(``3_3_place_gp.def``) and of the legal placement (``3_place.def``).
``make place`` also writes the timing and density figures
(``place_summary.txt``), the early drop (``early_drop.txt``) and pictures of the
placement, the grid, the density and the estimated congestion
(``fec_rx_*.png``), all from global placement.

At global placement of ``layout-7`` the standard cells take 9,761 um2 and the
macros 8,565 um2, which is 47.2% of the core (47.5% with the well taps).
Setup at the slow corner with ideal clocks, OCV and the clock uncertainty, by
layout:

===============  ===============  ===============  ===============  ===============
clock            layout-4         layout-5         layout-6         layout-7
                 WNS / TNS (ps)   WNS / TNS (ps)   WNS / TNS (ps)   WNS / TNS (ps)
===============  ===============  ===============  ===============  ===============
930.2 ps (base)  -68.2 / -143.4   -48.7 / -112.0   -4.3 / -5.8      0 (+41.4) / 0
892.9 ps         -104.5 / -396.7  -85.0 / -283.0   -40.6 / -239.1   0 (+5.1) / 0
===============  ===============  ===============  ===============  ===============

The worst paths run into the CRC unit, through XOR trees that synthesis
builds partly from full adders (FAx1, sum output). Where such a cell drives a
long wire, it is left for the repair after placement. ``layout-4`` to
``layout-6`` were made from an earlier netlist. On the netlist of
``layout-7`` both clocks are met at global placement. The worst path at
892.9 ps (+5.1 ps) is the CRC state update (``state_q[35]`` to
``state_q[36]``), whose two FAx1 sum stages take 103 and 122 ps. The next is
the UNCHECKED counter's increment (``unchecked[2]`` to ``unchecked[31]``,
+12.8 ps). The repair after the clock tree sizes these paths again (see
below).

.. figure:: images/fec_rx_density.png
   :width: 600

   Placement density at global placement (share of the free area in each
   bin), from ``layout-7``.

The CRC array takes the area east of the regfile column. In ``layout-7``
99.2% of its registers lie there, and they are 91.0% of the registers there
(95.8% in ``layout-4``, before the pin plan). It fills the east at 40-56% of
the free area, and thins out along the east edge and in the north-east
corner. A global route of the placement finds
52 gcell edges over capacity, by 55 tracks in all, between x 98.0 and 98.6 um
beside the regfile pin edge (y 39.9 to 105.5 um). The global route
after the clock tree clears them (see Routing).

The density was chosen from a sweep on an earlier netlist of the same RTL
structure (the table below), whose placement at 0.55 gave -14.1 ps. Higher
densities shorten
the CRC wires but crowd the routes, and the slack at global placement jumps
from run to run, because single full adders on long wires are left as they are:

=======  ===================  ===================  ==========================
density  WNS at 930.2 (ps)    WNS at 892.9 (ps)    gcell edges over capacity
=======  ===================  ===================  ==========================
0.45     -29.7                -66.0                0
0.50     -137.1               -173.4               1
0.55     -14.1                -50.4                0
0.60     -31.4                -67.7                4
0.65     0 (+20.2)            -16.1                15
=======  ===================  ===================  ==========================

Clock tree
----------

The tree is built on the legal placement, one for each clock. ``clk_flit``
reaches 14,870 flops, the 103 clock gates and the 14 macro clock pins, and
``clk_fab`` reaches 504 flops. Both trees are made of LVT BUFx12 buffers under a
BUFx24 root. Their skew is bounded at 20 ps, a bound that includes the
builder's reserve for routing, so that the builder spends no skew on timing.
The leaves aim at a slew of 55 ps at the slow corner, which keeps the typical
slew at the clock pins well under the kit's 60 ps. For the estimates the clock
wires are taken as M5, where most of the tree runs.

The tree of ``layout-7``, from the tree builder's report:

========  =======  ============  ======  =====================
clock     buffers  leaf drivers  levels  wire at the tree (um)
========  =======  ============  ======  =====================
clk_flit  1,015    893           6 to 7  43,304
clk_fab   18       14            4       784
========  =======  ============  ======  =====================

The ten macro tap buffers (see below) come on top of these. The gated
branches are balanced against the free ones. In ``layout-7`` the builder
reaches a clock gate 165 ps before the last register of ``clk_flit``, which is
the delay of the gate and the sub-tree that it drives.

Macro clock taps
~~~~~~~~~~~~~~~~

Left to itself, the tree builder would put the SRAMs on a tree of their own,
clocked apart from the registers. Their clock pins are therefore taken off the
clock net before the tree is built. Once it stands, each macro gets a BUFx12
of its own, which drives its clock pins (both of them on a regfile). The
buffer stands at the ungated tree net that gives the macro clock about 50 ps
ahead of the registers' mean arrival at both corners, and that lead covers the
macros' 50 ps of hold. The choice is made twice: first with an assumed buffer
delay, then with the delay that the first choice measured, wire to the macro
included. A tree net hung straight onto a macro 70 um away left the macro
170 ps late, since the long wire loaded a small tree buffer.

The leads on the routed design of ``layout-7``, against the registers' mean
arrival (357.0 ps slow, 206.0 ps fast):

======================  =========  =========
macros                  slow (ps)  fast (ps)
======================  =========  =========
syndrome SRAMs          53 to 61   15 to 23
delay-buffer regfiles   28 to 59   -6 to 27
CRC SRAMs               82 to 88   44 to 44
======================  =========  =========

The placement estimate of the tree step prices the long tap wires higher than
extraction does, so most routed leads came out larger than chosen, by up to
46 ps (``build/pnr/macro_clock_taps.txt`` holds the choice and its estimate).
Every macro is early at the slow corner. At the fast corner regfile bank 0,
half 0 comes 6.4 ps after the registers' mean arrival (its tap was chosen
52.6 ps late on the estimate), and hold repair covers its inputs as for the
others. The early clock costs setup only on the paths into the macros, which
have room.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the registers' mean clock arrival, so the
constraints are read again once the tree is built, and timing is repaired only
then. From there on the flow reads ``flow/fec_rx_flow.sdc``, which sources the
functional constraints with two changes that concern only the flow:
``scan_en`` is left free, and the false paths of the stitched scan ports apply
to setup only. Hold repair then also pads the chain links (QN to SI of the next
flop) and the paths from ``scan_in`` and to ``scan_out``, which the shift mode
times at sign-off. Without the second change the routed design missed hold in
the shift mode by 16.8 ps at the fast corner, from ``scan_in`` to the first
flop of a chain. Hold is repaired with a margin of 10 ps on top of the
constraints' 8 ps of uncertainty, at the slow and the fast corner.

The ``scan_en`` tree keeps its buffers, but its root and branch nets are handed
to the repair at this step. Left alone, the root buffer drove the 41 branch
buffers across the die with 0.44 ns of slew, over the library's 0.32 ns.

The repair aims at the stepping-B clock (892.9 ps), not the base clock, so
that the base keeps that margin in hand for the ECO rounds of stepping B,
which may not touch the tree. The make target passes the period to the tree
step alone, and the later steps read the constraints that it wrote. Setup
repair at the tree of ``layout-7`` resizes 12,278 cells, 7,888 of them by
threshold. The repair sizes every cell for slack and area at this step, so
most of them lie on paths that met. SLVT ends at 1.5% of the logic cells of
the routed design (947 of 61,529).

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with the platform's
adjustment of 0.25 on every layer. The reserved M7 bands are routing
obstructions, so the router takes a third of the M7 tracks out of its
resources before it starts. In ``layout-7``, global routing starts with 31,885
tracks over capacity on 3,681 gcell edges and ends, after five rounds, with no
gcell edge over the adjusted capacity. Its tightest place lies over the pin
side of regfile bank 0, half 1, (95.8, 58.1) to (98.0, 60.4) um, at 92% of
what detailed routing can fill. ``layout-4`` and ``layout-5`` ended one track
over on M6 beside the regfile pin edge (one edge and four edges), which the
regfile column's order, channel, north place and pin-edge keep-out have
cleared. After another hold repair on the global routes, detailed routing
is clean after six iterations (2,571, 818, 299, 61, 27 and 0 violations). The
kit has no antenna rules, and the antenna repair that runs after both routing
steps finds nothing.

Signal wire by layer on the routed design of ``layout-7`` (454,065 um in all,
520,384 vias):

=====  =========  =====
layer  wire (um)  share
=====  =========  =====
M2     61,807     13.6%
M3     94,073     20.7%
M4     113,142    24.9%
M5     77,861     17.1%
M6     76,224     16.8%
M7     30,959     6.8%
=====  =========  =====

``make route-report`` checks the final DEF: no signal wire or via above M7,
none on M7 inside a reserved band, and all 15 bands present. The flow's own
final DEF drops the routing obstructions, so the DEF that sign-off reads
(``build/pnr/6_final.def``) is written from the final database instead. Fill
cells go in after detailed routing, and the GDS is merged from the flow's DEF
(``build/pnr/6_final.gds``), with the macros as empty cells.

.. figure:: images/fec_rx_layout.png

   The routed block of ``layout-7``, from ``make layout-image``: macros in
   green, signal wiring up to M7, supply left out.

Figures by stage
----------------

Figures of ``layout-7``, from ``make clock-report`` at each stage. Slack is
from the committed constraints at both clocks, with propagated clocks, the 5%
derates and the clock uncertainty. The clock tree stage uses placement
estimates, the global route stage estimates from the global routes, and the
final stage extracted wires. Skew and insertion delay are taken at the flops,
midway between early and late arrival.

=======================================  ===========  ============  ========
figure                                   clock tree   global route  final
=======================================  ===========  ============  ========
setup WNS at 930.2 ps, slow (ps)         +58.4        +74.0         +92.8
setup WNS at 892.9 ps, slow (ps)         +22.1        +37.7         +56.5
hold WNS, slow (ps)                      +20.9        +33.3         +31.0
hold WNS, fast (ps)                      +6.9         +11.4         +7.8
hold WNS in shift mode, fast (ps)        +9.1         +11.4         +7.8
clk_flit insertion, slow (ps)            381.2        397.8         357.0
clk_flit insertion, fast (ps)            221.1        234.4         206.0
clk_flit skew at flops, slow (ps)        31.2         39.4          30.7
clk_flit skew at flops, fast (ps)        34.5         38.9          30.2
port registers from the mean, fast (ps)  25.9         22.4          18.9
standard cells (um2, no taps)            10,487       10,651        10,651
hold buffers                             6,933        8,819         8,819
gcell overflow, router violations        --           0             0
=======================================  ===========  ============  ========

No setup or hold path fails at either corner, so TNS is zero throughout.
``clk_fab`` has 215 ps of insertion and 2.8 ps of skew at the slow corner.
The standard cells grew 9% from the legal placement (9,764 um2) to the routed
design, mostly by the clock buffers and the 8,819 hold buffers. The three
layouts before, on the earlier netlist, ended as follows:

=======================================  ========  ========  ========  ========
final figure                             layout-4  layout-5  layout-6  layout-7
=======================================  ========  ========  ========  ========
setup WNS at 930.2 ps, slow (ps)         +51.4     +57.6     +70.3     +92.8
setup WNS at 892.9 ps, slow (ps)         +15.1     +21.3     +42.0     +56.5
hold WNS, fast (ps)                      +9.1      +8.3      +6.8      +7.8
clk_flit skew at flops, slow (ps)        24.5      31.1      33.4      30.7
hold buffers                             6,501     8,810     8,860     8,819
=======================================  ========  ========  ========  ========

The setup margin at the stepping-B clock has grown from +15.1 ps in
``layout-4`` to +56.5 ps, while the hold margin at the fast corner stays
within 1.3 ps of +8 ps and the skew at the flops within 9 ps.

Checks
------

``make check-floorplan`` holds the placed DEF and ``flow/config.mk`` to this
plan: the die aspect and outline, utilization within one point of 46% (from the
floorplan DEF, which holds the scan-inserted netlist), macro count, grid,
legality, keep-outs, orientation and facing pairs, row pieces of 14 um or more,
pin sides and layers, the pin plan (every row on its edge and layer, fixed, on
tracks, in order at its pitch and inside its window), routing layers (M2 to
M7, supply pins on M9), the M7 band pattern, no supply shape in a band, and the
16 chains with their clocks, ends, distance from the scan ports, ``scan_en``
tree and record. A DEF with the west syndrome SRAM of the north pair turned to
R0 fails it on the facing pair, one with ``flit_out_data[3]`` and ``[4]``
swapped fails it on the flit output row, and one with the last flop of chain 7
moved 60 um south fails it on the scan ports.

Stepping-B timing rounds
------------------------

Stepping B reaches 892.9 ps in timing rounds on the frozen base database. Each
round is a script ``eco/round_N.tcl`` that reads the routed database of the
round before (round 1 reads the base), and ``make eco`` runs them in order
into ``build/eco/round_N/``. The last round is copied to ``build/eco/final/``.
A round writes the database, the DEF and the netlist, and the flow's own merge
with the kit's cells makes its GDS, so that sign-off reads it like the base.
``make equiv-eco`` proves each round's netlist equal to the base netlist, with
``scan_en`` held low and ``scan_out`` taken off both sides. Registers keep
their names through a round, so they are compared one to one.

A round times the functional constraints at 892.9 ps on extracted wires and
works only on the setup endpoints whose slack lies below the guard band
(``setup_guard_ps`` in the script, which ``ECO_SETUP_GUARD_PS`` overrides).
The cheapest change comes first:

#. LVT and RVT cells on those paths are swapped to SLVT. The flavours share
   one footprint, so the wires stay and nothing is placed or routed again.
   The slowest stages of a path are swapped first, until the expected gain
   covers its shortfall with a fifth to spare.
#. Cells are upsized where the swaps fall short.
#. Buffers are added where upsizing falls short.

Hold is then checked at both corners and repaired up to the hold guard band
(``hold_guard_ps``, overridden by ``ECO_HOLD_GUARD_PS``) if a change ate into
it. Both guard bands are derived in the specification (Timing budget). The
clock tree of both clocks (buffers, clock gates and the macro clock taps, found
by tracing each clock port forward), every register and every macro are marked
``dont_touch`` before any change, and the clock nets as well.

Where a cell was resized, added or moved, the fill along its rows is taken out
within 5 um and the rows beside it, every other cell is locked, and the
detailed placer legalizes the changed cells with at most 5 um of
displacement. The wires of their nets are removed, and global routing (started
incrementally before the first change) and the detailed router route them
again. The fill is then put back and the supplies joined.

Each round checks its limits on its own database and stops with an error when
one is broken: a move over 5 um, more than 5% of the instances touched in the
round, a changed clock-tree cell, SLVT over 35% of the logic cells, a hold miss
at either corner or a setup miss. It writes
``counts.txt`` with the instances resized, swapped, added, removed and moved
against its input, the largest move, and a line for each change, so that
the touched instances of all rounds can be summed against the 5% limit.
Fill, tap and decap cells are not counted. ``make eco`` also runs the clock
report on each round at 892.9 ps.

``make eco-slack`` writes the setup and hold slack of every endpoint under a
limit as a round's timer reads it, on the stepping's start (the base for
stepping B, stepping B's database with ``ECO_STEPPING=c``) unless
``ECO_SLACK_INPUT`` names another database, and in the functional mode unless
``ECO_SLACK_SDC`` names the shift mode's constraints. ``scripts/slack_spread.py`` holds that table against
sign-off's endpoint table of the same corner and gives the largest amount by
which the round reads more slack, which is what a guard band must cover.

Stepping-C timing rounds
------------------------

Stepping C reaches 833.3 ps in further timing rounds that start from stepping
B's routed database. Each is a script ``eco/c_round_N.tcl``, and
``make eco-c`` runs them in order into ``build/eco_c/round_N/``, the first on
``build/eco/final``, and copies the last to ``build/eco_c/final/``. Stepping
B's own rounds and their folder are not touched, so ``make eco`` still
rebuilds stepping B as released. The shared steps of a stepping-C round are in
``eco/c_steps.tcl`` beside those of ``eco/common.tcl``:

* ``protect_fixed`` marks the clock tree of both clocks, every register and
  every macro ``dont_touch``, as in stepping B;
* ``repair_broken_hold`` lists the hold endpoints under the hold guard band at
  SS and FF before the round's edits and again after them, and repairs only
  the new ones. The repair command works on every endpoint under its margin,
  so the step stops with an error if any endpoint was under the band before the
  round, instead of repairing more than the round broke. On stepping B's
  database none was (fast hold +7.8 ps in the round's timer). The stop was
  seen to fire on a copy of round 1 that listed the endpoints under 10 ps
  before the edits and held them to 12 ps after: it counted 289 endpoints
  between the two as broken and stopped the round, since 43 endpoints were
  on the list from before the edits;
* ``place_and_route`` legalizes the resized, added and moved cells with every
  other cell locked and routes their nets again incrementally, as in stepping
  B, and writes the global router's congestion report when it routes;
* ``round_limits`` counts the round against its input and stops it on a move
  over 5 um, more than 5% touched, a changed clock-tree cell, SLVT over 35%, a
  hold miss at either corner or a setup miss.

Since the limits hold for the rounds of B and C together against the frozen
base, ``make eco-c`` also runs ``scripts/eco_check.py`` on each round's DEF
against the base DEF (``eco_check.txt`` in the round's folder), and the round
fails if it breaks one. ``make equiv-eco-c`` proves each round's netlist equal
to the base netlist as for stepping B, and ``make eco-check-c`` runs the limit
check on the final database.

``make eco-makeup`` writes what the worst setup paths are made of (each
stage's cell, Vt, drive, cell and wire delay, fanout and routed wire length)
as a round's timer sees them, on the stepping's start database unless
``ECO_MAKEUP_INPUT`` names another. Round 0 (``runs/eco_c0.rst``) found the
delay of the failing CRC state loop and of the CRC products in RVT cells of
their XOR and full-adder trees, with about 1.5% of it in wire.

Round 1 therefore swaps the slowest RVT and LVT cells of every path under the
setup guard band to SLVT, and upsizes and buffers only what the swaps leave.
On stepping B's database one endpoint was under the guard band, the
CRC_ERRORS counter's top bit (``crc_errors[31]``, -1.1 ps). The first pass of
swaps took one LVT ``OR2`` of its increment to SLVT, after which no endpoint
was under the guard band, so no cell was resized, added or moved, nothing was
placed or routed again, and no hold endpoint was broken. The round's record is
``runs/eco_c1.rst``.

Stepping-D functional rounds
----------------------------

Stepping D brings the first-error log into stepping C's routed database. Its
rounds are ``eco/d_round_N.tcl`` with the steps of ``eco/d_steps.tcl``, and
``make eco-d`` runs them into ``build/eco_d/round_N/`` from
``build/eco_c/final``. Before the first round, ``scripts/functional_eco.py``
compares the base netlist with the patched RTL's synthesized netlist and
writes the plan: the added registers, the cones to build and the register
pins that move onto them. The round reads the plan at run time and finds
every other object by query. The cone comparison decides each endpoint whose
structure differs with an SMT solver (``z3``), since synthesis reshapes logic
far from the change. The names in the plan follow sorted order, so a round
repeats exactly: two runs gave the same DEF.

Round 1 builds the log's 35 flops as scan flops and the cones of 34 registers
(380 cells), removes the 172 cells of the old cones that no longer drive
anything, and places every new cell at the mean of its nets' pins before the
detailed placer legalizes it with every other cell locked. The fill within
10 um of each target is taken out first and put back at the end. Each new flop
takes the nearest ungated ``clk_flit`` leaf with room (at most two new flops a
leaf, and no leaf over the 32 sinks that the tree builder made) and the
nearest scan-enable leaf with room (at most the 24 loads of the largest
leaf). The new flops go into two chain segments of 18 and 17 flops, each in
the nearest link of a shortest chain. Scan enable, chains and clocks are
connected after placement, so that the nearest leaf is the nearest to where
the flop ended up.

The flop after each segment gets its scan input from a log flop, and stepping
D's frozen table names these two flops (``unchecked[27]`` after the segment
in chain 1 and ``flits[25]`` after the one in chain 0 in ``eco-d2``). The round
places the segments the same way every time, but a change of the round or of
the layout means checking that table again.

The round routes in two passes. The new nets and every net that gained or
lost a pin lose their wires, the incremental global route routes them, slew
and capacitance are repaired on its estimate, and the detailed router routes
them. The timer then extracts the routed change and repairs setup and hold
only on endpoints that the change pushed under the guard bands. Repairs are
judged on the extracted wires, because the global route's estimate read the
untouched CRC loop 6.6 ps worse than extraction. When a repair changes a cell,
the detailed router runs again, because the incremental session takes the
wires off every net whose pins changed, a swapped cell's too.

.. image:: images/fec_rx_d_change.png
   :width: 640

The picture (``make d-image``) shows the cells of the area that stepping D
changed, with the cells that its round added highlighted. Almost all of them
sit in the register block's column between the delay-buffer register files
and the CRC SRAMs. The small group in the CRC SRAM channel takes the reload
state and ``out_unchecked``, and the few cells further east lie on the way to
the output flag registers at the east edge, which drive the log's capture
condition. The record of the round is ``runs/eco_d1.rst``, and round 0, which
measured the change before any edit, is ``runs/eco_d0.rst``.

Stepping-E power-recovery rounds
--------------------------------

Stepping E takes power out of stepping B at the same 892.9 ps. Its rounds are
``eco/e_round_N.tcl`` with the steps of ``eco/e_steps.tcl``, and ``make eco-e``
runs them into ``build/eco_e/round_N/`` from ``build/eco/final``, under
stepping B's ECO limits. Stepping B's own rounds touched nothing, so the whole
5% of the base (3,076 instances) is stepping E's.

Where stepping B's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off puts stepping B at 80.8 mW on the sustained workload (``signoff-b2``).
Of that, 66.3 mW are the macros: 43.7 mW from their Liberty views and 22.6 mW
of the specification's fixed macro powers. The standard cells draw 14.4 mW,
of which the clock tree takes 2.2, the flops 3.8, the hold buffers 0.32 and
the other logic 8.2. Leakage at the typical corner is 1.32 mW, and 1.29 mW of
it is the macros'. The 30 uW of the standard cells come in almost equal parts
from 56,547 RVT cells (9.0 uW), 4,035 LVT cells (11.4 uW, two thirds of it the
clock tree's) and 947 SLVT cells (9.4 uW). The full split, with leakage at
every corner, is in the integration notes (section Power).

So the macros and the clock tree, which a round may not touch, hold most of
the power, and what is left to recover is in the logic: SLVT and LVT cells
that a higher threshold would serve, at about a tenth of the leakage a step
and less internal energy, and cells with more drive than their load needs.

Estimate
~~~~~~~~

``make e-plan`` writes the plan and its estimate without running a round.
The rounds' timer first tables stepping B's database in the functional mode:
for each instance its kind, the worst setup slack at its outputs, the delay
from its latest input to its latest output at SS, the slew at each input pin,
the driver and capacitance of each input net and the load on each output.
``scripts/recovery_plan.py`` then gives each logic cell its best change,
either the next higher threshold (SLVT to RVT or LVT, LVT to RVT) or the next
smaller drive of the same function and flavour. Both cells' Liberty tables
are looked up at the instance's own input slews and output loads:

* the change's delay is the cell's stage delay times the ratio of the two
  cells' delays in the SS tables, and the cell's slack less that delay must
  stay above the 2 ps setup guard band;
* the change saves the cell's internal power in stepping B's sign-off
  per-instance power, scaled by the ratio of the two cells' internal energy
  in the TT tables, and its leakage, scaled by the ratio of their mean
  leakage;
* every input pin whose capacitance changes moves its driver's switching
  power by half the square of the supply, times the pin's toggle rate in
  stepping B's sign-off activity, times the change. This counts against the
  change where the pin grows. In this kit the smaller XOR2 and XNOR2 have the
  larger inputs (XOR2x1 1.52 fF against 0.92 fF for XOR2x2).

The slews are the slow corner's, since the timer has no typical corner
loaded. A first model took the mean of each table and counted switching only
where the driver has one output. On stepping E's first build of the mended
netlist it over-stated the swaps, whose table means are set by slews of 160
to 320 ps while these cells see 20 to 80 ps, and it missed the drivers' cost
of 727 XOR2 and XNOR2 downsizes, mostly full adders with two outputs
(61.6 uW). Its changes saved 74.0% of its estimate. The model above, applied
to that build's cells, gives 192.4 uW against the 189.6 uW that sign-off
measured (run record "Stepping E: the plan priced at each cell's slews and
loads").

The changes are ranked by the power they save, and the cap goes to the
largest first. The clock tree and clock gates, the registers, the macros and
the 7,862 cells on the CRC state loop (the cells that both the state
registers' outputs reach and their inputs come from) are left out. The
registers stay as in steppings B and C, because a flop of another threshold
loads the frozen tree differently and moves its clock-to-output at both
corners; they are almost all RVT already. So are
1,055 cells that no path of the functional mode crosses, because the round
times that mode only: the LVT scan-enable tree (692 buffers), 256 tie cells at
the register files' unused pins, and scan-path buffers.

====================================  ======  ===============  ==============
recoverable, in the cap               cells   workload (mW)    leakage (uW)
====================================  ======  ===============  ==============
SLVT to RVT, other logic              369     0.039            3.952
LVT to RVT, other logic               315     0.015            0.291
smaller drive, RVT other logic        1,549   0.130            0.039
smaller drive, LVT other logic        290     0.024            0.092
smaller drive, SLVT other logic       135     0.013            0.494
smaller drive, RVT hold buffers       418     0.034            0.007
estimate (3,076 changes)                      **0.2540**       **4.875**
left by the cap                       10,118  0.126            3.195
====================================  ======  ===============  ==============

================================================  ======  ===============  ==============
not recoverable                                   cells   power (mW)       leakage (uW)
================================================  ======  ===============  ==============
macros                                            10      43.71            1,289.0
clock tree (LVT) and clock gates                  1,146   2.19             7.44
registers                                         15,374  3.75             5.09
CRC state loop                                    7,862   1.76             2.54
no functional path (scan enable, ties)            1,055   0.004            1.94
no change keeps the guard band or saves power     22,898  3.15             2.41
================================================  ======  ===============  ==============

The estimate, 0.2540 mW of workload power and 4.88 uW of leakage at TT, is
stepping E's target (specification, section Stepping E). It rests on the
SRAMs' typical-only views and on the specification's macro powers only where
a net drives or loads a macro, since the macros themselves are not changed.
It leaves out the change of a cell's output slew, which moves its loads'
internal power. Without the cap the same changes would give 0.38 mW and
8.1 uW: the cap leaves out mostly RVT downsizes of a few nanowatts each, and
250 SLVT swaps of cells that switch little.

Round 1
~~~~~~~

Round 1 makes the whole plan, then times it again and puts changes back:

* on a path under the setup guard band, the changes with the largest
  expected delay go back first until they cover its shortfall with a fifth
  to spare, and an SLVT-to-RVT swap first steps back to LVT;
* every change on a path to a hold endpoint under the 3 ps band at SS or FF
  that was not under it before, including downsized loads of the path's
  nets, since those speed up the driver;
* every change that drives or is a pin over its slew, capacitance or fanout
  limit.

The clock tree, registers, macros and the CRC loop are set ``dont_touch``
first, as in steppings B and C. Swaps keep the footprint and pins; a downsized
cell keeps its place, the legalizer moves it only where its narrower footprint
must sit on other sites, the fill around it is put back and its nets are
routed again in an incremental global and detailed route. After routing the
timer extracts again and swaps go back first, since they leave the wires as
they are. A path that is still late with no swap left to put back takes back
its downsized cells, which are legalized and routed again like the first
changes. The round stops if a failure remains after that.

On stepping B's database the plan's 3,076 changes left 58 setup endpoints
under the guard band and three pins over their slew limit. Five passes of
reverts put 44 changes back whole and stepped 88 SLVT swaps back to LVT.
The routed change read -8.9 ps at SS, and four passes put 3 swaps back and
stepped 15 to LVT. One path was then still late with no swap left, so one
downsize went back and its nets were routed again. The round kept
3,028 changes (4.92% of the base): 2,360 smaller drives and 668 threshold
swaps, with 90 cells shifted by the legalizer by 2.50 um at most and 3,187
nets routed again, without a router violation. Its record is the run record
"Stepping E: the plan priced at each cell's slews and loads", and its
sign-off run ``signoff-e3`` (stepping B's figures from ``signoff-b2``):

========================================  ==============  ==============  ==============
figure                                    stepping B      stepping E      saved
========================================  ==============  ==============  ==============
workload power                            80.754 mW       80.502 mW       0.251 mW (98.9%
                                                                          of the estimate)
internal / switching                      50.05 / 6.79    49.89 / 6.70    0.157 / 0.090
                                          mW              mW              mW
leakage, TT                               1.3188 mW       1.3141 mW       4.71 uW (96.5%)
SLVT cells                                947 (1.54%)     579 (0.94%)
setup, SS                                 +61.4 ps        +12.2 ps
hold, FF / SS                             +7.8 / +31.7    +7.8 / +31.3
                                          ps              ps
========================================  ==============  ==============  ==============

Both savings clear the specification's 80%: ``scripts/recovery_check.py``,
which ``make recovery-check`` runs (it fails when given stepping B on both
sides), passes ``signoff-e3``. Setup at SS fell to +12.2 ps on the CRC
products. Hold at FF is +7.8 ps on a scan link of the CRC matrix, as in
stepping B.

Compact derivative
------------------

``fec_rx_compact`` is the base's synthesized netlist laid out again in a
smaller 2:1 die and signed off at the stepping-B clock (892.9 ps), with the
targets of the specification, section "Compact derivative". It runs the base's
scripts with the settings of ``flow/compact.mk``, and ``make layout-compact``
builds it in ``build/compact/``. Unless another run is named, figures come
from ``layout-compact-5``, the routed layout, and from the whole sign-off run
``signoff-compact2`` on it, which ended in SIGNOFF PASS.

.. figure:: images/fec_rx_compact_layout.png

   The routed block of ``layout-compact-5``, from ``make layout-compact``:
   macros in green, signal wiring up to M7, supply left out.

Floorplan
~~~~~~~~~

The outline keeps the base's rules. The largest 2:1 die within the
specification's 31,400 um2 has a core height of 56 steps of 2.16 um
(120.96 um) and a core width of 2 x 120.96 + 4.32 = 246.24 um, so with the
2.16 um margin the die is 250.56 x 125.28 um (31,390 um2), 22.8% less than the
base. At the floorplan the scan-swapped cells (9,318 um2) and the macros
(8,565 um2) take 60.0% of the 29,785 um2 core, where the base starts at
46.1%. The floorplan check holds this within one point of 60.3%, the figure
that the base's count of 17,955.5 um2 gives on this core.

The data flow and the macro order from west to east are the base's. The
syndrome SRAM pairs stand against the west edge, one flush with the north edge
and one with the south, and the flit input row enters between them, where the
input register feeds the lane products in both syndrome channels. East of the
pairs stand the regfile column, the AHB room with the port logic and the
configuration registers, and the CRC SRAM pair against the north edge. The CRC
array takes the rest of the core, and the output registers stand at the east
edge in front of the flit output row. The orientations are the base's.

==========================  ======  ==========  ==========
macro                       orient  x (um)      y (um)
==========================  ======  ==========  ==========
syndrome SRAM 0             MY      2.160       76.320
syndrome SRAM 1             R0      55.458      76.320
syndrome SRAM 2             MY      2.160       2.160
syndrome SRAM 3             R0      55.458      2.160
regfile, bank 0, half 0     MY      90.882      95.088
regfile, bank 1, half 0     MY      90.882      66.144
regfile, bank 0, half 1     MY      90.882      31.152
regfile, bank 1, half 1     MY      90.882      2.208
CRC SRAM (high half)        MY      119.286     81.120
CRC SRAM (low half)         R0      156.006     81.120
==========================  ======  ==========  ==========

The positions are lower-left corners. The channels keep their base widths of
20 um within each SRAM pair and 20 um of AHB room from the column to the CRC
SRAMs, which includes the 2 um pin-edge keep-out beside the column, now over
the full core height. The syndrome pairs leave 27.36 um between them
(y 48.96 to 76.32 um) for the flit input band, against 44.64 um in the base.
They end at x 88.71 um, beyond the western third of the core
(2.16 + 246.24 / 3 = 84.24 um), so the base's rule that they stay in that
third is switched off here (``FEC_WESTERN_THIRD = 0``).

Pins
~~~~

The AHB row and the two western scan rows keep their base places. The scan
row over the CRC array closes up to 4.944 um, half the 9.888 um strip that
each of its 13 chains gets on this core. The integration notes, section
"Compact derivative", give the place of each pin. The two flit rows were
planned again:

===========  ==========  ====  =====  ========  =========  =========  ===================
row          layout      pins  layer  pitch     span       window     pin centres (um)
===========  ==========  ====  =====  ========  =========  =========  ===================
flit input   base        131   M4     0.288 um  37.44 um   40.64 um   y 52.572 to 90.012
flit input   derivative  131   M4     0.144 um  18.72 um   23.36 um   y 53.292 to 72.012
flit output  base        134   M4     0.96 um   127.68 um  138.24 um  y 7.452 to 135.132
flit output  derivative  134   M4     0.864 um  114.91 um  120.96 um  y 5.196 to 120.108
===========  ==========  ====  =====  ========  =========  =========  ===================

The input row's window is the gap between the syndrome pairs' keep-outs
(y 50.96 to 74.32 um), and the output row's is the core height. At the base's
pitch the input row would need 37.44 um of its 23.36 um window, and we had
three ways out. Two horizontal layers (M4 and M6 at 0.288 um, interleaved)
would double the pin layers that the PHY must reach and put via stacks into
the input register region. The pairs cannot move apart, because two 46.8 um
SRAMs on the 120.96 um edge leave at most 27.36 um between them, and a pair
off the west edge would break the data flow. A finer pitch keeps one layer and
the base's wiring at half the pitch, so we took it. The row uses every third
0.048 um M4 track (0.144 um), the widest pitch that fits, since four tracks
need 24.96 um.

At 0.96 um the output row would need 127.68 um, more than the core height. The
widest M4 pitch that fits is 0.864 um (18 tracks), and one track more no
longer fits. The row spans 114.91 um and is centred on the core.

The port-register regions (17 on each edge) shrink with the pitch. An output
lane is 6.34 um tall (7.0 um in the base) and keeps the depth of 5.4 um. An
input lane is 1.30 um tall (2.3 um in the base), at most four rows, which at
5.4 um deep could not take the lane's eight scan flops. The detailed placer
stopped 101 sites short (DPL-0036) in ``layout-compact-0``. The input regions
are therefore 10.8 um deep (``FEC_WEST_REGION_DEPTH``), which gives each lane
about the area it had in the base.

Regfile column
~~~~~~~~~~~~~~

The four regfiles (28.0 um each), the two bank gaps of 0.944 um and the base's
crossing channel of 3.968 um take 117.86 um of the 120.96 um core height. The
base's column stands a keep-out below the north edge with rows below it, for
which there is no room here. The column therefore stands flush with the north
edge, on the nearest M4 track, and the spare height goes to the channel
between the halves, which grows from 3.97 to 6.99 um (y 59.152 to 66.144 um,
``FEC_REGFILE_CHANNEL``). The bottom regfile ends 0.05 um above the core edge.

Over a regfile only M6 is free, so a west-east wire crosses the column on M6
or in the channel, where M2 and M4 are free as well. A channel wider than two
keep-outs gets rows, whose tap cells fell under the pin-edge keep-out and
stopped detailed placement (DPL-0033) in ``layout-compact-3a``, and with a
hard blockage over the channel in ``layout-compact-3b``. Rows are therefore cut
3.6 um from each macro's north and south faces (``MACRO_ROWS_HALO_Y``, 2 um in
the base), so that the 6.99 um channel holds no row. This costs 296 um2 of
rows and leaves 19,248 um2 (28,533 um2 in the base).

Crossings of the column's centre line on the global route of
``layout-compact-3``, against the DEF's tracks before the router's 25% reserve
and the supply straps:

============  ================  ================  ================
y (um)        M2 used / tracks  M4 used / tracks  M6 used / tracks
============  ================  ================  ================
0 to 30       0 / 720           0 / 579           37 / 434
30 to 40      1 / 259           1 / 209           46 / 156
40 to 60      9 / 519           8 / 416           133 / 313
60 to 70      76 / 259          63 / 209          79 / 156
70 to 80      0 / 259           0 / 208           90 / 156
80 to 123     6 / 1,118         3 / 898           263 / 674
============  ================  ================  ================

The flit data from the input band meets the column at y 53 to 72 um, so the
channel and the M6 beside it carry most crossings. With the 3.97 um channel
(``layout-compact-2``) they overflowed 17 M6 edges at the column.

Reserved M7 bands
~~~~~~~~~~~~~~~~~

The die has 3,915 M7 tracks (250.56 um at 0.064 um), and a third of them is
1,305. The base's pattern, 100 tracks (6.4 um) every 19.2 um from 6.4 um off
the west die edge, fits 13 bands here and reserves 1,300 tracks (33.2%). Both
the floorplan check and the route check were seen to fail on it, and a
fourteenth band would start at x 256 um, beyond the die. The bands are
therefore one track wider, 101 tracks (6.464 um, ``FEC_BAND_WIDTH``) at the
same pitch and offset. The 13 bands run from x 6.4 to 243.264 um and reserve
1,313 tracks (33.5%), where the base's die holds 15 bands and 1,500 of 4,455
tracks (33.7%). The M7 supply pair, two 0.544 um straps 2.656 um apart at
x 17.328 and 20.528 um (repeated every 19.2 um), stands in the middle of the
free 12.736 um of each pitch, and no supply shape enters a band.

Power grid
~~~~~~~~~~

The grid keeps the base's layers, widths and pitches, including the regfile
grid of M5 pairs at 2.16 um (see Power grid above). The early drop analysis
could not decide whether this is enough. It ranks places, but it charges each
regfile the specification's 1.5 mW where sign-off charges about 7.7 mW at
892.9 ps, and the regfile column is where the base once failed IR at 3.63%
(``signoff-2`` on ``layout-3``). The grid is therefore judged by sign-off's
power and IR checks, which
``signoff run signoff/fec_rx_compact.toml --only power,ir`` runs alone on a
routed database. In ``signoff-compact2``, at 80.9 mW, the static drop, with
ideal supplies at the M9 pins, is:

======  =========  ======  =====  ========================================
rail    drop (mV)  drop    limit  worst place
======  =========  ======  =====  ========================================
VDD     14.2       2.02%   3%     regfile bank 1, half 1, bottom of column
VSS     13.3       1.90%   3%     regfile bank 0, half 0, top of column
======  =========  ======  =====  ========================================

Both rails pass, so the grid was not changed and there is no before-and-after
pair. The figures are estimates, since the SRAM powers are only the
specification's and what their Liberty states.

Clock tree
~~~~~~~~~~

The trees keep the base's builder settings, macro clock taps that aim 50 ps
ahead of the registers' mean arrival, and port registers near the mean.
Insertion and skew come from the flow's report on extracted wires, which both
modes share. The port-register figure is sign-off's largest distance of a port
register from the mean arrival. Its limits are 44.6 ps for ``clk_flit`` and
125 ps for ``clk_fab`` in the functional mode, and 500 ps in the shift mode.

========  ======  =======================  ============  ==========  ============
clock     corner  insertion min / mean /   skew (ps)     port regs,  port regs,
                  max (ps)                               func (ps)   shift (ps)
========  ======  =======================  ============  ==========  ============
clk_flit  SS      340.4 / 352.1 / 368.7    28.3          10.3        8.7
clk_flit  TT      not measured             not measured  7.6         10.1
clk_flit  FF      198.7 / 206.5 / 218.9    20.2          9.4         12.0
clk_fab   SS      183.6 / 185.1 / 186.2    2.7           1.5         0.4
clk_fab   TT      not measured             not measured  2.0         0.8
clk_fab   FF      102.3 / 104.6 / 105.9    3.6           2.3         1.0
========  ======  =======================  ============  ==========  ============

Sign-off's own clock check measures 27.0 ps of ``clk_flit`` skew at SS on the
same tree. The macro clocks lead the registers' mean arrival by:

===========================  ============  ===========
macros                       SS (ps)       FF (ps)
===========================  ============  ===========
syndrome SRAM 0 / 1          37.4 / 64.4   10.5 / 30.6
syndrome SRAM 2 / 3          48.2 / 54.4   22.1 / 28.3
regfile bank 0 / 1, half 0   88.1 / 71.6   36.6 / 44.5
regfile bank 0 / 1, half 1   64.6 / 90.9   35.3 / 47.7
CRC SRAM, high / low half    59.6 / 62.6   30.3 / 33.6
===========================  ============  ===========

All macros are early at both corners, the least at FF being syndrome SRAM 0
(10.5 ps). Hold repair puts 29 buffers on macro inputs, 22 of them at regfile
bank 0, half 0 and 7 at the CRC SRAMs, and 118 on the CRC SRAMs' write data
ahead of the inverters that drive it (see Closure).

Scan
~~~~

The derivative keeps the base's 16 chains, 15 on ``clk_flit`` with 991 or 992
flops and one on ``clk_fab`` with 504. Each chain takes the flops of its strip
as in the base, but orders them by clock-gating group
(``FEC_SCAN_ORDER = gating``). The strip order is cut into windows of 200
flops, and each window is chained one gating group at a time, nearest flop
first, going on to the group with the flop nearest the chain's last flop. The
first and last flop stay where the scan ports put them.

The reason is the trial's hold buffers (``layout-compact-1``). Of its 9,422,
8,935 padded chain links, and 8,014 of those sat on the 9,523 links between
flops behind different clock gates. Such a link diverges near the root, so the
5% derate applies to most of both clock paths, with the skew between the gates
on top, while the 4,401 links within one leaf got none. Replayed on the
trial's placement, windows of 200 cut the links between groups to 1,348 for
38.0 mm of chain wire (1,826 links with 100, 49.3 mm of wire with 400).

All 32 scan ports lie within 51.7 um of the flop at their chain end (mean
10.1 um, limit 60 um), and ``scan_en`` keeps its tree with leaves of 24 flops.

Closure
~~~~~~~

At 60.3% the free rows fill to about 51% at legal placement (34% in the base),
and the base's placements overflowed at target densities of 0.60 and up. A
trial therefore came first (``layout-compact-0`` and ``layout-compact-1``),
which took the compact plan through global route with the base's flow
settings. Its second attempt legalized and met timing (first row of the table
below), and its cell area grew 15.2% against the 13.8% of the base at the
time (``layout-6``). We kept the target density of 0.55, the base's repair
settings and its 10 ps hold margin, because a margin change acts on all
classes alike and the chain links had a separate cause.
The budgets set from the trial are:

* cell area at global route at most 12% over the scan netlist (the trial's
  15.2% less its chain-link buffers)
* no gcell edge over capacity at the end of global route, so that detailed
  routing starts with none
* setup at SS of +10 ps or more at 892.9 ps at global route

The runs that followed, at global route:

=====================  ======================  ========  =========  ===========  ========  ========
run                    change                  hold      cell area  overflow     setup SS  hold FF
                                               buffers   growth     (edges)      (ps)      (ps)
=====================  ======================  ========  =========  ===========  ========  ========
``layout-compact-1``   base settings (trial)   9,422     +15.2%     3, then 1    +18.3     +10.0
``layout-compact-2``   chains by gating group  2,079     +9.2%      20, then 17  +24.9     +10.6
``layout-compact-3``   channel 6.99 um         2,196     +9.5%      5, then 5    +26.2     +10.8
``layout-compact-5``   current netlist         2,588     +9.8%      2, then 1    +42.0     +10.4
=====================  ======================  ========  =========  ===========  ========  ========

Overflow is counted after global route and after the repairs on it.
``layout-compact-5`` runs the settings of ``layout-compact-3`` on the current
netlist. The chain order moved overflow onto M6 at the column, and the wider
channel took most of it off again. In ``layout-compact-5`` the one edge left
is one track over at the column's west face (x 90.6 to 91.2 um, y 73.5 um).

The overflow budget is not met. Detailed routing of ``layout-compact-5``
starts with this edge still over, against the rule that it starts only with
none. On ``layout-compact-3`` the channel change took the count from 20 to 5,
and two experiments with soft keep-outs over the mouths of the syndrome
channels, 5 and 10 um deep (``layout-compact-m5`` and ``-m10``), left 2 and 6
edges, so none of them removed it. The floorplan check also counted their tap
cells as cells in a keep-out, so neither was taken. The router finishes with
no violation, and sign-off's DRC, which runs the deck on 68 of the die's 338
windows, finds none beyond the 40,771 markers in the 14 rules that stock
blocks break too. The cell-area and setup budgets are met.

The hold buffers of ``layout-compact-5`` by what they pad
(``scripts/hold_buffers.py``), against ``layout-7``:

=====================  ==========  ======  ======================================================
class                  derivative  base    cause
=====================  ==========  ======  ======================================================
chain links            1,980       8,183   chain order, links between gating groups
flit input ports       449         586     the specification's 0 ps minimum input budget, input
                                           registers near the mean arrival
macro inputs           29          29      in the derivative 22 at regfile bank 0, half 0 and 7
                                           at the CRC SRAMs
register inputs        12          2       functional paths
other                  118         19      in the derivative the CRC SRAMs' write data, ahead of
                                           the inverters that drive it
=====================  ==========  ======  ======================================================

.. figure:: images/fec_rx_compact_density.png
   :width: 600

   Placement density at global placement (share of the free area in each
   bin), from ``layout-compact-5``.

Comparison with the base
~~~~~~~~~~~~~~~~~~~~~~~~

Base figures are from ``layout-7`` unless the cell names ``signoff-10``
(930.2 ps) or ``signoff-b2`` (892.9 ps, stepping B on the same database). The
first round is ``layout-compact-1``, which stopped after global route, and the
last is ``layout-compact-5`` unless the cell names a run.

=============================  =======================  =======================  ==========================
figure                         base                     first round              last round
=============================  =======================  =======================  ==========================
die area (um2)                 40,647                   31,390                   31,390
core area (um2)                38,818                   29,785                   29,785
utilization, floorplan         46.1%                    60.4%                    60.0%
cells and macros, final        49.8% (signoff-10)       not routed               63.5% (signoff-compact2)
standard cells, scan netlist   9,449 um2                9,518 um2                9,419 um2
standard cells, global route   10,782 um2               10,967 um2               10,341 um2
standard cells, final          10,651 um2 (signoff-10)  not routed               10,240 um2 (signoff-compact2)
hold buffers                   8,819                    9,422                    2,588
resized cells                  12,278                   7,966                    9,519
overflow after global route    none                     3 edges                  2 edges
overflow after the repairs     none                     1 edge                   1 edge
router violations              0                        not routed               0
signal wire M2 (um)            61,807                   not routed               53,479
signal wire M3 (um)            94,073                   not routed               103,295
signal wire M4 (um)            113,142                  not routed               98,351
signal wire M5 (um)            77,861                   not routed               87,336
signal wire M6 (um)            76,224                   not routed               75,016
signal wire M7 (um)            30,959                   not routed               32,994
signal wire, all (um)          454,065                  not routed               450,470
setup at SS, 892.9 ps          +61.4 ps (signoff-b2)    +18.3 ps (global route)  +60.8 ps (signoff-compact2)
hold at FF                     +7.8 ps (signoff-b2)     +10.0 ps (global route)  +9.8 ps (signoff-compact2)
hold at SS                     +31.7 ps (signoff-b2)    not recorded             +21.7 ps (signoff-compact2)
clk_flit skew, SS / FF         30.7 / 30.2 ps           not routed               28.3 / 20.2 ps
power at 892.9 ps              80.8 mW (signoff-b2)     not routed               80.9 mW (signoff-compact2)
IR drop, VDD / VSS             2.33% / 2.28%            not routed               2.02% / 1.90%
                               (signoff-b2)                                      (signoff-compact2)
SLVT share                     1.54%, 947 cells         not measured             1.73%, 963 cells
=============================  =======================  =======================  ==========================

The resized cells are those of the setup repair after the clock tree. The
standard cells of the scan netlist and at global route include the well taps,
and the final ones do not. The final utilization is sign-off's, which counts
the standard cells, the well taps and the macros over the core (63.1% without
the taps on the derivative). Worst slack by path class in the functional mode
at 892.9 ps, from ``signoff-b2`` for the base and ``signoff-compact2`` for the
derivative, in ps:

==================  ========  ==========  ========  ==========  ============  ==========
class               setup SS  setup SS    hold FF   hold FF     hold SS       hold SS
                    base      derivative  base      derivative  base          derivative
==================  ========  ==========  ========  ==========  ============  ==========
CRC state loop      +69.9     +80.8       +13.4     +19.7       +43.3         +52.0
CRC products        +67.4     +68.0       +9.7      +17.3       +37.9         +51.2
SRAM reads          +252.2    +228.8      +133.0    +140.2      +80.0         +101.5
syndrome to patch   +97.4     +90.3       +13.7     +16.1       +52.3         +52.9
flit ports          +77.3     +96.8       +29.6     +24.8       +84.3         +93.4
other               +61.4     +60.8       +7.8      +9.8        +31.7         +21.7
==================  ========  ==========  ========  ==========  ============  ==========

The SRAM read figures rest on typical-only SRAM views and are estimates. In
both blocks the worst setup path is the CRC_ERRORS counter's increment
(``crc_errors[1]`` to ``crc_errors[31]``, class other), 0.6 ps lower in the
derivative. The CRC state loop gained 11 ps and the syndrome-to-patch path
lost 7 ps.

Spare cells and the metal-only change
-------------------------------------

``fec_rx_compact_s`` is the compact derivative laid out again with spare
gates, so that a late fix can be made in metal and vias alone.
``fec_rx_compact_m`` is such a fix: the four error counters saturate at
0xFFFF_FFFF (specification, section "Compact derivative"), made on
``fec_rx_compact_s``'s routed layout by reconnecting spares. Both are signed
off with the compact's limits at 892.9 ps. Figures come from the routed
layout ``layout-compact-s-2``, the round ``compact-m-2`` and the whole
sign-off runs ``signoff-compact-s2`` and ``signoff-compact-m2``, all of which
are in the run table.

.. figure:: images/fec_rx_compact_s_layout.png

   The routed block of ``layout-compact-s-2``, from ``make layout-compact-s``:
   macros in green, signal wiring up to M7, supply left out.

Spare kit
~~~~~~~~~

The kit follows the block's own logic mix, which is mostly two-input gates,
AND-OR and XOR trees and inverters. Each cluster holds twelve gates and two
tie cells, all LVT, and ``layout-compact-s-2`` has 79 clusters:

==================  =======  =====  ===============================================
cell                cluster  total  use
==================  =======  =====  ===============================================
``INVx1``           2        158    polarity, a missing inverted input
``BUFx2``           1        79     a repeater for a long new net
``NAND2xp5``        2        158    general logic
``NOR2xp33``        2        158    general logic
``NAND4xp75``       1        79     wide AND terms, such as an all-ones detect
``NOR4xp75``        1        79     wide OR terms
``AOI22xp5``        1        79     gating a term with its inverse in one stage
``XOR2xp5``         1        79     parity and compare
``AO22x1``          1        79     a multiplexer or a qualified enable
``TIEHIx1``         1        79     drives the NAND inputs
``TIELOx1``         1        79     drives every other input
==================  =======  =====  ===============================================

The four-input gates are the xp75 drive because the xp25 ones reach the
320 ps slew limit at about 25 um of wire (302 ps rising at 5 fF), which is
less than the distance between clusters. NAND inputs sit on the tie-high net
and the others on the tie-low net, so a gate that is only partly used keeps
its function with the rest of its pins left where they are (a NAND4 on two
pins is a NAND2, a NOR4 on three is a NOR3). Spare inputs never go to the
rails directly, since a metal-only fix must be able to move them.

The kit has no flop. A clocked spare flop would be a sink of the clock tree
and a flop off the scan chains, and an unclocked one could only be used by
changing the tree, which a metal-only change keeps as it is. A fix that needs
new state therefore takes a full mask set.

Spare grid
~~~~~~~~~~

The spares are added by ``flow/spares.tcl``, which the flow runs after the
chains are stitched on the final global placement
(``flow/scan_stitch_spares.tcl``). It tries every point of a 5 um lattice
over the core and keeps a point

* on every fourth row and column of the lattice (a 20 um grid) everywhere,
* on every second (a 10 um grid) where 80 or more control registers lie within
  10 um (the register block, sequencer, CRC reload, output flags and resets),
* anywhere on the 5 um lattice where two or more bits of the flit-side
  counters lie within 5 um,

if two rows hold the cluster there clear of every macro, macro keep-out and
port-register region. The cells are put side by side in those two rows and
marked ``dont_touch``, and legalization, the clock tree, repair, routing and
fill then treat them as any other cell. The counters are the densest because a
counter fix needs a detect of 32 bits in two levels of four-input gates, about
forty of them beside the counters, and one four-input gate of each kind per
cluster gives that only at the 5 um pitch.

=================================  ===========
figure (``layout-compact-s-2``)    value
=================================  ===========
clusters on the 20 um grid         46
clusters beside control registers  17
clusters beside the counters       16
spare gates                        948
tie cells                          158
spare area, ties included          97.9 um2
share of the standard-cell area    0.949%
=================================  ===========

The share is counted against the 10,319 um2 of standard cells without fill,
taps or macros, and the floorplan check holds it under 1%. The check in CI
reads the placed design, where the same spares are 0.993% of the cell area,
so a larger kit would fail there first. Clusters do not count against the
floorplan's starting utilization, which is the compact's 60.0%, since they
are added after the floorplan.

The floorplan and scan check (``make checks-compact-s``) adds six rows for a
level with spares: every cluster holds the whole kit, the spare area is under
1%, no spare or tie cell stands in a macro, keep-out or port-register region,
no spare net has an M7 shape inside a reserved band, every unused spare input
is on its own cluster's tie net, driven by that cluster's tie cell, and no
spare is on a chain. Each row was seen to fail on an edited copy of the DEF.

Mask set against the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``layout-compact-s-2`` runs the compact's settings unchanged apart from the
spare stage. Its global route ends with two gcell edges over, as the
compact's does, and the repairs on the global routes clear both, so detailed
routing starts with none. The compact keeps one edge one track over, which
the router clears with no violation.

Figures of the layouts come from ``layout-compact-5`` and
``layout-compact-s-2``, and the rest from ``signoff-compact2`` and
``signoff-compact-s2``:

=============================  ==========================  ==========================
figure                         compact                     with spares
=============================  ==========================  ==========================
cell area                      10,240 um2                  10,319 um2
cells and macros, final        63.5%                       63.7%
global route overflow          1 edge, one track           none
hold buffers                   2,588                       2,343
setup at SS, 892.9 ps          +60.8 ps                    +22.2 ps
hold at FF / SS                +9.8 / +21.7 ps             +9.1 / +28.4 ps
``clk_flit`` skew at SS        27.0 ps                     25.2 ps
IR drop, VDD / VSS             2.02% / 1.90%               2.02% / 1.90%
power                          80.9 mW                     80.6 mW
router violations              0                           0
=============================  ==========================  ==========================

By path class in the functional mode, from the two sign-off runs, in ps:

==================  ========  ========  ========  ========  ========  ========
class               setup SS  setup SS  hold FF   hold FF   hold SS   hold SS
                    compact   spares    compact   spares    compact   spares
==================  ========  ========  ========  ========  ========  ========
CRC state loop      +80.8     +75.6     +19.7     +21.7     +52.0     +65.9
CRC products        +68.0     +47.4     +17.3     +16.8     +51.2     +57.5
SRAM reads          +228.8    +232.8    +140.2    +137.8    +101.5    +84.3
syndrome to patch   +90.3     +67.9     +16.1     +16.7     +52.9     +51.6
flit ports          +96.8     +92.2     +24.8     +29.1     +93.4     +96.7
error counters      +60.8     +55.6     +18.3     +19.3     +48.6     +49.5
other               +71.1     +22.2     +9.8      +9.1      +21.7     +28.4
==================  ========  ========  ========  ========  ========  ========

Against the compact, the worst setup path moved to the FLITS counter's
increment (``flits[1]`` to ``flits[31]``, class other), at +22.2 ps, which is
38.6 ps under the compact's worst (the CRC_ERRORS increment, +60.8 ps). The
layout with spares has 245 fewer hold buffers and 79 um2 more cell area. SRAM
read figures rest on typical-only SRAM views and are estimates.

Metal-only change
~~~~~~~~~~~~~~~~~

``make eco-compact-m`` makes ``fec_rx_compact_m`` from ``fec_rx_compact_s``'s
routed DEF in one scripted round (``eco/m_round.tcl``) with the plan of
``eco/m_plan.tcl``. The plan names the toggle-enable and hold gates of each
counter and the pins that move, and it was drawn up from the cones of the
patched netlist against the base's (``scripts/counter_cones.py``, whose output
the round keeps as ``cones.txt``). Per counter:

* a parallel all-ones detect: the sixteen lowest bits that have a QN inverter
  go through four ``NAND4`` on the true outputs and a ``NOR4``, the other
  sixteen through four ``NOR4`` on QN and a ``NAND4``, and an inverter brings
  the first half to the polarity of the second;
* the event input of the toggle-enable and the hold gate moves onto a spare
  that qualifies it with "not all ones" (``AO22`` and ``AOI22`` of the event
  and the two halves), after the clear and reset terms, which stay in the
  gates as they were;
* for CRC_ERRORS, the toggle enable's qualifier moves from UNCHECKED's hold to
  a spare ``NOR4`` of the clear, the reset and the unchecked flag, and the
  CRC flag input (B2) of the hold's ``AO221``, which reads the unchecked flag
  from its flop, moves onto the qualified CRC flag. Without this pin move the
  equivalence proof ends undecided.

The low bits are taken behind their inverters because a flop's QN starts the
incrementer's ripple chain, and a spare's wire on it lands on the counter's
slowest path. The round matches the first-level gates of all four counters to
free spares together, closest pair first, and the rest in plan order. It
checks each named gate's master before it moves anything.

The round works in a scratch session read from the DEF. The router moves
neighbouring wires in an ECO whatever their wire type or ``dont_touch``, so the
round holds every net that the change does not touch as special wiring, shape
for shape (57,039 nets, 994,473 shapes). The 231 changed nets lose their
wiring and are routed again, and ``scripts/splice_def.py`` puts their entries
into the start DEF, whose other nets keep their text. The patched DEF is then
read into a new database, and the round fails unless its die, components and
pins are the start's, byte for byte.

.. figure:: images/fec_rx_compact_m_change.png

   The syndrome channel and the register block of ``compact-m-2``, from
   ``make m-image``: the 52 spares in use and the gates whose pins moved in
   green. The cell on the right is the unchecked flag's inverter, which the
   round placed near the flag's driver.

===============================  =========================================
figure (``compact-m-2``)         value
===============================  =========================================
spares used                      52: 21 ``NOR4``, 20 ``NAND4``, 5 inverters,
                                 3 ``AO22``, 3 ``AOI22``
spares left                      896, at least 58 of every kind
pins of existing gates moved     9
spare pins connected             192 inputs, 52 outputs
nets routed again                231: 52 new, 42 tie nets, 137 others
farthest spare from its place    26.2 um (``spare_35_ao22``)
router violations                15 at the first pass, none after three
round time                       19 s, and 31 s more for the GDS
===============================  =========================================

The whole sign-off run ``signoff-compact-m2`` passed with ``[frozen]``
holding ``base_layers``, the clock tree, pins, pin order, outline and ports to
``fec_rx_compact_s``. The changed paths all end at the four error counters.
Their class moved as follows, from the two sign-off runs, in ps:

==================  ==================  ==================
figure              fec_rx_compact_s    fec_rx_compact_m
==================  ==================  ==================
setup at SS         +55.6               +50.3
hold at FF          +19.3               +19.3
hold at SS          +49.5               +49.5
setup at FF         +429.3              +427.3
==================  ==================  ==================

The class's worst setup path is the CRC_ERRORS increment from bit 1
(``crc_errors[1]`` to ``crc_errors[31]``) in both, and bit 1 is one of the
bits whose QN inverter now also drives a first-level ``NAND4``. The round
runs no timer, so the change's paths are timed by the sign-off run alone. The
block's worst paths are the same as in ``fec_rx_compact_s``: the FLITS
increment at +21.9 ps setup at SS (0.3 ps under ``fec_rx_compact_s``) and a
scan link in the CRC matrix at +9.1 ps hold at FF.

The hand-off check of ``fec_rx_compact_m`` passes at every mode and corner,
with the shift mode at SS 0.1 ps from sign-off (integration notes, section
"Checking the views").

A layer-by-layer comparison of the two GDS files (``make mask-list-compact-m``)
finds twelve masks changed (V1 to V6 and M2 to M7), and M1, the base layers
and the supply layers V7 to M9 unchanged (the integration notes give the
table). M1 has 52 shapes more, but their XOR against the start is empty. The
changed nets are routed whole, and nine of them ran on M5 to M7 before. Two
ways to keep the upper masks were tried and not kept:

* routing the changed nets on M2 to M4 only still changes M5 to M7, because
  the old wiring of those nets goes;
* keeping each changed net's wiring, trimming only the branches to the pins it
  lost and reaching its new pins through a tap net to its nearest kept pin,
  left 444 violations in the final DEF (the router's check over the register
  block: shorts and minimum-area faults at the tapped pins), and the trimmed
  branches still changed M5 to M7.

So the change needs twelve masks, and the design review's concern M5 is met
for the base layers, M8 and M9 only. A later change that must be cheaper in masks
should keep the moved pins off nets that run above M4.

Derivative with merged memories
-------------------------------

``fec_rx_merged`` is the block on seven macros: the four syndrome SRAMs of
the base, the delay buffer in two ``fakeregfile_128x64`` and the CRC sets in
one ``fakeram_256x128`` (*Todiramphus-FEC specification*, section "Derivative
with merged memories"). It has a netlist of its own (47,848 cells by
sign-off's count against the base's 47,178, and 15,373 registers, one fewer,
since the bank select register is gone) and a layout of its own, made by the
base's scripts and flow from its own configuration (``flow/merged.mk``) and
signed off at 892.9 ps. The scripts find the
macros, counts, the CRC memory's arrangement, the derate's masters, the
regfile straps and the macro powers in settings of the configuration, with
the base's values as defaults, and the released levels rebuild unchanged
from them.

Outline
~~~~~~~

The outline is sized from the derivative's first synthesis. There the outline
script counts 8,187.2 um2 of cells, 1,120.7 um2 for the scan swap of 15,373
flops and 8,190.7 um2 of macros, 17,498.5 um2 in all, so the core
should have 38,040 um2 at 46%. The core height moves in steps of 2.16 um and
the width is twice the height plus 4.32 um, which gives two candidates near
that area:

===============  =====================  ==================  ===========  ============
core height      core (um)              die (um)            die (um2)    utilization
===============  =====================  ==================  ===========  ============
138.24 (base)    280.80 x 138.24        285.12 x 142.56     40,646.7     45.08%
136.08           276.48 x 136.08        280.80 x 140.40     39,424.3     46.51%
133.92           272.16 x 133.92        276.48 x 138.24     38,219.6     48.01%
===============  =====================  ==================  ===========  ============

The script takes the core whose utilization is closest to 46%, which is the
lower one, 0.51 points over the target against 0.92 points under it for the
base's core. The die is 280.80 x 140.40 um, 3.0% smaller than the base's, and
the floorplan check holds the utilization within one point of 46.51%. On the
current netlist it reads 46.74% (9,396 um2 of cells after the scan swap).

Reserved M7 bands
~~~~~~~~~~~~~~~~~

The die has 4,388 M7 tracks, so at least 1,463 must lie in the bands. The
base's bands (100 tracks every 19.2 um from 6.4 um) fit 14 times whole on the
280.80 um die, the last from 256.0 to 262.4 um. They reserve 1,400 tracks
(31.9%), and a fifteenth band from 275.2 um would be cut to 5.6 um by the die
edge. We keep the base's width and pitch and start the bands at 4.8 um. Then
15 whole bands fit, the last from 273.6 to 280.0 um, and they reserve 1,500
tracks (34.18%). The M7 strap pair of the grid stands 12.8 um past each
band's start, in the middle of the free 12.8 um of the pitch (centred at
17.6 um + 19.2k), as in the base.

Macros
~~~~~~

The syndrome pairs stand as in the base, against the north and south edges
in the western third with the 20 um channel. The regfile column is two
macros of 33.6 um with the base's 3.96 um channel, 71.16 um of the 136.08 um
core, at x = 90.88 to 99.24 um. The base stood its column against the north
edge so that the channel reached the sequencer. Here the column is centred
(y = 34.61 to 105.79 um), which leaves 32.46 um of free rows above and below
it for the west-east crossings that the base's 117 um column forced onto M6.

The global route of ``layout-merged-1``, counted where the guides cross
x = 95.06 um (``scripts/column_crossing.py --whole-height``), shows where the
crossings went:

=====================  ===========  ===========  ===========
height                 M2           M4           M6
=====================  ===========  ===========  ===========
below the column       0            0            0
over the column        0            0            482
channel                37           31           0
above the column       100          102          47
all (base)             137 (53)     133 (40)     529 (499)
=====================  ===========  ===========  ===========

About 250 nets now cross in the rows above the column, most of them on M2
and M4, the sequencer's and the AHB port's among them. M6 over the two macros
carries 482 crossings on 1,112 tracks (43%). The rows below the column stay
empty, since the logic south of it belongs to the syndrome array.

The CRC SRAM is 84 um tall, 62% of the core height, and cannot turn. It
stands against the south edge inside the array, pins facing west, with
14.058 um of rows between its keep-out and the core's east edge for the
output registers' regions (x = 245.862 to 262.582 um). Three places against
the south edge were compared in a placement and global-route trial
(``runs/layout_merged_1.rst``). A place next to the column (x = 121 um) took
the room of the patch logic and missed setup by 340 ps at placement. A place
in the middle of the array and the east place were alike on setup and
load-register length (71,633 and 71,113 um), and the east place had the
smaller overflow (11 tracks against 24) and keeps the array's rows whole from
the column to the macro, so it was taken. The north edge was not tried. The
scan row over the array runs up to 274.7 um, so a north place anywhere in
the array would put scan ports over the macro, at least 88 um from any flop
under it, which the floorplan check forbids.

Pins
~~~~

The pins keep the base's edges, layers, pitches and order. The scan window of
chains 2 to 14 started at the CRC pair's west edge in the base, which also
closed the AHB row's window. With one CRC SRAM inside the array, both windows
now start from the column: the AHB row is centred in the FEC_AHB_ROOM of
20 um east of it, as before, and the 13 scan strips run from the end of that
room (119.24 um) to the core's east edge at 6.096 um a pin. The scan ports
then stand over their strips wherever the CRC SRAM goes, the farthest 45.3 um
from the flop at its chain's end in ``layout-merged-3`` against the check's
60 um.

======  =====  ========  ============================================  ============
edge    layer  pitch     pins in order                                 span (um)
======  =====  ========  ============================================  ============
west    M4     0.288 um  ``flit_in_data[0]`` to ``clk_flit``           y 51.468 to
                                                                       88.908
east    M4     0.960 um  ``flit_out_data[0]`` to                       y 6.348 to
                         ``flit_out_crc_error``                        134.028
north   M5     0.192 um  ``clk_fab`` to ``ahb_hrdata[31]``             x 100.524 to
                                                                       117.996
north   M5     4.800 um  scan 0 and 15                                 x 38.220 to
                                                                       52.620
north   M5     2.400 um  scan 1 and ``scan_en``                        x 92.652 to
                                                                       97.452
north   M5     6.096 um  scan 2 to 14                                  x 122.268 to
                                                                       274.668
======  =====  ========  ============================================  ============

Power grid and flow
~~~~~~~~~~~~~~~~~~~

The grid keeps the base's pitches, and the regfile straps (M5 every 2.16 um
over each regfile) go to the new master. The delay buffer's 6 mW now sits in
two macros of 3.0 mW each. Sign-off's own drop check on the first routed
database (``signoff-merged1``) finds the worst drop of both rails at the
register files' supply pins, as in stepping B (``signoff-b1``):

=================================  ==================  ==================
worst drop                         stepping B          fec_rx_merged
=================================  ==================  ==================
register files, VDD / VSS          12.59 / 12.17 mV    8.06 / 8.96 mV
syndrome SRAMs, VDD / VSS          6.37 / 6.28 mV      5.79 / 5.34 mV
CRC memory, VDD / VSS              4.44 / 4.04 mV      2.32 / 2.45 mV
block, VDD / VSS (of 0.7 V)        1.80% / 1.74%       1.15% / 1.28%
=================================  ==================  ==================

The register files drop less although each draws twice the power. We expect
the cause to be the column's place, centred in the core rather than against
the north edge with the densest logic beside it, but that was not analysed
further. The grid was left as it is. ``signoff-merged3``, on the layout with
the chains by gating group below, reads the same 8.06 and 8.96 mV at the same
register file. All these figures rest on the assumed macro powers and are
estimates.

The flow from the floorplan on is the base's, with the same early macro clock
taps, repair and routing settings. Only the order of the scan chains differs,
as described next.

Scan chains and hold padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains keep the base's strips, lengths and ends, but each chain is
ordered by clock-gating group as in the compact derivative, in windows of
400 flops along the strip (``FEC_SCAN_ORDER = gating``, ``FEC_SCAN_WINDOW =
400``). A scan link between flops behind different clock gates parts high in
the tree, so the 5% derate covers most of both clock paths, and hold repair
pads almost every such link. A link between flops on one leaf needs nothing.

The first layout (``layout-merged-1``) kept the base's order by location. Its
6,833 hold buffers after the tree looked like the base's 6,866, but repair at
global route added 1,755 more, and 94% of all 8,588 padded chain links. The
layout was therefore made again with the gating order, at three window sizes
(``runs/layout_merged_2.rst``). Windows of 200 flops, the compact's setting,
left 2,199 hold buffers but five gcell edges one track over on M6 above the
north register file at the end of global route, where ``layout-merged-1`` had
two. Windows of 100 left 2,821 and the least wire (450,574 um). Windows of 400
left the fewest hold buffers (2,017) and no overflow, with 488 um2 less cell
area and 8.9 mm (1.9%) more signal wire than ``layout-merged-1``, so they were
kept. The router finished every one of these layouts with no violation.

On the current netlist, ``layout-merged-3`` ends global route with one gcell
edge one track over beside the regfile column's pin edge (x 98.6 to 99.2 um,
y 52.4 um), which the router clears with no violation. Its hold buffers by
what they pad (``scripts/hold_buffers.py``), against the first layout:

=====================  ===================  ===================  ==================================
class                  ``layout-merged-1``  ``layout-merged-3``  cause
                       (by location)        (by gating group)
=====================  ===================  ===================  ==================================
chain links            8,103                1,419                links between gating groups
                                                                 (9,567 and 1,209 of the 15,357)
flit input ports       454                  442                  the 0 ps minimum input budget
macro inputs           27                   69                   macro address and data pins
register inputs        1                    7                    functional paths
other                  3                    6
all                    8,588                1,943
=====================  ===================  ===================  ==================================

Comparison with stepping B
~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping B is the base database at the same clock. Its figures are from
``signoff-b2``, the derivative's from ``signoff-merged3`` on
``layout-merged-3``, unless the row names another run. Figures marked (e)
rest on the macros' typical-only views and are estimates.

==================================  =====================  =====================
figure                              stepping B             fec_rx_merged
==================================  =====================  =====================
macros                              10, 8,565.2 um2        7, 8,190.7 um2
die area                            40,646.7 um2           39,424.3 um2
core area                           38,817.8 um2           37,623.4 um2
utilization, floorplan              46.07% (``layout-7``)  46.74%
cells and macros, final             49.84%                 49.66%
standard cells, final               10,650.9 um2           10,364.3 um2
hold buffers                        8,819                  1,943
overflow after global route         none (``layout-7``)    1 edge, one track
signal wire                         454,065 um             482,878 um
  on M4 / M6                        113,142 / 76,224 um    109,041 / 81,670 um
setup at SS, 892.9 ps               +61.4 ps               +41.1 ps
hold at FF                          +7.8 ps                +8.7 ps (shift mode)
hold at SS                          +31.7 ps               +34.5 ps
clock skew                          31.6 ps                27.7 ps
IR drop, VDD / VSS (e)              2.33% / 2.28%          1.15% / 1.28%
power, all (e)                      80.8 mW                65.3 mW
  macros (e)                        66.3 mW                50.8 mW
  logic (all less macros) (e)       14.4 mW                14.5 mW
workload energy (e)                 899.6 nJ               727.9 nJ
==================================  =====================  =====================

The new macros' energy views equal the old ones per access, so the power
difference shows the macro count and the reads, not silicon: each output beat
reads two register files instead of four, and a CRC reload reads one SRAM
instead of two. Worst slack by path class in the functional mode at 892.9 ps, in ps:

==================  ========  ========  ========  ========  ========  ========
class               setup SS  setup SS  hold FF   hold FF   hold SS   hold SS
                    B         merged    B         merged    B         merged
==================  ========  ========  ========  ========  ========  ========
CRC state loop      +69.9     +52.3     +13.4     +21.1     +43.3     +65.3
CRC products        +67.4     +41.1     +9.7      +20.9     +37.9     +67.4
SRAM reads (e)      +252.2    +261.8    +133.0    +132.2    +80.0     +80.4
syndrome to patch   +97.4     +88.3     +13.7     +13.4     +52.3     +49.6
flit ports          +77.3     +85.0     +29.6     +23.4     +84.3     +86.4
other               +61.4     +99.4     +7.8      +10.7     +31.7     +34.5
==================  ========  ========  ========  ========  ========  ========

The worst setup path is now in the CRC products (``beat_mask_q[3]`` to
``product_q[5]``, +41.1 ps), 26.3 ps under stepping B's worst product path,
and the CRC state loop lost 17.6 ps. Stepping B's worst is the CRC_ERRORS
increment (class other, +61.4 ps), which has +99.4 ps in the derivative. The
worst hold
path at FF is in the shift mode, from ``scan_in[15]`` into the fabric side's
staging register (+8.7 ps), 0.9 ps over stepping B's worst, a scan link
between two rows of the CRC matrix (+7.8 ps). In the functional mode the
derivative's worst hold at FF is a scan link between two registers of the
syndrome read data (+10.7 ps).
