# Synchronizer MTBF

MTBF_DIR ?= $(CHECKS_DIR)/mtbf
MTBF_DEF ?= $(CHECKS_DEF)
MTBF_SPEF ?= $(CHECKS_SPEF)
MTBF_THREADS ?= 2
MTBF_JOBS ?= 3
MTBF_CHARACTERIZATION ?= tests/mtbf/characterization.json
# The bad characterization is the committed one with every flop's tau at 60 ps, so that it holds the
# flavours that the layout uses
MTBF_BAD_CHARACTERIZATION ?= $(MTBF_DIR)/bad/characterization_bad.json
MTBF_BAD_TAU_PS ?= 60.0
# make check-mtbf MTBF_REPORT=runs/sync_mtbf.rst renews the committed record, and
# make mtbf-characterize MTBF_CHARACTERIZED=tests/mtbf/characterization.json the committed flop figures.
MTBF_REPORT ?= $(MTBF_DIR)/sync_mtbf.rst
MTBF_CHARACTERIZED ?= $(MTBF_DIR)/characterization.json
# How the record names the layout, such as "release 1.3's routed layout (run 34)"
MTBF_LAYOUT_LABEL ?=
MTBF_TIMED = $(MTBF_DIR)/slack/timed
MTBF_REQUEST := u_bridge.u_request_sync
sync_mtbf = $(PYTHON) scripts/sync_mtbf.py
mtbf_layout = --def $(MTBF_DEF) --spef $(MTBF_SPEF) --threads $(MTBF_THREADS) --openroad $(OPENROAD)

.PHONY: check-mtbf check-mtbf-bad mtbf-characterize

# Time the synchronizers at both grades
# The layout is named by its absolute path, which the flow's rules don't match, so that the layout is
# taken as it was built and the flow never starts.
$(MTBF_TIMED): $(abspath $(MTBF_DEF)) $(MTBF_SPEF) scripts/sync_slack.tcl scripts/check_session.tcl constraints/func.sdc
	@rm -f $@
	@$(sync_mtbf) slack $(mtbf_layout) --work $(MTBF_DIR)/slack
	@touch $@

check-mtbf: $(MTBF_TIMED)
	@$(sync_mtbf) check $(mtbf_layout) --work $(MTBF_DIR)/slack --reuse --characterization $(MTBF_CHARACTERIZATION) \
	  --report $(MTBF_REPORT) $(if $(MTBF_LAYOUT_LABEL),--layout-label "$(MTBF_LAYOUT_LABEL)")

