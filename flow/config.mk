# fec_rx layout settings for the flow (ASAP7)

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT  := $(abspath $(FLOW_SCRIPTS)/..)

export PLATFORM         = asap7
export DESIGN_NAME      = fec_rx
export DESIGN_NICKNAME  = fec_rx

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(DESIGN_ROOT)/build/synth/fec_rx.v
export SDC_FILE            ?= $(DESIGN_ROOT)/constraints/fec_rx_func.sdc

# Libraries: LVT first, which gives the taps, tie cells and the flow's default buffers
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

# Macros by role, with the base's masters and counts; a derivative's configuration sets its own
export FEC_SYNDROME_MACRO ?= fakeram7_64x256
export FEC_SYNDROME_COUNT ?= 4
export FEC_REGFILE_MACRO  ?= fakeregfile_64x64
export FEC_REGFILE_COUNT  ?= 4
export FEC_CRC_MACRO      ?= fakeram_256x64
export FEC_CRC_COUNT      ?= 2
export FEC_DERATE_MACROS  ?= fakeram7_64x256 fakeregfile_64x64 fakeram_256x64
export FEC_MACRO_POWER_MW ?= fakeram7_64x256 4.0 fakeregfile_64x64 1.5 fakeram_256x64 0.3
MACRO_NAMES             = $(FEC_SYNDROME_MACRO) $(FEC_REGFILE_MACRO) $(FEC_CRC_MACRO)
MACRO_LIBS              = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)

# The macros have a typical view only, read at both corners
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan: outline from the netlist at 46% (make outline), frozen with the RTL
export DIE_AREA         = 0 0 285.12 142.56
export CORE_AREA        = 2.16 2.16 282.96 140.4
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl

# Plan settings, read by the outline, floorplan, macro and pin scripts and by the floorplan and
# route checks. These are the base's values; a derivative's configuration includes this file and
# sets its own after it.
export FEC_OUTLINE_UTILIZATION ?= 0.46
export FEC_OUTLINE_MAX_DIE_UM2 ?=
export FEC_MACRO_CHANNEL       ?= 20.0
export FEC_AHB_ROOM            ?= 20.0
export FEC_WEST_PIN_PITCH      ?= 0.288
export FEC_EAST_PIN_PITCH      ?= 0.96
export FEC_WEST_REGION_DEPTH   ?= 5.4
export FEC_EAST_REGION_DEPTH   ?= 5.4
export FEC_BAND_PITCH          ?= 19.2
export FEC_BAND_WIDTH          ?= 6.4
export FEC_BAND_OFFSET         ?= 6.4
export FEC_SCAN_ORDER          ?= strip
export FEC_SCAN_WINDOW         ?= 200
FEC_UTILIZATION_TARGET         ?= 46.0
FEC_WESTERN_THIRD              ?= 1

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Power grid
export PDN_TCL          = $(FLOW_SCRIPTS)/pdn.tcl

# Layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5

# Placement
# The pins are fixed ahead of the placement without pins, which the flow then skips. The chains are
# stitched on the final global placement, so that the placer cannot move their ends off the pins.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# LVT BUFx12 buffers under a BUFx24 root. The skew bound keeps the builder from spending skew on
# timing. The macro clock pins leave the tree before it is built and join it after (the hooks).
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                          -root_buf BUFx24_ASAP7_75t_L -max_skew 20 -max_slew 55

# Timing repair runs in POST_CTS_TCL, after the port budgets have been set from the tree. From
# there on the flow reads its own constraints, which free scan_en for hold repair of the chains.
export SKIP_CTS_REPAIR_TIMING = 1
export FEC_RX_FLOW_SDC  = $(FLOW_SCRIPTS)/fec_rx_flow.sdc
export HOLD_SLACK_MARGIN = 10

# Routing: the platform's 0.25 adjustment on M2 to M7, clocks from M4; antenna repair stays on,
# though the kit has no antenna rules
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layers.tcl
export GDS_ALLOW_EMPTY  = fake.*
