# Power at idle: the final netlist of a level in poppy with the idle stimulus, then the power of the idle
# window in laypnr on the sign-off layout (make idle-power-fec_rx, idle-power-fec_rx_b, idle-power-fec_rx_e)

IDLE_LEVELS           := fec_rx fec_rx_b fec_rx_e
IDLE_DIR              ?= $(BUILD)/power_idle
IDLE_SIGNOFF_ROOT     ?= $(BUILD)/signoff
IDLE_NETLIST_fec_rx   ?= $(BUILD)/pnr/6_final.v
IDLE_NETLIST_fec_rx_b ?= $(BUILD)/eco/final/6_final.v
IDLE_NETLIST_fec_rx_e ?= $(BUILD)/eco_e/final/6_final.v
IDLE_TB               := tb/fec_rx_tb_pkg.sv tb/fec_rx_idle_tb.sv
IDLE_SEED             ?= 1
IDLE_THREADS          ?= 4
IDLE_LAYPNR           ?= /usr/local/bin/laypnr

# The window opens at IDLE_FROM_NS, after the load and the last flit out (about 4.7 us), and lasts
# IDLE_CYCLES flit cycles. The bench fails if its set-up runs past the opening. The activity start is
# given in the bench's time step of 100 fs.
IDLE_FROM_NS          ?= 6000
IDLE_CYCLES           ?= 2000
IDLE_FLITS            ?= 8
IDLE_MIN_ANNOTATED    ?= 95

# Cell models as in the four-state check, with the LVT and SLVT wrappers kept in this folder
IDLE_TWINS            := $(IDLE_DIR)/vt_twins.v
IDLE_CELL_MODELS      = $(foreach file,$(KIT_CELLS),-v $(file)) -v $(IDLE_TWINS)

$(IDLE_TWINS): scripts/vt_alias_cells.py $(KIT_CELLS)
	@test -n "$(KIT_CELLS)" || { echo "FAIL no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(IDLE_DIR)
	python3 scripts/vt_alias_cells.py --out $@ $(KIT_CELLS)

# Functional periods and fixed macro powers of a level, as shell assignments
idle_limits = python3 -c 'import sys, tomllib; \
  limits = tomllib.load(open(sys.argv[1], "rb")); \
  period = {clock["name"]: clock["period_ns"] for clock in limits["timing"]["clock"] if "func" in clock.get("modes", [])}; \
  print("flit_period=%s fab_period=%s" % (period["clk_flit"], period["clk_fab"])); \
  print("macro_mw=\"%s\"" % " ".join("%s %s" % item for item in limits["power"]["macro_mw"].items()))' $(1)

.PHONY: $(addprefix idle-power-,$(IDLE_LEVELS))

$(addprefix idle-power-,$(IDLE_LEVELS)): idle-power-%: $(IDLE_TWINS)
	@test -f $(IDLE_NETLIST_$*) || { echo "FAIL no final netlist of $* at $(IDLE_NETLIST_$*)"; exit 1; }
	@for file in layout/final.def parasitics/TT.spef power/ports.sdc; do \
	  test -f $(IDLE_SIGNOFF_ROOT)/$*/$$file \
	  || { echo "FAIL no $$file under $(IDLE_SIGNOFF_ROOT)/$*: the level's sign-off run makes it"; exit 1; }; \
	done
	@mkdir -p $(IDLE_DIR)/$*
	@rm -f $(IDLE_DIR)/$*/idle.saif $(IDLE_DIR)/$*/idle_power.txt
	@limits="$$($(call idle_limits,signoff/$*.limits.toml))" || { echo "FAIL limits of $* unread"; exit 1; }; \
	eval "$$limits"; \
	echo "idle stimulus on $(IDLE_NETLIST_$*), clk_flit $$flit_period ns, clk_fab $$fab_period ns"; \
	poppy sim --timescale 1ns/1ps -nospecify --top fec_rx_idle_tb --seed $(IDLE_SEED) --threads $(IDLE_THREADS) \
	  $(IDLE_CELL_MODELS) $(MACRO_MODELS) $(IDLE_NETLIST_$*) $(IDLE_TB) \
	  +period_ns=$$flit_period +idle_from_ns=$(IDLE_FROM_NS) +idle_cycles=$(IDLE_CYCLES) +flits=$(IDLE_FLITS) \
	  +seed=$(IDLE_SEED) --activity $(IDLE_DIR)/$*/idle.saif --activity-scope fec_rx_idle_tb.dut \
	  --activity-from $$(( $(IDLE_FROM_NS) * 10000 )) > $(IDLE_DIR)/$*/simulation.log 2>&1; status=$$?; \
	grep -E '^(idle:|TEST|ERROR|FATAL)' $(IDLE_DIR)/$*/simulation.log | head -n 30; \
	test $$status -eq 0 && grep -q '^TEST PASS' $(IDLE_DIR)/$*/simulation.log && test -s $(IDLE_DIR)/$*/idle.saif \
	|| { echo "FAIL idle stimulus of $*, log in $(IDLE_DIR)/$*/simulation.log"; exit 1; }; \
	IDLE_LEVEL=$* IDLE_SIGNOFF_DIR=$(IDLE_SIGNOFF_ROOT)/$* IDLE_ACTIVITY=$(IDLE_DIR)/$*/idle.saif \
	IDLE_SCOPE=fec_rx_idle_tb/dut IDLE_FLIT_PERIOD_NS=$$flit_period IDLE_FAB_PERIOD_NS=$$fab_period \
	IDLE_MACRO_MW="$$macro_mw" IDLE_MIN_ANNOTATED_PCT=$(IDLE_MIN_ANNOTATED) IDLE_MIN_CYCLES=2000 \
	IDLE_OUT=$(IDLE_DIR)/$* \
	  $(IDLE_LAYPNR) -no_splash -no_init -threads $(IDLE_THREADS) -exit scripts/idle_power.tcl \
	  > $(IDLE_DIR)/$*/power.log 2>&1; status=$$?; \
	grep -E '^(clock clk|activity:|FAIL)' $(IDLE_DIR)/$*/power.log; \
	test -f $(IDLE_DIR)/$*/idle_power.txt && cat $(IDLE_DIR)/$*/idle_power.txt; \
	test $$status -eq 0 && grep -q '^PASS idle power' $(IDLE_DIR)/$*/power.log \
	|| { echo "FAIL idle power of $*, log in $(IDLE_DIR)/$*/power.log"; exit 1; }; \
	grep '^PASS idle power' $(IDLE_DIR)/$*/power.log
