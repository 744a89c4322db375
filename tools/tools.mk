# Tool calls

# Programs
SYNTH ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
THREADS ?= 4

BUILD ?= build
TOP ?= keflavik_dpd

# Probe the programs that the test command runs, the flow's home and the sign-off helper
PROBE_PROGRAMS ?= $(SIGNOFF) $(SYNTH) $(LAYOUT) $(EQUIV) openroad verilator

.PHONY: tools-probe
tools-probe:
	@for program in $(PROBE_PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "tools: $$program is not installed"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "tools: FLOW_HOME '$(FLOW_HOME)' holds no ASAP7 platform"; exit 1; }
	@test -f "$(SIGNOFF_SDC_HELPER)" || { echo "tools: the SDC helper '$(SIGNOFF_SDC_HELPER)' is missing"; exit 1; }
	@echo "tools: found $(PROBE_PROGRAMS), the platform in $(FLOW_HOME) and $(SIGNOFF_SDC_HELPER)"

# Sources
RTL_PACKAGE ?= rtl/dpd_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# Slow-corner libraries, LVT first and the macros last
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MACROS ?= fakeram_256x64 fakeregfile_128x64 fakeram7_256x32
SLOW_CELL_LIBS ?= $(foreach flavour,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(kind)_$(flavour)_SS_nldm_*.lib*)))
SLOW_LIBS ?= $(SLOW_CELL_LIBS) $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/func.sdc

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(CORE_PERIOD_FILE) $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	python3 scripts/cell_summary.py $(SYNTH_NETLIST) $(SLOW_LIBS) | tee $(SYNTH_DIR)/cell_summary.txt; exit $${PIPESTATUS[0]}

# Layout
# The flow's own make and the layout scripts run on the layout tool, which takes OpenROAD's commands.
LAYOUT_EXE ?= $(shell command -v $(LAYOUT))
LAYOUT_RUN ?= $(LAYOUT) -no_init -no_splash -exit -threads $(THREADS)
FLOW_TOOL_VARS ?= OPENROAD_EXE=$(LAYOUT_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))
# The layout tool's own commands, as flow_* procedures that the flow's settings source
FLOW_HOOKS ?= $(abspath tools/layout_hooks.tcl)
export FLOW_HOOKS

# Simulation
# $(call simulate,FILE_LIST,TOP,SEED) compiles and runs a testbench in four states
SIM_RUN ?= $(SIMULATOR) sim --threads $(THREADS)
SIM_VERILATE ?= $(SIMULATOR) verilate
simulate = $(SIM_RUN) -f $(1) --top $(2) --seed $(3)

# Equivalence
# The checker refuses paths through a symbolic link and inputs in its working folder, so it works in the
# real build folder with its inputs one folder below. Scan outputs are compared nowhere, and scan_en is held
# low, because the chains exist only in the netlist.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_FINAL_NETLIST ?= $(EQUIV_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/hints
EQUIV_DIR ?= $(abspath $(shell readlink -f $(BUILD)))/equiv
EQUIV_FINAL_DIR ?= $(EQUIV_DIR)-final
EQUIV_BAD_DIR ?= $(EQUIV_DIR)-bad
EQUIV_CLOCKS ?= core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 cfg_clk
EQUIV_WALL_S ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)

# Fill, decap and tap cells have supply pins only, and the kit's Liberty has no entry for them.
# Naming them lets the checker drop exactly these, while a cell of any other undefined type is refused.
KIT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
KIT_CELL_LEFS ?= $(wildcard $(KIT_LEF_DIR)/asap7sc7p5t_28_*_1x_*.lef)
EQUIV_PHYSICAL_CELLS ?= $(sort $(shell awk '/^MACRO /{name=$$2} /CLASS CORE (SPACER|WELLTAP)/{print name}' $(KIT_CELL_LEFS)))
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# $(call equiv_job,NETLIST,FOLDER) writes the reference, the netlist without scan_out and the job file
define equiv_job
rm -rf $(2)
mkdir -p $(2)/in
@echo "equiv: writing the reference of $(TOP)"
$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --threads $(THREADS) \
    --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES)
@echo "equiv: copying $(1) without scan_out"
perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $$1 scan_out;/' \
    $(1) > $(2)/in/net.v
cp -r $(EQUIV_STAGES) $(2)/in/stages
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(abspath $(SLOW_LIBS))))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_CLOCKS)))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "clock_gates: as_enables" \
    "ignored_cells: [$(call quoted,$(EQUIV_PHYSICAL_CELLS))]" \
    "hints: ['in/stages']" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQUIV_WALL_S)" > $(2)/job.yaml
endef

.PHONY: equiv-final equiv-final-bad

equiv: $(EQUIV_NETLIST)
	$(call equiv_job,$(EQUIV_NETLIST),$(EQUIV_DIR))
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL"
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# The routed netlist, as the views ship it, with tree, hold and repair buffers and fill
equiv-final: $(EQUIV_FINAL_NETLIST)
	$(call equiv_job,$(EQUIV_FINAL_NETLIST),$(EQUIV_FINAL_DIR))
	@echo "equiv: proving $(EQUIV_FINAL_NETLIST) against the RTL"
	@start=$$(date +%s); cd $(EQUIV_FINAL_DIR) && $(EQUIV) --config job.yaml; \
	status=$$?; echo "equiv: ended with status $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# The same proof must fail once the first buffer that drives a D pin is turned into an inverter.
# The inverted buffer feeds a carrier output register, whose fault reaches a port on the next edge; a
# buffer deep in the deskew data let the check end undecided (exit 2) on run 39's netlist. Any drive
# and any carrier is taken, since run 41's netlist has no BUFx2 before u_out0.m_tdata.
EQUIV_BAD_REGISTER ?= .m_tdata
equiv-final-bad: $(EQUIV_FINAL_NETLIST)
	@mkdir -p $(dir $(EQUIV_BAD_DIR))
	@echo "equiv: inverting one buffer before a register named like $(EQUIV_BAD_REGISTER) in a copy of $(EQUIV_FINAL_NETLIST)"
	perl -0pe 'my $$done = 0; my %data; while (/\n \S+ (\S+)\s+\(([^;]*?)\);/g) { my ($$cell, $$pins) = ($$1, $$2); $$data{$$1} = 1 if index($$cell, "$(EQUIV_BAD_REGISTER)") >= 0 && $$pins =~ /\.D\(([^)\s]+)\)/; } \
	    s{\n BUFx[0-9]+f?(_ASAP7_75t_\w+ (\S+) \(\.A\([^)]+\),\s+\.Y\(([^)]+)\)\);)}{!$$done && $$data{$$3} && ++$$done ? do { $$name = $$2; "\n INVx2$$1" } : $$&}ge; \
	    die "no buffer before a register\n" unless $$done; print STDERR "equiv: inverted $$name\n"' \
	    $(EQUIV_FINAL_NETLIST) > $(EQUIV_BAD_DIR).v
	$(call equiv_job,$(EQUIV_BAD_DIR).v,$(EQUIV_BAD_DIR))
	@cd $(EQUIV_BAD_DIR) && $(EQUIV) --config job.yaml; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv: the altered netlist ended with status $$status, not 1"; exit 1; fi
	@echo "equiv: the altered netlist failed as expected"
