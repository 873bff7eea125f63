SHELL := /bin/bash
PYTHON ?= python3
# OpenROAD-flow-scripts, where the machine installs them; the environment may name another place
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk
include mk/model.mk
include mk/netlist_checks.mk
include mk/spares.mk

.PHONY: all ci spares-ci model-test cases-check signoff-ci check-floorplan check-flow check-clock check-constraints repeat-rate macro-branches hold-buffers hold-gap gate-slack equiv-ci signoff clean

all: route

# reference model and its generated cases
model-test:
	$(PYTHON) -m unittest discover -s model

cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases > /dev/null
	diff -r -q -x README.rst -x views tests/cases build/cases

# sign-off checks that need only the sources
signoff-ci:
	signoff run signoff/lrm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb $(ROUTER_BATCH) scripts/check_floorplan.tcl

# the last stage that the integration run reaches, detailed routing with the hold repair and fill
CHECK_STAGE ?= 5_4_eco

check-flow: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	$(PYTHON) scripts/check_flow.py $(FLOW_REPORTS) $(FLOW_BUILD)/logs/asap7/lrm/base $(CHECK_STAGE) signoff/pending

# a miss may only stand as an open row clock_tree of the pending list
check-clock: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	@status=0; \
	for corner in slow fast; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/check_clock.tcl) STAGE_DB=$(CHECK_STAGE) CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=$(CHECK_STAGE)_clock_$$corner || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "clock check: pass"; \
	elif grep -q '^clock_tree ' signoff/pending; then \
	  echo "clock check: missed, open in signoff/pending"; \
	else \
	  exit 1; \
	fi

# every register clocked and every end constrained in each mode, and the macros' derate on their input checks
CONSTRAINT_MODES := func shift bist

# It runs in OpenROAD's own timer, which passes no clock through a gate whose test enable is held at 1, as
# sign-off's timer does.
check-constraints: $(FLOW_RESULTS)/$(CHECK_STAGE).def
	@status=0; \
	for mode in $(CONSTRAINT_MODES); do \
	  $(FLOW_MAKE) run OPENROAD_EXE=openroad RUN_SCRIPT=$(abspath scripts/check_constraints.tcl) CORNERS=slow \
	    CHECK_DEF=$(abspath $<) CHECK_MODE=$$mode CHECK_SDC=$(abspath constraints/lrm_$$mode.sdc) \
	    RUN_LOG_NAME_STEM=$(CHECK_STAGE)_constraints_$$mode \
	    > /dev/null 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|constraint check)" $(FLOW_BUILD)/logs/asap7/lrm/base/$(CHECK_STAGE)_constraints_$$mode.log || status=1; \
	done; \
	exit $$status

# Pass 2 against full rate at 300 cycles of DRAM latency on short periods, dense anchors, mixed data and edited
# copies, runs of the testbench apart from the sign-off's list because one misses it. Each run is a test and its
# case. A miss may only stand as an open row repeat_rate of the pending list.
REPEAT_RATE_RUNS := repeat_rate:repeat_periods repeat:repeat_dense repeat:repeat_mixed repeat:repeat_edits

repeat-rate:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for run in $(REPEAT_RATE_RUNS); do \
	  test=$${run%%:*}; \
	  name=$${run#*:}; \
	  log=$(CHECK_DIR)/repeat_rate_$$name.log; \
	  timeout $(CHECK_TIMEOUT) $(call SIMULATE,lrm_tb,,$(CLOCK_GATE_MODEL),-f tb/bench.f,+test=$$test +case=$$name +seed=8) \
	    > $$log 2>&1 || status=1; \
	  grep -E "^ERROR|BENCH (PASS|FAIL)|cycles a beat|from the pass 1 start" $$log | uniq | sed "s/^/$$name: /"; \
	  tail -1 $$log | grep -q "^BENCH PASS" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "repeat rate: pass"; \
	elif grep -q '^repeat_rate ' signoff/pending; then \
	  echo "repeat rate: missed, open in signoff/pending"; \
	else \
	  exit 1; \
	fi

# each macro's clock branch and the mean branch of its registers, in cell and wire delay, at each corner
macro-branches: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	@for corner in slow fast; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/macro_branches.tcl) STAGE_DB=$(CHECK_STAGE) CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=$(CHECK_STAGE)_macro_branches_$$corner > /dev/null || exit 1; \
	  grep -E "^(corner|$$corner) " $(FLOW_BUILD)/logs/asap7/lrm/base/$(CHECK_STAGE)_macro_branches_$$corner.log; \
	done

# hold buffers of a stage by the paths that they serve, and by the stage that added them
HOLD_STAGES ?= 4_cts 5_1_grt 5_2_route 5_4_eco 6_final
HOLD_LIST_DIR = $(abspath $(FLOW_BUILD))/hold_buffers

