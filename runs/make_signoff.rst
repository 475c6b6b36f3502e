make signoff from a clean checkout
==================================

Release 1.0
-----------

Release 1.0 is commit f8d555f, with the base and stepping B.

Run ``release-1.0`` is ``make signoff`` from a fresh clone of commit f8d555f,
with ``build/`` linked to a new, empty folder outside the checkout, on 8 jobs.
It rebuilt both revisions from the committed files in 71 minutes 34 seconds
and ended::

  12 passed, 0 failed

================  ========  ==================================================================
step              time (s)  result
================  ========  ==================================================================
synth             15        47,949 cells, netlist 2e5a8743, the frozen base's
equiv-synth       17        synthesized netlist equal to the RTL
layout            364       DEF identical, byte for byte, to ``layout-6``; +70.3 ps at
                            930.2 ps and +42.0 ps at 892.9 ps in the flow's report
signoff-base      1,661     ``SIGNOFF PASS fec_rx: 29 passed``, record within 2% of
                            ``signoff-9``
checks-base       38        four-state start-up on RTL and netlist, scan shift through all
                            16 chains, SLVT 1.41%, floorplan and scan check, every flit pin
                            on a register, skew and insertion at every corner and mode
handoff-base      270       views built; SDCs within 1.3 ps of sign-off at SS and FF, no
                            unconstrained endpoint
eco               51        round 1: no endpoint under the guard bands, 0 instances touched
equiv-eco         4         round 1 equal to the frozen base netlist
eco-check         9         0.000% touched, largest move 0 um, 0 clock-tree changes, SLVT
                            1.41%
signoff-b         1,605     ``SIGNOFF PASS fec_rx_b: 30 passed``, frozen 6 of 6, record
                            within 2% of ``signoff-b1``
checks-b          48        the same own checks on the stepping-B netlist and DEF
handoff-b         211       views built; SDCs within 1.3 ps of sign-off, no unconstrained
                            endpoint
================  ========  ==================================================================

The figures equal those of the README, which come from ``signoff-9`` and
``signoff-b1`` on the same layout:

==============================  ===============  ===============
figure                          fec_rx           fec_rx_b
==============================  ===============  ===============
flit clock period (ns)          0.9302           0.8929
setup slack, SS (ps)            +74.9            +45.3
hold slack, FF (ps)             +6.7             +6.7
power (mW)                      78.9             81.0
standard cells (um2)            10,734           10,734
signal wire (um)                445,140          445,140
beats per cycle, latency        1, 40 cycles     1, 40 cycles
==============================  ===============  ===============

The sign-off verdict lines::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks compared every figure with runs/signoff.csv and passed, so
nothing was recorded by this run. Nothing failed, so the run left no work
behind it.

Release 1.1
-----------

Release 1.1 is commit d0cbd4c, which adds stepping C to the two revisions of
release 1.0.

Run ``release-1.1`` is ``make signoff`` from a fresh clone of commit d0cbd4c,
with ``build/`` linked to a new, empty folder outside the checkout, on 8 jobs,
beside a CI trial from a clean clone for its first ten minutes. It rebuilt the
three revisions from the committed files in 62 minutes 47 seconds and ended::

  18 passed, 0 failed

================  ========  ==================================================================
step              time (s)  result
================  ========  ==================================================================
synth             9         47,949 cells, netlist 2e5a8743, the frozen base's
equiv-synth       13        synthesized netlist equal to the RTL
layout            238       base DEF (md5 e850c98d) identical to the one rebuilt in this
                            session from release 1.0's layout files
signoff-base      892       ``SIGNOFF PASS fec_rx: 29 passed``, record 17 of 17
checks-base       23        four-state start-up on RTL and netlist, scan shift through all
                            16 chains, SLVT 1.41%, floorplan and scan check, every flit pin
                            on a register, skew and insertion at every corner and mode
handoff-base      156       views built; SDCs within 1.3 ps of sign-off, no unconstrained
                            endpoint
eco               32        stepping-B round 1: 0 instances touched; limit check against
                            the base PASS
