# Power of each instance, with the activity of its clock and output pins, for the runs of the power check
#
# Environment: BREAKDOWN_DEF, BREAKDOWN_SPEF, BREAKDOWN_SDC, BREAKDOWN_SCOPE, BREAKDOWN_OUT, and BREAKDOWN_SAIFS as
# pairs of a label and a SAIF record. Writes OUT/LABEL.instances.tsv for each pair.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters { read_liberty $platform/lib/${master}_typ_1p20V_25C.lib }
read_def $::env(BREAKDOWN_DEF)
read_sdc $::env(BREAKDOWN_SDC)
if {$::env(BREAKDOWN_SPEF) eq ""} {
  puts "breakdown: no parasitics given"
  exit 1
}
read_spef $::env(BREAKDOWN_SPEF)

# Pins whose activity the table carries: a register's or memory's clock, a register's output, a clock gate's output
proc pin_rate {inst name} {
  set pin [sta::find_pin "[get_full_name $inst]/$name"]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  return [lindex [get_property $pin activity] 0]
}

foreach {label saif} $::env(BREAKDOWN_SAIFS) {
  puts "breakdown: $label"
  read_saif -scope $::env(BREAKDOWN_SCOPE) $saif
  set table [open $::env(BREAKDOWN_OUT)/$label.instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_net\tclock_rate\toutput_rate\toutput_net\tdata_rate"
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set clock_net ""
    set clock_rate ""
    set output_rate ""
    foreach name {CLK A_CLK} {
      set pin [sta::find_pin "[get_full_name $inst]/$name"]
      if {$pin ne "NULL" && $pin ne ""} {
        set clock_rate [lindex [get_property $pin activity] 0]
        set net [$pin net]
        if {$net ne "NULL"} { set clock_net [get_full_name $net] }
      }
    }
    foreach name {Q GCLK} {
      set rate [pin_rate $inst $name]
      if {$rate ne ""} { set output_rate $rate }
    }
    set data_rate [pin_rate $inst D]
    set output_net ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set net [$pin net]
      if {$net ne "NULL"} { set output_net [get_full_name $net] }
      break
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
      {*}[sta::instance_power $inst [sta::cmd_scene]] [string map {\\ {}} $clock_net] $clock_rate $output_rate [string map {\\ {}} $output_net] $data_rate] \t]
  }
  close $table
}
puts "breakdown: done"
