Derivative with merged memories: CRC SRAM trial and layout
==========================================================

The derivative's netlist (``make synth-merged``, 47,212 cells against the
base's 47,949, 15,373 registers, equal to its RTL) was laid out with the
base's flow and its own configuration (``flow/merged.mk``). The outline script
put it on the lower core, 276.48 x 136.08 um at 46.51%. The four syndrome
SRAMs, the two-macro regfile column (centred, with 32.46 um of free rows above
and below it), the pins and the bands were fixed first. The CRC SRAM's place
was then chosen by a placement and global-route trial.

CRC SRAM trial
--------------

Each candidate is the same configuration with another ``FEC_CRC_EAST_ROOM``,
laid out by ``make place`` on four threads in a folder of its own, with the
scripts of commit 6948f85 less the macro script's site stepping (added after
the trial, below). The CRC SRAM stands against the south edge in all three,
pins facing west. A north place was not tried, because the scan row over the array
then stands over the macro wherever it goes (the check's rule fails, see the
physical design notes).

=======================  ==================  ==================  ==================
figure                   middle (room 78.4)  east (room 14.0)    west (room 138.7)
=======================  ==================  ==================  ==================
CRC SRAM x (um)          181.5 to 198.2      245.9 to 262.6      121.2 to 137.9
setup at SS, 892.9 ps    -107.2 ps           -115.5 ps           -339.7 ps
setup TNS                -239.5 ps           -203.2 ps           -3,006.4 ps
global route overflow    24 edges, 24        21 edges, 11        5 edges, 5
                         tracks              tracks              tracks
load-register length     71,633 um           71,113 um           75,383 um
scan port to chain end   20.9 / 53.2 um      24.0 / 50.5 um      21.8 / 58.2 um
(mean / largest)
=======================  ==================  ==================  ==================

Setup is the placement's own figure at global placement with ideal clocks,
before any repair. The overflow is the place report's global route at that
stage. The load-register length is the half-perimeter length of every net
from the CRC memory into the load register and from the register through the
repair buffers to the matrix rows (``scripts/load_register_length.py``, 128
flops, about 12,860 pins beyond them). The scan figures are the floorplan
check's distance from each scan port to the flop at its chain's end.

The west place leaves no room on the column's east side for the patch logic.
Its worst path runs from a locator's ``loc2_position`` through four full-adder
carries to the patch register ``fix_beat`` with a 15.8 fF carry net, and the
density map shows the cells pushed north of the macro. The middle and east
places are within the placement's noise of each other on setup (the final
layout of the east place, one site further west, read -60.5 ps and 7 edges
at the same stage). The east place had the least overflow that was not at the
column's pin edge, and it keeps the array's rows whole from the column to the
macro, so it was taken. Its rows east of the keep-out came out at 13.986 um, a
site short of the 14 um rule, so the macro script now steps the macro west a
site at a time until the first row site past the keep-out leaves the whole
room (14.058 um).

Layout
------

Run ``layout-merged-1`` is ``make layout-merged`` at commit 55075b4 on eight
threads, in about five minutes from the netlist to GDS (DEF md5 5e1395cf,
final netlist md5 7a42a1d0).

====================================  ==========================================
stage                                 figure
====================================  ==========================================
floorplan and scan check              37 of 37 passed
global placement, 892.9 ps            -60.5 ps setup (ideal clocks)
after the tree and repair             +31.8 ps setup SS, +7.8 ps hold FF
hold buffers                          6,833 after the tree (the base: 6,866);
                                      8,588 in the final DEF
global route                          2 M6 edges one track over (corrected),
                                      +42.9 ps setup SS, +10.5 ps hold FF
final, the layout's own timer         +47.5 ps setup SS, +4.7 ps hold FF
router                                0 violations
signal wire                           457,901 um, M7 6.3%, none in a band
====================================  ==========================================

The hold padding after the tree matched the base's, so the chains kept the
base's order by location and were not ordered by gating group as in the
compact. This record first said that global route ended without overflow. Its
log (``5_1_grt.log``) ends with two M6 gcell edges over the north register
file one track over their adjusted capacity, with free tracks, where the
base's ends with none; the router then finished without a violation. The
repair at global route also added 1,755 hold buffers to the 6,833 of the tree
stage. ``runs/layout_merged_2.rst`` counts both and lays the derivative out
again. No setting
was changed for a report.

Own checks (``make checks-merged``) all passed: four-state start-up on the
final netlist, scan shift through the 16 chains (8,744,993 flop states), SLVT
1.47%, floorplan and scan check 37 of 37, every flit port behind a register,
the route check, skew, insertion and clock slew at every corner and mode
(clk_flit 22.2 ps at SS and 17.0 ps at FF), and the placed and final netlists
equal to the derivative's RTL.

The derate of the SDC was seen failing on a bad input: the flow's timing
session with the base's derate masters stops with ``derate: no library cell
fakeregfile_64x64``.

The bench's register-file check was seen failing on a copy of the
derivative's RTL whose DB1 read enable is ``read_active && read_beat[0]``
(one macro read on even beats). The workload run stopped at the first output
beat::

  output beat 0 at edge 5904: 1 register-file reads at edge 5899, expected 2
