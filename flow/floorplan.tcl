# Clover-PVA floorplan

source [file dirname [info script]]/settings.tcl
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints
check_constraints floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep both tie cells of every revision bit and the bit's net. Port buffering otherwise merges a bit's tie cell
# into a neighbouring tie of the same value, and the bit can no longer be set in metal alone.
set revision_ties [lmap inst [$block getInsts] { if {![regexp $revision_tie_cells [$inst getName]]} continue; set inst }]
set revision_wires [lmap net [$block getNets] { if {![regexp $revision_nets [$net getName]]} continue; set net }]
if {[llength $revision_ties] != 2 * $revision_bits || [llength $revision_wires] != $revision_bits} {
  error "floorplan: [llength $revision_ties] revision tie cells and [llength $revision_wires] revision nets, not [expr {2 * $revision_bits}] and $revision_bits"
}
foreach object [concat $revision_ties $revision_wires] { $object setDoNotTouch 1 }

set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Report the starting utilization of the scan netlist on the fixed core: every flop counts with its scan twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} { set master [$db findMaster [dict get $scan_twins [$master getName]]] }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die with a margin that is whole on both track pitches (0.48 and 0.42 um)
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $flow_dir/tracks.tcl
set_routing_layers -signal $signal_layers

# Place the line buffers in two rows of four, pin edges facing the spine, with the channel in the middle
set line_master [$db findMaster $line_buffer_master]
set line_width [microns [$line_master getWidth]]
set line_height [microns [$line_master getHeight]]
set row_span [expr {4 * $line_width + 2 * $macro_gap + $channel_width}]
set row_start [expr {$x0 + [snap [expr {($core_width - $row_span) / 2}] $site_width]}]
set north_y [expr {$y0 + [snap [expr {$core_height - $line_height}] $row_height]}]
set south_top [expr {$y0 + $line_height}]
set bank_x {}
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$row_start + $bank * ($line_width + $macro_gap) + ($bank >= 2 ? $channel_width - $macro_gap : 0)}]
  lappend bank_x [snap $x $site_width]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set x [lindex $bank_x $bank]
  set prev [find_macro $line_buffer_master *u_line_prev${bank}*]
  set next [find_macro $line_buffer_master *u_line_next${bank}*]
  place_macro -macro_name [$prev getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [$next getName] -location [list $x $y0] -orientation MX -exact
}
set channel_x0 [expr {[lindex $bank_x 1] + $line_width}]
set channel_x1 [lindex $bank_x 2]

# Place the small macros in the spine, pin edges facing its centre line
set spine_y0 $south_top
set spine_y1 $north_y
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
proc place_in_spine {inst centre_share side} {
  global x0 y0 core_width site_width row_height spine_centre small_macro_offset
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set x [expr {$x0 + [snap [expr {$centre_share * $core_width - $width / 2}] $site_width]}]
  if {$side eq "north"} {
    set y [expr {$y0 + ceil(($spine_centre + $small_macro_offset - $y0) / $row_height) * $row_height}]
    set orientation R0
  } else {
    set y [expr {$y0 + [snap [expr {$spine_centre - $small_macro_offset - $height - $y0}] $row_height]}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
# Centre them in data-flow order: the label map beside the input stage and selector, the candidate memory by the
# fetch control, the cost memory between the cost array and the passes
place_in_spine [find_macro $label_map_master *u_label_map*] 0.22 north
place_in_spine [find_macro $candidate_master *u_cand_mem*] 0.36 south
place_in_spine [find_macro $cost_master *u_cost_mem*] 0.66 north

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Check that each macro lies inside the core, on the manufacturing grid, and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [[$block getCoreArea] xMin] || [$box yMin] < [[$block getCoreArea] yMin] ||
      [$box xMax] > [[$block getCoreArea] xMax] || [$box yMax] > [[$block getCoreArea] yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

# Cut the rows under the macros, one row clear above and below, so that no rail runs along a macro edge. Beside
# a macro the rows stop a TopMetal1 strap's width and spacing away, since a strap that overlaps the macro's edge
# carries the macro grid's vias there, and a rail's via stack beside them breaks the cut spacing.
cut_rows -halo_width_x $row_cut_halo -halo_width_y $row_height

# Block the gaps between banks, and keep placement thin in the halos and channels
proc blockage {llx lly urx ury {density 0}} {
  global x0 y0 x1 y1
  set llx [expr {max($llx, $x0)}]
  set lly [expr {max($lly, $y0)}]
  set urx [expr {min($urx, $x1)}]
  set ury [expr {min($ury, $y1)}]
  if {$urx <= $llx || $ury <= $lly} return
  set box [lmap value [list $llx $lly $urx $ury] { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  if {$density > 0} { $blockage setMaxDensity $density }
}
foreach gap_x [list [expr {[lindex $bank_x 0] + $line_width}] [expr {[lindex $bank_x 2] + $line_width}]] {
  blockage $gap_x $north_y [expr {$gap_x + $macro_gap}] $y1
  blockage $gap_x $y0 [expr {$gap_x + $macro_gap}] $south_top
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set llx [microns [$box xMin]]
  set lly [microns [$box yMin]]
  set urx [microns [$box xMax]]
  set ury [microns [$box yMax]]
  blockage [expr {$llx - $macro_halo}] [expr {$lly - $macro_halo}] [expr {$urx + $macro_halo}] $lly $halo_density
  blockage [expr {$llx - $macro_halo}] $ury [expr {$urx + $macro_halo}] [expr {$ury + $macro_halo}] $halo_density
  blockage [expr {$llx - $macro_halo}] $lly $llx $ury $halo_density
  blockage $urx $lly [expr {$urx + $macro_halo}] $ury $halo_density
}
blockage $channel_x0 $north_y $channel_x1 $y1 $channel_density
blockage $channel_x0 $y0 $channel_x1 $south_top $channel_density

# Put the signal pins where release 1.2 has them, since release 1.3 replaces it in place. They lie by side:
# streams west and east across the spine, bus, clocks and resets in the north channel, test in the south.
source $flow_dir/pins.tcl
set loose [lmap port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]]} continue
  get_full_name $port
}]
if {[llength $loose]} { error "floorplan: [llength $loose] signal ports have no pin place, such as [lrange $loose 0 4]" }

# Record the sizes
set report [open $reports_dir/floorplan.txt w]
puts $report "core_llx $x0"
puts $report "core_lly $y0"
puts $report "core_width $core_width"
puts $report "core_height $core_height"
puts $report "cell_area_scan $cell_area"
puts $report "macro_area $macro_area"
puts $report "utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]"
puts $report "spine $spine_y0 $spine_y1"
puts $report "channel $channel_x0 $channel_x1"
close $report

stage_checks {clocked timed}
save_stage 2_1_floorplan
