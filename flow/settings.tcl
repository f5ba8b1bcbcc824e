# Clover-PVA layout settings

set top clover_pva
# Views of the kit as the flow's platform packs them, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set results_dir $::env(FLOW_RESULTS)
set reports_dir $::env(FLOW_REPORTS)
file mkdir $results_dir $reports_dir

# Macros by master
set line_buffer_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set label_map_master RM_IHPSG13_1P_512x64_c2_bm_bist
set candidate_master RM_IHPSG13_1P_256x64_c2_bm_bist
set cost_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_masters [list $line_buffer_master $label_map_master $candidate_master $cost_master]

# Floorplan
# The outline is fixed: a 2.2:1 die of 3,775.68 x 1,716.12 um, 422 rows high, at 52 % starting utilization of the
# scan netlist and its macros
set core_width 3654.72
set core_height 1595.16
set macro_halo 20.0
set macro_gap 20.0
set channel_width 150.0
set signal_layers Metal2-Metal5

# The margin holds the supply ring (two 25 um wires) and is whole on both track pitches (0.48 and 0.42 um)
set core_margin 60.48

# Rows stop this far beside a macro: a TopMetal1 strap of the grid (8 um) and its spacing
set row_cut_halo 10.0

# Leave logic between each small macro's pin edge and the spine's centre line, where the lanes' buses run
set small_macro_offset 60.0

# Keep half the halo free beside the macros, so that the read data registers still sit at the pin edges, and
# most of each channel, where the bus, clock and test pins come in
set halo_density 50
set channel_density 30

# Scan twins of the flops that synthesis uses
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Scan chains by clock domain, and the synchronizer stages that must lead straight into their second stage
set scan_chains {clk {0 1 2 3 4 5 6} hclk {7}}
set synchronizer_first_stage *_sync.first_stage*

# Corners, with the suffixes of the cells' and the macros' Liberty files. Placement is timed at the slow corner
# alone; the fast corner joins for hold once the clock tree is built, and the typical one only for the hand-off
# views.
set corners {
  slow {1p08V_125C 1p08V_125C}
  fast {1p32V_m40C 1p32V_m55C}
  typ {1p20V_25C 1p20V_25C}
}

# Placement. A low target density spreads the logic along the spine in data-flow order; at 0.6 it gathered
# in the middle and left the east third of the spine empty.
set place_density 0.40

