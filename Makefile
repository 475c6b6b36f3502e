# Todiramphus-FEC build. Tool invocations live in tools/*.mk (see tools/README.rst);
# the reference model's rules are in mk/*.mk.

BUILD ?= build
export BUILD

SIGNOFF_CONFIG := signoff/fec_rx.toml

.PHONY: all ci check signoff-function signoff-early signoff signoff-base signoff-b signoff-c checks-base \
  checks-b checks-c checks-d final-floorplan port-wires eco-check eco-c equiv-eco-c eco-check-c eco-d \
  equiv-eco-d eco-check-d signoff-d handoff-base handoff-b handoff-c handoff-d

all: check

# Steps of the continuous-integration run, in order.
CI_STEPS := model-check unit formal signoff-function synth equiv-synth fourstate fourstate-netlist vt-share ci-place equiv-place scan-shift signoff-early bench-d \
  ci-place-compact equiv-place-compact signoff-early-compact \
  ci-place-compact-s signoff-early-compact-s synth-m bench-m signoff-early-compact-m \
  synth-merged bench-merged ci-place-merged signoff-early-merged power-split-selftest

ci:
	scripts/run_steps.sh $(CI_STEPS)

check: ci

# Function group of the sign-off command: lock, design.json, bench, coverage and mutants.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

# Constraints and taps on the placed design.
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# From the sources to GDS for the five revisions and the derivatives: the base layout, its
# whole sign-off run, the project's own checks and hand-off views, then the stepping-B rounds on
# that database with the same, then the stepping-E power-recovery rounds on stepping B's database
# with the same and the power figures for integration (leakage by corner and idle power of the
# base, B and E), then the stepping-C rounds on stepping B's database with the same,
# then the patched RTL's synthesis and the stepping-D rounds on stepping C's database with the
# same, then the base's netlist laid out again in the compact outline with the same, then the
# compact derivative laid out again with spare cells (fec_rx_compact_s) with the same, then the
# saturating counters as a metal-only round on that layout (fec_rx_compact_m) with its
# equivalence, mask list and the same, then the derivative with merged memories (fec_rx_merged)
# from its own synthesis and bench to GDS with the same. Every step runs even when one before it
# fails, and the run ends with a count.
SIGNOFF_B_CONFIG := signoff/fec_rx_b.toml
SIGNOFF_C_CONFIG := signoff/fec_rx_c.toml
SIGNOFF_D_CONFIG := signoff/fec_rx_d.toml
BASE_DEF     = $(BUILD)/pnr/6_final.def
BASE_NETLIST = $(BUILD)/pnr/6_final.v
B_DIR        = $(BUILD)/eco/final
B_NETLIST    = $(B_DIR)/6_final.v
ECO_LAST_DIR = $(BUILD)/eco/round_$(lastword $(ECO_ROUNDS))
C_DIR        = $(BUILD)/eco_c/final
C_NETLIST    = $(C_DIR)/6_final.v
C_LAST_DIR   = $(BUILD)/eco_c/round_$(lastword $(shell ls eco/c_round_*.tcl 2>/dev/null | sed 's|.*c_round_\([0-9]*\)\.tcl|\1|' | sort -n))
D_DIR        = $(BUILD)/eco_d/final
D_NETLIST    = $(D_DIR)/6_final.v
D_LAST_DIR   = $(BUILD)/eco_d/round_$(lastword $(shell ls eco/d_round_*.tcl 2>/dev/null | sed 's|.*d_round_\([0-9]*\)\.tcl|\1|' | sort -n))

SIGNOFF_STEPS := synth equiv-synth layout signoff-base checks-base handoff-base \
  eco equiv-eco eco-check signoff-b checks-b handoff-b \
  eco-e equiv-eco-e eco-check-e signoff-e checks-e handoff-e \
  leakage-fec_rx leakage-fec_rx_b leakage-fec_rx_e idle-power-fec_rx idle-power-fec_rx_b idle-power-fec_rx_e \
  eco-c equiv-eco-c eco-check-c signoff-c checks-c handoff-c \
  synth-d eco-d equiv-eco-d eco-check-d signoff-d checks-d handoff-d \
  layout-compact equiv-place-compact signoff-compact checks-compact handoff-compact \
  layout-compact-s equiv-place-compact-s signoff-compact-s checks-compact-s handoff-compact-s \
  synth-m eco-compact-m equiv-compact-m mask-list-compact-m signoff-compact-m checks-compact-m handoff-compact-m \
  synth-merged bench-merged layout-merged signoff-merged checks-merged handoff-merged

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -j 8

