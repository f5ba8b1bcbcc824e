# Testbench runs in Poppy

POPPY_DIR ?= build/bench/poppy
POPPY_SEED ?= 1
POPPY_THREADS ?= 4
POPPY_RUNS ?= $(shell tb/run_bench.sh runs) workload_1080p60 idle_1080p60 quarter_1080p60 pass_through_1080p60 \
  long_lines longest_line

# clk runs at design.json's period (BENCH_PERIOD_NS, which the Makefile takes from it); a run's plusargs come from
# tb/run_bench.sh, which maps the runs with long lines to their line schedule
poppy_plusargs = $(shell tb/run_bench.sh plusargs $(1)) $(if $(CASES),+cases=$(CASES)) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench-poppy $(addprefix bench-poppy-,$(POPPY_RUNS))

bench-poppy: $(addprefix bench-poppy-,$(POPPY_RUNS))
	@echo "all Poppy runs passed (seed $(POPPY_SEED))"

# The file list is written fresh, so that RTL_FILES and the rtl folder are followed
$(POPPY_DIR)/files.f: FORCE
	@mkdir -p $(POPPY_DIR)
	@tb/run_bench.sh files > $@

# A run passes when the simulator exits 0 (it exits 1 on $error or a failed
# assertion) and the last line of the bench's output is its pass verdict. The
# simulator ends its log with a count of repeated elaboration warnings
# ("poppy: warning: 1 more like ..."), so its own lines are left out first.
$(addprefix bench-poppy-,$(POPPY_RUNS)): bench-poppy-%: $(POPPY_DIR)/files.f
	@echo "poppy run $* (seed $(POPPY_SEED))"
	@poppy sim -f $< --top clover_pva_tb --seed $(POPPY_SEED) --threads $(POPPY_THREADS) \
	  --build-threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache \
	  $(call poppy_plusargs,$*) > $(POPPY_DIR)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^poppy: ' $(POPPY_DIR)/$*.log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q 'BENCH FAIL' $(POPPY_DIR)/$*.log; then \
	  echo "$* PASS"; \
	else \
	  tail -n 20 $(POPPY_DIR)/$*.log; echo "$* FAIL (exit $$status, log $(POPPY_DIR)/$*.log)"; exit 1; \
	fi

FORCE:
