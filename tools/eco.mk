# Stepping-B timing rounds (laypnr) on the frozen base database, and each round's netlist proven
# equal to the base netlist (eqcheck)

# ECO_STEPPING picks the rounds: b runs eco/round_N.tcl on the frozen base at 892.9 ps, c runs
# eco/c_round_N.tcl on stepping B's routed database at 833.3 ps. Every round of either is held
# against the frozen base: its netlist by equivalence, its DEF by the ECO limit check.
ECO_STEPPING    ?= b
ECO_BASE_NETLIST ?= $(PNR_DIR)/6_final.v
ECO_BASE_DEF    ?= $(PNR_DIR)/6_final.def
ECO_BASE_ODB    ?= $(PNR_RESULTS)/6_final.odb
ECO_THREADS     ?= 8
ifeq ($(ECO_STEPPING),c)
ECO_DIR          = $(shell realpath -m $(BUILD))/eco_c
ECO_START_ODB   ?= $(shell realpath -m $(BUILD))/eco/final/6_final.odb
ECO_FLIT_PS     ?= 833.3
ECO_PREFIX      := c_round_
else ifeq ($(ECO_STEPPING),e)
ECO_DIR          = $(shell realpath -m $(BUILD))/eco_e
ECO_START_ODB   ?= $(shell realpath -m $(BUILD))/eco/final/6_final.odb
ECO_FLIT_PS     ?= 892.9
ECO_PREFIX      := e_round_
else ifeq ($(ECO_STEPPING),d)
ECO_DIR          = $(shell realpath -m $(BUILD))/eco_d
ECO_START_ODB   ?= $(shell realpath -m $(BUILD))/eco_c/final/6_final.odb
ECO_FLIT_PS     ?= 833.3
ECO_PREFIX      := d_round_
else
ECO_DIR          = $(shell realpath -m $(BUILD))/eco
ECO_START_ODB   ?= $(ECO_BASE_ODB)
ECO_FLIT_PS     ?= 892.9
ECO_PREFIX      := round_
endif
ECO_ROUNDS      := $(shell ls eco/$(ECO_PREFIX)*.tcl 2>/dev/null | sed 's|.*/$(ECO_PREFIX)\([0-9]*\)\.tcl|\1|' | sort -n)
ECO_LAST        := $(lastword $(ECO_ROUNDS))
ECO_OUTPUTS     := 6_final.odb 6_final.def 6_final.gds 6_final.v
ECO_ROUND_FILES := $(if $(filter d,$(ECO_STEPPING)),scan_chains.txt added_flops.txt)

# Stepping E's plan: the rounds' timer tables stepping B's database, and the plan ranks one change
# a logic cell by the power that it saves in stepping B's sign-off power table, with the pin
# activity of the same run
ECO_POWER_TABLE ?= $(BUILD)/signoff/fec_rx_b/power/instances.tsv
ECO_ACTIVITY    ?= $(BUILD)/signoff/fec_rx_b/activity/activity.tcl
ECO_START_DEF   ?= $(BUILD)/eco/final/6_final.def
ECO_LIB_DIR      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_TT_LIBS      = $(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_*VT_TT_nldm_2[12]*.lib*))
ECO_SS_LIBS      = $(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_2[12]*.lib*))

# Stepping D is a functional change: its plan comes from the base and patched synthesized
# netlists, and its rounds carry the scan chains on from the base's list
ECO_PLAN        = $(ECO_DIR)/plan/plan.$(if $(filter e,$(ECO_STEPPING)),tsv,tcl)
ECO_BASE_CHAINS ?= $(PNR_DIR)/scan_chains.txt
ECO_D_SYNTH     ?= $(BUILD)/synth_d/fec_rx.v

# Each round has a flow folder of its own, so that the flow's GDS merge reads the round's DEF
ECO_ROUND_DIR    = $(ECO_DIR)/round_$(ECO_ROUND)
ECO_RESULTS      = $(ECO_ROUND_DIR)/flow/results/asap7/fec_rx/base
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO_ROUND_DIR)/flow NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) OPENROAD_EXE=$(LAYPNR)

.PHONY: eco eco-round equiv-eco eco-slack eco-plan-e

