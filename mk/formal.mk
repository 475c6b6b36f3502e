# Proofs that the fabric side's issued flag is redundant where it decides that a transfer is pending:
# the flit side's acknowledge and not-ready never meet at the fabric side, and under that and the AHB-Lite
# rules the fabric side with the flag read as 0 there behaves exactly as it is.
# ISSUED_TERM=dropped reads the flag as 0 in the dropped decision instead, which must fail.

FORMAL_BUILD  = $(abspath $(BUILD))/formal
ISSUED_TERM  ?= pending
ISSUED_DIR    = $(FORMAL_BUILD)/issued_$(ISSUED_TERM)
EXCLUSIVE_DIR = $(FORMAL_BUILD)/handshake_exclusive

ISSUED_EDIT_pending := s/(assign pending += rst_n && state == BUS_WAIT && )!issued;/\1!1'b0;/
ISSUED_EDIT_dropped := s/(assign dropped += state == BUS_WAIT && )issued( && !acknowledge && not_ready;)/\11'b0\2/

.PHONY: formal formal-exclusive formal-issued

formal: formal-exclusive formal-issued

# A proof passes when sby exits 0 with DONE (PASS)
define sby_verdict
	cd $(1) && sby -f -d run $(2).sby > sby.log 2>&1; status=$$?; \
	  grep -E 'summary: (engine|  failed)|DONE' $(1)/sby.log | head -n 8; \
	  test $$status -eq 0 && grep -q 'DONE (PASS' $(1)/sby.log \
	  || { echo "FAIL proof $(2), log in $(1)/sby.log"; exit 1; }
	@echo "PASS proof $(2)"
endef

formal-exclusive:
	rm -rf $(EXCLUSIVE_DIR)
	mkdir -p $(EXCLUSIVE_DIR)
	cp rtl/fec_registers_pkg.sv rtl/fec_sync.sv rtl/fec_flit_registers.sv \
	  tests/formal/fec_handshake_exclusive.sv tests/formal/fec_handshake_exclusive.sby $(EXCLUSIVE_DIR)
	$(call sby_verdict,$(EXCLUSIVE_DIR),fec_handshake_exclusive)

formal-issued:
	@test -n "$(ISSUED_EDIT_$(ISSUED_TERM))" || { echo "FAIL unknown ISSUED_TERM $(ISSUED_TERM)"; exit 1; }
	rm -rf $(ISSUED_DIR)
	mkdir -p $(ISSUED_DIR)
	cp rtl/fec_registers_pkg.sv rtl/fec_ahb_slave.sv \
	  tests/formal/fec_ahb_slave_issued_miter.sv tests/formal/fec_ahb_slave_issued.sby $(ISSUED_DIR)
	sed -E -e 's/^module fec_ahb_slave\b/module fec_ahb_slave_stuck/' -e "$(ISSUED_EDIT_$(ISSUED_TERM))" \
	  rtl/fec_ahb_slave.sv > $(ISSUED_DIR)/fec_ahb_slave_stuck.sv
	@test $$(diff rtl/fec_ahb_slave.sv $(ISSUED_DIR)/fec_ahb_slave_stuck.sv | grep -c '^>') -eq 2 \
	  || { echo "FAIL the copy with the flag stuck was not made as intended"; exit 1; }
	$(call sby_verdict,$(ISSUED_DIR),fec_ahb_slave_issued)
