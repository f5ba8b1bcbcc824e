# Clover-PVA timing view of one corner

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
set corner $::env(FLOW_CORNER)
set handoff_dir $::env(FLOW_HANDOFF)
file mkdir $handoff_dir

# Load this corner alone: with several, the fast view takes the slow clock-to-output
read_libraries $corner
set release $::env(FLOW_RELEASE_STAGE)
read_db $results_dir/$release.odb

# Leave out the port drivers, which name the slow library and would add their delay to every arc of the view.
# The copy sources the period from beside it.
set source [open $constraints_dir/func.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc $results_dir/func_model_$corner.sdc
set file [open $model_sdc w]
puts $file "# Functional constraints of the timing views, written by flow/timing_model.tcl without the port drivers"
foreach line $lines {
  if {[string match "set_driving_cell *" [string trimleft $line]]} continue
  puts $file $line
}
close $file
file copy -force $constraints_dir/clock_period.tcl $results_dir/clock_period.tcl
read_sdc $model_sdc
read_spef $results_dir/$release.$corner.spef

write_timing_model -scene $corner -library_name clover_pva_$corner $handoff_dir/clover_pva_$corner.lib

# Replace the writer's comment above the library group, which names the tool and its build, with a title
set view $handoff_dir/clover_pva_$corner.lib
set file [open $view]
set text [read $file]
close $file
regsub {^(\s*/\*[^\n]*\*/\s*\n)*} $text "" text
set file [open $view w]
puts $file "/* clover_pva timing view at the $corner corner, written by flow/timing_model.tcl */"
puts -nonewline $file $text
close $file

# Report the slowest clock edge at a register, whose limit at the typical corner is 150 ps
set slowest {0 none}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $slowest 0]} { set slowest [list $slew [get_full_name $pin]] }
}
puts [format "handoff: %s view, setup %.3f ns, slowest clock edge %.0f ps at %s" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {1000 * [lindex $slowest 0]}] [lindex $slowest 1]]

# Without the port drivers, ports switch sharper than in sign-off, so the slack of this session is not judged
check_constraints model_$corner
stage_checks clocked
