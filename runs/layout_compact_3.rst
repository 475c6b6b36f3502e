Compact derivative: a wider channel through the regfile column
===============================================================

Runs ``layout-compact-3a``, ``-3b`` and ``-3``, 2026-12-21, on the chain order
of ``runs/layout_compact_2.rst``, through global route on six threads.

The column of four regfiles takes 117.86 um of the 120.96 um core. In the base
it stands 2 um below the north edge and the 1.1 um left at its foot hold no
row. We set it flush with the north edge (``FEC_REGFILE_TOP_GAP`` 0.04 um, to
stay on the M4 track grid) and gave the spare height to the channel between
its halves (``FEC_REGFILE_CHANNEL`` 7.0 um, 6.99 um as placed, against
3.97 um). The bottom regfile then ends 0.05 um above the core edge.

Two attempts stopped in detailed placement (DPL-0033). A channel wider than
two keep-outs gets rows, and the tap cells of those rows fell under the 2 um
keep-out along the column's pin edge, which runs the full core height
(``-3a``). A hard blockage over the channel added more taps under a blockage
(``-3b``). The third attempt keeps rows 3.6 um from every macro's north and
south faces (``MACRO_ROWS_HALO_Y``; the base has 2 um), which removes the
channel's rows as the base's two keep-outs did. It costs the rows along the
syndrome SRAMs' inner faces and under the CRC SRAMs, 296 um2 of the 19,544 um2
of rows.

=============================================  ===============  ===============
item                                           chain order      this run
                                               (``-2``)         (``-3``)
=============================================  ===============  ===============
rows                                           19,544 um2       19,248 um2
hold buffers                                   2,079            2,196
cell area at global route                      10,395 um2       10,421 um2
setup repair: buffers, resized cells           553, 15,284      489, 8,199
overflow after global route, after repairs     20, 17 edges     5, 5 edges
setup at SS, 892.9 ps, global route            +24.9 ps         +26.2 ps
hold at FF, global route                       +10.6 ps         +10.8 ps
=============================================  ===============  ===============

Crossings of the column on the global route, as in the run before:

============  ====================  ====================  ====================
y (um)        M2 used / tracks      M4 used / tracks      M6 used / tracks
============  ====================  ====================  ====================
0 to 30       0 / 720               0 / 579               37 / 434
30 to 40      1 / 259               1 / 209               46 / 156
40 to 60      9 / 519               8 / 416               133 / 313
60 to 70      76 / 259              63 / 209              79 / 156
70 to 80      0 / 259               0 / 208               90 / 156
80 to 123     6 / 1,118             3 / 898               263 / 674
============  ====================  ====================  ====================

The five edges left are each one track over: two on M6 at the column's west
face at y 66.7 um, just above the channel, and three on M3 at (53.6 to
55.9, 75.8) um, at the foot of the north-east syndrome SRAM where the north
syndrome channel opens into the flit input band. The trial had its one edge
at the same corner.

Setup at SS at 892.9 ps by class, at global route:

==================  ==========  ==================================================
class               setup (ps)  worst path
==================  ==========  ==================================================
CRC state loop      +50.7       ``product_first_q`` to ``state_q[63]``
CRC products        +41.7       ``beat_data[27]`` to ``product_q[46]``
syndrome to patch   +26.2       ``loc1_log_s1[0]`` to ``loc2_position[6]``
flit ports          +62.9       ``rst_flit_n`` to ``beat_count[0]``
other               +48.8       ``beat_count[2]`` to the syndrome SRAM address
==================  ==========  ==================================================

Hold at FF is +10.8 ps at worst (the 10 ps margin) in every class. This run
was taken on to detailed routing (``runs/layout_compact_4.rst``).
