Stepping C: round 1
===================

Run ``eco-c1`` is ``eco/c_round_1.tcl`` on stepping B's routed database
(``build/eco/final``), with the functional constraints at 833.3 ps and eight
threads (``make eco-c``), at commit 010fb8a. The round, its equivalence and its
limit check against the frozen base are all part of ``make signoff``.

What it changed and why
-----------------------

Round 0 (``runs/eco_c0.rst``) found one endpoint of the CRC state loop failing
in sign-off (-12.3 ps) and the CRC products 3.8 ps from zero, both with their
delay in RVT cells of the XOR and full-adder trees and about 1.5% of it in
wire. The round's timer read four setup endpoints under the 2 ps guard band:

================================  =============  =================
endpoint                          round's timer  sign-off (round 0)
================================  =============  =================
``u_crc.state_q[19]``             -15.57         -12.3
``u_crc.state_q[23]``             -1.05          +2.5
``u_crc.product_q[18]``           +0.15          +3.8
``u_crc.product_q[4]``            +0.50          +11.6
================================  =============  =================

The swap step takes the stages of each such path by their expected gain (30%
of an RVT stage's delay, 15% of an LVT one) until the gain covers the
shortfall to the guard band with a fifth to spare. Its first pass swapped one
full adder on each path, the slowest stage of each, from RVT to SLVT:

=============  =========================  ===============================
instance       change                     path
=============  =========================  ===============================
``_078093_``   FAx1 RVT to SLVT           ``state_q[19]``, stage 13
``_078542_``   FAx1 RVT to SLVT           ``state_q[23]``, stage 11
``_065001_``   FAx1 RVT to SLVT           ``product_q[18]``, stage 9
``_061742_``   FAx1 RVT to SLVT           ``product_q[4]``, stage 11
=============  =========================  ===============================

On ``state_q[19]`` the adder went from 83.9 to 52.5 ps and the XOR after it
from 48.2 to 46.1 ps; the path went from -15.57 to +17.66 ps in the round's
timer. After the pass no endpoint was under the guard band, so the sizing and
buffering steps did not run. No hold endpoint was under the 3 ps hold band
before the round or after it at either corner, so hold repair did not run
either.

Counts and limits
-----------------

======================================  ===========================================
item                                    round 1
======================================  ===========================================
resized                                 0
Vt-swapped                              4
added / removed                         0 / 0
moved                                   0 (largest move 0.000 um)
touched in the round                    4
touched, B and C against the base       4 of 62,134 (0.006%); stepping B touched 0
clock tree                              1,184 cells and 15,384 sinks, as in the base;
                                        none added, removed, resized or moved
SLVT share                              1.42% (883 of 62,124; base 1.41%)
incremental routing                     none: no cell changed its footprint or place,
                                        so no net was routed again and the global
                                        route of the base stands (0 overflow)
DRC                                     the base's wires unchanged; sign-off's drc
                                        group on the round's GDS in ``signoff-c1``
equivalence                             proven equal to the frozen base netlist,
                                        register by register, scan_en held low
                                        (``make equiv-eco-c``)
ECO limit check against the base        PASS (``scripts/eco_check.py``)
======================================  ===========================================

Worst paths before and after
----------------------------

Setup at SS and hold at FF in the functional mode, by class, from sign-off's
endpoint tables of round 0 (``eco-c0``) and of the whole run on the round's
output (``signoff-c1``):

==================  ==========  ==========  ==========  ==========  ==================================
class               setup       setup       hold FF     hold FF     worst setup path after
                    before      after       before      after
==================  ==========  ==========  ==========  ==========  ==================================
CRC state loop      -12.3       +10.6       +11.6       +11.6       ``product_first_q`` to
                                                                    ``state_q[25]``
CRC products        +3.8        +15.9       +14.8       +14.8       ``beat_data[19]`` to
                                                                    ``product_q[25]``
SRAM reads          +185.0      +185.0      +157.6      +157.6      syndrome SRAM 1 to ``syn1_data[59]``
syndrome to patch   +35.4       +35.4       +11.5       +11.5       ``s1[18]`` to ``loc1_log_s1[3]``
flit ports          +19.8       +19.8       +17.9       +17.9       ``flit_in_valid`` to
                                                                    ``beat_count[3]``
other               +14.6       +14.6       +6.7        +6.7        ``crc_errors[2]`` to
                                                                    ``crc_errors[31]``
==================  ==========  ==========  ==========  ==========  ==================================

The round's timer reads +4.4 ps setup at the slow corner and +6.8 ps hold at
the fast one after the round (+25.8 hold at the slow corner), and the clock
report at 833.3 ps gives a skew of 33.4 ps at SS and 28.8 ps at FF, as for
the base. The worst loop endpoint is now ``state_q[25]``, which no round
touched: its path has the same make-up as ``state_q[19]``'s, and it was
+10.6 ps in round 0 too.

No second round
---------------

After round 1 no endpoint in either timer lies under the guard bands, so no
further change can be justified by a miss: a second round would only spend
the ECO budget. Stepping C stands on round 1.
