# Hand-off views

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
TOP ?= keflavik_dpd
PYTHON ?= python3
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LAYOUT ?= $(FLOW_DIR)/final.odb
VIEWS_TIMING_SDC ?= $(VIEWS_DIR)/$(TOP).timing.sdc

# Timing corners, slow to fast
VIEWS_CORNERS ?= ss tt ff

# Clock grades, each named as its sign-off configuration
# The functional constraints and the timing models depend on core_clk's period, so each grade has its
# own, with the grade's name as their stem (keflavik_dpd_1228.func.ss.sdc, keflavik_dpd_1228_ss.lib).
# Shift mode does not read the period, and its files keep the block's name (keflavik_dpd.shift.ss.sdc).
VIEWS_GRADES ?= $(GRADES)
views_stem = $(if $(filter shift,$(2)),$(TOP),$(1))

VIEWS_LIBS := $(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(grade)_$(corner).lib))
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDCS := $(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(grade).func.$(corner).sdc)) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP).shift.$(corner).sdc)
VIEWS_CHECKS := $(foreach grade,$(VIEWS_GRADES),$(VIEWS_DIR)/$(grade).timing_check.txt)
VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_SPEFS) $(VIEWS_LIBS) \
	$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_SDCS)
VIEWS_SESSION = VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_SDC=$(VIEWS_TIMING_SDC) \
	VIEWS_CORNERS="$(VIEWS_CORNERS)"

.PHONY: views views-check-bad views-clean views-sdc-check views-sdc-check-bad views-tables

views: $(VIEWS) $(VIEWS_DIR)/$(TOP).lef.check.log $(VIEWS_CHECKS) views-check-bad
	@echo "views: all views in $(VIEWS_DIR)"

$(VIEWS_DIR)/logs:
	@mkdir -p $@

# A view is made again only when the content of one of its inputs changed, as in the flow, or when
# core_clk's period (the fourth argument) changed for a view that reads it
define views_key
$(1): $(2) FORCE | $(VIEWS_DIR)/logs
	@{ sha256sum $(2); $(call flow_settings,$(3)) | sha256sum; $(if $(4),echo "CORE_CLK_PERIOD_PS $(4)";) } > $$@.new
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

# Timing models, one session a grade and corner
# A model's minimum period of core_clk takes in the grade's setup uncertainty, 3% of the period, so
# every grade gets models of its own.
define views_timing
$(eval $(call views_key,$(VIEWS_DIR)/timing_$(1)_$(2).key,\
	flow/views_timing.tcl $(VIEWS_LAYOUT) $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_TIMING_SDC),,$(PERIOD_PS_$(1))))

$(VIEWS_DIR)/$(1)_$(2).lib: $(VIEWS_DIR)/timing_$(1)_$(2).key
	$$(call views_run,timing_$(1)_$(2),flow/views_timing.tcl,$$(VIEWS_SESSION) VIEWS_STEM=$(1) VIEWS_CORNER=$(2) \
	  CORE_CLK_PERIOD_PS=$(PERIOD_PS_$(1)),$$@)
endef
$(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(grade),$(corner)))))

# Run the models one after another, so that the views take one session's memory at a time
views_order = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call views_order,$(wordlist 2,$(words $(1)),$(1))))
$(call views_order,$(VIEWS_LIBS))

# Read each grade's models back and compare the corners' clock-to-output
views_models = $(join $(addsuffix :,$(VIEWS_CORNERS)),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)_$(corner).lib))

$(VIEWS_CHECKS): $(VIEWS_DIR)/%.timing_check.txt: $(VIEWS_LIBS) flow/views_readback.tcl
	$(call views_run,readback_$*,flow/views_readback.tcl,VIEWS_STEM=$* VIEWS_MODELS="$(call views_models,$*)" \
	  VIEWS_TABLE=$@,$@)

# Stream and the netlist with supplies, as they are
$(FLOW_DIR)/$(TOP).pg.v: $(FLOW_DIR)/final.odb ;

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@$(views_copy)

$(VIEWS_DIR)/$(TOP).pg.v: $(FLOW_DIR)/$(TOP).pg.v
	@$(views_copy)

