# Clover-PVA base release

# Release 1.6, rebuilt from its commit by its own flow. Its own make layout builds its layout without its base
# (release 1.5, which only its sign-off reads), so make base also runs make base in its tree, which rebuilds release
# 1.5 and, in turn, 1.4, 1.3, 1.2, 1.1 and 1.0: every release stays buildable. The sign-off's frozen check compares
# this layout with release 1.6's.
BASE_COMMIT := 1a5ff2c
BASE_TREE := build/base/tree
BASE_FINAL_DEF := $(BASE_TREE)/build/clover_pva/results/6_final.def

.PHONY: base
base:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE) layout base

# Build the base's layout only when its DEF is missing: the release does not change, and the frozen check needs no
# more than its final DEF
$(BASE_FINAL_DEF):
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE) layout

# The frozen check's start
FROZEN_START_DEF := $(BASE_FINAL_DEF)

# Write the signal pins of the base, moved to the 2.2:1 die, into flow/pins.tcl, which the floorplan reads. Each pin
# keeps its edge, its order and its offset from the middle of its edge. The committed pins.tcl was written from
# release 1.5's DEF, and release 1.6's pins, already on this die, give the same places.
DIE_UM := 3775.68 1716.12
.PHONY: pin-places
pin-places: $(BASE_FINAL_DEF)
	python3 scripts/pin_places $(BASE_FINAL_DEF) --outline $(DIE_UM) \
	  --title "Clover-PVA signal pins of release 1.5 on the 2.2:1 die" -o flow/pins.tcl
