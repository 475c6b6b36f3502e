Stepping B: round 0 on the frozen base
======================================

Run ``eco-0`` times the frozen base (``layout-6``) at the stepping's
constraints before any round edits it. Sign-off's timing checks ran on the
base's DEF and GDS with the stepping-B configuration and no ``[frozen]`` table
(``--only timing``, three jobs), and the flow's clock report timed the same
database at 892.9 ps. Both modes were timed at the slow and fast corners.

========  ======  ==============  =============  ======================
mode      corner  setup WNS (ps)  hold WNS (ps)  flow's report (ps)
========  ======  ==============  =============  ======================
func      SS      +45.3           +25.5          +42.0 setup, +25.8 hold
func      FF      +280.1          +6.7           +284.5 setup, +6.8 hold
shift     SS      +6,904.5        +25.5          +6,900.2 setup
shift     FF      +7,064.0        +6.7           +7,065.0 setup
========  ======  ==============  =============  ======================

No endpoint misses, and TNS is zero everywhere. Worst slack by path class in
the functional mode (``scripts/path_classes.py`` on sign-off's endpoint
tables):

==================  =========  =========  ==========================================================
class               setup SS   hold FF    worst setup path (SS)
==================  =========  =========  ==========================================================
CRC state loop      +45.3      +11.6      ``product_first_q`` to ``state_q[19]``
CRC products        +61.4      +14.8      ``beat_data[103]`` to ``product_q[18]``
SRAM reads          +242.7     +157.6     syndrome SRAM 1 ``rd_out[207]`` to ``syn1_data[59]``
syndrome to patch   +93.0      +11.5      ``s1[18]`` to ``loc1_log_s1[3]``
flit ports          +53.5      +17.9      ``flit_in_valid`` to ``beat_count[3]``
other               +72.2      +6.7       CRC error counter, ``crc_errors[2]`` to ``crc_errors[31]``
==================  =========  =========  ==========================================================

The worst setup path is now the CRC state loop, as the plan expected, with one
endpoint under 50 ps. The worst hold path at the fast corner is a scan input
inside the CRC matrix array (+6.7 ps), which the functional mode still checks
at ``SI``. The SRAM figures rest on typical-only views and are estimates.

The base therefore already meets every timing limit of stepping B in sign-off,
with 27 ps of setup and 8 ps of hold uncertainty and flit port budgets of
357.2 ps in and 401.8 ps out. Its clock tree is the base's (skew 33.4 ps at
the slow corner, port registers within 16 ps of the mean arrival).

Spread and guard band
---------------------

The round's own timer (``make eco-slack``, the round's session without the
edits) and sign-off were compared endpoint by endpoint with
``scripts/slack_spread.py``. At the slow corner, over the 100 setup endpoints
under 100 ps, the round read less slack than sign-off on every one::

  round - sign-off    round sign-off  class              endpoint
             -1.21    90.89    92.10  CRC products       u_crc.product_q[27]$_DFF_P_/D
             -1.35    96.96    98.31  CRC state loop     u_crc.state_q[4]$_DFF_P_/D
  spread: largest -1.21 ps, median -5.62, smallest -15.63

The same comparison on the first rebuild of the base (``layout-5``, 275
endpoints under 100 ps) found one endpoint on which the round read 1.03 ps more
than sign-off (``beat_data[9]``, 98.48 against 97.45 ps). The setup guard band
is 2 ps, from the larger of the two. At the fast corner, over the 6,020 hold
endpoints under 20 ps, the round read at most 2.72 ps more than sign-off (2.95
on ``layout-5``, on scan inputs in the CRC matrix array), so the hold guard
band is 3 ps. The SRAM read paths show the most optimism of any class on
``layout-5`` (3.27 ps) but keep over 240 ps of slack, and both timers apply
the same 10% derate to their typical-only views.

Not run: the other sign-off groups on the base at 892.9 ps (the whole run
``signoff-b1`` on the round's output covers them). The comparison script was
seen to fail with an endpoint deleted from the round's table, a changed
header, a slack that was not a number and a missing sign-off table.
