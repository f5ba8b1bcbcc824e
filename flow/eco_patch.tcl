# Clover-PVA ECO netlist edits

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1

# Open the routed database of the base release
read_libraries {slow fast}
read_db $::env(FLOW_ECO_BASE)
read_constraints {func shift} {slow fast}
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# List the base's cells, which the later stages hold where they are
set base_cells {}
set file [open $results_dir/8_1_eco_patch.base_cells w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set base_cells [$inst getName] 1
  puts $file [$inst getName]
}
close $file

# Note the pins of every net, to find the nets that the edits touch
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

# Note the cells that drive nothing before the edits, which the sweep leaves. Registers, macros and clock gates
# are never swept, and neither are the new cells, whose spare tie cells drive nothing on purpose.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}
set idle_before {}
foreach inst [$block getInsts] { if {[drives_nothing $inst]} { dict set idle_before [$inst getName] 1 } }

# Apply the edits of each unit. The root clock gates are dont_touch since the clock tree stage, and an edit may
# change their enables, so the mark is lifted for the edits and set again after.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable [$inst getName]
    $inst setDoNotTouch 0
  }
}
foreach file [lsort [glob -nocomplain $flow_dir/eco/*.tcl]] {
  puts "eco: edits of [file rootname [file tail $file]]"
  source $file
}
foreach name $untouchable {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

# Sweep what the edits left driving nothing
set swept {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $base_cells [$inst getName]] || [dict exists $idle_before [$inst getName]]} continue
    if {[$master isBlock] || [$master isSequential]} continue
    if {[string match *lgcp* [$master getName]] || [$master getType] ne "CORE"} continue
    if {[drives_nothing $inst]} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach other [$net getITerms] {
        set diode [$other getInst]
        if {[[$diode getMaster] getType] eq "CORE_ANTENNACELL"} { lappend swept [$diode getName]; odb::dbInst_destroy $diode }
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $swept] cells of the base swept besides the edits' own deletions: [lrange $swept 0 9]"

# Destroy nets that are left without pins, with their wires
set emptied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq ""} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets without pins destroyed"

# List the nets whose pins changed, or that are new, for the router
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { lappend touched $name }
}
set file [open $results_dir/8_1_eco_patch.touched_nets w]
foreach name $touched { puts $file $name }
close $file
puts "eco: [llength $touched] nets touched"

# Fail on an input pin that no net drives
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driven 1 } }
      foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set driven 1 } }
    }
    if {!$driven} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $open]} { error "[llength $open] input pins undriven after the edits, such as [lrange $open 0 4]" }

# Count the cells that came and went
set added {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict incr added [[$inst getMaster] getName]
  }
}
set removed 0
dict for {name _} $base_cells { if {![dict exists $present $name]} { incr removed } }
set report [open $reports_dir/eco_patch.txt w]
dict for {master count} $added { puts $report "added $master $count" }
puts $report "added_total [tcl::mathop::+ {*}[dict values $added]]"
puts $report "removed_total $removed"
puts $report "touched_nets [llength $touched]"
close $report
puts "eco: [tcl::mathop::+ {*}[dict values $added]] cells added, $removed removed"

# Trace each scan chain from its scan_in port to its scan_out port, through the buffers, delay cells and inverter
# pairs of the repairs, and write the order
proc scan_followers {net} {
  set found {}
  set nets [list $net 0]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current inverted]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} { lappend found port:[$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        if {$inverted} { error "scan input of [$inst getName] is inverted" }
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
        set flip [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] $flip }
        }
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops } }
set report [open $reports_dir/eco_scan_chains.txt w]
puts $report "# Scan chains of clover_pva after the ECO, traced by flow/eco_patch.tcl"
puts $report "# chain CHAIN CLOCK FLOPS, then one flop a line from scan_in\[CHAIN\] to scan_out\[CHAIN\]"
set traced 0
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
      set next [scan_followers $net]
      if {$next eq [list "port:scan_out\[$index\]"]} break
      if {[llength $next] != 1 || [string match port:* $next]} {
        error "scan chain $index forks or breaks after [llength $flops] flops: $next"
      }
      lappend flops [$next getName]
      set net [[$next findITerm Q] getNet]
    }
    dict set chain_flops $index [list $clock $flops]
    incr traced [llength $flops]
  }
}
foreach index [lsort -integer [dict keys $chain_flops]] {
  lassign [dict get $chain_flops $index] clock flops
  puts $report "chain $index $clock [llength $flops]"
  foreach flop $flops { puts $report $flop }
}
close $report
if {$traced != $scan_flops} { error "the chains hold $traced of $scan_flops scan flops" }
puts "scan: $traced flops in [dict size $chain_flops] chains after the edits"

global_connect
check_supply_pins 0
check_constraints eco_patch
stage_checks {clocked}
save_stage 8_1_eco_patch
