# Synthesis (gatesyn) and its equivalence check against the RTL (eqcheck)

# SYNTH_DESIGN and SYNTH_DIR name another revision's sources and folder (stepping D)
SYNTH_DESIGN ?= design.json
SYNTH_DIR    ?= $(BUILD)/synth
SYNTH_RTL    := $(shell python3 -c 'import json; print(*json.load(open("$(SYNTH_DESIGN)"))["files"])')
SYNTH_MACROS := $(shell python3 -c 'import json; print(*json.load(open("$(SYNTH_DESIGN)"))["macros"])')
SYNTH_SDC := $(wildcard constraints/fec_rx_*.sdc)

.PHONY: synth equiv-synth

synth: $(SYNTH_DIR)/fec_rx.v

$(SYNTH_DIR)/fec_rx.v: tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_MACROS="$(SYNTH_MACROS)" gatesyn tools/synth.tcl $(SYNTH_DIR) fec_rx $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/threshold.rpt

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. Scan outputs leave both sides of the comparison,
# and the hints of the synthesis run guide the search. $(1) is the folder, $(2) the netlist.
define eqcheck_against_rtl
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top fec_rx $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) --remove-port scan_out \
	  --findings $(1)/in/findings.txt --threads 4 -o $(1)/in/reference.v $(SYNTH_RTL)
	python3 tools/drop_outputs.py $(2) $(1)/in/fec_rx.v scan_out
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed "s|@LIBERTY@|$$(paste -sd, $(SYNTH_DIR)/liberty.txt | sed 's/,/, /g')|" tools/eqcheck/synth.yaml > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 20 eqcheck.out; exit 1; }
	tail -n 1 $(1)/eqcheck.out
endef

EQ_DIR = $(shell realpath -m $(SYNTH_DIR)/eq)

equiv-synth: $(SYNTH_DIR)/fec_rx.v
	$(call eqcheck_against_rtl,$(EQ_DIR),$(SYNTH_DIR)/fec_rx.v)

# Equivalence of a later netlist of the same RTL, such as a functional ECO round's, in a folder
# of its own
.PHONY: equiv-netlist
equiv-netlist:
	@test -f "$(EQ_NETLIST)" || { echo "FAIL no netlist at $(EQ_NETLIST)"; exit 1; }
	$(call eqcheck_against_rtl,$(shell realpath -m $(EQ_NETLIST_DIR)),$(EQ_NETLIST))
