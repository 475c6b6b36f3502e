# fec_rx_compact_s layout settings for the flow (ASAP7): the compact derivative laid out again with
# spare gate clusters. Everything not set here is the compact's (flow/compact.mk, included first).

include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk

# Spare clusters join the placement after the chains are stitched, so that legalization, the
# tree, repair, routing and fill treat them as any other cell
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch_spares.tcl

# Spare cell checks
FEC_SPARES = 1
