# Clock arrivals of the final layout under one set of conditions

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
lassign $::env(CHECK_SUFFIXES) cell_suffix macro_suffix
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Read the layout with the corner's cells, macros and wires
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters { read_liberty $platform/lib/${master}_$macro_suffix.lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
puts "insertion: $step step at the $corner corner, constraints $::env(CHECK_SDC), wires $::env(CHECK_SPEF)"

# Register clock pins by clock, and both clock pins of every SRAM
proc sinks {} {
  set found {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} continue
      lappend found [get_name $clock] register $pin
    }
  }
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    foreach port {A_CLK A_BIST_CLK} {
      set pin [get_pins [get_full_name $macro]/$port]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} { error "[get_full_name $pin] is reached by [llength $clocks] clocks" }
      lappend found [get_name [lindex $clocks 0]] sram $pin
    }
  }
  return $found
}

# Write the rising edge's late and early arrival at every sink under one condition
proc write_arrivals {table condition} {
  foreach {clock kind pin} [sinks] {
    puts $table [join [list $condition $clock $kind [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
  puts "insertion: $condition arrivals written"
}

set table [open $::env(CHECK_OUT) w]
puts $table [join {condition clock sink pin late_ns early_ns} \t]

# Port conditions as the clock report reads them: the driving cell and the derates of the constraints
if {$step in {report signoff}} {
  write_arrivals $table $step
  foreach clock [all_clocks] {
    set port [get_ports [get_name $clock]]
    puts $table [join [list port_slew [get_name $clock] port [get_name $clock] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]] \t]
  }
}

# Port conditions of the timing views: no driving cell, each port's edge as the driving cell shapes it, first with
# the derates and then without
if {$step eq "view"} {
  foreach {name rise fall} $::env(CHECK_PORT_SLEWS) {
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
  }
  write_arrivals $table derated
  unset_timing_derate
  write_arrivals $table nominal
}
close $table
puts "insertion: done"
