# Metal-only change (fec_rx_compact_m): the saturating counters made on fec_rx_compact_s's routed
# layout by reconnecting spares, in a folder of its own. The plan is eco/m_plan.tcl, the round
# eco/m_round.tcl.

COMPACT_M_DIR     ?= $(abspath $(BUILD))/compact_m
COMPACT_M_PLAN    ?= eco/m_plan.tcl
COMPACT_M_TOP_LAYER ?= M7
COMPACT_M_RESULTS  = $(COMPACT_M_DIR)/flow/results/asap7/fec_rx/base
COMPACT_M_ROUND    = $(COMPACT_M_DIR)/round
COMPACT_M_VARS     = PNR_DIR=$(COMPACT_M_DIR) PNR_CONFIG=$(COMPACT_S_CONFIG) \
  LAYOUT_IMAGE=doc/images/fec_rx_compact_m_layout.png
COMPACT_M_START    = $(COMPACT_S_DIR)/6_final.def
SIGNOFF_COMPACT_M_CONFIG := signoff/fec_rx_compact_m.toml

.PHONY: eco-compact-m eco-compact-m-steps signoff-early-compact-m equiv-compact-m signoff-compact-m checks-compact-m \
  mask-list-compact-m handoff-compact-m

eco-compact-m:
	@test -f $(COMPACT_M_START) || { echo "No routed fec_rx_compact_s at $(COMPACT_M_START): run make layout-compact-s"; exit 1; }
	rm -rf $(COMPACT_M_DIR)
	mkdir -p $(COMPACT_M_RESULTS) $(COMPACT_M_ROUND)
	$(MAKE) --no-print-directory eco-compact-m-steps $(COMPACT_M_VARS)

# Round in a scratch session, splice, final database, GDS, and the figures of the result. Cells,
# pins and outline must come out exactly as in the start.
COMPACT_M_CONES = $(foreach counter,corrected uncorrectable crc_errors unchecked flits,\
  --register u_registers.u_flit_registers.$(counter)[0])

eco-compact-m-steps:
	@test -f $(BUILD)/synth_m/fec_rx.v || { echo "No patched netlist: run make synth-m"; exit 1; }
	python3 scripts/counter_cones.py $(BUILD)/synth/fec_rx.v $(BUILD)/synth_m/fec_rx.v $(COMPACT_M_CONES) \
	  > $(COMPACT_M_ROUND)/cones.txt
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath eco/m_round.tcl) RUN_LOG_NAME_STEM=m_round \
	  ECO_INPUT_DEF=$(COMPACT_M_START) ECO_PLAN=$(abspath $(COMPACT_M_PLAN)) ECO_TOP_LAYER=$(COMPACT_M_TOP_LAYER) ECO_OUTPUT=$(COMPACT_M_ROUND) \
	  > $(COMPACT_M_ROUND)/round.log 2>&1; status=$$?; \
	  grep -E "^(detect|move|spares used|held as|changed nets|round took)" $(COMPACT_M_ROUND)/round.log; \
	  test $$status -eq 0 && test -f $(COMPACT_M_ROUND)/scratch.def \
	  || { tail -n 20 $(COMPACT_M_ROUND)/round.log; echo "FAIL the round, log in $(COMPACT_M_ROUND)/round.log"; exit 1; }
	cat $(COMPACT_M_ROUND)/spares.txt | sed -n '1,12p'
	python3 scripts/splice_def.py $(COMPACT_M_START) $(COMPACT_M_ROUND)/scratch.def \
	  $(COMPACT_M_ROUND)/changed_nets.txt $(COMPACT_M_ROUND)/patched.def
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath eco/m_final.tcl) RUN_LOG_NAME_STEM=m_final \
	  ECO_PATCHED_DEF=$(COMPACT_M_ROUND)/patched.def > $(COMPACT_M_ROUND)/final.log 2>&1 \
	  || { tail -n 20 $(COMPACT_M_ROUND)/final.log; exit 1; }
	$(call PNR_DEF,6_final,6_final)
	$(call PNR_VERILOG,6_final)
	for section in DIEAREA COMPONENTS PINS; do \
	  python3 scripts/def_section.py $(COMPACT_M_START) $$section > $(COMPACT_M_ROUND)/start_$$section.txt && \
	  python3 scripts/def_section.py $(PNR_DIR)/6_final.def $$section > $(COMPACT_M_ROUND)/final_$$section.txt && \
	  cmp -s $(COMPACT_M_ROUND)/start_$$section.txt $(COMPACT_M_ROUND)/final_$$section.txt \
	  && echo "PASS $$section as in fec_rx_compact_s" \
	  || { echo "FAIL $$section differs from fec_rx_compact_s"; exit 1; }; \
	done
	cp $(PNR_DIR)/6_final.def $(PNR_RESULTS)/6_final.def
	$(PNR_FLOW) do-gds > $(COMPACT_M_ROUND)/gds.log 2>&1 || { tail -n 20 $(COMPACT_M_ROUND)/gds.log; exit 1; }
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/6_final.gds
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final
	$(MAKE) --no-print-directory route-report

