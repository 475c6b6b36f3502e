# Checks beside the sign-off command: four-state start-up and scan shift (poppy), SLVT share

CHECKS_DIR     := $(BUILD)/checks
CHECKS_THREADS ?= 2
KIT_CELLS      := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
MACRO_MODELS   := $(sort $(wildcard tb/models/fake*.sv))
DESIGN_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: fourstate fourstate-netlist scan-netlist scan-shift vt-share

# Cell models: the kit has RVT models only, so LVT and SLVT cells get wrappers around them.
CELL_TWINS := $(CHECKS_DIR)/vt_twins.v
CELL_MODELS = $(foreach file,$(KIT_CELLS),-v $(file)) -v $(CELL_TWINS)

$(CELL_TWINS): scripts/vt_alias_cells.py $(KIT_CELLS)
	@test -n "$(KIT_CELLS)" || { echo "FAIL no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_alias_cells.py --out $@ $(KIT_CELLS)

# Four-state start-up
# FOURSTATE_RTL_DIR points the run at a copy of the RTL, FOURSTATE_NETLIST at another netlist.
FOURSTATE_SEED    ?= 1
FOURSTATE_RTL_DIR ?= rtl
FOURSTATE_NETLIST ?= $(BUILD)/synth/fec_rx.v
FOURSTATE_TB      := tb/fec_rx_fourstate_tb.sv
FOURSTATE_POPPY    = poppy sim --timescale 1ns/1ps --top fec_rx_fourstate_tb --seed $(FOURSTATE_SEED) --threads $(CHECKS_THREADS)

define run_fourstate
	mkdir -p $(CHECKS_DIR)
	$(FOURSTATE_POPPY) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(TEST|fourstate:)|rror' $(CHECKS_DIR)/$(1).log | head -n 30; \
	  test $$status -eq 0 && grep -q '^TEST PASS' $(CHECKS_DIR)/$(1).log \
	  || { echo "FAIL four-state start-up ($(1)), log in $(CHECKS_DIR)/$(1).log"; exit 1; }
endef

fourstate:
	$(call run_fourstate,fourstate_rtl,$(patsubst rtl/%,$(FOURSTATE_RTL_DIR)/%,$(DESIGN_FILES)) tb/models/*.sv $(FOURSTATE_TB))

fourstate-netlist: $(CELL_TWINS)
	@test -f $(FOURSTATE_NETLIST) || { echo "FAIL no netlist at $(FOURSTATE_NETLIST): run make synth first"; exit 1; }
	$(call run_fourstate,fourstate_netlist,-nospecify $(CELL_MODELS) $(MACRO_MODELS) $(FOURSTATE_NETLIST) $(FOURSTATE_TB))

# Scan shift
# laypnr writes the stitched netlist from the placed DEF; the bench takes each chain's order from
# the stitch step's chain list and its parity from the cells on the scan path.
CHECKS_LAYPNR ?= /usr/local/bin/laypnr
SCAN_DEF      ?= $(BUILD)/pnr/3_place.def
SCAN_CHAINS   ?= $(BUILD)/pnr/scan_chains.txt
STITCHED      := $(CHECKS_DIR)/fec_rx_stitched.v
SCAN_NETLIST  ?= $(STITCHED)
SCAN_BENCH    := $(CHECKS_DIR)/fec_rx_scan_shift_tb.sv
SCAN_MARGIN   ?= 64
SCAN_SEED     ?= 1

scan-netlist:
	@test -f $(SCAN_DEF) || { echo "FAIL no placed DEF at $(SCAN_DEF): run make place first"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(CHECKS_DIR))/flow NUM_CORES=$(CHECKS_THREADS) OPENROAD_EXE=$(CHECKS_LAYPNR) \
	  run RUN_SCRIPT=$(abspath scripts/write_stitched_netlist.tcl) RUN_LOG_NAME_STEM=stitched_netlist \
	  PLACED_DEF=$(abspath $(SCAN_DEF)) NETLIST_OUT=$(abspath $(STITCHED)) > $(CHECKS_DIR)/stitched_netlist.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/stitched_netlist.log; exit 1; }
	@echo "$$(grep -c '^ *SDF' $(STITCHED)) scan flops in $(STITCHED)"

scan-shift: $(CELL_TWINS) $(if $(filter $(STITCHED),$(SCAN_NETLIST)),scan-netlist)
	@test -f $(SCAN_CHAINS) || { echo "FAIL no chain list at $(SCAN_CHAINS)"; exit 1; }
	python3 scripts/scan_shift_bench.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --margin $(SCAN_MARGIN) --out $(SCAN_BENCH)
	poppy sim --timescale 1ns/1ps -nospecify --top fec_rx_scan_shift_tb --seed $(SCAN_SEED) --threads $(CHECKS_THREADS) \
	  $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) > $(CHECKS_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -E '^(TEST|scan shift:)|rror' $(CHECKS_DIR)/scan_shift.log | head -n 30; \
	  test $$status -eq 0 && grep -q '^TEST PASS' $(CHECKS_DIR)/scan_shift.log \
	  || { echo "FAIL scan shift, log in $(CHECKS_DIR)/scan_shift.log"; exit 1; }

# SLVT share of a netlist, fill, tap and decap cells left out
NETLIST ?= $(BUILD)/synth/fec_rx.v
VT_CAP  ?= 30

vt-share:
	python3 scripts/vt_share.py $(NETLIST) --cap $(VT_CAP)
