# Simulator runs of the project's own checks

FOUR_STATE_SEED ?= 1
FOUR_STATE_THREADS ?= 4
# Plusargs of the run, such as +period_ns=8 (scripts/four_state_reset gives design.json's clk period)
FOUR_STATE_PLUSARGS ?=

.PHONY: four-state-sim

# Four-state run of a file list: $(FOUR_STATE_FILES) with the top $(FOUR_STATE_TOP), log in $(FOUR_STATE_LOG).
# The simulator starts every variable and table at X unless told otherwise; the exit is its own.
four-state-sim:
	@test -n "$(FOUR_STATE_FILES)" -a -n "$(FOUR_STATE_TOP)" -a -n "$(FOUR_STATE_LOG)"
	@mkdir -p $(dir $(FOUR_STATE_LOG))
	poppy sim -f $(FOUR_STATE_FILES) --top $(FOUR_STATE_TOP) --seed $(FOUR_STATE_SEED) \
	  --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) \
	  --cache $(dir $(FOUR_STATE_LOG))cache $(FOUR_STATE_PLUSARGS) > $(FOUR_STATE_LOG) 2>&1
