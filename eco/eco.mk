# ECO 1 of release 1.3: the patched copy of the sources, its synthesis, and the script stages that edit release
# 1.2's final routed database. Every result stands in build/eco1, and release 1.2's own build is only read.
ECO_BUILD := build/eco1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/lrm/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/lrm/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/lrm/base
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_COPIED := rtl tb tests model design.json
ECO_OUT ?= build/signoff/lrm_eco1

ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_FLOW)) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTER_SETTINGS) \
  ECO_CONE=$(abspath $(ECO_BUILD)/cone.tcl) FLOW_SCRIPTS=$(abspath flow)

# like the flow's stages, each ECO step reruns only when the content of its inputs changes
define eco_stamp
$(ECO_BUILD)/sums/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO_SOURCE_INPUTS := $(sort $(shell find $(ECO_COPIED) -type f 2>/dev/null)) eco/eco1.patch eco/eco1_design.py
$(eval $(call eco_stamp,source,$(ECO_SOURCE_INPUTS)))
$(eval $(call eco_stamp,synth,$(ECO_BUILD)/sums/source.sum tools/synth.tcl constraints/lrm_flow.sdc))
$(eval $(call eco_stamp,start,$(FLOW_BUILD)/sums/finish.sum))
$(eval $(call eco_stamp,logic,$(ECO_BUILD)/sums/start.sum $(ECO_BUILD)/sums/synth.sum eco/eco1_cone.py \
  eco/eco1_logic.tcl flow/grt_pre.tcl flow/geometry.tcl))
$(eval $(call eco_stamp,repair,$(ECO_BUILD)/sums/logic.sum eco/eco1_repair.tcl))
$(eval $(call eco_stamp,finish,$(ECO_BUILD)/sums/repair.sum eco/eco1_finish.tcl $(FINISH_INPUTS)))

.PHONY: eco-source eco-synth eco eco-views eco-checks eco-signoff-ci eco-ci eco-pictures signoff-eco

eco-source: $(ECO_BUILD)/source.done
eco-synth: $(ECO_SYNTH)/1_2_yosys.v
eco: $(ECO_RESULTS)/6_final.gds

# the copy holds the sources that the patch changes, and its design description points at the copy
$(ECO_BUILD)/source.done: $(ECO_BUILD)/sums/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < eco/eco1.patch
	$(PYTHON) eco/eco1_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)
	touch $@

$(ECO_SYNTH)/1_2_yosys.v: $(ECO_BUILD)/source.done $(ECO_BUILD)/sums/synth.sum
	@mkdir -p $(ECO_SYNTH)
	RESULTS_DIR=$(abspath $(ECO_SYNTH)) REPORTS_DIR=$(abspath $(ECO_SYNTH)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  MACROS="fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256" \
	  DESIGN_NAME=lrm_top DESIGN_FILES="$(ECO_RTL_FILES)" NUM_CORES=$(FLOW_THREADS) \
	  $(SYNTHESIZE) > $(ECO_BUILD)/synth.log 2>&1

# the new registers' cones, as synthesis gave them
$(ECO_BUILD)/cone.tcl: $(ECO_SYNTH)/1_2_yosys.v eco/eco1_cone.py
	$(PYTHON) eco/eco1_cone.py $< 'u_tail\.match_bytes\[' --out $@ > $(ECO_BUILD)/cone.log
	cat $(ECO_BUILD)/cone.log

# The release's rules, run again on the ECO's build folder for its views and checks, stand for that folder's
# results there, so the ECO's own rules are left out of such a run.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

# release 1.2's final database and its constraints are the ECO's start
$(ECO_RESULTS)/eco1_0_start.odb: $(FLOW_RESULTS)/6_final.gds $(ECO_BUILD)/sums/start.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco1_0_start.sdc

# the new logic, placed, and routed on the touched nets alone; the placed database is kept as eco1_1_logic.odb
$(ECO_RESULTS)/eco1_2_route.odb: $(ECO_RESULTS)/eco1_0_start.odb $(ECO_BUILD)/cone.tcl $(ECO_BUILD)/sums/logic.sum
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco1_logic.tcl) RUN_LOG_NAME_STEM=eco1_1_logic

$(ECO_RESULTS)/eco1_3_repair.odb: $(ECO_RESULTS)/eco1_2_route.odb $(ECO_BUILD)/sums/repair.sum
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco1_repair.tcl) RUN_LOG_NAME_STEM=eco1_3_repair

# fill, the final report on extracted wires, the GDS with its L-shaped boundary, the DEF and the drop
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/eco1_3_repair.odb $(ECO_BUILD)/sums/finish.sum
	rm -f $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco1_finish.tcl) RUN_LOG_NAME_STEM=eco1_4_finish
	cp $(ECO_RESULTS)/eco1_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco1_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW_MAKE) do-6_report
	$(ECO_FLOW_MAKE) do-gds
	$(PYTHON) scripts/gds_outline.py $@ || { rm -f $@; exit 1; }
	# the stage report counts the markers of the last detailed route, which it finds under the repair's name
	if [ -f $(ECO_REPORTS)/eco1_3_repair_drc.rpt ]; then \
	  cp $(ECO_REPORTS)/eco1_3_repair_drc.rpt $(ECO_REPORTS)/5_4_eco_drc.rpt; \
	else \
	  cp $(ECO_REPORTS)/eco1_2_route_drc.rpt $(ECO_REPORTS)/5_4_eco_drc.rpt; \
	fi
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report.tcl) STAGE_DB=6_final RUN_LOG_NAME_STEM=6_final_report
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/ir.tcl) STAGE_DB=6_final RUN_LOG_NAME_STEM=6_final_ir

