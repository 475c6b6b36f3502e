# Unit testbench of the register block: the simulator, and a Verilator build of the same bench

REGISTERS_BUILD := $(BUILD)/registers
REGISTERS_SEED ?= 1
REGISTERS_SOURCES := \
	rtl/fec_registers_pkg.sv \
	rtl/fec_sync.sv \
	rtl/fec_ahb_slave.sv \
	rtl/fec_flit_registers.sv \
	rtl/fec_registers.sv \
	tests/unit/fec_registers_tb.sv

.PHONY: unit unit-registers unit-registers-verilator

unit: unit-registers

unit-registers:
	mkdir -p $(REGISTERS_BUILD)
	poppy sim $(REGISTERS_SOURCES) --timescale 1ns/1fs --top fec_registers_tb --seed $(REGISTERS_SEED) --threads 2 \
		> $(REGISTERS_BUILD)/poppy.log 2>&1; status=$$?; cat $(REGISTERS_BUILD)/poppy.log; \
		test $$status -eq 0 && grep -q '^TEST PASS' $(REGISTERS_BUILD)/poppy.log

unit-registers-verilator:
	mkdir -p $(REGISTERS_BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1fs --top-module fec_registers_tb \
		-Mdir $(REGISTERS_BUILD)/verilator -o registers_tb $(REGISTERS_SOURCES)
	$(REGISTERS_BUILD)/verilator/registers_tb > $(REGISTERS_BUILD)/verilator.log 2>&1; status=$$?; \
		cat $(REGISTERS_BUILD)/verilator.log; \
		test $$status -eq 0 && grep -q '^TEST PASS' $(REGISTERS_BUILD)/verilator.log