# The plan and its estimate, without a round: the timing table, the instances that earlier rounds
# changed against the frozen base, and the ranking within the cap
eco-plan-e:
	@test -f $(ECO_START_ODB) || { echo "No stepping-B database at $(ECO_START_ODB)"; exit 1; }
	@test -f $(ECO_POWER_TABLE) || { echo "No sign-off power table of stepping B at $(ECO_POWER_TABLE): run make signoff-b"; exit 1; }
	@test -f $(ECO_ACTIVITY) || { echo "No sign-off pin activity of stepping B at $(ECO_ACTIVITY): run make signoff-b"; exit 1; }
	rm -rf $(ECO_DIR)/plan
	mkdir -p $(ECO_DIR)/plan/flow/results/asap7/fec_rx/base
	FLIT_PERIOD_PS=892.9 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO_DIR)/plan/flow NUM_CORES=$(ECO_THREADS) \
	  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) OPENROAD_EXE=$(LAYPNR) \
	  run RUN_SCRIPT=$(abspath eco/e_table.tcl) RUN_LOG_NAME_STEM=table ECO_INPUT=$(ECO_START_ODB) \
	  ECO_TABLE=$(ECO_DIR)/plan/timing.tsv FUNC_SDC=$(abspath constraints/fec_rx_func.sdc) \
	  > $(ECO_DIR)/plan/table.log 2>&1 || { tail -n 20 $(ECO_DIR)/plan/table.log; exit 1; }
	grep -A1 "slow WNS" $(ECO_DIR)/plan/table.log
	python3 scripts/eco_check.py $(ECO_BASE_DEF) $(ECO_START_DEF) > $(ECO_DIR)/plan/start_check.txt 2>&1 \
	  || { cat $(ECO_DIR)/plan/start_check.txt; exit 1; }
	touched=$$(sed -n 's/^ *touched: \([0-9]*\),.*/\1/p' $(ECO_DIR)/plan/start_check.txt); \
	  test -n "$$touched" || { echo "FAIL no touched count in $(ECO_DIR)/plan/start_check.txt"; exit 1; }; \
	  python3 scripts/recovery_plan.py $(ECO_DIR)/plan/timing.tsv $(ECO_POWER_TABLE) $(ECO_ACTIVITY) \
	    --typical $(ECO_TT_LIBS) --slow $(ECO_SS_LIBS) --touched-before $$touched \
	    --plan $(ECO_PLAN) --estimate $(ECO_DIR)/plan/estimate.txt

# Rounds in order, each on the database of the one before, the first on the stepping's start
eco:
	@test -n "$(ECO_ROUNDS)" || { echo "No round scripts in eco/"; exit 1; }
	@test -f $(ECO_START_ODB) || { echo "No database to start stepping $(ECO_STEPPING) from at $(ECO_START_ODB)"; exit 1; }
	rm -rf $(ECO_DIR)
ifeq ($(ECO_STEPPING),d)
	@test -f $(ECO_D_SYNTH) || { echo "No patched synthesized netlist at $(ECO_D_SYNTH): run make synth-d"; exit 1; }
	mkdir -p $(ECO_DIR)/plan
	python3 scripts/functional_eco.py $(SYNTH_DIR)/fec_rx.v $(ECO_D_SYNTH) --liberty $(SYNTH_DIR)/liberty.txt \
	  --plan $(ECO_PLAN) --report $(ECO_DIR)/plan/cones.txt
endif
ifeq ($(ECO_STEPPING),e)
	$(MAKE) --no-print-directory eco-plan-e
endif
	input=$(ECO_START_ODB); chains=$(ECO_BASE_CHAINS); for round in $(ECO_ROUNDS); do \
	  $(MAKE) --no-print-directory eco-round ECO_ROUND=$$round ECO_INPUT=$$input ECO_CHAINS_IN=$$chains || exit 1; \
	  input=$(ECO_DIR)/round_$$round/6_final.odb; \
	  test ! -f $(ECO_DIR)/round_$$round/scan_chains.txt || chains=$(ECO_DIR)/round_$$round/scan_chains.txt; \
	done
	mkdir -p $(ECO_DIR)/final
	for file in $(ECO_OUTPUTS) $(ECO_ROUND_FILES); do cp $(ECO_DIR)/round_$(ECO_LAST)/$$file $(ECO_DIR)/final/$$file || exit 1; done
	ls -l $(ECO_DIR)/final

