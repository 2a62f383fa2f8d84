# PROJECT CHECKS
CHECKS := $(BUILD)/checks
MACRO_MODELS := macros/fakeram_256x128.v macros/fakeram7_256x34.v macros/fakeregfile_128x64.v
CELL_MODELS := tb/cells/icg_model.sv

.PHONY: check-tools check-four-state check-floorplan signoff-fast signoff-early model ci ci-route check-route

check-tools:
	@for tool in signoff openroad verilator python3 $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# No control output may be unknown once reset has acted; a top without a
# reset on one valid must be rejected.
check-four-state:
	@mkdir -p $(CHECKS)
	$(call simulate,-f rtl/harq_top.f $(MACRO_MODELS) $(CELL_MODELS) checks/four_state_top_tb.sv,four_state_top_tb,$(CHECKS)/four_state_top.log)
	grep "^FOUR-STATE" $(CHECKS)/four_state_top.log
	grep -q "^FOUR-STATE PASS" $(CHECKS)/four_state_top.log
	$(call simulate,tests/cases/four_state_bad_top.sv checks/four_state_top_tb.sv,four_state_top_tb,$(CHECKS)/four_state_bad.log)
	grep -q "^FOUR-STATE FAIL" $(CHECKS)/four_state_bad.log

# READ DATA CYCLES
# Every run of the top bench, around which every prior beat's last staging SRAM write must come by
# cycle 5 of its pin. A miss passes only while signoff/pending lists read_data_latency, and that row must
# go once nothing misses. A limit of four cycles must fail.
READ_LATENCY_DIR := $(CHECKS)/read_latency
READ_LATENCY_SOURCES := -f rtl/harq_top.f $(MACRO_MODELS) $(CELL_MODELS) -f tb/harq_top.f tb/top_read_latency_tb.sv
READ_LATENCY_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/harq_top.json"))["bench"]["plusargs"]))')

.PHONY: check-read-latency
check-read-latency:
	@mkdir -p $(READ_LATENCY_DIR)
	@for run in $(READ_LATENCY_RUNS); do \
	  log=$(READ_LATENCY_DIR)/run_$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  $(call simulate,$(READ_LATENCY_SOURCES) $$(echo $$run | tr ',' ' '),top_read_latency_tb,$$log) || true; \
	  echo "$$run: $$(grep -h '^FIGURE read_data_cycles\|^READ-LATENCY\|^BENCH' $$log | tr '\n' ' ')"; \
	done
	$(call simulate,$(READ_LATENCY_SOURCES) +test=workload +read_cycles=4,top_read_latency_tb,$(READ_LATENCY_DIR)/limit_4.log) || true
	grep -q "^READ-LATENCY FAIL" $(READ_LATENCY_DIR)/limit_4.log
	@missed=0; for run in $(READ_LATENCY_RUNS); do \
	  log=$(READ_LATENCY_DIR)/run_$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  grep -q "^READ-LATENCY \(PASS\|FAIL\)" $$log || { echo "$$log: no verdict"; exit 1; }; \
	  if grep "^ERROR" $$log | grep -qv "read data beat taken"; then echo "$$log: bench failed"; exit 1; fi; \
	  if grep -q "^READ-LATENCY PASS" $$log; then grep -q "^BENCH PASS" $$log || { echo "$$log: bench failed"; exit 1; }; \
	  else missed=1; fi; \
	done; \
	worst=$$(cat $(READ_LATENCY_DIR)/run_*.log | sed -n 's/^FIGURE read_data_cycles //p' | sort -n | tail -1); \
	if [ $$missed -eq 0 ] && grep -q "^read_data_latency " signoff/pending; then \
	  echo "read data: last staging write by cycle $$worst; stale row read_data_latency in signoff/pending"; exit 1; \
	elif [ $$missed -eq 0 ]; then echo "read data: last staging write by cycle $$worst"; \
	elif grep -q "^read_data_latency " signoff/pending; then echo "read data: cycle $$worst, listed in signoff/pending"; \
	else echo "read data: cycle $$worst, not listed in signoff/pending"; exit 1; fi

