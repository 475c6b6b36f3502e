# Compact derivative (fec_rx_compact): the base's synthesized netlist laid out again from the
# floorplan on, with its own configuration (flow/compact.mk) and build folder, by the base's
# layout rules in tools/pnr.mk

COMPACT_DIR     = $(abspath $(BUILD))/compact
COMPACT_CONFIG  = $(abspath flow/compact.mk)
COMPACT_RESULTS = $(COMPACT_DIR)/flow/results/asap7/fec_rx/base
COMPACT_VARS    = PNR_DIR=$(COMPACT_DIR) PNR_CONFIG=$(COMPACT_CONFIG) \
  LAYOUT_IMAGE=doc/images/fec_rx_compact_layout.png
SIGNOFF_COMPACT_CONFIG := signoff/fec_rx_compact.toml

.PHONY: outline-compact layout-compact place-compact ci-place-compact equiv-place-compact \
  signoff-early-compact signoff-compact checks-compact equiv-final-compact handoff-compact

outline-compact:
	$(MAKE) --no-print-directory outline $(COMPACT_VARS)

layout-compact:
	$(MAKE) --no-print-directory layout $(COMPACT_VARS)

place-compact:
	$(MAKE) --no-print-directory place $(COMPACT_VARS)

# CI: through global placement with the floorplan and scan check
ci-place-compact:
	$(MAKE) --no-print-directory ci-place $(COMPACT_VARS)

equiv-place-compact:
	$(MAKE) --no-print-directory equiv-place EQ_PLACE_NETLIST=$(COMPACT_DIR)/3_place.v EQ_PLACE_DIR=$(COMPACT_DIR)/eq_place

signoff-early-compact:
	signoff run $(SIGNOFF_COMPACT_CONFIG) --early $(COMPACT_DIR)/3_place.def --out $(BUILD)/signoff/early_compact

signoff-compact:
	signoff run $(SIGNOFF_COMPACT_CONFIG) -j 8

# Own checks of the finished derivative: four-state start-up and scan shift on its netlist, SLVT
# share, floorplan and scan against its own plan, the register behind every flit pin, skew,
# insertion delay and clock slew at every corner and mode, and its final netlist against the RTL
checks-compact:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(COMPACT_DIR)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_DIR)/6_final.v SCAN_CHAINS=$(COMPACT_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory vt-share NETLIST=$(COMPACT_DIR)/6_final.v VT_CAP=35
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(COMPACT_DIR)/6_final.def \
	  FINAL_FLOORPLAN_DEF=$(COMPACT_DIR)/2_floorplan.def FINAL_CONFIG=flow/compact.mk \
	  FINAL_CHAINS=$(COMPACT_DIR)/scan_chains.txt
	python3 scripts/route_check.py --config flow/compact.mk $(COMPACT_DIR)/6_final.def
	python3 scripts/clock_check.py $(COMPACT_DIR)/clock_report_6_final.txt
	$(MAKE) --no-print-directory equiv-final-compact

equiv-final-compact:
	$(MAKE) --no-print-directory equiv-netlist EQ_NETLIST=$(COMPACT_DIR)/6_final.v EQ_NETLIST_DIR=$(COMPACT_DIR)/eq_final

handoff-compact:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=compact
