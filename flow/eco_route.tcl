# Clover-PVA ECO routing

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_stage 8_3_eco_place {func shift} {slow fast}
set block [ord::get_db_block]

set base_cells {}
set file [open $results_dir/8_1_eco_patch.base_cells]
foreach name [split [string trim [read $file]] \n] { dict set base_cells $name 1 }
close $file

# Nets to route again: those that the edits touched and those of the new cells
set file [open $results_dir/8_1_eco_patch.touched_nets]
set names [split [string trim [read $file]] \n]
close $file
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
  }
}
set nets {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend nets $net }
}

# The incremental router takes the nets whose pins change in its own session, so reconnect one pin of each. The
# spare cells and their nets are dont_touch, which forbids the reconnection, so the mark is lifted for it.
proc touch_net {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} return
  set inst [$iterm getInst]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
}

# Route the touched nets globally anew, with the full flow's layer adjustments, and drop their old wires
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental
set destroyed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  touch_net $net
}
global_route -end_incremental
puts "eco: [llength $nets] nets routed again, $destroyed of them had wires"
set report [open $reports_dir/eco_route_nets.txt w]
foreach net $nets { puts $report [$net getName] }
close $report

# Route in detail; the router keeps the other nets' wires
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/eco_route_antennas.txt

global_connect
check_supply_pins
stage_checks {placement power_grid routed route_violations antennas clocked}
save_stage 8_4_eco_route
