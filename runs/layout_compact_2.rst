Compact derivative: chains ordered by clock gate
================================================

Run ``layout-compact-2``, 2026-12-21, the trial of ``runs/layout_compact_1.rst``
with one change, through global route on six threads.

The trial's hold buffers were 95% scan links between flops behind different
clock gates. The stitch now takes each chain's flops in the strip order as
before, cuts that order into windows of 200 flops, and chains each window one
gating group at a time (``FEC_SCAN_ORDER = gating`` in the derivative's
configuration; the base keeps ``strip``). The next group is the one with the
flop nearest to the chain's last flop, its own group first, and each group is
walked nearest-neighbour. The first and last flop of each chain stay where the
port places put them, so the chain lengths, scan pins and the synchronizer
rule are those of the base.

Before the run we replayed the new order on the trial's placement and clock
tree. The links between gating groups fell from 9,523 to 1,348 and the chain
wire stayed at 38.0 mm (36.2 mm before), where windows of 100 flops gave 1,826
links and 33.1 mm, and 400 flops 1,110 links and 49.3 mm.

=============================================  ===============  ===============
item                                           trial            this run
=============================================  ===============  ===============
hold buffers                                   9,422            2,079
of which on scan links                         8,935            1,306
of which on flit inputs                        445              598
cell area at global route                      10,967 um2       10,395 um2
setup repair: buffers, resized cells           404, 7,966       553, 15,284
overflow after global route, after repairs     3, 1 edges       20, 17 edges
setup at SS, 892.9 ps, global route            +18.3 ps         +24.9 ps
hold at FF, global route                       +10.0 ps         +10.6 ps
=============================================  ===============  ===============

The chain order did what it was meant to: three quarters of the hold buffers
and 572 um2 of cell area went. The overflow rose, and all but one of the 17
edges left after the repairs lie on M6 at the regfile column's west face
between y 49 and 76 um, with two at its east face. We counted the global
route's guides that cross the column's centre line, by height:

============  ====================  ====================  ====================
y (um)        M2 used / tracks      M4 used / tracks      M6 used / tracks
============  ====================  ====================  ====================
0 to 30       0 / 693               0 / 557               23 / 418
30 to 40      1 / 259               0 / 209               55 / 156
40 to 60      0 / 519               0 / 416               171 / 313
60 to 70      72 / 259              53 / 209              92 / 156
70 to 80      0 / 259               0 / 208               85 / 156
80 to 121     5 / 1,067             4 / 857               255 / 643
============  ====================  ====================  ====================

The track counts are the DEF's grid before the router's 25% reserve and the
supply straps, so a band that uses 85 of 156 M6 tracks is close to full. Over
the regfiles only M6 crosses (their LEF blocks M1 to M4), and the 3.97 um
channel between the halves carries 72 M2 and 53 M4 wires at y 60 to 64 um.
The flit data from the input register at y 53 to 72 um meets the column there
on its way to the regfiles' east-facing pins and to the CRC array, while the
south third of the column carries almost nothing. The next run widens the
channel (``runs/layout_compact_3.rst``).
