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
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP).$(mode).$(corner).sdc))
VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_SPEFS) $(VIEWS_LIBS) \
	$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_SDCS)
VIEWS_SESSION = VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_SDC=$(VIEWS_TIMING_SDC) \
	VIEWS_CORNERS="$(VIEWS_CORNERS)"

.PHONY: views views-check-bad views-clean views-sdc-check views-sdc-check-bad views-tables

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

# $(call views_run,SESSION,SCRIPT,ENVIRONMENT,TARGET[,PROGRAM]) runs a session that must end on VIEWS-DONE,
# by default in the layout tool
define views_run
	@echo "views: $(1) running, log in $(VIEWS_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(3) $(or $(5),$(PNR)) $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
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

# Abstract, parasitics and the netlist of the cells that time
$(eval $(call views_key,$(VIEWS_DIR)/abstract.key,flow/views.tcl $(VIEWS_LAYOUT)))

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/abstract.key
	$(call views_run,abstract,flow/views.tcl,$(VIEWS_SESSION),$@)

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/$(TOP).lef ;

# Parasitics, extracted by OpenROAD from the final DEF with the kit's layer settings
# The layout tool's own extraction of run 7's layout timed the worst setup path 7.5 ps slower than
# sign-off's parasitics did. OpenROAD's, with the kit's via resistances, gave sign-off's slack.
VIEWS_DEF ?= $(FLOW_DIR)/final.def
VIEWS_OPENROAD ?= $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

$(eval $(call views_key,$(VIEWS_DIR)/spef.key,flow/views_spef.tcl $(VIEWS_DEF)))

$(firstword $(VIEWS_SPEFS)): $(VIEWS_DIR)/spef.key
	$(call views_run,spef,flow/views_spef.tcl,$(VIEWS_SESSION) VIEWS_DEF=$(VIEWS_DEF),$(VIEWS_SPEFS),$(VIEWS_OPENROAD))

$(wordlist 2,$(words $(VIEWS_SPEFS)),$(VIEWS_SPEFS)): $(firstword $(VIEWS_SPEFS)) ;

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
	flow/views_timing.tcl $(VIEWS_LAYOUT) $(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_TIMING_SDC))))

$(VIEWS_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/timing_%.key
	$(call views_run,timing_$*,flow/views_timing.tcl,$(VIEWS_SESSION) VIEWS_CORNER=$*,$@)

# Run the corners one after another, so that the views take one session's memory at a time
views_order = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call views_order,$(wordlist 2,$(words $(1)),$(1))))
$(call views_order,$(VIEWS_LIBS))

# Read the models back and compare the corners' clock-to-output
VIEWS_MODELS = $(join $(addsuffix :,$(VIEWS_CORNERS)),$(VIEWS_LIBS))

$(VIEWS_DIR)/timing_check.txt: $(VIEWS_LIBS) flow/views_readback.tcl
	$(call views_run,readback,flow/views_readback.tcl,VIEWS_MODELS="$(VIEWS_MODELS)" VIEWS_TABLE=$@,$@)

# Stream and the netlist with supplies, as they are
$(FLOW_DIR)/$(TOP).pg.v: $(FLOW_DIR)/final.odb ;

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@$(views_copy)

$(VIEWS_DIR)/$(TOP).pg.v: $(FLOW_DIR)/$(TOP).pg.v
	@$(views_copy)

# Resolved constraints of each mode and corner, read behind the clock tree on the final netlist and
# its parasitics, with the stem MODE.CORNER (func.ss)
# They are resolved by OpenROAD, whose clock arrivals pick the same reference registers as sign-off.
# The layout tool's arrivals picked other registers near the mean on the release 1.0 layout, whose
# late latency differed by up to 1.4 ps at TT.
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_key,$(VIEWS_DIR)/sdc_$(mode).$(corner).key,\
	flow/views_sdc.tcl scripts/icg_liberty.py $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$(corner).spef constraints/$(mode).sdc))))

