# Saturating error counters, fec_rx_compact_m: the pin moves and the spare gates that make them
#
# Synthesis gave every counter bit the form en . next + hold . q, with one toggle-enable net and
# one hold net per counter, each a function of the reset, the clear and the counter's event. The
# cones of the patched netlist (cones.txt of the round, from scripts/counter_cones.py) keep the
# reset and clear terms and qualify the event with "not all ones" in both nets. We do the same with
# spares: the event input of both gates moves onto an AO22 or AOI22 of the event and the two
# halves of the detect, whichever polarity the pin had, so that a saturated counter neither
# toggles nor relies on the incrementer's all-zero next value, and equivalence with the patched
# RTL proves the result. Gates and pins are named as in the synthesized netlist, whose instance
# names the layout keeps. The round checks each of them against its role before it moves anything.
#
#   counter        toggle-enable gate                 hold gate
#   CORRECTED      _053985_ OR3 (inverted after),     _053988_ OR3 (inverted after), event on C
#                  inverted event on B
#   UNCORRECTABLE  _054109_ OR3 (inverted after),     _054112_ OR3 (inverted after), event on C
#                  inverted event on C
#   UNCHECKED      _053858_ OR3 (inverted after),     _053601_ AND3, inverted event on B
#                  inverted event on C
#   CRC_ERRORS     _053602_ AND2, UNCHECKED's hold    _053604_ AO221 (inverted after), inverted
#                  on A, CRC flag on B                unchecked flag on B1, CRC flag on B2
#
# CRC_ERRORS counts a CRC error only when the flit is not also unchecked, and synthesis took that
# term for the toggle enable from UNCHECKED's hold net. Once UNCHECKED saturates, that net no
# longer says "not unchecked", so the toggle enable's A input moves to a spare NOR4 of the clear,
# the reset and the unchecked flag, which is what UNCHECKED's hold was before the change. The
# hold's AO221 reads the unchecked flag straight from its flop, so moving its CRC flag input onto
# the qualified flag is enough there.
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
  gate ao22  corrected_count   {pin _053988_ C} {net corrected_sat_a_n} {pin _053988_ C} {net corrected_sat_b_n}
  gate aoi22 corrected_count_n {pin _053988_ C} {net corrected_sat_a_n} {pin _053988_ C} {net corrected_sat_b_n}
  move _053985_ B {net corrected_count_n}
  move _053988_ C {net corrected_count}

  detect uncorrectable u_registers.u_flit_registers.uncorrectable
  gate inv   uncorrectable_sat_a_n {net uncorrectable_sat_a}
  gate ao22  uncorrectable_count   {pin _054112_ C} {net uncorrectable_sat_a_n} {pin _054112_ C} {net uncorrectable_sat_b_n}
  gate aoi22 uncorrectable_count_n {pin _054112_ C} {net uncorrectable_sat_a_n} {pin _054112_ C} {net uncorrectable_sat_b_n}
  move _054109_ C {net uncorrectable_count_n}
  move _054112_ C {net uncorrectable_count}

  detect unchecked u_registers.u_flit_registers.unchecked
  gate inv   unchecked_sat_a_n {net unchecked_sat_a}
  gate inv   unchecked_event   {pin _053858_ C}
  gate aoi22 unchecked_count_n {net unchecked_event} {net unchecked_sat_a_n} {net unchecked_event} {net unchecked_sat_b_n}
  move _053858_ C {net unchecked_count_n}
  move _053601_ B {net unchecked_count_n}

  detect crc_errors u_registers.u_flit_registers.crc_errors
  gate inv   crc_errors_sat_a_n {net crc_errors_sat_a}
  gate ao22  crc_errors_count   {pin _053602_ B} {net crc_errors_sat_a_n} {pin _053602_ B} {net crc_errors_sat_b_n}
  gate nor4  crc_errors_checked {pin _053858_ A} {pin _053858_ B} {net unchecked_event} {tie}
  move _053602_ A  {net crc_errors_checked}
  move _053602_ B  {net crc_errors_count}
  move _053604_ B2 {net crc_errors_count}
}

# Expected masters of the gates above (drive strength may differ after repair)
set change_roles {
  _053985_ OR3 _053988_ OR3 _054109_ OR3 _054112_ OR3 _053858_ OR3 _053601_ AND3
  _053602_ AND2 _053604_ AO221
}
