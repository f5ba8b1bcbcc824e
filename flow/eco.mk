# Clover-PVA ECO on the routed layout of release 1.0

# The base: release 1.0, rebuilt from its commit by its own flow in a tree of its own
BASE_COMMIT := a37aebb
BASE_TREE := build/base/tree
BASE_FLOW := $(BASE_TREE)/build/clover_pva
BASE_NETLIST := $(BASE_FLOW)/synth/clover_pva.v
BASE_CHAINS := $(BASE_FLOW)/reports/scan_chains.txt
BASE_FINAL := $(BASE_FLOW)/results/6_final.odb
BASE_FINAL_DEF := $(BASE_FLOW)/results/6_final.def
BASE_FINAL_NETLIST := $(BASE_FLOW)/results/6_final.v

.PHONY: base
base:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)

# Build the base only when its files are missing: the release does not change
$(BASE_NETLIST) $(BASE_CHAINS) $(BASE_FINAL) $(BASE_FINAL_DEF) $(BASE_FINAL_NETLIST) &:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)
