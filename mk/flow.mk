# Layout flow rules

FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/flow.sdc
FLOW_SDC_SOURCES ?= constraints/func.sdc
FLOW_SETTINGS := flow/settings.tcl
FLOW_ECO_SCRIPTS ?= $(sort $(wildcard eco/*.tcl))
TOP ?= keflavik_dpd
FOOTPRINT := signoff/$(TOP).footprint.def
PNR ?= $(LAYOUT_RUN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
TCLSH ?= tclsh

export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_SDC
SYNTH_NETLIST ?= build/synth/keflavik_dpd.v
export SYNTH_NETLIST
export PLATFORM_DIR
export FLOW_ECO_SCRIPTS

# Stages in order, each with its script, the stage or file it starts from and the arrays
# of settings that it reads beside the common one
FLOW_STAGES := floorplan pins macros pdn scan_swap global_place scan_stitch detail_place \
	cts global_route route recover eco final

flow_floorplan := floorplan.tcl $(SYNTH_NETLIST) floorplan scan
flow_pins := pins.tcl $(FLOW_DIR)/floorplan.odb pins macros
flow_macros := macros.tcl $(FLOW_DIR)/pins.odb macros
flow_pdn := pdn.tcl $(FLOW_DIR)/macros.odb pdn floorplan
flow_scan_swap := scan_swap.tcl $(FLOW_DIR)/pdn.odb scan
flow_global_place := place.tcl $(FLOW_DIR)/scan_swap.odb place
flow_scan_stitch := scan_stitch.tcl $(FLOW_DIR)/global_place.odb scan
flow_detail_place := place.tcl $(FLOW_DIR)/scan_stitch.odb place route
flow_cts := cts.tcl $(FLOW_DIR)/detail_place.odb cts
flow_global_route := route.tcl $(FLOW_DIR)/cts.odb route
flow_route := route.tcl $(FLOW_DIR)/global_route.odb route
flow_recover := recover.tcl $(FLOW_DIR)/route.odb recover route
flow_eco := eco.tcl $(FLOW_DIR)/recover.odb route
flow_final := final.tcl $(FLOW_DIR)/eco.odb route
flow_inputs_recover := constraints/shift.sdc
flow_inputs_eco := $(FLOW_ECO_SCRIPTS)
flow_inputs_pins := $(FOOTPRINT)

# The fingerprint of a stage's settings: its arrays, the common one and the procedures
flow_settings = printf '%s\n' 'source $(FLOW_SETTINGS)' \
	'foreach name {flow $(1)} { puts [lsort -stride 2 [array get layout::$$$$name]] }' \
	'foreach name [lsort [info procs flow_*]] { puts [info body $$$$name] }' | $(TCLSH)

# A stage runs again only when the content of one of its inputs changed: the key file
# is rewritten only then, and the database depends on the key alone.
define flow_stage
$(FLOW_DIR)/$(1).key: $(word 2,$(flow_$(1))) $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(flow_inputs_$(1)) FORCE | $(FLOW_DIR)/logs
	@{ sha256sum flow/$(word 1,$(flow_$(1))) $(word 2,$(flow_$(1))) $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(flow_inputs_$(1)); \
	   $(call flow_settings,$(wordlist 3,9,$(flow_$(1)))) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key
	@echo "flow: $(1) running, log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$$$(date +%s); \
	if FLOW_STAGE=$(1) $(PNR) flow/$(word 1,$(flow_$(1))) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	   && grep -q '^FLOW-SAVED $(1)$$$$' $(FLOW_DIR)/logs/$(1).log; then \
	  grep '^FLOW-' $(FLOW_DIR)/logs/$(1).log | grep -v '^FLOW-SAVED' || true; \
	  echo "flow: $(1) done in $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(FLOW_DIR)/logs/$(1).log; \
	  echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; \
	  rm -f $$@; exit 1; \
	fi

$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).odb ;
endef

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

$(FLOW_DIR)/logs:
	@mkdir -p $@

# Picture of the placed design
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	@echo "flow: drawing $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/picture_$*.log; exit 1; }
	@test -s $@

# Floorplan and scan check of a layout, which also lists its chains for the shift simulation
$(FLOW_DIR)/%.check.log: $(FLOW_DIR)/%.def $(FLOW_DIR)/scan_swap.def scripts/check_floorplan.py $(FLOW_SETTINGS)
	@echo "flow: checking $< against the floorplan and scan targets"
	@$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) \
	  --def $< --start $(FLOW_DIR)/scan_swap.def --chains $(FLOW_DIR)/$*.chains.tsv \
	  --unscanned $(FLOW_DIR)/scan_unscanned.txt > $@.new 2>&1; \
	  status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# The check must fail on a layout that breaks its rules.
floorplan-check-bad: scripts/check_floorplan.py tests/cases/floorplan_bad.def tests/cases/floorplan_bad.expected \
		| $(FLOW_DIR)/logs
	@echo "flow: checking that a bad layout fails the floorplan check"
	@$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_SETTINGS) \
	  --def tests/cases/floorplan_bad.def --start tests/cases/floorplan_bad.def \
	  > $(FLOW_DIR)/floorplan_bad.log 2>&1; status=$$?; \
	  cat $(FLOW_DIR)/floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "flow: the bad layout passed"; exit 1; fi; \
	  while read -r check; do \
	    grep -q "^FAIL $$check" $(FLOW_DIR)/floorplan_bad.log \
	      || { echo "flow: the bad layout did not fail $$check"; exit 1; }; \
	  done < tests/cases/floorplan_bad.expected
	@echo "flow: the bad layout failed as expected"

# $(call recover_bad,FOLDER,CHANGES,SED) runs a copy of the recovery stage on the routed layout
# in FOLDER, with CHANGES lines of the settings changed by SED, and requires it to fail and to
# save no database; the caller then looks for the failures it expects in FOLDER/recover.log.
define recover_bad
	@rm -rf $(1) && mkdir -p $(1)/flow
	@ln -s $(abspath $(FLOW_DIR)/route.odb) $(1)/route.odb
	@cp flow/recover.tcl $(1)/flow/
	@sed $(3) $(FLOW_SETTINGS) > $(1)/flow/settings.tcl
	@test $$(diff $(FLOW_SETTINGS) $(1)/flow/settings.tcl | grep -c '^>') -eq $(2) \
	  || { echo "flow: $(2) settings were to change in $(1)/flow/settings.tcl"; exit 1; }
	@if FLOW_RESULTS=$(1) FLOW_STAGE=recover $(PNR) $(1)/flow/recover.tcl > $(1)/recover.log 2>&1; then \
	  echo "flow: the recovery passed, see $(1)/recover.log"; exit 1; \
	fi
	@grep '^FLOW-RECOVER after\|^FLOW-ERROR' $(1)/recover.log
	@test ! -e $(1)/recover.odb || { echo "flow: the failed recovery saved its database"; exit 1; }
endef

# The recovery must stop when its margins are out of reach: with margins of 1000 ps and no step,
# it must fail on the setup and hold slack of every mode.
flow-recover-bad: $(FLOW_DIR)/route.odb flow/recover.tcl $(FLOW_SETTINGS) | $(FLOW_DIR)/logs
	@echo "flow: checking that the recovery stops on margins of 1000 ps"
	$(call recover_bad,$(FLOW_DIR)/recover-bad,3,-e 's/set recover(setup_margin) .*/set recover(setup_margin) 1000/' \
	  -e 's/set recover(hold_margin) .*/set recover(hold_margin) 1000/' -e 's/set recover(steps) .*/set recover(steps) {}/')
	@for mode in flow func shift; do \
	  for check in setup hold; do \
	    grep -q "^FLOW-ERROR slack under the margins.* $$mode $$check " $(FLOW_DIR)/recover-bad/recover.log \
	      || { echo "flow: the recovery did not fail on $$mode $$check"; exit 1; }; \
	  done; \
	done
	@echo "flow: the recovery failed as expected"

# The recovery must stop on new slew, capacitance or fanout violations. Changing every cell it may
# change, without taking any change back, breaks setup but no longer any limit, since the scan outputs
# have kept BUFx8 drivers, so the limit that the changes are judged against afterwards is cut to 100 ps.
flow-recover-limits-bad: $(FLOW_DIR)/route.odb flow/recover.tcl $(FLOW_SETTINGS) | $(FLOW_DIR)/logs
	@echo "flow: checking that the recovery stops when its changes break limits"
	$(call recover_bad,$(FLOW_DIR)/recover-limits-bad,5,-e 's/set recover(steps) .*/set recover(steps) {-1000}/' \
	  -e 's/set recover(rounds) .*/set recover(rounds) -1/' -e 's/set recover(size_hold_floor) .*/set recover(size_hold_floor) -1000/' \
	  -e 's/set recover(slew_limit) .*/set recover(slew_limit) 100/' -e 's/set recover(slew_margin) .*/set recover(slew_margin) -900/')
	@for failure in 'slack under the margins.* flow setup ' 'slew, capacitance or fanout violations rose'; do \
	  grep -q "^FLOW-ERROR $$failure" $(FLOW_DIR)/recover-limits-bad/recover.log \
	    || { echo "flow: the recovery did not fail on '$$failure'"; exit 1; }; \
	done
	@echo "flow: the recovery failed as expected"

# Stream the final layout, with the cells' GDS merged by KLayout
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def
	@echo "flow: streaming $@"
	@GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz \
	  -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$$(cat $(FLOW_DIR)/final.gds_inputs)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(FLOW_DIR)/final.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -q 'All LEF cells have matching' $(FLOW_DIR)/logs/gds.log \
	  || grep 'LEF Cell' $(FLOW_DIR)/logs/gds.log

.PHONY: flow-place flow-check flow-cts flow-route flow-recover flow-recover-bad flow-recover-limits-bad flow-final flow-clean floorplan-check-bad FORCE
FORCE:

flow-place: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/detail_place.png $(FLOW_DIR)/detail_place.check.log
flow-check: $(FLOW_DIR)/detail_place.check.log floorplan-check-bad
flow-cts: $(FLOW_DIR)/cts.odb
flow-route: $(FLOW_DIR)/route.odb
flow-recover: $(FLOW_DIR)/recover.odb
flow-final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.check.log

flow-clean:
	rm -rf $(FLOW_DIR)


# Footprint that the pins stage places the pins from and sign-off's frozen check holds the layout to:
# release 1.0's outline and pins, written from a rebuild of its commit (about an hour); the DEF is
# committed
FOOTPRINT_COMMIT := 5ecf353
.PHONY: footprint
footprint:
	scripts/footprint.sh $(FOOTPRINT_COMMIT) $(BUILD)/release-1.0 $(FOOTPRINT)
