# Power split and leakage by corner of a signed-off level, from its sign-off output (laypnr for the
# corner runs)

POWER_SIGNOFF_ROOT ?= $(BUILD)/signoff
POWER_DIR          ?= $(BUILD)/power
POWER_PLATFORM     ?= $(FLOW_HOME)/platforms/asap7
POWER_THREADS      ?= 4
POWER_CORNERS      := TT SS FF
POWER_LEVELS       := fec_rx fec_rx_b fec_rx_e fec_rx_c fec_rx_d fec_rx_compact fec_rx_compact_s \
  fec_rx_compact_m fec_rx_merged
POWER_CASES        := tests/cases/power_split

.PHONY: power-split-selftest $(addprefix power-split-,$(POWER_LEVELS)) $(addprefix leakage-,$(POWER_LEVELS))

$(addprefix power-split-,$(POWER_LEVELS)): power-split-%:
	python3 scripts/power_split.py split --signoff $(POWER_SIGNOFF_ROOT)/$* --config signoff/$*.toml \
	  --platform $(POWER_PLATFORM) --out $(POWER_DIR)/$*

# One session per corner, because a session with several corners loaded mixes them.
$(addprefix leakage-,$(POWER_LEVELS)): leakage-%: power-split-%
	rm -f $(POWER_DIR)/$*/leakage_*
	for corner in $(POWER_CORNERS); do \
	  POWER_CORNER=$$corner POWER_SIGNOFF=$(abspath $(POWER_SIGNOFF_ROOT)/$*) POWER_PLATFORM=$(POWER_PLATFORM) \
	  POWER_GROUPS=$(abspath $(POWER_DIR)/$*/groups.tsv) POWER_OUT=$(abspath $(POWER_DIR)/$*) \
	    $(LAYPNR) -no_splash -threads $(POWER_THREADS) -exit $(abspath scripts/leakage_corners.tcl) \
	    > $(POWER_DIR)/$*/leakage_$$corner.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/$*/leakage_$$corner.log; echo "FAIL leakage run at $$corner"; exit 1; }; \
	  tail -1 $(POWER_DIR)/$*/leakage_$$corner.log; \
	done
	python3 scripts/power_split.py corners --out $(POWER_DIR)/$*

# Every case under tests/cases/power_split is the good case with some files replaced. The good case
# must pass, and every other one must fail with the message in its expected.txt.
power-split-selftest:
	rm -rf $(POWER_DIR)/selftest
	@test -d $(POWER_CASES)/good || { echo "FAIL no good case under $(POWER_CASES)"; exit 1; }
	@status=0; \
	for case in $(POWER_CASES)/*/; do \
	  name=$$(basename $$case); \
	  work=$(POWER_DIR)/selftest/$$name; \
	  mkdir -p $$work; \
	  cp -r $(POWER_CASES)/good/. $$work/; \
	  cp -r $$case. $$work/; \
	  python3 scripts/power_split.py split --signoff $$work --config $(POWER_CASES)/case.toml \
	    --platform $(POWER_PLATFORM) --out $$work/out > $$work/run.log 2>&1 \
	    && python3 scripts/power_split.py corners --out $$work/out >> $$work/run.log 2>&1; \
	  result=$$?; \
	  if [ -f $$case/expected.txt ]; then \
	    expected="$$(cat $$case/expected.txt)"; \
	    if [ $$result -ne 0 ] && grep "^FAIL " $$work/run.log | grep -qF "$$expected"; then \
	      echo "ok    $$name fails as expected: $$expected"; \
	    else \
	      echo "FAIL  $$name should fail with: $$expected"; tail -3 $$work/run.log; status=1; \
	    fi; \
	  elif [ $$result -eq 0 ]; then \
	    echo "ok    $$name passes"; \
	  else \
	    echo "FAIL  $$name should pass"; tail -3 $$work/run.log; status=1; \
	  fi; \
	done; \
	exit $$status
