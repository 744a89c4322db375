# Power of a layout stage at SS, over windows of the workload run

STAGE ?= cts

# Clock grade, by its sign-off configuration, whose core_clk period the workload runs at and the power
# session reads the functional constraints at; every grade has its own folder
POWER_GRADE ?= $(TOP)
POWER_DIR = $(BUILD)/power/$(POWER_GRADE)/$(STAGE)
POWER_PERIOD_PS = $(PERIOD_PS_$(POWER_GRADE))
POWER_PERIOD_NS = $(call ps_to_ns,$(POWER_PERIOD_PS))
POWER_DEF = $(FLOW_DIR)/$(STAGE).def
POWER_SDC ?= constraints/func.sdc
PYTHON ?= python3

# The final stage reads the parasitics that OpenROAD extracts for the project's checks, and a placed
# stage estimates them from its placement. The final stage's own SPEF from the layout tool put the logic's
# switching power 0.39 mW over sign-off's on release 1.2, and the checks' extraction within 0.01 mW.
POWER_SPEF ?= $(if $(filter final,$(STAGE)),$(CHECKS_SPEF))
POWER_UNTREED := floorplan pins macros pdn scan_swap global_place scan_stitch detail_place
POWER_TREE_BUILT = $(if $(filter $(POWER_UNTREED),$(STAGE)),0,1)

# Windows as NAME=FROM:TO, between the marks start, reset, traffic and end or a time in ns
POWER_WINDOWS ?= whole=start:end configuration=start:traffic traffic=traffic:end
POWER_SEED ?= 1
POWER_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# Name of the run that built the layout, such as "run 24 (commit 8e961f9)", for the report's header
POWER_RUN ?=
POWER_MODEL_SOURCES = tb/dpd_tb_pkg.sv tb/keflavik_dpd_tb.sv $(wildcard tb/macros/*.v) \
	tests/power/power_counts.sv tests/power/power_marks.sv scripts/cell_models.py scripts/stage_activity.py
stage_activity = $(PYTHON) scripts/stage_activity.py
stage_power = $(PYTHON) scripts/stage_power.py
power_windows = $(POWER_DIR)/activity/windows.json
power_window_names = $(foreach window,$(POWER_WINDOWS),$(firstword $(subst =, ,$(window))))
power_report = --windows $(power_windows) --window $(POWER_WINDOWS) --netlist $(POWER_DIR)/netlist.v \
	--libs $(SLOW_LIBS) --config signoff/$(POWER_GRADE).toml --stage $(STAGE) --def $(POWER_DEF) \
	--parasitics "$(if $(POWER_SPEF),the parasitics of $(POWER_SPEF),parasitics estimated from the placement)" \
	$(if $(POWER_RUN),--run "$(POWER_RUN)")

.PHONY: stage-power stage-power-grades stage-power-bad

stage-power: $(POWER_DIR)/stage_power.rst

# The stage at every grade, one after the other
stage-power-grades:
	@for grade in $(GRADES); do \
	  echo "power: $(STAGE) stage at the grade of $$grade"; \
	  $(MAKE) --no-print-directory stage-power STAGE=$(STAGE) POWER_GRADE=$$grade || exit 1; \
	done

# Write the stage's netlist as the final stage writes its own
# The layout is named by its absolute path, which the flow's rules don't match, so that the stage is
# taken as it was built and the flow never starts.
$(POWER_DIR)/netlist.v: $(abspath $(POWER_DEF)) scripts/stage_netlist.tcl
	@mkdir -p $(POWER_DIR)
	@echo "power: writing the netlist of $(POWER_DEF), log in $(POWER_DIR)/netlist.log"
	@STAGE_DEF=$< STAGE_NETLIST=$@.new $(LAYOUT_RUN) scripts/stage_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
	  && test -s $@.new && mv $@.new $@ || { tail -n 20 $(POWER_DIR)/netlist.log; rm -f $@.new; exit 1; }

# Build the bench on the netlist, once for every activity window
$(POWER_DIR)/model/obj/power_bench: $(POWER_DIR)/netlist.v $(POWER_MODEL_SOURCES)
	@$(stage_activity) model --netlist $< --build $(POWER_DIR)/model --kit $(POWER_KIT) \
	  --verilate "$(SIM_VERILATE)" --threads $(THREADS)

# The settings of the run are rewritten only when they change, so that the workload runs again only then.
$(POWER_DIR)/run.key: FORCE
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(POWER_WINDOWS) $(POWER_PERIOD_NS) $(POWER_SEED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/run/marks.json: $(POWER_DIR)/model/obj/power_bench $(POWER_DIR)/run.key
	@$(stage_activity) simulate --model $< --out $(POWER_DIR)/run --window $(POWER_WINDOWS) \
	  --period-ns $(POWER_PERIOD_NS) --seed $(POWER_SEED)

$(power_windows): $(POWER_DIR)/run/marks.json
	@$(stage_activity) activity --nets $(POWER_DIR)/model/nets.txt --run $(POWER_DIR)/run \
	  --window $(POWER_WINDOWS) --netlist $(POWER_DIR)/netlist.v --libs $(SLOW_LIBS) --out $(POWER_DIR)/activity

# The settings of the power session are rewritten only when they change, as those of the run are.
$(POWER_DIR)/power.key: FORCE
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(abspath $(POWER_DEF)) "$(POWER_SPEF)" $(POWER_SDC) $(POWER_PERIOD_PS) $(POWER_TREE_BUILT) \
	  $(SLOW_LIBS) $(power_window_names) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Time the stage and report each window's power
$(POWER_DIR)/power/session.log: $(power_windows) $(POWER_DIR)/power.key scripts/stage_power.tcl $(POWER_SDC) \
		$(POWER_SPEF)
	@mkdir -p $(POWER_DIR)/power
	@echo "power: timing $(POWER_DEF) at SS with core_clk at $(POWER_PERIOD_PS) ps, log in $@"
	@start=$$(date +%s); \
	if CORE_CLK_PERIOD_PS=$(POWER_PERIOD_PS) STAGE_DEF=$(abspath $(POWER_DEF)) STAGE_SPEF="$(POWER_SPEF)" STAGE_SDC=$(POWER_SDC) \
	     STAGE_TREE_BUILT=$(POWER_TREE_BUILT) STAGE_LIBS="$(SLOW_LIBS)" STAGE_OUT=$(POWER_DIR)/power \
	     STAGE_ACTIVITY=$(POWER_DIR)/activity STAGE_WINDOWS="$(power_window_names)" \
	     $(LAYOUT_RUN) scripts/stage_power.tcl > $@.new 2>&1 \
	   && grep -q '^power: session done$$' $@.new; then \
	  grep '^power: ' $@.new; mv $@.new $@; echo "power: timed in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $@.new; echo "power: the power session failed, see $@.new"; exit 1; \
	fi

$(POWER_DIR)/stage_power.rst: $(POWER_DIR)/power/session.log scripts/stage_power.py scripts/stage_activity.py
	@$(stage_power) --power $(POWER_DIR)/power $(power_report) \
	  --output $@ --json $(POWER_DIR)/stage_power.json

# The measurement must fail on a line of the power report that it cannot read, a clock pin without
# activity, a run without the bench's pass line and a window whose mark the run never reached.
stage-power-bad: $(POWER_DIR)/stage_power.rst
	@scripts/stage_power_bad.sh $(POWER_DIR) $(POWER_DIR)/bad "$(stage_activity)" "$(stage_power)" \
	  "$(POWER_WINDOWS)" $(power_report)
