# fec_rx_compact layout settings for the flow (ASAP7): the base's synthesized netlist laid out
# again in a 2:1 die of at most 31,400 um2, signed off at the stepping-B clock. Everything not set
# here is the base's (flow/config.mk, included first).

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Outline: the largest 2:1 die of at most 31,400 um2 with the base's rules (make outline with this
# configuration): core 246.24 x 120.96 um, die 250.56 x 125.28 um, 60.3% of the core taken by the
# scan-swapped cells and macros
export FEC_OUTLINE_MAX_DIE_UM2 = 31400
export DIE_AREA         = 0 0 250.56 125.28
export CORE_AREA        = 2.16 2.16 248.4 123.12
FEC_UTILIZATION_TARGET  = 60.3

# The syndrome pairs (86.55 um with their channel) no longer fit in the western third (82.08 um)
FEC_WESTERN_THIRD       = 0

# Pins: 131 flit inputs between the syndrome pairs' keep-outs (23.36 um) at 0.144 um on M4, 134
# flit outputs along the 120.96 um core at 0.864 um on M4
export FEC_WEST_PIN_PITCH = 0.144
export FEC_EAST_PIN_PITCH = 0.864

# Each input lane's register region is half the base's height at the finer pitch, and as deep
# again: 5.4 um held too few whole rows for the lane's eight flops (DPL-0036, 101 sites short)
export FEC_WEST_REGION_DEPTH = 10.8

# Reserved M7 bands: 101 tracks (6.464 um) every 19.2 um from 6.4 um, 13 bands and 1,313 of the
# die's 3,915 tracks (33.5%); the base's 100-track bands would reserve 1,300 (33.2%)
export FEC_BAND_WIDTH   = 6.464

# Regfile column: 117.86 um of the 120.96 um core. Every west-east wire crosses it on M6 or in the
# channel between its halves, and the trial's global route overflowed M6 at its west face beside
# the channel. The column stands flush with the north edge and the spare height widens the
# channel from 3.97 to 6.99 um.
export FEC_REGFILE_TOP_GAP  = 0.04
export FEC_REGFILE_CHANNEL  = 7.0

# Rows stop 3.6 um short of a macro's north and south faces (the base: 2 um), so that the wider
# channel holds no row, as the base's did at two keep-outs
export MACRO_ROWS_HALO_Y    = 3.6

# Scan chains ordered by clock-gating group inside each window of 200 flops along the strip:
# chain links between gating groups took 8,014 of the trial's 9,422 hold buffers
export FEC_SCAN_ORDER   = gating
export FEC_SCAN_WINDOW  = 200
