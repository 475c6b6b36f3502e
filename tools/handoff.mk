# Hand-off views of the finished layout: GDS, LEF abstract, netlist, SPEF and Liberty at the
# slow, typical and fast corners, and the SDC of each mode, in build/handoff/REVISION

HANDOFF_REVISION ?= base
HANDOFF_OUT = $(abspath $(BUILD))/handoff/$(HANDOFF_REVISION)

.PHONY: handoff

handoff:
	@test -f $(PNR_RESULTS)/6_final.odb || { echo "No finished layout: run make layout first"; exit 1; }
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	for corner in WC:slow TC:typical BC:fast; do \
	  $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$${corner#*:} \
	    HANDOFF_CORNER=$${corner%%:*} HANDOFF_NAME=$${corner#*:} HANDOFF_DIR=$(HANDOFF_OUT) \
	    FUNC_SDC=$(abspath constraints/fec_rx_func.sdc) > $(HANDOFF_OUT)/handoff_$${corner#*:}.log 2>&1 \
	    || { tail -20 $(HANDOFF_OUT)/handoff_$${corner#*:}.log; exit 1; }; \
	done
	cp $(PNR_RESULTS)/6_final.gds $(HANDOFF_OUT)/fec_rx.gds
	cp constraints/fec_rx_common.sdc constraints/fec_rx_func.sdc constraints/fec_rx_shift.sdc $(HANDOFF_OUT)/
	ls -l $(HANDOFF_OUT)
