# fec_rx_merged layout settings for the flow (ASAP7): the derivative with merged memories, laid
# out from its own netlist and signed off at the stepping-B clock. Everything not set here is the
# base's (flow/config.mk, included first).

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk


# Macros
export FEC_REGFILE_MACRO  = fakeregfile_128x64
export FEC_REGFILE_COUNT  = 2
export FEC_CRC_MACRO      = fakeram_256x128
export FEC_CRC_COUNT      = 1
export FEC_DERATE_MACROS  = fakeram7_64x256 fakeregfile_128x64 fakeram_256x128
export FEC_MACRO_POWER_MW = fakeram7_64x256 4.0 fakeregfile_128x64 3.0 fakeram_256x128 0.6

# Outline from the derivative's first synthesis at 46% (make outline-merged): 9,307.9 um2 of
# cells after the scan swap and 8,190.7 um2 of macros give core 276.48 x 136.08 um (46.51%), one
# 2.16 um step lower than the base's, and die 280.80 x 140.40 um (39,424 um2)
export DIE_AREA         = 0 0 280.8 140.4
export CORE_AREA        = 2.16 2.16 278.64 138.24
FEC_UTILIZATION_TARGET  = 46.51

# Reserved M7 bands: the base's 100 tracks every 19.2 um, from 4.8 um instead of 6.4 so that a
# fifteenth band fits whole on the narrower die (1,500 tracks); from 6.4 um only 14 whole bands fit
export FEC_BAND_OFFSET  = 4.8

# Regfile column: two macros and the base's 3.96 um channel, 71.16 um of the 136.08 um core,
# centred so that 32.46 um of free rows lie above and below it
export FEC_REGFILE_TOP_GAP = 32.46

# CRC SRAM: one macro against the south edge inside the array, pins facing west; the scan window
# of chains 2 to 14 starts at the regfile column
export FEC_CRC_PLACE     = south
export FEC_CRC_EAST_ROOM = 14.0
export FEC_SCAN_ANCHOR   = column

# Scan chains ordered by clock-gating group in windows of 400 flops along the strip. With the
# base's order, 8,103 of the 8,588 hold buffers padded chain links, nearly all between gating
# groups. Windows of 400 left 2,017 hold buffers and no global-route overflow. Windows of 200 left
# 2,199 but five gcell edges one track over at the regfile column.
export FEC_SCAN_ORDER   = gating
export FEC_SCAN_WINDOW  = 400
