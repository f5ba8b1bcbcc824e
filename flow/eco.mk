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
export FLOW_ECO_BASE := $(BASE_FINAL)

ECO_PATCHED := $(RESULTS_DIR)/8_1_eco_patch.odb
ECO_SPARES := $(RESULTS_DIR)/8_2_eco_spares.odb
ECO_PLACED := $(RESULTS_DIR)/8_3_eco_place.odb
ECO_ROUTED := $(RESULTS_DIR)/8_4_eco_route.odb
ECO_REPAIRED := $(RESULTS_DIR)/8_5_eco_repair.odb
ECO_FINAL := $(RESULTS_DIR)/9_final.odb
ECO_GDS := $(RESULTS_DIR)/9_final.gds
ECO_SETTINGS := $(LAYOUT_SETTINGS) $(SHIFT_SDC)

.PHONY: base eco-edits eco-patch eco-spares eco-place eco-route eco-repair eco-final eco-gds eco-early
.PHONY: equivalence-eco-place equivalence-eco-final check-floorplan-eco
base:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)
eco-patch: $(ECO_PATCHED)
eco-spares: $(ECO_SPARES)
eco-place: $(ECO_PLACED)
eco-route: $(ECO_ROUTED)
eco-repair: $(ECO_REPAIRED)
eco-final: $(ECO_FINAL)
eco-gds: $(ECO_GDS)

# Build the base only when its files are missing: the release does not change
$(BASE_NETLIST) $(BASE_CHAINS) $(BASE_FINAL) $(BASE_FINAL_DEF) $(BASE_FINAL_NETLIST) &:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)

# The netlist edits: generated from both synthesized netlists into flow/eco/ and committed. Each run writes them
# afresh into the build and stops if they differ from the committed files.
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach size,$(MACRO_SIZES),$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
ECO_GENERATE = python3 scripts/eco_patch.py --base $(BASE_NETLIST) --base-layout $(BASE_FINAL_NETLIST) \
  --new $(NETLIST) --chains $(BASE_CHAINS) \
  --lef $(ECO_LEFS) --liberty $(SLOW_CELL_LIB) --source "release 1.0 ($(BASE_COMMIT))" "make synth" \
  --frozen-also "spare_c*_sdfrbpq_*" "spare flops of the spares stage: the frozen check counts every cell with a clock pin in the clock tree, though a tie cell holds theirs"
ECO_EDITS := $(FLOW_DIR)/eco_edits/endpoints.txt

eco-edits: $(BASE_NETLIST) $(BASE_FINAL_NETLIST) $(NETLIST) $(BASE_CHAINS)
	@$(ECO_GENERATE) --out flow/eco