# Each bad input must fail with its own message. The committed figures with one more core period must pass
# first, so that the failure on the large tau comes from the tau alone.
check-mtbf-bad: $(MTBF_TIMED)
	@mkdir -p $(MTBF_DIR)/bad
	@echo "mtbf: one more core period with the committed figures must pass"
	@$(sync_mtbf) check $(mtbf_layout) --work $(MTBF_DIR)/slack --reuse --extra-periods 1 \
	  --characterization $(MTBF_CHARACTERIZATION) --report $(MTBF_DIR)/bad/control.rst \
	  > $(MTBF_DIR)/bad/control.log 2>&1 \
	  || { cat $(MTBF_DIR)/bad/control.log; echo "mtbf: the control run failed"; exit 1; }
	@grep '^mtbf: PASS' $(MTBF_DIR)/bad/control.log
	@echo "mtbf: one more core period with the large tau of $(MTBF_BAD_CHARACTERIZATION) must fail"
	@$(PYTHON) -c 'import json, sys; \
	  set_tau = lambda node: {key: ($(MTBF_BAD_TAU_PS) if key == "tau_ps" else set_tau(value)) for key, value in node.items()} \
	    if isinstance(node, dict) else [set_tau(item) for item in node] if isinstance(node, list) else node; \
	  record = set_tau(json.load(open(sys.argv[1]))); \
	  record["note"] = "Bad input for make check-mtbf-bad: every tau set to $(MTBF_BAD_TAU_PS) ps."; \
	  json.dump(record, open(sys.argv[2], "w"), indent=1)' $(MTBF_CHARACTERIZATION) $(MTBF_BAD_CHARACTERIZATION)
	@$(sync_mtbf) check $(mtbf_layout) --work $(MTBF_DIR)/slack --reuse --extra-periods 1 \
	  --characterization $(MTBF_BAD_CHARACTERIZATION) --report $(MTBF_DIR)/bad/large_tau.rst \
	  > $(MTBF_DIR)/bad/large_tau.log 2>&1; status=$$?; \
	cat $(MTBF_DIR)/bad/large_tau.log; \
	if [ $$status -ne 1 ]; then echo "mtbf: the check ended with status $$status, not 1"; exit 1; fi; \
	for grade in '1228.8 MHz' '1062.5 MHz'; do \
	  grep -q "^mtbf: FAIL $$grade chip MTBF .* is under the bound" $(MTBF_DIR)/bad/large_tau.log \
	    || { echo "mtbf: the check did not fail on the $$grade chip MTBF"; exit 1; }; \
	done
	@echo "mtbf: a session cut to 20 synchronizers must fail"
	@rm -rf $(MTBF_DIR)/bad/slack && cp -r $(MTBF_DIR)/slack $(MTBF_DIR)/bad/slack
	@awk -F '\t' 'NR == 1 { print; next } !($$1 in kept) && count < 20 { kept[$$1] = 1; count++ } $$1 in kept' $(MTBF_DIR)/slack/core_813.80/sync_slow.tsv \
	  > $(MTBF_DIR)/bad/slack/core_813.80/sync_slow.tsv
	@$(sync_mtbf) check $(mtbf_layout) --work $(MTBF_DIR)/bad/slack --reuse \
	  --characterization $(MTBF_CHARACTERIZATION) --report $(MTBF_DIR)/bad/cut.rst \
	  > $(MTBF_DIR)/bad/cut.log 2>&1; status=$$?; \
	cat $(MTBF_DIR)/bad/cut.log; \
	if [ $$status -ne 1 ]; then echo "mtbf: the check ended with status $$status, not 1"; exit 1; fi; \
	grep -q '^mtbf: FAIL 9 synchronizers that core_clk samples were not timed' $(MTBF_DIR)/bad/cut.log \
	  || { echo "mtbf: the check did not fail on the cut session"; exit 1; }
	@echo "mtbf: a crossing into core_clk that is neither a synchronizer nor a held word must fail"
	@rm -rf $(MTBF_DIR)/bad/slack && cp -r $(MTBF_DIR)/slack $(MTBF_DIR)/bad/slack
	@printf 'u_deskew.stage2_count[0]$$_DFF_P_/D\tunknown\tSDFHx1_ASAP7_75t_R\n' \
	  >> $(MTBF_DIR)/bad/slack/core_941.18/crossings_slow.tsv
	@$(sync_mtbf) check $(mtbf_layout) --work $(MTBF_DIR)/bad/slack --reuse \
	  --characterization $(MTBF_CHARACTERIZATION) --report $(MTBF_DIR)/bad/unknown.rst \
	  > $(MTBF_DIR)/bad/unknown.log 2>&1; status=$$?; \
	cat $(MTBF_DIR)/bad/unknown.log; \
	if [ $$status -ne 1 ]; then echo "mtbf: the check ended with status $$status, not 1"; exit 1; fi; \
	grep -q '^mtbf: FAIL .* lists 1 crossings into core_clk that are neither' $(MTBF_DIR)/bad/unknown.log \
	  || { echo "mtbf: the check did not fail on the unknown crossing"; exit 1; }
	@echo "mtbf: the register request synchronizer as two stages on the RVT flop must fail at both grades"
	@rm -rf $(MTBF_DIR)/bad/slack && cp -r $(MTBF_DIR)/slack $(MTBF_DIR)/bad/slack
	@for period in 813.80 941.18; do \
	  awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "$(MTBF_REQUEST)" { if (seen++) next; $$4 = "SDFHx1_ASAP7_75t_R" } { print }' \
	    $(MTBF_DIR)/slack/core_$$period/sync_slow.tsv > $(MTBF_DIR)/bad/slack/core_$$period/sync_slow.tsv; \
	done
	@$(sync_mtbf) check $(mtbf_layout) --work $(MTBF_DIR)/bad/slack --reuse \
	  --characterization $(MTBF_CHARACTERIZATION) --report $(MTBF_DIR)/bad/request_rvt.rst \
	  > $(MTBF_DIR)/bad/request_rvt.log 2>&1; status=$$?; \
	cat $(MTBF_DIR)/bad/request_rvt.log; \
	if [ $$status -ne 1 ]; then echo "mtbf: the check ended with status $$status, not 1"; exit 1; fi; \
	for grade in '1228.8 MHz' '1062.5 MHz'; do \
	  grep -q "^mtbf: FAIL $$grade chip MTBF .* is under the bound" $(MTBF_DIR)/bad/request_rvt.log \
	    || { echo "mtbf: the check did not fail on the RVT request synchronizer at $$grade"; exit 1; }; \
	done
	@echo "mtbf: a missing characterization must fail"
	@$(sync_mtbf) check $(mtbf_layout) --work $(MTBF_DIR)/slack --reuse \
	  --characterization $(MTBF_DIR)/bad/missing.json --report $(MTBF_DIR)/bad/missing.rst \
	  > $(MTBF_DIR)/bad/missing.log 2>&1; status=$$?; \
	cat $(MTBF_DIR)/bad/missing.log; \
	if [ $$status -ne 1 ]; then echo "mtbf: the check ended with status $$status, not 1"; exit 1; fi; \
	grep -q '^mtbf: FAIL cannot read the characterization' $(MTBF_DIR)/bad/missing.log \
	  || { echo "mtbf: the check did not fail on the missing characterization"; exit 1; }
	@echo "mtbf: the check failed as expected on every bad input"

# Rerun the flop characterization in ngspice
mtbf-characterize:
	@start=$$(date +%s); \
	$(sync_mtbf) characterize --characterization $(MTBF_CHARACTERIZED) --work $(MTBF_DIR)/spice --jobs $(MTBF_JOBS) \
	  && echo "mtbf: characterization took $$(( $$(date +%s) - start )) s"
