# STATUS bit 4, the started frame's pass-through mode

# Build the synchronizer from the spare flops nearest the fabric's clock tree: the first stage in cluster 15,
# the second in cluster 18 beside the read registers. Each is clocked from the nearest leaf of hclk with room
# and reset from the nearest net of hresetn with room.
set first_stage spare_c15_sdfrbpq_1_0
set second_stage spare_c18_sdfrbpq_1_0
foreach flop [list $first_stage $second_stage] {
  move_pin $flop CLK [nearest_tree_net hclk $flop 1]
  move_pin $flop RESET_B [nearest_tree_net hresetn $flop]
}
move_pin $first_stage D u_vector_store.frame_pass_through
move_pin $first_stage Q u_ahb_regs.u_pass_through_sync.first_stage
move_pin $second_stage D u_ahb_regs.u_pass_through_sync.first_stage
move_pin $second_stage Q u_ahb_regs.pass_through_sync

# Put both flops on the fabric's scan chain, the second stage straight after the first, between the neighbours
# whose link makes the shortest detour through them. A first stage keeps its own second stage behind it.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc apart {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}
set block [ord::get_db_block]
set chain [scan_chain [dict get $scan_chains hclk]]
set best_detour Inf
foreach leader [lrange $chain 0 end-1] follower [lrange $chain 1 end] {
  if {[string match $synchronizer_first_stage [$leader getName]]} continue
  set detour [expr {[apart $leader [$block findInst $first_stage]] + [apart [$block findInst $second_stage] $follower] \
    - [apart $leader $follower]}]
  if {$detour < $best_detour} {
    set best_detour $detour
    set best $follower
  }
}
puts [format "eco: the synchronizer joins the hclk chain ahead of %s, a detour of %.1f um" [$best getName] \
  [expr {double($best_detour) / [$block getDbUnitsPerMicron]}]]
move_pin $first_stage SCD [[[$best findITerm SCD] getNet] getName]
move_pin $second_stage SCD u_ahb_regs.u_pass_through_sync.first_stage
move_pin [$best getName] SCD u_ahb_regs.pass_through_sync
foreach flop [list $first_stage $second_stage] { move_pin $flop SCE [nearest_tree_net scan_en $flop] }

# Read the synchronized bit when the address phase selects STATUS. The net u_ahb_regs._043_ is the decode of
# address word 4, and the read data's bit 4 is 0 at that address in release 1.1, so a multiplexer on the bit's
# next state adds the new term.
set select spare_c18_mux2_1_0
move_pin $select S u_ahb_regs._043_
set reader [[ord::get_db_block] findInst {u_ahb_regs.read_low[4]$_DFF_PN0_}]
move_pin $select A0 [[[$reader findITerm D] getNet] getName]
move_pin $select A1 u_ahb_regs.pass_through_sync
move_pin $select X u_ahb_regs.status_read_4
move_pin {u_ahb_regs.read_low[4]$_DFF_PN0_} D u_ahb_regs.status_read_4
