# Hand-off views

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
TOP ?= keflavik_dpd
PYTHON ?= python3
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LAYOUT ?= $(FLOW_DIR)/final.odb
VIEWS_TIMING_SDC ?= $(VIEWS_DIR)/$(TOP).timing.sdc
VIEWS_MODES ?= func shift

# Timing corners, slow to fast
VIEWS_CORNERS ?= ss tt ff

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).spef $(VIEWS_LIBS) \
	$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc)
VIEWS_SESSION = VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_SDC=$(VIEWS_TIMING_SDC)

.PHONY: views views-check-bad views-clean

views: $(VIEWS) $(VIEWS_DIR)/$(TOP).lef.check.log $(VIEWS_DIR)/timing_check.txt views-check-bad
	@echo "views: all views in $(VIEWS_DIR)"

$(VIEWS_DIR)/logs:
	@mkdir -p $@

# A view is made again only when the content of one of its inputs changed, as in the flow
define views_key
$(1): $(2) FORCE | $(VIEWS_DIR)/logs
	@{ sha256sum $(2); $(call flow_settings,$(3)) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call views_run,SESSION,SCRIPT,ENVIRONMENT,TARGET) runs a layout session that must end on VIEWS-DONE
define views_run
	@echo "views: $(1) running, log in $(VIEWS_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(3) $(PNR) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	   && grep -q '^VIEWS-DONE $(1)$$' $(VIEWS_DIR)/logs/$(1).log; then \
	  grep '^VIEWS-' $(VIEWS_DIR)/logs/$(1).log | grep -v '^VIEWS-DONE' || true; \
	  echo "views: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(VIEWS_DIR)/logs/$(1).log; \
	  echo "views: $(1) failed, see $(VIEWS_DIR)/logs/$(1).log"; \
	  rm -f $(4); exit 1; \
	fi
endef

views_copy = mkdir -p $(@D) && echo "views: copying $< to $@" && cp $< $@.new && mv $@.new $@

# Abstract and parasitics
$(eval $(call views_key,$(VIEWS_DIR)/abstract.key,flow/views.tcl $(VIEWS_LAYOUT)))

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/abstract.key
	$(call views_run,abstract,flow/views.tcl,$(VIEWS_SESSION),$@)

$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_DIR)/$(TOP).lef ;

$(VIEWS_DIR)/$(TOP).lef.check.log: $(VIEWS_DIR)/$(TOP).lef scripts/check_abstract.py $(FLOW_SETTINGS)
	@echo "views: checking the M7 bands of $<"
	@$(PYTHON) scripts/check_abstract.py --settings $(FLOW_SETTINGS) --lef $< > $@.new 2>&1; \
	  status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# Constraints of the timing models
# The functional mode without its driving cells, so that no driver's delay enters the models' arcs
$(VIEWS_TIMING_SDC): constraints/func.sdc | $(VIEWS_DIR)/logs
	@echo "views: writing $@ from $< without set_driving_cell"
	@if grep -q -E '^\s*set_driving_cell.*\\$$' $<; then \
	  echo "views: a set_driving_cell in $< goes on over several lines"; exit 1; \
	fi
	@grep -v -E '^\s*set_driving_cell' $< > $@.new
	@echo "views: $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) lines dropped"
	@mv $@.new $@

# Timing models, one session a corner
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_key,$(VIEWS_DIR)/timing_$(corner).key,\
	flow/views_timing.tcl $(VIEWS_LAYOUT) $(VIEWS_DIR)/$(TOP).spef $(VIEWS_TIMING_SDC))))

$(VIEWS_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/timing_%.key
	$(call views_run,timing_$*,flow/views_timing.tcl,$(VIEWS_SESSION) VIEWS_CORNER=$*,$@)

# Run the corners one after another, so that the views take one session's memory at a time
views_order = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call views_order,$(wordlist 2,$(words $(1)),$(1))))
$(call views_order,$(VIEWS_LIBS))

