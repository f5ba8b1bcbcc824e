# Clover-PVA detailed placement

source [file dirname [info script]]/settings.tcl
open_stage 3_3_stitch

# Legalize the placement. Global placement leaves the bus registers, the ID read registers among them, in the
# north channel, and the legalizer keeps every blockage free, partial ones too, so they land up to 390 um away.
detailed_placement

# Lock each revision bit's read register and start both its tie cells on it, so that a second legalization gives
# them the nearest free sites. Left movable, they drifted another 60 um with the clock tree's buffers and the
# repairs, and the register moved too. A locked register keeps its size, since a larger one would overlap.
set revision_ties [revision_tie_pairs]
foreach {cell reader} $revision_ties {
  $reader setPlacementStatus LOCKED
  $reader setDoNotTouch 1
  $cell setLocation {*}[$reader getLocation]
}
detailed_placement

# Lock the tie cells where they landed
foreach {cell reader} $revision_ties { $cell setPlacementStatus LOCKED }
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
check_constraints place
report_worst_slack -max -digits 3 > $reports_dir/place_wns.txt
report_tns -max -digits 3 > $reports_dir/place_tns.txt
report_endpoints place
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -digits 3 > $reports_dir/place_paths.txt
report_check_types -scenes slow -violators > $reports_dir/place_limits.txt

# List the worst endpoints by the units that their paths join: a port, the top level or a u_* instance
proc unit_of {pin} {
  if {[string first / $pin] < 0} { return port }
  set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {[string first . $instance] < 0} { return (top) }
  return [lindex [split $instance .] 0]
}
set report [open $reports_dir/place_units.txt w]
puts $report [format "%9s  %-20s %-20s %s" slack_ns from_unit to_unit endpoint]
set worst {}
set listed 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -sort_by_slack] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set pair "[unit_of $from] [unit_of $to]"
  if {![dict exists $worst $pair] || $slack < [dict get $worst $pair]} { dict set worst $pair $slack }
  if {[incr listed] <= 200} { puts $report [format "%9.3f  %-20s %-20s %s" $slack {*}$pair $to] }
}
puts $report "\nworst slack by the units that a path joins"
foreach {pair slack} [lsort -real -stride 2 -index 1 $worst] {
  puts $report [format "%9.3f  %-20s %-20s" $slack {*}$pair]
}
close $report

global_connect
check_supply_pins
stage_checks {placement power_grid clocked timed}
save_stage 3_4_detail
write_verilog $results_dir/3_4_detail.v
