# Mask set with spare cells (fec_rx_compact_s): the compact derivative laid out again from the
# floorplan on with spare clusters after global placement, with its own configuration
# (flow/compact_s.mk) and build folder

COMPACT_S_DIR     = $(abspath $(BUILD))/compact_s
COMPACT_S_CONFIG  = $(abspath flow/compact_s.mk)
COMPACT_S_RESULTS = $(COMPACT_S_DIR)/flow/results/asap7/fec_rx/base
COMPACT_S_VARS    = PNR_DIR=$(COMPACT_S_DIR) PNR_CONFIG=$(COMPACT_S_CONFIG) \
  LAYOUT_IMAGE=doc/images/fec_rx_compact_s_layout.png
SIGNOFF_COMPACT_S_CONFIG := signoff/fec_rx_compact_s.toml

.PHONY: layout-compact-s place-compact-s cts-compact-s grt-compact-s ci-place-compact-s \
  equiv-place-compact-s signoff-early-compact-s signoff-compact-s checks-compact-s \
  equiv-final-compact-s handoff-compact-s

layout-compact-s:
	$(MAKE) --no-print-directory layout $(COMPACT_S_VARS)

place-compact-s:
	$(MAKE) --no-print-directory place $(COMPACT_S_VARS)

cts-compact-s:
	$(MAKE) --no-print-directory cts $(COMPACT_S_VARS)

grt-compact-s:
	$(MAKE) --no-print-directory grt $(COMPACT_S_VARS)

ci-place-compact-s:
	$(MAKE) --no-print-directory ci-place $(COMPACT_S_VARS)

equiv-place-compact-s:
	$(MAKE) --no-print-directory equiv-place EQ_PLACE_NETLIST=$(COMPACT_S_DIR)/3_place.v EQ_PLACE_DIR=$(COMPACT_S_DIR)/eq_place

signoff-early-compact-s:
	signoff run $(SIGNOFF_COMPACT_S_CONFIG) --early $(COMPACT_S_DIR)/3_place.def --out $(BUILD)/signoff/early_compact_s

signoff-compact-s:
	signoff run $(SIGNOFF_COMPACT_S_CONFIG) -j 8

checks-compact-s:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(COMPACT_S_DIR)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_S_DIR)/6_final.v SCAN_CHAINS=$(COMPACT_S_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory vt-share NETLIST=$(COMPACT_S_DIR)/6_final.v VT_CAP=35
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(COMPACT_S_DIR)/6_final.def \
	  FINAL_FLOORPLAN_DEF=$(COMPACT_S_DIR)/2_floorplan.def FINAL_CONFIG=flow/compact_s.mk \
	  FINAL_CHAINS=$(COMPACT_S_DIR)/scan_chains.txt
	python3 scripts/route_check.py --config flow/compact_s.mk $(COMPACT_S_DIR)/6_final.def
	python3 scripts/clock_check.py $(COMPACT_S_DIR)/clock_report_6_final.txt
	$(MAKE) --no-print-directory equiv-final-compact-s

equiv-final-compact-s:
	$(MAKE) --no-print-directory equiv-netlist EQ_NETLIST=$(COMPACT_S_DIR)/6_final.v EQ_NETLIST_DIR=$(COMPACT_S_DIR)/eq_final

handoff-compact-s:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=compact_s