equiv-eco         2         stepping-B round 1 equal to the frozen base netlist
eco-check         5         0.000% touched, largest move 0 um, 0 clock-tree changes
signoff-b         956       ``SIGNOFF PASS fec_rx_b: 30 passed``, frozen 6 of 6, record
                            17 of 17
checks-b          29        the same own checks on the stepping-B netlist and DEF
handoff-b         206       views built; SDCs within 1.3 ps of sign-off
eco-c             35        stepping-C round 1: the same four SLVT swaps as ``eco-c1``;
                            DEF (md5 69d8114a) identical to the one ``signoff-c1`` judged
equiv-eco-c       4         stepping-C round 1 equal to the frozen base netlist
eco-check-c       5         0.006% touched, largest move 0 um, 0 clock-tree changes, SLVT
                            1.42%
signoff-c         966       ``SIGNOFF PASS fec_rx_c: 30 passed``, frozen 6 of 6, record
                            17 of 17
checks-c          26        the same own checks on the stepping-C netlist and DEF
handoff-c         169       views built; SDCs within 1.3 ps of sign-off, no unconstrained
                            endpoint
================  ========  ==================================================================

The figures equal those of the README, which come from ``signoff-9``,
``signoff-b1`` and ``signoff-c1`` on the same databases:

==============================  ===============  ===============  ===============
figure                          fec_rx           fec_rx_b         fec_rx_c
==============================  ===============  ===============  ===============
flit clock period (ns)          0.9302           0.8929           0.8333
setup slack, SS (ps)            +74.9            +45.3            +10.6
hold slack, FF (ps)             +6.7             +6.7             +6.7
static drop, VDD                1.74%            1.80%            1.90%
power (mW)                      78.9             81.0             84.9
standard cells (um2)            10,734           10,734           10,734
signal wire (um)                445,139          445,139          445,139
==============================  ===============  ===============  ===============

The sign-off verdict lines::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three record checks compared every figure with runs/signoff.csv and
passed, so nothing was recorded by this run. Stepping C's GDS has the size
of the one ``signoff-c1`` judged, and all 1,212 bytes that differ lie in the
date fields of the library and cell headers. The base DEF
could not be compared with the file of ``layout-6`` itself, which no longer
exists on this machine; its figures equal ``signoff-9``'s to the last digit.

Release 1.2
-----------

Release 1.2 is commit 35f0b89, which adds stepping D to the three revisions
of release 1.1.

Run ``release-1.2`` is ``make signoff`` from a fresh clone of commit 35f0b89,
with ``build/`` linked to a new, empty folder outside the checkout, on 8 jobs,
beside a CI trial from a clean clone for its first eight minutes. It rebuilt
the four revisions from the committed files in 87 minutes 44 seconds and
ended::

  25 passed, 0 failed

================  ========  ==================================================================
step              time (s)  result
================  ========  ==================================================================
synth             9         47,949 cells, netlist 2e5a8743, the frozen base's
equiv-synth       11        synthesized netlist equal to the RTL
layout            205       base DEF (md5 e850c98d) identical to release 1.1's
signoff-base      1,047     ``SIGNOFF PASS fec_rx: 29 passed``, record 17 of 17
checks-base       30        four-state start-up on RTL and netlist, scan shift through all
                            16 chains, SLVT 1.41%, floorplan and scan check, every flit pin
                            on a register, skew and insertion at every corner and mode
handoff-base      193       views built; SDCs within 3 ps of sign-off, no unconstrained
                            endpoint
eco               29        stepping-B round 1: 0 instances touched
equiv-eco         4         stepping-B round 1 equal to the frozen base netlist
eco-check         4         0.000% touched, largest move 0 um, 0 clock-tree changes
signoff-b         980       ``SIGNOFF PASS fec_rx_b: 30 passed``, record 17 of 17
checks-b          30        the same own checks on the stepping-B netlist and DEF
handoff-b         196       views built; SDCs within 3 ps of sign-off
eco-c             32        stepping-C round 1: the same four SLVT swaps; DEF (md5
                            69d8114a) identical to release 1.1's
