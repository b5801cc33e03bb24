# ============================================================================
# Makefile : build and run the lock protocol models
# ============================================================================

ROOT       := $(abspath $(CURDIR)/..)
BUILD      := $(ROOT)/build/model
MODELS     := lock_messages lock_pipeline
RUNS       := $(MODELS:%=run-%)
THREADS    := 4
TIME_LIMIT := 300

.PHONY: model clean $(RUNS)
.NOTPARALLEL:

model: $(RUNS)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only on exit status 0 together with the verifier's own
# "No error found", so a time-out or a crash fails.
$(RUNS): run-%: $(BUILD)/%
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log; \
	status=$$?; \
	echo "$*: $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAILED with exit status $$status, trace in $(BUILD)/$*.log"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
