# Clover-PVA spare cells

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1

set source_stage 8_1_eco_patch
open_stage $source_stage {func shift} {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc is_logic {inst} { expr {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} }

if {[llength [get_cells -quiet spare_*]]} { error "spares: $source_stage holds spare cells already" }

# Count the cells, macros, fill and decap aside, and the uses of each master
set used {}
set cell_count 0
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  dict incr used [[$inst getMaster] getName]
  incr cell_count
}

# Kinds of spare cell, each a family of masters and its count in a cluster
set spare_kinds {
  nand2 {sg13g2_nand2_* 2}
  nor2 {sg13g2_nor2_* 2}
  inv {sg13g2_inv_* 2}
  mux2 {sg13g2_mux2_* 1}
  xor2 {sg13g2_xor2_* 1}
  flop {sg13g2_sdfrbpq_* 1}
}

# Take the drives of each family that the design uses at least a tenth as often as its most used one
set cluster_masters {}
dict for {kind spec} $spare_kinds {
  lassign $spec pattern count
  set uses [lsort -stride 2 -index 1 -integer -decreasing [dict filter $used key $pattern]]
  if {![llength $uses]} { error "spares: the design uses no $pattern" }
  set drives {}
  foreach {master number} $uses {
    if {10 * $number >= [lindex $uses 1]} { lappend drives $master }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters [lindex $drives [expr {$index % [llength $drives]}]]
  }
  puts "spares: $kind used as [join [lmap {master number} $uses { list $master $number }] {, }]; taking [join $drives {, }]"
}

# Size the clusters. Every input is tied low, the flop's clock and reset too, so that it holds 0 and no clock
# reaches it. One tie cell drives at most eight inputs, the cells' fanout limit.
set tie_master sg13g2_tielo
set tie_fanout 8
set input_count 0
foreach master $cluster_masters {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr input_count }
  }
}
set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
set cluster_size [expr {[llength $cluster_masters] + $tie_count}]
set spare_share 0.01
set cluster_count [expr {max(1, round($spare_share * $cell_count / $cluster_size))}]
puts "spares: $cluster_count clusters of $cluster_size cells ($tie_count tie cells) for $cell_count cells"

# Bin the placed cells on a grid, the units with the densest logic counting twice
set dense_units {u_sequencer u_selector u_cost_array u_smoother u_ahb_regs}
set bin_size 50.0
set bin [expr {round($bin_size * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set weights {}
set unit_cells {}
set free_sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $fill_cells || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr free_sites $key [expr {-[$box dx] / $site_width}]
  if {![is_logic $inst]} continue
  set unit [lindex [split [$inst getName] .] 0]
  dict incr weights $key [expr {$unit in $dense_units ? 2 : 1}]
  if {[string match u_* $unit]} { dict incr unit_cells [list {*}$key $unit] }
}

# Add the sites of the rows to each bin's free sites
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bin [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
    set length [expr {min([$box xMax], ($column + 1) * $bin) - max([$box xMin], $column * $bin)}]
    dict incr free_sites [list $column $row_bin] [expr {$length / $site_width}]
  }
}
set points {}
dict for {key weight} $weights {
  lassign $key column row
  lappend points [list [expr {($column + 0.5) * $bin_size}] [expr {($row + 0.5) * $bin_size}] $weight $key]
}

proc nearest {x y centres} {
  set best 0
  set best_distance Inf
  set index 0
  foreach centre $centres {
    set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Seed the centres with the heaviest bin, then each time with the bin whose weight times its squared distance to
# the nearest centre is largest, so that the choice repeats from run to run
set centres [list [lrange [lindex [lsort -real -decreasing -index 2 $points] 0] 0 1]]
while {[llength $centres] < $cluster_count} {
  set best_score -1
  foreach point $points {
    lassign $point x y weight
    set score [expr {$weight * [lindex [nearest $x $y $centres] 1]}]
    if {$score > $best_score} {
      set best_score $score
      set best [list $x $y]
    }
  }
  lappend centres $best
}

# Move each centre to the weighted mean of its bins until none moves: more clusters go where the cells are dense,
# and every part of the logic has one near it
for {set round 0} {$round < 100} {incr round} {
  set sums [lrepeat $cluster_count {0.0 0.0 0.0}]
  foreach point $points {
    lassign $point x y weight
    set index [lindex [nearest $x $y $centres] 0]
    lassign [lindex $sums $index] sum_x sum_y sum_weight
    lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
  }
  set moved [lmap sum $sums { lassign $sum sum_x sum_y sum_weight; list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}] }]
  if {$moved eq $centres} break
  set centres $moved
}
puts "spares: centres settled after $round rounds"

# Aim each cluster at the nearest occupied bin with room for three clusters, since a mean can fall on a macro or
# in a full corner, and name the clusters from west to east
set cluster_sites [tcl::mathop::+ {*}[lmap master [concat $cluster_masters [lrepeat $tie_count $tie_master]] {
  expr {[[$db findMaster $master] getWidth] / $site_width}
}]]
set targets {}
foreach centre $centres {
  set best [lindex $points 0]
  set best_distance Inf
  foreach point $points {
    if {![dict exists $free_sites [lindex $point 3]] || [dict get $free_sites [lindex $point 3]] < 3 * $cluster_sites} continue
    set distance [expr {([lindex $point 0] - [lindex $centre 0]) ** 2 + ([lindex $point 1] - [lindex $centre 1]) ** 2}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lappend targets [lrange $best 0 1]
}
set targets [lsort -real -index 0 [lsort -real -index 1 $targets]]

# Give each cluster the unit with the most cells in the bins nearest its aim
set bin_cluster {}
foreach point $points {
  dict set bin_cluster [lindex $point 3] [lindex [nearest {*}[lrange $point 0 1] $targets] 0]
}
set region_cells {}
dict for {key count} $unit_cells {
  dict incr region_cells [list [dict get $bin_cluster [lrange $key 0 1]] [lindex $key 2]] $count
}
set regions [lrepeat $cluster_count {}]
foreach {key count} [lsort -stride 2 -index 1 -integer $region_cells] { lset regions [lindex $key 0] [lindex $key 1] }

# Take out the fill, which the fill stage puts back. The decap cells stay, and are the fill that the legalizer
# then warns of.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  odb::dbInst_destroy $inst
  incr fill_count
}
puts "spares: $fill_count fill cells removed"

# Note where every cell stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Make each cluster's cells at its aim, and tie their inputs to its tie cells in turn
set clusters {}
foreach target $targets {
  set cluster [format c%02d [expr {[dict size $clusters] + 1}]]
  set location [lmap value $target { format %.2f $value }]
  set cells {}
  set inputs {}
  set counts {}
  foreach master $cluster_masters {
    set kind [string map {sg13g2_ ""} $master]
    set name spare_${cluster}_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
    place_inst -name $name -cell $master -location $location -orientation R0 -status PLACED
    lappend cells $name
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { lappend inputs $name/[$mterm getName] }
    }
  }
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set name spare_${cluster}_tielo_$tie
    set net spare_${cluster}_low_$tie
    place_inst -name $name -cell $tie_master -location $location -orientation R0 -status PLACED
    make_net $net
    connect_pin $net $name/L_LO
    foreach pin [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] { connect_pin $net $pin }
    lappend cells $name
  }
  dict set clusters $cluster $cells
}

