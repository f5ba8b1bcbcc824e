# Clover-PVA scan shift mode

# Clocks. The shift period is the tester's, 40 ns in every grade; the functional periods, from their one
# definition, give the bounds of the reset, the memory-test start and the crossings below.
source [file join [file dirname [info script]] clock_period.tcl]
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds test_mode and scan_en high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Every timed port gets 40 % of the 40 ns shift period in and out (16 ns), which leaves the tester the other 60 %
# for its own strobe and skew

# Scan chains 0 to 6 and the core's ports
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] in_luma_valid in_luma_prev[*] in_luma_next[*] in_luma_sof in_luma_sol in_vec_valid in_vec_data[*] in_vec_flag in_vec_sof in_vec_sol}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] out_valid out_vector[*] out_sob out_sof bist_done bist_fail}]
set_input_delay {*}$core -max [expr {0.4 * $shift_period}] $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max [expr {0.4 * $shift_period}] $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Scan chain 7 and the fabric's ports
set fabric_inputs [get_ports {scan_in[7] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {scan_out[7] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max [expr {0.4 * $shift_period}] $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max [expr {0.4 * $shift_period}] $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# rst_n reaches the core's registers directly in test mode, past the bypassed reset synchronizer, and the tester
# holds it steady through shift, so it keeps a one-clk-period bound without clock latency and no hold requirement.
# Its zero input delay on clk only gives the paths a start; the bound below replaces the clock's check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bist_start is an asynchronous pin with its own two-stage synchronizer
set_input_delay {*}$core 0.0 [get_ports bist_start]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# No chain crosses domains, so the functional crossings between clk and hclk keep their functional bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
