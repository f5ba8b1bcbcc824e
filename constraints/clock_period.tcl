# Clover-PVA core clock period

# The 125 MHz grade signs off at 8.0 ns. CLOVER_PVA_CLK_PERIOD, as a Tcl variable set before the constraints are
# read or in the environment, times the same layout at the 100 MHz drop-in's 10.0 ns. Any other value stops the
# constraints, so that a stray setting can never relax the grade unseen.
if {[info exists ::CLOVER_PVA_CLK_PERIOD]} {
  set clk_period $::CLOVER_PVA_CLK_PERIOD
} elseif {[info exists ::env(CLOVER_PVA_CLK_PERIOD)]} {
  set clk_period $::env(CLOVER_PVA_CLK_PERIOD)
} else {
  set clk_period 8.0
}
if {![string is double -strict $clk_period] || ($clk_period != 8.0 && $clk_period != 10.0)} {
  error "clover_pva constraints: clk period '$clk_period' is neither grade's (8.0 or 10.0 ns)"
}
puts "clover_pva constraints: clk period $clk_period ns"

# The fabric clock is 50 MHz in both grades, and the crossings are bounded to the smaller period
set hclk_period 20.0
set crossing_bound [expr {min($clk_period, $hclk_period)}]
