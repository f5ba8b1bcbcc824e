# Clover-PVA global placement

source [file dirname [info script]]/settings.tcl
open_stage 2_3_pdn

# Spread the cells, weighting late nets, with the clock tree's latency foreseen at the ports. The scan chains are
# stitched on this placement, and placement then goes on from it.
global_placement -timing_driven -density $place_density {*}[dict get $tool_options global_placement]

# Move the core reset synchronizer and its test-mode bypass to the spine's north edge below the rst_n pin. The
# placer puts the bypass at the middle of its thousands of loads, and in test mode rst_n then crosses the spine
# twice within its one-period bound: to the bypass and back out to the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_flops [lmap inst [$block getInsts] {
  if {![string match u_reset_sync.*_stage* [$inst getName]]} continue
  set inst
}]
set second_stage [lsearch -inline -glob [lmap inst $reset_flops { $inst getName }] *second_stage*]
set second_output [[[$block findInst $second_stage] findITerm Q] getNet]
set bypass [lmap iterm [$second_output getITerms] {
  if {![$iterm isInputSignal] || ![string match *mux2* [[[$iterm getInst] getMaster] getName]]} continue
  $iterm getInst
}]
if {[llength $reset_flops] != 2 || [llength $bypass] != 1} {
  error "global placement: the reset synchronizer is not two flops and one bypass multiplexer"
}
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set floorplan [open $reports_dir/floorplan.txt]
set spine_top [lindex [regexp -inline -line {^spine \S+ (\S+)$} [read $floorplan]] 1]
close $floorplan
set reset_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set reset_y [expr {round(($spine_top - $macro_halo - 10.0) * $dbu)}]
puts [format "global placement: reset synchronizer and bypass moved to %.2f %.2f um" \
  [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu}]]
foreach inst [concat $reset_flops $bypass] {
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus PLACED
  set reset_x [expr {$reset_x + [[$inst getMaster] getWidth]}]
}

global_connect
check_supply_pins 0
stage_checks {clocked timed}
save_stage 3_1_global
