Stepping E: round 1
===================

Run ``eco-e1`` is ``eco/e_round_1.tcl`` on stepping B's routed database
(``build/eco/final``), with the functional constraints at 892.9 ps and eight
threads (``make eco-e``), with the scripts of commit e511b72. Its plan came
from the rounds' timer on that database and from stepping B's sign-off
per-instance power, here the table of release 1.5's rebuild of
``signoff-b1``'s layout (81.038 mW, the same figure). The whole sign-off run
on its output is ``signoff-e1``.

What it changed and why
-----------------------

The estimate (physical design notes, section Stepping-E power-recovery
rounds) ranked 13,895 possible changes by the power each saves and took the
3,106 largest: 1,004 threshold swaps of SLVT and LVT logic to RVT and 2,102
downsizes, for 0.2515 mW of workload power and 5.67 uW of leakage at TT. The
round made all of them and timed the result:

=====================  ==========  ==========  ==========  ==========
step                   setup SS    TNS SS      hold FF     hold SS
=====================  ==========  ==========  ==========  ==========
stepping B             +42.0       0           +6.8        +25.8
plan made              -112.6      -3,480.9    +3.6        +25.6
after reverts          +2.1        0           +3.4        +25.6
after routing          -9.3        -30.0       +3.4        +25.9
after swap reverts     +2.1        0           +3.4        +26.0
=====================  ==========  ==========  ==========  ==========

(ps, the round's own timer.) The late endpoints were the CRC products and the
loop's side inputs, where the plan's per-cell delay check let several changes
stack on one path, and four pins of downsized buffers were over their slew
limit. Seven passes of reverts put 104 changes back and stepped 199 SLVT
swaps back to LVT only; the step back kept most of their leakage saving. The
first attempt of the round reverted those swaps whole and gave 61% of the
leakage estimate in a partial sign-off run (3.47 uW), which is why the step
back was added. After the incremental route the timer read the products at
-9.3 ps, since the rerouted nets came out longer than their old wires. Four
passes of swap reverts, which leave the wires alone, put 6 back and stepped
17 to LVT.

Counts and limits
-----------------

======================================  ===========================================
item                                    round 1
======================================  ===========================================
downsized (another drive)               2,052
threshold swaps                         944 (SLVT to RVT 260, SLVT to LVT 210,
                                        LVT to RVT 474)
added / removed                         0 / 0
moved                                   153, by the legalizer, largest 1.350 um
touched in the round                    2,996
touched, B and E against the base       2,996 of 62,134 (4.822%); stepping B
                                        touched 0
clock tree                              1,184 cells and 15,384 sinks, as in the base;
                                        none added, removed, resized or moved
SLVT share                              0.66% (409 of 62,124; base 1.41%)
incremental routing                     4,244 nets routed again, 0 router
                                        violations after five passes
equivalence                             proven equal to the frozen base netlist,
                                        register by register, scan_en held low
                                        (``make equiv-eco-e``)
ECO limit check against the base        PASS (``scripts/eco_check.py``)
======================================  ===========================================

Power before and after
----------------------

Sign-off's figures (``signoff-b1`` layout as rebuilt in release 1.5, and
``signoff-e1``), in mW, at TT on the sustained workload:

=======================  ==========  ==========  ==========
figure                   stepping B  stepping E  saved
=======================  ==========  ==========  ==========
total                    81.038      80.815      0.223
internal                 50.445      50.297      0.148
switching                6.675       6.606       0.070
leakage                  1.3183      1.3130      0.0053
clock network            2.473       2.473       0.000
sequential               3.755       3.745       0.010
combinational            8.509       8.306       0.203
macros                   66.302      66.291      0.011
=======================  ==========  ==========  ==========

The macros draw 11 uW less because their input pins now see slower slews
from downsized drivers. Leakage of the standard cells by flavour, from
``make leakage-fec_rx_b`` and ``make leakage-fec_rx_e``, in uW:

=========  ============  ============  ============  ============
flavour    B, TT         E, TT         B, SS         E, SS
=========  ============  ============  ============  ============
RVT        9.2           9.3           119.8         120.4
LVT        11.2          10.8          125.5         121.5
SLVT       8.9           3.9           50.1          22.5
=========  ============  ============  ============  ============

``make recovery-check`` holds the savings to 80% of the estimate: 88.7% of
the workload estimate and 94.2% of the leakage estimate. It fails on stepping
B's report on both sides (``make recovery-check-selftest``: "FAIL power saved
0.00000 mW, 0.0% of the estimate, under 80%").

Worst paths before and after
----------------------------

Setup at SS and hold at FF in the functional mode, by class, from sign-off's
endpoint tables (``scripts/path_classes.py``), in ps:

==================  ==========  ==========  ==========  ==========
class               setup SS B  setup SS E  hold FF B   hold FF E
==================  ==========  ==========  ==========  ==========
CRC state loop      +45.3       +8.8        +11.6       +11.6
CRC products        +61.4       +8.0        +14.8       +14.7
SRAM reads          +242.7      +240.9      +157.6      +157.8
syndrome to patch   +93.0       +55.7       +11.5       +10.1
flit ports          +53.5       +54.6       +17.9       +4.9
other               +72.2       +56.3       +6.7        +7.1
==================  ==========  ==========  ==========  ==========

Hold at SS is +25.5 ps before and +25.8 ps after. The loop's cells were not
changed; its endpoints lost their slack on the paths that enter it from
``product_first_q`` and the product registers. The flit ports' hold at FF
fell on the reset path into the flit output registers (``rst_flit_n`` to
``flit_out_data[40]``), whose drivers got faster when loads on the reset net
were downsized.

Own checks
----------

``make checks-e`` on the round's netlist and DEF passed every check: the
four-state start-up (800 flit cycles, no unknown control output), the scan
shift through all 16 chains (1,056 cycles, 0 failures), the SLVT share (0.66%
against 35%), the floorplan and scan check and the port registers (all 263
flit ports reach a register), the clock check (``clk_flit`` skew 33.8 ps at SS
and 29.0 ps at FF, insertion 373.1 ps at SS, against 40 and 450 ps), and the
recovery check with its self-test. ``make handoff-e`` built the views, and the
hand-off check passed within 2.2 ps of ``signoff-e1``. The LEF is identical to
stepping B's.

Not run or not checked
----------------------

The round times the functional mode only, so the 1,048 cells without a
functional path (the scan-enable tree among them) were left out of the plan;
the shift mode is judged by sign-off on the output (hold +7.1 ps at FF). The
round did not use the 110 changes of the cap that its reverts freed.