# Cells that no repair or tree may add: the platform's own list (both clock gates, the bus keeper and
# dfrbp_2) and the scan flop with set and reset (sdfbbp_1), which the scan swap never uses. Only the RTL's own
# clock gates are proved by the equivalence check and counted in the clock plan. Delay cells stay allowed for
# hold.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Spare cells for metal-only fixes, as release 1.1 planned them: clusters of the cells that such fixes need, at
# the drives the routed design uses most, with every input tied low. They make up 1 % of the final cells. The
# clock trees and repairs after global placement add about a fifth: release 1.0's flow went from 28,540 cells
# there to 34,793 in its final layout. Every unit with 1 % of the cells or more gets a cluster at its densest
# spot, and the rest go where the logic is densest.
set spare_cluster {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 1
  sg13g2_inv_2 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_sdfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_share 0.01
set spare_growth 1.2
set spare_unit_share 0.01
set spare_cells spare_c*

# Clock trees. Eight is the cells' fanout limit. The slew aim is at the slow corner, where edges are about 1.4
# times as slow as at the typical one, whose limit is 150 ps; at 0.20 ns the worst register read 144 ps there.
set clock_root_cell sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_max_skew 0.15
set cts_max_slew 0.18

# SRAM clock lead. An SRAM's read data lands in its capture register at the macro's pin edge one cycle after the
# read, and the 1024x64 line buffers' clock-to-output (7.27 to 7.58 ns at the slow corner, up to 8.0 ns with the
# late derate) leaves that path no room at 8.0 ns. Each macro whose read path, timed with ideal clocks before the
# tree, has less slack than the aim gets its clock pins ahead of the core's registers by the shortfall, in steps
# of 50 ps and at most the largest lead. The paths into the macros pay the lead: their address, data and enable
# setup is negative in the kit's Liberty (about -0.7 ns), and those paths had over 2 ns to spare at 8.0 ns.
set macro_read_aim 0.30
set macro_lead_step 0.05
set macro_lead_max 1.0

# Timing repair margins. The flow's final timing read within 5 ps of sign-off's at 8.0 ns (run r17), so 0.05 ns
# covers the extraction's difference without buying upsizing that sign-off does not need. Hold into the SRAMs,
# whose address and data hold is up to 1.2 ns at the slow corner, is repaired with 0.1 ns more, through the hold
# uncertainty at their clock pins: the constraints' 0.05 ns and the margin.
set setup_margin 0.05
set hold_margin 0.05
set sram_hold_uncertainty 0.15

# Shares of the slew and capacitance limits, in percent, that the repairs keep in hand for the extracted wires,
# which the slow corner reads with 12 % more capacitance. The SRAMs' read data outputs have the tightest limit
# (0.064 pF), and at a 15 % margin one still came out 3 % over.
set slew_margin 15
set cap_margin 25

# Routing. Global routing keeps back more of Metal2 and Metal3, where the cells' pins crowd the detailed router,
# than of the upper layers; the repair of antennas keeps a margin under the rules' ratios.
set route_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 15

# Fill cells alone, since the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction. The kit's rules are nominal; its maximum and minimum rule sets hold about 12 % more and less
# capacitance, which the slow and fast corners take. Estimates before routing follow the same rules.
set extraction_rules $platform/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Both tie cells of every revision bit stay beside the ID read register of the bit and are never removed, so
# that a change of metal alone can set another revision. The patterns take names with escaped brackets too, as
# the database may hold them.
set revision_tie_cells {^u_ahb_regs\.revision_bit\\?\[([0-9]+)\\?\]\.u_tie\.u_(high|low)$}
set revision_nets {^u_ahb_regs\.revision\\?\[[0-9]+\\?\]$}
set revision_reader {^u_ahb_regs\.read_low\\?\[%d\\?\]\$}
set revision_bits 8
# Farthest a tie cell may stand from its read register once detailed placement has locked both, centre to centre
# along x plus y. The rows round the registers are over three quarters full, and at 8.0 ns the farthest cell
# stood 18.4 um away.
set revision_tie_reach 25.0


# Tool hooks: the make include may name a file of the tool's own checks, options and steps. Without it the checks
# and options are left out, estimates keep the platform's wire values, and the routed layout is kept unrepaired.
proc stage_checks {checks} {}
set tool_options {global_placement {} case_ports {} clock_tree_synthesis {}}
proc use_extraction_rules {rules} {}
proc repair_routed {} { puts "eco: no repair on the routed layout in this tool" }
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

# Liberty files of a corner; macros take the flow's run-time copies of theirs
proc corner_libraries {corner} {
  global platform sram_masters corners
  lassign [dict get $corners $corner] cells macros
  set files [list $platform/lib/sg13g2_stdcell_${corner}_$cells.lib]
  foreach macro $sram_masters { lappend files $::env(FLOW_VIEWS)/${macro}_${corner}_$macros.lib }
  return $files
}

proc read_libraries {{timed slow}} {
  global platform sram_masters cut_resistance
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $sram_masters { read_lef $platform/lef/$macro.lef }
  set cut_resistance {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} { dict set cut_resistance [$layer getName] [$layer getResistance] }
  }
  define_corners {*}$timed
  foreach corner $timed {
    foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
  }
}