equiv-eco-c       4         stepping-C round 1 equal to the frozen base netlist
eco-check-c       5         0.006% touched, largest move 0 um, 0 clock-tree changes
signoff-c         963       ``SIGNOFF PASS fec_rx_c: 30 passed``, record 17 of 17
checks-c          33        the same own checks on the stepping-C netlist and DEF
handoff-c         212       views built; SDCs within 3 ps of sign-off
synth-d           21        the patched RTL in build/d, synthesized (47,700 cells, netlist
                            identical to the one ``signoff-d2`` judged) and proven equal
                            to it
eco-d             87        plan: 35 registers added, 34 kept endpoints changed, 379 cone
                            cells; stepping-D round 1 on stepping C; DEF (md5 456dab80) and
                            netlist identical to the ones ``signoff-d2`` judged
equiv-eco-d       15        stepping-D round 1 equal to the patched RTL
eco-check-d       5         0.979% touched for B, C and D, largest move 0 um, 0 clock-tree
                            changes with the 35 added flops as the only added sinks
signoff-d         950       ``SIGNOFF PASS fec_rx_d: 30 passed``, record 17 of 17
checks-d          31        the same own checks on the stepping-D netlist, DEF and chain
                            list
handoff-d         168       views built; SDCs within 3 ps of sign-off, no unconstrained
                            endpoint
================  ========  ==================================================================

The figures equal those of the README, which come from ``signoff-9``,
``signoff-b1``, ``signoff-c1`` and ``signoff-d2`` on the same databases:

==============================  ===========  ===========  ===========  ===========
figure                          fec_rx       fec_rx_b     fec_rx_c     fec_rx_d
==============================  ===========  ===========  ===========  ===========
flit clock period (ns)          0.9302       0.8929       0.8333       0.8333
setup slack, SS (ps)            +74.9        +45.3        +10.6        +10.6
hold slack, FF (ps)             +6.7         +6.7         +6.7         +6.7
power (mW)                      78.9         81.0         84.9         84.9
standard cells (um2)            10,734       10,734       10,734       10,762
signal wire (um)                445,139      445,139      445,139      448,289
==============================  ===========  ===========  ===========  ===========

The sign-off verdict lines::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_d: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four record checks compared every figure with runs/signoff.csv and
passed, so nothing was recorded by this run. The base and stepping C come out
as at release 1.1, and stepping D's patched netlist, DEF and round netlist as
``signoff-d2`` judged them. Stepping D's GDS has the size of the one
``signoff-d2`` judged, and its 1,224 differing bytes are the date fields of
the library and cell headers, as at release 1.1.

Release 1.3
-----------

Release 1.3 is commit 8824639, which adds the compact derivative to the four
revisions of release 1.2.

Run ``release-1.3`` is ``make signoff`` from a fresh clone of commit 8824639,
with ``build/`` linked to a new, empty folder outside the checkout, on 8 jobs,
beside a CI trial from a clean clone for its first twelve minutes. It rebuilt
the four revisions and the compact derivative from the committed files in 117
minutes 15 seconds and ended::

  30 passed, 0 failed

The 25 steps of the four revisions passed as at release 1.2 (the base in 210 s
of layout and 1,035 s of sign-off, the steppings' sign-off runs in 1,071,
966 and 1,121 s), and every DEF came out identical to release 1.2's: the base
e850c98d, stepping B 1f4a1dce, stepping C 69d8114a, stepping D 456dab80. The
layout pictures in the clone were left unchanged, the base's included. The
five steps of the derivative:

==========================  ========  ==============================================================
step                        time (s)  result
==========================  ========  ==============================================================
layout-compact              229       the base's netlist to GDS in the compact outline; DEF (md5
                                      adef7e75) and netlist identical to the ones
                                      ``signoff-compact1`` judged
equiv-place-compact         11        placed scan netlist equal to the RTL
signoff-compact             955       ``SIGNOFF PASS fec_rx_compact: 29 passed``, record 17 of 17
checks-compact              56        four-state start-up and scan shift through all 16 chains on
                                      its netlist, SLVT 1.36%, floorplan and scan check 37 of 37
                                      against its own plan, every flit pin on a register, route
                                      check, skew and insertion at every corner and mode, final
                                      netlist equal to the RTL
