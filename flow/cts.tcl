# Clover-PVA clock trees

source [file dirname [info script]]/settings.tcl
open_stage 3_4_detail {func shift} {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root the core clock in the middle of the spine, between the rows of line buffers, so that its branches to the
# banks and the spine's logic start out even. The pin is in the north channel; the tree builder buffers the way
# down to the root.
set spine_bottom [tcl::mathfunc::max {*}[lmap bank {0 1 2 3} { [[find_macro $line_buffer_master *u_line_next${bank}*] getBBox] yMax }]]
set spine_top [tcl::mathfunc::min {*}[lmap bank {0 1 2 3} { [[find_macro $line_buffer_master *u_line_prev${bank}*] getBBox] yMin }]]
set core [$block getCoreArea]
set root_place [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]]
set root [insert_buffer -buffer_cell $clock_root_cell -net clk -location $root_place -buffer_name clk_root -net_name clk_spine]
set_dont_touch $root
puts [format "cts: clk root [$root getName] at %.1f, %.1f um" {*}$root_place]

# Stand the core's root clock gates in a column beside the root buffer, so that each one's subtree starts at the
# root and a closed gate stops its trunk too. The fabric's root gate stands where hclk enters. Fixed, they keep
# the tree builder from moving them to the middle of their registers.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_x [expr {round([lindex $root_place 0] * $dbu) + 20 * $dbu}]
set column_y [expr {round([lindex $root_place 1] * $dbu) - 3 * $site_height}]
set root_gates {}
foreach inst [$block getInsts] {
  if {![string match "*_root.u_cell" [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {[$clock_net getName] eq "hclk"} {
    set hclk_pin [lindex [[$block findBTerm hclk] getBPins] 0]
    set pin_box [$hclk_pin getBBox]
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 12 * $site_height}]
  } else {
    $inst setLocation $column_x $column_y
    set column_y [expr {$column_y + $site_height}]
  }
  lappend root_gates $inst
}
detailed_placement
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  lassign [$inst getLocation] x y
  dict set root_places [$inst getName] [list $x $y]
  puts [format "cts: root gate %s on %s at %.1f, %.1f um" [$inst getName] [[[$inst findITerm CLK] getNet] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Lead the SRAMs' clocks where their read paths need it: time each macro's read into its capture registers with
# ideal clocks, and ask the tree for the shortfall against the aim as a lead of the macro's clock pins over the
# core's registers
estimate_parasitics -placement
set macro_leads {}
foreach macro [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
  set paths [find_timing_paths -path_delay max -scenes slow -through [get_pins $macro/A_DOUT*] -group_path_count 1]
  if {![llength $paths]} { error "cts: no read path from $macro" }
  set slack [get_property [lindex $paths 0] slack]
  set lead [expr {max(0.0, min($macro_lead_max, ceil(($macro_read_aim - $slack) / $macro_lead_step) * $macro_lead_step))}]
  dict set macro_leads $macro [list $slack $lead]
  if {$lead > 0} { set_clock_latency [expr {-$lead}] [get_pins [list $macro/A_CLK $macro/A_BIST_CLK]] }
}

# Build both trees with compact leaf clusters and every branch within the cells' fanout limit of 8, and bound the
# skew so that the builder spends none of it on timing. The registers of a gated branch can lie far apart, and a
# cluster of eight over 230 um gave a clock edge of 144 ps at the typical corner.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[dict get $tool_options clock_tree_synthesis]
report_cts -out_file $reports_dir/cts.txt

# State each macro's lead as built, with the slack of the paths that pay for it, and fail on a lead that falls
# over 0.1 ns short of the one asked
estimate_parasitics -placement
report_macro_leads tree $macro_leads

# Fail if the tree builder moved a root gate
foreach inst $root_gates {
  if {[$inst getLocation] ne [dict get $root_places [$inst getName]]} {
    error "cts: root gate [$inst getName] moved from [dict get $root_places [$inst getName]] to [$inst getLocation]"
  }
}

# Time the ports from the tree's mean arrival, which the constraints find once the tree is built
set ::clock_tree_built 1
read_constraints {func shift} {slow fast}
check_constraints cts
estimate_parasitics -placement

# Repair slew and load: the tree builder moves clock gates to the middle of their registers, away from the logic
# of their enables
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_clock_latency -digits 3 > $reports_dir/cts_latency.txt
report_clock_skew -digits 3 >> $reports_dir/cts_latency.txt

# Repair setup and hold in both modes at both corners, with the larger hold margin into the SRAMs. The setup
# repair already sizes down the cells of paths that meet. A separate power recovery after it resized no cell
# here, and its rebuilt cones led hold repair to delay a shared net ahead of a root gate's enable.
add_sram_hold_margin {func shift}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_sram_hold_margin {func shift}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slacks cts
report_endpoints cts
report_macro_leads cts $macro_leads
report_check_types -violators -digits 3 > $reports_dir/cts_violators.txt
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports_dir/cts_paths.txt

global_connect
check_supply_pins
stage_checks {placement power_grid clocked setup hold}
save_stage 4_1_cts
