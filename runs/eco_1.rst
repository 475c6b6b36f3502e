Stepping B: round 1
===================

Run ``eco-1`` is ``make eco equiv-eco eco-check`` with ``eco/round_1.tcl`` on
the frozen base (``layout-6``), three threads, at the guard bands derived in
``eco-0``: 2 ps for setup at the slow corner and 3 ps for hold at the fast one.

The round's timer read the base at +42.0 ps setup and +6.8 ps fast-corner
hold, so no endpoint lay under either guard band and the round changed
nothing. No cell was swapped, resized, added or moved, and nothing was placed
or routed again. The flow's merge made the round's GDS from its DEF as for any
round::

                          slow WNS       TNS  hold WNS       TNS  fast WNS       TNS  hold WNS       TNS
  input                       42.0       0.0      25.8       0.0     284.5       0.0       6.8       0.0
  0 endpoints under 2.0 ps
  clock tree: 1184 cells on 1186 nets
  SLVT swaps: 0
  0 instances added, resized or moved
  output                      42.0       0.0      25.8       0.0     284.5       0.0       6.8       0.0

=============================  ==========  ==========
figure                         base        round 1
=============================  ==========  ==========
setup WNS, slow (ps)           +42.0       +42.0
setup WNS, fast (ps)           +284.5      +284.5
hold WNS, slow (ps)            +25.8       +25.8
hold WNS, fast (ps)            +6.8        +6.8
SLVT share of logic cells      1.41%       1.41%
instances touched              .           0 of 62,134
largest move (um)              .           0
=============================  ==========  ==========

The equivalence step proved the round's netlist equal to the base netlist,
register by register with ``scan_en`` held low (``PASS round 1 equals the
frozen base netlist``). ``scripts/eco_check.py`` against the base DEF::

  instances in the base, fill, decap and taps aside: 62134
    touched: 0, 0.000% of the base
  moved instances: 0, largest 0.000 um
  clock tree: 1184 cells and 15384 sinks in the base, 1184 and 15384 after the round
  SLVT share: 1.41% (879 of 62124), base 1.41%
  PASS 0.000% touched, largest move 0.000 um, 0 clock-tree changes, SLVT 1.41%

The stepping database is therefore the base database timed at the faster
clock, and the whole sign-off run ``signoff-b1`` judges it. On the first
rebuild of the base (``layout-5``) the round also changed nothing. A scratch
run outside the record gave that base guard bands it must not reach (40 ps
for setup, 10 ps for hold) to exercise the round's other steps. Five SLVT
swaps took the slow-corner setup from +21.3 to +41.7 ps, and hold repair at the
fast corner went from +8.3 to +13.1 ps at the cost of 1,942 added hold buffers
and 2,150 resized ones, 6.59% of the instances. The round now stops itself
above 5% of the instances (``round breaks its limits: 6.59% of instances
touched``), and ``scripts/eco_check.py`` failed that output with ``FAIL
touched instances 6.587% above 5%``. Hold repair to a margin is expensive on
this design, so a later round that needs it must work on a few endpoints.

Not exercised on the frozen base: upsizing, buffering and hold repair in a
recorded round.
