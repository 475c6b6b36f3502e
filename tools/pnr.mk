# Layout with laypnr on the stock flow (OpenROAD-flow-scripts), from the synthesized netlist

LAYPNR        ?= /usr/local/bin/laypnr
OPENROAD      ?= openroad
PNR_THREADS   ?= 4
PNR_DIR       := $(abspath $(BUILD))/pnr
PNR_WORK      := $(PNR_DIR)/flow
PNR_RESULTS   := $(PNR_WORK)/results/asap7/fec_rx/base
PNR_NETLIST   ?= $(abspath $(BUILD))/synth/fec_rx.v
PNR_SDC       ?= $(abspath constraints/fec_rx_func.sdc)
PNR_CONFIG    := $(abspath flow/config.mk)
PLACED_DEF    := $(PNR_DIR)/3_place.def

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
  clean-pnr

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

clean-pnr:
	rm -rf $(PNR_WORK) $(PNR_DIR)/*.def $(PNR_DIR)/*.log
