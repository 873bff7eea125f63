FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/lrm/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/lrm/base
FLOW_THREADS := 8

# the platform overwrites DONT_USE_CELLS from the design's settings, so it goes on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* ASYNC_DFF* DFFASRHQN* DFFLQ*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTER_SETTINGS)

RTL_FILES := rtl/lrm_pkg.sv $(filter-out rtl/lrm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INPUTS := $(RTL_FILES) $(wildcard rtl/*.svh) $(wildcard constraints/*.sdc) $(wildcard tools/*.tcl)
FLOORPLAN_INPUTS := flow/config.mk flow/geometry.tcl flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/regions.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/spares.tcl
PLACE_INPUTS := flow/scan_stitch.tcl flow/report.tcl
CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl
GRT_INPUTS := flow/grt_pre.tcl
ECO_INPUTS := flow/eco.tcl flow/hold_classes.tcl flow/grt_pre.tcl flow/geometry.tcl flow/clock_balance.tcl
FINISH_INPUTS := flow/power.tcl scripts/gds_outline.py

# A stage reruns only when the content of its inputs changes: each keeps a checksum of its inputs, which is
# rewritten only when it differs, and make goes by the date of that file.
define content_stamp
$(FLOW_BUILD)/sums/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE synth floorplan place cts grt route eco finish early ir flow-times pictures views
FORCE:

$(eval $(call content_stamp,synth,$(RTL_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOW_RESULTS)/1_2_yosys.v $(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/sums/floorplan.sum $(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/sums/place.sum $(CTS_INPUTS)))
$(eval $(call content_stamp,grt,$(FLOW_BUILD)/sums/cts.sum $(GRT_INPUTS)))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/sums/grt.sum))
$(eval $(call content_stamp,eco,$(FLOW_BUILD)/sums/route.sum $(ECO_INPUTS)))
$(eval $(call content_stamp,finish,$(FLOW_BUILD)/sums/eco.sum $(FINISH_INPUTS)))

synth: $(FLOW_RESULTS)/1_2_yosys.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_4_eco.odb
finish: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_BUILD)/sums/synth.sum
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  MACROS="fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256" \
	  DESIGN_NAME=lrm_top DESIGN_FILES="$(RTL_FILES)" NUM_CORES=$(FLOW_THREADS) \
	  $(SYNTHESIZE) > $(FLOW_BUILD)/synth.log 2>&1
	echo "source $(abspath constraints/lrm_flow.sdc)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_REPORTS)/synth_units.txt $(FLOW_BUILD)/synth_units.txt

# Each stage removes its own DEF or writes it afresh, so that a DEF never outlives its database.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/sums/floorplan.sum
	rm -f $(FLOW_RESULTS)/2_floorplan.def
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/sums/place.sum
	rm -f $(FLOW_RESULTS)/3_place.def
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report.tcl) STAGE_DB=3_place RUN_LOG_NAME_STEM=3_place_report

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/sums/cts.sum
	rm -f $(FLOW_RESULTS)/4_cts.def
	$(FLOW_MAKE) do-cts
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report.tcl) STAGE_DB=4_cts RUN_LOG_NAME_STEM=4_cts_report

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/sums/grt.sum
	rm -f $(FLOW_RESULTS)/5_1_grt.def
	$(FLOW_MAKE) do-grt
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report.tcl) STAGE_DB=5_1_grt RUN_LOG_NAME_STEM=5_1_grt_report

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/sums/route.sum
	rm -f $(FLOW_RESULTS)/5_route.def
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report.tcl) STAGE_DB=5_route RUN_LOG_NAME_STEM=5_route_report

# Hold is mended on the routed and extracted layout, and the routing is completed around the new cells.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/sums/eco.sum
	rm -f $(FLOW_RESULTS)/5_4_eco.def
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) STAGE_DB=5_route RUN_LOG_NAME_STEM=5_4_eco
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report.tcl) STAGE_DB=5_4_eco RUN_LOG_NAME_STEM=5_4_eco_report

# The finish takes the repaired layout, which has its fill already, in place of the routed one. The final
# report times both corners on extracted parasitics, and the drop is estimated on the routed grid. The database
# keeps the rectangular die, over which the sign-off measures the frozen area, so the GDS gets the L-shaped
# boundary after streaming. A GDS whose boundary could not be cut is removed, so that it never passes as made.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_BUILD)/sums/finish.sum
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) do-6_final.sdc do-6_report elapsed
	$(FLOW_MAKE) do-gds
	$(PYTHON) scripts/gds_outline.py $@ || { rm -f $@; exit 1; }
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report.tcl) STAGE_DB=6_final RUN_LOG_NAME_STEM=6_final_report
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/ir.tcl) STAGE_DB=6_final RUN_LOG_NAME_STEM=6_final_ir

# Hand-off views of the final layout in build/flow/views: a timing view for each corner, each written in a
# session of its own, the LEF abstract, the constraints of each mode as timed, the GDS, the netlist, the SPEF and
# the scan and BIST descriptions.
# The views check then holds them to each other and to the frozen outline, and the abstract's pins to release
# 1.2's in name, layer, place and order.
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_PINS := tests/cases/views/release_1_2_pins.txt
views: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in slow fast; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    VIEWS_SDC=$(abspath constraints/lrm_func.sdc) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(PYTHON) scripts/lef_notch.py $(VIEWS_DIR)/lrm_top.lef 398.952 249.480
	for mode in func shift bist; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/views_sdc.tcl) CORNERS=slow VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    VIEWS_MODE=$$mode VIEWS_SDC=$(abspath constraints/lrm_$$mode.sdc) RUN_LOG_NAME_STEM=views_$$mode || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/lrm_top.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/lrm_top.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/lrm_top.spef
	$(PYTHON) scripts/scan_chains.py $(VIEWS_DIR)/lrm_top.v --description $(VIEWS_DIR)/lrm_top_scan.txt
	$(PYTHON) scripts/bist_description.py $(VIEWS_DIR)/lrm_top.v $(VIEWS_DIR)/lrm_top_bist.txt
	ls -l $(VIEWS_DIR)
	status=0; \
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR) 398.952 249.480 signoff/lrm.toml || status=1; \
	$(PYTHON) scripts/pin_table.py $(VIEWS_DIR)/lrm_top.lef 398.952 249.480 --against $(VIEWS_PINS) || status=1; \
	exit $$status

# A stage's database as DEF, for pictures, checks and early sign-off. The rule takes the database as it stands
# and builds it only when it is missing, so that asking for a DEF never reruns a stage because the RTL moved on.
$(FLOW_RESULTS)/%.def:
	test -f $(FLOW_RESULTS)/$*.odb || $(MAKE) --no-print-directory FLOW_BUILD=$(FLOW_BUILD) $(FLOW_RESULTS)/$*.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report.tcl) STAGE_DB=$* RUN_LOG_NAME_STEM=$*_report

# constraints and taps on the placed layout, with scan stitched
EARLY_OUT ?= build/signoff/early
early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/lrm.toml --early $< --out $(EARLY_OUT)

# static drop estimate on a stage with a clock tree, by default the global route
IR_STAGE ?= 5_1_grt
ir:
	test -f $(FLOW_RESULTS)/$(IR_STAGE).odb || $(MAKE) --no-print-directory FLOW_BUILD=$(FLOW_BUILD) $(FLOW_RESULTS)/$(IR_STAGE).odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/ir.tcl) STAGE_DB=$(IR_STAGE) RUN_LOG_NAME_STEM=$(IR_STAGE)_ir

# wall time and peak memory of each step, from the logs
flow-times:
	$(FLOW_MAKE) elapsed

# the pictures of the final layout in doc/images: all layers, the macros and outline alone, the placement
# with its cells shaded by unit, and the spare cells over the rest
PICTURE_DEF ?= $(FLOW_RESULTS)/6_final.def
PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(foreach vt,R L SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(PICTURE_LEF_DIR)/$(macro).lef)
pictures:
	test -f $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=doc/images/layout.png PICTURE_NETS=1 \
	  openroad -no_init -no_splash -exit -threads 4 flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=doc/images/macros.png PICTURE_NETS=0 \
	  openroad -no_init -no_splash -exit -threads 4 flow/picture.tcl
	$(PYTHON) scripts/placement_picture.py $(PICTURE_DEF) doc/images/placement.png $(PICTURE_LEFS)
	$(PYTHON) scripts/spares_picture.py $(PICTURE_DEF) doc/images/spares.png $(PICTURE_LEFS)
