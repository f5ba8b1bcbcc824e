# Layout tool checks, options and steps

# Let a mode have a scene for each corner: commands that name no scene take its first, the slow one, on purpose
check_run -allow STA-1556

# Once the tree is built, input ports that drive nothing count as unconstrained endpoints; the flow's own check of
# the constraints lets those pass and stops on any other
check_run -allow STA-9764

# The router names the technology LEF's rules that no step of its own holds: preferred via enclosures, metal
# density and current density. Density is left to the kit's deck and current density to the grid's own review.
check_run -allow DRT-9890

# The timing views leave out the bounds between clk and hclk, which lie wholly inside the block and have no arc
# in a view
check_run -allow LPN-0006

# Foresee the tree's latency at the ports in timed placement
dict set ::tool_options global_placement -virtual_cts

# Buffer nets of ports under case analysis too, so that scan_en gets its tree
dict set ::tool_options case_ports -case_ports

# Bound the tree's skew, which the builder would otherwise spend on timing, and aim its slew. The SRAMs' clock
# leads, asked as latencies on their clock pins, are built into the tree (-latency_as_skew), which then removes
# them, so that the timer reads the leads from the tree alone.
dict set ::tool_options clock_tree_synthesis [list -max_skew $::cts_max_skew -max_slew $::cts_max_slew -latency_as_skew]
# The builder reports the removal of those latencies as CTS-9357, which the flow's own statement of the leads built
# (reports/STAGE_macro_leads.txt) replaces
check_run -allow CTS-9357

# Estimates before routing follow the extraction rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair timing, slew and load on extracted wires: each round reroutes the nets that it changed, extracts again
# and is undone if it loses more than it wins. Its extraction is the nominal one, so slew and load keep the
# margin for the slow corner's capacitance, and the fill share, which puts ten times itself on wire capacitance
# near the target, is a tenth of the slow corner's extra capacitance (0.012 for 12 %), so that late paths are
# timed on the slow corner's wires.
proc repair_routed {} {
  global setup_margin hold_margin extraction_rules slew_margin cap_margin capacitance_scale
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -fill_share [expr {([dict get $capacitance_scale slow] - 1.0) / 10.0}] \
    -extract_args [list -ext_model_file $extraction_rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# End each stage on the tool's own checks of the steps so far. A trial run (FLOW_TRIAL=1, never a release) goes on
# past missed setup and hold, to read the paths of the later stages; every other check still stops it.
proc stage_checks {checks} {
  if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) eq "1"} {
    set checks [lsearch -all -inline -not -regexp $checks {^(setup|hold)$}]
    puts "trial: setup and hold reported, not checked"
  }
  check_run $checks
}