# Resolved constraints of each grade, mode and corner, read behind the clock tree on the final netlist
# and its parasitics, with the stem STEM.MODE.CORNER (keflavik_dpd_1228.func.ss)
# They are resolved by OpenROAD, whose clock arrivals pick the same reference registers as sign-off.
# The layout tool's arrivals picked other registers near the mean on the release 1.0 layout, whose
# late latency differed by up to 1.4 ps at TT.
# $(call views_sdc,STEM,MODE,CORNER[,PERIOD_PS])
define views_sdc
$(eval $(call views_key,$(VIEWS_DIR)/sdc_$(1).$(2).$(3).key,flow/views_sdc.tcl scripts/icg_liberty.py $(VIEWS_DIR)/$(TOP).v \
	$(VIEWS_DIR)/$(TOP)_$(3).spef constraints/$(2).sdc,,$(4)))

$(VIEWS_DIR)/$(1).$(2).$(3).sdc: $(VIEWS_DIR)/sdc_$(1).$(2).$(3).key
	$$(call views_run,sdc_$(1)_$(2)_$(3),flow/views_sdc.tcl,$$(VIEWS_SESSION) VIEWS_STEM=$(1) VIEWS_MODE=$(2) \
	  VIEWS_CORNER=$(3) PYTHON=$$(PYTHON) $(if $(4),CORE_CLK_PERIOD_PS=$(4)),$$@,$$(VIEWS_OPENROAD))

$(VIEWS_DIR)/$(1).$(2).$(3).exceptions.tsv: $(VIEWS_DIR)/$(1).$(2).$(3).sdc ;
endef
$(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(grade),func,$(corner),$(PERIOD_PS_$(grade))))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(TOP),shift,$(corner))))

# Read each resolved SDC back in a plain timing session with the views' netlist and the corner's
# parasitics, setup at SS and TT and hold at TT and FF, and compare with sign-off's figures
# Each grade is compared with its own sign-off run, its functional mode with its own files and shift
# mode with the files that the grades share.
VIEWS_SIGNOFF_DIR ?= $(BUILD)/signoff
VIEWS_READBACK_DIR ?= $(VIEWS_DIR)/readback
VIEWS_READBACK_TOLERANCE ?= 0.5
VIEWS_READBACK_LIBS_SS ?= $(SLOW_LIBS)
VIEWS_READBACK_LIBS_TT ?= $(subst _SS_,_TT_,$(SLOW_LIBS))
VIEWS_READBACK_LIBS_FF ?= $(subst _SS_,_FF_,$(SLOW_LIBS))
VIEWS_READBACK_SPEF_SS ?= $(VIEWS_DIR)/$(TOP)_ss.spef
VIEWS_READBACK_SPEF_TT ?= $(VIEWS_DIR)/$(TOP)_tt.spef
VIEWS_READBACK_SPEF_FF ?= $(VIEWS_DIR)/$(TOP)_ff.spef
VIEWS_READBACK_CASES := $(foreach mode,func shift,$(mode):setup:SS $(mode):setup:TT $(mode):hold:TT $(mode):hold:FF)

# The kit's clock gates are read from copies without the enable condition on CLK->GCLK, which with
# scan_en held at 1 would stop every rising edge at the gate. Sign-off times through them.
VIEWS_READBACK_LIBERTY ?= $(VIEWS_DIR)/liberty

# $(call views_readback,SDC,MODE,CHECK,CORNER,WORK,GRADE) times one mode and check at one corner
views_readback = $(PYTHON) scripts/sdc_readback.py --sdc $(1) --mode $(2) --check $(3) --corner $(4) \
	--libs $(VIEWS_READBACK_LIBS_$(4)) --netlist $(VIEWS_DIR)/$(TOP).v --spef $(VIEWS_READBACK_SPEF_$(4)) \
	--signoff $(VIEWS_SIGNOFF_DIR)/$(6)/timing --top $(TOP) --tolerance $(VIEWS_READBACK_TOLERANCE) --work $(5) \
	--icg-liberty $(VIEWS_READBACK_LIBERTY) --threads $(THREADS)

