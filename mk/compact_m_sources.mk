# fec_rx_compact_m, the saturating error counters. Its RTL and bench are the released ones with the
# patches of eco/ applied, in copies under build/m; rtl/ and tb/ stay as released.
M_SOURCES    := $(BUILD)/m
M_PATCHES    := eco/m_rtl.patch eco/m_tb.patch
M_BENCH_RUNS := workload errors coverage gaps reload flit_reset fab_reset sram_access back_to_back vectors

.PHONY: m-sources synth-m bench-m

# Only files whose content changed are written again, so later steps are redone only for them
m-sources:
	rm -rf $(M_SOURCES).new
	mkdir -p $(M_SOURCES).new $(M_SOURCES)
	cp -r rtl tb $(M_SOURCES).new/
	for patch in $(M_PATCHES); do \
	  test -f $$patch || { echo "FAIL missing patch $$patch"; exit 1; }; \
	  patch -s -F0 -p1 -d $(M_SOURCES).new < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(M_SOURCES).new/ $(M_SOURCES)/
	rm -rf $(M_SOURCES).new

# The patched RTL, synthesized with the base's settings, and its equivalence with that RTL
synth-m: m-sources
	$(MAKE) --no-print-directory synth equiv-synth SYNTH_DESIGN=design_m.json SYNTH_DIR=$(BUILD)/synth_m

# Every run of the patched bench on the patched RTL
bench-m: m-sources
	$(MAKE) --no-print-directory bench-verilator BENCH_DESIGN=design_m.json BENCH_BUILD=$(BUILD)/bench_m \
	  BENCH_RUNS="$(M_BENCH_RUNS)"