# One round: the script writes the database, DEF and netlist, the flow's merge makes the GDS, and
# the clock report times the result at the stepping-B clock
eco-round:
	@test -f "$(ECO_INPUT)" || { echo "No input database for round $(ECO_ROUND): $(ECO_INPUT)"; exit 1; }
	rm -rf $(ECO_ROUND_DIR)
	mkdir -p $(ECO_RESULTS)
	FLIT_PERIOD_PS=$(ECO_FLIT_PS) $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/$(ECO_PREFIX)$(ECO_ROUND).tcl) \
	  RUN_LOG_NAME_STEM=round ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$(ECO_ROUND_DIR) \
	  ECO_PLAN=$(ECO_PLAN) ECO_CHAINS_IN=$(abspath $(ECO_CHAINS_IN)) \
	  FUNC_SDC=$(abspath constraints/fec_rx_func.sdc) > $(ECO_ROUND_DIR)/round.log 2>&1; status=$$?; \
	  grep -E "^(round breaks|round took|resized|SLVT swaps|threshold pass|clock tree:|plan:|plan applied|revert pass|changes kept|class |cells that|largest|\[ERROR)" $(ECO_ROUND_DIR)/round.log; \
	  test $$status -eq 0 && test -f $(ECO_RESULTS)/6_final.odb \
	  || { tail -n 20 $(ECO_ROUND_DIR)/round.log; echo "FAIL round $(ECO_ROUND), log in $(ECO_ROUND_DIR)/round.log"; exit 1; }
	$(ECO_FLOW) do-gds > $(ECO_ROUND_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_ROUND_DIR)/gds.log; exit 1; }
	for file in $(ECO_OUTPUTS); do cp $(ECO_RESULTS)/$$file $(ECO_ROUND_DIR)/$$file || exit 1; done
	sed -n '1,8p' $(ECO_ROUND_DIR)/counts.txt
	FLIT_PERIOD_PS=$(ECO_FLIT_PS) $(ECO_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clock_report REPORT_DIR=$(ECO_ROUND_DIR) REPORT_STAGE=6_final \
	  FUNC_SDC=$(abspath constraints/fec_rx_func.sdc) > $(ECO_ROUND_DIR)/clock_report.log 2>&1 \
	  || { tail -n 20 $(ECO_ROUND_DIR)/clock_report.log; exit 1; }
	grep -A3 "^corner" $(ECO_ROUND_DIR)/clock_report_6_final.txt
	python3 scripts/eco_check.py $(ECO_BASE_DEF) $(ECO_ROUND_DIR)/6_final.def \
	  $(if $(filter d,$(ECO_STEPPING)),--sinks-file $(ECO_ROUND_DIR)/added_flops.txt) > $(ECO_ROUND_DIR)/eco_check.txt 2>&1; \
	  status=$$?; cat $(ECO_ROUND_DIR)/eco_check.txt; \
	  test $$status -eq 0 || { echo "FAIL round $(ECO_ROUND) breaks the ECO limits against the frozen base"; exit 1; }

# Setup and hold slack of every endpoint under ECO_SLACK_LIMIT_PS and ECO_HOLD_LIMIT_PS as the
# rounds' own timer reads it, by default on the stepping's start in the functional mode
# (ECO_SLACK_SDC names the shift mode's constraints instead), to hold against sign-off's table
ECO_SLACK_DIR       = $(shell realpath -m $(BUILD))/eco_slack_$(ECO_STEPPING)
ECO_SLACK_INPUT    ?= $(ECO_START_ODB)
ECO_SLACK_LIMIT_PS ?= 200
ECO_HOLD_LIMIT_PS  ?= 30
ECO_SLACK_SDC      ?= constraints/fec_rx_func.sdc

eco-slack:
	@test -f "$(ECO_SLACK_INPUT)" || { echo "No database to time: $(ECO_SLACK_INPUT)"; exit 1; }
	rm -rf $(ECO_SLACK_DIR)
	mkdir -p $(ECO_SLACK_DIR)/flow/results/asap7/fec_rx/base
	FLIT_PERIOD_PS=$(ECO_FLIT_PS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO_SLACK_DIR)/flow NUM_CORES=$(ECO_THREADS) \
	  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) OPENROAD_EXE=$(LAYPNR) \
	  run RUN_SCRIPT=$(abspath scripts/endpoint_slack.tcl) RUN_LOG_NAME_STEM=slack \
	  ECO_INPUT=$(ECO_SLACK_INPUT) SLACK_LIMIT_PS=$(ECO_SLACK_LIMIT_PS) HOLD_LIMIT_PS=$(ECO_HOLD_LIMIT_PS) SLACK_TABLE=$(ECO_SLACK_DIR)/slack.tsv \
	  FUNC_SDC=$(abspath $(ECO_SLACK_SDC)) > $(ECO_SLACK_DIR)/slack.log 2>&1 \
	  || { tail -n 20 $(ECO_SLACK_DIR)/slack.log; exit 1; }
	grep -E "endpoints under" $(ECO_SLACK_DIR)/slack.log
	test -s $(ECO_SLACK_DIR)/slack.tsv

