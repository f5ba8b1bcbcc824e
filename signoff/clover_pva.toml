# Clover-PVA sign-off configuration
include = "signoff/clover_pva.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/clover_pva/synth/clover_pva.v"
def = "build/clover_pva/results/6_final.def"
gds = "build/clover_pva/results/6_final.gds"

# Release 1.7 is a new layout of release 1.6's RTL with the settings handshake mended, on the same die and pins
[frozen]
start = "build/base/tree/build/clover_pva/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 keeps release 1.6's ports, pin shapes, pin order, die and core, so it is a drop-in for release 1.6"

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

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

# The workload run, by its name: design.json runs it at the signed period of clk, 8.0 ns (the bench's own default
# is 10 ns)
[power]
workload = "test=workload,period_ns=8"

# Release 1.4 is the 125 MHz grade: clk signed off at 8.0 ns
[[goal]]
figure = "period_ns"
max = 8.0

# Release 1.3's 12.52 mW in run r15 is 15.65 mW at 125 MHz; the grade may spend about 5 % on upsizing and clock
# changes
[[goal]]
figure = "power_mw"
max = 16.4

# The kit's extra DRC rules take over an hour on this die; a release of over 10,000 cells leaves them out too.
# signoff/clover_pva_drc_extra.toml runs them apart, once on a release layout (runs/).
[decks]
extra_rules = false

# Hand-off views in the repository, copied from the build by make handoff-views

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/clover_pva/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/clover_pva/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/clover_pva/handoff/*.sdc"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_bist_start_sync.first_stage"]
reason = "the memory-test start pin is asynchronous; its rising edge is detected after two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.acknowledge", "u_ahb_regs.error_acknowledge", "u_ahb_regs.error_request", "u_ahb_regs.loaded", "u_ahb_regs.request", "u_ahb_regs.start_acknowledge", "u_ahb_regs.start_request"]
reason = "four-phase request and acknowledge of the settings transfer, the error events and the memory-test start, each bit through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.busy", "u_bist.done", "u_bist.fail", "u_bist.fail_map"]
reason = "memory-test status read over AHB; the fail map is stable from six core cycles before done rises until the next start"

[[crossing]]
scheme = "synchroniser"
from = ["u_vector_store.frame_pass_through"]
reason = "the mode of the frame that the core last started, read in STATUS bit 4 through the two stages of the synchronizer u_ahb_regs.u_pass_through_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "the core reset asserts asynchronously and releases through a two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.transfer_code"]
to = ["u_ahb_regs.held_code"]
reason = "the settings transfer register holds from the request until the acknowledge; the core loads it only when the synchronized request is high"

# Structure

[[allow]]
what = "constant_output"
names = ["ahb_hrdata", "ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait state and no error response, and read data bits that no register holds, and the constant bits of ID, read as fixed values"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are word-wide and written whole, so the byte address and the size are not decoded, and SEQ and NONSEQ transfers are treated alike"

# Faults that change power alone, so only the bench's clock checks see them, at the signed period of clk

[[fault]]
name = "cand_mem_tracker_open"
patch = "tests/faults/cand_mem_tracker_open.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh idle"
says = "u_cand_mem.u_sram_check.u_track: tracker gate open"

[[fault]]
name = "last_pass_pipeline_open"
patch = "tests/faults/last_pass_pipeline_open.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh idle"
says = "u_smoother.passes[2].u_pass.u_pass_check.u_pipe: pipeline gate open"

[[fault]]
name = "lane2_valid_inverted"
patch = "tests/faults/lane2_valid_inverted.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh idle"
says = "u_cost_array.g_lane[2].u_lane.u_lane_check.u_control: control gate open"

[[fault]]
name = "linebuf_lower_row_flagged"
patch = "tests/faults/linebuf_lower_row_flagged.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh idle"
says = "u_linebuf.u_linebuf_check.u_write: line word written"

[[fault]]
name = "packer_accept_stuck"
patch = "tests/faults/packer_accept_stuck.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh isolated"
says = "u_input.u_packer_check: pack byte 0 gate open"

[[fault]]
name = "held_gate_write_open"
patch = "tests/faults/held_gate_write_open.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh isolated"
says = "u_line_prev3.u_held_check.reuse: held gate open"

[[fault]]
name = "held_gate_test_open"
patch = "tests/faults/held_gate_test_open.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh bist"
says = "u_line_prev0.u_held_check.reuse: held gate open"

[[fault]]
name = "linebuf_read_enable_stuck"
patch = "tests/faults/linebuf_read_enable_stuck.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh isolated"
says = "u_line_prev0.u_held_check.reuse: held word 0x0000000000000000 for address 0"

[[fault]]
name = "held_flag_kept_on_write"
patch = "tests/faults/held_flag_kept_on_write.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh held_write"
says = "u_line_prev0.u_held_check.reuse: held gate closed"

# A lost reset shows only from a start state that sets the register, so this fault runs idle from all ones

[[fault]]
name = "last_pass_source_unreset"
patch = "tests/faults/last_pass_source_unreset.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 BENCH_STARTS=ones tb/run_bench.sh idle"
says = "u_smoother.passes[2].u_pass.u_pass_check.u_pipe: pipeline gate open"

# Survivors of the mutant draw with seed 2 that the bench's own checks and runs catch

[[fault]]
name = "lane0_flush_sets_row"
patch = "tests/faults/lane0_flush_sets_row.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh bist"
says = "u_cost_array.g_lane[0].u_lane.u_lane_check.u_control: control gate open"

[[fault]]
name = "line_next3_test_port_off"
patch = "tests/faults/line_next3_test_port_off.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh bist_faults"
says = "memory test (read data bit 38 stuck at 1 in u_line_next3): bist_done 1, bist_fail 0"

[[fault]]
name = "line_next3_test_read_always"
patch = "tests/faults/line_next3_test_read_always.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh bist"
says = "u_line_next3.u_sram_check.u_capture: capture gate open"

[[fault]]
name = "bist_fail_map_set_at_start"
patch = "tests/faults/bist_fail_map_set_at_start.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh bist"
says = "BIST_FAIL during the memory test (AHB and pin): 0x014 reads 0x00000008"

[[fault]]
name = "bist_drain_short"
patch = "tests/faults/bist_drain_short.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh bist"
says = "memory test (AHB and pin) took 10254 cycles from its start, expected 10258"

[[fault]]
name = "test_mode_reset_stuck"
patch = "tests/faults/test_mode_reset_stuck.patch"
command = "env BENCH_JOBS=1 BENCH_PERIOD_NS=8 tb/run_bench.sh test_mode"
says = "STATUS.BIST_BUSY never high during the memory test (in test mode)"
