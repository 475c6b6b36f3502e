Metal-only change: the saturating counters on the mask set
===========================================================

Run ``compact-m-1`` is ``make eco-compact-m`` at commit 8494e14 on
``layout-compact-s-1`` (DEF md5 7380c16c). It gave DEF md5 d81704ba and
netlist md5 9e14ef0f. A second run at commit fc9dcd7, which adds the top-layer
setting (M7, as before) and the stop on a changed clock net, into another
folder gave the same two files.

The round
---------

::

  detect corrected: bits 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 from QN inverters, the rest from QN
  detect crc_errors: bits 0 2 3 5 6 7 8 9 10 11 12 13 14 16 17 18 from QN inverters, the rest from QN
  move _053397_/A onto eco_crc_errors_count
  move _053397_/B onto eco_crc_errors_checked
  move _053401_/A1 onto eco_crc_errors_count_n
  spares used: 52
  held as special wiring: 58193 nets, 1026532 shapes
  changed nets: 232
  spliced 232 changed nets into 61404 nets; left without wiring, as they have one pin: none
  PASS DIEAREA as in fec_rx_compact_s
  PASS COMPONENTS as in fec_rx_compact_s
  PASS PINS as in fec_rx_compact_s

=======  ====  ====  =====  =====
kind     used  left  total  note
=======  ====  ====  =====  =====
NOR4     21    59    80     16 first level, 4 second level, 1 CRC qualifier
NAND4    20    60    80     16 first level, 4 second level
INV      5     155   160    4 detect halves, 1 unchecked flag
AO22     3     77    80     qualified events
AOI22    2     78    80     qualified inverted events
NAND2    1     159   160    CRC_ERRORS hold
BUF      0     80    80
NOR2     0     160   160
XOR2     0     80    80
=======  ====  ====  =====  =====

Nine pins of existing gates moved (the event inputs of the toggle-enable and
hold gates, and CRC_ERRORS's qualifier), and 190 spare inputs and 52 spare
outputs were connected. Of the 232 nets routed again, 52 are new, 43 are the
clusters' tie nets that lost inputs, and 137 are existing nets that gained or
lost a pin (128 of them the counter bits' QN or inverter outputs). Global
routing of the changed nets ran over 106 one-track edges at first and ended
with none, and the detailed router finished with no violation. The farthest
spare stood 30.3 um from the place the round wanted it.

Equivalence
-----------

``make equiv-compact-m`` proved the final netlist equal to the patched RTL::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Two broken plans were run through the same round and check, each in a folder of
its own: one without CORRECTED's hold move (the toggle enable gated alone, the
first failing case of the design review's row M1), and one without the split
of CRC_ERRORS's qualifier from UNCHECKED's hold. Neither was proven: both ended
``INCONCLUSIVE (exit 2)`` after about ten minutes, so ``make`` failed. A
counterexample was not found within the budget either, which the proof
(``make formal``) supplies for the same faults on the RTL.

Sign-off
--------

``signoff-compact-m1`` is the whole run of ``fec_rx_compact_m`` with
``--record``, in 16 minutes on eight jobs. It wrote the level's first rows of
``runs/signoff.csv``::

  SIGNOFF PASS fec_rx_compact_m: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed its six items (``base_layers``, pins, pin order, outline,
clock tree and ports against ``fec_rx_compact_s``'s DEF), and ``equiv`` passed
against the patched RTL's netlist. Setup at SS is +55.9 ps and hold +10.2 ps at
FF and +32.6 ps at SS, the same worst paths as ``fec_rx_compact_s``. The error
counters' class went from +64.1 to +57.3 ps setup at SS, from +20.3 to
+21.3 ps hold at FF and from +51.1 to +55.0 ps hold at SS. Power is 81.1 mW and
the drop 2.02% and 1.90%.

The mutant draw on the patched RTL caught 30 of 30 and 20 of 20. Two of its
mutants sit in the new logic (``corrected != '1`` stuck at 0, which stops the
counter, and the reset term of CORRECTED inverted), and the bench caught both.
A mutant that keeps a counter from saturating (the condition stuck at 1) would
survive every bench run, since the bench never reaches 0xFFFF_FFFF. It was not
drawn. The proof covers it: ``make formal-saturate SATURATE_BLOCK=released``
runs the same properties on a block that never saturates and fails
``stays_at_top`` for each counter.

``make checks-compact-m`` passed: four-state start-up and scan shift on the
netlist, SLVT 1.84%, the floorplan and scan check (43 rows, 52 spares in use,
every used spare driving a net), port wires, the route check and the clock
check. ``make handoff-compact-m`` built the views and its check passed in both
modes at SS and FF.

Mask list
---------

``make mask-list-compact-m`` compared the GDS with ``fec_rx_compact_s``'s::

  PASS 12 of 44 layers differ, all allowed: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

M1 has 52 more shapes, all inside existing M1, so its XOR is empty. The base
layers, M8, M9 and their vias are unchanged.

Two attempts at fewer masks, not kept
-------------------------------------

Seven of the changed nets had wiring on M5 to M7 before the change, five of
them the event nets from the output flags on the east edge to the register
block. Routing the changed nets on M2 to M4 only (``COMPACT_M_TOP_LAYER=M4``,
folder ``compact_m_M4``) routed clean and read +49.8 ps on the worst counter
path in the round's timer, but still changed M5 to M7, because the old wiring
of those nets went, with XOR areas of 1.4, 10.1 and 0.1 um2.

A round that kept every changed net's wiring, trimmed only the branches that
led to lost pins and reached new pins through a tap net to the nearest kept
pin, routed with the router's own passes clean but left 444 violations in the
final DEF, by the router's check over the register block (126 shorts, 220
minimum-area, 48 spacing faults, all at the tapped pins, where the kept via and
the tap meet). The trimmed branches also changed M5 to M7. It was dropped, and
its scripts were not committed.
