# Engineering change on the released layout
# The change's RTL and bench are patches in eco/NAME, applied to a copy of the released sources. The
# released database is the start, and only the cones of the registers whose logic changed are redone.

ECO ?= eco1
ECO_DIR = $(BUILD)/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_SYNTH = $(ECO_DIR)/synth/$(TOP).v
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG = signoff/$(TOP)_$(ECO).toml
ECO_BASE = $(BUILD)/flow

# The released layout's checks, views and simulations, pointed at the change's build
eco_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FLOW_STAGES=final \
	SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" \
	EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_DIR=$(ECO_EQUIV_DIR)/rtl \
	CHECKS_DIR=$(ECO_DIR)/checks VIEWS_DIR=$(ECO_DIR)/views SIM_DIR=$(ECO_DIR)/sims \
	SIGNOFF_CONFIG=$(ECO_CONFIG) VIEWS_SIGNOFF=$(BUILD)/signoff/$(TOP)_$(ECO) \
	CHECKS_SIGNOFF=$(BUILD)/signoff/$(TOP)_$(ECO) CHECKS_RUN="$(CHECKS_RUN)"

.PHONY: eco eco-bench eco-bench-bad eco-bench-bad-command eco-views eco-check eco-clean

# Copy the released sources and apply the patches
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v) design.json \
		scripts/eco_source.py
	$(PYTHON) scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

# Copy the changed registers' cones from the patched netlist
# The change names its registers, and the proof of the routed netlist against the patched one shows that
# no other register changed.
$(ECO_DIR)/change.tcl: eco/$(ECO)/registers.txt $(ECO_SYNTH) $(SYNTH_NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --new $(ECO_SYNTH) --old $(SYNTH_NETLIST) --changed $< \
	  $(addprefix --lib ,$(SLOW_LIBS)) --prefix $(ECO) --tcl $@ --report $(ECO_DIR)/change.txt

# Start from the released layout, with the start of its scan check
$(ECO_FLOW)/start.odb: $(ECO_BASE)/final.odb $(ECO_BASE)/scan_swap.def
	@mkdir -p $(ECO_FLOW)/logs
	cp $(ECO_BASE)/final.odb $@
	cp $(ECO_BASE)/scan_swap.def $(ECO_FLOW)/scan_swap.def

# Place and route the copied cones, as a flow stage that runs again only when its inputs' content changes
$(ECO_FLOW)/eco.key: $(ECO_FLOW)/start.odb $(ECO_DIR)/change.tcl flow/eco_cones.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES) FORCE
	@{ sha256sum $(ECO_FLOW)/start.odb $(ECO_DIR)/change.tcl flow/eco_cones.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES); \
	   printf '%s\n' 'source $(FLOW_SETTINGS)' 'foreach name {flow route} { puts [lsort -stride 2 [array get layout::$$name]] }' \
	     'foreach name [lsort [info procs flow_*]] { puts [info body $$name] }' | FLOW_RESULTS=$(ECO_FLOW) SYNTH_NETLIST=$(ECO_SYNTH) $(TCLSH) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.key
	@echo "eco: placing and routing the cones, log in $(ECO_FLOW)/logs/eco.log"
	@start=$$(date +%s); \
	if FLOW_RESULTS=$(ECO_FLOW) ECO_CHANGE=$(ECO_DIR)/change.tcl ECO_PREFIX=$(ECO) FLOW_STAGE=eco \
	   $(PNR) flow/eco_cones.tcl > $(ECO_FLOW)/logs/eco.log 2>&1 \
	   && grep -q '^FLOW-SAVED eco$$' $(ECO_FLOW)/logs/eco.log; then \
	  grep '^FLOW-' $(ECO_FLOW)/logs/eco.log | grep -v '^FLOW-SAVED' || true; \
	  echo "eco: done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(ECO_FLOW)/logs/eco.log; rm -f $@; exit 1; \
	fi

# Final views, stream and floorplan check of the changed layout
eco: $(ECO_FLOW)/eco.odb
	@$(eco_make) $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.check.log
	@echo "eco: $(ECO) in $(ECO_FLOW)"

# Sign-off's lock, design and bench checks of the patched sources
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 6 --out $(BUILD)/signoff/$(ECO)-bench

# The change's bench on the released RTL: its own run must fail on a residual FIFO overflow, and every
# released run must pass
eco-bench-bad:
	$(PYTHON) scripts/eco_bench_bad.py --config $(ECO_CONFIG) --build $(ECO_DIR)/released --eco $(ECO) \
	  --run 'run/test=swap,then=hostrate' --expect 'residual FIFO overflow' --signoff $(SIGNOFF) \
	  eco/$(ECO)/bench.patch

# The same on the change's RTL with its COMMAND swaps admitted at any FIFO level: the run's COMMAND swaps
# must overflow the FIFO
eco-bench-bad-command:
	$(PYTHON) scripts/eco_bench_bad.py --config $(ECO_CONFIG) --build $(ECO_DIR)/command-room-off --eco $(ECO) \
	  --run 'run/test=swap,then=hostrate' --expect 'residual FIFO overflow' --signoff $(SIGNOFF) \
	  --rtl "the change's RTL with COMMAND swaps admitted at any level" \
	  eco/$(ECO)/rtl.patch eco/$(ECO)/bad/command-room-off.patch eco/$(ECO)/bench.patch

eco-views: eco
	@$(eco_make) views

# One of the released layout's checks on the change, as ECO_CHECK names it
eco-check: eco
	@$(eco_make) $(ECO_CHECK)

eco-clean:
	rm -rf $(ECO_DIR)
