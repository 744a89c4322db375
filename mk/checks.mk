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

.PHONY: check-gray check-tree check-gray-bad check-tree-bad check-tree-gated-bad report-paths report-paths-bad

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

# The report must fail on a layout in which a macro clock pin hangs behind a clock gate.
check-tree-gated-bad: $(CHECKS_SPEF)
	@echo "checks: the clock tree report must fail on a macro clocked behind a clock gate"
	@mkdir -p $(CHECKS_DIR)/bad
	@GATE_DEF_IN=$(abspath $(CHECKS_DEF)) GATE_DEF_OUT=$(abspath $(CHECKS_DIR)/bad/gated_macro.def) \
	  $(OPENROAD) -no_init -exit scripts/gate_macro_clock.tcl > $(CHECKS_DIR)/bad/gated_macro.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/bad/gated_macro.log; exit 1; }
	@grep '^tree: moved' $(CHECKS_DIR)/bad/gated_macro.log
	@$(PYTHON) scripts/clock_tree.py $(subst --def $(CHECKS_DEF),--def $(CHECKS_DIR)/bad/gated_macro.def,$(CHECKS_INPUTS)) \
	  --work $(CHECKS_DIR)/bad/gated_tree --report $(CHECKS_DIR)/bad/gated_clock_tree.rst; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "checks: the clock tree report ended with status $$status, not 1"; exit 1; fi; \
	grep -q -- 'macro clock pin .* is behind the clock gate' $(CHECKS_DIR)/bad/gated_clock_tree.rst \
	  || { echo "checks: the clock tree report did not fail on the gated macro clock pin"; exit 1; }
	@echo "checks: the clock tree report failed as expected"

# Worst setup endpoints at SS and hold endpoints at FF in both modes, as an excerpt for the run record
# Each table's worst slack must equal that of sign-off's report on the same layout, so the functional
# constraints are read at the period of the grade whose sign-off run is compared (CHECKS_GRADE).
CHECKS_GRADE ?= $(TOP)
CHECKS_SIGNOFF_DIR ?= $(BUILD)/signoff
CHECKS_SIGNOFF = $(CHECKS_SIGNOFF_DIR)/$(CHECKS_GRADE)
CHECKS_PATHS = CORE_CLK_PERIOD_PS=$(PERIOD_PS_$(CHECKS_GRADE)) $(PYTHON) scripts/worst_paths.py $(CHECKS_INPUTS) \
	--shift-sdc constraints/shift.sdc --work $(CHECKS_DIR)/paths/$(CHECKS_GRADE)

report-paths: $(CHECKS_SPEF)
	@$(CHECKS_PATHS) --signoff $(CHECKS_SIGNOFF)/timing --report $(CHECKS_DIR)/worst_paths.rst

# The report must fail against sign-off's reports with the worst func hold slack moved by 1 ps.
# It reads the paths that report-paths left, without timing again.
report-paths-bad: $(CHECKS_SPEF)
	@echo "checks: the worst path report must fail on a sign-off hold slack 1 ps lower"
	@rm -rf $(CHECKS_DIR)/bad/signoff
	@for report in $(CHECKS_SIGNOFF)/timing/*/*/setup.rpt $(CHECKS_SIGNOFF)/timing/*/*/hold.rpt; do \
	  folder=$(CHECKS_DIR)/bad/signoff/$${report#$(CHECKS_SIGNOFF)/timing/}; \
	  mkdir -p $$(dirname $$folder) && cp $$report $$folder || exit 1; \
	done
	@awk '/slack \((MET|VIOLATED)\)/ { $$1 = sprintf("%.4f", $$1 - 0.001) } { print }' \
	  $(CHECKS_SIGNOFF)/timing/func/FF/hold.rpt > $(CHECKS_DIR)/bad/signoff/func/FF/hold.rpt
	@$(CHECKS_PATHS) --reuse --signoff $(CHECKS_DIR)/bad/signoff --report $(CHECKS_DIR)/bad/worst_paths.rst \
	  > $(CHECKS_DIR)/bad/paths.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/bad/paths.log; \
	  if [ $$status -ne 1 ]; then echo "checks: the worst path report ended with status $$status, not 1"; exit 1; fi; \
	  grep -q "^paths: FAIL func mode's worst hold slack at FF" $(CHECKS_DIR)/bad/paths.log \
	    || { echo "checks: the worst path report did not fail on the func hold slack"; exit 1; }; \
	  if [ $$(grep -c '^paths: FAIL' $(CHECKS_DIR)/bad/paths.log) -ne 1 ]; then \
	    echo "checks: the worst path report failed on more than the func hold slack"; exit 1; fi
	@echo "checks: the worst path report failed as expected"

# Power by unit and class at SS, from the power check of each grade's whole sign-off
# The workload runs at the period of the grade's design file, so every grade has its own table
# (POWER_TABLE_keflavik_dpd_1228). make power-table-keflavik_dpd POWER_TABLE_keflavik_dpd=runs/power_table.rst
# renews the committed table.
power_check = $(CHECKS_SIGNOFF_DIR)/$(1)/power
power_inputs = --activity $(CHECKS_SIGNOFF_DIR)/$(1)/activity/activity.tcl --netlist $(CHECKS_SIGNOFF_DIR)/$(1)/layout/final.v \
	--report-json $(CHECKS_SIGNOFF_DIR)/$(1)/report.json --config signoff/$(1).toml

define power_table
POWER_TABLE_$(1) ?= $(CHECKS_DIR)/$(1).power_table.rst

.PHONY: power-table-$(1) power-table-bad-$(1)

power-table-$(1):
	@mkdir -p $$(dir $$(POWER_TABLE_$(1)))
	@echo "power: table of $(1) from $(call power_check,$(1))"
	@$(PYTHON) scripts/power_table.py $(call power_check,$(1)) $(call power_inputs,$(1)) --output $$(POWER_TABLE_$(1))

# The table must fail on a line of instances.tsv that it cannot read.
power-table-bad-$(1):
	@echo "checks: the power table of $(1) must fail on a line of instances.tsv that it cannot read"
	@rm -rf $(CHECKS_DIR)/bad/power/$(1) && mkdir -p $(CHECKS_DIR)/bad/power/$(1)
	@cp $(addprefix $(call power_check,$(1))/,instances.tsv clocks.log power.tcl) $(CHECKS_DIR)/bad/power/$(1)/
	@printf 'u_basis0.extra\tINVx1_ASAP7_75t_R\t1e-6\n' >> $(CHECKS_DIR)/bad/power/$(1)/instances.tsv
	@$(PYTHON) scripts/power_table.py $(CHECKS_DIR)/bad/power/$(1) $(call power_inputs,$(1)) \
	  --output $(CHECKS_DIR)/bad/power/$(1).power_table.rst > $(CHECKS_DIR)/bad/power/$(1).log 2>&1; status=$$$$?; \
	  cat $(CHECKS_DIR)/bad/power/$(1).log; \
	  if [ $$$$status -ne 1 ]; then echo "checks: the power table ended with status $$$$status, not 1"; exit 1; fi; \
	  grep -q "^power: FAIL .*instances.tsv line [0-9]*: expected 6 fields" $(CHECKS_DIR)/bad/power/$(1).log \
	    || { echo "checks: the power table did not fail on the extra line"; exit 1; }
	@echo "checks: the power table of $(1) failed as expected"
endef
$(foreach grade,$(GRADES),$(eval $(call power_table,$(grade))))

.PHONY: power-table power-table-bad

power-table: $(GRADES:%=power-table-%)

power-table-bad: $(GRADES:%=power-table-bad-%)
