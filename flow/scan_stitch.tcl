# Clover-PVA scan chain stitching

source [file dirname [info script]]/settings.tcl
open_stage 3_2_spares

set block [ord::get_db_block]

# Scan flops by clock domain; every scan flop but the spares must be in exactly one. The spare flops stay out of
# the chains, their pins held by their clusters' tie cells.
set domain_of {}
foreach clock [dict keys $scan_chains] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match $spare_cells [$inst getName]]} continue
    if {[dict exists $domain_of $inst]} { error "scan flop [$inst getName] is clocked by both domains" }
    dict set domain_of $inst $clock
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match $spare_cells [$inst getName]]} continue
  incr scan_flops
  if {![dict exists $domain_of $inst]} { error "scan flop [$inst getName] is on neither [dict keys $scan_chains]" }
}

# Find the flop whose D pin a flop's Q reaches through buffers alone
proc follower {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D" && $load ne $inst} {
        lappend found $load
      }
    }
  }
  if {[llength $found] != 1} { error "synchronizer stage [$inst getName] feeds [llength $found] flops, not one" }
  return [lindex $found 0]
}

# Keep each synchronizer's first stage directly ahead of its second stage, so that no chain taps or ends on the
# first stage, whose output must reach the second stage alone
set units {}
set paired {}
foreach inst [dict keys $domain_of] {
  if {![string match $synchronizer_first_stage [$inst getName]]} continue
  set second [follower $inst]
  if {[dict get $domain_of $second] ne [dict get $domain_of $inst]} { error "[$inst getName] and its second stage differ in clock" }
  dict set paired $second 1
  lappend units [list $inst $second]
}
foreach inst [dict keys $domain_of] {
  if {[string match $synchronizer_first_stage [$inst getName]] || [dict exists $paired $inst]} continue
  lappend units [list $inst]
}
puts "scan: [llength [dict keys $paired]] synchronizers kept in pairs"

proc unit_place {unit} {
  set box [[lindex $unit 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc unit_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Order units along a U: north through the west half of their area in a serpentine of bands, and back south
# through the east half, so that both ends of a chain lie at the south edge, where the test pins are
proc serpentine {units north} {
  set places [lmap unit $units { unit_place $unit }]
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set y0 [tcl::mathfunc::min {*}$ys]
  # Bands of sqrt(3 W H / n) balance the wire along the bands against the wire across them
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $units]))}]
  set keyed {}
  foreach unit $units place $places {
    lassign $place x y
    set index [expr {int(($y - $y0) / $band)}]
    if {!$north} { set index [expr {-$index}] }
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Shorten the order by reversing stretches of up to a window's length wherever that saves wire
proc untangle {units window} {
  set places [lmap unit $units { unit_place $unit }]
  set count [llength $units]
  for {set pass 0} {$pass < 4} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $places $i]
      set b [lindex $places [expr {$i + 1}]]
      set last [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set c [lindex $places $j]
        set d [lindex $places [expr {$j + 1}]]
        if {[unit_distance $a $c] + [unit_distance $b $d] < [unit_distance $a $b] + [unit_distance $c $d]} {
          set first [expr {$i + 1}]
          set places [lreplace $places $first $j {*}[lreverse [lrange $places $first $j]]]
          set units [lreplace $units $first $j {*}[lreverse [lrange $units $first $j]]]
          set b [lindex $places $first]
          incr gained
        }
      }
    }
    if {!$gained} break
  }
  return $units
}

proc chain_length {units} {
  set total 0
  set previous ""
  foreach unit $units {
    set place [unit_place $unit]
    if {$previous ne ""} { set total [expr {$total + [unit_distance $previous $place]}] }
    set previous $place
  }
  expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Split each domain's units into stripes of equal flop count from west to east, one chain a stripe
set chains {}
dict for {clock indices} $scan_chains {
  set mine [lsort -real -index 0 [lmap unit $units {
    if {[dict get $domain_of [lindex $unit 0]] ne $clock} continue
    list [lindex [unit_place $unit] 0] $unit
  }]]
  set flops 0
  foreach entry $mine { incr flops [llength [lindex $entry 1]] }
  set share [expr {double($flops) / [llength $indices]}]
  set stripe 0
  set counted 0
  set stripes [lrepeat [llength $indices] {}]
  foreach entry $mine {
    if {$counted >= ($stripe + 1) * $share && $stripe < [llength $indices] - 1} { incr stripe }
    lset stripes $stripe [concat [lindex $stripes $stripe] [list [lindex $entry 1]]]
    incr counted [llength [lindex $entry 1]]
  }
  foreach index $indices stripe $stripes {
    set sorted [lsort -real -index 0 [lmap unit $stripe { list [lindex [unit_place $unit] 0] $unit }]]
    set half [expr {[llength $sorted] / 2}]
    set west [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }]
    set east [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
    set order [concat [serpentine $west 1] [serpentine $east 0]]
    set before [chain_length $order]
    set order [untangle $order 40]
    puts [format "scan: chain %d on %s, %d flops, %.0f um between flops (%.0f before untangling)" \
      $index $clock [llength [concat {*}$order]] [chain_length $order] $before]
    dict set chains $index [list $clock [concat {*}$order]]
  }
}

# Stitch each chain: scan_in to the first flop's scan input, each Q to the next, the last Q to the scan_out driver.
# The outputs come from synthesis as buffers of a constant; their inputs move to the chain.
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
dict for {index chain} $chains {
  lassign $chain clock flops
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    reconnect [$flop findITerm SCD] $net
    set net [[$flop findITerm Q] getNet]
  }
  set out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set drivers [lmap iterm [$out getITerms] { if {[$iterm getIoType] ne "OUTPUT"} continue; set iterm }]
  set buffer [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by one buffer"
  }
  reconnect [$buffer findITerm A] $net
}

# Check that every scan input now comes from another flop or a scan_in port
set stitched 0
foreach inst [dict keys $domain_of] {
  set net [[$inst findITerm SCD] getNet]
  set driver [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "OUTPUT"} continue; $iterm getInst }]
  if {$driver eq $inst || ([llength $driver] == 0 && ![string match scan_in* [$net getName]])} {
    error "scan input of [$inst getName] is not stitched"
  }
  incr stitched
}
if {$stitched != $scan_flops} { error "$stitched of $scan_flops scan flops stitched" }

# Write the chains in shift order, from scan_in to scan_out
set report [open $reports_dir/scan_chains.txt w]
puts $report "# Scan chains of clover_pva, written by flow/scan_stitch.tcl"
puts $report "# chain CHAIN CLOCK FLOPS, then one flop a line from scan_in\[CHAIN\] to scan_out\[CHAIN\]"
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $chain clock flops
  puts $report "chain $index $clock [llength $flops]"
  foreach flop $flops { puts $report [$flop getName] }
}
close $report
puts "scan: $stitched flops in [dict size $chains] chains"

# Go on placing with the chains, then buffer the ports and repair slew, load and fanout, which gives scan_en its
# tree. scan_en is under case analysis, which the repair may pass over unless told.
global_placement -incremental -density $place_density
estimate_parasitics -placement
buffer_ports
repair_design {*}[dict get $tool_options case_ports]

global_connect
check_supply_pins 0
check_constraints stitch
stage_checks {clocked timed}
save_stage 3_3_stitch