# The first mode's constraints time the corners' own scenes; each further mode gets a scene a corner, MODE_CORNER,
# before its constraints are read, since they look for the mean clock arrival in it
proc read_constraints {{modes func} {timed slow}} {
  global constraints_dir platform dont_use_cells extraction_rules
  if {[llength $modes] == 1} {
    read_sdc $constraints_dir/$modes.sdc
  } else {
    foreach mode $modes {
      set_mode $mode
      if {$mode ne [lindex $modes 0]} {
        foreach corner $timed {
          if {"${mode}_$corner" ni [lmap scene [sta::scenes] { $scene name }]} {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
          }
        }
      }
      read_sdc -mode $mode $constraints_dir/$mode.sdc
    }
    set_mode [lindex $modes 0]
  }
  source $platform/setRC.tcl
  restore_cut_resistance
  use_extraction_rules $extraction_rules
  set_dont_use $dont_use_cells
}

proc open_stage {name {modes func} {timed slow}} {
  global results_dir signal_layers
  read_libraries $timed
  read_db $results_dir/$name.odb
  read_constraints $modes $timed
  set_routing_layers -signal $signal_layers
}

proc save_stage {name} {
  global results_dir
  report_revision_ties $name
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

# Pair each revision tie cell with the register that reads its bit, two cells and one register a bit
proc revision_tie_pairs {} {
  global revision_tie_cells revision_reader revision_bits
  set reader_pattern [string map {%d ([0-9]+)} $revision_reader]
  set ties {}
  set readers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $revision_tie_cells [$inst getName] -> bit]} {
      dict lappend ties $bit $inst
    } elseif {[regexp $reader_pattern [$inst getName] -> bit]} {
      dict lappend readers $bit $inst
    }
  }
  set pairs {}
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set cells [expr {[dict exists $ties $bit] ? [dict get $ties $bit] : {}}]
    set reader [expr {[dict exists $readers $bit] ? [dict get $readers $bit] : {}}]
    if {[llength $cells] != 2 || [llength $reader] != 1} {
      error "revision bit $bit has [llength $cells] tie cells and [llength $reader] read registers, not 2 and 1"
    }
    foreach cell $cells { lappend pairs $cell $reader }
  }
  return $pairs
}

# Write how far each revision tie cell stands from its read register to STAGE_revision_ties.txt and the log, once
# detailed placement has locked them, and fail if a cell or its register is no longer locked or the cell stands
# beyond the reach
proc report_revision_ties {stage} {
  global reports_dir revision_tie_reach
  set pairs [revision_tie_pairs]
  set locked [lmap {cell reader} $pairs { expr {[$cell getPlacementStatus] eq "LOCKED" ? $cell : [continue]} }]
  if {![llength $locked]} return

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $reports_dir/${stage}_revision_ties.txt w]
  puts $report [format "%-42s %-7s %-13s %9s %9s %11s %11s %11s" cell status reader_status x_um y_um reader_x_um \
    reader_y_um distance_um]
  set farthest 0.0
  set faults {}
  foreach {cell reader} $pairs {
    set places {}
    foreach inst [list $cell $reader] {
      set box [$inst getBBox]
      lappend places [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lassign $places x y reader_x reader_y
    set distance [expr {abs($x - $reader_x) + abs($y - $reader_y)}]
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "%-42s %-7s %-13s %9.2f %9.2f %11.2f %11.2f %11.1f" [$cell getName] [$cell getPlacementStatus] \
      [$reader getPlacementStatus] $x $y $reader_x $reader_y $distance]
    if {[$cell getPlacementStatus] ne "LOCKED" || [$reader getPlacementStatus] ne "LOCKED"} {
      lappend faults "[$cell getName] or its read register is not locked"
    }
    if {$distance > $revision_tie_reach} { lappend faults "[$cell getName] stands [format %.1f $distance] um from its read register" }
  }
  close $report

  set label [regsub {^[0-9_]+} $stage ""]
  puts [format "%s: revision tie cells within %.1f um of their read registers" $label $farthest]
  if {[llength $faults]} { error "$label: [llength $faults] revision tie cell faults, such as [lrange $faults 0 2]" }
}

