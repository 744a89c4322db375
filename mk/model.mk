# Protocol model checks

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model/murphi
MODEL_NAMES := lane_align coef_bank
MODEL_LIMIT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

# generate the verifier
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	@echo "model: generating $*"
	rumur --threads 4 --output $@ $<

# compile it
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -pthread -o $@ $<

# run it, failing on an error or after the time limit
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (limit $(MODEL_LIMIT) s)"
	@rm -f $@
	@timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; echo "model: $* FAILED"; exit 1; }
	@grep -q "No error found" $@.part || { tail -n 60 $@.part; echo "model: $* FAILED"; exit 1; }
	@grep "states, " $@.part
	@mv $@.part $@
	@echo "model: $* passed"
