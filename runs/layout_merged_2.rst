Derivative with merged memories: chains by gating group
=======================================================

``layout-merged-1`` kept the base's chain order because the hold repair after
the tree had inserted 6,833 buffers against the base's 6,866. That is one
repair step only. The repair at global route added 1,755 more, and the final
DEF holds 8,588. Counted by class (``scripts/hold_buffers.py``), 8,103 of them
(94%) pad chain links, the same share as in the compact's trial
(``runs/layout_compact_1.rst``). We also followed the clock path of every
link in that DEF back to its clock gate. Of the 15,357 links, 9,567 join flops
behind different gates and carry 8,087 of the buffers, and the 4,285 links on
one leaf carry none. The base's final DEF (``layout-6``) holds 8,860, 8,244 of
them on chain links, so the match only showed that both had the same cause.

The record of ``layout-merged-1`` also gave its global route as free of
overflow. Its log ends with two gcell edges one track over the adjusted
capacity, with free tracks, both on M6 over the north regfile
(x 90.6 and 98.6 um, y 82.7 and 92.3 um)::

  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The runs below count overflow the same way.

What was run
------------

Three layouts of the derivative's netlist (md5 74b3d93e) with ``make layout``
into folders of their own, each with ``FEC_SCAN_ORDER=gating`` and one
window on the command line: 200 flops (the compact's setting), 100 and 400.
Each took 2.5 minutes on eight threads. The stitch read the order, since the
links between gating groups in ``scan_chains.txt`` fell from 9,567 to 1,352,
1,803 and 1,129, and each floorplan and scan check passed 37 of 37. Each
layout was then judged by sign-off's ``slack``, ``clocks``, ``electrical``,
``power`` and ``ir`` checks, from a copy of ``signoff/fec_rx_merged.toml``
kept outside the project whose ``[files]`` named the trial's DEF and GDS. All
five checks passed on all three.

=====================================  =============  =============  =============  =============
figure                                 strip order    200 flops      100 flops      400 flops
=====================================  =============  =============  =============  =============
hold buffers                           8,588          2,199          2,821          2,017
  after the tree / at global route     6,833 / 1,755  1,218 / 981    1,685 / 1,136  1,165 / 852
  on chain links                       8,103          1,600          2,329          1,361
  on flit inputs                       454            571            449            639
  on macro and register inputs, other  31             28             43             17
links between gating groups            9,567          1,352          1,803          1,129
chain length, flop to flop (mm)        41.8           37.0           32.0           40.6
cell area, final (um2)                 10,685.3       10,201.0       10,243.7       10,197.2
signal wire (um)                       457,901        463,081        450,574        466,792
overflow at the end of global route    2 edges        5 edges        none           none
router violations                      0              0              0              0
flow's timer at global route (ps)      +40.0 / +11.3  +33.4 / +10.5  +31.6 / +11.4  +25.5 / +11.6
sign-off, setup SS (ps)                +53.6          +67.5          +58.0          +55.0
sign-off, hold FF / SS (ps)            +5.6 / +30.8   +10.2 / +32.4  +9.4 / +36.4   +9.4 / +30.0
sign-off, clock skew (ps)              21.8           23.1           25.5           27.1
power, workload (mW) (e)               65.10          65.26          65.16          65.08
IR drop, VDD / VSS (e)                 1.15% / 1.28%  1.15% / 1.28%  1.15% / 1.28%  1.15% / 1.28%
=====================================  =============  =============  =============  =============

The strip order is ``layout-merged-1``, and its sign-off figures are
``signoff-merged1``'s. The other columns are the windows of the gating order.
Timing is at 892.9 ps, with setup at SS and hold at FF in the flow's row,
and figures marked (e) rest on the macros'
typical-only views and assumed powers.

Every window took two thirds to three quarters of the hold buffers away, and
440 to 490 um2 of cell area with them. The window of 200 left five gcell edges
one track over on M6 over the north regfile (x 90.6 to 99.2 um, y 91.2 to
91.8 um), where the strip order had two and the other windows none. The
column's crossings on the global route (``scripts/column_crossing.py``) were
alike in the three gating orders (465 to 484 on M6, and 88 to 95 of the 156
M6 tracks used between y 80 and 90 um), so we read these edges as small
differences at a place that is nearly full, not as an effect of the window.
The window of 400 had the fewest hold buffers and no overflow, so it was
taken. Windows of 100 gave the shortest chains and the least signal wire, but
804 more hold buffers.

Power did not move. Clock skew at the flops rose from 21.8 to 27.1 ps, within
the clock check's 40 ps, and the port registers stayed within 13.6 ps of the
mean, where sign-off allows 44.6 ps. The worst hold path at FF is still a chain link into the CRC matrix,
now at +9.4 ps.

The kept layout
---------------

``flow/merged.mk`` now sets ``FEC_SCAN_ORDER = gating`` and
``FEC_SCAN_WINDOW = 400``. Run ``layout-merged-2`` is ``make layout-merged``
with it, into ``build/merged_pnr``, in 2.5 minutes. Its DEF (md5 03dcad1f),
final netlist (md5 8d92485a) and chain file are identical to the trial's, and
its GDS differs only in the header (``strmcmp`` finds no difference).

``make checks-merged`` passed: four-state start-up on the final netlist,
scan shift through the 16 chains (8,744,993 flop states), SLVT 1.47%, the
floorplan and scan check 37 of 37, every flit port behind a register, the
route check, skew and insertion at every corner and mode (``clk_flit``
27.9 ps at SS, 21.4 ps at FF), and the placed and final netlists equal to the
derivative's RTL.

``signoff-merged2`` is ``signoff run signoff/fec_rx_merged.toml -j 8
--record`` on it, in 12 minutes::

  SIGNOFF PASS fec_rx_merged: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +55.0 ps at SS and hold +9.4 ps at FF and +30.0 ps at SS, power
65.1 mW, static drop 1.15% (VDD) and 1.28% (VSS) at the same register file,
mutants 30 of 30 and 20 of 20, and no DRC violation beyond the 53,633 markers
in the 12 rules that stock blocks break too (87 of 435 windows). ``make
handoff-merged`` wrote the views, and its check read the slack within 1.2 ps
of sign-off in both modes and corners.

Not done
--------

Windows other than 100, 200 and 400 were not tried, and no window was tried
on a changed netlist, so whether a later netlist keeps the global route free
of overflow at this window is open. The three trials were judged by five
sign-off checks only, and only the kept layout by the whole run. The count
of links by gating group comes from a scratch reading of the DEFs that the
project does not keep.
