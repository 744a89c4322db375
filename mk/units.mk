# Changed units against release 1.2's, in the bench's runs

UNITS_DIR ?= $(BUILD)/units
PYTHON ?= python3
UNITS_RELEASE ?= a79f6f4
UNITS_MODULES ?= dpd_inject dpd_basis dpd_xmix dpd_lms
UNITS_TESTS ?= workload restart resets backpressure registers swap hostrate fullscale skew closedloop realign settings \
	lanestart
UNITS_SEED ?= 1
UNITS_PERIOD_NS ?= 0.94118

# The comparison modules follow their package and come before the binds, and the bench comes last
UNITS_PACKAGE = tests/units/units_pkg.sv
UNITS_BINDS = tests/units/unit_binds.sv
UNITS_SOURCES = $(UNITS_PACKAGE) $(filter-out $(UNITS_PACKAGE) $(UNITS_BINDS),$(sort $(wildcard tests/units/*.sv))) \
	$(UNITS_BINDS)
UNITS_BENCH = $(sort $(wildcard tb/macros/*.v)) $(UNITS_SOURCES) tb/dpd_tb_pkg.sv tb/keflavik_dpd_tb.sv
units_run = $(call simulate,$(1),keflavik_dpd_tb,$(UNITS_SEED)) +period_ns=$(UNITS_PERIOD_NS) +gate_rates

# Each bad case is a patch of the RTL and the units that must then differ
UNITS_BAD_CASES ?= accumulate_late:u_inject[0-3] write_port_swap:u_lms[01]
UNITS_BAD_TESTS ?= workload

# The new gates, whose enable counts the saving report reads
UNITS_NEW_GATES ?= u_basis*.u_square_gate u_basis*.u_scale_gate u_basis*.u_scaled_*_gate u_xmix.u_square_gate \
	u_xmix.u_product_operand_gate u_xmix.u_product_gate u_xmix.u_rotation_operand_gate u_xmix.u_rotation_gate \
	u_inject*.u_select_gate u_inject*.u_product_gate u_inject*.u_phase_gate u_inject*.u_accumulate_gate \
	u_lms*.u_issue_gate u_lms*.u_partial_gate u_lms*.u_product_gate u_lms*.u_result_gate u_lms*.u_scale_gate \
	u_lms*.u_write_gate u_lms*.u_swap_gate

.PHONY: units-release check-units check-units-bad units-saving

# Copy release 1.2's units and the modules below them from the history, renamed
units-release:
	@$(PYTHON) scripts/release_units.py --commit $(UNITS_RELEASE) --suffix _release12 --out $(UNITS_DIR)/release12 \
	  $(UNITS_MODULES)

check-units: units-release
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(UNITS_DIR)/files.f
	@cat $(UNITS_DIR)/release12/files.f >> $(UNITS_DIR)/files.f
	@printf '%s\n' $(abspath $(UNITS_BENCH)) >> $(UNITS_DIR)/files.f
	@$(PYTHON) scripts/check_units.py --work $(UNITS_DIR)/runs --tests "$(UNITS_TESTS)" -- \
	  $(call units_run,$(UNITS_DIR)/files.f)

# The check must fail on a copy of the RTL with a gate that opens a step late, and on one whose gate
# misses the swap stream's writes.
check-units-bad: units-release
	@for case in $(UNITS_BAD_CASES); do \
	  name=$${case%%:*}; units=$${case#*:}; folder=$(abspath $(UNITS_DIR))/bad/$$name; \
	  echo "units: applying tests/units/$$name.patch to a copy of the RTL in $$folder"; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ || exit 1; \
	  patch -d $$folder -p1 --quiet < tests/units/$$name.patch || exit 1; \
	  printf '%s\n' $(addprefix $$folder/,$(RTL_FILES)) > $$folder/files.f; \
	  cat $(UNITS_DIR)/release12/files.f >> $$folder/files.f; \
	  printf '%s\n' $(abspath $(UNITS_BENCH)) >> $$folder/files.f; \
	  $(PYTHON) scripts/check_units.py --work $$folder/runs --tests "$(UNITS_BAD_TESTS)" --expect "$$units" -- \
	    $(call units_run,$$folder/files.f) || exit 1; \
	done
	@echo "units: every bad copy failed as expected"

# Clock power that the new gates save before and after the carriers start, from the workload run of
# check-units and the registers behind each gate in the synthesized netlist
units-saving: $(SYNTH_NETLIST)
	@$(PYTHON) scripts/gate_saving.py --log $(UNITS_DIR)/runs/workload.log --netlist $(SYNTH_NETLIST) \
	  $(UNITS_NEW_GATES)
