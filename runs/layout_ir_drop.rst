Static drop at the regfile column
=================================

Runs ``layout-4`` and ``signoff-3``, 2026-12-20. ``make synth`` from the
current RTL (the output data register's new load condition), with
``make equiv-synth`` equivalent, then ``make layout`` with the grid below,
then ``signoff run signoff/fec_rx.toml --only
power,ir,grid,macros,routing,drc,lvs,slack,clocks,electrical,equiv,rtl,structure
-j 8 --out build/signoff/ir``. The sign-off log and ``report.json`` are kept
as ``build/pnr/signoff_ir_1.log`` and ``build/pnr/signoff_ir_1_report.json``,
the layout log as ``build/pnr/layout_4_run.log``.

Cause
-----

The whole sign-off run on ``layout-3`` (``signoff-2``) failed ``ir`` at the
regfile column::

  fail drop/VDD: 3.626 % (at most 3), 25.4 mV at u_delay_buffer.g_bank[0].g_half[1].u_regfile.u_macro (95.062, 85.68)
  fail drop/VSS: 3.0533 % (at most 3), 21.4 mV at u_delay_buffer.g_bank[0].g_half[1].u_regfile.u_macro (95.062, 85.68)

All four regfiles lost 24 to 25 mV on VDD, and the rest of the die averaged
1.9 mV. Each regfile draws 7.4 mW there (5.9 mW of its own Liberty in the
workload plus the specification's 1.5 mW), which is 10.6 mA on 8.36 x 28 um.

The drop map (``ir/VDD.voltage.csv``) holds only one point per instance, so we
read the segment currents of ``ir/VDD.current.csv`` against the resistances
of the same grid, written as a netlist from the sign-off's own database and
layer values (the script and its output are in ``build/pnr/ir_reading``).
Each node's drop is then the sum of current times resistance
along a path of falling potential from the M9 pins. This gives 25.38 mV at the
worst regfile pin, the sign-off's figure. Along that path, for
``g_bank[0].g_half[1]`` (y 71.8 to 99.8 um):

=====================================================  ===========
where (VDD, worst pin at y 83.38 um)                   drop (mV)
=====================================================  ===========
M8, 8.5 um sideways from the M9 strap at x 88.0 to     0 to 4.9
the M7 strap at x 97.33
M7, down from the M8 crossing at y 88.0 to the M6      4.9 to 9.1
strap at y 84.06 (10.9 midway between M8 crossings)
via M6 to M7                                           9.1 to 9.4
M6, 2.9 um sideways to the one M5 strap over the       9.4 to 15.1
regfile (x 94.45)
via M5 to M6 (two cuts)                                15.1 to 16.6
M5 strap, 0.7 um down to the pin (21.5 at pins midway  16.6 to 19.3
between M6 straps)
via M4 to M5 (two cuts)                                19.3 to 23.3
M4 pin, to the macro's current node                    23.3 to 25.4
=====================================================  ===========

So the current runs sideways on every layer from M8 down, and no single layer
holds most of the drop. The cause is the count of paths rather than one thin
layer. The core pitch of 5.4 um leaves one M5 strap of each net over a
regfile, so all 10.6 mA go through one 0.12 um strap and its eighteen vias to
the M4 pins. Most of the column's 42 mA goes down one M7 pair, fed from M8
only every 19.2 um. VSS has the same structure, but its M7 strap (x 94.13)
stands 0.5 um from its M5 strap instead of 2.9 um, which fits its lower drop.
We did not trace VSS node by node.

Fix
---

Two changes in ``flow/pdn.tcl``, neither of which touches the macros, the
outline, the pins or the M7 bands:

- Each regfile has a grid of its own with four M5 pairs at 2.16 um over its
  body (not its keep-out), joined to its M4 pins and to every core M6 strap
  that crosses it. This splits the current of a regfile over four straps and
  72 vias a net, and shortens the way on M6 from the M7 strap.
- M8 runs at 9.6 um instead of 19.2 um over the whole die. No point of an M7
  strap is then more than 4.8 um from an M8 crossing, and each crossing carries
  half the current. M8 holds nothing but supply, so this costs no routing.

M6 was left alone. Over the regfiles it is the only layer that can cross the
column east to west, and more M6 straps there would cost the routing that
already has its one overflowing edge at the regfile pin edge.

Before building, each candidate was tried on the routed ``layout-3``
database: its supply wires were removed, the grid was built again, and the
sign-off's own drop script ran with its instance powers. That reproduced
3.63% for the old grid:

==================================================  =========  =========
grid on the layout-3 database                        VDD        VSS
==================================================  =========  =========
as in layout-3                                       3.63%      --
M8 at 9.6 um only                                    3.00%      --
regfile M5 pairs at 2.16 um only                     2.43%      --
both (chosen)                                        1.76%      1.62%
both, regfile M5 pairs at 1.08 um                    1.48%      --
==================================================  =========  =========

The finer regfile pitch would gain 0.3 points for twice the M5 straps over
the column. We kept 2.16 um.

Result
------

``layout-4`` took 6 minutes 50 seconds. Global routing ends with one gcell
edge one track over the adjusted capacity, on M6 at (98.3, 75.5) um over a
regfile next to its pin edge, with free tracks left, as ``layout-3`` had at
the same pin edge. Detailed routing is clean after six iterations. The
regfile grid also takes the core M5 straps out of the regfiles' keep-outs
(x 88.9 to 101.2 um, over the column's height), so M5 at the pin edge is a
little freer than before.

``signoff-3`` passed every listed check but ``ir``, whose two drop items pass
and which failed only on the pending rows that they had left empty::

  PASS  slack        36 of 36 items passed, 329 s
  PASS  routing      6 of 6 items passed, 917 s
  FAIL  ir           2 of 4 items passed, 1135 s
          fail pending/drop/VDD: nothing fails under the pending row fec_rx:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row fec_rx:ir:drop/VSS: remove the row
  PASS  drc          3 of 3 items passed, 1376 s

The rows are now removed from ``signoff/pending``. The drop report of the run
(``ir/VDD.log`` and ``ir/VSS.log``)::

  Worstcase IR drop: 1.23e-02 V
  Percentage drop  : 1.76 %
  ...
  Worstcase IR drop: 1.13e-02 V
  Percentage drop  : 1.62 %

Both worst places are still regfiles (``g_bank[0].g_half[1]`` on VDD,
``g_bank[1].g_half[1]`` on VSS), at less than half their old drop. Read the
same way as before, the worst VDD pin (y 84.91 um) now has 3.1 mV at the M8
crossing, 5.3 mV on M7, 8.8 mV at the farthest regfile M5 strap on M6, 8.5 mV
at the top of its M4 pin and 12.3 mV at the macro's current node. The largest
single item is now the M4 pins (3.8 mV along that path), which carry the
current sideways from the straps to the point at which the analysis draws the
macro's current, on its centre line (x 95.06 um). A strap pair on that line
would take most of it, if more margin were ever needed.

=====================================  =================  =================
figure                                 signoff-2          signoff-3
                                       (layout-3)         (layout-4)
=====================================  =================  =================
IR drop, VDD                           3.63% (25.4 mV)    1.76% (12.3 mV)
IR drop, VSS                           3.05% (21.4 mV)    1.62% (11.3 mV)
average drop, VDD (mV)                 1.87               0.96
power (mW)                             78.7               78.8
setup slack, SS (ps)                   +83.0              +56.9
hold slack, FF (ps)                    +7.4               +8.9
clock skew (ps)                        27.0               29.5
router violations                      0                  0
drc violations                         0                  0
global-route overflow                  1 track, 1 edge    1 track, 1 edge
=====================================  =================  =================

Setup lost 26 ps, and our own report on the database lost 21 ps at 930.2 ps
(+72.2 to +51.4) and 36 ps at 892.9 ps (+50.8 to +15.1). The worst path at
sign-off is the CRC error counter in the flit-side registers
(``crc_errors[2]`` to ``crc_errors[31]``), far from the regfile column. This
layout starts from a new netlist and a new placement (-68.2 ps at global
placement, against -157.4 ps for ``layout-3``), so the change is that of a new
placement rather than of the grid. The margin at 892.9 ps is the one to watch.

With the rows removed, ``power`` and ``ir`` ran once more on the same layout
(``signoff-4``, ``--only power,ir -j 8 --out build/signoff/ir2``, log in
``build/pnr/signoff_ir_2.log``)::

  PASS  power        4 of 4 items passed, 276 s
  PASS  ir           2 of 2 items passed, 550 s

The ``drc`` check judges no marker, but the markers of the kit's rules that
stock blocks break too rose from 46,686 to 53,842. Nearly all of the rise is
V7.M8.AUX.2 (6,664 to 13,062), which doubled with the number of M7 to M8 via
arrays, and V5.M6.AUX.2 (6,309 to 6,895) from the regfile straps' vias. The
sampled windows include the regfile column.

Unchecked here: the ``drc`` check ran on a sample of the die's windows, as in
every run, and the whole sign-off has not run on ``layout-4``. The grid was
sized against the sign-off's model of a macro, which draws each pin's current
at one node, and the real regfile's current map is unknown. The drop now
stands at 59% of the limit, which leaves room for that.
