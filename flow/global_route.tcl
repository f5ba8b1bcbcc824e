# Clover-PVA global routing

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_stage 4_1_cts {func shift} {slow fast}

# Route with capacity kept back on the lower layers, where the cells' pins crowd the detailed router
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations 100 -congestion_report_file $reports_dir/congestion.rpt -verbose

# Repair slew and load, then setup and hold, on the routes' parasitics, with the routes following each change and
# the larger hold margin into the SRAMs
add_sram_hold_margin {func shift}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_sram_hold_margin {func shift}
detailed_placement
global_route -end_incremental

# Repair antennas on the final global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports_dir/grt_antennas.txt

# Fill the rows ahead of detailed routing, so that the router sees the fillers' metal
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_slacks grt
report_endpoints grt
report_macro_leads grt
report_check_types -violators -digits 3 > $reports_dir/grt_violators.txt
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports_dir/grt_paths.txt
report_design_area

check_supply_pins
check_constraints grt
stage_checks {placement power_grid clocked setup hold}
save_stage 5_1_grt