handoff-compact             214       views built; SDCs within 3 ps of sign-off, no unconstrained
                                      endpoint
==========================  ========  ==============================================================

==============================  ========  ========  ========  ========  ==============
figure                          fec_rx    fec_rx_b  fec_rx_c  fec_rx_d  fec_rx_compact
==============================  ========  ========  ========  ========  ==============
flit clock period (ns)          0.9302    0.8929    0.8333    0.8333    0.8929
setup slack, SS (ps)            +74.9     +45.3     +10.6     +10.6     +30.7
hold slack, FF (ps)             +6.7      +6.7      +6.7      +6.7      +9.9
power (mW)                      78.9      81.0      84.9      84.9      80.8
static drop, VDD                1.74%     1.80%     1.90%     1.90%     2.02%
standard cells (um2)            10,734    10,734    10,734    10,762    10,320
signal wire (um)                445,139   445,139   445,139   448,289   456,945
==============================  ========  ========  ========  ========  ==============

The sign-off verdict lines::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All five record checks compared every figure with runs/signoff.csv and passed,
so nothing was recorded by this run. The derivative's GDS has the size of the
one ``signoff-compact1`` judged, and its 1,176 differing bytes are the date
fields of its headers.

Release 1.4
-----------

Release 1.4 is commit 6b72be4, which adds the compact derivative's mask set
with spare cells (``fec_rx_compact_s``) and the metal-only change on it
(``fec_rx_compact_m``) to the five levels of release 1.3.

Run ``release-1.4`` is ``make signoff`` from a fresh clone of commit 6b72be4,
with ``build/`` linked to a new, empty folder outside the checkout, on 8 jobs,
beside a CI trial from a clean clone for its first fourteen minutes. It
rebuilt the four revisions, the compact derivative, its mask set with spares
and the metal-only change from the committed files in 111 minutes 50 seconds
and ended::

  42 passed, 0 failed

The 30 steps of the first five levels passed as at release 1.3, and every DEF
came out identical to the released ones: the base e850c98d, stepping B
1f4a1dce, stepping C 69d8114a, stepping D 456dab80, the compact derivative
adef7e75. The clone's work tree was clean after the run, so every layout
picture came out unchanged. The twelve steps of the two new levels:

==========================  ========  ==============================================================
step                        time (s)  result
==========================  ========  ==============================================================
layout-compact-s            175       the base's netlist to GDS with 80 spare clusters (1,120
                                      cells); DEF (md5 7380c16c) and netlist identical to the ones
                                      ``signoff-compact-s1`` judged
equiv-place-compact-s       8         placed scan netlist equal to the RTL
signoff-compact-s           540       ``SIGNOFF PASS fec_rx_compact_s: 29 passed``, record 17 of 17
checks-compact-s            32        four-state start-up and scan shift through all 16 chains on
                                      its netlist, SLVT 1.84%, floorplan, scan and spare check 43
                                      of 43, every flit pin on a register, route check, skew and
                                      insertion at every corner and mode, final netlist equal to
                                      the RTL
handoff-compact-s           132       views built; SDCs within 3 ps of sign-off, no unconstrained
                                      endpoint
synth-m                     15        the patched RTL synthesized and proven equal to it
eco-compact-m               47        the metal-only round: 52 spares reconnected, 232 nets routed
                                      again, die, cells and pins equal to the start; DEF (md5
                                      d81704ba) and netlist identical to the ones
                                      ``signoff-compact-m1`` judged
equiv-compact-m             10        final netlist equal to the patched RTL
mask-list-compact-m         63        12 of 44 GDS layers differ, all metal or via from V1 to M7
signoff-compact-m           576       ``SIGNOFF PASS fec_rx_compact_m: 30 passed`` with frozen 6 of
                                      6 against ``fec_rx_compact_s``, record 17 of 17
checks-compact-m            26        the same own checks on its netlist and DEF, 52 spares in use
handoff-compact-m           134       views built; SDCs within 3 ps of sign-off, no unconstrained
                                      endpoint
==========================  ========  ==============================================================