$(VIEWS_SDCS): $(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_DIR)/sdc_%.key
	$(call views_run,sdc_$(subst .,_,$*),flow/views_sdc.tcl,$(VIEWS_SESSION) VIEWS_MODE=$(basename $*) \
	  VIEWS_CORNER=$(patsubst .%,%,$(suffix $*)) PYTHON=$(PYTHON),$@,$(VIEWS_OPENROAD))

$(VIEWS_DIR)/$(TOP).%.exceptions.tsv: $(VIEWS_DIR)/$(TOP).%.sdc ;

# Read each resolved SDC back in a plain timing session with the views' netlist and the corner's
# parasitics, setup at SS and TT and hold at TT and FF, and compare with sign-off's figures
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
VIEWS_READBACK_DIR ?= $(VIEWS_DIR)/readback
VIEWS_READBACK_TOLERANCE ?= 0.5
VIEWS_READBACK_LIBS_SS ?= $(SLOW_LIBS)
VIEWS_READBACK_LIBS_TT ?= $(subst _SS_,_TT_,$(SLOW_LIBS))
VIEWS_READBACK_LIBS_FF ?= $(subst _SS_,_FF_,$(SLOW_LIBS))
VIEWS_READBACK_SPEF_SS ?= $(VIEWS_DIR)/$(TOP)_ss.spef
VIEWS_READBACK_SPEF_TT ?= $(VIEWS_DIR)/$(TOP)_tt.spef
VIEWS_READBACK_SPEF_FF ?= $(VIEWS_DIR)/$(TOP)_ff.spef
VIEWS_READBACK_CASES := $(foreach mode,$(VIEWS_MODES),$(mode):setup:SS $(mode):setup:TT $(mode):hold:TT $(mode):hold:FF)

# The kit's clock gates are read from copies without the enable condition on CLK->GCLK, which with
# scan_en held at 1 would stop every rising edge at the gate. Sign-off times through them.
VIEWS_READBACK_LIBERTY ?= $(VIEWS_DIR)/liberty

# $(call views_readback,SDC,MODE,CHECK,CORNER,WORK) times one mode and check at one corner
views_readback = $(PYTHON) scripts/sdc_readback.py --sdc $(1) --mode $(2) --check $(3) --corner $(4) \
	--libs $(VIEWS_READBACK_LIBS_$(4)) --netlist $(VIEWS_DIR)/$(TOP).v --spef $(VIEWS_READBACK_SPEF_$(4)) \
	--signoff $(VIEWS_SIGNOFF)/timing --top $(TOP) --tolerance $(VIEWS_READBACK_TOLERANCE) --work $(5) \
	--icg-liberty $(VIEWS_READBACK_LIBERTY) --threads $(THREADS)

# Each case reads the resolved file of its own corner
lowercase = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
views_readback_case = $(call views_readback,$(VIEWS_DIR)/$(TOP).$(word 1,$(1)).$(call lowercase,$(word 3,$(1))).sdc,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(VIEWS_READBACK_DIR)/$(word 1,$(1))_$(word 2,$(1))_$(word 3,$(1)))

views-sdc-check: $(VIEWS_SDCS) $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEFS) scripts/sdc_readback.py scripts/sdc_readback.tcl \
		scripts/icg_liberty.py
	@status=0; \
	$(foreach case,$(VIEWS_READBACK_CASES),$(call views_readback_case,$(subst :, ,$(case))) || status=1; ) \
	if [ $$status -ne 0 ]; then echo "views: a resolved SDC disagrees with sign-off"; exit 1; fi
	@echo "views: the resolved SDCs agree with sign-off within $(VIEWS_READBACK_TOLERANCE) ps in $(words $(VIEWS_READBACK_CASES)) cases"

# The read-back must fail on a resolved SDC that lost the core reset's bound, whose slack then moves,
# and on one that names a pin the netlist lacks. The clock gates' copy must fail on a file that is
# already a copy.
VIEWS_BAD_SDC_DIR = $(VIEWS_READBACK_DIR)/bad
VIEWS_BAD_GATES = $(VIEWS_READBACK_LIBERTY)/$(patsubst %.gz,%,$(notdir $(firstword $(foreach lib,$(VIEWS_READBACK_LIBS_SS),$(if $(findstring _SEQ_,$(lib)),$(lib))))))