# Each case reads the resolved file of its own corner
lowercase = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
views_readback_case = echo "views: $(1), $(2) $(3) at $(4) against $(VIEWS_SIGNOFF_DIR)/$(1)"; \
	$(call views_readback,$(VIEWS_DIR)/$(call views_stem,$(1),$(2)).$(2).$(call lowercase,$(4)).sdc,$(2),$(3),$(4),$(VIEWS_READBACK_DIR)/$(1)/$(2)_$(3)_$(4),$(1))
views_readback_words = $(call views_readback_case,$(1),$(word 1,$(2)),$(word 2,$(2)),$(word 3,$(2)))

# The read-back must fail on a resolved SDC that lost the core reset's bound, whose slack then moves,
# and on one that names a pin the netlist lacks. The clock gates' copy must fail on a file that is
# already a copy.
VIEWS_BAD_GATES = $(VIEWS_READBACK_LIBERTY)/$(patsubst %.gz,%,$(notdir $(firstword $(foreach lib,$(VIEWS_READBACK_LIBS_SS),$(if $(findstring _SEQ_,$(lib)),$(lib))))))

define views_sdc_check
.PHONY: views-sdc-check-$(1) views-sdc-check-bad-$(1)

views-sdc-check-$(1): $(filter $(VIEWS_DIR)/$(1).% $(VIEWS_DIR)/$(TOP).shift.%,$(VIEWS_SDCS)) $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEFS) \
		scripts/sdc_readback.py scripts/sdc_readback.tcl scripts/icg_liberty.py
	@status=0; \
	$(foreach case,$(VIEWS_READBACK_CASES),$(call views_readback_words,$(1),$(subst :, ,$(case))) || status=1; ) \
	if [ $$$$status -ne 0 ]; then echo "views: a resolved SDC of $(1) disagrees with sign-off"; exit 1; fi
	@echo "views: the resolved SDCs of $(1) agree with sign-off within $(VIEWS_READBACK_TOLERANCE) ps in $(words $(VIEWS_READBACK_CASES)) cases"

views-sdc-check-bad-$(1): $(VIEWS_DIR)/$(1).func.ss.sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEFS) scripts/sdc_readback.py \
		scripts/sdc_readback.tcl scripts/icg_liberty.py
	@mkdir -p $(VIEWS_READBACK_DIR)/$(1)/bad
	@echo "views: $(1)'s resolved SDC without the core reset's set_max_delay must fail the read-back"
	@grep -v -E '^set_max_delay .* -from \[get_ports core_rst_n\]' $$< > $(VIEWS_READBACK_DIR)/$(1)/bad/missing.sdc
	@test $$$$(( $$$$(wc -l < $$<) - $$$$(wc -l < $(VIEWS_READBACK_DIR)/$(1)/bad/missing.sdc) )) -eq 1 \
	  || { echo "views: $$< has no single bound on core_rst_n to take out"; exit 1; }
	@$(call views_readback,$(VIEWS_READBACK_DIR)/$(1)/bad/missing.sdc,func,setup,SS,$(VIEWS_READBACK_DIR)/$(1)/bad/missing,$(1)) \
	  > $(VIEWS_READBACK_DIR)/$(1)/bad/missing.log 2>&1; status=$$$$?; \
	  cat $(VIEWS_READBACK_DIR)/$(1)/bad/missing.log; \
	  if [ $$$$status -eq 0 ]; then echo "views: the SDC without the bound passed"; exit 1; fi; \
	  grep -q 'group path delay: .* DIFFERS' $(VIEWS_READBACK_DIR)/$(1)/bad/missing.log \
	    || { echo "views: the SDC without the bound did not fail on the bounded paths' slack"; exit 1; }
	@echo "views: the SDC without the bound failed as expected"
	@echo "views: $(1)'s resolved SDC that names a missing pin must fail the read-back"
	@{ cat $$<; echo 'set_false_path -hold -to [get_pins {u_missing.sync_stage1/D}]'; } \
	  > $(VIEWS_READBACK_DIR)/$(1)/bad/unknown.sdc
	@$(call views_readback,$(VIEWS_READBACK_DIR)/$(1)/bad/unknown.sdc,func,setup,SS,$(VIEWS_READBACK_DIR)/$(1)/bad/unknown,$(1)) \
	  > $(VIEWS_READBACK_DIR)/$(1)/bad/unknown.log 2>&1; status=$$$$?; \
	  cat $(VIEWS_READBACK_DIR)/$(1)/bad/unknown.log; \
	  if [ $$$$status -eq 0 ]; then echo "views: the SDC with a missing pin passed"; exit 1; fi; \
	  grep -q 'message from the netlist, parasitics or constraints: .*u_missing' $(VIEWS_READBACK_DIR)/$(1)/bad/unknown.log \
	    || { echo "views: the SDC with a missing pin did not fail on its warning"; exit 1; }
	@echo "views: the SDC with a missing pin failed as expected"
