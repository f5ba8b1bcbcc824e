# Clover-PVA 100 MHz drop-in check: the timing of the release layout at clk = 10.0 ns
#
# Release 1.4 signs off clk at 8.0 ns (signoff/clover_pva.toml). It replaces release 1.3, which was signed off at
# 10.0 ns, so a chip that keeps 1.3's 100 MHz clock must also meet timing at that period. This configuration times
# the same layout (the same [files]) with the same constraints, both modes read with CLOVER_PVA_CLK_PERIOD = 10.0
# (constraints/clock_period.tcl takes it as a Tcl variable), which moves every figure that follows the period: the
# tester's share at the scan pins and the reset, memory-test start and crossing bounds.
#
# Run only its timing items, as make grade-100 does:
#   signoff run signoff/clover_pva_100mhz.toml --only corners,parasitics,slack,clocks,electrical,constrained,exceptions
#
# Left out, because they can't apply at 10.0 ns or don't depend on the period:
# - sdc: its item target/clk ("target_ns met in some mode") holds the shortest clk period of any mode to
#   design.json's target_ns, 8.0 ns, so it fails by design at 10.0 ns. Its other items (uncertainty, derates, port
#   budgets, drivers and loads) are judged at 8.0 ns by signoff/clover_pva.toml on the same constraints.
# - goals: the limits' goals need the bench and layout figures, which a timing-only run does not make, and
#   clover_pva.toml's period goal is for 8.0 ns.
# - function, logic, layout, decks and project checks: the period changes none of them; clover_pva.toml runs them.
include = "signoff/clover_pva.limits.toml"
design = "design.json"
patience = 3

# The layout of signoff/clover_pva.toml, unchanged
[files]
synth = "build/clover_pva/synth/clover_pva.v"
def = "build/clover_pva/results/6_final.def"
gds = "build/clover_pva/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "tb/sram/clover_pva_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/sram/clover_pva_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/sram/clover_pva_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v", "tb/sram/clover_pva_sram_model.v"]

# Both modes at the 100 MHz period of clk; hclk stays at 20 ns and the shift clocks at 40 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOVER_PVA_CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOVER_PVA_CLK_PERIOD = "10.0" }

# The port budgets of signoff/clover_pva.toml

# fabric reset, released synchronously to hclk and timed like the AHB inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

# memory test results, read by the chip's test controller on clk
[[timing.port]]
name = "bist_*"
modes = ["func"]
output_pct = [0.0, 40.0]

# scan ports outside shift, captured and launched by the tester on the core's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift, 40 % of the 40 ns tester period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The scan enable, which the constrained check must not take as held in every mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"
