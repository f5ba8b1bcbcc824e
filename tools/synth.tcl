# Clover-PVA synthesis
#
# gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILE...

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set top clover_pva
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

set_thread_count $threads

# Read technology, cells and macros, as the layout flow and sign-off read them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }

# Read the slow corner, macros last so that the cells set the units. The macros' views are the flow's
# run-time copies, with the kit's capacitance limit on the read data pins.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $::env(FLOW_VIEWS)/${macro}_slow_1p08V_125C.lib }

# Leave scan flops, latches and delay cells to the layout; the clock gates are instantiated in the RTL
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}

# Free the clock gate that the RTL's wrapper instantiates, which the library bars from general use
unset_dont_use sg13g2_slgcp_1

# Keep every register of the RTL under its own name and polarity, so that the RTL check pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}

# Optimize across units, but keep each cell in its unit for the counts
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep both tie cells of every revision bit, and the bit's net as it leaves them, so that a change of metal alone
# sets another revision and the read register takes the bit from that net rather than from a folded constant
set_dont_touch [get_cells u_ahb_regs/revision_bit*/u_*]
set_dont_touch [get_nets u_ahb_regs/revision[*]]

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Count cells by top-level unit, from the written netlist
set units {}
set buffers 0
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+((?:sg13g2|RM_IHPSG13)_\S+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} { set unit (top) }
  dict incr units $unit
  if {[string match sg13g2_buf_* $master]} { incr buffers }
}
close $netlist
set report [open $out_dir/units.txt w]
puts $report [format "%-20s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-20s %8d" $unit [dict get $units $unit]]
  incr total [dict get $units $unit]
}
puts $report [format "%-20s %8d" total $total]
puts $report [format "%-20s %8d" buffers $buffers]
close $report
puts "synthesis: $total cells, $buffers of them buffers"
