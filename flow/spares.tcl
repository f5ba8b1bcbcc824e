# Clover-PVA spare cells

source [file dirname [info script]]/settings.tcl
open_stage 3_1_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc is_logic {inst} { expr {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} }
proc unit_of {inst} {
  set unit [lindex [split [$inst getName] .] 0]
  expr {[string match u_* $unit] ? $unit : ""}
}

if {[llength [get_cells -quiet $spare_cells]]} { error "spares: 3_1_global holds spare cells already" }

# Count the cells of each unit
set cell_count 0
set unit_counts {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  incr cell_count
  set unit [unit_of $inst]
  if {$unit ne ""} { dict incr unit_counts $unit }
}

# Size the clusters: one tie cell for every eight inputs, the cells' fanout limit
set tie_fanout 8
set cluster_masters {}
dict for {master count} $spare_cluster {
  if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
  lappend cluster_masters {*}[lrepeat $count $master]
}
set input_count 0
foreach master $cluster_masters {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr input_count }
  }
}
set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
set cluster_size [expr {[llength $cluster_masters] + $tie_count}]
set cluster_count [expr {max(1, round($spare_share * $cell_count * $spare_growth / $cluster_size))}]
puts "spares: $cluster_count clusters of $cluster_size cells ($tie_count tie cells) for $cell_count cells, [format %.0f [expr {$cell_count * $spare_growth}]] expected at the end"

# Bin the cells on a 50 um grid, the densest units counting twice, and note each bin's free sites
set dense_units {u_sequencer u_selector u_cost_array u_smoother u_ahb_regs}
set bin_size 50.0
set bin [expr {round($bin_size * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set weights {}
set unit_bins {}
set free_sites {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr free_sites $key [expr {-[$box dx] / $site_width}]
  set unit [unit_of $inst]
  dict incr weights $key [expr {$unit in $dense_units ? 2 : 1}]
  if {$unit ne ""} { dict incr unit_bins [list {*}$key $unit] }
}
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

# Anchor one cluster in the bin that holds most of each large unit's cells
set anchors {}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] {
  if {$count < $spare_unit_share * $cell_count} continue
  set best {}
  set best_count 0
  dict for {key cells} $unit_bins {
    if {[lindex $key 2] ne $unit || $cells <= $best_count} continue
    set best [lrange $key 0 1]
    set best_count $cells
  }
  lassign $best column row
  lappend anchors [list [expr {($column + 0.5) * $bin_size}] [expr {($row + 0.5) * $bin_size}]]
  puts "spares: $unit, $count cells, anchored at [format {%.0f, %.0f} {*}[lindex $anchors end]] um"
}
set cluster_count [expr {max($cluster_count, [llength $anchors])}]

# Seed the free centres one at a time at the bin whose weight times its squared distance to the nearest centre is
# largest, so that the choice repeats from run to run
set centres $anchors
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

# Move each free centre to the weighted mean of its bins until none moves; the anchors stay
set anchored [llength $anchors]
for {set round 0} {$round < 100} {incr round} {
  set sums [lrepeat $cluster_count {0.0 0.0 0.0}]
  foreach point $points {
    lassign $point x y weight
    set index [lindex [nearest $x $y $centres] 0]
    lassign [lindex $sums $index] sum_x sum_y sum_weight
    lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
  }
  set moved [lrange $centres 0 [expr {$anchored - 1}]]
  foreach sum [lrange $sums $anchored end] centre [lrange $centres $anchored end] {
    lassign $sum sum_x sum_y sum_weight
    lappend moved [expr {$sum_weight > 0 ? [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]] : $centre}]
  }
  if {$moved eq $centres} break
  set centres $moved
}
puts "spares: centres settled after $round rounds"

# Leave out the bins that touch a blockage: the gaps between macros, their halos and the pin channels, which are
# kept thin for routing and leave the legalizer no room near a cluster's aim
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
    for {set row [expr {[$box yMin] / $bin}]} {$row * $bin < [$box yMax]} {incr row} { dict set blocked [list $column $row] 1 }
  }
}

