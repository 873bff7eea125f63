# synthesis and the router of this project
SYNTHESIZE = gatesyn tools/synth.tcl
ROUTER = /usr/local/bin/laypnr
# The router's hold repair also pads ends that already meet the hold margin. On the global route of trial run h3,
# with its hold buffers taken out, the register of m_axi_rdata[153] missed hold by 32 ps. The repair gave it five
# buffers and put 190 more on ends that met hold by 35 to 45 ps at FF. Told to mend only the ends that miss, it
# gave that register three and no others. The flow's scripts pass ROUTER_HOLD_ARGS to every hold repair from
# global routing on.
# The routed repair mends the ends of each class below its floor up to its margin: laypnr takes the floor as
# -hold_margin and the step to the margin after -hold_beyond.
ROUTER_SETTINGS = OPENROAD_EXE=$(ROUTER) ROUTER_HOLD_ARGS=-hold_missed_only ROUTER_HOLD_BEYOND=-hold_beyond
ROUTER_BATCH = $(ROUTER) -exit -no_init

# the simulator, four-state, for the project's own benches
# $(call SIMULATE,TOP,INCLUDE_DIRS,LIBRARY_FILES,SOURCE_FILES,PLUSARGS)
SIMULATE = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps -nospecify \
  $(addprefix +incdir+,$(2)) $(addprefix -v ,$(3)) $(4) --top $(1) $(5)

# equivalence of a stage's netlist with the source
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder of
# build with its inputs one folder below. Scan shift is held off and the tied-low scan outputs are left out.
# An x of the source, as from a read past the end of an array, may take any value in the netlist.
EQUIV_STAGE ?= 5_4_eco
EQUIV_THREADS := 8
EQUIV_WALL_S ?= 780
EQUIV_DIR = $(shell readlink -f build)/equiv/$(EQUIV_STAGE)
EQUIV_DB = $(FLOW_RESULTS)/$(EQUIV_STAGE).odb
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)
equiv_comma := ,

equiv:
	@test -f $(EQUIV_DB) || { echo "equiv: $(EQUIV_DB) is missing"; exit 1; }
	@test -f $(FLOW_RESULTS)/stages/hints.lec || { echo "equiv: $(FLOW_RESULTS)/stages is missing"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	gatesyn ref --top lrm_top $(addprefix --lib ,$(EQUIV_LIBS)) -I rtl --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/in/lrm_ref.findings -o $(EQUIV_DIR)/in/lrm_ref.v \
	  $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1

	EQUIV_DB=$(abspath $(EQUIV_DB)) EQUIV_NETLIST=$(EQUIV_DIR)/in/$(EQUIV_STAGE).v \
	  EQUIV_CHECKED=$(EQUIV_DIR)/in/$(EQUIV_STAGE)_checked.v \
	  $(ROUTER_BATCH) -threads $(EQUIV_THREADS) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(FLOW_RESULTS)/stages $(EQUIV_DIR)/in/stages

	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/lrm_ref.v', 'in/lrm_ref.v.boxes']" \
	  "  - ['in/$(EQUIV_STAGE)_checked.v', 'in/lrm_ref.v.boxes']" \
	  "verilog_design1_top: 'lrm_top'" \
	  "verilog_design2_top: 'lrm_top'" \
	  "liberty_files: [$(subst $() ,$(equiv_comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 4" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "threads: $(EQUIV_THREADS)" > $(EQUIV_DIR)/job.yaml

	cd $(EQUIV_DIR) && timeout 870 eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h Verdict $(EQUIV_DIR)/run.log; echo "equiv $(EQUIV_STAGE): exit $$status"; exit $$status
