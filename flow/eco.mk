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

.PHONY: base eco-edits
base:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)

# Build the base only when its files are missing: the release does not change
$(BASE_NETLIST) $(BASE_CHAINS) $(BASE_FINAL) $(BASE_FINAL_DEF) $(BASE_FINAL_NETLIST) &:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)

# The netlist edits: generated from both synthesized netlists into flow/eco/ and committed. Each run writes them
# afresh into the build and stops if they differ from the committed files.
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach size,$(MACRO_SIZES),$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
ECO_GENERATE = python3 scripts/eco_patch.py --base $(BASE_NETLIST) --base-layout $(BASE_FINAL_NETLIST) \
  --new $(NETLIST) --chains $(BASE_CHAINS) \
  --lef $(ECO_LEFS) --liberty $(SLOW_CELL_LIB) --source "release 1.0 ($(BASE_COMMIT))" "make synth"
ECO_EDITS := $(FLOW_DIR)/eco_edits/endpoints.txt

eco-edits: $(BASE_NETLIST) $(BASE_FINAL_NETLIST) $(NETLIST) $(BASE_CHAINS)
	@$(ECO_GENERATE) --out flow/eco

$(ECO_EDITS): $(BASE_NETLIST) $(BASE_FINAL_NETLIST) $(NETLIST) $(BASE_CHAINS) scripts/eco_patch.py
	@mkdir -p $(LOG_DIR)
	@rm -rf $(@D)
	@echo "flow: ECO edits"
	@$(ECO_GENERATE) --out $(@D) > $(LOG_DIR)/eco_edits.log 2>&1 || { tail -n 20 $(LOG_DIR)/eco_edits.log; rm -rf $(@D); exit 1; }
	@grep -h "changed in\|patched" $(LOG_DIR)/eco_edits.log
	@if diff -r flow/eco $(@D) > $(LOG_DIR)/eco_edits.diff; then echo "eco: flow/eco holds the edits of these netlists"; \
	else echo "eco: flow/eco differs from the edits of these netlists; write them with make eco-edits"; \
	  head -n 20 $(LOG_DIR)/eco_edits.diff; rm -rf $(@D); exit 1; fi