signoff-b:
	signoff run $(SIGNOFF_B_CONFIG) -j 8

signoff-c:
	signoff run $(SIGNOFF_C_CONFIG) -j 8

signoff-d: d-sources
	signoff run $(SIGNOFF_D_CONFIG) -j 8

# Own checks of a finished netlist: four-state start-up, scan shift through every chain, SLVT
# share, floorplan and scan, skew and insertion delay at every corner
checks-base:
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(BASE_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BASE_NETLIST)
	$(MAKE) --no-print-directory vt-share NETLIST=$(BASE_NETLIST)
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(BASE_DEF)
	python3 scripts/clock_check.py $(BUILD)/pnr/clock_report_6_final.txt

checks-b:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(B_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B_NETLIST)
	$(MAKE) --no-print-directory vt-share NETLIST=$(B_NETLIST) VT_CAP=35
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(B_DIR)/6_final.def
	python3 scripts/clock_check.py $(ECO_LAST_DIR)/clock_report_6_final.txt

checks-d:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(D_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(D_NETLIST) SCAN_CHAINS=$(D_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory vt-share NETLIST=$(D_NETLIST) VT_CAP=35
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(D_DIR)/6_final.def FINAL_CHAINS=$(D_DIR)/scan_chains.txt
	python3 scripts/clock_check.py $(D_LAST_DIR)/clock_report_6_final.txt

checks-c:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(C_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(C_NETLIST)
	$(MAKE) --no-print-directory vt-share NETLIST=$(C_NETLIST) VT_CAP=35
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(C_DIR)/6_final.def
	python3 scripts/clock_check.py $(C_LAST_DIR)/clock_report_6_final.txt

FINAL_CHAINS ?= $(BUILD)/pnr/scan_chains.txt
FINAL_FLOORPLAN_DEF ?= $(BUILD)/pnr/2_floorplan.def
FINAL_CONFIG ?= flow/config.mk

final-floorplan:
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --floorplan-def $(FINAL_FLOORPLAN_DEF) \
	  --config $(FINAL_CONFIG) --chains $(FINAL_CHAINS) --platform $(FLOW_HOME)/platforms/asap7

# Register behind every flit pin and the wire between them
port-wires:
	python3 scripts/port_registers.py --platform $(FLOW_HOME)/platforms/asap7 $(FINAL_DEF)

# Changes of the stepping-B and stepping-C databases against the frozen base, held to the ECO
# limits (all rounds of B and C together)
eco-check:
	python3 scripts/eco_check.py $(BASE_DEF) $(B_DIR)/6_final.def

eco-check-c:
	python3 scripts/eco_check.py $(BASE_DEF) $(C_DIR)/6_final.def

# Stepping D may add the log's flops to the clock tree's leaf nets, and nothing else
eco-check-d:
	python3 scripts/eco_check.py $(BASE_DEF) $(D_DIR)/6_final.def --sinks-file $(D_DIR)/added_flops.txt

# Stepping-C rounds on stepping B's routed database, and their equivalence with the frozen base
eco-c:
	$(MAKE) --no-print-directory eco ECO_STEPPING=c

equiv-eco-c:
	$(MAKE) --no-print-directory equiv-eco ECO_STEPPING=c

# Stepping-D rounds on stepping C's routed database: the patched RTL's cones brought in, each
# round proven equal to the patched RTL
eco-d:
	$(MAKE) --no-print-directory eco ECO_STEPPING=d

equiv-eco-d:
	$(MAKE) --no-print-directory equiv-eco ECO_STEPPING=d

handoff-base:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=base

handoff-b:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=b

handoff-c:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=c

handoff-d:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=d

include $(sort $(wildcard mk/*.mk tools/*.mk))
