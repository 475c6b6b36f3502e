# eqcheck of the placed netlist (scan swapped and stitched, placement repairs in) against the RTL.
# Scan is held off; scan_out leaves both sides, and the hints of the synthesis run guide the search.

EQ_PLACE_DIR = $(shell realpath -m $(BUILD)/pnr/eq)
EQ_PLACE_NETLIST ?= $(BUILD)/pnr/3_place.v

.PHONY: eqcheck-place

eqcheck-place: $(BUILD)/synth/fec_rx.v
	@test -f $(EQ_PLACE_NETLIST) || { echo "No placed netlist at $(EQ_PLACE_NETLIST): run placement first"; exit 1; }
	rm -rf $(EQ_PLACE_DIR)
	mkdir -p $(EQ_PLACE_DIR)/in
	gatesyn ref --top fec_rx $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) --remove-port scan_out \
	  --findings $(EQ_PLACE_DIR)/in/findings.txt --threads 4 -o $(EQ_PLACE_DIR)/in/reference.v $(SYNTH_RTL)
	python3 tools/drop_outputs.py $(EQ_PLACE_NETLIST) $(EQ_PLACE_DIR)/in/fec_rx.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACE_DIR)/in/stages
	sed "s|@LIBERTY@|$$(paste -sd, $(SYNTH_DIR)/liberty.txt | sed 's/,/, /g')|" tools/eqcheck/synth.yaml > $(EQ_PLACE_DIR)/job.yaml
	cd $(EQ_PLACE_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 20 eqcheck.out; exit 1; }
	tail -n 1 $(EQ_PLACE_DIR)/eqcheck.out
