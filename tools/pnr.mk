# Layout with laypnr on the stock flow (OpenROAD-flow-scripts), from the synthesized netlist

LAYPNR        ?= /usr/local/bin/laypnr
OPENROAD      ?= openroad
PNR_THREADS   ?= 8
PNR_DIR       ?= $(abspath $(BUILD))/pnr
PNR_WORK      := $(PNR_DIR)/flow
PNR_RESULTS   := $(PNR_WORK)/results/asap7/fec_rx/base
PNR_NETLIST   ?= $(abspath $(BUILD))/synth/fec_rx.v
PNR_SDC       ?= $(abspath constraints/fec_rx_func.sdc)
PNR_CONFIG    ?= $(abspath flow/config.mk)
PLACED_DEF    = $(PNR_DIR)/3_place.def
# Picture of the routed block
LAYOUT_IMAGE  ?= doc/images/fec_rx_layout.png

# The platform's list is replaced on the command line, as it overwrites the config's. DFFHQx4 has no
# scan twin, so flops stay DFFHQN until the swap.
PNR_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist is put in place by hand and marked old (-o), so the flow starts at 1_synth. The SDC
# there only sources the real one, which finds its neighbours beside it.
PNR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_FLOW = $(PNR_ORFS) OPENROAD_EXE=$(LAYPNR)

PNR_DEF = ODB_FILE=$(PNR_RESULTS)/$(1).odb DEF_FILE=$(PNR_DIR)/$(2).def \
  $(LAYPNR) -exit -threads $(PNR_THREADS) $(FLOW_HOME)/scripts/write_def.tcl > $(PNR_DIR)/$(2).def.log

PNR_VERILOG = ODB_FILE=$(PNR_RESULTS)/$(1).odb VERILOG_FILE=$(PNR_DIR)/$(1).v \
  $(LAYPNR) -exit -threads $(PNR_THREADS) $(FLOW_HOME)/scripts/write_verilog.tcl > $(PNR_DIR)/$(1).v.log

.PHONY: pnr-inputs outline floorplan place ci-place pnr-placed pnr-checks pnr-reports pnr-images check-floorplan \
  cts grt route finish layout clock-report route-report layout-image clean-pnr

pnr-inputs:
	@test -f $(PNR_NETLIST) || { echo "No netlist at $(PNR_NETLIST): run synthesis first"; exit 1; }
	@test -f $(PNR_SDC) || { echo "No constraints at $(PNR_SDC)"; exit 1; }
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	echo "source $(PNR_SDC)" > $(PNR_RESULTS)/1_2_yosys.sdc

# Die and core from the netlist's area, for the outline in flow/config.mk
outline: pnr-inputs
	rm -f $(PNR_RESULTS)/1_synth.*
	$(PNR_FLOW) synth
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/outline.tcl) RUN_LOG_NAME_STEM=outline REPORT_DIR=$(PNR_DIR) \
	  > $(PNR_DIR)/outline.log 2>&1 || { tail -20 $(PNR_DIR)/outline.log; exit 1; }
	cat $(PNR_DIR)/outline.txt

# The flow's own dependencies see neither the netlist (marked old) nor the hooks, so every
# floorplan starts afresh from 1_synth.
floorplan: pnr-inputs
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/2_* $(PNR_RESULTS)/3_* $(PNR_RESULTS)/scan_chains.txt
	$(PNR_FLOW) floorplan
	$(call PNR_DEF,2_floorplan,2_floorplan)

place: pnr-placed
	$(MAKE) --no-print-directory pnr-checks pnr-reports pnr-images check-floorplan

# CI: the same without pictures and reports
ci-place: pnr-placed
	$(MAKE) --no-print-directory pnr-checks check-floorplan

pnr-placed: floorplan
	$(PNR_FLOW) place
	$(call PNR_DEF,3_3_place_gp,3_3_place_gp)
	$(call PNR_DEF,3_place,3_place)
	$(call PNR_VERILOG,3_place)
	cp $(PNR_RESULTS)/scan_chains.txt $(PNR_DIR)/scan_chains.txt

# Constraints that match nothing, unconstrained endpoints, illegal cells and macros, open supplies
pnr-checks:
	@! grep -E "not found|does nothing" $(PNR_WORK)/logs/asap7/fec_rx/base/1_synth.log \
	  || { echo "FAIL constraints that match nothing"; exit 1; }
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks \
	  > $(PNR_DIR)/ci_checks.log 2>&1 || { grep -E "^(PASS|FAIL)" $(PNR_DIR)/ci_checks.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(PNR_DIR)/ci_checks.log

# Timing at both clocks, density, congestion and the early drop, at global placement
pnr-reports:
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=place_report REPORT_DIR=$(PNR_DIR) \
	  > $(PNR_DIR)/place_report.log 2>&1 || { tail -20 $(PNR_DIR)/place_report.log; exit 1; }
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/early_drop.tcl) RUN_LOG_NAME_STEM=early_drop REPORT_DIR=$(PNR_DIR) \
	  > $(PNR_DIR)/early_drop.log 2>&1 || { tail -20 $(PNR_DIR)/early_drop.log; exit 1; }
	cat $(PNR_DIR)/place_summary.txt $(PNR_DIR)/early_drop.txt

