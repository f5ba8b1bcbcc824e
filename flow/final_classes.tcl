# Clover-PVA endpoints and SRAM leads of the release layout

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1

# Open the release stage with its extracted parasitics, both modes
set release $::env(FLOW_RELEASE_STAGE)
open_stage $release {func shift} {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/$release.$corner.spef
  read_spef -corner shift_$corner $results_dir/$release.$corner.spef
}

# List every endpoint for scripts/path_classes, and each SRAM's lead
report_endpoints $release
report_macro_leads $release

check_constraints classes
stage_checks {clocked setup hold}
