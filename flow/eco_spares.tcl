# Clover-PVA ECO spare cells

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_stage 8_1_eco_patch {func shift} {slow fast}

# No spare cells yet: the database passes on unchanged
puts "spares: none placed"
save_stage 8_2_eco_spares
