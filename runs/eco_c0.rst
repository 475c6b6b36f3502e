Stepping C: round 0 on stepping B's database
=============================================

Run ``eco-c0`` times stepping B's routed database (``build/eco/final``, which
ECO round 1 of stepping B left equal to the frozen base of ``layout-6``) at
stepping C's constraints, before any round edits it. Sign-off's timing checks
ran on that DEF and GDS with the stepping-C configuration and no ``[frozen]``
table (``--only timing``, four jobs, its own output folder), and the rounds'
own timer (``make eco-slack ECO_STEPPING=c``, the round's session without the
edits) timed the same database at 833.3 ps, the shift mode with
``ECO_SLACK_SDC`` naming its constraints. Both modes were timed at the slow
and fast corners. Commit 010fb8a, netlist of the frozen base; the shift mode
in the round's timer was added at a later commit, on the same database.

========  ======  ==============  =============  ==================================
mode      corner  setup WNS (ps)  hold WNS (ps)  round's timer (ps)
========  ======  ==============  =============  ==================================
func      SS      -12.3           +25.5          -15.6 setup (TNS -16.6), +25.8 hold
func      FF      +246.4          +6.7           +250.7 setup, +6.8 hold
shift     SS      +6,904.5        +25.5          +6,900.2 setup, +25.8 hold
shift     FF      +7,064.0        +6.7           +7,065.0 setup, +6.8 hold
========  ======  ==============  =============  ==================================

Sign-off's timing group failed on one item: setup in the functional mode at
SS, where 1 of 32,347 endpoints misses, ``u_crc.state_q[19]``, by 12.3 ps.
All other 35 slack items and the electrical, parasitics and corner groups
passed. Worst slack by path class in the functional mode
(``scripts/path_classes.py`` on sign-off's endpoint tables):

==================  =========  =========  =========  ==========================================================
class               setup SS   hold FF    under 50   worst setup path (SS)
==================  =========  =========  =========  ==========================================================
CRC state loop      -12.3      +11.6      39         ``product_first_q`` to ``state_q[19]``
CRC products        +3.8       +14.8      47         ``beat_data[103]`` to ``product_q[18]``
SRAM reads          +185.0     +157.6     0          syndrome SRAM 1 ``rd_out[207]`` to ``syn1_data[59]``
syndrome to patch   +35.4      +11.5      5          ``s1[18]`` to ``loc1_log_s1[3]``
flit ports          +19.8      +17.9      2          ``flit_in_valid`` to ``beat_count[3]``
other               +14.6      +6.7       8          CRC error counter, ``crc_errors[2]`` to ``crc_errors[31]``
==================  =========  =========  =========  ==========================================================

("under 50" counts the setup endpoints of the class with less than 50 ps at
SS.) Scaled from round 0 of stepping B (+45.3 ps at 892.9 ps, with 59.6 ps
less period and 2 ps less uncertainty) the loop was expected to miss by about
12 ps; it misses by 12.3. The CRC products come within 3.8 ps of zero, the
next endpoints of the loop are ``state_q[23]`` (+2.5 ps) and ``state_q[25]``
(+10.6 ps), and the products' next is ``product_q[4]`` (+11.6 ps). Hold does
not depend on the period and is that of stepping B.

What the failing paths are made of
----------------------------------

``make eco-makeup ECO_STEPPING=c`` (``scripts/path_makeup.tcl``) lists, for
each setup endpoint under 30 ps in the round's timer, every stage after the
launch register's output with its cell, Vt, drive, cell delay, wire delay,
fanout and routed wire length. The worst path of the loop::

  stage  instance      cell                 cell ps  wire ps  fanout  wire um
  1      rebuffer2666  BUFx6f_ASAP7_75t_SL    27.39     0.05       8    17.62
  2      rebuffer5239  INVx3_ASAP7_75t_SL     37.38     0.81      18    32.43
  3      _075713_      OAI22x1_ASAP7_75t_L    27.01     0.78       3     0.47
  4      rebuffer5545  INVx2_ASAP7_75t_SL     46.28     0.07      15    47.19
  5      rebuffer4340  BUFx3_ASAP7_75t_SL     46.35     0.63      16    54.85
  6      rebuffer4341  BUFx3_ASAP7_75t_SL     48.61     6.55      21    36.08
  7      _078034_      OR2x2_ASAP7_75t_R      46.13     0.35       1     0.12
  8      _078036_      XNOR2x2_ASAP7_75t_R    57.08     0.07       1     0.16
  9      _078037_      FAx1_ASAP7_75t_R       68.56     0.08       1     0.27
  10     _078045_      XOR2x2_ASAP7_75t_R     66.88     0.07       1     6.93
  11     _078062_      XNOR2x1_ASAP7_75t_R    38.99     0.51       1     0.50
  12     _078092_      XNOR2x1_ASAP7_75t_R    42.17     0.10       1     1.31
  13     _078093_      FAx1_ASAP7_75t_R       83.89     0.14       1     0.14
  14     _078094_      XOR2x1_ASAP7_75t_R     48.23     0.08       1     0.20
  total                                      684.95    10.31

The delay is in the cells: 685 ps against 10 ps of wire (1.5%). The first six
stages are the fanout of ``product_first_q`` to the 64 state bits, already
SLVT buffers and inverters of fanout 8 to 21 on wires of 18 to 55 um (233 ps);
the other eight stages are the select, XOR and full-adder tree of one state
bit, all RVT, fanout 1, on wires under 7 um (452 ps). The slowest single
stage is the second full adder (84 ps). The loop's other endpoints under
30 ps, and the CRC products' (``product_q[18]``: 625 ps of cells against 11 ps
of wire, the fanout of ``beat_data[103]`` in SLVT and then a ten-stage XOR
and full-adder tree in RVT), have the same make-up. No failing path is made
long by a wire that a buffer could shorten, and no weak driver carries a load
out of proportion, so the cause is RVT cells in the XOR and adder trees, and
threshold swaps are the fix.

Spread and guard bands
----------------------

The round's timer (setup endpoints under 130 ps and hold endpoints under
30 ps) and sign-off's endpoint tables of this run were compared with
``scripts/slack_spread.py``, as on the base. At the slow corner, over the 348
setup endpoints under 100 ps, the round read more slack than sign-off on a
few flit output registers, by 1.35 ps at most (``flit_out_data[98]``, 97.07
against 95.72 ps); the median is 4.41 ps less. The loop (64 endpoints) and the
products (64) were read with less slack on every endpoint. At the fast corner,
over the 6,020 hold endpoints under 20 ps, the round read at most 2.72 ps more
(scan inputs in the CRC matrix array). Both lie inside the guard bands of the
specification's Timing budget section (2 ps setup, 3 ps hold), so stepping C
keeps them. A first comparison with the table cut at the compared limits
(100 and 20 ps) stopped on endpoints that one timer read just under the limit
and the other just over it; the table was written again with the wider
limits.

Not run: the other sign-off groups on stepping B's database at 833.3 ps (the
whole run on the round's output covers them).