=========================  ==============  ================  ================
figure                     fec_rx_compact  fec_rx_compact_s  fec_rx_compact_m
=========================  ==============  ================  ================
flit clock period (ns)     0.8929          0.8929            0.8929
setup slack, SS (ps)       +30.7           +55.9             +55.9
hold slack, FF (ps)        +9.9            +10.2             +10.2
power (mW)                 80.8            81.1              81.1
static drop, VDD           2.02%           2.02%             2.02%
standard cells (um2)       10,320          10,534            10,534
=========================  ==============  ================  ================

The sign-off verdict lines::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact_m: 30 passed; not applicable: antenna, rebuilt, levels, faults

All seven record checks compared every figure with runs/signoff.csv and
passed, so nothing was recorded by this run. The two new levels' GDS files
have the sizes of the ones their first sign-off runs judged, with 1,284
differing bytes each in the date fields of their headers, and the layer-by-layer
comparison of ``fec_rx_compact_m``'s pair found no layer different.

Release 1.5
-----------

Release 1.5 is commit a163504, which adds the derivative with merged memories
(``fec_rx_merged``) to the seven levels of release 1.4, together with the
scripts' macro settings that it needs.

Run ``release-1.5`` is ``make signoff`` from a fresh clone of commit a163504,
with ``build/`` linked to a new, empty folder outside the checkout, on 8 jobs.
It rebuilt all eight levels in 117 minutes 0 seconds and ended with::

  48 passed, 0 failed

A first start of the run at commit 4160d4d had its stepping-D sign-off and
hand-off steps fail while the disk was full, with two CI trials' build
folders beside it. The folders were removed and that run was stopped. A
second start at a163504 was stopped by mistake in its first step. This run
then started afresh from an empty build folder. Commits 4160d4d and a163504
differ in documents and run records only.

The seven released levels came out with the DEFs of release 1.4, which the
scripts' new settings leave unchanged:

====================  ==========  ==========================
level                 DEF md5     as released
====================  ==========  ==========================
fec_rx                e850c98d    identical
fec_rx_b              1f4a1dce    identical
fec_rx_c              69d8114a    identical
fec_rx_d              456dab80    identical
fec_rx_compact        adef7e75    identical
fec_rx_compact_s      7380c16c    identical
fec_rx_compact_m      d81704ba    identical
====================  ==========  ==========================

The new level's steps, in seconds:

==========================  ========  ==============================================================
step                        time (s)  result
==========================  ========  ==============================================================
synth-merged                12        netlist (md5 74b3d93e) identical to the one ``signoff-merged1``
                                      judged, equal to the derivative's RTL
bench-merged                29        the patched bench's ten runs pass on the RTL
layout-merged               149       DEF (md5 5e1395cf), final netlist (md5 7a42a1d0) and layout
                                      picture identical to ``layout-merged-1``'s
signoff-merged              629       ``SIGNOFF PASS fec_rx_merged: 29 passed``, record 17 of 17
checks-merged               39        own checks on its netlist and DEF, placed and final netlists
                                      equal to its RTL
handoff-merged              129       views built; SDCs within 3 ps of sign-off, no unconstrained
                                      endpoint
==========================  ========  ==============================================================

The sign-off verdict lines::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact_m: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_merged: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All eight record checks compared every figure with runs/signoff.csv and
passed, so nothing was recorded by this run. The new level's GDS has the size
of the one ``signoff-merged1`` judged (76,899,318 bytes), and its 1,688
differing bytes all lie in the library and structure header records, which
hold the dates.

Release 1.6
-----------

Release 1.6 is commit cfe7770, which adds stepping E (``fec_rx_e``), the power
figures of the base, stepping B and stepping E, and the merged derivative's
layout with its scan chains by gating group (``layout-merged-2``) to the levels
of release 1.5. Commit cfe7770 differs from 3f7fa5a in documents and run
records only.

Run ``release-1.6`` is ``make signoff`` from a fresh clone of commit cfe7770,
with ``build/`` linked to a new, empty folder outside the checkout, on 8 jobs.
It rebuilt all nine levels in 149 minutes 34 seconds and ended with::

  60 passed, 0 failed

