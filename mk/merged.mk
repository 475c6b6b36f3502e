# fec_rx_merged, the derivative with merged memories: the delay buffer in two fakeregfile_128x64
# and the CRC sets in one fakeram_256x128. Its RTL is rtl/ with the three files of rtl/merged in
# place of the base's (design_merged.json); its bench is the released one with eco/merged_tb.patch
# applied to a copy under build/merged.
MERGED_SOURCES    := $(BUILD)/merged
MERGED_BENCH_RUNS := workload errors coverage gaps reload flit_reset fab_reset sram_access back_to_back vectors

.PHONY: merged-sources synth-merged bench-merged

# Only files whose content changed are written again, so later steps are redone only for them
merged-sources:
	rm -rf $(MERGED_SOURCES).new
	mkdir -p $(MERGED_SOURCES).new $(MERGED_SOURCES)
	cp -r tb $(MERGED_SOURCES).new/
	test -f eco/merged_tb.patch || { echo "FAIL missing patch eco/merged_tb.patch"; exit 1; }
	patch -s -F0 -p1 -d $(MERGED_SOURCES).new < eco/merged_tb.patch || { echo "FAIL eco/merged_tb.patch does not apply"; exit 1; }
	rsync -rc --delete $(MERGED_SOURCES).new/ $(MERGED_SOURCES)/
	rm -rf $(MERGED_SOURCES).new

# The derivative's RTL, synthesized with the base's settings, and its equivalence with that RTL
synth-merged:
	$(MAKE) --no-print-directory synth equiv-synth SYNTH_DESIGN=design_merged.json SYNTH_DIR=$(BUILD)/synth_merged

# Every run of the patched bench on the derivative's RTL
bench-merged: merged-sources
	$(MAKE) --no-print-directory bench-verilator BENCH_DESIGN=design_merged.json BENCH_BUILD=$(BUILD)/bench_merged \
	  BENCH_RUNS="$(MERGED_BENCH_RUNS)" BENCH_PERIOD_NS=0.8929

# Layout from the floorplan on with the derivative's configuration (flow/merged.mk), in its own
# build folder, by the base's layout rules in tools/pnr.mk
MERGED_DIR     = $(abspath $(BUILD))/merged_pnr
MERGED_CONFIG  = $(abspath flow/merged.mk)
MERGED_VARS    = PNR_DIR=$(MERGED_DIR) PNR_CONFIG=$(MERGED_CONFIG) \
  PNR_NETLIST=$(abspath $(BUILD))/synth_merged/fec_rx.v LAYOUT_IMAGE=doc/images/fec_rx_merged_layout.png
SIGNOFF_MERGED_CONFIG := signoff/fec_rx_merged.toml

.PHONY: outline-merged layout-merged place-merged ci-place-merged equiv-place-merged signoff-early-merged \
  signoff-merged

outline-merged:
	$(MAKE) --no-print-directory outline $(MERGED_VARS)

layout-merged:
	$(MAKE) --no-print-directory layout $(MERGED_VARS)

place-merged:
	$(MAKE) --no-print-directory place $(MERGED_VARS)

# CI: through global placement with the floorplan and scan check
ci-place-merged:
	$(MAKE) --no-print-directory ci-place $(MERGED_VARS)

equiv-place-merged:
	$(MAKE) --no-print-directory equiv-place SYNTH_DESIGN=design_merged.json SYNTH_DIR=$(BUILD)/synth_merged \
	  EQ_PLACE_NETLIST=$(MERGED_DIR)/3_place.v EQ_PLACE_DIR=$(MERGED_DIR)/eq_place

signoff-early-merged: merged-sources
	signoff run $(SIGNOFF_MERGED_CONFIG) --early $(MERGED_DIR)/3_place.def --out $(BUILD)/signoff/early_merged

signoff-merged: merged-sources
	signoff run $(SIGNOFF_MERGED_CONFIG) -j 8

# Own checks of the finished derivative: four-state start-up and scan shift on its netlist, SLVT
# share, floorplan and scan against its own plan, the register behind every flit pin, the route
# check, skew, insertion delay and clock slew at every corner and mode, and its placed and final
# netlists against its RTL
checks-merged:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(MERGED_DIR)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(MERGED_DIR)/6_final.v SCAN_CHAINS=$(MERGED_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory vt-share NETLIST=$(MERGED_DIR)/6_final.v VT_CAP=35
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(MERGED_DIR)/6_final.def \
	  FINAL_FLOORPLAN_DEF=$(MERGED_DIR)/2_floorplan.def FINAL_CONFIG=flow/merged.mk \
	  FINAL_CHAINS=$(MERGED_DIR)/scan_chains.txt
	python3 scripts/route_check.py --config flow/merged.mk $(MERGED_DIR)/6_final.def
	python3 scripts/clock_check.py $(MERGED_DIR)/clock_report_6_final.txt
	$(MAKE) --no-print-directory equiv-place-merged
	$(MAKE) --no-print-directory equiv-netlist SYNTH_DESIGN=design_merged.json SYNTH_DIR=$(BUILD)/synth_merged \
	  EQ_NETLIST=$(MERGED_DIR)/6_final.v EQ_NETLIST_DIR=$(MERGED_DIR)/eq_final

handoff-merged:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=merged PNR_CONFIG=$(MERGED_CONFIG)
