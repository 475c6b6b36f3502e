# Reference model, SRAM images and test vectors

MODEL_BUILD := $(BUILD)/model
MODEL_CASES := syn_sram_0.hex syn_sram_1.hex syn_sram_2.hex syn_sram_3.hex \
               crc_sram.hex format_regs.hex vectors.hex vectors.lst
MODEL_BREAKS := r12 r11 hole r1 crc vectors coverage

.PHONY: cases model-check model-break

cases:
	python3 model/build_cases.py --out tests/cases

model-check:
	rm -rf $(MODEL_BUILD)/cases
	python3 model/build_cases.py --out $(MODEL_BUILD)/cases
	python3 model/selftest.py --cases tests/cases
	@for name in $(MODEL_CASES); do \
	  cmp tests/cases/$$name $(MODEL_BUILD)/cases/$$name || \
	    { echo "tests/cases/$$name differs from a fresh regeneration (make cases)"; exit 1; }; \
	done
	@echo "tests/cases matches a fresh regeneration"

# Each spoiled input must make the self-test report a failure, not crash it.
model-break:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_BREAKS); do \
	  python3 model/selftest.py --cases tests/cases --break $$name > $(MODEL_BUILD)/break_$$name.log; \
	  if grep -q "^selftest FAILED" $(MODEL_BUILD)/break_$$name.log; then \
	    echo "--break $$name: $$(grep -c '^FAIL' $(MODEL_BUILD)/break_$$name.log) tests failed"; \
	  else \
	    echo "--break $$name: the self-test did not fail"; exit 1; \
	  fi; \
	done
