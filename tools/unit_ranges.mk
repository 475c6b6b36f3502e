# Port-level test of a format's ranges held from beat 0 while a refresh lands inside the flit: the simulator,
# and a Verilator build of the same bench

# RANGES_RTL_DIR points the runs at a copy of the RTL.
RANGES_BUILD ?= $(BUILD)/ranges
RANGES_SEED ?= 1
RANGES_RTL_DIR ?= rtl
RANGES_RTL := $(patsubst rtl/%,$(RANGES_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RANGES_SOURCES := \
	tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/fakeram7_64x256.sv \
	tb/models/fakeregfile_64x64.sv \
	tb/models/fakeram_256x64.sv \
	$(RANGES_RTL) \
	tb/fec_rx_tb_pkg.sv \
	tests/unit/fec_rx_ranges_tb.sv

.PHONY: unit unit-ranges unit-ranges-verilator

unit: unit-ranges

unit-ranges:
	mkdir -p $(RANGES_BUILD)
	poppy sim $(RANGES_SOURCES) --timescale 1ns/1fs --top fec_rx_ranges_tb --seed $(RANGES_SEED) --threads 2 \
		> $(RANGES_BUILD)/poppy.log 2>&1; status=$$?; \
		grep -E '^(ERROR|case|TEST|[0-9]+ cases)' $(RANGES_BUILD)/poppy.log; \
		test $$status -eq 0 && grep -q '^TEST PASS' $(RANGES_BUILD)/poppy.log \
		|| { echo "FAIL format range test, log in $(RANGES_BUILD)/poppy.log"; exit 1; }

unit-ranges-verilator:
	mkdir -p $(RANGES_BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1fs --top-module fec_rx_ranges_tb \
		-Mdir $(RANGES_BUILD)/verilator -o ranges_tb $(RANGES_SOURCES) > $(RANGES_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 20 $(RANGES_BUILD)/verilator_build.log; exit 1; }
	$(RANGES_BUILD)/verilator/ranges_tb +verilator+seed+$(RANGES_SEED) > $(RANGES_BUILD)/verilator.log 2>&1; status=$$?; \
		grep -E '%Error|^(TEST|[0-9]+ cases)' $(RANGES_BUILD)/verilator.log; \
		test $$status -eq 0 && grep -q '^TEST PASS' $(RANGES_BUILD)/verilator.log \
		|| { echo "FAIL format range test in Verilator, log in $(RANGES_BUILD)/verilator.log"; exit 1; }