# Instances of a master whose name matches a pattern, exactly one expected
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Fail on constraints that leave a port, clock or endpoint untimed. Once port delays count from a register's
# clock pin, an input port that drives nothing is listed as an unconstrained endpoint; such ports are noted alone.
# So are the clock pins of spare flops, which a tie cell holds at a constant and the check lists as unclocked.
proc check_constraints {stage} {
  global reports_dir
  set report $reports_dir/$stage.check_setup.txt
  check_setup -verbose > $report
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file
  set unread {}
  set tied {}
  set faults {}
  set listing ""
  foreach line $lines {
    if {[regexp {There are \d+ unconstrained endpoints} $line]} { set listing endpoints; continue }
    if {[regexp {There are \d+ unclocked register/latch pins} $line]} { set listing clock_pins; continue }
    if {[regexp {^\[(INFO|WARNING)} $line]} continue
    if {[regexp {^Warning} $line]} { set listing "" }
    set name [string trim $line]
    if {$listing eq "endpoints" && [llength [get_ports -quiet $name]] == 1 &&
        [get_property [get_ports $name] direction] eq "input" && [llength [get_pins -quiet -of_objects [get_nets $name]]] == 0} {
      lappend unread $name
    } elseif {$listing eq "clock_pins" && [llength [get_pins -quiet $name]] == 1 &&
        [sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
      lappend tied $name
    } elseif {$name ne ""} {
      lappend faults $line
    }
  }
  if {[llength $unread]} { puts "constraints: [llength $unread] input ports drive nothing: $unread" }
  if {[llength $tied]} { puts "constraints: [llength $tied] register clock pins tied to a constant, such as [lrange $tied 0 2]" }
  if {[llength $faults]} { error "constraints leave paths untimed, see $report" }
}

# Give the SRAMs' clock pins the larger hold uncertainty in every mode for the repairs, and take it off again
# for the reports
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/A_CLK] }
  }
  return $pins
}
proc add_sram_hold_margin {modes} {
  global sram_hold_uncertainty
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]
  }
  set_mode [lindex $modes 0]
}
proc remove_sram_hold_margin {modes} {
  foreach mode $modes {
    set_mode $mode
    unset_clock_uncertainty -hold [sram_clock_pins]
  }
  set_mode [lindex $modes 0]
}

