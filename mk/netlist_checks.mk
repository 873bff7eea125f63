CHECK_DIR ?= build/ownchecks
CHECK_TIMEOUT ?= 600

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CLOCK_GATE_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := tb/macros/lrm_ram_model.sv $(filter-out tb/macros/lrm_ram_model.sv,$(wildcard tb/macros/*.sv))

# The checks take the layout as it stands and never start the flow: the newest placed or routed DEF, unless a
# DEF or a netlist is named.
NETLIST_DEF ?= $(firstword $(shell ls -t $(wildcard $(FLOW_RESULTS)/[3-6]_*.def) 2>/dev/null))
ifeq ($(origin NETLIST),undefined)
NETLIST := $(CHECK_DIR)/$(basename $(notdir $(NETLIST_DEF))).v
endif
SIM_NETLIST := $(CHECK_DIR)/sim/$(notdir $(NETLIST))

# fault planted in one macro of each kind and group, with the flag it must raise
BIST_FAULTS := u_hist.g_row[6].u_row_ram:6 u_index.g_wcb[5].u_wcb_ram:13 u_index.g_bucket[13].u_bucket_ram:29 \
  u_verify.g_pool[2].u_pool_ram:34 u_verify.g_dline[1].u_dline_ram:37 u_resolve.g_fifo[1].u_fifo_ram:41

.PHONY: netlist-checks check-netlist check-scan check-xprop check-bist-netlist

netlist-checks: check-scan check-xprop check-bist-netlist

# The kit models only the regular threshold cells, so the simulated copy names those for every threshold. The
# function is the same.
check-netlist:
	@mkdir -p $(CHECK_DIR)/sim
ifeq ($(origin NETLIST),file)
	@test -n "$(NETLIST_DEF)" -a -f "$(NETLIST_DEF)" || { echo "no placed or routed DEF in $(FLOW_RESULTS)"; exit 1; }
	@if [ ! -s $(NETLIST) ] || [ $(NETLIST_DEF) -nt $(NETLIST) ] || [ scripts/write_netlist.tcl -nt $(NETLIST) ]; then \
	  echo "netlist from $(NETLIST_DEF)"; \
	  NETLIST_DEF=$(NETLIST_DEF) NETLIST_OUT=$(NETLIST).part openroad -no_init -no_splash -exit -threads 4 \
	    scripts/write_netlist.tcl > $(NETLIST:.v=_netlist.log) 2>&1 || { tail -20 $(NETLIST:.v=_netlist.log); exit 1; }; \
	  mv $(NETLIST).part $(NETLIST); \
	fi
endif
	@test -s $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@if [ ! -s $(SIM_NETLIST) ] || [ $(NETLIST) -nt $(SIM_NETLIST) ]; then \
	  sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(NETLIST) > $(SIM_NETLIST); \
	fi
	@echo "checking $(NETLIST)"

check-scan: check-netlist
	$(PYTHON) scripts/scan_chains.py $(NETLIST) --plusargs $(CHECK_DIR)/chains.txt > $(CHECK_DIR)/scan_trace.log; \
	  status=$$?; cat $(CHECK_DIR)/scan_trace.log; exit $$status
	timeout $(CHECK_TIMEOUT) $(call SIMULATE,scan_shift_tb,tests/common,$(CELL_MODELS) $(MACRO_MODELS), \
	  $(SIM_NETLIST) tests/scan/scan_shift_tb.sv,$$(cat $(CHECK_DIR)/chains.txt)) > $(CHECK_DIR)/scan_shift.log 2>&1; \
	  status=$$?; tail -20 $(CHECK_DIR)/scan_shift.log; exit $$status
	grep -q "^SCAN SHIFT PASS" $(CHECK_DIR)/scan_shift.log

check-xprop: check-netlist
	@echo "x propagation on the RTL"
	timeout $(CHECK_TIMEOUT) $(call SIMULATE,xprop_tb,rtl tests/common,$(CLOCK_GATE_MODEL) $(MACRO_MODELS), \
	  $(RTL_FILES) tests/xprop/xprop_tb.sv,) > $(CHECK_DIR)/xprop_rtl.log 2>&1; \
	  status=$$?; grep -v warning $(CHECK_DIR)/xprop_rtl.log | tail -20; exit $$status
	grep -q "^XPROP PASS" $(CHECK_DIR)/xprop_rtl.log
	@echo "x propagation on $(NETLIST)"
	timeout $(CHECK_TIMEOUT) $(call SIMULATE,xprop_tb,tests/common,$(CELL_MODELS) $(MACRO_MODELS), \
	  $(SIM_NETLIST) tests/xprop/xprop_tb.sv,) > $(CHECK_DIR)/xprop_netlist.log 2>&1; \
	  status=$$?; tail -20 $(CHECK_DIR)/xprop_netlist.log; exit $$status
	grep -q "^XPROP PASS" $(CHECK_DIR)/xprop_netlist.log

check-bist-netlist: check-netlist
	@set -f; failed=0; \
	for run in none:-1 $(BIST_FAULTS); do \
	  macro=$${run%:*}; flag=$${run#*:}; plant=""; log=$(CHECK_DIR)/bist_clean.log; \
	  [ "$$macro" = none ] || { plant="+ram_fault=$$macro"; log=$(CHECK_DIR)/bist_flag$$flag.log; }; \
	  timeout $(CHECK_TIMEOUT) $(call SIMULATE,bist_netlist_tb,tests/common,$(CELL_MODELS) $(MACRO_MODELS), \
	    $(SIM_NETLIST) tests/bist/bist_netlist_tb.sv,$${plant:+"$$plant"} +expect_fail=$$flag) > $$log 2>&1 \
	    && grep -q "^BIST NETLIST PASS" $$log || { failed=$$((failed + 1)); tail -8 $$log; }; \
	  echo "fault $$macro, expected flag $$flag: $$(grep -h '^BIST NETLIST' $$log || echo 'no verdict')"; \
	done; \
	exit $$failed
