# Clover-PVA core clock period, the one definition that both modes' constraints read
#
# The 125 MHz grade signs off at 8.0 ns at the slow corner. CLK_PERIOD in the environment (or as a Tcl variable
# set before the constraints are read) times the same layout at another period, such as 10.0 for the 100 MHz
# drop-in. Every figure of the constraints that follows the core period derives from clk_period: the tester's
# share of it at the scan pins, the reset and memory-test start bounds, and the bounds of the clock crossings.
# The port budgets of the data ports stay absolute times, as the specification gives them.
if {[info exists ::CLK_PERIOD]} {
  set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 8.0
}
# The fabric clock, 50 MHz, is the same in every grade
set hclk_period 20.0
# The crossings between clk and hclk are bounded to the smaller of the two periods
set crossing_bound [expr {min($clk_period, $hclk_period)}]
