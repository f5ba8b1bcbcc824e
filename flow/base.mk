# Clover-PVA base release

# Release 1.4, rebuilt from its commit by its own flow. Its own make layout builds its layout without its base
# (release 1.3, which only its sign-off's frozen check reads), so make base also runs make base in its tree, which
# rebuilds release 1.3 and, in turn, 1.2, 1.1 and 1.0: every release stays buildable. Release 1.5 changes no RTL,
# so its layout must equal the base's to the byte (the own check base-equal), and the sign-off's frozen check holds
# its pins and outline to release 1.3's.
BASE_COMMIT := aaae3a0
BASE_TREE := build/base/tree
BASE_FINAL_DEF := $(BASE_TREE)/build/clover_pva/results/6_final.def

.PHONY: base
base:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE) layout base

# Build the base's layout only when its DEF is missing: the release does not change, and the own check base-equal
# needs no more than its final files
$(BASE_FINAL_DEF):
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE) layout

# Release 1.3's final DEF, the frozen check's start, which the base's own flow builds in its tree
FROZEN_START_DEF := $(BASE_TREE)/build/base/tree/build/clover_pva/results/6_final.def
$(FROZEN_START_DEF): $(BASE_FINAL_DEF)
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE) build/base/tree/build/clover_pva/results/6_final.def

# Write the signal pins' places of the base into flow/pins.tcl, which the floorplan reads. Release 1.4 kept release
# 1.3's, and flow/pins.tcl still holds that title.
.PHONY: pin-places
pin-places: $(BASE_FINAL_DEF)
	python3 scripts/pin_places $(BASE_FINAL_DEF) --title "Clover-PVA signal pins of release 1.3" -o flow/pins.tcl
