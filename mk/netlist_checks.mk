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

# The BIST description is written from the netlist unless one is named. A fault is planted in every macro that
# it lists, or with BIST_PLANT=ends only in the first and last macro of each function.
BIST_DESC ?= $(CHECK_DIR)/lrm_top_bist.txt
BIST_PLANT ?= all
BIST_FAULTS = awk -v plant=$(BIST_PLANT) '$$1 == "flag" { if (plant == "all") print $$2 ":" $$3; \
  else { if (!($$5 in first)) { first[$$5] = $$2 ":" $$3; order[++count] = $$5 } last[$$5] = $$2 ":" $$3 } } \
  END { for (i = 1; i <= count; i++) { print first[order[i]]; if (last[order[i]] != first[order[i]]) \
  print last[order[i]] } }' $(BIST_DESC)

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

# The scan description is written from the netlist, unless one is named, which is then read as given.
SCAN_DESC ?= $(CHECK_DIR)/lrm_top_scan.txt
SCAN_FLOPS := $(CHECK_DIR)/scan_flops.svh

check-scan: check-netlist
ifeq ($(origin SCAN_DESC),file)
	$(PYTHON) scripts/scan_chains.py $(NETLIST) --description $(SCAN_DESC) > $(CHECK_DIR)/scan_trace.log; \
	  status=$$?; cat $(CHECK_DIR)/scan_trace.log; exit $$status
else
	@test -s $(SCAN_DESC) || { echo "no scan description $(SCAN_DESC)"; exit 1; }
	$(PYTHON) scripts/scan_chains.py $(NETLIST) > $(CHECK_DIR)/scan_trace.log; \
	  status=$$?; cat $(CHECK_DIR)/scan_trace.log; exit $$status
endif
	$(PYTHON) scripts/scan_chains.py --from-description $(SCAN_DESC) --bench-include $(SCAN_FLOPS)
	timeout $(CHECK_TIMEOUT) $(call SIMULATE,scan_shift_tb,tests/common $(CHECK_DIR),$(CELL_MODELS) $(MACRO_MODELS), \
	  $(SIM_NETLIST) tests/scan/scan_shift_tb.sv,+scan_description=$(SCAN_DESC)) > $(CHECK_DIR)/scan_shift.log 2>&1; \
	  status=$$?; tail -22 $(CHECK_DIR)/scan_shift.log; exit $$status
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
ifeq ($(origin BIST_DESC),file)
	$(PYTHON) scripts/bist_description.py $(NETLIST) $(BIST_DESC)
endif
	@test -s $(BIST_DESC) || { echo "no BIST description $(BIST_DESC)"; exit 1; }
	@set -f; failed=0; faults=$$($(BIST_FAULTS)); \
	[ -n "$$faults" ] || { echo "no macro to plant a fault in from $(BIST_DESC)"; exit 1; }; \
	for run in none:none $$faults; do \
	  flag=$${run%%:*}; macro=$${run#*:}; plant=""; log=$(CHECK_DIR)/bist_clean.log; \
	  [ "$$macro" = none ] || { plant="+ram_fault=$$macro"; log=$(CHECK_DIR)/bist_flag$$flag.log; }; \
	  timeout $(CHECK_TIMEOUT) $(call SIMULATE,bist_netlist_tb,tests/common,$(CELL_MODELS) $(MACRO_MODELS), \
	    $(SIM_NETLIST) tests/bist/bist_netlist_tb.sv,$${plant:+"$$plant"} +bist_description=$(BIST_DESC)) \
	    > $$log 2>&1 && grep -q "^BIST NETLIST PASS" $$log || { failed=$$((failed + 1)); tail -8 $$log; }; \
	  echo "fault $$macro, flag $$flag: $$(grep -h 'BIST NETLIST' $$log || echo 'no verdict')"; \
	done; \
	exit $$failed
