# Stepping D, the first-error log. Its RTL and bench are the released ones with the patches of
# eco/ applied, in copies under build/d; rtl/ and tb/ stay as released.
D_SOURCES  := $(BUILD)/d
D_PATCHES  := eco/d_rtl.patch eco/d_tb.patch
D_BENCH_RUNS := workload errors coverage gaps reload flit_reset fab_reset sram_access back_to_back vectors error_log

.PHONY: d-sources synth-d bench-d d-image

# Only files whose content changed are written again, so later steps are redone only for them
d-sources:
	rm -rf $(D_SOURCES).new
	mkdir -p $(D_SOURCES).new $(D_SOURCES)
	cp -r rtl tb $(D_SOURCES).new/
	for patch in $(D_PATCHES); do \
	  test -f $$patch || { echo "FAIL missing patch $$patch"; exit 1; }; \
	  patch -s -F0 -p1 -d $(D_SOURCES).new < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(D_SOURCES).new/ $(D_SOURCES)/
	rm -rf $(D_SOURCES).new

# The patched RTL, synthesized with the base's settings, and its equivalence with that RTL
synth-d: d-sources
	$(MAKE) --no-print-directory synth equiv-synth SYNTH_DESIGN=design_d.json SYNTH_DIR=$(BUILD)/synth_d

# Every run of the patched bench on the patched RTL, as the sign-off command builds it
bench-d: d-sources
	$(MAKE) --no-print-directory bench-verilator BENCH_DESIGN=design_d.json BENCH_BUILD=$(BUILD)/bench_d \
	  BENCH_RUNS="$(D_BENCH_RUNS)"

# Picture of the area that stepping D changed, the added cells highlighted
D_IMAGE_DIR := $(abspath $(BUILD))/eco_d/image

d-image:
	mkdir -p $(D_IMAGE_DIR) doc/images
	QT_QPA_PLATFORM=offscreen $(PNR_ORFS) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
	  RUN_SCRIPT=$(abspath flow/eco_d_image.tcl) RUN_LOG_NAME_STEM=eco_d_image \
	  LAYOUT_DEF=$(abspath $(BUILD))/eco_d/final/6_final.def IMAGE_FILE=$(D_IMAGE_DIR)/fec_rx_d_change.png \
	  ADDED_LISTS="$(wildcard $(abspath $(BUILD))/eco_d/round_*/counts.txt)" \
	  > $(D_IMAGE_DIR)/image.log 2>&1 || { tail -20 $(D_IMAGE_DIR)/image.log; exit 1; }
	grep "changed area" $(D_IMAGE_DIR)/image.log
	convert $(D_IMAGE_DIR)/fec_rx_d_change.png -colors 64 PNG8:doc/images/fec_rx_d_change.png
	ls -l doc/images/fec_rx_d_change.png