# laypnr draws no picture, and openroad cannot read its database: the pictures come from the DEF.
pnr-images:
	QT_QPA_PLATFORM=offscreen $(PNR_ORFS) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
	  RUN_SCRIPT=$(abspath flow/images.tcl) RUN_LOG_NAME_STEM=images \
	  LAYOUT_DEF=$(PNR_DIR)/3_3_place_gp.def IMAGE_DIR=$(PNR_DIR) > $(PNR_DIR)/images.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/images.log; exit 1; }

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --floorplan-def $(PNR_DIR)/2_floorplan.def --config $(PNR_CONFIG) \
	  --chains $(PNR_DIR)/scan_chains.txt --platform $(FLOW_HOME)/platforms/asap7

# Clock tree, routing and the finish start from the last saved stage, since the flow's own
# dependencies see none of the hooks. The tree and its repair aim at the stepping-B clock
# (PNR_FLIT_PS), so that the base has that margin in hand; every report below times the
# committed constraints at both clocks.
PNR_FLIT_PS ?= 892.9
PNR_STAGE_REPORT = $(PNR_FLOW) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) REPORT_DIR=$(PNR_DIR) \
  REPORT_STAGE=$(3) FUNC_SDC=$(abspath constraints/fec_rx_func.sdc) > $(PNR_DIR)/$(2).log 2>&1 \
  || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }

cts:
	@test -f $(PNR_RESULTS)/3_place.odb || { echo "No placement: run make place first"; exit 1; }
	rm -f $(PNR_RESULTS)/4_* $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_* $(PNR_RESULTS)/route.guide
	FLIT_PERIOD_PS=$(PNR_FLIT_PS) $(PNR_FLOW) cts
	cp $(PNR_WORK)/reports/asap7/fec_rx/base/macro_clock_taps.txt $(PNR_DIR)/macro_clock_taps.txt
	$(call PNR_DEF,4_cts,4_cts)
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=4_cts

# Global route alone, for judging a layout before detailed routing
grt:
	@test -f $(PNR_RESULTS)/4_cts.odb || { echo "No clock tree: run make cts first"; exit 1; }
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_* $(PNR_RESULTS)/route.guide
	$(PNR_FLOW) grt
	$(call PNR_DEF,5_1_grt,5_1_grt)
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=5_1_grt

route:
	@test -f $(PNR_RESULTS)/4_cts.odb || { echo "No clock tree: run make cts first"; exit 1; }
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_* $(PNR_RESULTS)/route.guide
	$(PNR_FLOW) grt
	$(call PNR_DEF,5_1_grt,5_1_grt)
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=5_1_grt
	$(PNR_FLOW) route
	$(call PNR_DEF,5_2_route,5_2_route)

# Fill, the final database, its GDS and the DEF that sign-off reads (written from the database,
# so that it keeps the reserved M7 bands, which the flow's own final DEF drops)
finish:
	@test -f $(PNR_RESULTS)/5_route.odb || { echo "No routed design: run make route first"; exit 1; }
	rm -f $(PNR_RESULTS)/6_*
	$(PNR_FLOW) finish
	$(call PNR_DEF,6_final,6_final)
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/6_final.gds
	$(call PNR_VERILOG,6_final)
	$(MAKE) --no-print-directory route-report clock-report CLOCK_STAGE=6_final

layout:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory layout-image

# Skew and insertion delay at the flops and macro clock pins, and slack, at every corner: the
# functional mode at the base and the stepping-B clock, then the shift mode
CLOCK_STAGE ?= 6_final
clock-report:
	rm -f $(PNR_DIR)/clock_report_$(CLOCK_STAGE).txt $(PNR_DIR)/clock_report_$(CLOCK_STAGE)_paths.txt
	$(call PNR_STAGE_REPORT,scripts/clock_report.tcl,clock_report_$(CLOCK_STAGE),$(CLOCK_STAGE))
	FLIT_PERIOD_PS=892.9 $(call PNR_STAGE_REPORT,scripts/clock_report.tcl,clock_report_$(CLOCK_STAGE)_b,$(CLOCK_STAGE))
	REPORT_SDC=$(abspath constraints/fec_rx_shift.sdc) \
	  $(call PNR_STAGE_REPORT,scripts/clock_report.tcl,clock_report_$(CLOCK_STAGE)_shift,$(CLOCK_STAGE))
	grep -A3 -E "^(==|corner)" $(PNR_DIR)/clock_report_$(CLOCK_STAGE).txt

# Signal wiring of the finished design by layer, against the top layer and the reserved M7 bands
route-report:
	python3 scripts/route_check.py --config $(PNR_CONFIG) $(PNR_DIR)/6_final.def > $(PNR_DIR)/route_summary.txt; status=$$?; \
	  cat $(PNR_DIR)/route_summary.txt; exit $$status

# The routed block's picture goes to 64 colours, which keeps it small enough for the documents,
# and carries no time stamp, so that a rebuild gives the same file.
layout-image:
	mkdir -p $(dir $(LAYOUT_IMAGE))
	QT_QPA_PLATFORM=offscreen $(PNR_ORFS) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
	  RUN_SCRIPT=$(abspath flow/layout_image.tcl) RUN_LOG_NAME_STEM=layout_image \
	  LAYOUT_DEF=$(PNR_DIR)/6_final.def IMAGE_FILE=$(PNR_DIR)/fec_rx_layout.png \
	  > $(PNR_DIR)/layout_image.log 2>&1 || { tail -20 $(PNR_DIR)/layout_image.log; exit 1; }
	convert $(PNR_DIR)/fec_rx_layout.png -colors 64 -define png:exclude-chunks=date,time PNG8:$(LAYOUT_IMAGE)
	ls -l $(LAYOUT_IMAGE)

clean-pnr:
	rm -rf $(PNR_WORK) $(PNR_DIR)/*.def $(PNR_DIR)/*.log
