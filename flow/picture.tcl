# Layout picture

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
foreach lef [glob $views/RM_IHPSG13_1P_*_bm_bist.lef] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show cells, macros, blockages and pins. The metal is hidden on a placement, whose straps would cover the cells;
# on a routed layout the signal layers show and the supply nets stay hidden.
set routed [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
gui::set_display_controls "Layers/*" visible $routed
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible [expr {!$routed}]
gui::set_display_controls "Misc/Instances/names" visible false
if {$routed} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

# Show only cell and macro outlines for the map of units
set by_unit [expr {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS)}]
if {$by_unit} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

# Frame the die, since an off-screen view has no size to fit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

if {$by_unit} {
  # Each unit takes one of the GUI's 16 highlight groups, whose colours are fixed, so the hex values only repeat
  # them for the legend. Cells of no unit keep their grey outline.
  set units {
    u_input        {10 #bfff00}
    u_linebuf      {4 #ff0000}
    u_fetch        {8 #ffa500}
    u_cost_array   {1 #ffff00}
    u_smoother     {0 #00ff00}
    u_selector     {12 #ffc0cb}
    u_vector_store {3 #ff00ff}
    u_sequencer    {2 #00ffff}
    u_ahb_regs     {15 #40e0d0}
    u_bist         {7 #0000ff}
  }

  # Count each SRAM wrapper with the unit that drives its requests
  set owners {
    u_cand_mem u_selector
    u_cost_mem u_smoother
    u_label_map u_vector_store
    u_bist_start_sync u_bist
  }

  # Colour the cells and name the macros
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set top [lindex [split $name .] 0]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      add_label -position [list $x $y] -color white -size 13 $top
      continue
    }
    regsub {^u_line_(prev|next)[0-9]+$} $top u_linebuf top
    if {[dict exists $owners $top]} {
      set top [dict get $owners $top]
    }
    if {[dict exists $units $top]} {
      gui::highlight_inst $name [lindex [dict get $units $top] 0]
    }
  }

  # Add the legend in two rows below the die
  set pixel_size [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
  set row [expr {22 * $pixel_size}]
  set column [expr {([lindex $area 2] - [lindex $area 0]) / 6}]
  set entries [dict merge $units {"other cells" {- #808080}}]
  if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} { dict set entries "spare clusters" {- #ffffff} }
  set entry 0
  dict for {unit style} $entries {
    set x [expr {[lindex $area 0] + ($entry % 6 + 0.1) * $column}]
    set y [expr {[lindex $area 1] - (1 + $entry / 6) * $row}]
    add_label -position [list $x $y] -anchor "left center" -color [lindex $style 1] -size 13 "\u25a0"
    add_label -position [list [expr {$x + 20 * $pixel_size}] $y] -anchor "left center" -color white -size 12 $unit
    incr entry
  }
  lset area 1 [expr {[lindex $area 1] - 3 * $row}]
}

# Ring each cluster of spare cells and name it
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  set spare_cells {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend spare_cells $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  dict for {cluster places} $spare_cells {
    set x [expr {[tcl::mathop::+ {*}[lmap {x y} $places { set x }]] / ([llength $places] / 2)}]
    set y [expr {[tcl::mathop::+ {*}[lmap {x y} $places { set y }]] / ([llength $places] / 2)}]
    add_label -position [list $x $y] -color white -size 18 "\u25cb"
    add_label -position [list [expr {$x + 25}] $y] -anchor "left center" -color white -size 10 $cluster
  }
}

save_image -area $area -width $width $::env(PICTURE_PNG)
exit
