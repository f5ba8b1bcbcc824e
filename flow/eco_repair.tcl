# Clover-PVA ECO timing repair and fill

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_stage 8_4_eco_route {func shift} {slow fast}
set block [ord::get_db_block]

set base_cells {}
set file [open $results_dir/8_1_eco_patch.base_cells]
foreach name [split [string trim [read $file]] \n] { dict set base_cells $name 1 }
close $file

# Time the extracted wires
extract_corners 8_5_eco_repair
report_slacks eco_route

# Nets that the ECO touched: those of the edits and those of the new cells
set file [open $results_dir/8_1_eco_patch.touched_nets]
foreach name [split [string trim [read $file]] \n] { dict set touched $name 1 }
close $file
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
  }
}

# Repair on the extracted wires with the rest of the base held: its nets take no buffers, its cells stay where
# they are, and only those on touched nets may be resized
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} { lappend held_nets [$net getName] }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} continue
  set on_touched 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [dict exists $touched [$net getName]]} { set on_touched 1 }
  }
  if {!$on_touched} { lappend held_cells [$inst getName] }
}
puts "eco: [dict size $touched] nets open to repair, [llength $held_nets] held; [llength $held_cells] cells held"
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
add_sram_hold_margin {func shift}
repair_routed
remove_sram_hold_margin {func shift}
foreach inst $locked { $inst setPlacementStatus PLACED }
unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]

extract_corners 8_5_eco_repair
report_slacks eco_repair
check_antennas -report_file $reports_dir/eco_repair_antennas.txt

# Fill the rows again
filler_placement $fill_cells
check_placement -verbose

global_connect
check_supply_pins
check_constraints eco_repair
stage_checks {placement power_grid routed route_violations antennas clocked setup hold limits}
save_stage 8_5_eco_repair
