# Todiramphus-FEC build. Tool invocations live in tools/*.mk (see tools/README.rst);
# the reference model's rules are in mk/*.mk.

BUILD ?= build
export BUILD

SIGNOFF_CONFIG := signoff/fec_rx.toml

.PHONY: all ci check signoff-function signoff-early signoff

all: check

# Steps of the continuous-integration run, in order.
CI_STEPS := model-check unit signoff-function synth equiv-synth fourstate fourstate-netlist vt-share ci-place equiv-place scan-shift signoff-early

ci:
	scripts/run_steps.sh $(CI_STEPS)

check: ci

# Function group of the sign-off command: lock, design.json, bench, coverage and mutants.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

# Constraints and taps on the placed design.
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# From the sources to GDS, the whole sign-off run, the project's own checks on the final
# netlist, and the hand-off views.
FINAL_NETLIST = $(BUILD)/pnr/6_final.v

signoff:
	$(MAKE) --no-print-directory synth equiv-synth
	$(MAKE) --no-print-directory layout
	signoff run $(SIGNOFF_CONFIG) -j 8
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory vt-share NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory handoff

include $(sort $(wildcard mk/*.mk tools/*.mk))