# Equivalence of every round with the frozen base netlist, scan held off and scan_out taken off
# both sides. Registers keep their names through a round, so they are paired one to one.
ifeq ($(ECO_STEPPING),d)
# Stepping D changes the function, so each round is proven equal to the patched RTL, with the
# hints of the patched RTL's synthesis run
equiv-eco:
	@test -n "$(ECO_ROUNDS)" || { echo "No round scripts in eco/"; exit 1; }
	@for round in $(ECO_ROUNDS); do \
	  $(MAKE) --no-print-directory equiv-netlist SYNTH_DESIGN=design_d.json SYNTH_DIR=$(BUILD)/synth_d \
	    EQ_NETLIST_DIR=$(ECO_DIR)/eq/round_$$round EQ_NETLIST=$(ECO_DIR)/round_$$round/6_final.v \
	    || { echo "FAIL round $$round is not proven equal to the patched RTL"; exit 1; }; \
	  echo "PASS round $$round equals the patched RTL"; \
	done
else
equiv-eco:
	@test -n "$(ECO_ROUNDS)" || { echo "No round scripts in eco/"; exit 1; }
	@test -f $(ECO_BASE_NETLIST) || { echo "No frozen base netlist at $(ECO_BASE_NETLIST)"; exit 1; }
	@for round in $(ECO_ROUNDS); do \
	  dir=$(ECO_DIR)/eq/round_$$round; \
	  test -f $(ECO_DIR)/round_$$round/6_final.v || { echo "FAIL no netlist of round $$round: run make eco"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir/in; \
	  python3 tools/drop_outputs.py $(ECO_BASE_NETLIST) $$dir/in/base.v scan_out || exit 1; \
	  python3 tools/drop_outputs.py $(ECO_DIR)/round_$$round/6_final.v $$dir/in/fec_rx.v scan_out || exit 1; \
	  sed "s|@LIBERTY@|$$(paste -sd, $(SYNTH_DIR)/liberty.txt | sed 's/,/, /g')|" tools/eqcheck/eco.yaml > $$dir/job.yaml; \
	  (cd $$dir && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	  tail -n 1 $$dir/eqcheck.out; \
	  test $$status -eq 0 || { echo "FAIL round $$round: the checker exited $$status, log in $$dir/eqcheck.out"; exit 1; }; \
	  echo "PASS round $$round equals the frozen base netlist"; \
	done
endif

# What the worst setup paths are made of (cells, Vt, drive, cell and wire delay, fanout, wire
# length), by default on the stepping's start, at its clock
ECO_MAKEUP_DIR     = $(shell realpath -m $(BUILD))/eco_makeup_$(ECO_STEPPING)
ECO_MAKEUP_INPUT  ?= $(ECO_START_ODB)
ECO_MAKEUP_LIMIT_PS ?= 30
ECO_MAKEUP_PATHS  ?= 40

.PHONY: eco-makeup
eco-makeup:
	@test -f "$(ECO_MAKEUP_INPUT)" || { echo "No database to time: $(ECO_MAKEUP_INPUT)"; exit 1; }
	rm -rf $(ECO_MAKEUP_DIR)
	mkdir -p $(ECO_MAKEUP_DIR)/flow/results/asap7/fec_rx/base
	FLIT_PERIOD_PS=$(ECO_FLIT_PS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO_MAKEUP_DIR)/flow NUM_CORES=$(ECO_THREADS) \
	  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) OPENROAD_EXE=$(LAYPNR) \
	  run RUN_SCRIPT=$(abspath scripts/path_makeup.tcl) RUN_LOG_NAME_STEM=makeup \
	  ECO_INPUT=$(ECO_MAKEUP_INPUT) SLACK_LIMIT_PS=$(ECO_MAKEUP_LIMIT_PS) PATH_COUNT=$(ECO_MAKEUP_PATHS) \
	  MAKEUP_TABLE=$(ECO_MAKEUP_DIR)/makeup.tsv FUNC_SDC=$(abspath constraints/fec_rx_func.sdc) \
	  > $(ECO_MAKEUP_DIR)/makeup.log 2>&1 || { tail -n 20 $(ECO_MAKEUP_DIR)/makeup.log; exit 1; }
	grep -E "paths under" $(ECO_MAKEUP_DIR)/makeup.log
	test -s $(ECO_MAKEUP_DIR)/makeup.tsv