endif

# The hand-off views and the project's own checks run on the ECO layout through the release's own rules, pointed
# at the ECO's build folder. The rules' first prerequisites are marked as made, so that nothing of release 1.2's
# flow is started there.
ECO_ON = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(abspath $(ECO_RESULTS)/6_final.gds) \
  -o $(ECO_RESULTS)/6_final.gds -o $(ECO_RESULTS)/6_final.odb

eco-views: $(ECO_RESULTS)/6_final.gds
	$(ECO_ON) views

eco-checks: $(ECO_RESULTS)/6_final.gds
	@status=0; \
	$(ECO_ON) check-flow CHECK_STAGE=6_final || status=1; \
	$(ECO_ON) check-clock CHECK_STAGE=6_final || status=1; \
	CHECK_DB=$(ECO_RESULTS)/6_final.odb $(ROUTER_BATCH) scripts/check_floorplan.tcl || status=1; \
	$(ECO_ON) gate-slack || status=1; \
	rm -rf $(ECO_RESULTS)/stages && cp -r $(ECO_SYNTH)/stages $(ECO_RESULTS)/stages; \
	$(ECO_ON) equiv-ci EQUIV_STAGE=6_final EQUIV_DIR=$(shell readlink -f build)/eco1/equiv \
	  RTL_FILES="$(ECO_RTL_FILES)" || status=1; \
	$(ECO_ON) netlist-checks CHECK_DIR=$(ECO_BUILD)/ownchecks RTL_FILES="$(ECO_RTL_FILES)" \
	  NETLIST_DEF=$(ECO_RESULTS)/6_final.def SCAN_DESC=$(ECO_FLOW)/views/lrm_top_scan.txt \
	  BIST_DESC=$(ECO_FLOW)/views/lrm_top_bist.txt || status=1; \
	$(MAKE) --no-print-directory eco-bench-faults || status=1; \
	exit $$status

# the ECO layout in CI, held to what the integration run allows
eco-ci: $(ECO_RESULTS)/6_final.gds
	$(ECO_ON) check-flow CHECK_STAGE=6_final

# the ECO configuration's sources and bench, as CI runs them
eco-signoff-ci: $(ECO_BUILD)/source.done
	signoff run signoff/lrm_eco1.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco1

# the whole sign-off of the ECO layout and the project's own checks on it
signoff-eco: eco
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run signoff/lrm_eco1.toml -j 6 --record --out $(ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# the ECO layout with the cells that the ECO added marked, over the whole die and around them
eco-pictures: $(ECO_RESULTS)/6_final.gds
	$(PYTHON) eco/eco1_picture.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def doc/images/eco1.png \
	  $(PICTURE_LEFS)

# The bench must fail on a wrong count: the patched RTL with the count's add removed, and with the lower half's
# carry taken only on the next match record, so that the last one's carry is lost. Each variant runs in a copy of
# the patched sources, on the run that shows it, and passes only if the bench fails with its status message.
ECO_FAULTS := no_add:+test=workload carry_dropped:+test=review+case=review_carry+seed=10
ECO_BENCH_FILES = tb/lrm_tb_pkg.sv tb/lrm_tb_handshake.sv tb/lrm_tb_stream.sv tb/lrm_tb_memory.sv \
  tb/lrm_tb_tokens.sv tb/lrm_tb.sv

.PHONY: eco-bench-faults
eco-bench-faults: $(ECO_BUILD)/source.done
	@for fault in $(ECO_FAULTS); do \
	  name=$${fault%%:*}; plusargs=$$(echo $${fault#*:} | tr + ' ' | sed 's/ / +/g'); \
	  copy=$(ECO_BUILD)/fault_$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $$copy/ || exit 1; \
	  sed -n '/^--- /,$$p' eco/eco1_fault_$$name.patch | patch -p1 -s -d $$copy || exit 1; \
	  timeout $(CHECK_TIMEOUT) $(call SIMULATE,lrm_tb,$$copy/rtl $$copy/tb,$(CLOCK_GATE_MODEL) \
	    $(addprefix $$copy/,$(MACRO_MODELS)),$(addprefix $$copy/,$(RTL_FILES) $(ECO_BENCH_FILES)), \
	    $$plusargs +cases=$(ECO_SOURCE)/tests/cases) > $$copy/bench.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "the match records add up to" $$copy/bench.log; then \
	    echo "eco fault $$name: caught, exit $$status"; grep -m1 "the match records add up to" $$copy/bench.log; \
	  else \
	    echo "eco fault $$name: not caught, exit $$status"; tail -5 $$copy/bench.log; exit 1; \
	  fi; \
	done
