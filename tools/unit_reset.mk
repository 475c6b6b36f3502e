# Port-level test of a one-cycle flit reset: the simulator, and a Verilator build of the same bench

# RESET_RTL_DIR points the runs at a copy of the RTL.
RESET_BUILD ?= $(BUILD)/reset
RESET_SEED ?= 1
RESET_RTL_DIR ?= rtl
RESET_RTL := $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RESET_SOURCES := \
	tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/fakeram7_64x256.sv \
	tb/models/fakeregfile_64x64.sv \
	tb/models/fakeram_256x64.sv \
	$(RESET_RTL) \
	tests/unit/fec_rx_reset_tb.sv

.PHONY: unit unit-reset unit-reset-verilator

unit: unit-reset

unit-reset:
	mkdir -p $(RESET_BUILD)
	poppy sim $(RESET_SOURCES) --timescale 1ns/1fs --top fec_rx_reset_tb --seed $(RESET_SEED) --threads 2 \
		> $(RESET_BUILD)/poppy.log 2>&1; status=$$?; \
		grep -E '^(ERROR|control|reset|TEST)' $(RESET_BUILD)/poppy.log; \
		test $$status -eq 0 && grep -q '^TEST PASS' $(RESET_BUILD)/poppy.log \
		|| { echo "FAIL flit reset test, log in $(RESET_BUILD)/poppy.log"; exit 1; }

unit-reset-verilator:
	mkdir -p $(RESET_BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1fs --top-module fec_rx_reset_tb \
		-Mdir $(RESET_BUILD)/verilator -o reset_tb $(RESET_SOURCES) > $(RESET_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 20 $(RESET_BUILD)/verilator_build.log; exit 1; }
	$(RESET_BUILD)/verilator/reset_tb +verilator+seed+$(RESET_SEED) > $(RESET_BUILD)/verilator.log 2>&1; status=$$?; \
		grep -E '%Error|^(control|reset|TEST)' $(RESET_BUILD)/verilator.log; \
		test $$status -eq 0 && grep -q '^TEST PASS' $(RESET_BUILD)/verilator.log \
		|| { echo "FAIL flit reset test in Verilator, log in $(RESET_BUILD)/verilator.log"; exit 1; }
