# Paths through the pins of the metal-only change, one corner
#
# TIMING_CORNER=slow TIMING_VIEWS=build/clover_pva/handoff TIMING_LEF="..." TIMING_LIBERTY="..." \
#   openroad -no_init -exit scripts/metal_paths.tcl

set corner $::env(TIMING_CORNER)
set views $::env(TIMING_VIEWS)
set libraries $::env(TIMING_LIBERTY)

# Link the hand-off netlist with its parasitics and functional constraints
foreach lef $::env(TIMING_LEF) { read_lef $lef }
foreach library $libraries { read_liberty $library }
read_verilog $views/clover_pva.v
link_design clover_pva
read_spef $views/clover_pva_$corner.spef
read_sdc $views/clover_pva_func.sdc

# Report the worst setup and hold path through each pin that the change connected, and the clock arrival there
set pins {
  spare_c15_sdfrbpq_1_0/D spare_c18_sdfrbpq_1_0/D spare_c15_sdfrbpq_1_0/SCD spare_c18_sdfrbpq_1_0/Q
  u_ahb_regs.u_status_sync.first_stage\[6\]$_DFF_PN0_/SCD
  spare_c18_mux2_1_0/S spare_c18_mux2_1_0/A1 {u_ahb_regs.read_low\[4\]$_DFF_PN0_/D}
  {u_vector_store.frame_pass_through$_DFF_PP0_/D} {u_vector_store.frame_pass_through$_DFF_PP0_/Q}
}
foreach pin $pins {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts [format "paths: %s %-5s %-52s unconstrained" $corner $check $pin]
      continue
    }
    set path [lindex $paths 0]
    puts [format "paths: %s %-5s %-52s %+.3f ns to %s" $corner $check $pin [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach pin {spare_c15_sdfrbpq_1_0/CLK spare_c18_sdfrbpq_1_0/CLK {u_vector_store.frame_pass_through$_DFF_PP0_/CLK}
  u_vector_store.u_pass_gate.u_cell/CLK} {
  puts [format "paths: %s clock %-52s arrival %.3f ns, slew %.3f ns" $corner $pin \
    [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] slew_max_rise]]
}
