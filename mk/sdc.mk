# Constraint checks on the synthesized netlist

BUILD ?= build
TOP ?= keflavik_dpd
STA ?= sta
SDC_CHECK_DIR ?= $(BUILD)/sdc-check
SDC_CHECK_MODES ?= func shift

# The netlist is named by its absolute path, which the synthesis rule doesn't match, so that the checks
# read the netlist as it was built and never start synthesis.
SDC_CHECK_NETLIST = $(abspath $(SYNTH_NETLIST))
SDC_CHECK_INPUTS = $(SDC_CHECK_NETLIST) scripts/sdc_session.tcl $(foreach mode,$(SDC_CHECK_MODES),constraints/$(mode).sdc)

# $(call sdc_session,SDC,LOG) reads the SDC in a plain timing session of the synthesized netlist at SS
sdc_session = SDC_LIBS="$(abspath $(SLOW_LIBS))" SDC_NETLIST=$(SDC_CHECK_NETLIST) SDC_TOP=$(TOP) \
	SDC_FILE=$(abspath $(1)) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/sdc_session.tcl > $(2) 2>&1

# Bad copies of the Gray pointer bounds, each as the pattern variable, the value that the copy sets and
# the bits that the copy still finds (the write pointers alone in the last)
SDC_GRAY_BREAKS := pointer_pattern:*grey*:0 stage_pattern:*sync_stage_1*:0 pointer_pattern:*write_gray*:20

.PHONY: sdc-gray sdc-gray-bad

# Each mode's constraints must bound all 40 pointer bits without an error
sdc-gray: $(SDC_CHECK_INPUTS)
	@mkdir -p $(SDC_CHECK_DIR)
	@status=0; \
	for mode in $(SDC_CHECK_MODES); do \
	  echo "sdc: reading constraints/$$mode.sdc on $(SYNTH_NETLIST)"; \
	  log=$(SDC_CHECK_DIR)/$$mode.log; \
	  $(call sdc_session,constraints/$$mode.sdc,$$log); result=$$?; \
	  grep -E '^(sdc|SDC-)' $$log; \
	  if [ $$result -ne 0 ] || ! grep -q '^SDC-DONE$$' $$log || grep -q 'Gray pointer bounds' $$log; then \
	    echo "sdc: constraints/$$mode.sdc failed with status $$result, log in $$log"; status=1; \
	  else \
	    echo "sdc: constraints/$$mode.sdc bounds all 40 Gray pointer bits"; \
	  fi; \
	done; \
	exit $$status

# Each mode's constraints must stop on a copy whose pointer or stage pattern finds no flop
sdc-gray-bad: $(SDC_CHECK_INPUTS)
	@mkdir -p $(SDC_CHECK_DIR)/bad
	@status=0; \
	for mode in $(SDC_CHECK_MODES); do \
	  for case in $(SDC_GRAY_BREAKS); do \
	    variable=$${case%%:*}; rest=$${case#*:}; broken=$${rest%%:*}; found=$${rest#*:}; \
	    copy=$(SDC_CHECK_DIR)/bad/$$mode.$$variable.$$found.sdc; log=$(SDC_CHECK_DIR)/bad/$$mode.$$variable.$$found.log; \
	    echo "sdc: constraints/$$mode.sdc with $$variable set to $$broken must stop"; \
	    awk -v name="$$variable" -v value="$$broken" \
	      '$$1 == "set" && $$2 == name { $$3 = value; count++ } { print } END { exit count != 1 }' \
	      constraints/$$mode.sdc > $$copy \
	      || { echo "sdc: constraints/$$mode.sdc sets $$variable other than once"; status=1; continue; }; \
	    $(call sdc_session,$$copy,$$log); result=$$?; \
	    grep -E '^(sdc|SDC-)' $$log; \
	    if [ $$result -eq 0 ]; then \
	      echo "sdc: the copy with $$broken passed"; status=1; \
	    elif ! grep -q "^SDC-ERROR .*Gray pointer bounds: $$found pointer bits .* $$found first stages .* in $$found pairs" $$log; then \
	      echo "sdc: the copy with $$broken did not stop on the Gray pointer count, log in $$log"; status=1; \
	    else \
	      echo "sdc: the copy with $$broken stopped as expected"; \
	    fi; \
	  done; \
	done; \
	exit $$status
