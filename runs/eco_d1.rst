Stepping D: round 1
===================

Run ``eco-d1`` is ``eco/d_round_1.tcl`` on stepping C's routed database
(``build/eco_c/final``) at 833.3 ps with eight threads (``make eco-d``), at
commit 28486a2, with the plan that ``scripts/functional_eco.py`` wrote from
the base netlist and the patched RTL's synthesized netlist (round 0,
``runs/eco_d0.rst``). Two runs of the round gave the same DEF and netlist.

What it changed and why
-----------------------

The round builds what round 0 found: the log's 35 flops as SDFHx1 scan flops
and the cones of the 69 registers (379 cells), and moves the D pins of the 32
response flops and the two fabric-side state flops onto the new cones. The
old cones then drive nothing, and 182 cells are removed (51 OA332, 41
inverters, 28 AO21 and 62 others). The new cells are placed at the mean of
their nets' pins and legalized with every other cell locked; the largest move
of a new cell from its target was 11.2 um. 7,322 fill cells within 10 um of
the targets were taken out for them and the fill was put back at the end.

The flops went onto 19 ``clk_flit`` leaf nets (two on most of them) and onto
scan-enable leaves with room, and into two chain segments:

==========  ===============  ===============  ===============================================
chain       flops before     flops after      segment
==========  ===============  ===============  ===============================================
0           991              1,008            17 flops after ``u_reset_acknowledge_sync.meta``
1           991              1,009            18 flops after ``flits[7]``
2 to 14     991 or 992       unchanged
15          504 (clk_fab)    unchanged
==========  ===============  ===============  ===============================================

692 nets lost their wires and were routed again. The incremental global
route wrote no congestion report and printed no overflow, and the detailed
router went from 97 violations to none in four passes (``route_drc.rpt`` is
empty). Slew and capacitance repair on the global route's estimate buffered
the new high-fanout nets (7 buffers added, 1 cell resized). After detailed
routing and extraction one setup endpoint lay under the 2 ps guard band, the
CRC error counter's ``crc_errors[31]`` at -0.0 ps: its carry path starts at
``crc_errors[2]``, whose output now also feeds the new read multiplexer. The
threshold swap took its last cell, ``_053523_`` (OAI22x1), from RVT to SLVT,
and the round routed again. No hold endpoint was under the 3 ps band at either
corner, before or after, so no hold buffer was added.

The largest distance from a new cell to a pin of one of its nets is 146.6 um,
on the capture condition's path from the output flag registers at the east
edge.

Counts and limits
-----------------

======================================  ===========================================
item                                    round 1
======================================  ===========================================
added                                   421 (35 flops, 379 cone cells, 7 buffers)
removed                                 182
resized                                 0 (1 resized by the slew repair counts in
                                        added, being a new cell)
Vt-swapped                              1
moved                                   0 (largest move of an existing cell 0 um)
touched in the round                    604
touched, B, C and D against the base    608 of 62,134 (0.979%), of which B 0, C 4
clock tree                              1,184 cells as in the base, none added,
                                        removed, resized or moved; 35 sinks added
                                        (the log's flops), 0 removed
skew, insertion delay (clk_flit, SS)    33.4 ps, 339.3 to 372.7 ps (stepping C:
                                        33.4 ps, 339.2 to 372.5 ps)
SLVT share                              1.43% (889 of 62,363; base 1.41%)
scan chains                             16, lengths above; shift simulation passes
                                        through all 16 (``make checks-d``)
equivalence                             proven equal to the patched RTL, scan_en held
                                        low (``make equiv-eco-d``)
ECO limit check against the base        PASS with the 35 added flops as the only
                                        sinks added (``--sinks-file``)
======================================  ===========================================

Worst paths before and after
----------------------------

Setup at SS and hold at FF in the functional mode, in the round's timer, on
stepping C's database (before), on the global route's estimate, and on the
extracted result:

======================  ==========  ==========  ==========  ==========  ==========
class                   setup       setup       setup       hold FF     hold FF
                        before      estimate    after       before      after
======================  ==========  ==========  ==========  ==========  ==========
CRC state loop          +4.4        -3.1        +4.4        +59.2       +59.2
CRC products            +11.9       -2.0        +11.9       +79.5       +79.5
flit-side response      +251.4      +295.8      +284.7      +36.0       +46.8
fabric-side state       +575.1      +550.9      +546.7      +38.3       +16.9
first-error log         none        -13.6       +44.4       none        +26.2
whole design            +4.4        -13.6       +2.7        +6.8        +6.8
======================  ==========  ==========  ==========  ==========  ==========

The estimate reads the untouched CRC loop 7.5 ps worse than extraction, which
is why no repair in this round is judged on it. Hold at SS is +25.8 ps before
and after. The figures of the whole sign-off run are in ``runs/signoff.rst``.

Earlier attempts
----------------

The round script reached this form through runs that stopped or failed a
check, each on the same plan and the same start database:

* Editing stopped on registers and clock nets that stepping C's round had left
  ``dont_touch``. The edits now clear the flag for their own connection and
  set it again.
* The first complete round left ``crc_errors[31]`` at -0.7 ps. All 35 flops
  had joined the leaf nets nearest to the log, which also clock the counter;
  the counter's launch arrived later. Flops now take at most two a leaf.
* Setup repair judged on the global route's estimate saw the CRC loop and
  products under the band and touched 3,714 cells before legalization failed.
  Repairs now wait for the extracted, routed change.
* Hold repair by the repair command, asked to mend one broken pin (the scan
  input of ``logged_crc_error``, -5.6 ps at FF), added 1,104 buffers and
  resized 1,095 cells in its own estimate, and legalization failed. Hold is now
  mended by buffers in front of the broken pins only. In the final round no
  pin broke, since the chain segments changed which links the flops sit in.
* A round whose flops went one by one into the nearest links put all 35 into
  chain 1 (1,025 flops against 991) and loaded a scan-enable leaf to 36, and
  the floorplan check failed on both. Sign-off's frozen check on it counted 89
  logic changes, among them existing flops whose scan input now came from a
  log flop. The next version spread single flops over the shortest chains
  (993 or 994 flops each), which changed the scan input of one existing flop
  for each of the 35. Segments keep it to two, both named in the frozen
  table.
* Sign-off on that database failed ``electrical``: 79 pins of the new cones
  over the 0.32 ns slew limit, since the patched netlist has no buffering. The
  round now repairs slew before detailed routing.
* ``signoff-d1`` failed ``parasitics``: five nets had no wires, because the
  threshold swap's incremental session took the wires off the swapped cell's
  nets and no detailed route followed. The round now routes again after a
  swap.
* Two runs of the round gave different DEFs, because the plan numbered new
  nets in the order of a Python set. The plan now numbers them in sorted
  order, and two runs give the same DEF.
