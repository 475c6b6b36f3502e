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

.PHONY: formal formal-exclusive formal-issued formal-saturate

formal: formal-exclusive formal-issued formal-saturate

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

# Saturating error counters of fec_rx_compact_m, proved on the patched flit side from any start value,
# since saturation lies 2^32 increments away from reset. SATURATE_BLOCK=released takes the block from rtl/
# instead, and the other values take the patched block broken in one way. Each of those must fail, and
# the failed assertions are listed.
SATURATE_BLOCK ?= patched
SATURATE_DIR    = $(FORMAL_BUILD)/saturate_$(SATURATE_BLOCK)
SATURATE_SOURCE = $(if $(filter released,$(SATURATE_BLOCK)),rtl,$(M_SOURCES)/rtl)/fec_flit_registers.sv

# sed edit of the patched block, and the number of lines it must change
SATURATE_EDIT_patched     := s/^//
SATURATE_LINES_patched    := 0
SATURATE_EDIT_released    := s/^//
SATURATE_LINES_released   := 0
SATURATE_EDIT_clear_loses := s/if \(!rst_n \|\| clear\) begin/if (!rst_n || clear \&\& !(\&{corrected, uncorrectable, crc_errors, unchecked})) begin/
SATURATE_LINES_clear_loses := 1
SATURATE_EDIT_flits_stop  := s/if \(count_flit\)$$/if (count_flit \&\& flits != '1)/
SATURATE_LINES_flits_stop := 1
SATURATE_EDIT_early_stop  := s/ != '1\)$$/ != 32'hFFFF_FFFE)/
SATURATE_LINES_early_stop := 4
SATURATE_EDIT_shared_stop := s/(uncorrectable|crc_errors|unchecked) != '1\)$$/corrected != '1)/
SATURATE_LINES_shared_stop := 3

formal-saturate: m-sources
	@test -n "$(SATURATE_EDIT_$(SATURATE_BLOCK))" || { echo "FAIL unknown SATURATE_BLOCK $(SATURATE_BLOCK)"; exit 1; }
	rm -rf $(SATURATE_DIR)
	mkdir -p $(SATURATE_DIR)
	cp $(dir $(SATURATE_SOURCE))fec_registers_pkg.sv tests/formal/fec_counters_saturate.sv tests/formal/fec_counters_saturate.sby \
	  $(SATURATE_DIR)
	sed -E "$(SATURATE_EDIT_$(SATURATE_BLOCK))" $(SATURATE_SOURCE) > $(SATURATE_DIR)/fec_flit_registers.sv
	@test $$(diff $(SATURATE_SOURCE) $(SATURATE_DIR)/fec_flit_registers.sv | grep -c '^>') -eq $(SATURATE_LINES_$(SATURATE_BLOCK)) \
	  || { echo "FAIL the copy of the block was not made as intended"; exit 1; }
	cd $(SATURATE_DIR) && sby -f -d run fec_counters_saturate.sby > sby.log 2>&1; status=$$?; \
	  grep -E 'summary: engine|DONE' $(SATURATE_DIR)/sby.log; \
	  grep -oE 'Assert failed in [^:]+: [^ ]+' $(SATURATE_DIR)/sby.log | sed 's/.*: /failed /' | sort -u; \
	  test $$status -eq 0 && grep -q 'DONE (PASS' $(SATURATE_DIR)/sby.log \
	  || { echo "FAIL proof fec_counters_saturate on the $(SATURATE_BLOCK) block, log in $(SATURATE_DIR)/sby.log"; exit 1; }
	@echo "PASS proof fec_counters_saturate"
