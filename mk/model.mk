# Murphi models of the walk cache

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_NAMES := ptw_message ptw_cycle
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-always
.PRECIOUS: $(MODEL_NAMES:%=$(MODEL_DIR)/%)

model-always:

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.result)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: $$name: $$(cat $(MODEL_DIR)/$$name.result)"; \
	  grep -qx pass $(MODEL_DIR)/$$name.result || status=1; \
	done; \
	exit $$status

# Generate and compile the verifier
$(MODEL_DIR)/%: model/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: $*: generating"
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

# Run one model and record pass or fail
# The result file is written even on failure, so both models always run and
# the model target fails afterwards. A run cut off by the time limit fails.
# The limit stays in the caller's process group, so that a time-out or an
# interrupt of the calling make also stops the verifier.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/% model-always
	@echo "model: $*: running (limit $(MODEL_SECONDS) s)"
	@start=$$(date +%s); \
	timeout --foreground $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; code=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tail -1; \
	echo "model: $*: exit $$code after $$((end - start)) s"; \
	if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo pass > $@; \
	else \
	  grep -E '^\s+(invariant|Assertion failed|liveness)|read of undefined' $(MODEL_DIR)/$*.log | head -5; \
	  echo fail > $@; \
	fi
