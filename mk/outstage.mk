# Output stage equivalence against release 1.3's output FIFO

BUILD ?= build
PYTHON ?= python3
SBY ?= sby
OUTSTAGE_DIR ?= $(BUILD)/outstage
OUTSTAGE_TESTS ?= tests/outstage
# Release 1.3, whose output FIFO the proof takes as the reference
OUTSTAGE_RELEASE ?= 657a441

.PHONY: outstage-release check-outstage check-outstage-bad

# Copy release 1.3's output FIFO and its clock gate from the history, renamed, into the committed
# folder. The FIFO imports no package, so the package copy is dropped.
outstage-release:
	@$(PYTHON) scripts/release_units.py --commit $(OUTSTAGE_RELEASE) --suffix _release13 --out $(OUTSTAGE_TESTS) \
	  dpd_out_fifo
	@rm -f $(OUTSTAGE_TESTS)/files.f $(OUTSTAGE_TESTS)/dpd_pkg_release13.sv

# Prove the FIFO given as $(1) against release 1.3's in the folder $(2), leaving the solver's
# status in $(2).log; the recipe's own status is that of the proof
outstage_prove = \
	echo "outstage: proving $(1) against release 1.3's output FIFO in $(2)"; \
	mkdir -p $(dir $(2)); \
	start=$$(date +%s); \
	OUTSTAGE_TESTS=$(abspath $(OUTSTAGE_TESTS)) OUTSTAGE_RTL=$(abspath rtl) OUTSTAGE_FIFO=$(abspath $(1)) \
	  $(SBY) -f -d $(2) $(OUTSTAGE_TESTS)/outstage.sby > $(2).log 2>&1; \
	status=$$?; \
	grep -E 'summary:|DONE' $(2).log; \
	echo "outstage: the proof ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0

check-outstage:
	@$(call outstage_prove,rtl/dpd_out_fifo.sv,$(OUTSTAGE_DIR)/proof) \
	  || { echo "outstage: FAIL, the output FIFO is not proved equal to release 1.3's"; exit 1; }
	@echo "outstage: PASS, the output FIFO's ports equal release 1.3's on every cycle"

# The proof must fail with a counterexample, not end undecided, on a copy of the FIFO whose
# tdata bit 0 takes m_tready one cycle late.
check-outstage-bad:
	@rm -rf $(OUTSTAGE_DIR)/late && mkdir -p $(OUTSTAGE_DIR)/late
	@echo "outstage: applying $(OUTSTAGE_TESTS)/late_ready.patch to a copy of rtl/dpd_out_fifo.sv"
	@cp rtl/dpd_out_fifo.sv $(OUTSTAGE_DIR)/late/
	@patch --quiet $(OUTSTAGE_DIR)/late/dpd_out_fifo.sv < $(OUTSTAGE_TESTS)/late_ready.patch
	@$(call outstage_prove,$(OUTSTAGE_DIR)/late/dpd_out_fifo.sv,$(OUTSTAGE_DIR)/late/proof); \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "outstage: the proof passed on the late copy"; exit 1; fi; \
	grep -q 'DONE (FAIL, rc=2)' $(OUTSTAGE_DIR)/late/proof.log \
	  || { echo "outstage: the proof on the late copy ended without a counterexample"; exit 1; }; \
	grep -q 'failed assertion out_fifo_miter\.tdata_agrees' $(OUTSTAGE_DIR)/late/proof.log \
	  || { echo "outstage: the proof on the late copy did not fail on tdata"; exit 1; }
	@echo "outstage: the late copy failed as expected"
