# Protocol model checks

MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 2
MODEL_NAMES := pwc_messages pwc_pipeline

# Each fault is a model and the switch that turns its fix off.
MODEL_FAULTS := \
	pwc_messages.COVER_SENT_RESPONSES \
	pwc_messages.ENABLE_SHOOTDOWN \
	pwc_pipeline.CHECK_NEWEST_ROW \
	pwc_pipeline.CAPTURE_PIPELINE \
	pwc_pipeline.CLEAR_BYPASS \
	pwc_pipeline.SKIP_SNOOPED_VICTIM

.PHONY: model model-faults
.NOTPARALLEL: model model-faults

model: $(addprefix model-check-,$(MODEL_NAMES))
	@echo "model: every protocol model passed"

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))
	@echo "model-faults: every fault variant failed as expected"

# Check one model, which must finish without an error
model-check-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating the checker"
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$*.c $<
	@echo "model $*: compiling"
	@gcc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, time-out $(MODEL_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -A2 "^State Space Explored" $(MODEL_BUILD)/$*.log | grep "states" | sed "s/^\s*/model $*: /"; \
	if [ $$status -eq 124 ]; then \
		echo "model $*: FAIL, time-out after $$elapsed s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
		grep -A2 "error trace for" $(MODEL_BUILD)/$*.log | tail -1 | sed "s/^\s*/model $*: FAIL, /"; \
		echo "model $*: see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$elapsed s"

# Check one model with one fix turned off, which must end in an error trace.
# A time-out is not the expected failure, so it fails this target too.
model-fault-%:
	@mkdir -p $(MODEL_BUILD)
	@name=$(basename $*); switch=$(subst .,,$(suffix $*)); variant=$(MODEL_BUILD)/$${name}_$${switch}; \
	echo "fault $*: turning $$switch off"; \
	grep -q "^  $$switch : true;" model/$$name.m || { echo "fault $*: FAIL, no switch $$switch"; exit 1; }; \
	sed "s/^  $$switch : true;/  $$switch : false;/" model/$$name.m > $$variant.m; \
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $$variant.c $$variant.m; \
	gcc -O2 -mcx16 -o $$variant $$variant.c -lpthread; \
	timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "error trace for" $$variant.log; then \
		grep -A2 "error trace for" $$variant.log | tail -1 | sed "s/^\s*/fault $*: failed as expected, /"; \
	else \
		echo "fault $*: FAIL, status $$status without an error trace"; exit 1; \
	fi
