# Clover-PVA checks of the project's own, beside sign-off
# Every run of the bench and every reading of the constraints here is at design.json's period of clk
# (CLK_PERIOD_NS in the Makefile): the scripts read design.json, and the netlist bench takes BENCH_PERIOD_NS.
# power-100 alone sets another period, with the power checks' --period-ns.

CHECKS_NETLIST ?= build/clover_pva/results/6_final.v
CHECKS_DEF ?= build/clover_pva/results/6_final.def
CHECKS_CHAINS ?= build/clover_pva/reports/scan_chains.txt
CHECKS_HANDOFF ?= build/clover_pva/handoff
OWN_CHECKS := bench scan-sim four-state random-starts netlist-faults power-ratios ir-drop clock-report handoff-timing revision-ties check-layout

.PHONY: own-checks $(OWN_CHECKS) handoff-timing

# Shift a pattern through every scan chain of the final netlist
scan-sim:
	scripts/scan_shift_sim $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS)

# Memory tests with a stuck bit in each macro in turn, on the final netlist from four start states, at clk's period
netlist-faults:
	BENCH_PERIOD_NS=$(CLK_PERIOD_NS) tb/run_netlist_bench.sh $(CHECKS_NETLIST) bist_faults

# Run the RTL from an all-X start through both resets
four-state:
	scripts/four_state_reset

# Run idle and core_reset again from all ones and from two random starts, at clk's period, in a build of their own.
# Seeds 1, 6 and 8 are not used, because they start the core reset synchronizer at 0, and a two-state simulator then
# gives the core reset no falling edge.
random-starts:
	BENCH_BUILD=build/bench/starts BENCH_LOGS=build/bench/starts/logs BENCH_STARTS="ones random2 random4" \
	  BENCH_PERIOD_NS=$(CLK_PERIOD_NS) tb/run_bench.sh idle core_reset

# Power of the idle, quarter-load, pass-through and full-load runs on the final netlist, against their targets
power-ratios:
	scripts/power_ratios $(CHECKS_NETLIST) --def $(CHECKS_DEF)

# Static IR drop at each run's load and at 1.25 times the full load, fed at the grid's taps
ir-drop:
	scripts/ir_drop $(CHECKS_DEF) --netlist $(CHECKS_NETLIST)

# Power ratios and IR drop of the 100 MHz drop-in: the same layout and runs with clk at 10.0 ns, in folders of their
# own. The IR drop check runs even when a ratio misses, because the power check leaves its figures all the same.
POWER_100_PERIOD_NS := 10.0
POWER_100_BUILD := build/checks/power100
.PHONY: power-100
power-100:
	@status=0; \
	scripts/power_ratios $(CHECKS_NETLIST) --def $(CHECKS_DEF) --period-ns $(POWER_100_PERIOD_NS) \
	  --build $(POWER_100_BUILD) --report build/clover_pva/reports/power_ratios_100.txt || status=1; \
	scripts/ir_drop $(CHECKS_DEF) --netlist $(CHECKS_NETLIST) --period-ns $(POWER_100_PERIOD_NS) \
	  --power $(POWER_100_BUILD) --build build/checks/ir100 --report build/clover_pva/reports/ir_drop_100.txt \
	  || status=1; \
	exit $$status

# Utilization, clock skew and insertion delay at the slow and fast corners
clock-report:
	scripts/clock_report $(CHECKS_DEF)

# Setup and hold of the hand-off netlist from the hand-off views alone, beside sign-off's figures
handoff-timing:
	scripts/handoff_timing --views $(CHECKS_HANDOFF)

# Both tie cells of every revision bit, and the loaded one read through gates into the ID read register
revision-ties:
	scripts/revision_ties $(CHECKS_NETLIST)

# Every check in turn; power-ratios and ir-drop share the gate-level bench, so they never run side by side
own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "own-checks: failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Free spare cells, clock leaf and reset net nearest a register, for a metal-only change
QUERY_REGISTER ?= u_ahb_regs.read_low[4]
QUERY_CLOCK ?= hclk
QUERY_RESET ?= hresetn
QUERY_COUNT ?= 2
.PHONY: spare-query
spare-query:
	QUERY_DEF=$(RESULTS_DIR)/$(RELEASE_STAGE).def QUERY_REGISTER='$(QUERY_REGISTER)' QUERY_CLOCK=$(QUERY_CLOCK) \
	  QUERY_RESET=$(QUERY_RESET) QUERY_COUNT=$(QUERY_COUNT) openroad -no_init -exit scripts/spare_query.tcl
