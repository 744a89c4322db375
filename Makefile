# Keflavik-DPD build

TOP := keflavik_dpd
BUILD := build
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
PYTHON ?= python3
# Options of the whole sign-off run: it records its figures in runs/signoff.csv, and a release run
# (SIGNOFF_FLAGS=--release) compares them with the committed record instead
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 6

# Clock grades, one sign-off configuration each, the layout's own first
# A configuration's functional mode sets core_clk's period in ps as CORE_CLK_PERIOD_PS, and make reads
# it from there, so that the configuration stays the one place that holds it.
GRADES := keflavik_dpd_1228 $(TOP)
LAYOUT_GRADE := keflavik_dpd_1228
grade_period_ps = $(or $(shell sed -n -E 's/^vars *= *\{ *CORE_CLK_PERIOD_PS *= *"([0-9.]+)" *\}.*/\1/p' \
	signoff/$(1).toml),$(error signoff/$(1).toml sets no CORE_CLK_PERIOD_PS))
$(foreach grade,$(GRADES),$(eval PERIOD_PS_$(grade) := $(call grade_period_ps,$(grade))))
ps_to_ns = $(shell awk 'BEGIN { printf "%g", $(1) / 1000 }')

# core_clk's period in ps for synthesis, the flow and every session that reads the functional
# constraints without a grade of its own
CORE_CLK_PERIOD_PS ?= $(PERIOD_PS_$(LAYOUT_GRADE))
export CORE_CLK_PERIOD_PS

# The flow's home, which holds the kit, and the sign-off command's SDC helper, which the constraints
# source in every session but sign-off's own
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
export FLOW_HOME SIGNOFF_SDC_HELPER

.DEFAULT_GOAL := all

# The 1228.8 MHz grade's design file, with core_clk at its configuration's period
DESIGN_1228 := $(BUILD)/keflavik_dpd_1228.design.json
$(DESIGN_1228): design.json scripts/design_config.py signoff/keflavik_dpd_1228.toml
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_config.py --design design.json --period-ns $(call ps_to_ns,$(PERIOD_PS_keflavik_dpd_1228)) \
	  --out $@

# Netlists that equivalence proves: the placed one in continuous integration, which stops at
# placement, and the routed one that the views ship in sign-off
EQUIV_NETLIST = $(FLOW_DIR)/detail_place.v
EQUIV_FINAL_NETLIST = $(FLOW_DIR)/$(TOP).v
FLOW_DIR = $(BUILD)/flow

# The period as a file that changes only with it, so that synthesis and the flow's stages run again
# when the period changes
CORE_PERIOD_FILE := $(BUILD)/core_period.txt
FLOW_SDC_SOURCES := constraints/func.sdc $(CORE_PERIOD_FILE)
$(CORE_PERIOD_FILE): FORCE
	@mkdir -p $(@D)
	@echo $(CORE_CLK_PERIOD_PS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk
include mk/flow.mk
include mk/model.mk
include mk/sim.mk
include mk/units.mk
include mk/checks.mk
include mk/mtbf.mk
include mk/outstage.mk
include mk/views.mk
include mk/docs.mk
include mk/sdc.mk
include mk/power.mk

.PHONY: all test test-model bench mutants early place signoff record clean

# Layout, database and hand-off views
all: flow-final views

# Continuous integration: documentation, model self-test, bench, coverage, mutants, placement,
# equivalence, early sign-off
test: doc-check test-model bench place flow-check equiv early
	@echo "test: all stages passed"

test-model:
	@echo "test: reference model self-test"
	$(PYTHON) -m pytest -q model

# Sign-off runs the bench at the period of its configuration's design file, so the bench runs at every
# grade. Coverage and mutants do not depend on the period and run at the 1062.5 MHz grade alone.
# The 1228.8 MHz bench (about 4 minutes) runs beside the other grade's mutants (13 minutes), so that
# continuous integration takes no longer. The bench runs are small, unlike a whole sign-off.
BENCH_DIR := $(BUILD)/signoff/bench
BENCH_JOBS ?= 6
bench: $(DESIGN_1228)
	@echo "test: sign-off lock, design and bench of keflavik_dpd_1228, log in $(BENCH_DIR)/keflavik_dpd_1228.log"
	@echo "test: sign-off lock, design, bench, coverage and mutants of $(TOP)"
	@mkdir -p $(BENCH_DIR)
	@$(SIGNOFF) run signoff/keflavik_dpd_1228.toml --only lock,design,bench -j $(BENCH_JOBS) --out $(BENCH_DIR)/keflavik_dpd_1228 \
	  > $(BENCH_DIR)/keflavik_dpd_1228.log 2>&1 & faster=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out $(BENCH_DIR)/$(TOP); status=$$?; \
	wait $$faster; faster_status=$$?; \
	cat $(BENCH_DIR)/keflavik_dpd_1228.log; \
	if [ $$faster_status -ne 0 ]; then echo "test: the bench of keflavik_dpd_1228 failed"; fi; \
	if [ $$status -ne 0 ]; then echo "test: the bench, coverage or mutants of $(TOP) failed"; fi; \
	test $$status -eq 0 -a $$faster_status -eq 0

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants,coverage --out $(BUILD)/signoff/mutants

# Placement through detailed placement, with its picture and floorplan check
place: flow-place

# Early sign-off at the layout's grade, whose period the placement was timed at
early: $(FLOW_DIR)/detail_place.def $(DESIGN_1228)
	@echo "test: early sign-off of $(LAYOUT_GRADE) on the placed design"
	$(SIGNOFF) run signoff/$(LAYOUT_GRADE).toml --early $(FLOW_DIR)/detail_place.def --out $(BUILD)/signoff/early

# Whole sign-off of the layout at every grade, one run after the other, then the project's own checks;
# every check runs even after a failure
# Never run two grades at once: a whole run takes up to 36 GB.
OWN_CHECKS := flow-check flow-recover-bad flow-recover-limits-bad check-gray check-gray-bad check-tree \
	check-tree-bad check-tree-gated-bad check-scan check-scan-bad check-xstate check-xstate-bad check-collision \
	check-collision-bad check-collision-arm-bad equiv-final equiv-final-bad views-sdc-check \
	views-sdc-check-bad sdc-gray sdc-gray-bad test-model power-table power-table-bad check-units check-units-bad \
	check-mtbf check-mtbf-bad check-outstage check-outstage-bad

signoff: flow-final $(DESIGN_1228)
	@SIGNOFF=$(SIGNOFF) SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff_all.sh "$(SIGNOFF_FLAGS)" $(BUILD)/signoff \
	  "$(GRADES:%=signoff/%.toml)" $(OWN_CHECKS)

# Record the main figures in runs/signoff.csv from the checks that make them, ahead of a release run,
# which compares with the record and may not write it
# Each grade has rows of its own, under its configuration's name. The grades run one after the other,
# and the second runs even when the first fails.
RECORD_CHECKS := lock,design,bench,size,placement,routing,slack,power,sdc,constrained,exceptions,goals
record: flow-final $(DESIGN_1228)
	@status=0; \
	for grade in $(GRADES); do \
	  echo "record: $$grade into $(BUILD)/signoff/record/$$grade"; \
	  $(SIGNOFF) run signoff/$$grade.toml -j 4 --only $(RECORD_CHECKS) --record --out $(BUILD)/signoff/record/$$grade \
	    || { echo "record: $$grade failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/signoff $(BUILD)/equiv $(BUILD)/equiv-final $(BUILD)/equiv-bad \
	  $(BUILD)/equiv-bad.v $(BUILD)/model $(BUILD)/power