# Aim each cluster at the nearest open bin with room for three clusters, since a mean can fall on a macro or in a
# full spot, and name the clusters from south to north and west to east
set cluster_sites [tcl::mathop::+ {*}[lmap master [concat $cluster_masters [lrepeat $tie_count $spare_tie]] {
  expr {[[$db findMaster $master] getWidth] / $site_width}
}]]
set targets {}
foreach centre $centres {
  set best ""
  set best_distance Inf
  foreach point $points {
    if {[dict exists $blocked [lindex $point 3]]} continue
    if {![dict exists $free_sites [lindex $point 3]] || [dict get $free_sites [lindex $point 3]] < 3 * $cluster_sites} continue
    if {[lrange $point 0 1] in $targets} continue
    set distance [expr {([lindex $point 0] - [lindex $centre 0]) ** 2 + ([lindex $point 1] - [lindex $centre 1]) ** 2}]
    if {$distance < $best_distance} {
      set best [lrange $point 0 1]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no bin with room near [format {%.0f, %.0f} {*}$centre] um" }
  lappend targets $best
}
set targets [lsort -real -index 0 [lsort -real -index 1 $targets]]

# Name the unit with the most cells in the bins nearest each cluster
set bin_cluster {}
foreach point $points {
  dict set bin_cluster [lindex $point 3] [lindex [nearest {*}[lrange $point 0 1] $targets] 0]
}
set region_cells {}
dict for {key count} $unit_bins {
  dict incr region_cells [list [dict get $bin_cluster [lrange $key 0 1]] [lindex $key 2]] $count
}
set regions [lrepeat $cluster_count -]
foreach {key count} [lsort -stride 2 -index 1 -integer $region_cells] { lset regions [lindex $key 0] [lindex $key 1] }

# Make each cluster's cells at its aim, and tie their inputs to its tie cells in turn
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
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
    place_inst -name $name -cell $spare_tie -location $location -orientation R0 -status PLACED
    make_net $net
    connect_pin $net $name/L_LO
    foreach pin [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] { connect_pin $net $pin }
    lappend cells $name
  }
  dict set clusters $cluster $cells
}

# Legalize the spares alone among the placed cells, which are locked for the step and get their status back after
# it. The later placement then legalizes every other cell round the locked spares.
set locked {}
foreach inst [$block getInsts] {
  if {[string match $spare_cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED NONE UNPLACED}} continue
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set spare_reach 100
detailed_placement -max_displacement $spare_reach
foreach {inst status} $locked { $inst setPlacementStatus $status }

# Fail if any other cell moved, turned or changed its status
set moved {}
dict for {name place} $before {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} { lappend moved $name }
}
if {[llength $moved]} { error "spares: [llength $moved] cells moved, such as [lrange $moved 0 4]" }

# Lock the spares where they stand, and keep them and their ties from the repairs
foreach cells [dict values $clusters] {
  foreach name $cells { [$block findInst $name] setPlacementStatus LOCKED }
}
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $spare_cells]

# Report each cluster's centre, unit, spread and cells
set report [open $reports_dir/spares.txt w]
set cluster_cells {}
foreach master [concat $cluster_masters [lrepeat $tie_count $spare_tie]] { dict incr cluster_cells $master }
puts $report "spare clusters: $cluster_count, each of [join [lmap {master count} $cluster_cells { list $count $master }] {, }]"
puts $report "[expr {$cluster_count * $cluster_size}] spare cells for $cell_count placed cells, [format %.0f [expr {$cell_count * $spare_growth}]] expected at the end"
puts $report [format "%-8s %9s %9s %-16s %10s %10s %6s" cluster x_um y_um unit width_um height_um cells]
set index 0
foreach {cluster cells} $clusters {
  set boxes [lmap name $cells { [$block findInst $name] getBBox }]
  set x0 [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]]
  set y0 [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
  set x1 [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
  set y1 [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
  puts $report [format "%-8s %9.1f %9.1f %-16s %10.1f %10.1f %6d" $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
    [lindex $regions $index] [expr {$x1 - $x0}] [expr {$y1 - $y0}] [llength $cells]]
  incr index
}
close $report
puts "spares: [dict size $clusters] clusters in $reports_dir/spares.txt"

global_connect
check_supply_pins 0
check_constraints spares
stage_checks {clocked timed}
save_stage 3_2_spares
