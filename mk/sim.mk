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
	--verilate "$(SIM_VERILATE)" --seed $(SCAN_SEED) --threads $(THREADS)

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
	@scripts/scan_shift_bad.sh $(SCAN_CHAINS) $(SIM_DIR)/scan-bad $(word 1,$(SCAN_SWAP)) $(word 2,$(SCAN_SWAP)) \
	  $(scan_shift)

check-xstate:
	@mkdir -p $(XCHECK_DIR) && printf '%s\n' $(abspath $(XCHECK_FILES)) > $(XCHECK_DIR)/files.f
	@scripts/xcheck.sh $(XCHECK_DIR) - $(call simulate,files.f,xcheck_tb,$(XCHECK_SEED))

# The check must fail when one reset is never applied.
check-xstate-bad:
	@mkdir -p $(XCHECK_DIR)-bad && printf '%s\n' $(abspath $(XCHECK_FILES)) > $(XCHECK_DIR)-bad/files.f
	@scripts/xcheck.sh $(XCHECK_DIR)-bad $(XCHECK_SKIP) $(call simulate,files.f,xcheck_tb,$(XCHECK_SEED))

check-collision:
	@mkdir -p $(COLLISION_DIR) && printf '%s\n' $(abspath $(COLLISION_FILES)) > $(COLLISION_DIR)/files.f
	@scripts/collision_check.sh $(COLLISION_DIR) apart $(call simulate,files.f,regfile_collision_tb,1)

# The model must fail the run on a read and a write of one word at the same edge.
check-collision-bad:
	@mkdir -p $(COLLISION_DIR) && printf '%s\n' $(abspath $(COLLISION_FILES)) > $(COLLISION_DIR)/files.f
	@scripts/collision_check.sh $(COLLISION_DIR) collide $(call simulate,files.f,regfile_collision_tb,1)

# The model must fail a run in which its check never armed, here with a read held from the start.
check-collision-arm-bad:
	@mkdir -p $(COLLISION_DIR) && printf '%s\n' $(abspath $(COLLISION_FILES)) > $(COLLISION_DIR)/files.f
	@scripts/collision_check.sh $(COLLISION_DIR) unarmed $(call simulate,files.f,regfile_collision_tb,1)
