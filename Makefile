SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include mk/model.mk
include mk/netlist_checks.mk

.PHONY: all ci model-test cases-check signoff-ci check-floorplan check-flow equiv-ci signoff clean

all: grt

# reference model and its generated cases
model-test:
	$(PYTHON) -m unittest discover -s model

cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases > /dev/null
	diff -r -q -x README.rst tests/cases build/cases

# sign-off checks that need only the sources
signoff-ci:
	signoff run signoff/lrm.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(ROUTER_BATCH) scripts/check_floorplan.tcl

check-flow: $(FLOW_RESULTS)/5_1_grt.odb
	$(PYTHON) scripts/check_flow.py $(FLOW_REPORTS) $(FLOW_BUILD)/logs/asap7/lrm/base 5_1_grt signoff/pending

# an undecided or failed proof is a miss; it may only stand as an open row of the pending list
equiv-ci: $(FLOW_RESULTS)/5_1_grt.odb
	@if $(MAKE) --no-print-directory equiv; then \
	  echo "equiv: proved"; \
	elif grep -q '^equiv ' signoff/pending; then \
	  echo "equiv: not proved, open in signoff/pending"; \
	else \
	  exit 1; \
	fi

ci: model-test cases-check grt check-flow early check-floorplan equiv-ci netlist-checks signoff-ci

signoff: finish
	signoff run signoff/lrm.toml

clean:
	rm -rf build/*
