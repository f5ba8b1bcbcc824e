# Clover-PVA functional mode

# Clocks, with the periods from their one definition
source [file join [file dirname [info script]] clock_period.tcl]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls are held inactive in functional mode, so scan muxes select functional data and clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Luma and block vectors in, west edge
set stream_inputs [get_ports {in_luma_valid in_luma_prev[*] in_luma_next[*] in_luma_sof in_luma_sol in_vec_valid in_vec_data[*] in_vec_flag in_vec_sof in_vec_sol}]
set_input_delay {*}$core -max 4.0 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs

# Vectors out, east edge
set stream_outputs [get_ports {out_valid out_vector[*] out_sob out_sof}]
set_output_delay {*}$core -max 4.5 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# AHB-Lite, north edge, with the specification's absolute 10 ns each way on hclk; hresetn is released synchronously to hclk, so it is timed like the bus inputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Test pins, south edge. The tester strobes them at 40 % of the period of the clock that their chain or status flop
# runs on. Scan chain 7 runs on hclk, the others on clk.
set tester_share 0.4
set_input_delay {*}$core -max [expr {$tester_share * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$fabric -max [expr {$tester_share * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max [expr {$tester_share * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] bist_done bist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] bist_done bist_fail}]
set_output_delay {*}$fabric -max [expr {$tester_share * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# rst_n asserts asynchronously and is released through the core's two-stage reset synchronizer, so its paths are
# bounded to one clk period without clock latency and have no hold requirement. Its zero input delay on clk only
# gives the paths a start; the bound below replaces the clock's check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bist_start is an asynchronous pin with its own two-stage synchronizer, so it is bounded in the same way
set_input_delay {*}$core 0.0 [get_ports bist_start]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# Settings cross from hclk to clk under a request and acknowledge handshake, and status returns through two-stage
# synchronizers. Each direction is bounded to the smaller period without clock latency, and hold is not checked
# because the receiving side samples only held or synchronized values.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
