# Power of testbench runs on the final layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(CHECK_OUT)
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Read the layout with the typical corner's cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters { read_liberty $platform/lib/${master}_typ_1p20V_25C.lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# Take the extracted wires, or estimate them from placement where none were extracted
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "power: wires from $::env(CHECK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "power: wires estimated from placement"
}

# Write the power of each run or window part by group, and how much of the design its activity covers
foreach {label saif} $::env(CHECK_SAIFS) {
  puts "power: $label"
  read_saif -scope $::env(CHECK_SCOPE) $saif
  report_activity_annotation > $out_dir/$label.annotation.txt
  report_power -format json -digits 6 > $out_dir/$label.power.json
  report_power -digits 4 > $out_dir/$label.power.txt
}
puts "power: done"
