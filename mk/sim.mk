# Sign-off simulations

SIM_DIR ?= $(BUILD)/sims
PYTHON ?= python3

# Scan shift through every chain of the final netlist, or of the stage that SCAN_STAGE names
# The final stage writes its netlist as $(TOP).v, and the placement stages as STAGE.v.
SCAN_STAGE ?= final
SCAN_NETLIST ?= $(if $(filter final,$(SCAN_STAGE)),$(FLOW_DIR)/$(TOP).v,$(FLOW_DIR)/$(SCAN_STAGE).v)
SCAN_CHAINS ?= $(FLOW_DIR)/$(SCAN_STAGE).chains.tsv
SCAN_SEED ?= 1
SCAN_SWAP ?= 16 20
scan_shift = $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --build $(SIM_DIR)/scan/model \
	--seed $(SCAN_SEED) --threads $(THREADS)

# Four-state run of the RTL through reset and a register access
XCHECK_DIR ?= $(SIM_DIR)/xcheck
XCHECK_FILES = $(RTL_FILES) $(sort $(wildcard tb/macros/*.v)) tests/xcheck/xcheck_tb.sv
XCHECK_SEED ?= 1
XCHECK_SKIP ?= cfg_rst_n

.PHONY: check-scan check-scan-bad check-xstate check-xstate-bad check-collision check-collision-bad check-collision-arm-bad

# Coefficient bank model on its own: accesses that never meet, then a read and write of one word
COLLISION_DIR ?= $(SIM_DIR)/collision
COLLISION_FILES = tb/macros/fakeregfile_128x64.v tests/macros/regfile_collision_tb.sv

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@echo "scan: shifting through the chains of $(SCAN_NETLIST)"
	@$(scan_shift) --chains $(SCAN_CHAINS) --out $(SIM_DIR)/scan

# The shift must fail where two chains trade their lengths in the listing.
check-scan-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@echo "scan: swapping chains $(word 1,$(SCAN_SWAP)) and $(word 2,$(SCAN_SWAP)) in a copy of $(SCAN_CHAINS)"
	@mkdir -p $(SIM_DIR)/scan-bad
	@awk 'BEGIN { FS = OFS = "\t" } \
	  $$1 == "$(word 1,$(SCAN_SWAP))" { $$1 = "$(word 2,$(SCAN_SWAP))"; print; next } \
	  $$1 == "$(word 2,$(SCAN_SWAP))" { $$1 = "$(word 1,$(SCAN_SWAP))" } { print }' \
	  $(SCAN_CHAINS) > $(SIM_DIR)/scan-bad/chains.tsv
	@$(scan_shift) --chains $(SIM_DIR)/scan-bad/chains.tsv --out $(SIM_DIR)/scan-bad \
	  > $(SIM_DIR)/scan-bad/run.log 2>&1; status=$$?; \
	  cat $(SIM_DIR)/scan-bad/run.log; \
	  if [ $$status -eq 0 ]; then echo "scan: the swapped listing passed"; exit 1; fi; \
	  failed=$$(grep -E '^scan: chain [0-9]+: .*FAIL$$' $(SIM_DIR)/scan-bad/run.log | sed -E 's/^scan: chain ([0-9]+):.*/\1/' | sort -n | xargs); \
	  expected=$$(printf '%s\n' $(SCAN_SWAP) | sort -n | xargs); \
	  if [ "$$failed" != "$$expected" ]; then \
	    echo "scan: chains '$$failed' failed, expected exactly '$$expected'"; exit 1; fi
	@echo "scan: the swapped listing failed as expected"

check-xstate:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(abspath $(XCHECK_FILES)) > $(XCHECK_DIR)/files.f
	@echo "xcheck: simulating the RTL in four states, log in $(XCHECK_DIR)/xcheck.log"
	@cd $(XCHECK_DIR) && $(call simulate,files.f,xcheck_tb,$(XCHECK_SEED)) > xcheck.log 2>&1; status=$$?; \
	  cat xcheck.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS$$' xcheck.log; then \
	    echo "xcheck: failed with exit code $$status"; exit 1; fi

# The check must fail when one reset is never applied.
check-xstate-bad:
	@mkdir -p $(XCHECK_DIR)-bad
	@printf '%s\n' $(abspath $(XCHECK_FILES)) > $(XCHECK_DIR)-bad/files.f
	@echo "xcheck: simulating the RTL with $(XCHECK_SKIP) never applied"
	@cd $(XCHECK_DIR)-bad && $(call simulate,files.f,xcheck_tb,$(XCHECK_SEED)) +skip_reset=$(XCHECK_SKIP) \
	  > xcheck.log 2>&1; status=$$?; \
	  cat xcheck.log; \
	  if [ $$status -eq 0 ]; then echo "xcheck: the run without $(XCHECK_SKIP) passed"; exit 1; fi; \
	  if ! grep -q '^xcheck: FAIL$$' xcheck.log || ! grep -qE '^xcheck: [a-z_0-9]+ is [xz]' xcheck.log; then \
	    echo "xcheck: the run without $(XCHECK_SKIP) stopped without reporting an unknown output"; exit 1; fi
	@echo "xcheck: the run without $(XCHECK_SKIP) failed as expected"

check-collision:
	@mkdir -p $(COLLISION_DIR)
	@printf '%s\n' $(abspath $(COLLISION_FILES)) > $(COLLISION_DIR)/files.f
	@echo "collision: accesses of the bank model that never meet, log in $(COLLISION_DIR)/good.log"
	@cd $(COLLISION_DIR) && $(call simulate,files.f,regfile_collision_tb,1) > good.log 2>&1; status=$$?; \
	  cat good.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^collision: PASS$$' good.log || grep -q 'read and write of address' good.log \
	     || ! grep -q 'u_macro: bank collision check armed at' good.log; then \
	    echo "collision: the accesses that never meet failed with exit code $$status"; exit 1; fi

# The model must fail the run on a read and a write of one word at the same edge.
check-collision-bad:
	@mkdir -p $(COLLISION_DIR)
	@printf '%s\n' $(abspath $(COLLISION_FILES)) > $(COLLISION_DIR)/files.f
	@echo "collision: reading and writing one word of the bank model at the same edge"
	@cd $(COLLISION_DIR) && $(call simulate,files.f,regfile_collision_tb,1) +collide=1 > bad.log 2>&1; status=$$?; \
	  cat bad.log; \
	  if [ $$status -eq 0 ]; then echo "collision: the colliding access passed"; exit 1; fi; \
	  if ! grep -qE 'read and write of address 5 at the same edge, [0-9]+' bad.log; then \
	    echo "collision: the run failed without naming the address and time"; exit 1; fi; \
	  if ! grep -q '^collision: the colliding read returned an unknown word$$' bad.log; then \
	    echo "collision: the colliding read was not unknown"; exit 1; fi
	@echo "collision: the colliding access failed as expected"

# The model must fail a run in which its check never armed, here with a read held from the start.
check-collision-arm-bad:
	@mkdir -p $(COLLISION_DIR)
	@printf '%s\n' $(abspath $(COLLISION_FILES)) > $(COLLISION_DIR)/files.f
	@echo "collision: holding a read of the bank model from the start, so that no edge is idle"
	@cd $(COLLISION_DIR) && $(call simulate,files.f,regfile_collision_tb,1) +busy_start=1 > unarmed.log 2>&1; status=$$?; \
	  cat unarmed.log; \
	  if [ $$status -eq 0 ]; then echo "collision: the run without an idle edge passed"; exit 1; fi; \
	  if ! grep -q 'u_macro: bank collision check never armed' unarmed.log; then \
	    echo "collision: the run failed without saying that the check never armed"; exit 1; fi; \
	  if grep -q 'bank collision check armed at' unarmed.log; then \
	    echo "collision: the check armed although no edge was idle"; exit 1; fi
	@echo "collision: the run without an idle edge failed as expected"
