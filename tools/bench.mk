# Top-level testbench: every run in the simulator (bench), and in Verilator as the sign-off command builds it (bench-verilator)

BENCH_BUILD     ?= $(BUILD)/bench
BENCH_PERIOD_NS ?= 0.9302
BENCH_SEED      ?= 1
BENCH_THREADS   ?= 2
BENCH_RUNS      ?= workload errors coverage gaps reload flit_reset fab_reset sram_access back_to_back vectors
# Extra plusargs for a diagnosis, e.g. +verilator+error+limit+20 to see more than the first failure
BENCH_PLUSARGS  ?=
# BENCH_DESIGN names another revision's RTL and bench (stepping D)
BENCH_DESIGN    ?= design.json
BENCH_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_TB        := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_SOURCES   := $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) $(BENCH_TB)
BENCH_BINARY    := $(BENCH_BUILD)/verilator/fec_rx_tb

.PHONY: bench bench-verilator

# A run passes when the simulator exits 0 and the bench's last verdict is BENCH PASS
define bench_verdict
	status=$$?; grep -E '^(FIGURE|run |BENCH)|rror' $(BENCH_BUILD)/$(1).log | grep -v '^run .* seed' | head -n 12; \
	  if test $$status -eq 0 && ! grep -q '^BENCH FAIL' $(BENCH_BUILD)/$(1).log \
	     && test "$$(grep '^BENCH' $(BENCH_BUILD)/$(1).log | tail -n 1)" = "BENCH PASS"; then \
	    echo "PASS $(1)"; else echo "FAIL $(1), log in $(BENCH_BUILD)/$(1).log"; failed="$$failed $(1)"; fi
endef

bench:
	@mkdir -p $(BENCH_BUILD)
	@failed=""; for run in $(BENCH_RUNS); do \
	  echo "bench run $$run"; \
	  poppy sim $(BENCH_SOURCES) --timescale 1ns/1ps --top fec_rx_tb --seed $(BENCH_SEED) --threads 1 \
	    --cache $(BENCH_BUILD)/poppy_cache +test=$$run +seed=$(BENCH_SEED) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BUILD)/poppy_$$run.log 2>&1; \
	  $(call bench_verdict,poppy_$$run); \
	done; test -z "$$failed" || { echo "FAIL bench:$$failed"; exit 1; }

# Warnings stop nothing, as in the sign-off command's build
$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps --top-module fec_rx_tb \
	  -Mdir $(BENCH_BUILD)/verilator -o fec_rx_tb $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator_build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_BUILD)/verilator_build.log | head -n 20; echo "FAIL bench build"; exit 1; }

# The sign-off command allows 40 seconds for all runs together
bench-verilator: $(BENCH_BINARY)
	@failed=""; total=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BUILD)/verilator_$$run.log 2>&1; \
	  $(call bench_verdict,verilator_$$run); \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  printf 'time %s %.2f s\n' $$run $$seconds; \
	done; printf 'time all runs %.2f s\n' $$total; \
	test -z "$$failed" || { echo "FAIL bench-verilator:$$failed"; exit 1; }; \
	test $$(echo "$$total < 40" | bc) -eq 1 || { echo "FAIL bench-verilator: runs took $$total s, limit 40 s"; exit 1; }
