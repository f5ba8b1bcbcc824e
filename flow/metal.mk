# Clover-PVA metal-only ECO on the routed layout of release 1.1

# The base: release 1.1, rebuilt from its commit by its own flow, which rebuilds release 1.0 from its own commit
# in turn
BASE_COMMIT := 4720901
BASE_TREE := build/base/tree
BASE_FLOW := $(BASE_TREE)/build/clover_pva
BASE_FINAL := $(BASE_FLOW)/results/9_final.odb
BASE_FINAL_DEF := $(BASE_FLOW)/results/9_final.def
BASE_FINAL_NETLIST := $(BASE_FLOW)/results/9_final.v
BASE_CHAINS := $(BASE_FLOW)/reports/eco_scan_chains.txt
export FLOW_ECO_BASE := $(abspath $(BASE_FINAL))

METAL_PATCHED := $(RESULTS_DIR)/10_1_metal_patch.odb
METAL_ROUTED := $(RESULTS_DIR)/10_2_metal_route.odb
METAL_FINAL := $(RESULTS_DIR)/11_final.odb

.PHONY: base metal-patch metal-route metal-final equivalence-metal-patch equivalence-metal-final metal-early
base:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)
metal-patch: $(METAL_PATCHED)
metal-route: $(METAL_ROUTED)
metal-final: $(METAL_FINAL)

# Build the base only when its files are missing: the release does not change
$(BASE_FINAL) $(BASE_FINAL_DEF) $(BASE_FINAL_NETLIST) $(BASE_CHAINS) &:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)

$(eval $(call stamp_rule,metal_patch,$(BASE_FINAL) flow/metal_patch.tcl $(wildcard flow/metal/*.tcl) $(LAYOUT_SETTINGS) $(SHIFT_SDC)))
$(eval $(call stamp_rule,metal_route,$(METAL_PATCHED) flow/metal_route.tcl $(LAYOUT_SETTINGS) $(SHIFT_SDC)))
$(eval $(call stamp_rule,metal_final,$(METAL_ROUTED) flow/final.tcl $(LAYOUT_SETTINGS) $(SHIFT_SDC)))

# Reconnect spare and tie cells on the base's final database
$(METAL_PATCHED): $(STAMP_DIR)/metal_patch.md5
	$(call layout_stage,flow/metal_patch.tcl,10_1_metal_patch)

# Route the touched nets again, and repair by rerouting alone
$(METAL_ROUTED): $(STAMP_DIR)/metal_route.md5
	$(call layout_stage,flow/metal_route.tcl,10_2_metal_route)

$(METAL_FINAL): export FLOW_FINAL_SOURCE = 10_2_metal_route
$(METAL_FINAL): export FLOW_FINAL_STAGE = 11_final
$(METAL_FINAL): $(STAMP_DIR)/metal_final.md5
	$(call layout_stage,flow/final.tcl,11_final)

# Equivalence of the patched and final netlists with the RTL
equivalence-metal-patch: $(METAL_PATCHED) $(NETLIST)
	@echo "flow: equivalence of the patched netlist"
	@$(call run_equivalence,$(EQUIVALENCE_DIR)/metal_patch,$(SYNTH_DIR),$(RESULTS_DIR)/10_1_metal_patch.v,{scan_en: 0},scan_out)

equivalence-metal-final: $(METAL_FINAL) $(NETLIST)
	@echo "flow: equivalence of the final netlist"
	@$(call run_equivalence,$(EQUIVALENCE_DIR)/metal_final,$(SYNTH_DIR),$(RESULTS_DIR)/11_final.v,{scan_en: 0},scan_out)

# Constraints of the patched design
metal-early: $(METAL_PATCHED)
	signoff run $(CONFIG) --early $(RESULTS_DIR)/10_1_metal_patch.def -j $(SIGNOFF_CORES) --out build/signoff/metal_early
