# Clover-PVA final database and its timing

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1

# Open the last routed stage that make names: the full flow's timing repair, or an ECO's routing
set final_stage $::env(FLOW_FINAL_STAGE)
open_stage $::env(FLOW_FINAL_SOURCE) {func shift} {slow fast}

# Save the layout ahead of extraction
global_connect
check_supply_pins
save_stage $final_stage
write_verilog -remove_cells $fill_cells $results_dir/$final_stage.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results_dir/$final_stage.pg.v

# Extract, with the slow and fast corners' capacitance scaled by the spread of the kit's extraction rules
extract_corners $final_stage

# Report the routed timing of every scene, and the clocks
report_slacks $final_stage
report_check_types -violators -digits 3 > $reports_dir/${final_stage}_violators.txt
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports_dir/${final_stage}_paths.txt
report_clock_latency -digits 3 > $reports_dir/${final_stage}_clocks.txt
report_clock_skew -digits 3 >> $reports_dir/${final_stage}_clocks.txt

# Compare each SRAM's clock arrival with the mean of the core's registers, at the slow corner
set report [open $reports_dir/${final_stage}_sram_clocks.txt w]
set mean [mean_clock_arrival clk slow]
puts $report [format "%-34s %10s %10s" pin arrival_ns offset_ns]
foreach pin [sram_clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  puts $report [format "%-34s %10.3f %+10.3f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
}
puts $report [format "%-34s %10.3f" "registers of clk, mean" $mean]
close $report
report_design_area
report_cell_usage -verbose > $reports_dir/${final_stage}_cells.txt

check_constraints $final_stage
stage_checks {placement power_grid routed route_violations antennas clocked setup hold limits}