# Legalize the spares alone. Every other cell is locked for the step and gets its status back after it, so that
# the legalizer neither moves a placed cell nor places one that the netlist patch added; the placement stage
# places those.
set locked {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ni {PLACED NONE UNPLACED}} continue
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set spare_reach 100
detailed_placement -max_displacement $spare_reach
foreach {inst status} $locked { $inst setPlacementStatus $status }

# Check that no cell moved, turned or changed its status
set moved {}
dict for {name place} $before {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} { lappend moved $name }
}
if {[llength $moved]} { error "spares: [llength $moved] cells moved, such as [lrange $moved 0 4]" }
puts "spares: none of [dict size $before] cells moved"

# Lock the spares where they stand, and keep them and their ties from the repairs
foreach cells [dict values $clusters] {
  foreach name $cells { [$block findInst $name] setPlacementStatus LOCKED }
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

global_connect
check_supply_pins

# Report each cluster's centre, unit region, spread and cells
set report [open $reports_dir/eco_spares.txt w]
set cluster_cells {}
foreach master [concat $cluster_masters [lrepeat $tie_count $tie_master]] { dict incr cluster_cells $master }
puts $report "spare clusters of $source_stage: $cluster_count, each of [join [lmap {master count} $cluster_cells { list $count $master }] {, }]"
puts $report "[expr {$cluster_count * $cluster_size}] spare cells for $cell_count cells ([format %.2f [expr {100.0 * $cluster_count * $cluster_size / $cell_count}]] %)"
puts $report [format "%-8s %9s %9s %-16s %10s %10s %6s" cluster x_um y_um unit width_um height_um cells]
set index 0
foreach {cluster cells} $clusters {
  set boxes [lmap name $cells { [$block findInst $name] getBBox }]
  set x0 [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]]
  set y0 [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
  set x1 [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
  set y1 [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
  set unit [lindex $regions $index]
  puts $report [format "%-8s %9.1f %9.1f %-16s %10.1f %10.1f %6d" $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
    [expr {$unit eq "" ? "-" : $unit}] [expr {$x1 - $x0}] [expr {$y1 - $y0}] [llength $cells]]
  incr index
}
close $report
puts "spares: clusters in $reports_dir/eco_spares.txt"

# Check the rows, unless the patch left cells for the placement stage, whose own check then covers the spares too
check_constraints eco_spares
set unplaced [llength [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue; set inst }]]
if {$unplaced} {
  puts "spares: $unplaced cells of the patch unplaced, rows left to the placement stage's check"
  stage_checks {power_grid}
} else {
  check_placement -verbose
  stage_checks {placement power_grid}
}
save_stage 8_2_eco_spares
