# Unit testbench of the CRC unit: the simulator at both MATRIX_SETS values, and a Verilator build of the same bench

# CRC_RTL_DIR points the runs at a copy of the RTL.
CRC_BUILD ?= $(BUILD)/crc
CRC_SEED ?= 1
CRC_RTL_DIR ?= rtl
CRC_SOURCES := \
	tb/models/ICGx1_ASAP7_75t_R.sv \
	tb/models/fakeram_256x64.sv \
	$(CRC_RTL_DIR)/fec_clock_gate.sv \
	$(CRC_RTL_DIR)/fec_crc_sram.sv \
	$(CRC_RTL_DIR)/fec_crc_reload.sv \
	$(CRC_RTL_DIR)/fec_crc_matrix.sv \
	$(CRC_RTL_DIR)/fec_crc_unit.sv \
	tests/unit/fec_crc_unit_tb.sv

.PHONY: unit unit-crc unit-crc-1 unit-crc-2 unit-crc-verilator

unit: unit-crc

unit-crc: unit-crc-1 unit-crc-2

unit-crc-1 unit-crc-2: unit-crc-%:
	mkdir -p $(CRC_BUILD)
	poppy sim $(CRC_SOURCES) --timescale 1ns/1ps --top fec_crc_unit_tb -G MATRIX_SETS=$* --seed $(CRC_SEED) --threads 1 \
		> $(CRC_BUILD)/poppy_sets$*.log 2>&1; status=$$?; \
		grep -E '^(ERROR|MATRIX_SETS|reloads|TEST)' $(CRC_BUILD)/poppy_sets$*.log; \
		test $$status -eq 0 && grep -q '^TEST PASS' $(CRC_BUILD)/poppy_sets$*.log \
		|| { echo "FAIL CRC unit test, MATRIX_SETS=$*, log in $(CRC_BUILD)/poppy_sets$*.log"; exit 1; }

unit-crc-verilator:
	mkdir -p $(CRC_BUILD)
	for sets in 1 2; do \
		verilator --binary --timing -j 3 --timescale 1ns/1ps --top-module fec_crc_unit_tb -GMATRIX_SETS=$$sets \
			-Mdir $(CRC_BUILD)/verilator_sets$$sets -o crc_unit_tb $(CRC_SOURCES) > $(CRC_BUILD)/verilator_build_sets$$sets.log 2>&1 \
			|| { tail -n 20 $(CRC_BUILD)/verilator_build_sets$$sets.log; exit 1; }; \
		$(CRC_BUILD)/verilator_sets$$sets/crc_unit_tb +verilator+seed+$(CRC_SEED) > $(CRC_BUILD)/verilator_sets$$sets.log 2>&1; \
		status=$$?; grep -E '^(ERROR|MATRIX_SETS|TEST)' $(CRC_BUILD)/verilator_sets$$sets.log; \
		test $$status -eq 0 && grep -q '^TEST PASS' $(CRC_BUILD)/verilator_sets$$sets.log \
		|| { echo "FAIL CRC unit test in Verilator, MATRIX_SETS=$$sets"; exit 1; }; \
	done
