# Clover-PVA ECO placement of the new cells

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_stage 8_2_eco_spares {func shift} {slow fast}
set block [ord::get_db_block]

set base_cells {}
set file [open $results_dir/8_1_eco_patch.base_cells]
foreach name [split [string trim [read $file]] \n] { dict set base_cells $name 1 }
close $file

# Remove the fill, so that the new cells find room between the base's cells
remove_fillers

# Lock every placed cell of the base, and note where it and every spare cell stands
set locked {}
set new_cells {}
set spare_count 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    dict set places [$inst getName] [$inst getLocation]
  } elseif {[string match spare_* [$inst getName]]} {
    dict set places [$inst getName] [$inst getLocation]
    incr spare_count
  } else {
    lappend new_cells $inst
  }
}
puts "eco: [llength $locked] cells of the base and $spare_count spare cells locked, [llength $new_cells] new cells to place"

# Collect both tie cells of each revision bit and the register that reads the bit
set revision_cells {}
set revision_pairs {}
foreach inst $new_cells {
  if {![regexp $revision_tie_cells [$inst getName] -> bit side]} continue
  set pattern [format $revision_reader $bit]
  set readers [lmap other [$block getInsts] { if {![regexp $pattern [$other getName]]} continue; set other }]
  if {[llength $readers] != 1} { error "revision bit $bit has [llength $readers] read registers" }
  dict set revision_pairs $bit reader [lindex $readers 0]
  dict set revision_pairs $bit $side $inst
  $inst setDoNotTouch 1
  lappend revision_cells $inst
}

# Note the occupied stretches of every row, from the cells that stand now
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![dict exists $rows $y]} {
    dict set rows $y [list site [[$row getSite] getWidth] orient [$row getOrient] segments {} taken {}]
  }
  dict set rows $y segments [linsert [dict get $rows $y segments] end [list [$box xMin] [$box xMax]]]
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
proc mark_taken {rows_name box} {
  upvar $rows_name rows
  upvar row_height row_height row_base row_base
  set first [expr {$row_base + max(0, ([$box yMin] - $row_base) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows $y]} continue
    dict set rows $y taken [linsert [dict get $rows $y taken] end [list [$box xMin] [$box xMax]]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  mark_taken rows [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { mark_taken rows [$blockage getBBox] }
}

# Place each tie cell in the free row stretch nearest the register that reads its bit. The rows around the read
# registers are about three quarters full, with the base's cells fixed and the macro halos blocked, so a general
# legalization of all new cells at once pushes the ties tens of microns away.
proc nearest_stretch {rows_name width reader_x reader_y reach} {
  upvar $rows_name rows
  set best {}
  dict for {y row} $rows {
    set row_distance [expr {abs($y - $reader_y)}]
    if {$row_distance > $reach} continue
    set site [dict get $row site]
    set edges [lsort -integer -index 0 [dict get $row taken]]
    foreach segment [dict get $row segments] {
      lassign $segment x_min x_max
      set free_from $x_min
      foreach stretch [concat $edges [list [list $x_max $x_max]]] {
        lassign $stretch taken_from taken_to
        set taken_from [expr {min(max($taken_from, $x_min), $x_max)}]
        set gap_from [expr {$x_min + (($free_from - $x_min + $site - 1) / $site) * $site}]
        if {$taken_from - $gap_from >= $width} {
          set x [expr {min(max($reader_x, $gap_from), $taken_from - $width)}]
          set x [expr {$x_min + (($x - $x_min) / $site) * $site}]
          set distance [expr {abs($x - $reader_x) + $row_distance}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y [dict get $row orient]] }
        }
        set free_from [expr {min($x_max, max($free_from, $taken_to))}]
      }
    }
  }
  return $best
}
set dbu [$block getDbUnitsPerMicron]
dict for {bit pair} $revision_pairs {
  lassign [[dict get $pair reader] getLocation] reader_x reader_y
  foreach side {high low} {
    set inst [dict get $pair $side]
    set best [nearest_stretch rows [[$inst getMaster] getWidth] $reader_x $reader_y [expr {100 * $dbu}]]
    if {$best eq ""} { error "the $side tie cell of revision bit $bit finds no free row stretch" }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    mark_taken rows [$inst getBBox]
  }
}
puts "eco: [llength $revision_cells] revision tie cells placed beside their read registers"

# Start each new clock gate among the cells that share its clock, and the registers behind it on the gate, so that
# both clock wires stay short; the data wires of those registers take buffers in the repair instead
set clock_cells {}
foreach inst $new_cells {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![$other isPlaced]} continue
    lassign [$other getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "new clock gate [$inst getName] shares its clock with no placed cell" }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
  lappend clock_cells $inst
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set register [$iterm getInst]
    if {$register eq $inst || $register ni $new_cells} continue
    $register setLocation {*}[$inst getLocation]
    $register setPlacementStatus PLACED
    lappend clock_cells $register
  }
}
puts "eco: [llength $clock_cells] new clock gates and registers behind them started at their clocks"
set seeded [concat $revision_cells $clock_cells]