endef
$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_sdc_check,$(grade))))

views-sdc-check: $(VIEWS_GRADES:%=views-sdc-check-%)
	@echo "views: the resolved SDCs of $(VIEWS_GRADES) agree with their sign-off runs"

views-sdc-check-bad: $(VIEWS_GRADES:%=views-sdc-check-bad-%)
	@mkdir -p $(VIEWS_READBACK_DIR)/bad
	@echo "views: a clock gate's Liberty without the enable condition must fail the copy"
	@$(PYTHON) scripts/icg_liberty.py --out $(VIEWS_READBACK_DIR)/bad/liberty $(VIEWS_BAD_GATES) \
	  > $(VIEWS_READBACK_DIR)/bad/liberty.log 2>&1; status=$$?; \
	  cat $(VIEWS_READBACK_DIR)/bad/liberty.log; \
	  if [ $$status -eq 0 ]; then echo "views: the copy of a copy passed"; exit 1; fi; \
	  grep -q '0 conditioned CLK->GCLK arcs' $(VIEWS_READBACK_DIR)/bad/liberty.log \
	    || { echo "views: the copy of a copy did not fail on its clock gates"; exit 1; }
	@echo "views: the copy of a copy failed as expected"

# Each check must fail on a bad view: an M7 obstruction across the die, and a fast model of the
# layout's grade that is the slow one under another name.
views_block_m7 = /^ *SIZE / { width = $$2; height = $$4 } { print } /^ *OBS *$$/ { print "    LAYER M7 ;"; \
	print "      RECT 0 0 " width " " height " ;"; blocked = 1 } END { exit !blocked }

VIEWS_BAD_GRADE = $(firstword $(VIEWS_GRADES))
VIEWS_BAD_FAST = $(VIEWS_DIR)/bad/$(VIEWS_BAD_GRADE)_$(lastword $(VIEWS_CORNERS)).lib
VIEWS_BAD_MODELS = $(filter-out $(lastword $(call views_models,$(VIEWS_BAD_GRADE))),$(call views_models,$(VIEWS_BAD_GRADE))) \
	$(lastword $(VIEWS_CORNERS)):$(VIEWS_BAD_FAST)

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
	@sed 's/^library ($(VIEWS_BAD_GRADE)_$(firstword $(VIEWS_CORNERS)))/library ($(VIEWS_BAD_GRADE)_$(lastword $(VIEWS_CORNERS)))/' \
	  $(VIEWS_DIR)/$(VIEWS_BAD_GRADE)_$(firstword $(VIEWS_CORNERS)).lib > $(VIEWS_BAD_FAST)
	@VIEWS_STEM=$(VIEWS_BAD_GRADE) VIEWS_MODELS="$(VIEWS_BAD_MODELS)" VIEWS_TABLE=$(VIEWS_DIR)/bad/timing_check.txt $(PNR) flow/views_readback.tcl \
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
# Every corner's file of a mode lists the same exceptions, so the first corner's serve. The reset
# bounds follow core_clk's period, and the notes give those of VIEWS_TABLES_GRADE.
VIEWS_TABLES_GRADE ?= $(TOP)
views-tables: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_SDCS) scripts/integration_tables.py
	@test -n "$(VIEWS_RUN)" || { echo "views: name the layout's run, as in VIEWS_RUN=\"run 7\""; exit 1; }
	@$(PYTHON) scripts/integration_tables.py --lef $(VIEWS_DIR)/$(TOP).lef --run "$(VIEWS_RUN)" \
	  --exceptions $(foreach mode,func shift,$(VIEWS_DIR)/$(call views_stem,$(VIEWS_TABLES_GRADE),$(mode)).$(mode).$(firstword $(VIEWS_CORNERS)).exceptions.tsv)
