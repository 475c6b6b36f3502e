Stepping E: the plan priced at each cell's slews and loads
==========================================================

Run ``eco-e3`` is stepping E's round 1 on stepping B's routed database
(``eco-2``) with the plan of commit 3595a77, on eight threads
(``make eco-e``), and ``signoff-e3`` is the whole sign-off run on its output.
The build before it, ``eco-e2`` with ``signoff-e2``, saved 0.190 mW of
workload power against stepping B, 74.0% of its estimate of 0.2564 mW, and
failed ``make recovery-check``.

Why the first build fell short
------------------------------

We compared sign-off's per-instance power of ``signoff-b2`` and
``signoff-e2``, instance by instance, against the plan:

=============================================  ==========  ==========
part of the saving (uW)                        estimate    sign-off
=============================================  ==========  ==========
changes kept as planned, downsizes             169.3       178.5
changes kept as planned, threshold swaps       49.3        29.5
SLVT swaps stepped back to LVT (187)           24.3        11.3
changes put back whole (169)                   13.4        0.5
every other instance                           .           -30.1
total                                          256.4       189.6
=============================================  ==========  ==========

Two faults of the plan's model account for most of the gap.

* The swaps' internal energy came from the mean of each Liberty table. The
  tables run to 320 ps of slew, where the thresholds differ most, while
  these cells see 20 to 80 ps. Kept swaps saved 60% of their estimate.
* The other instances drew 30.1 uW more, nearly all of it switching power
  at the drivers of changed cells. In this kit the x1 XOR2 and XNOR2 have
  larger inputs than the x2 (1.52 fF against 0.92 fF for XOR2, A input),
  so the 727 such downsizes of ``eco-e2`` added 61.6 uW of switching at
  their drivers. The plan counted the drivers' share only where a driver
  has one output, and most of these are full adders, which have two.

Reverts cost the rest: 13 uW of estimate in changes put back and 13 uW in
swaps stepped back to LVT, because the delay model used the same table means
and let more changes through than timing kept.

The fix
-------

The timing table now gives each input pin's slew (slow corner) and each
output's load (commit 3595a77). The plan looks both cells' delay and
internal-energy tables up at those slews and loads, and it prices every
input pin's capacitance change at its driver from the pin's toggle rate in
stepping B's sign-off activity, half the square of the 0.7 V supply, and the
change in capacitance, for every driver. A downsize whose inputs grow then
pays for it (commit 844c9da passes the activity). Applied to the cells that
``eco-e2`` left, the new model gives 192.4 uW, against the 189.6 uW that
sign-off measured. The table means gave 206.0 uW of internal power for the
same cells, against 180.1 uW measured, and the new look-up 194.4 uW.

The new plan and its estimate
-----------------------------

``make e-plan`` ranked 13,194 candidates (13,816 before) and took the 3,076
largest, for 0.2540 mW of workload power and 4.875 uW of leakage at TT:

=====================================  ======  ======  ===========  ===========
change                                 before  now     saved (mW)   leakage (uW)
=====================================  ======  ======  ===========  ===========
SLVT to RVT, other logic               466     369     0.039        3.952
LVT to RVT, other logic                315     315     0.015        0.291
smaller drive, RVT other logic         1,577   1,549   0.130        0.039
smaller drive, LVT other logic         271     290     0.024        0.092
smaller drive, SLVT other logic        35      135     0.013        0.494
smaller drive, RVT hold buffers        412     418     0.034        0.007
=====================================  ======  ======  ===========  ===========

The estimate is the specification's target, so it moved with the model
(0.2564 mW and 5.61 uW before).

The round
---------

=====================  ==========  ==========  ==========
step                   setup SS    TNS SS      hold FF
=====================  ==========  ==========  ==========
stepping B             +56.5       0           +7.8
plan made              -89.7       -2,402.8    +7.0
after reverts          +2.0        0           +6.9
after routing          -8.9        -40.1       +7.0
after routing again    +2.3        0           +7.1
=====================  ==========  ==========  ==========

(ps, the round's own timer.) Before routing, five passes put 44 changes back
whole and stepped 88 SLVT swaps back to LVT (152 and 185 in ``eco-e2``).
After routing, swap reverts put 3 back and stepped 15 to LVT, and one
downsize on a path still late went back and was routed again. The round kept
3,028 changes: 2,360 downsizes and 668 threshold swaps, with 90 cells moved
by 2.499 um at most and 3,187 nets routed again. It took 4 min 54 s with the
plan and the GDS merge.

=====================================  ============================================
check                                  result
=====================================  ============================================
equivalence with the frozen base       PASS, register by register, scan_en held low
(``make equiv-eco-e``)
ECO limits (``make eco-check-e``)      PASS, 4.920% touched, largest move 2.499 um,
                                       no clock-tree change, SLVT 0.94%
own checks (``make checks-e``)         PASS, with the recovery check below
hand-off (``make handoff-e``)          PASS, four sessions, gaps up to 0.7 ps; the
                                       typical files at TT pass too (0.0 ps)
=====================================  ============================================

Sign-off
--------

``signoff-e3`` ended in SIGNOFF PASS with 29 checks, setup +12.2 ps at SS,
hold +7.8 ps at FF and +31.3 ps at SS. Against stepping B (``signoff-b2``):

=======================  ==========  ==========  ==========  ==========
figure (mW)              stepping B  eco-e2      eco-e3      saved
=======================  ==========  ==========  ==========  ==========
total                    80.754      80.564      80.502      0.251
internal                 50.050      49.875      49.893      0.157
switching                6.785       6.775       6.695       0.090
leakage                  1.3188      1.3136      1.3141      0.0047
combinational            8.509       8.329       8.274       0.235
sequential               3.745       3.743       3.739       0.006
macros                   66.305      66.298      66.295      0.010
=======================  ==========  ==========  ==========  ==========

``make recovery-check``::

                     before mW    after mW   saved mW  estimate mW   share
  power                80.7535     80.5022    0.25131      0.25400   98.9%
  leakage               1.3188      1.3141    0.00471      0.00487   96.5%
  sign-off verdict of the level after: PASS
  PASS both savings at 80% of the estimate or more

The changed instances themselves saved 214.2 uW against their estimate of
254.0 uW, and the others 37.2 uW more, of which 27.0 uW at the drivers and
10.2 uW in the macros, whose inputs now see slower edges. Against the first
estimate of 0.2564 mW the saving is 98.0%, and the leakage saving is 83.8%
of its 5.61 uW.

Repeat from a clean clone
-------------------------

``make eco-e`` was run again in a fresh clone of commit 3595a77 with a build
folder of its own that held only links to the synthesized netlist, the
layout, stepping B's database and stepping B's sign-off power and activity.
Its plan, estimate, netlist and DEF are identical to this build's (DEF
sha256 e6db2d71...).

What was not run
----------------

* No ``make signoff`` from a clean checkout was run with this stepping E.
  Release 1.7 built the earlier one.
* The model leaves out a changed cell's output slew, which moves its loads'
  internal power, and takes slews from the slow corner.