# CI has no layout of this level, so the early run reads its synthesized netlist
signoff-early-compact-m: m-sources
	signoff run $(SIGNOFF_COMPACT_M_CONFIG) --early $(BUILD)/synth_m/fec_rx.v --out $(BUILD)/signoff/early_compact_m

# Layers that differ from fec_rx_compact_s's GDS: only metal and vias up to M7 may
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

mask-list-compact-m:
	$(MASK_PYTHON) scripts/mask_list.py $(COMPACT_S_DIR)/6_final.gds $(COMPACT_M_DIR)/6_final.gds \
	  --out $(COMPACT_M_DIR)/mask_list.txt

equiv-compact-m:
	$(MAKE) --no-print-directory equiv-netlist SYNTH_DESIGN=design_m.json SYNTH_DIR=$(BUILD)/synth_m \
	  EQ_NETLIST=$(COMPACT_M_DIR)/6_final.v EQ_NETLIST_DIR=$(COMPACT_M_DIR)/eq_final

signoff-compact-m: m-sources
	signoff run $(SIGNOFF_COMPACT_M_CONFIG) -j 8

checks-compact-m:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(COMPACT_M_DIR)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_M_DIR)/6_final.v SCAN_CHAINS=$(COMPACT_S_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory vt-share NETLIST=$(COMPACT_M_DIR)/6_final.v VT_CAP=35
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(COMPACT_M_DIR)/6_final.def \
	  FINAL_FLOORPLAN_DEF=$(COMPACT_S_DIR)/2_floorplan.def FINAL_CONFIG=flow/compact_s.mk \
	  FINAL_CHAINS=$(COMPACT_S_DIR)/scan_chains.txt
	python3 scripts/route_check.py --config flow/compact_s.mk $(COMPACT_M_DIR)/6_final.def
	python3 scripts/clock_check.py $(COMPACT_M_DIR)/clock_report_6_final.txt

handoff-compact-m:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=compact_m

# Picture of the register block with the spares in use and the moved gates highlighted
M_IMAGE_DIR = $(COMPACT_M_DIR)/image

.PHONY: m-image
m-image:
	mkdir -p $(M_IMAGE_DIR) doc/images
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(COMPACT_S_CONFIG) WORK_HOME=$(M_IMAGE_DIR)/flow OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
	  RUN_SCRIPT=$(abspath flow/eco_m_image.tcl) RUN_LOG_NAME_STEM=eco_m_image \
	  LAYOUT_DEF=$(COMPACT_M_DIR)/6_final.def IMAGE_FILE=$(M_IMAGE_DIR)/fec_rx_compact_m_change.png \
	  SPARE_LIST=$(COMPACT_M_ROUND)/spares.txt ROUND_LOG=$(COMPACT_M_ROUND)/round.log \
	  > $(M_IMAGE_DIR)/image.log 2>&1 || { tail -20 $(M_IMAGE_DIR)/image.log; exit 1; }
	grep "changed area" $(M_IMAGE_DIR)/image.log
	convert $(M_IMAGE_DIR)/fec_rx_compact_m_change.png -colors 64 -define png:exclude-chunks=date,time \
	  PNG8:doc/images/fec_rx_compact_m_change.png
	ls -l doc/images/fec_rx_compact_m_change.png
