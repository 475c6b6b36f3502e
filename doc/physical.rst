Physical design
===============

``fec_rx`` is placed and routed flat in ASAP7, on a 2:1 die whose long side runs
east-west. Flits come in on the west edge and leave on the east edge, and the
AHB port and the scan ports are on the north edge. The ten SRAMs sit in the
western half, so that the CRC array, which holds four fifths of the cells, has
the whole eastern part of the core to itself. The flow scripts are in
``flow/``, and ``make floorplan`` and ``make place`` run them.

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

The macro scripts find the SRAMs by their master and place them in name order.
Every fakeram and fakeregfile has its signal pins on the west edge of its LEF
(M4), so the orientation MY turns them to face east.

==========================  ======  ==================  =========  =================================
macro                       orient  lower left (um)     pins face  place
==========================  ======  ==================  =========  =================================
syndrome SRAM 0             MY      (2.160, 93.600)     east       north pair, west
syndrome SRAM 1             R0      (55.458, 93.600)    west       north pair, east
syndrome SRAM 2             MY      (2.160, 2.160)      east       south pair, west
syndrome SRAM 3             R0      (55.458, 2.160)     west       south pair, east
delay-buffer regfiles 0-3   MY      (90.882, 100.704)   east       column, 28.944 um pitch downwards
CRC SRAM (high half)        MY      (119.286, 98.400)   east       north pair, west
CRC SRAM (low half)         R0      (156.006, 98.400)   west       north pair, east
==========================  ======  ==================  =========  =================================

Each pair faces across a channel of 20 um (20.048 um for the syndrome pairs, as
the east SRAM goes to the next site). The channels hold the lane products of
the syndrome array and the start of the CRC load register. The regfile column
stands 2.174 um east of the syndrome SRAMs and is centred on the core height,
with 0.944 um between regfiles. The 20 um between the column and the CRC SRAMs
is for the AHB port and the configuration registers.

Each macro has a placement keep-out of 2 um on every side, clipped at the core
edge, and the rows are cut 2 um from it. Gaps narrower than two keep-outs are
covered completely, and the macros are flush with the core edges, so no row
piece under 14 um remains beside a macro. Such a piece would get no well tap.

Pins
----

=====================================  ======  ==========================  ========
ports                                  edge    span (um)                   layers
=====================================  ======  ==========================  ========
``clk_flit``, ``rst_flit_n``,          west    50.96 to 91.60, between     M4, M6
``flit_in_*``                                  the syndrome SRAM pairs
``flit_out_*``                         east    whole edge                  M4, M6
``clk_fab``, ``rst_fab_n``, ``ahb_*``  north   90.88 to 172.73, over the   M5
                                               AHB port and CRC SRAMs
``scan_en``, ``scan_in``,              north   whole edge                  M5
``scan_out``
=====================================  ======  ==========================  ========

Within its span the placer puts each pin next to the logic that it connects to.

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
M6           H       0.288        5.4         straps
M7           V       0.544        19.2        one VDD and VSS pair in the free part
                                              of each band pitch
M8           H       1.6          19.2        mesh
M9           V       1.6          19.2        mesh, the block's supply pins
===========  ======  ===========  ==========  =====================================

The M7 pair stands in the middle of the 12.8 um between two bands, so the via
stacks from M6 to M8 land in every pitch and no M7 supply shape enters a band.
The vias above M6 use cut pitches of 0.078 um (M6 to M8) and 0.114 um (M8 to
M9), since the default via arrays break the kit's via spacing. Each macro joins
the M5 straps over its M4 supply pins.

The early drop analysis runs at the first placement with the specification's
SRAM powers (22.6 mW in all) and 20 mW of logic spread over the cells by area,
fed at the M9 pins, at the slow corner (0.63 V):

======  =========  ======  =====  ===================================
rail    drop (mV)  drop    limit  worst place
======  =========  ======  =====  ===================================
VDD     7.82       1.24%   3%     syndrome SRAM 0, at the west edge
VSS     8.49       1.35%   3%     syndrome SRAM 0, at the west edge
======  =========  ======  =====  ===================================

M8 and M9 have no resistance in the platform, so the analysis gives them
8.4 and 8.9 mohm/um. These figures hold for a grid fed at every M9 strap. The
top's own feed and the drop in the top come on top of them.

Scan
----

After the floorplan, every DFFHQN is replaced by the SDFH of the same drive
and threshold, with SE on ``scan_en``. The layout database cannot swap a master
with more pins in place, so the script makes a new instance of the same name
and moves the connections to it. After the first global placement the flops
are stitched into 16 chains by location. Each chain keeps to one clock:

======  ===========  ===========  ====================  ====================
chains  clock        flops each   scan inputs           scan outputs
======  ===========  ===========  ====================  ====================
15      ``clk_flit`` 988 or 989   ``scan_in[14:0]``     ``scan_out[14:0]``
1       ``clk_fab``  504          ``scan_in[15]``       ``scan_out[15]``
======  ===========  ===========  ====================  ====================

The flops of a clock are cut into equal vertical strips, one a chain. A chain
runs south through the western half of its strip and back north through the
eastern half, so both of its ends lie near the north edge and its ports.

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

At global placement, setup at the slow corner with ideal clocks, OCV and the
clock uncertainty:

===============  ==========  ==========
clock            WNS (ps)    TNS (ps)
===============  ==========  ==========
930.2 ps (base)  -14.1       -14.1
892.9 ps         -50.4       -84.3
===============  ==========  ==========

The worst paths at both clocks are in the CRC1 products, from the byte mask
registers through the XOR trees of the B rows, which synthesis builds partly
from full adders (FAx1, sum output). Where such a cell drives a long wire, it
is left for the repair after placement.

The CRC array takes the area east of the regfile column: 99.7% of its
registers lie there, and they are 95.5% of the registers there. It fills the
east at 45-55% of the free area, and thins out along the east edge and in the
north-east corner. A global route of the placement finds no gcell edge over
capacity.

The density was chosen from a sweep on one netlist. Higher densities shorten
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

Checks
------

``make check-floorplan`` holds the placed DEF and ``flow/config.mk`` to this
plan: the die aspect and outline, utilization within one point of 46% (from the
floorplan DEF, which holds the scan-inserted netlist), macro count, grid,
legality, keep-outs, orientation and facing pairs, row pieces of 14 um or more,
pin sides and layers, routing layers (M2 to M7, supply pins on M9), the M7 band
pattern, no supply shape in a band, and the 16 chains with their clocks, ends,
``scan_en`` tree and record. A DEF with the west syndrome SRAM of the north
pair turned to R0 fails it on the facing pair.