# Start each new cell at the middle of the placed cells that it connects to, over nets of up to 20 pins. Cells
# that reach only other new cells follow in later rounds; a cell with no connection starts beside the cell of its
# own group (the same name up to the last dot).
proc centre_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 20} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set waiting [lmap inst $new_cells { if {$inst in $seeded} continue; set inst }]
for {set round 0} {$round < 10 && [llength $waiting]} {incr round} {
  set left {}
  set seeds {}
  foreach inst $waiting {
    set centre [centre_of $inst]
    if {$centre eq ""} { lappend left $inst } else { lappend seeds $inst $centre }
  }
  foreach {inst centre} $seeds {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {![llength $seeds]} break
  set waiting $left
}
foreach inst $waiting {
  set group [string range [$inst getName] 0 [string last . [$inst getName]]]
  set partner ""
  foreach other $new_cells {
    if {$other ne $inst && [string first $group [$other getName]] == 0 && [$other getPlacementStatus] eq "PLACED"} {
      set partner $other
      break
    }
  }
  if {$partner eq ""} { error "new cell [$inst getName] connects to nothing placed and has no placed partner" }
  $inst setLocation {*}[$partner getLocation]
  $inst setPlacementStatus PLACED
}
# Draw the new cells together: each moves to the middle of all the cells it connects to, new ones included, so
# that a chain of new gates does not stretch between its ends
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {$inst in $seeded} continue
    set centre [centre_of $inst]
    if {$centre ne ""} { $inst setLocation {*}$centre }
  }
}
foreach inst $new_cells { dict set seed_places [$inst getName] [$inst getLocation] }

# Legalize the other new cells around the placed tie pairs, then free the base's cells again
detailed_placement
foreach inst $revision_cells { $inst setPlacementStatus PLACED }
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Fail if a base or spare cell moved, and report how far the new cells went from their starts
dict for {name place} $places {
  if {[[$block findInst $name] getLocation] ne $place} { error "cell $name of the base or the spares moved" }
}
set dbu [$block getDbUnitsPerMicron]
set farthest 0
set report [open $reports_dir/eco_place.txt w]
puts $report [format "%-60s %-18s %10s %10s %8s" cell master x_um y_um moved_um]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $seed_places [$inst getName]] seed_x seed_y
  set moved [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
  set farthest [expr {max($farthest, $moved)}]
  puts $report [format "%-60s %-18s %10.2f %10.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
}
close $report
puts [format "eco: %d new cells placed, the farthest %.1f um from its start" [llength $new_cells] $farthest]

# Report how far each revision tie cell and its partner stand from the read register, and fail beyond reach
set revision_reach 60.0
set farthest 0
set apart 0
dict for {bit pair} $revision_pairs {
  lassign [[dict get $pair reader] getLocation] reader_x reader_y
  lassign [[dict get $pair high] getLocation] high_x high_y
  lassign [[dict get $pair low] getLocation] low_x low_y
  foreach {x y} [list $high_x $high_y $low_x $low_y] {
    set farthest [expr {max($farthest, (abs($x - $reader_x) + abs($y - $reader_y)) / double($dbu))}]
  }
  set apart [expr {max($apart, (abs($high_x - $low_x) + abs($high_y - $low_y)) / double($dbu))}]
}
puts [format "eco: revision tie cells at most %.1f um from their read registers, and at most %.1f um apart" \
  $farthest $apart]
if {$farthest > $revision_reach} { error "a revision tie cell stands over $revision_reach um from its read register" }

# Report timing on placement estimates
estimate_parasitics -placement
report_slacks eco_place

global_connect
check_supply_pins
check_constraints eco_place
stage_checks {placement power_grid clocked}
save_stage 8_3_eco_place
write_verilog $results_dir/8_3_eco_place.v
