# Clover-PVA shift mode constraints on the placed design

source [file dirname [info script]]/settings.tcl
open_stage 3_4_detail shift

check_constraints shift
stage_checks {clocked timed}
