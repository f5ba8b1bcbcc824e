# Clover-PVA metal-only ECO routing

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_stage 10_1_metal_patch {func shift} {slow fast}
set block [ord::get_db_block]

set file [open $results_dir/10_1_metal_patch.touched_nets]
set nets {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: touched net $name is not in the database" }
  lappend nets $net
}
close $file

# Note every cell's master and place, to show at the end that routing changed none
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# The incremental router takes the nets whose pins change in its own session, so reconnect one pin of each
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

# Route the touched nets globally anew between Metal2 and Metal5, as the base's signals are, and drop their old
# wires. A net left with its driver alone only loses its wire and its guides, since the router would give a net
# of one pin a guide and no wire.
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental
set routed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net clearGuides
    continue
  }
  touch_net $net
  incr routed
}
global_route -end_incremental
puts "eco: $routed nets routed again, [expr {[llength $nets] - $routed}] left with their driver alone and no wire"

# Route in detail. Antennas are cured by bridges of metal alone, since a diode would be a new cell.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -bridge_antennas \
  -output_drc $reports_dir/metal_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/metal_route_antennas.txt

# Stop on any cell that the router added, removed or moved
set places_after [cell_places]
if {$places_after ne $places_before} { error "eco: the router changed the cells" }
puts "eco: [dict size $places_after] cells, each with its master, place and orientation of the patch"

global_connect
check_supply_pins
stage_checks {placement power_grid routed route_violations antennas clocked}
save_stage 10_2_metal_route
