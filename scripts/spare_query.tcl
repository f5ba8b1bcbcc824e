# Spare cells and nets around a register

# Environment: QUERY_DEF (final layout), QUERY_REGISTER (a register's name as the RTL gives it, such as
# u_ahb_regs.read_low[4]), QUERY_CLOCK and QUERY_RESET (the ports whose trees the register's new logic would join),
# QUERY_COUNT (spare cells listed of each master)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef] { read_lef $lef }
read_def $::env(QUERY_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fanout_limit 8

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "(none)" }
  return [$net getName]
}

# Find the register by its RTL name; synthesis keeps every register's name, with a suffix of its kind
set target ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq $::env(QUERY_REGISTER) || [string first "$::env(QUERY_REGISTER)\$" $name] == 0} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  puts "query: FAIL: no register named $::env(QUERY_REGISTER)"
  exit 1
}
lassign [centre $target] x y
puts [format "query: register %s (%s) at %.1f, %.1f um" [$target getName] [[$target getMaster] getName] \
  [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
foreach iterm [$target getITerms] {
  if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
    puts "query:   [[$iterm getMTerm] getName] on [net_name $iterm]"
  }
}

# List the free spare cells nearest the register, by master
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *tie* [[[$driver getInst] getMaster] getName]]} { set free 0 }
  }
  if {$free} { dict lappend spares [[$inst getMaster] getName] [list [distance $target $inst] [$inst getName]] }
}
if {![dict size $spares]} {
  puts "query: FAIL: no free spare cell"
  exit 1
}
dict for {master found} $spares {
  foreach item [lrange [lsort -integer -index 0 $found] 0 [expr {$::env(QUERY_COUNT) - 1}]] {
    puts [format "query: spare %-24s %-28s %7.1f um" $master [lindex $item 1] [expr {double([lindex $item 0]) / $micron}]]
  }
}

# Nets that a port reaches through buffers and inverters, each with its count of inversions
proc tree_nets {port} {
  set found {}
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { return $found }
  set next [list [list [$bterm getNet] 0]]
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

# Give the nearest net of a port's tree in the port's polarity with room under the fanout limit; for a clock, only
# leaves, which drive no buffer or inverter
proc nearest_tree_net {port leaves} {
  global block target fanout_limit micron
  set best ""
  set best_distance Inf
  dict for {name inversions} [tree_nets $port] {
    if {$inversions % 2} continue
    set net [$block findNet $name]
    set loads 0
    set branches 0
    set reach Inf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { incr branches }
      set reach [expr {min($reach, [distance $target [$iterm getInst]])}]
    }
    if {$loads >= $fanout_limit || ($leaves && $branches)} continue
    if {$reach < $best_distance} {
      set best "$name ($loads loads)"
      set best_distance $reach
    }
  }
  if {$best eq ""} { return "(none with room)" }
  return [format "%s, %.1f um" $best [expr {double($best_distance) / $micron}]]
}

puts "query: clock leaf of $::env(QUERY_CLOCK): [nearest_tree_net $::env(QUERY_CLOCK) 1]"
puts "query: reset net of $::env(QUERY_RESET): [nearest_tree_net $::env(QUERY_RESET) 0]"
puts "query: done"
