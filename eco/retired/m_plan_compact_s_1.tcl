# Plan of the metal-only change on layout-compact-s-1, the layout of commit e5dd05e, where
# mk/compact_m.mk runs it as eco/m_plan.tcl. No build or CI step reads this copy.
#
# Saturating error counters, fec_rx_compact_m: the pin moves and the spare gates that make them
#
# Synthesis gave every counter bit the form en . next + hold . q, with one toggle-enable net and
# one hold net per counter, each the AND of the reset, the clear and the counter's event. The
# cones of the patched netlist (cones.txt of the round, from scripts/counter_cones.py) keep the
# reset and clear terms and add "all ones" to the hold gate's event term, and they build the
# CRC_ERRORS toggle enable without UNCHECKED's hold. We qualify the event input of both gates with
# "not all ones", so that a saturated counter neither toggles nor relies on the incrementer's
# all-zero next value, and equivalence with the patched RTL proves the result. Gates and pins are
# named as in the synthesized netlist, whose instance names the layout keeps. The round checks
# each of them against its role before it moves anything.
#
#   counter        toggle-enable gate           hold gate
#   CORRECTED      _053776_ AND3, event on B    _053778_ AND3, inverted event on C
#   UNCORRECTABLE  _053908_ AND3, event on B    _053910_ OR3 (inverted after), event on C
#   UNCHECKED      _053399_ OR3 (inverted       _053396_ AND3, inverted event on B
#                  after), inverted event on C
#   CRC_ERRORS     _053397_ AND2, CRC flag on   _053401_ OA211, inverted CRC flag on A1,
#                  A, UNCHECKED's hold on B     UNCHECKED's toggle enable on A2
#
# CRC_ERRORS counts a CRC error only when the flit is not also unchecked, and synthesis took that
# term from UNCHECKED's hold net. Once UNCHECKED saturates, that net no longer says "not
# unchecked", so the CRC_ERRORS toggle enable is split from it: its B input moves to a spare NOR4
# of the clear, the reset and the unchecked flag, which is what UNCHECKED's hold was before the
# change. The CRC_ERRORS hold takes "not counting" from a NAND2 of the qualified CRC flag and the
# inverted unchecked flag, because UNCHECKED's toggle enable on its A2 input now drops at
# saturation.
#
# Each detect is parallel. The first sixteen bits go through four NAND4 on the true outputs and a
# NOR4 (sat_a, high when all sixteen are ones), the other sixteen through four NOR4 on the
# flops' QN and a NAND4 (sat_b_n, low when all sixteen are ones). The round groups the bits by
# place.
#
# Operations, in order:
#   detect NAME REGISTER         the two halves of REGISTER's all-ones detect
#   gate KIND NET INPUT...       a spare of KIND driving the new net NET, inputs in pin order
#   move INSTANCE PIN INPUT      an existing pin onto another net
# An input is {net NAME} for a net of this plan, {pin INSTANCE PIN} for the net on an existing
# pin as it was before any move, or {tie} for a pin left on its cluster's tie net.

set change_plan {
  detect corrected u_registers.u_flit_registers.corrected
  gate inv   corrected_sat_a_n {net corrected_sat_a}
  gate ao22  corrected_count   {pin _053776_ B} {net corrected_sat_a_n} {pin _053776_ B} {net corrected_sat_b_n}
  gate aoi22 corrected_count_n {pin _053776_ B} {net corrected_sat_a_n} {pin _053776_ B} {net corrected_sat_b_n}
  move _053776_ B {net corrected_count}
  move _053778_ C {net corrected_count_n}

  detect uncorrectable u_registers.u_flit_registers.uncorrectable
  gate inv   uncorrectable_sat_a_n {net uncorrectable_sat_a}
  gate ao22  uncorrectable_count   {pin _053908_ B} {net uncorrectable_sat_a_n} {pin _053908_ B} {net uncorrectable_sat_b_n}
  move _053908_ B {net uncorrectable_count}
  move _053910_ C {net uncorrectable_count}

  detect unchecked u_registers.u_flit_registers.unchecked
  gate inv   unchecked_sat_a_n {net unchecked_sat_a}
  gate inv   unchecked_event   {pin _053399_ C}
  gate aoi22 unchecked_count_n {net unchecked_event} {net unchecked_sat_a_n} {net unchecked_event} {net unchecked_sat_b_n}
  move _053399_ C {net unchecked_count_n}
  move _053396_ B {net unchecked_count_n}

  detect crc_errors u_registers.u_flit_registers.crc_errors
  gate inv   crc_errors_sat_a_n {net crc_errors_sat_a}
  gate ao22  crc_errors_count   {pin _053397_ A} {net crc_errors_sat_a_n} {pin _053397_ A} {net crc_errors_sat_b_n}
  gate nand2 crc_errors_count_n {net crc_errors_count} {pin _053396_ B}
  gate nor4  crc_errors_checked {pin _053399_ A} {pin _053399_ B} {net unchecked_event} {tie}
  move _053397_ A  {net crc_errors_count}
  move _053397_ B  {net crc_errors_checked}
  move _053401_ A1 {net crc_errors_count_n}
}

# Expected masters of the gates above (drive strength may differ after repair)
set change_roles {
  _053776_ AND3 _053778_ AND3 _053908_ AND3 _053910_ OR3 _053399_ OR3 _053396_ AND3
  _053397_ AND2 _053401_ OA211
}