# Floorplan and scan targets of both placed levels, one bad slice DEF and a chain limit one flop short.
# A failed item or a negative placed slack must stand in signoff/pending with its figure. A top placement
# 300 ps short of setup, and two logic cells below the band against a made-up row of one, must fail.
check-floorplan: $(SLICE)/place.odb $(TOP)/place.odb
	@mkdir -p $(CHECKS)
	-CHECK_LEVEL=harq_slice FLOW_DIR=flow LEF_FILES="$(SLICE_LEFS)" CHECK_DEF=$(SLICE)/place.def \
	  openroad -no_init -exit flow/checks/floorplan.tcl > $(CHECKS)/floorplan_slice.log 2>&1
	-CHECK_LEVEL=harq_top FLOW_DIR=flow LEF_FILES="$(TOP_LEFS)" CHECK_DEF=$(TOP)/place.def \
	  CHECK_SLICE_DEF=$(SLICE)/place.def CHECK_SLICE_LEFS="$(SLICE_LEFS)" \
	  openroad -no_init -exit flow/checks/floorplan.tcl > $(CHECKS)/floorplan_top.log 2>&1
	grep -h "^FAIL" $(CHECKS)/floorplan_slice.log $(CHECKS)/floorplan_top.log || true
	python3 checks/misses.py --pending signoff/pending \
	  --slack harq_slice=$(SLICE)/reports/place_slack.rpt --slack harq_top=$(TOP)/reports/place_slack.rpt \
	  --check harq_slice=$(CHECKS)/floorplan_slice.log --check harq_top=$(CHECKS)/floorplan_top.log
	LEF_FILES="$(SLICE_LEFS)" CHECK_DEF=$(SLICE)/place.def BAD_DEF=$(CHECKS)/slice_pin_west.def \
	  openroad -no_init -exit tests/cases/slice_pin_west.tcl > $(CHECKS)/slice_pin_west.log 2>&1
	! CHECK_LEVEL=harq_slice FLOW_DIR=flow LEF_FILES="$(SLICE_LEFS)" CHECK_DEF=$(CHECKS)/slice_pin_west.def \
	  openroad -no_init -exit flow/checks/floorplan.tcl > $(CHECKS)/floorplan_bad.log 2>&1
	grep -q "^FAIL pin_sides" $(CHECKS)/floorplan_bad.log
	! CHECK_LEVEL=harq_top FLOW_DIR=flow LEF_FILES="$(TOP_LEFS)" CHECK_DEF=$(TOP)/place.def \
	  CHECK_SLICE_DEF=$(SLICE)/place.def CHECK_SLICE_LEFS="$(SLICE_LEFS)" CHECK_CHAIN_LIMIT=3438 \
	  openroad -no_init -exit flow/checks/floorplan.tcl > $(CHECKS)/floorplan_chain_bad.log 2>&1
	grep -q "^FAIL chain_length" $(CHECKS)/floorplan_chain_bad.log
	! python3 checks/misses.py --pending signoff/pending --slack harq_top=tests/cases/setup_lost.rpt \
	  > $(CHECKS)/place_slack_bad.log
	grep -q "^miss slack_harq_top_setup: -300.0 ps (NOT LISTED: " $(CHECKS)/place_slack_bad.log
	! python3 checks/misses.py --pending tests/cases/pending_made_up \
	  --check harq_made_up=tests/cases/floorplan_band_logic.log > $(CHECKS)/floorplan_figure_bad.log
	grep -q "^miss floorplan_harq_made_up_band_logic: .* (NOT LISTED: 1 more than the row's 1" $(CHECKS)/floorplan_figure_bad.log

# ECO BUDGETS
# The revision's constraints must give every soft-buffer port 385 ps and every
# egress output 335 ps, in the flow's reading and in mode func. A copy whose
# egress budget is left at the base's 320 ps must fail.
ECO_BAD_SDC_DIR := $(CHECKS)/eco_budget_bad
.PHONY: check-eco-budgets
check-eco-budgets:
	@mkdir -p $(ECO_BAD_SDC_DIR)
	tclsh checks/eco_budgets.tcl rtl/top/harq_top.sv constraints/harq_top_eco.sdc ""
	tclsh checks/eco_budgets.tcl rtl/top/harq_top.sv constraints/harq_top_eco.sdc func
	cp constraints/harq_top.sdc $(ECO_BAD_SDC_DIR)/
	sed 's/^set EGRESS_OUTPUT_BUDGET 335/set EGRESS_OUTPUT_BUDGET 320/' constraints/harq_top_eco.sdc > $(ECO_BAD_SDC_DIR)/harq_top_eco.sdc
	! cmp -s constraints/harq_top_eco.sdc $(ECO_BAD_SDC_DIR)/harq_top_eco.sdc
	! tclsh checks/eco_budgets.tcl rtl/top/harq_top.sv $(ECO_BAD_SDC_DIR)/harq_top_eco.sdc func > $(CHECKS)/eco_budget_bad.log
	grep -q "^ECO-BUDGET FAIL egress_data (output) 320" $(CHECKS)/eco_budget_bad.log

