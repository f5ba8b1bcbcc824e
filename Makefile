# Clover-PVA build

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
CONFIG := signoff/clover_pva.toml

# The period of clk that design.json signs off (8.0 ns for the 125 MHz grade). The bench's runs (tb/run_bench.sh,
# tb/run_netlist_bench.sh and the Poppy runs) take it, not the bench's own default of 10 ns.
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')
ifeq ($(CLK_PERIOD_NS),)
$(error design.json gives no period of clk)
endif
export BENCH_PERIOD_NS := $(CLK_PERIOD_NS)

# Release 1.4 is a new layout of every layer from the full flow, whose final stage is handed off and signed off
RELEASE_STAGE := 6_final

include flow/flow.mk
include flow/base.mk
include tools/simulation.mk
include scripts/checks.mk

.PHONY: all test model-test cases-check bench bench-long bench-long-short bench-signoff early signoff grade-100 clean

all: place

# Model and case files
model-test:
	python3 -m pytest -q model/test_model.py

cases-check:
	python3 model/gen_cases.py --check

# Testbench runs in Verilator, as the sign-off builds them
bench:
	tb/run_bench.sh

# Runs with long lines: the power runs on the 1080p60 line schedule at clk's period, and the longest line
bench-long:
	tb/run_bench.sh workload_1080p60 idle_1080p60 quarter_1080p60 pass_through_1080p60 longest_line

# The short run of the 1080p60 lines for CI
bench-long-short:
	tb/run_bench.sh long_lines

# The run that writes a held line buffer word, which design.json's twelve runs leave out
.PHONY: bench-held
bench-held:
	tb/run_bench.sh held_write

# The runs of late frame starts and row marks, which design.json's twelve runs leave out
.PHONY: bench-marks
bench-marks:
	tb/run_bench.sh late_start late_start_edges row_marks

# The run of settings handshakes cut by core resets, which design.json's twelve runs leave out
.PHONY: bench-handshake
bench-handshake:
	tb/run_bench.sh settings_core_reset

# Sign-off checks that need only the sources
bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints of the placed design, in every mode and corner
early: place
	signoff run $(CONFIG) --early $(PLACED:.odb=.def) -j $(SIGNOFF_CORES) --out build/signoff/early

# Everything that continuous integration runs: the function checks, the short run of the 1080p60 lines, the runs of
# late frame starts and row marks, the run of settings handshakes cut by core resets, the rebuild of release 1.6 and,
# in its tree, of releases 1.5 to 1.0 (in the background beside the other steps), and the flow of the current RTL
# through detailed placement, the last netlist of which is proved equal to the RTL, with the floorplan and revision
# tie checks and the early sign-off of the placed design
test:
	scripts/run_steps.sh \
	  "&base=$(MAKE) --no-print-directory base" \
	  "model=$(MAKE) --no-print-directory model-test" \
	  "cases=$(MAKE) --no-print-directory cases-check" \
	  "function=$(MAKE) --no-print-directory bench-signoff" \
	  "long-lines=$(MAKE) --no-print-directory bench-long-short BENCH_JOBS=8" \
	  "marks=$(MAKE) --no-print-directory bench-marks BENCH_JOBS=4" \
	  "handshake=$(MAKE) --no-print-directory bench-handshake BENCH_JOBS=4" \
	  "place=$(MAKE) --no-print-directory place THREADS=8" \
	  "equivalence=$(MAKE) --no-print-directory equivalence-place THREADS=8" \
	  "floorplan=$(MAKE) --no-print-directory check-floorplan" \
	  "revision=$(MAKE) --no-print-directory revision-ties CHECKS_NETLIST=$(RESULTS_DIR)/3_4_detail.v" \
	  "early=$(MAKE) --no-print-directory early"

# Every level from the sources to GDS, the whole sign-off and the project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
signoff: layout $(BASE_FINAL_DEF) $(FROZEN_START_DEF)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/clover_pva; \
	  status=$$?; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# The 100 MHz drop-in check: the timing items of the same layout with clk at 10.0 ns, in both modes. The sdc check
# is left out: its item target/clk holds clk to design.json's target_ns of 8.0 ns, so it can't pass at 10.0 ns
# (signoff/clover_pva_100mhz.toml gives every item left out, and why)
CONFIG_100 := signoff/clover_pva_100mhz.toml
GRADE_100_CHECKS := corners,parasitics,slack,clocks,electrical,constrained,exceptions
grade-100: layout
	signoff run $(CONFIG_100) --only $(GRADE_100_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/grade100

clean:
	rm -rf build/clover_pva build/signoff build/bench build/logs
