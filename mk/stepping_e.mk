# Stepping E, power recovery on stepping B's routed database at the same clock. Its rounds are
# eco/e_round_N.tcl, planned from stepping B's sign-off power.
SIGNOFF_E_CONFIG := signoff/fec_rx_e.toml
E_DIR       = $(BUILD)/eco_e/final
E_NETLIST   = $(E_DIR)/6_final.v
E_LAST_DIR  = $(BUILD)/eco_e/round_$(lastword $(shell ls eco/e_round_*.tcl 2>/dev/null | sed 's|.*e_round_\([0-9]*\)\.tcl|\1|' | sort -n))

.PHONY: e-plan eco-e equiv-eco-e eco-check-e signoff-e checks-e handoff-e recovery-check recovery-check-selftest

# The plan and its estimate alone, before any round
e-plan:
	$(MAKE) --no-print-directory eco-plan-e ECO_STEPPING=e

eco-e:
	$(MAKE) --no-print-directory eco ECO_STEPPING=e

equiv-eco-e:
	$(MAKE) --no-print-directory equiv-eco ECO_STEPPING=e

# All rounds of B and E together against the frozen base
eco-check-e:
	python3 scripts/eco_check.py $(BASE_DEF) $(E_DIR)/6_final.def

signoff-e:
	signoff run $(SIGNOFF_E_CONFIG) -j 8

checks-e:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(E_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(E_NETLIST)
	$(MAKE) --no-print-directory vt-share NETLIST=$(E_NETLIST) VT_CAP=35
	$(MAKE) --no-print-directory final-floorplan port-wires FINAL_DEF=$(E_DIR)/6_final.def
	python3 scripts/clock_check.py $(E_LAST_DIR)/clock_report_6_final.txt
	$(MAKE) --no-print-directory recovery-check recovery-check-selftest

handoff-e:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=e

# What stepping E saved against stepping B by sign-off's figures, against the plan's estimate
RECOVERY_ESTIMATE ?= $(BUILD)/eco_e/plan/estimate.txt
RECOVERY_BEFORE ?= $(BUILD)/signoff/fec_rx_b/report.json
recovery-check:
	python3 scripts/recovery_check.py $(RECOVERY_BEFORE) $(BUILD)/signoff/fec_rx_e/report.json \
	  $(RECOVERY_ESTIMATE) --share 80

# The check must fail where stepping E saved nothing: stepping B's report on both sides
recovery-check-selftest:
	@out=$$(python3 scripts/recovery_check.py $(RECOVERY_BEFORE) $(RECOVERY_BEFORE) \
	  $(RECOVERY_ESTIMATE) --share 80 2>&1); status=$$?; echo "$$out"; \
	  test $$status -ne 0 && echo "$$out" | grep -q "^FAIL" \
	  && echo "PASS the recovery check fails on a level that saved nothing" \
	  || { echo "FAIL the recovery check passed a level that saved nothing"; exit 1; }