# Read the models back and compare the corners' clock-to-output
VIEWS_MODELS = $(join $(addsuffix :,$(VIEWS_CORNERS)),$(VIEWS_LIBS))

$(VIEWS_DIR)/timing_check.txt: $(VIEWS_LIBS) flow/views_readback.tcl
	$(call views_run,readback,flow/views_readback.tcl,VIEWS_MODELS="$(VIEWS_MODELS)" VIEWS_TABLE=$@,$@)

# Stream, netlists and mode constraints, as they are
$(FLOW_DIR)/$(TOP).v $(FLOW_DIR)/$(TOP).pg.v: $(FLOW_DIR)/final.odb ;

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@$(views_copy)

$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/$(TOP).v
	@$(views_copy)

$(VIEWS_DIR)/$(TOP).pg.v: $(FLOW_DIR)/$(TOP).pg.v
	@$(views_copy)

$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc): $(VIEWS_DIR)/$(TOP).%.sdc: constraints/%.sdc
	@$(views_copy)

# Each check must fail on a bad view: an M7 obstruction across the die, and a fast model
# that is the slow one under another name.
views_block_m7 = /^ *SIZE / { width = $$2; height = $$4 } { print } /^ *OBS *$$/ { print "    LAYER M7 ;"; \
	print "      RECT 0 0 " width " " height " ;"; blocked = 1 } END { exit !blocked }

VIEWS_BAD_FAST = $(VIEWS_DIR)/bad/$(TOP)_$(lastword $(VIEWS_CORNERS)).lib
VIEWS_BAD_MODELS = $(filter-out $(lastword $(VIEWS_MODELS)),$(VIEWS_MODELS)) $(lastword $(VIEWS_CORNERS)):$(VIEWS_BAD_FAST)

views-check-bad: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_LIBS) scripts/check_abstract.py flow/views_readback.tcl
	@mkdir -p $(VIEWS_DIR)/bad/logs
	@echo "views: an M7 obstruction across the die must fail the abstract check"
	@awk '$(views_block_m7)' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/bad/$(TOP).lef \
	  || { echo "views: $(VIEWS_DIR)/$(TOP).lef has no obstructions to extend"; exit 1; }
	@$(PYTHON) scripts/check_abstract.py --settings $(FLOW_SETTINGS) --lef $(VIEWS_DIR)/bad/$(TOP).lef \
	  > $(VIEWS_DIR)/bad/abstract.log 2>&1; status=$$?; \
	  cat $(VIEWS_DIR)/bad/abstract.log; \
	  if [ $$status -eq 0 ]; then echo "views: the bad abstract passed"; exit 1; fi; \
	  grep -q '^FAIL M7 bands' $(VIEWS_DIR)/bad/abstract.log \
	    || { echo "views: the bad abstract did not fail on its M7 bands"; exit 1; }
	@echo "views: the bad abstract failed as expected"
	@echo "views: a fast model no faster than the slow one must fail the read-back"
	@sed 's/^library ($(TOP)_$(firstword $(VIEWS_CORNERS)))/library ($(TOP)_$(lastword $(VIEWS_CORNERS)))/' \
	  $(firstword $(VIEWS_LIBS)) > $(VIEWS_BAD_FAST)
	@VIEWS_MODELS="$(VIEWS_BAD_MODELS)" VIEWS_TABLE=$(VIEWS_DIR)/bad/timing_check.txt $(PNR) flow/views_readback.tcl \
	  > $(VIEWS_DIR)/bad/logs/readback.log 2>&1; status=$$?; \
	  grep -E '^(VIEWS|FLOW)-' $(VIEWS_DIR)/bad/logs/readback.log; \
	  if [ $$status -eq 0 ]; then echo "views: the bad models passed"; exit 1; fi; \
	  grep -q '^FLOW-ERROR .* no faster than' $(VIEWS_DIR)/bad/logs/readback.log \
	    || { echo "views: the bad models did not fail on corner order"; exit 1; }
	@echo "views: the bad models failed as expected"

views-clean:
	rm -rf $(VIEWS_DIR)
