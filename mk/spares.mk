SPARES_DB ?= $(FLOW_RESULTS)/6_final.odb
SPARES_LIST ?= $(dir $(SPARES_DB))spares.txt
SPARES_FAULT_DIR = $(abspath $(FLOW_BUILD))/spare_faults

.PHONY: spares spares-faults slack-table

# the final layout as it stands, against the list that the insertion wrote; the flow is never started
spares:
	SPARES_DB=$(SPARES_DB) SPARES_LIST=$(SPARES_LIST) $(ROUTER_BATCH) scripts/check_spares.tcl

# The check must fail on a copy with a spare removed and on one with a spare of another threshold, each with the
# message of that item and the name of the spare.
spares-faults:
	rm -rf $(SPARES_FAULT_DIR)
	@status=0; \
	for fault in removed resized; do \
	  mkdir -p $(SPARES_FAULT_DIR)/$$fault; \
	  SPARES_DB=$(SPARES_DB) SPARES_LIST=$(SPARES_LIST) FAULT=$$fault FAULT_DB=$(SPARES_FAULT_DIR)/$$fault/6_final.odb \
	    $(ROUTER_BATCH) scripts/spare_faults.tcl > $(SPARES_FAULT_DIR)/$$fault/fault.log 2>&1; \
	  name=$$(awk '$$1 == "fault:" { print $$3 }' $(SPARES_FAULT_DIR)/$$fault/fault.log); \
	  if [ -z "$$name" ]; then \
	    tail -5 $(SPARES_FAULT_DIR)/$$fault/fault.log; echo "spare fault $$fault: no bad copy made"; status=1; continue; \
	  fi; \
	  SPARES_DB=$(SPARES_FAULT_DIR)/$$fault/6_final.odb SPARES_LIST=$(SPARES_LIST) \
	    $(ROUTER_BATCH) scripts/check_spares.tcl > $(SPARES_FAULT_DIR)/$$fault/check.log 2>&1; \
	  checked=$$?; \
	  case $$fault in \
	    removed) expected="^FAIL: 1 of [0-9]* listed spares missing, such as $$name$$" ;; \
	    resized) expected="^FAIL: 1 spares of another master than listed, such as $$name is " ;; \
	  esac; \
	  if [ $$checked -ne 0 ] && grep -q "$$expected" $(SPARES_FAULT_DIR)/$$fault/check.log; then \
	    echo "spare fault $$fault: caught, $$(grep -m1 "$$expected" $(SPARES_FAULT_DIR)/$$fault/check.log)"; \
	  else \
	    echo "spare fault $$fault: NOT caught on $$name (check exit $$checked)"; status=1; \
	  fi; \
	done; \
	exit $$status

# setup slack at SS of the final layout by path family and region, in func with the final extraction
slack-table:
	@test -f $(FLOW_RESULTS)/6_final.odb -a -f $(FLOW_RESULTS)/6_final.spef || \
	  { echo "slack table: no 6_final.odb and 6_final.spef in $(FLOW_RESULTS)"; exit 1; }
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/slack_table.tcl) CORNERS=slow \
	  SLACK_SDC=$(abspath constraints/lrm_func.sdc) RUN_LOG_NAME_STEM=6_final_slack_table