# The platform's wire values give every via 2 ohm, a tenth of the kit's LEF (20 ohm, 4 and 2.2 on the top vias),
# which sign-off extracts with. Long nets through many vias then read three times too fast at their far end, so
# estimates and extraction take the LEF's values again.
proc restore_cut_resistance {} {
  global cut_resistance
  dict for {name ohms} $cut_resistance {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

# Extract the routed wires with the kit's nominal rules into STEM.typ.spef, and write STEM.slow.spef and
# STEM.fast.spef with the capacitance scaled through the files' unit; the timed scenes read their corner's file
proc extract_corners {stem} {
  global results_dir extraction_rules capacitance_scale
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results_dir/$stem.typ.spef
  set source [open $results_dir/$stem.typ.spef]
  set text [read $source]
  close $source
  set scenes [lmap scene [sta::scenes] { $scene name }]
  dict for {corner scale} $capacitance_scale {
    if {$corner eq "typ"} continue
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} { error "$stem.typ.spef has no capacitance unit of 1 pF" }
    set file [open $results_dir/$stem.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    foreach scene [list $corner shift_$corner] {
      if {$scene in $scenes} { read_spef -corner $scene $results_dir/$stem.$corner.spef }
    }
  }
}

# Write the worst setup and hold slack of each scene, and the totals, to STAGE_slacks.txt
# Write each SRAM's clock lead at the slow corner (the capture registers' mean clock arrival less the macro's) to
# STAGE_macro_leads.txt, with the worst setup slack of its read, of the paths into its pins and of its clock gate's
# enable, which pay for the lead. Fail if the macro's two clock pins are not on one net, since the read arcs of the
# kit's Liberty start at A_CLK alone and the memory test's reads through the BIST port take their timing from them,
# or if a lead asked (ASKED: macro, slack with ideal clocks, lead) falls over 0.1 ns short.
proc report_macro_leads {stage {asked {}}} {
  global reports_dir
  set block [ord::get_db_block]
  set report [open $reports_dir/${stage}_macro_leads.txt w]
  puts $report [format "%-26s %8s %8s %8s %8s %8s %8s %8s %8s" macro ideal_ns asked_ns macro_ns capture_ns lead_ns \
    read_ns inputs_ns gate_ns]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set wrapper [string range $macro 0 [expr {[string first .macro.u_macro $macro] - 1}]]
    if {[[$inst findITerm A_CLK] getNet] ne [[$inst findITerm A_BIST_CLK] getNet]} {
      error "$stage: $macro has its A_CLK and A_BIST_CLK on different nets"
    }
    set capture [lmap pin [get_pins $wrapper.rdata*/CLK] { get_property $pin arrival_max_rise }]
    if {![llength $capture]} { error "$stage: no capture register of $macro" }
    set macro_arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    set capture_arrival [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
    set built [expr {$capture_arrival - $macro_arrival}]
    set slacks {}
    foreach through [list [get_pins $macro/A_DOUT*] {} {}] to [list {} [get_pins -quiet [lmap name {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN A_BIST_*} { string cat $macro/ $name }]] [get_pins $wrapper.u_macro_gate.u_cell/GATE]] {
      set options [expr {[llength $through] ? [list -through $through] : [list -to $to]}]
      set paths [find_timing_paths -path_delay max -scenes slow {*}$options -group_path_count 1]
      if {[llength $paths]} {
        lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
      } else {
        lappend slacks none
      }
    }
    set ideal -
    set lead -
    if {[dict exists $asked $macro]} {
      lassign [dict get $asked $macro] ideal lead
      set ideal [format %.3f $ideal]
      set lead [format %.2f $lead]
    }
    puts $report [format "%-26s %8s %8s %8.3f %8.3f %8.3f %8s %8s %8s" $macro $ideal $lead \
      $macro_arrival $capture_arrival $built {*}$slacks]
    if {$lead ne "-" && $lead > 0 && $built < $lead - 0.1} {
      error "$stage: $macro leads its capture registers by [format %.3f $built] ns, short of [format %.2f $lead]"
    }
  }
  close $report
  set file [open $reports_dir/${stage}_macro_leads.txt]
  foreach line [split [string trim [read $file]] \n] { puts "$stage: $line" }
  close $file
}

# Every endpoint's worst setup slack at the slow corner and hold slack at the fast one, in both modes, with its
# start point and clocks, for scripts/path_classes to sort by class
proc report_endpoints {stage} {
  global reports_dir
  set report [open $reports_dir/${stage}_endpoints.txt w]
  puts $report [format "%-6s %-12s %9s %-5s %-5s %s %s" check scene slack_ns from to startpoint endpoint]
  foreach {delay scenes} {max {slow shift_slow} min {fast shift_fast}} {
    foreach scene $scenes {
      if {$scene ni [lmap each [sta::scenes] { $each name }]} continue
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack] {
        set clocks {}
        foreach side {startpoint_clock endpoint_clock} {
          set clock [get_property $path $side]
          lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
        }
        puts $report [format "%-6s %-12s %9.3f %-5s %-5s %s %s" [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
          [get_property $path slack] {*}$clocks [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $report
}

proc report_slacks {stage} {
  global reports_dir
  set report [open $reports_dir/${stage}_slacks.txt w]
  puts $report [format "%-12s %10s %10s" scene setup_ns hold_ns]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set worst {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      lappend worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $report [format "%-12s %10s %10s" $scene {*}$worst]
  }
  with_output_to_variable setup_tns { report_tns -max -digits 3 }
  with_output_to_variable hold_tns { report_tns -min -digits 3 }
  puts $report [string trim $setup_tns]
  puts $report [string trim $hold_tns]
  close $report
  set file [open $reports_dir/${stage}_slacks.txt]
  foreach line [split [string trim [read $file]] \n] { puts "$stage: $line" }
  close $file
}

# Fail on a supply pin without a supply net, and, once cells sit on the rails, on one that the grid misses
proc check_supply_pins {{grid 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]" }
  if {$grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}