# FLAT TIMING
# Both levels from their final netlists and parasitics, the slice's files read at each of its eight instances,
# one session a mode and corner. A session takes about 10 GB, so FLAT_JOBS of them run at once. One more
# session, on the slice's parasitics with every capacitance ten times too large, must fail on setup inside
# the slices. A % in a file name stands for the corner.
FLAT_DIR := $(CHECKS)/flat_timing
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_SLICE_SPEF ?= $(SLICE)/final_%.spef
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final_%.spef
FLAT_SLICE_REPORT ?= $(SLICE)/reports/final_slack.rpt
FLAT_TOP_REPORT ?= $(TOP)/reports/final_slack.rpt
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
flat_libs_ss := $(SLICE_LIBS_SS)
flat_libs_ff := $(SLICE_LIBS_FF)

# Arguments: mode, corner, session name, slice parasitics. A failing session leaves its verdict in its log.
flat_session = FLAT_CORNER=$(2) SIGNOFF_MODE=$(1) FLAT_REPORT_DIR=$(FLAT_DIR)/$(3) THREADS=$(FLAT_THREADS) \
  FLAT_LIBS="$(flat_libs_$(2))" FLAT_SDC=$(TOP_SDC) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(4) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(subst %,$(2),$(FLAT_TOP_SPEF))" \
  /usr/bin/time -v -o $(FLAT_DIR)/$(3).log.time sta -no_init -no_splash -exit checks/flat_timing.tcl \
  > $(FLAT_DIR)/$(3).log 2>&1 || true

$(FLAT_DIR)/%.log: FORCE
	@mkdir -p $(FLAT_DIR)
	@echo "== flat timing $*"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$*,$(subst %,$(word 2,$(subst _, ,$*)),$(FLAT_SLICE_SPEF)))

$(FLAT_DIR)/heavy_caps.spef: FORCE
	@mkdir -p $(FLAT_DIR)
	python3 tests/cases/spef_heavy_caps.py $(subst %,ss,$(FLAT_SLICE_SPEF)) $@

$(FLAT_DIR)/heavy_caps.log: $(FLAT_DIR)/heavy_caps.spef
	@echo "== flat timing heavy_caps"
	@$(call flat_session,func,ss,heavy_caps,$<)

.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(foreach session,$(FLAT_SESSIONS) heavy_caps,$(FLAT_DIR)/$(session).log)
	python3 checks/flat_summary.py $(foreach session,$(FLAT_SESSIONS) heavy_caps,--session $(session)=$(FLAT_DIR)/$(session).log) \
	  --level harq_top=$(FLAT_TOP_REPORT) --level harq_slice=$(FLAT_SLICE_REPORT) \
	  --output $(FLAT_DIR)/summary.txt
	grep -q "^FLAT FAIL" $(FLAT_DIR)/heavy_caps.log
	grep -q "^FLAT error setup slack .* inside u_slice" $(FLAT_DIR)/heavy_caps.log
	for session in $(FLAT_SESSIONS); do grep -q "^FLAT PASS" $(FLAT_DIR)/$$session.log || exit 1; done

# Sign-off groups that need only the sources
signoff-fast:
	signoff run signoff/harq_slice.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/harq_top.toml --only lock,design,bench,mutants,coverage

# Constraints and taps of the placed levels
signoff-early: $(SLICE)/place.odb $(TOP)/place.odb
	signoff run signoff/harq_slice.toml --early $(SLICE)/place.def
	signoff run signoff/harq_top.toml --early $(TOP)/place.def

