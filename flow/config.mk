export DESIGN_NAME = lrm_top
export DESIGN_NICKNAME = lrm
export PLATFORM = asap7
export FLOW_VARIANT = base

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export VERILOG_FILES = $(PROJECT_DIR)/rtl/lrm_pkg.sv $(filter-out %/lrm_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/lrm_flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/lrm_flow.sdc

# cells and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export MACROS = fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline frozen with the RTL at 398.952 x 249.480 um, the size that 62% of the L-shaped core gave for the frozen
# netlist; the utilization stays as the figure the width came from.
export OUTLINE_UTILIZATION = 62
export OUTLINE_WIDTH = 398.952
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 30

# routing layers, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# repair
export TNS_END_PERCENT = 100
# Hold is repaired once, after global routing, where the tree has been balanced. The repair after the clock tree
# works on placement estimates, before the tree's branches, port registers and macros are balanced, and 10,317 of
# the release layout's 16,402 hold buffers came from it. Its hold margin of -1000 ps lets every slack pass.
# The margin after global routing covers the drop in FF hold from global route to the extracted routed layout on
# the release layout's ends within 25 ps of failing: 0.2 ps at the median, 3.9 ps at the 1st percentile and
# 9.0 ps at most (3.9 ps at SS). The routed repair mends the few that fall further.
export HOLD_SLACK_MARGIN = -1000
export GRT_HOLD_SLACK_MARGIN = 4
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/power.tcl
