# eqcheck of the placed netlist (scan swapped and stitched, placement repairs in) against the
# RTL, with scan held off, as tools/synth.mk does for the synthesized netlist

EQ_PLACE_DIR ?= $(shell realpath -m $(BUILD)/pnr/eq)
EQ_PLACE_NETLIST ?= $(BUILD)/pnr/3_place.v

.PHONY: equiv-place

equiv-place: $(BUILD)/synth/fec_rx.v
	@test -f $(EQ_PLACE_NETLIST) || { echo "No placed netlist at $(EQ_PLACE_NETLIST): run placement first"; exit 1; }
	$(call eqcheck_against_rtl,$(EQ_PLACE_DIR),$(EQ_PLACE_NETLIST))
