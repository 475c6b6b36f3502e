# Hand-off views of a finished revision: GDS, LEF abstract, netlist, SPEF, and Liberty and a plain
# SDC of each mode at the slow, typical and fast corners, in build/handoff/REVISION

HANDOFF_REVISION ?= base
HANDOFF_OUT = $(abspath $(BUILD))/handoff/$(HANDOFF_REVISION)

# Finished layout of each revision. Steppings B, C, D and E are written by their ECO rounds.
ECO_FINAL ?= $(abspath $(BUILD))/eco/final
ECO_C_FINAL ?= $(abspath $(BUILD))/eco_c/final
ECO_D_FINAL ?= $(abspath $(BUILD))/eco_d/final
ECO_E_FINAL ?= $(abspath $(BUILD))/eco_e/final
HANDOFF_LAYOUT_base = $(PNR_RESULTS)
HANDOFF_LAYOUT_b = $(ECO_FINAL)
HANDOFF_LAYOUT_c = $(ECO_C_FINAL)
HANDOFF_LAYOUT_d = $(ECO_D_FINAL)
HANDOFF_LAYOUT_e = $(ECO_E_FINAL)
# The compact derivative is laid out by the base's rules in a folder of its own
HANDOFF_LAYOUT_compact = $(abspath $(BUILD))/compact/flow/results/asap7/fec_rx/base
HANDOFF_LAYOUT_compact_s = $(abspath $(BUILD))/compact_s/flow/results/asap7/fec_rx/base
HANDOFF_LAYOUT_compact_m = $(abspath $(BUILD))/compact_m/flow/results/asap7/fec_rx/base
HANDOFF_LAYOUT_merged = $(abspath $(BUILD))/merged_pnr/flow/results/asap7/fec_rx/base
HANDOFF_LAYOUT = $(HANDOFF_LAYOUT_$(HANDOFF_REVISION))

# Steppings B and E run the flit clock at 892.9 ps, steppings C and D at 833.3 ps. The base keeps the
# period of the constraints.
HANDOFF_PERIOD_b = FLIT_PERIOD_PS=892.9
HANDOFF_PERIOD_c = FLIT_PERIOD_PS=833.3
HANDOFF_PERIOD_d = FLIT_PERIOD_PS=833.3
HANDOFF_PERIOD_e = FLIT_PERIOD_PS=892.9
HANDOFF_PERIOD_compact = FLIT_PERIOD_PS=892.9
HANDOFF_PERIOD_compact_s = FLIT_PERIOD_PS=892.9
HANDOFF_PERIOD_compact_m = FLIT_PERIOD_PS=892.9
HANDOFF_PERIOD_merged = FLIT_PERIOD_PS=892.9
HANDOFF_PERIOD = $(HANDOFF_PERIOD_$(HANDOFF_REVISION))

# Flow corner and file name of each corner
HANDOFF_CORNERS = WC:slow BC:fast TC:typical

HANDOFF_RUN = $(HANDOFF_PERIOD) $(PNR_FLOW) run HANDOFF_DATABASE=$(HANDOFF_LAYOUT)/6_final.odb \
  HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_REVISION=$(HANDOFF_REVISION)

.PHONY: handoff handoff-check

