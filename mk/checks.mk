# Layout checks: Gray pointers, clock trees and worst paths

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
OPENROAD ?= openroad
PYTHON ?= python3
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_DEF ?= $(FLOW_DIR)/final.def
CHECKS_NETLIST ?= $(FLOW_DIR)/keflavik_dpd.v
CHECKS_SPEF ?= $(CHECKS_DIR)/final.spef
CHECKS_THREADS ?= 4
# Name of the run that built the layout, such as "run 8 (commit 1234567)", for the reports' headers
CHECKS_RUN ?=
CHECKS_INPUTS = --def $(CHECKS_DEF) --spef $(CHECKS_SPEF) --netlist $(CHECKS_NETLIST) \
	--threads $(CHECKS_THREADS) --openroad $(OPENROAD) $(if $(CHECKS_RUN),--run "$(CHECKS_RUN)")

.PHONY: check-gray check-tree check-gray-bad check-tree-bad report-paths

# Extract the routed layout once for both checks
# The layout is named by its absolute path, which the flow's rules don't match, so that the checks
# take the layout as it was built and never start the flow.
$(CHECKS_SPEF): $(abspath $(CHECKS_DEF)) scripts/extract_parasitics.tcl
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: extracting $<, log in $(CHECKS_DIR)/extract.log"
	@start=$$(date +%s); \
	if CHECK_DEF=$< CHECK_SPEF=$@.new $(OPENROAD) -no_init -exit -threads $(CHECKS_THREADS) \
	     scripts/extract_parasitics.tcl > $(CHECKS_DIR)/extract.log 2>&1 && test -s $@.new; then \
	  mv $@.new $@; echo "checks: extracted in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(CHECKS_DIR)/extract.log; rm -f $@.new; exit 1; \
	fi

check-gray: $(CHECKS_SPEF)
	@$(PYTHON) scripts/gray_report.py $(CHECKS_INPUTS) \
	  --work $(CHECKS_DIR)/gray --report $(CHECKS_DIR)/gray_report.rst

check-tree: $(CHECKS_SPEF)
	@$(PYTHON) scripts/clock_tree.py $(CHECKS_INPUTS) \
	  --work $(CHECKS_DIR)/tree --report $(CHECKS_DIR)/clock_tree.rst

# Each check must fail with its limits at 1 ps, and name every limit that it broke.
check-gray-bad: $(CHECKS_SPEF)
	@echo "checks: the Gray pointer report must fail at 1 ps"
	@$(PYTHON) scripts/gray_report.py $(CHECKS_INPUTS) --max-delay 1 --max-spread 1 \
	  --work $(CHECKS_DIR)/bad/gray --report $(CHECKS_DIR)/bad/gray_report.rst; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "checks: the Gray pointer report ended with status $$status, not 1"; exit 1; fi; \
	for broken in 'takes .* ps, over 1 ps' 'early arrivals spread over .* ps, over 1 ps' \
	    'late arrivals spread over .* ps, over 1 ps'; do \
	  grep -q -- "$$broken" $(CHECKS_DIR)/bad/gray_report.rst \
	    || { echo "checks: the Gray pointer report did not fail on '$$broken'"; exit 1; }; \
	done
	@echo "checks: the Gray pointer report failed as expected"

check-tree-bad: $(CHECKS_SPEF)
	@echo "checks: the clock tree report must fail at 1 ps"
	@$(PYTHON) scripts/clock_tree.py $(CHECKS_INPUTS) --max-skew 1 --max-insertion 1 \
	  --work $(CHECKS_DIR)/bad/tree --report $(CHECKS_DIR)/bad/clock_tree.rst; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "checks: the clock tree report ended with status $$status, not 1"; exit 1; fi; \
	for broken in 'core_clk skew .* ps, over 1 ps' 'insertion delay .* ps, over 1 ps'; do \
	  grep -q -- "$$broken" $(CHECKS_DIR)/bad/clock_tree.rst \
	    || { echo "checks: the clock tree report did not fail on '$$broken'"; exit 1; }; \
	done
	@echo "checks: the clock tree report failed as expected"

# Worst setup endpoints at SS and hold endpoints at FF in both modes, as an excerpt for the run record
report-paths: $(CHECKS_SPEF)
	@$(PYTHON) scripts/worst_paths.py $(CHECKS_INPUTS) --shift-sdc constraints/shift.sdc \
	  --work $(CHECKS_DIR)/paths --report $(CHECKS_DIR)/worst_paths.rst
