# Hand-off netlist timed from its own views, one corner

set corner $::env(TIMING_CORNER)
set views $::env(TIMING_VIEWS)
set libraries $::env(TIMING_LIBERTY)
set modes {func shift}

# Link the netlist. OpenROAD builds its database from the kit's LEF views, but timing reads only Liberty.
foreach lef $::env(TIMING_LEF) { read_lef $lef }
foreach library $libraries { read_liberty $library }
read_verilog $views/clover_pva.v
link_design clover_pva

# Give each mode a scene at this corner, on the corner's parasitics
read_spef -name parasitics $views/clover_pva_$corner.spef
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef parasitics
  read_sdc -mode $mode $views/clover_pva_$mode.sdc
  puts "timing: $mode $corner clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

# Report the worst setup and hold slack of each mode
foreach mode $modes {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $check path in mode $mode at the $corner corner" }
    set path [lindex $paths 0]
    puts [format "timing: %s %s %s %.3f ns at %s" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