# The SPEF is extracted by OpenROAD from the DEF, as at sign-off, because laypnr's own extraction
# put the slow setup slack 5 ps below the sign-off figure. Every later session reads that file.
# Each Liberty view and each SDC is written in a laypnr session with only its own corner loaded,
# since with several loaded the corners mix (clock-to-output in the views, the reference pin of
# the port delays in the SDCs).
handoff:
	@test -n "$(HANDOFF_LAYOUT)" || { echo "Unknown revision $(HANDOFF_REVISION): base, b, c, d, e, compact, compact_s, compact_m or merged"; exit 1; }
	@for file in odb def gds; do \
	  test -f $(HANDOFF_LAYOUT)/6_final.$$file || { echo "No 6_final.$$file in $(HANDOFF_LAYOUT)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	$(PNR_ORFS) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run RUN_SCRIPT=$(abspath flow/handoff_spef.tcl) RUN_LOG_NAME_STEM=handoff_spef \
	  HANDOFF_DEF=$(HANDOFF_LAYOUT)/6_final.def HANDOFF_DIR=$(HANDOFF_OUT) > $(HANDOFF_OUT)/handoff_spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/handoff_spef.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$${corner#*:} \
	    HANDOFF_CORNER=$${corner%%:*} HANDOFF_NAME=$${corner#*:} \
	    FUNC_SDC=$(abspath constraints/fec_rx_func.sdc) > $(HANDOFF_OUT)/handoff_$${corner#*:}.log 2>&1 \
	    || { tail -20 $(HANDOFF_OUT)/handoff_$${corner#*:}.log; exit 1; }; \
	done
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_OUT)/handoff_sdc_$${mode}_$${corner#*:}.log; \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$${corner#*:} \
	      HANDOFF_MODE=$$mode HANDOFF_CORNER=$${corner%%:*} HANDOFF_NAME=$${corner#*:} \
	      HANDOFF_SDC=$(abspath constraints)/fec_rx_$$mode.sdc > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_OUT)/fec_rx.gds
	ls -l $(HANDOFF_OUT)

# Each mode's SDC of a corner with the hand-off netlist and SPEF in a bare timing session at that
# corner (fec_rx_MODE_slow.sdc at SS, fec_rx_MODE_fast.sdc at FF), against the revision's sign-off
# figures. HANDOFF_CHECK_SDC names another folder of SDCs.
HANDOFF_SIGNOFF_base = $(BUILD)/signoff/fec_rx/report.json
HANDOFF_SIGNOFF_b = $(BUILD)/signoff/fec_rx_b/report.json
HANDOFF_SIGNOFF_c = $(BUILD)/signoff/fec_rx_c/report.json
HANDOFF_SIGNOFF_d = $(BUILD)/signoff/fec_rx_d/report.json
HANDOFF_SIGNOFF_e = $(BUILD)/signoff/fec_rx_e/report.json
HANDOFF_SIGNOFF_compact = $(BUILD)/signoff/fec_rx_compact/report.json
HANDOFF_SIGNOFF_compact_s = $(BUILD)/signoff/fec_rx_compact_s/report.json
HANDOFF_SIGNOFF_compact_m = $(BUILD)/signoff/fec_rx_compact_m/report.json
HANDOFF_SIGNOFF_merged = $(BUILD)/signoff/fec_rx_merged/report.json
HANDOFF_SIGNOFF_REPORT ?= $(HANDOFF_SIGNOFF_$(HANDOFF_REVISION))
HANDOFF_TOLERANCE_PS ?= 3
HANDOFF_CHECK_SDC ?= $(HANDOFF_OUT)
HANDOFF_CHECK_MODES ?= func shift
HANDOFF_CHECK_CORNERS ?= SS FF
HANDOFF_CHECK_NAME_SS = slow
HANDOFF_CHECK_NAME_TT = typical
HANDOFF_CHECK_NAME_FF = fast
HANDOFF_CHECK_SCENES = $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(corner):$(HANDOFF_CHECK_NAME_$(corner)))
STA ?= sta
# The merged derivative has other macros, which its flow configuration names
HANDOFF_MACROS_merged = fakeram7_64x256 fakeregfile_128x64 fakeram_256x128
HANDOFF_MACROS = $(HANDOFF_MACROS_$(HANDOFF_REVISION))

handoff-check:
	@test -f $(HANDOFF_SIGNOFF_REPORT) || { echo "FAIL no sign-off report at $(HANDOFF_SIGNOFF_REPORT)"; exit 1; }
	rm -f $(HANDOFF_OUT)/check_*.log
	status=0; \
	for mode in $(HANDOFF_CHECK_MODES); do \
	  for scene in $(HANDOFF_CHECK_SCENES); do \
	    corner=$${scene%%:*}; \
	    sdc=$(abspath $(HANDOFF_CHECK_SDC))/fec_rx_$${mode}_$${scene#*:}.sdc; \
	    echo "SDC $$sdc" > $(HANDOFF_OUT)/check_$${mode}_$$corner.log; \
	    HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_SDC=$$sdc \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    HANDOFF_REFERENCE=$(abspath $(HANDOFF_SIGNOFF_REPORT)) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	    HANDOFF_MACROS="$(HANDOFF_MACROS)" \
	      $(STA) -no_splash -threads 2 -exit $(abspath scripts/handoff_check.tcl) \
	      >> $(HANDOFF_OUT)/check_$${mode}_$$corner.log 2>&1; \
	    grep -E "^(PASS|FAIL)" $(HANDOFF_OUT)/check_$${mode}_$$corner.log || echo "FAIL $$mode $$corner: no verdict"; \
	    grep -q "^PASS" $(HANDOFF_OUT)/check_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status
