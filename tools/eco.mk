# Tool calls of the engineering change

ECO_EQUIV_DIR ?= $(abspath $(shell readlink -f $(BUILD)))/$(ECO)/equiv
strip_scan_out = perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $$1 scan_out;/'

# Synthesize the patched RTL with the release's script, unless a call for the change's own build makes
# it the synthesis netlist
ifneq ($(ECO_SYNTH),$(SYNTH_NETLIST))
$(ECO_SYNTH): SHELL := /bin/bash
$(ECO_SYNTH): tools/synth.tcl $(SYNTH_SDC) $(ECO_SRC)/design.json
	@mkdir -p $(ECO_DIR)/synth
	$(SYNTH) tools/synth.tcl $(ECO_DIR)/synth $(SYNTH_SDC) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_DIR)/synth/synth.log; exit $${PIPESTATUS[0]}
	$(PYTHON) scripts/cell_summary.py $@ $(SLOW_LIBS) | tee $(ECO_DIR)/synth/cell_summary.txt; exit $${PIPESTATUS[0]}
endif

# $(call eco_paired_job,GOLDEN,CANDIDATE,FOLDER) writes a register-by-register proof of two netlists
# Both lose scan_out, and scan_en is held low, as in the proof against the RTL.
define eco_paired_job
rm -rf $(3)
mkdir -p $(3)/in
$(strip_scan_out) $(1) > $(3)/in/golden.v
$(strip_scan_out) $(2) > $(3)/in/candidate.v
printf '%s\n' \
    "input_paths: ['in/golden.v', 'in/candidate.v']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(abspath $(SLOW_LIBS))))]" \
    "mode: strict" \
    "registers: paired" \
    "clock: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CLOCKS)))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "ignored_cells: [$(call quoted,$(EQUIV_PHYSICAL_CELLS))]" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQUIV_WALL_S)" > $(3)/job.yaml
endef

.PHONY: eco-equiv eco-equiv-bad

# Prove the routed ECO netlist equal to the patched netlist, register by register
eco-equiv: $(ECO_FLOW)/$(TOP).v $(ECO_SYNTH)
	@echo "eco: proving $(ECO_FLOW)/$(TOP).v against $(ECO_SYNTH), register by register"
	@$(call eco_paired_job,$(ECO_SYNTH),$(ECO_FLOW)/$(TOP).v,$(ECO_EQUIV_DIR)/final)
	@start=$$(date +%s); cd $(ECO_EQUIV_DIR)/final && $(EQUIV) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log | cut -c 1-160; \
	echo "eco: ended with status $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# The same proof must fail once the first inverter of the copied cones is turned into a buffer.
eco-equiv-bad: $(ECO_FLOW)/$(TOP).v $(ECO_SYNTH)
	@mkdir -p $(ECO_EQUIV_DIR)
	@echo "eco: turning the first copied inverter into a buffer in a copy of $(ECO_FLOW)/$(TOP).v"
	perl -0pe 'my $$done = 0; s{\n INVx(\d+)(_ASAP7_75t_\w+ ($(ECO)_cell_\d+) )}{!$$done++ ? do { print STDERR "eco: changed $$3\n"; "\n BUFx2$$2" } : $$&}ge; \
	    die "no copied inverter\n" unless $$done' $(ECO_FLOW)/$(TOP).v > $(ECO_EQUIV_DIR)/bad.v
	@$(call eco_paired_job,$(ECO_SYNTH),$(ECO_EQUIV_DIR)/bad.v,$(ECO_EQUIV_DIR)/bad)
	@cd $(ECO_EQUIV_DIR)/bad && $(EQUIV) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log | cut -c 1-160; \
	if [ $$status -ne 1 ]; then echo "eco: the altered netlist ended with status $$status, not 1"; exit 1; fi
	@echo "eco: the altered netlist failed as expected"
