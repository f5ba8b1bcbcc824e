# Clover-PVA base release

# Release 1.2, rebuilt from its commit by its own flow, which rebuilds releases 1.1 and 1.0 from their commits in
# turn. Release 1.3 is a new layout, so only the sign-off's frozen check reads the base's final DEF.
BASE_COMMIT := 9a84da3
BASE_TREE := build/base/tree
BASE_FINAL_DEF := $(BASE_TREE)/build/clover_pva/results/11_final.def

.PHONY: base
base:
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)

# Build the base only when its DEF is missing: the release does not change
$(BASE_FINAL_DEF):
	@scripts/build_base $(BASE_COMMIT) $(BASE_TREE)

# Write the signal pins' places of the base into flow/pins.tcl, which the floorplan reads: release 1.3 keeps them
.PHONY: pin-places
pin-places: $(BASE_FINAL_DEF)
	python3 scripts/pin_places $(BASE_FINAL_DEF) --title "Clover-PVA signal pins of release 1.2" -o flow/pins.tcl