An earlier run of ``make signoff`` at 3f7fa5a also ended with 60 passed, but
its build folder and log were lost with the machine that it ran on before
they were recorded, so none of its figures are used here. This run was made
on the machine that replaced it.

The seven levels of release 1.5 came out with the DEFs of that release:

====================  ==========  ==========================
level                 DEF md5     as released
====================  ==========  ==========================
fec_rx                e850c98d    identical
fec_rx_b              1f4a1dce    identical
fec_rx_c              69d8114a    identical
fec_rx_d              456dab80    identical
fec_rx_compact        adef7e75    identical
fec_rx_compact_s      7380c16c    identical
fec_rx_compact_m      d81704ba    identical
====================  ==========  ==========================

The steps that are new or changed in this release, in seconds:

==========================  ========  ==============================================================
step                        time (s)  result
==========================  ========  ==============================================================
eco-e                       54        round 1 on stepping B's database: DEF (md5 50bae0b7) and
                                      netlist (md5 b3922dfa) identical to the ones ``signoff-e1``
                                      judged
equiv-eco-e                 4         round 1's netlist equal to stepping B's
eco-check-e                 4         ECO limit check within the limits
signoff-e                   746       ``SIGNOFF PASS fec_rx_e: 30 passed``, record 17 of 17
checks-e                    24        stepping E's own checks
handoff-e                   145       views built; its LEF identical to stepping B's
leakage-fec_rx              19        split and leakage at TT, SS and FF: 78.913 mW; 1.318, 1.584
                                      and 1.308 mW
leakage-fec_rx_b            18        81.038 mW; 1.318, 1.584 and 1.308 mW
leakage-fec_rx_e            18        80.815 mW; 1.313, 1.553 and 1.304 mW
idle-power-fec_rx           8         idle 69.276 mW
idle-power-fec_rx_b         12        idle 71.155 mW
idle-power-fec_rx_e         12        idle 71.146 mW
layout-merged               165       DEF (md5 03dcad1f) and final netlist (md5 8d92485a)
                                      identical to the ones ``signoff-merged2`` judged
signoff-merged              742       ``SIGNOFF PASS fec_rx_merged: 29 passed``, record 17 of 17
checks-merged               49        own checks on its netlist and DEF
handoff-merged              166       views built
==========================  ========  ==============================================================

The other steps took: synth 7, equiv-synth 9, layout 198, signoff-base 827,
checks-base 23, handoff-base 161, eco 31, equiv-eco 3, eco-check 5, signoff-b
798, checks-b 21, handoff-b 142, eco-c 34, equiv-eco-c 5, eco-check-c 4,
signoff-c 696, checks-c 22, handoff-c 141, synth-d 13, eco-d 56, equiv-eco-d
8, eco-check-d 4, signoff-d 687, checks-d 21, handoff-d 151, layout-compact
156, equiv-place-compact 9, signoff-compact 568, checks-compact 36,
handoff-compact 132, layout-compact-s 157, equiv-place-compact-s 8,
signoff-compact-s 577, checks-compact-s 34, handoff-compact-s 142, synth-m 17,
eco-compact-m 43, equiv-compact-m 7, mask-list-compact-m 59,
signoff-compact-m 562, checks-compact-m 31, handoff-compact-m 135,
synth-merged 13 and bench-merged 34 seconds.

The sign-off verdict lines::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_e: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact_m: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_merged: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All nine record checks compared every figure with runs/signoff.csv (17 of 17
items each) and passed, so nothing was recorded by this run. The power split,
leakage and idle figures are those of the integration notes to the last digit
given there. The layout pictures in the clone were unchanged after the run.
The GDS files of stepping E (75,752,486 bytes) and of the merged derivative
(73,739,806 bytes) were not compared with the ones ``signoff-e1`` and
``signoff-merged2`` read, because those were not kept; their DEFs and
netlists, from which the GDS is streamed, are identical.

Release 1.7
-----------