$(ECO_EDITS): $(BASE_NETLIST) $(BASE_FINAL_NETLIST) $(NETLIST) $(BASE_CHAINS) scripts/eco_patch.py $(wildcard flow/eco/*)
	@mkdir -p $(LOG_DIR)
	@rm -rf $(@D)
	@echo "flow: ECO edits"
	@$(ECO_GENERATE) --out $(@D) > $(LOG_DIR)/eco_edits.log 2>&1 || { tail -n 20 $(LOG_DIR)/eco_edits.log; rm -rf $(@D); exit 1; }
	@grep -h "changed in\|patched" $(LOG_DIR)/eco_edits.log
	@if diff -r flow/eco $(@D) > $(LOG_DIR)/eco_edits.diff; then echo "eco: flow/eco holds the edits of these netlists"; \
	else echo "eco: flow/eco differs from the edits of these netlists; write them with make eco-edits"; \
	  head -n 20 $(LOG_DIR)/eco_edits.diff; rm -rf $(@D); exit 1; fi

$(eval $(call stamp_rule,eco_patch,$(BASE_FINAL) $(ECO_EDITS) $(wildcard flow/eco/*.tcl) flow/eco_patch.tcl $(ECO_SETTINGS)))
$(eval $(call stamp_rule,eco_spares,$(ECO_PATCHED) flow/eco_spares.tcl $(ECO_SETTINGS)))
$(eval $(call stamp_rule,eco_place,$(ECO_SPARES) flow/eco_place.tcl $(ECO_SETTINGS)))
$(eval $(call stamp_rule,eco_route,$(ECO_PLACED) flow/eco_route.tcl $(ECO_SETTINGS)))
$(eval $(call stamp_rule,eco_repair,$(ECO_ROUTED) flow/eco_repair.tcl $(ECO_SETTINGS)))
$(eval $(call stamp_rule,eco_final,$(ECO_REPAIRED) flow/eco_final.tcl $(ECO_SETTINGS)))
$(eval $(call stamp_rule,eco_gds,$(ECO_FINAL) $(RESULTS_DIR)/9_final.def flow/stream_gds.py))

# Apply the edits to the base's final database and sweep what they leave dead
$(ECO_PATCHED): $(STAMP_DIR)/eco_patch.md5
	$(call layout_stage,flow/eco_patch.tcl,8_1_eco_patch)

# Tied clusters of spare cells among the base's cells, locked for the later stages
$(ECO_SPARES): $(STAMP_DIR)/eco_spares.md5
	$(call layout_stage,flow/eco_spares.tcl,8_2_eco_spares)

# Place the new cells with the base's cells locked
$(ECO_PLACED): $(STAMP_DIR)/eco_place.md5
	$(call layout_stage,flow/eco_place.tcl,8_3_eco_place)

# Route the touched nets again, globally and in detail
$(ECO_ROUTED): $(STAMP_DIR)/eco_route.md5
	$(call layout_stage,flow/eco_route.tcl,8_4_eco_route)

# Repair timing with the base's cells held, and fill
$(ECO_REPAIRED): $(STAMP_DIR)/eco_repair.md5
	$(call layout_stage,flow/eco_repair.tcl,8_5_eco_repair)

$(ECO_FINAL): $(STAMP_DIR)/eco_final.md5
	$(call layout_stage,flow/eco_final.tcl,9_final)

$(ECO_GDS): $(STAMP_DIR)/eco_gds.md5
	@echo "flow: 9_final.gds"
	@klayout -zz -r flow/stream_gds.py -rd def=$(RESULTS_DIR)/9_final.def -rd gds=$@ -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" > $(LOG_DIR)/9_final_gds.log 2>&1 || \
	  { tail -n 30 $(LOG_DIR)/9_final_gds.log; exit 1; }
	@grep -h "^gds:" $(LOG_DIR)/9_final_gds.log

# Equivalence of the ECO's placed and final netlists with the RTL
equivalence-eco-place: $(ECO_PLACED)
	@echo "flow: equivalence of the ECO's placed netlist"
	@$(call run_equivalence,$(EQUIVALENCE_DIR)/eco_place,$(SYNTH_DIR),$(RESULTS_DIR)/8_3_eco_place.v,{scan_en: 0},scan_out)

equivalence-eco-final: $(ECO_FINAL)
	@echo "flow: equivalence of the ECO's final netlist"
	@$(call run_equivalence,$(EQUIVALENCE_DIR)/eco_final,$(SYNTH_DIR),$(RESULTS_DIR)/9_final.v,{scan_en: 0},scan_out)

# Constraints and floorplan of the ECO's placed design
eco-early: $(ECO_PLACED)
	signoff run $(CONFIG) --early $(RESULTS_DIR)/8_3_eco_place.def -j $(SIGNOFF_CORES) --out build/signoff/eco_early

check-floorplan-eco: $(ECO_PLACED) $(BASE_FINAL)
	python3 scripts/check_floorplan.py --results $(BASE_FLOW)/results --placed $(abspath $(RESULTS_DIR))/8_3_eco_place.def \
	  --chains $(REPORTS_DIR)/eco_scan_chains.txt