views-sdc-check-bad: $(VIEWS_DIR)/$(TOP).func.ss.sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEFS) scripts/sdc_readback.py \
		scripts/sdc_readback.tcl scripts/icg_liberty.py
	@mkdir -p $(VIEWS_BAD_SDC_DIR)
	@echo "views: a resolved SDC without the core reset's set_max_delay must fail the read-back"
	@grep -v -E '^set_max_delay .* -from \[get_ports core_rst_n\]' $< > $(VIEWS_BAD_SDC_DIR)/missing.sdc
	@test $$(( $$(wc -l < $<) - $$(wc -l < $(VIEWS_BAD_SDC_DIR)/missing.sdc) )) -eq 1 \
	  || { echo "views: $< has no single bound on core_rst_n to take out"; exit 1; }
	@$(call views_readback,$(VIEWS_BAD_SDC_DIR)/missing.sdc,func,setup,SS,$(VIEWS_BAD_SDC_DIR)/missing) \
	  > $(VIEWS_BAD_SDC_DIR)/missing.log 2>&1; status=$$?; \
	  cat $(VIEWS_BAD_SDC_DIR)/missing.log; \
	  if [ $$status -eq 0 ]; then echo "views: the SDC without the bound passed"; exit 1; fi; \
	  grep -q 'group path delay: .* DIFFERS' $(VIEWS_BAD_SDC_DIR)/missing.log \
	    || { echo "views: the SDC without the bound did not fail on the bounded paths' slack"; exit 1; }
	@echo "views: the SDC without the bound failed as expected"
	@echo "views: a resolved SDC that names a missing pin must fail the read-back"
	@{ cat $<; echo 'set_false_path -hold -to [get_pins {u_missing.sync_stage1/D}]'; } > $(VIEWS_BAD_SDC_DIR)/unknown.sdc
	@$(call views_readback,$(VIEWS_BAD_SDC_DIR)/unknown.sdc,func,setup,SS,$(VIEWS_BAD_SDC_DIR)/unknown) \
	  > $(VIEWS_BAD_SDC_DIR)/unknown.log 2>&1; status=$$?; \
	  cat $(VIEWS_BAD_SDC_DIR)/unknown.log; \
	  if [ $$status -eq 0 ]; then echo "views: the SDC with a missing pin passed"; exit 1; fi; \
	  grep -q 'message from the netlist, parasitics or constraints: .*u_missing' $(VIEWS_BAD_SDC_DIR)/unknown.log \
	    || { echo "views: the SDC with a missing pin did not fail on its warning"; exit 1; }
	@echo "views: the SDC with a missing pin failed as expected"
	@echo "views: a clock gate's Liberty without the enable condition must fail the copy"
	@$(PYTHON) scripts/icg_liberty.py --out $(VIEWS_BAD_SDC_DIR)/liberty $(VIEWS_BAD_GATES) \
	  > $(VIEWS_BAD_SDC_DIR)/liberty.log 2>&1; status=$$?; \
	  cat $(VIEWS_BAD_SDC_DIR)/liberty.log; \
	  if [ $$status -eq 0 ]; then echo "views: the copy of a copy passed"; exit 1; fi; \
	  grep -q '0 conditioned CLK->GCLK arcs' $(VIEWS_BAD_SDC_DIR)/liberty.log \
	    || { echo "views: the copy of a copy did not fail on its clock gates"; exit 1; }
	@echo "views: the copy of a copy failed as expected"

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

# Regenerate the pin and exception tables of the integration notes from the views
# VIEWS_RUN names the run whose layout the views come from, as the notes cite it.
# Every corner's file of a mode lists the same exceptions, so the first corner's serve.
views-tables: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_SDCS) scripts/integration_tables.py
	@test -n "$(VIEWS_RUN)" || { echo "views: name the layout's run, as in VIEWS_RUN=\"run 7\""; exit 1; }
	@$(PYTHON) scripts/integration_tables.py --lef $(VIEWS_DIR)/$(TOP).lef --run "$(VIEWS_RUN)" \
	  --exceptions $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP).$(mode).$(firstword $(VIEWS_CORNERS)).exceptions.tsv)