Release 1.7 is commit 4d04d90, which carries the mended RTL (a beat 0 in the
first cycle after a one-cycle flit reset is not taken, and a restarted reload
runs whole) into all nine levels, each built again from it (run record "Flit
reset and reload restart: the mended RTL in every level"). The commits after
4d04d90 change records and documents only.

Run ``release-1.7`` is the 60 steps of ``make signoff`` from a fresh clone of
commit 4d04d90, with ``build/`` linked to a new, empty folder outside the
checkout. ``make signoff`` ran the first 24 steps in order, through
``idle-power-fec_rx_e``, in 120 minutes, on a machine shared with other
runs for its first hour. To finish within the session, it was then stopped
at the start of ``eco-c`` and the other 36 steps ran with
``scripts/run_steps.sh`` in three chains side by side on the same build
folder, each in the order of ``make signoff``: steppings C and D; the mask
set and the metal-only change; the merged derivative and then the compact
derivative. The two later chains wrote their own checks into folders of
their own (``CHECKS_DIR``), since the own checks of every level share one.
The chains took 106 minutes (the longest), so the release took 3 hours 48 minutes from the clone to the last step in all, and
ended with::

  58 passed, 2 failed

The two failed steps are the known misses of this release: ``checks-e``,
whose recovery check finds stepping E's power saving at 74.0% of its estimate
(the specification asks for 80%), and ``handoff-compact-m``, whose hand-off
check finds the shift mode at SS 5.2 ps off sign-off (tolerance 3 ps). Both
failed the same way on the builds that the sign-off runs judged (run record
"Flit reset and reload restart: the mended RTL in every level"). Because
``checks-e`` stops at the recovery check, its self-test did not run in this
step; ``make recovery-check-selftest`` on the same build passes.

All nine levels came out with the DEFs that the sign-off runs of the mended
RTL judged:

====================  ==========  ==========================
level                 DEF md5     as judged by
====================  ==========  ==========================
fec_rx                d04b7465    ``signoff-10``
fec_rx_b              4b820b3e    ``signoff-b2``
fec_rx_c              5226ace9    ``signoff-c2``
fec_rx_d              32008281    ``signoff-d3``
fec_rx_e              b6507f75    ``signoff-e2``
fec_rx_compact        32e28a24    ``signoff-compact2``
fec_rx_compact_s      bec238de    ``signoff-compact-s2``
fec_rx_compact_m      cf01b478    ``signoff-compact-m2``
fec_rx_merged         1d25d2c4    ``signoff-merged3``
====================  ==========  ==========================

Step times, in seconds: synth 16, equiv-synth 20, layout 367, signoff-base 1794, checks-base 49, handoff-base 284, eco 45, equiv-eco 6, eco-check 7, signoff-b 1506, checks-b 42, handoff-b 330, eco-e 167, equiv-eco-e 9, eco-check-e 14, signoff-e 1812, checks-e 57, handoff-e 365, leakage-fec_rx 53, leakage-fec_rx_b 58, leakage-fec_rx_e 50, idle-power-fec_rx 21, idle-power-fec_rx_b 32, idle-power-fec_rx_e 28, eco-c 56, equiv-eco-c 7, eco-check-c 13, signoff-c 2356, checks-c 64, handoff-c 287, synth-d 37, eco-d 134, equiv-eco-d 23, eco-check-d 10, signoff-d 2637, checks-d 55, handoff-d 342, layout-compact 659, equiv-place-compact 30, signoff-compact 2086, checks-compact 69, handoff-compact 264, layout-compact-s 368, equiv-place-compact-s 17, signoff-compact-s 2127, checks-compact-s 79, handoff-compact-s 294, synth-m 33, eco-compact-m 96, equiv-compact-m 22, mask-list-compact-m 153, signoff-compact-m 2327, checks-compact-m 77, handoff-compact-m 344, synth-merged 34, bench-merged 84, layout-merged 396, signoff-merged 2296, checks-merged 101, handoff-merged 340.

The sign-off verdict lines::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_e: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_compact_m: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS fec_rx_merged: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All nine record checks compared every figure with runs/signoff.csv (17 of 17
items each) and passed. The power split, leakage and idle figures are those
of the integration notes to the last digit given there, and the layout
pictures in the clone were unchanged after the run.
