# Static IR drop of the final layout, fed at its taps

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(CHECK_OUT)
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Read the layout with the typical corner's cells and macros. setRC is left out on purpose, so that the grid's
# resistances are the technology LEF's.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters { read_liberty $platform/lib/${master}_typ_1p20V_25C.lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

# Keep only the taps as feeds: single TopMetal1 shapes that run from the die's edge across the margin to the
# core. The straps' ends at the die's edge form a pin as well, which would feed the grid all along its edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no supply net $net_name" }
  set taps 0
  set dropped 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set tap 0
      set boxes [$bpin getBoxes]
      if {[llength $boxes] == 1} {
        set box [lindex $boxes 0]
        set south [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$core yMin]}]
        set north [expr {[$box yMax] >= [$die yMax] && [$box yMin] <= [$core yMax]}]
        set tap [expr {[[$box getTechLayer] getName] eq "TopMetal1" && ($south || $north)}]
      }
      if {$tap} {
        incr taps
        puts [format "ir: %s tap at x = %.2f um, %s edge, box %.3f %.3f %.3f %.3f um" $net_name \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] <= [$die yMin] ? "south" : "north"}] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      } else {
        incr dropped [llength $boxes]
        odb::dbBPin_destroy $bpin
      }
    }
  }
  puts "ir: $net_name fed at $taps taps; $dropped other pin shapes left out"
  if {$taps != $::env(CHECK_TAPS)} { error "$net_name has $taps TopMetal1 taps, not $::env(CHECK_TAPS)" }
}

# List the macros, to place the worst drop
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "ir: macro %s at %.1f %.1f %.1f %.1f um" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
puts [format "ir: core at %.1f %.1f %.1f %.1f um" [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Solve each rail with the cells loaded by each record's activity (a part of a run). At full load the current of
# every grid segment is written too, from which the taps' currents are summed.
foreach {run saif} $::env(CHECK_SAIFS) {
  read_saif -scope $::env(CHECK_SCOPE) $saif
  report_activity_annotation > $out_dir/$run.annotation.txt
  foreach net_name {VDD VSS} {
    puts "ir: solving $net_name at the $run load"
    set segments {}
    if {$run in $::env(CHECK_FULL_RUN)} {
      set segments [list -enable_em -em_outfile $out_dir/$run.$net_name.segments.csv]
    }
    analyze_power_grid -net $net_name -error_file $out_dir/$run.$net_name.errors.rpt \
      -voltage_file $out_dir/$run.$net_name.voltage.csv {*}$segments
  }
}
puts "ir: done"
