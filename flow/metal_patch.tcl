# Clover-PVA metal-only netlist edits

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1

# Open the routed database of the base release
read_libraries {slow fast}
read_db $::env(FLOW_ECO_BASE)
read_constraints {func shift} {slow fast}
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Note every cell's master, place and orientation, fill and taps included, and the pins of every net
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set places_before [cell_places]
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

# Edits of the files in flow/metal/. A pin is moved from its net to another, and a net that loses its last load
# keeps its driver, so that no cell is left without a net. Spare cells, clock gates and their nets are
# dont_touch, which forbids the edits, so the mark is lifted for each edit and set again after it.
proc move_pin {cell pin name} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { error "eco: no cell $cell" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old_name "no net"
  if {$old ne "NULL"} {
    set old_name [$old getName]
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
  puts "eco: $cell/$pin moved from $old_name to $name"
}

# Nets that a port reaches through buffers and inverters alone, each with its count of inversions
proc tree_nets {port} {
  set found {}
  set next [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $next]} {
    set next [lassign $next item]
    lassign $item net inversions
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master kind]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$inversions + [string match *inv* $kind]}]]
        }
      }
    }
  }
  return $found
}

# The net of a port's tree, in its own polarity and with room for another load under the cells' fanout limit,
# that comes nearest the cell. With leaves 1, only nets that drive no buffer or inverter count: the leaves of a
# clock tree.
proc nearest_tree_net {port cell {leaves 0}} {
  global cts_cluster_size
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance Inf
  dict for {name inversions} [tree_nets $port] {
    if {$inversions % 2} continue
    set net [$block findNet $name]
    set loads 0
    set distance Inf
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { incr branches }
      }
      set other [[$iterm getInst] getBBox]
      set distance [expr {min($distance, abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y))}]
    }
    if {$loads >= $cts_cluster_size || ($leaves && $branches)} continue
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no net of $port has room for $cell" }
  puts [format "eco: %s is %.1f um from %s, the nearest net of %s with room" $best \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] $cell $port]
  return $best
}

# Flops of a scan chain from its scan_in port to its scan_out port, through the buffers, delay cells and
# inverter pairs of the repairs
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
proc scan_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set next [scan_followers $net]
    if {$next eq [list "port:scan_out\[$index\]"]} break
    if {[llength $next] != 1 || [string match port:* $next]} {
      error "scan chain $index forks or breaks after [llength $flops] flops: $next"
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

foreach file [lsort [glob $flow_dir/metal/*.tcl]] {
  puts "eco: edits of [file rootname [file tail $file]]"
  source $file
}

# Stop on a spare input that the edits left open
set open_inputs {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $open_inputs]} { error "eco: spare inputs left open: $open_inputs" }

# Stop on any cell added, removed, resized, moved or turned
set places_after [cell_places]
set changed {}
foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
  set before [expr {[dict exists $places_before $name] ? [dict get $places_before $name] : "absent"}]
  set after [expr {[dict exists $places_after $name] ? [dict get $places_after $name] : "absent"}]
  if {$before ne $after} { lappend changed "$name: $before -> $after" }
}
if {[llength $changed]} { error "eco: [llength $changed] cells changed, such as [lrange $changed 0 4]" }
puts "eco: [dict size $places_after] cells, each with its master, place and orientation of the base"

# Write the order of every scan chain, and stop unless the chains hold every scan flop but the spare flops that
# are still tied
set report [open $reports_dir/metal_scan_chains.txt w]
puts $report "# Scan chains of clover_pva after the metal-only ECO, traced by flow/metal_patch.tcl"
puts $report "# chain CHAIN CLOCK FLOPS, then one flop a line from scan_in\[CHAIN\] to scan_out\[CHAIN\]"
set traced 0
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set flops [scan_chain $index]
    puts $report "chain $index $clock [llength $flops]"
    foreach flop $flops { puts $report [$flop getName] }
    incr traced [llength $flops]
  }
}
close $report
set scan_flops 0
set tied_spares 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[string match spare_* [$inst getName]] && [string match spare_*_low_* [[[$inst findITerm SCE] getNet] getName]]} {
    incr tied_spares
  }
}
if {$traced + $tied_spares != $scan_flops} { error "the chains hold $traced of $scan_flops scan flops, $tied_spares spares aside" }
puts "scan: $traced flops in the chains, $tied_spares spare flops tied off them"

# Hold every net that the edits touched to the cells' fanout limit, and list them for the router
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  lappend touched $name
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads > $cts_cluster_size} { error "eco: net $name has $loads loads, more than $cts_cluster_size" }
}
set report [open $results_dir/10_1_metal_patch.touched_nets w]
puts $report [join [lsort $touched] \n]
close $report
puts "eco: [llength $touched] nets touched"

global_connect
check_supply_pins
save_stage 10_1_metal_patch
write_verilog -remove_cells $fill_cells $results_dir/10_1_metal_patch.v