# Murphi models of the soft-buffer ordering; each variant with one rule
# switched off must fail
MODEL_DIR := $(BUILD)/model
MODEL_RULES := HOLD_SAME_BLOCK HOLD_FIRST HOLD_CONFIG DROP_CACHE
model:
	@mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck murphi/softbuf_order.m -o $(MODEL_DIR)/softbuf_order.c
	cc -O2 -mcx16 -o $(MODEL_DIR)/softbuf_order $(MODEL_DIR)/softbuf_order.c -lpthread
	$(MODEL_DIR)/softbuf_order > $(MODEL_DIR)/softbuf_order.log
	grep -q "No error found" $(MODEL_DIR)/softbuf_order.log
	for rule in $(MODEL_RULES); do \
	  sed "s/^\(  $$rule : \)true/\1false/" murphi/softbuf_order.m > $(MODEL_DIR)/without_$$rule.m; \
	  rumur --deadlock-detection stuck $(MODEL_DIR)/without_$$rule.m -o $(MODEL_DIR)/without_$$rule.c; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/without_$$rule $(MODEL_DIR)/without_$$rule.c -lpthread; \
	  ! $(MODEL_DIR)/without_$$rule > $(MODEL_DIR)/without_$$rule.log || exit 1; \
	  grep -q "error(s) found" $(MODEL_DIR)/without_$$rule.log || exit 1; \
	  echo "without $$rule: $$(grep -m1 -E 'failed' $(MODEL_DIR)/without_$$rule.log)"; \
	done
	rumur --deadlock-detection stuck murphi/inflight_pipeline.m -o $(MODEL_DIR)/inflight_pipeline.c
	cc -O2 -mcx16 -o $(MODEL_DIR)/inflight_pipeline $(MODEL_DIR)/inflight_pipeline.c -lpthread
	$(MODEL_DIR)/inflight_pipeline > $(MODEL_DIR)/inflight_pipeline.log
	grep -q "No error found" $(MODEL_DIR)/inflight_pipeline.log
	sed "s/^\(  BYPASS : \)true/\1false/" murphi/inflight_pipeline.m > $(MODEL_DIR)/without_BYPASS.m
	rumur --deadlock-detection stuck $(MODEL_DIR)/without_BYPASS.m -o $(MODEL_DIR)/without_BYPASS.c
	cc -O2 -mcx16 -o $(MODEL_DIR)/without_BYPASS $(MODEL_DIR)/without_BYPASS.c -lpthread
	! $(MODEL_DIR)/without_BYPASS > $(MODEL_DIR)/without_BYPASS.log
	grep -q "error(s) found" $(MODEL_DIR)/without_BYPASS.log
	@echo "model: all models pass and every variant fails"

# The slice from its global route to GDS and its routed views, then the top
# through its detailed route (about 50 minutes of the router), and the router's
# violations and slack of both levels against signoff/pending. The routing
# stages run without FLOW_STRICT: it stops the router at its note on a loop of
# wire that it does not count as a violation.
ci-route:
	$(MAKE) slice-final
	$(MAKE) top-route
	$(MAKE) check-route

# Made-up reports must fail: one violation that no row lists, two against a made-up row of one, and a top
# route 300 ps short of setup. The row of one must still cover one violation.
check-route: $(SLICE)/route.odb $(TOP)/route.odb
	@mkdir -p $(CHECKS)
	python3 checks/misses.py --pending signoff/pending \
	  --slack harq_slice_route=$(SLICE)/reports/route_slack.rpt --slack harq_top_route=$(TOP)/reports/route_slack.rpt \
	  --route harq_slice=$(SLICE)/reports/route_drc.rpt --route harq_top=$(TOP)/reports/route_drc.rpt
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (0.0, 0.0) - (1.0, 1.0) on Layer M2\n' > $(CHECKS)/route_drc_bad.rpt
	! python3 checks/misses.py --pending signoff/pending --route harq_made_up=$(CHECKS)/route_drc_bad.rpt
	python3 checks/misses.py --pending tests/cases/pending_made_up --route harq_made_up=$(CHECKS)/route_drc_bad.rpt
	! python3 checks/misses.py --pending tests/cases/pending_made_up \
	  --route harq_made_up=tests/cases/route_drc_two.rpt > $(CHECKS)/route_drc_figure_bad.log
	grep -q "^miss routing_harq_made_up: 2 router violations (NOT LISTED: 1 more than the row's 1" $(CHECKS)/route_drc_figure_bad.log
	! python3 checks/misses.py --pending signoff/pending --slack harq_top_route=tests/cases/setup_lost.rpt \
	  > $(CHECKS)/route_slack_bad.log
	grep -q "^miss slack_harq_top_route_setup: -300.0 ps (NOT LISTED: " $(CHECKS)/route_slack_bad.log

# The test command. The layout steps run beside the simulation steps; every
# step runs, and the last line counts them.
CI_LAYOUT_STEPS := ci-flow ci-route equiv-slice equiv-top equiv-bad signoff-early check-floorplan check-scan check-slvt
CI_SOURCE_STEPS := check-tools signoff-fast check-four-state check-read-latency check-eco-budgets
ci:
	@mkdir -p $(CHECKS)
	@( passed=0; failed=0; \
	  for step in $(CI_LAYOUT_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > $(CHECKS)/ci_$$step.log 2>&1; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); fi; \
	  done; echo "$$passed $$failed" > $(CHECKS)/ci_layout.count ) & \
	passed=0; failed=0; \
	for step in $(CI_SOURCE_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "== ci step $$step FAILED"; fi; \
	done; \
	wait; \
	for step in $(CI_LAYOUT_STEPS); do echo "== ci step $$step"; tail -n 25 $(CHECKS)/ci_$$step.log; done; \
	read layout_passed layout_failed < $(CHECKS)/ci_layout.count; \
	passed=$$((passed+layout_passed)); failed=$$((failed+layout_failed)); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