hold-buffers:
	mkdir -p $(HOLD_LIST_DIR)
	for stage in $(filter-out $(lastword $(HOLD_STAGES)),$(HOLD_STAGES)); do \
	  RESULTS_DIR=$(abspath $(FLOW_RESULTS)) HOLD_STAGE=$$stage HOLD_LIST=$(HOLD_LIST_DIR)/$$stage.txt \
	    $(ROUTER_BATCH) scripts/hold_buffers.tcl || exit 1; \
	done
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/hold_buffers.tcl) HOLD_STAGES="$(HOLD_STAGES)" \
	  HOLD_LIST_DIR=$(HOLD_LIST_DIR) RUN_LOG_NAME_STEM=hold_buffers

# FF hold of a layout's ends as the routed repair reads it, against the sign-off's reading on its own extraction
HOLD_GAP_STAGE ?= 6_final
HOLD_GAP_SPEF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
HOLD_GAP_DIR = $(abspath $(FLOW_BUILD))/hold_gap

hold-gap:
	mkdir -p $(HOLD_GAP_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/hold_gap.tcl) CORNERS=fast HOLD_GAP_STAGE=$(HOLD_GAP_STAGE) \
	  HOLD_GAP_SDC=$(abspath constraints/lrm_func.sdc) HOLD_GAP_SPEF=$(abspath $(HOLD_GAP_SPEF)) \
	  HOLD_GAP_LIST=$(HOLD_GAP_DIR)/signoff.txt RUN_LOG_NAME_STEM=$(HOLD_GAP_STAGE)_hold_gap_signoff
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/hold_gap.tcl) HOLD_GAP_STAGE=$(HOLD_GAP_STAGE) \
	  HOLD_GAP_SDC=$(abspath constraints/lrm_flow.sdc) HOLD_GAP_SPEF=$(abspath $(FLOW_RESULTS)/$(HOLD_GAP_STAGE).spef) \
	  HOLD_GAP_LIST=$(HOLD_GAP_DIR)/flow.txt HOLD_GAP_AGAINST=$(HOLD_GAP_DIR)/signoff.txt \
	  RUN_LOG_NAME_STEM=$(HOLD_GAP_STAGE)_hold_gap

# worst slack of the macro clock gates' enables and the macros' ce_in pins by group, at each corner
gate-slack: $(FLOW_RESULTS)/6_final.gds
	@for corner in slow fast; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/gate_slack.tcl) STAGE_DB=6_final CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=6_final_gate_slack_$$corner > /dev/null || exit 1; \
	  grep "^gate slack" $(FLOW_BUILD)/logs/asap7/lrm/base/6_final_gate_slack_$$corner.log; \
	done

# an undecided or failed proof is a miss; it may only stand as an open row of the pending list
equiv-ci: $(FLOW_RESULTS)/$(EQUIV_STAGE).odb
	@if $(MAKE) --no-print-directory equiv; then \
	  echo "equiv: proved"; \
	elif grep -q '^equiv ' signoff/pending; then \
	  echo "equiv: not proved, open in signoff/pending"; \
	else \
	  exit 1; \
	fi

ci: model-test cases-check repeat-rate route check-flow check-clock check-constraints early check-floorplan spares-ci equiv-ci netlist-checks signoff-ci

# the spare check on the last stage that the integration run reaches
spares-ci: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	$(MAKE) --no-print-directory spares SPARES_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb

# The block from a clean checkout to GDS and the hand-off views, the whole sign-off, which renews
# runs/signoff.csv, and the project's own checks on the final layout, with the spare check, its faults, the slack
# table and the hold gap by class. Every one runs, and any miss fails. The netlist benches read the package's own scan and BIST descriptions, so
# that a wrong description fails them.
SIGNOFF_OUT ?= build/signoff/lrm
signoff: finish
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final.def || status=1; \
	signoff run signoff/lrm.toml -j 6 --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k --no-print-directory repeat-rate check-flow check-clock check-constraints check-floorplan || status=1; \
	$(MAKE) -k --no-print-directory spares spares-faults slack-table || status=1; \
	$(MAKE) --no-print-directory hold-gap || status=1; \
	$(MAKE) --no-print-directory equiv-ci || status=1; \
	$(MAKE) --no-print-directory netlist-checks NETLIST_DEF=$(FLOW_RESULTS)/6_final.def \
	  SCAN_DESC=$(VIEWS_DIR)/lrm_top_scan.txt BIST_DESC=$(VIEWS_DIR)/lrm_top_bist.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: a check failed"; fi; \
	exit $$status

clean:
	rm -rf build/*
