# Clover-PVA synthesis and layout

include tools/tools.mk

FLOW_DIR ?= build/clover_pva
SYNTH_DIR := $(FLOW_DIR)/synth
RESULTS_DIR := $(FLOW_DIR)/results
REPORTS_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
export FLOW_RESULTS := $(RESULTS_DIR)
export FLOW_REPORTS := $(REPORTS_DIR)

# Run-time copies of the SRAM views: the platform's Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF,
# which no load meets; the kit's own files, and sign-off, take 0.064 pF
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_DIR := $(FLOW_DIR)/views
SRAM_LIBS := $(foreach size,1024x64 512x64 256x64 256x48,$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
  $(VIEW_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(corner).lib))
export FLOW_VIEWS := $(VIEW_DIR)

$(VIEW_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	@sed -e 's/max_capacitance *: *"6.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@

RTL_FILES ?= rtl/pva_pkg.sv $(filter-out rtl/pva_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
# The core clock's period, which both modes' constraints read
PERIOD_TCL := constraints/clock_period.tcl
LAYOUT_SETTINGS := flow/settings.tcl flow/tracks.tcl tools/layout_hooks.tcl $(FUNC_SDC) $(PERIOD_TCL) $(SRAM_LIBS)

NETLIST := $(SYNTH_DIR)/clover_pva.v
export FLOW_NETLIST := $(NETLIST)
FLOORPLAN := $(RESULTS_DIR)/2_1_floorplan.odb
SCAN := $(RESULTS_DIR)/2_2_scan.odb
GRID := $(RESULTS_DIR)/2_3_pdn.odb
GLOBAL := $(RESULTS_DIR)/3_1_global.odb
SPARES := $(RESULTS_DIR)/3_2_spares.odb
STITCHED := $(RESULTS_DIR)/3_3_stitch.odb
PLACED := $(RESULTS_DIR)/3_4_detail.odb
SHIFT_CHECK := $(REPORTS_DIR)/shift.check_setup.txt
CLOCKED := $(RESULTS_DIR)/4_1_cts.odb
GLOBAL_ROUTED := $(RESULTS_DIR)/5_1_grt.odb
ROUTED := $(RESULTS_DIR)/5_2_route.odb
REPAIRED := $(RESULTS_DIR)/5_3_eco.odb
FINAL := $(RESULTS_DIR)/6_final.odb
FINAL_GDS := $(RESULTS_DIR)/6_final.gds

# The stage whose layout is handed off, drawn and signed off
RELEASE_STAGE ?= 6_final
RELEASE := $(RESULTS_DIR)/$(RELEASE_STAGE).odb
RELEASE_GDS := $(RESULTS_DIR)/$(RELEASE_STAGE).gds
export FLOW_RELEASE_STAGE := $(RELEASE_STAGE)
HANDOFF_DIR := $(FLOW_DIR)/handoff
export FLOW_HANDOFF := $(HANDOFF_DIR)
HANDOFF_CORNERS := slow typ fast
HANDOFF := $(HANDOFF_DIR)/clover_pva.gds $(HANDOFF_DIR)/clover_pva.lef $(HANDOFF_DIR)/clover_pva.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clover_pva_$(corner).lib $(HANDOFF_DIR)/clover_pva_$(corner).spef) \
  $(HANDOFF_DIR)/clover_pva_func.sdc $(HANDOFF_DIR)/clover_pva_shift.sdc

.PHONY: synth floorplan global spares place cts grt route eco final gds handoff handoff-views layout layout-png layout-picture layout-units FORCE
.PHONY: equivalence equivalence-synth equivalence-place equivalence-final check-floorplan check-layout
synth: $(NETLIST)
floorplan: $(GRID)
global: $(GLOBAL)
spares: $(SPARES)
place: $(PLACED) $(SHIFT_CHECK)
cts: $(CLOCKED)
grt: $(GLOBAL_ROUTED)
route: $(ROUTED)
eco: $(REPAIRED)
final: $(FINAL)
layout: $(RELEASE_GDS) $(HANDOFF)
gds: $(FINAL_GDS)
handoff: $(HANDOFF)

# Rerun a stage when the content of its inputs changes: the stamp holds their sums and is rewritten only when
# they differ, so a newer date alone starts nothing
define stamp_rule
$(STAMP_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef
$(eval $(call stamp_rule,synth,$(RTL_FILES) $(FUNC_SDC) $(PERIOD_TCL) tools/synth.tcl $(SRAM_LIBS)))
$(eval $(call stamp_rule,floorplan,$(NETLIST) flow/floorplan.tcl flow/pins.tcl $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,scan,$(FLOORPLAN) flow/scan_replace.tcl $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,grid,$(SCAN) flow/pdn.tcl $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,global,$(GRID) flow/global_place.tcl $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,spares,$(GLOBAL) flow/spares.tcl $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,stitch,$(SPARES) flow/scan_stitch.tcl $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,detail,$(STITCHED) flow/detail_place.tcl $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,cts,$(PLACED) flow/cts.tcl $(SHIFT_SDC) $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,grt,$(CLOCKED) flow/global_route.tcl $(SHIFT_SDC) $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,route,$(GLOBAL_ROUTED) flow/detail_route.tcl $(SHIFT_SDC) $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,eco,$(ROUTED) flow/eco.tcl $(SHIFT_SDC) $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,final,$(REPAIRED) flow/final.tcl $(SHIFT_SDC) $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,gds_6_final,$(FINAL) $(RESULTS_DIR)/6_final.def flow/stream_gds.py))
$(eval $(call stamp_rule,handoff,$(RELEASE) $(RESULTS_DIR)/$(RELEASE_STAGE).def flow/timing_model.tcl flow/handoff.tcl $(SHIFT_SDC) $(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,shift,$(PLACED) flow/check_shift.tcl $(SHIFT_SDC) $(LAYOUT_SETTINGS)))

# $(call layout_stage,SCRIPT,STAGE): run one stage, and show the end of its log if it fails
define layout_stage
	@mkdir -p $(LOG_DIR) $(RESULTS_DIR) $(REPORTS_DIR)
	@echo "flow: $(2)"
	@$(call run_layout,$(1),$(2),$(REPORTS_DIR),$(LOG_DIR)/$(2).log) || { tail -n 30 $(LOG_DIR)/$(2).log; exit 1; }
	@grep -h "^[a-z]*: \|^The run ends" $(LOG_DIR)/$(2).log || true
endef

$(NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@echo "flow: synthesis"
	@$(call run_synthesis,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES),$(LOG_DIR)/synth.log) || { tail -n 30 $(LOG_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units.txt

$(FLOORPLAN): $(STAMP_DIR)/floorplan.md5
	$(call layout_stage,flow/floorplan.tcl,2_1_floorplan)

$(SCAN): $(STAMP_DIR)/scan.md5
	$(call layout_stage,flow/scan_replace.tcl,2_2_scan)

$(GRID): $(STAMP_DIR)/grid.md5
	$(call layout_stage,flow/pdn.tcl,2_3_pdn)

$(GLOBAL): $(STAMP_DIR)/global.md5
	$(call layout_stage,flow/global_place.tcl,3_1_global)

# Put tied clusters of spare cells among the placed logic, locked for the later stages
$(SPARES): $(STAMP_DIR)/spares.md5
	$(call layout_stage,flow/spares.tcl,3_2_spares)

# Stitch the scan chains by location on the first placement, which then goes on
$(STITCHED): $(STAMP_DIR)/stitch.md5
	$(call layout_stage,flow/scan_stitch.tcl,3_3_stitch)

$(PLACED): $(STAMP_DIR)/detail.md5
	$(call layout_stage,flow/detail_place.tcl,3_4_detail)
	@cat $(REPORTS_DIR)/place_wns.txt $(REPORTS_DIR)/place_tns.txt

# Read the shift mode's constraints on the placed design, which must match and time everything too
$(SHIFT_CHECK): $(STAMP_DIR)/shift.md5
	$(call layout_stage,flow/check_shift.tcl,3_5_shift)

# Build the clock trees, then repair setup and hold in both modes at the slow and fast corners
$(CLOCKED): $(STAMP_DIR)/cts.md5
	$(call layout_stage,flow/cts.tcl,4_1_cts)

# Route globally, repair antennas and timing on the routes, and fill the rows
$(GLOBAL_ROUTED): $(STAMP_DIR)/grt.md5
	$(call layout_stage,flow/global_route.tcl,5_1_grt)

$(ROUTED): $(STAMP_DIR)/route.md5
	$(call layout_stage,flow/detail_route.tcl,5_2_route)

# Repair timing on the extracted wires, routing the changed nets again
$(REPAIRED): $(STAMP_DIR)/eco.md5
	$(call layout_stage,flow/eco.tcl,5_3_eco)

# Save the final database, netlist and parasitics, and time the routed layout
$(FINAL): export FLOW_FINAL_SOURCE = 5_3_eco
$(FINAL): export FLOW_FINAL_STAGE = 6_final
$(FINAL): $(STAMP_DIR)/final.md5
	$(call layout_stage,flow/final.tcl,6_final)

# Stream the final DEF with the kit's layouts of the cells and SRAMs
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_SIZES := 1024x64 512x64 256x64 256x48
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach size,$(MACRO_SIZES),$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
STREAM_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach size,$(MACRO_SIZES),$(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)
$(RESULTS_DIR)/%.gds: $(STAMP_DIR)/gds_%.md5
	@echo "flow: $*.gds"
	@klayout -zz -r flow/stream_gds.py -rd def=$(RESULTS_DIR)/$*.def -rd gds=$@ -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" > $(LOG_DIR)/$*_gds.log 2>&1 || \
	  { tail -n 30 $(LOG_DIR)/$*_gds.log; exit 1; }
	@grep -h "^gds:" $(LOG_DIR)/$*_gds.log

# Views for the parent: the layout, its abstract and netlist, a timing view and parasitics for each corner, each
# made in a session of its own, and the constraints of each mode
$(HANDOFF_DIR)/clover_pva.gds: $(RELEASE_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/clover_pva.v: $(RELEASE)
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/$(RELEASE_STAGE).v $@
$(HANDOFF_DIR)/clover_pva_%.spef: $(RELEASE)
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/$(RELEASE_STAGE).$*.spef $@
$(HANDOFF_DIR)/clover_pva_%.lib: export FLOW_CORNER = $*
$(HANDOFF_DIR)/clover_pva_%.lib: $(STAMP_DIR)/handoff.md5
	$(call layout_stage,flow/timing_model.tcl,7_1_model_$*)
$(HANDOFF_DIR)/clover_pva.lef $(HANDOFF_DIR)/clover_pva_func.sdc $(HANDOFF_DIR)/clover_pva_shift.sdc &: $(STAMP_DIR)/handoff.md5
	$(call layout_stage,flow/handoff.tcl,7_2_handoff)

# Every endpoint's worst slack and each SRAM's clock lead on the release layout, for scripts/path_classes and the
# run record
.PHONY: final-classes
final-classes: $(RELEASE)
	$(call layout_stage,flow/final_classes.tcl,7_3_classes)

# Copy the text views into handoff/ for committing, where sign-off compares them with the ones just built. The
# netlist, GDS and parasitics stay in the build.
COMMITTED_VIEWS := clover_pva.lef $(foreach corner,$(HANDOFF_CORNERS),clover_pva_$(corner).lib) \
  clover_pva_func.sdc clover_pva_shift.sdc
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p handoff
	@for view in $(COMMITTED_VIEWS); do \
	  if cmp -s $(HANDOFF_DIR)/$$view handoff/$$view; then echo "handoff-views: handoff/$$view unchanged"; \
	  else cp $(HANDOFF_DIR)/$$view handoff/$$view && echo "handoff-views: handoff/$$view copied"; fi; \
	done

# Prove the synthesized, placed and final netlists equal to the RTL; scan flops are compared in functional mode, and
# the scan outputs, which the stitched chains drive, are left out
equivalence: equivalence-synth equivalence-place equivalence-final

equivalence-synth: $(NETLIST)
	@echo "flow: equivalence of the synthesized netlist"
	@$(call run_equivalence,$(EQUIVALENCE_DIR)/synth,$(SYNTH_DIR),$(NETLIST))

equivalence-place: $(PLACED)
	@echo "flow: equivalence of the placed netlist"
	@$(call run_equivalence,$(EQUIVALENCE_DIR)/place,$(SYNTH_DIR),$(RESULTS_DIR)/3_4_detail.v,{scan_en: 0},scan_out)

equivalence-final: $(FINAL)
	@echo "flow: equivalence of the final netlist"
	@$(call run_equivalence,$(EQUIVALENCE_DIR)/final,$(SYNTH_DIR),$(RESULTS_DIR)/6_final.v,{scan_en: 0},scan_out)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --results $(RESULTS_DIR)

# The same on the routed layout, where the signal wiring is judged too
check-layout: $(FINAL)
	python3 scripts/check_floorplan.py --results $(RESULTS_DIR) --placed 6_final.def

# Pictures of the placed and the routed layout
layout-png: runs/layout.png
runs/layout.png: $(RELEASE)
	PICTURE_DEF=$(RESULTS_DIR)/$(RELEASE_STAGE).def PICTURE_PNG=$$(readlink -f $(@D))/$(@F) PICTURE_ROUTING=1 PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1
	@echo "flow: picture in $@"

layout-picture: $(PLACED)
	PICTURE_DEF=$(RESULTS_DIR)/3_4_detail.def PICTURE_PNG=$$(readlink -f $(REPORTS_DIR))/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@echo "flow: picture in $(REPORTS_DIR)/place.png"

# The README's picture: no wiring, the cells coloured by unit, the macros named and the spare clusters ringed
layout-units: $(RELEASE)
	PICTURE_DEF=$(RESULTS_DIR)/$(RELEASE_STAGE).def PICTURE_PNG=$$(readlink -f runs)/layout.png PICTURE_UNITS=1 \
	  PICTURE_SPARES=1 PICTURE_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(LOG_DIR)/layout_units.log 2>&1 || \
	  { tail -n 30 $(LOG_DIR)/layout_units.log; exit 1; }
	@echo "flow: picture in runs/layout.png"
