// Clock gate checks

module clover_pva_clock_check (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  typedef enum {UNIT, WINDOW, SMOOTHING, LINE, LOAD, ROW, MAP, FABRIC} role_t;

  // Pipeline offsets of the specification. They are repeated here, because a netlist run has no design package.
  localparam int ROW_LEAD = 32;
  localparam int D_COST = 24;

  // Cycles that a root may stay open after the event that needs it
  localparam int STORED_WORD_CYCLES = 2;
  localparam int READ_CYCLES = 3;
  localparam int RETURN_FIRST = 2;
  localparam int RETURN_LAST = 13;
  localparam int VECTOR_CYCLES = 2;
  localparam int ACCESS_CYCLES = 1;
  localparam int MARK_CYCLES = 2;
  localparam int BOTTOM_CYCLES = 1;
  localparam int SLOTS_KEPT = 8;
  localparam longint NEVER = -1_000_000;

  function automatic bit path_holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  string path;
  string name;
  role_t role = UNIT;
  bit fabric_side = 1'b0;
  int passes;
  int d_output;

  // Find the gate's role from its instance path, in which the design is the testbench's dut
  initial begin
    path = $sformatf("%m");
    name = path.substr(0, path.len() - 15);
    if (path_holds(name, "clover_pva_tb.dut.")) name = name.substr(18, name.len() - 1);
    if (path_holds(path, ".u_window_root.")) role = WINDOW;
    if (path_holds(path, ".u_smoothing_root.")) role = SMOOTHING;
    if (path_holds(path, ".u_line_root.")) role = LINE;
    if (path_holds(path, ".u_load_root.")) role = LOAD;
    if (path_holds(path, ".u_row_root.")) role = ROW;
    if (path_holds(path, ".u_map_root.")) role = MAP;
    if (path_holds(path, ".u_fabric_root.")) role = FABRIC;
    fabric_side = role == FABRIC || path_holds(path, ".u_ahb_regs.u_transfer_gate.")
                  || path_holds(path, ".u_ahb_regs.u_code_gate.") || path_holds(path, ".u_ahb_regs.u_read_gate.");
    passes = clover_pva_tb.dut.SMOOTH_PASSES;
    d_output = D_COST + 64 * passes + 16;
  end

  // Report through the testbench, whose verdict then fails the run
  int failures = 0;

  function automatic void report(string message);
    failures++;
    if (failures <= 3) clover_pva_tb.fail($sformatf("clock check %s: %s", name, message));
  endfunction

  // Every gate: an enable sampled high at an edge must see its input clock rise at that edge, or the gate above it
  // withheld an edge that a register needs
  realtime source_time;
  realtime input_time;
  bit wanted = 1'b0;

  always @(posedge clk) input_time = $realtime;

  task automatic sample_enable();
    wanted = enable === 1'b1 && scan_en === 1'b0;
    source_time = $realtime;
  endtask

  task automatic check_parent();
    if (wanted && input_time != source_time) report("enable high while the gate above it was closed");
  endtask

  // Root gates: keep the core's recent events
  longint slot_at [SLOTS_KEPT];
  bit slot_decided [SLOTS_KEPT];
  int slot_next = 0;
  longint row_at = NEVER;
  longint frame_at = NEVER;
  longint flush_at = NEVER;
  longint first_word_at = NEVER;
  longint stored_at = NEVER;
  longint read_at = NEVER;
  longint line_end_at = NEVER;
  longint line_stored_at = NEVER;
  longint vector_at = NEVER;
  longint access_at = NEVER;
  longint mark_at = NEVER;
  longint bottom_at = NEVER;
  longint error_at = NEVER;
  longint selecting_at = NEVER;
  longint now;
  bit slot_ahead;
  bit decided_ahead;
  bit row_ahead;
  bit selecting_ahead;
  bit open_now;
  bit open_before = 1'b0;
  bit frame_seen = 1'b0;
  longint open_cycles = 0;
  longint root_cycles = 0;
  longint outside = 0;

  initial for (int i = 0; i < SLOTS_KEPT; i++) slot_at[i] = NEVER;

  function automatic bit in_window(longint cycle, longint event_at, int first, int last);
    return cycle - event_at >= first && cycle - event_at <= last;
  endfunction

  // Check the distance from each kept slot start, and from a slot that starts in the cycle after
  function automatic bit near_slot(longint cycle, int first, int last, bit decided_only);
    if (slot_ahead && (decided_ahead || !decided_only) && first <= -1 && last >= -1) return 1'b1;
    for (int i = 0; i < SLOTS_KEPT; i++)
      if ((slot_decided[i] || !decided_only) && in_window(cycle, slot_at[i], first, last)) return 1'b1;
    return 1'b0;
  endfunction

  // Cycles of a slot in which a register loaded once a slot loads: the descriptor before the start, the returns of
  // the label map reads, the comparisons and each pass, and the bottom line
  function automatic bit load_cycle(longint cycle);
    if (slot_ahead) return 1'b1;
    for (int i = 0; i < SLOTS_KEPT; i++) begin
      longint offset = cycle - slot_at[i];
      if (offset >= RETURN_FIRST && offset <= RETURN_LAST) return 1'b1;
      for (int j = 0; j <= passes; j++)
        if (offset == D_COST + 10 + 64 * j || offset == D_COST + 14 + 64 * j) return 1'b1;
      if (offset >= d_output + 55 && offset <= d_output + 62) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Decide whether the root may be open in a cycle, from the events up to it and the starts in the cycle after it
  function automatic bit allowed(longint cycle);
    if (flush_at == cycle) return 1'b1;
    case (role)
      WINDOW: return near_slot(cycle, 0, D_COST + 63, 1'b1);
      SMOOTHING: return near_slot(cycle, D_COST - 1, d_output + 62, 1'b1);
      LINE: return first_word_at == cycle || in_window(cycle, stored_at, 0, STORED_WORD_CYCLES)
                   || in_window(cycle, read_at, 0, READ_CYCLES) || line_end_at == cycle || line_stored_at == cycle;
      LOAD: return load_cycle(cycle) || row_ahead || in_window(cycle, row_at, RETURN_FIRST, RETURN_LAST)
                   || frame_at == cycle - 1 || line_stored_at == cycle;
      ROW: return near_slot(cycle, -1, d_output + 63, 1'b0) || row_ahead || in_window(cycle, row_at, 0, ROW_LEAD - 2)
                  || in_window(cycle, frame_at, 0, 1);
      MAP: return in_window(cycle, vector_at, 0, VECTOR_CYCLES) || in_window(cycle, access_at, 0, ACCESS_CYCLES)
                  || in_window(cycle, mark_at, 0, MARK_CYCLES) || in_window(cycle, bottom_at, 0, BOTTOM_CYCLES)
                  || error_at == cycle || selecting_ahead || selecting_at == cycle || row_at == cycle;
      default: return 1'b1;
    endcase
  endfunction

  // Record the events of the cycle that ends at this edge
  task automatic note_events();
    if (clover_pva_tb.dut.flush === 1'b1) flush_at = now;
    if (slot_ahead) begin
      slot_at[slot_next] = now;
      slot_decided[slot_next] = decided_ahead;
      slot_next = (slot_next + 1) % SLOTS_KEPT;
    end
    if (row_ahead) row_at = now;
    if (clover_pva_tb.dut.frame_start === 1'b1) begin
      frame_at = now;
      frame_seen = 1'b1;
    end
    if (clover_pva_tb.dut.word_valid === 1'b1 && clover_pva_tb.dut.word_index === 7'd0) first_word_at = now;
    if (clover_pva_tb.dut.u_linebuf.word_write === 1'b1) stored_at = now;
    if (|clover_pva_tb.dut.read_request === 1'b1) read_at = now;
    if (clover_pva_tb.dut.line_end === 1'b1) line_end_at = now;
    if (clover_pva_tb.dut.line_stored === 1'b1) line_stored_at = now;
    if (clover_pva_tb.dut.in_vec_valid === 1'b1) vector_at = now;
    if (clover_pva_tb.dut.label_req === 1'b1 || clover_pva_tb.dut.cand_req === 1'b1) access_at = now;
    if (clover_pva_tb.dut.line_begin === 1'b1 || clover_pva_tb.dut.frame_start === 1'b1) mark_at = now;
    if (clover_pva_tb.dut.bottom_valid === 1'b1) bottom_at = now;
    if (clover_pva_tb.dut.vector_error === 1'b1) error_at = now;
    if (selecting_ahead) selecting_at = now;
  endtask

  // Judge the cycle before this edge's, then take this cycle's events
  task automatic check_root();
    now = clover_pva_tb.cycle;
    slot_ahead = clover_pva_tb.dut.slot_start === 1'b1;
    decided_ahead = clover_pva_tb.dut.block.decided === 1'b1;
    row_ahead = clover_pva_tb.dut.row_start === 1'b1;
    selecting_ahead = clover_pva_tb.dut.u_selector.state === 2'd2;
    if (open_before && clover_pva_tb.dut.core_rst_n === 1'b1) begin
      if (!allowed(now - 1)) begin
        outside++;
        report($sformatf("open in cycle %0d, outside its rule", now - 1));
      end
      if (clover_pva_tb.test_name == "idle" && frame_seen && (role == WINDOW || role == SMOOTHING))
        report($sformatf("open in cycle %0d of the idle run after the first frame start", now - 1));
      if (clover_pva_tb.test_name == "pass_through" && frame_seen && now - 1 < clover_pva_tb.pass_through_end
          && (role == WINDOW || role == SMOOTHING))
        report($sformatf("open in cycle %0d of the pass_through run, before its first frame without the mode", now - 1));
    end
    note_events();
    open_now = enable === 1'b1 && scan_en === 1'b0;
    root_cycles++;
    if (open_now) open_cycles++;
    open_before = open_now;
  endtask

  // Fabric root: the address phase that selects the block and the cycle after it, a settings write that waits for
  // a transfer, a reload after a reset, and the first cycle after a synchronized handshake signal moves
  bit address_before = 1'b0;
  bit address_now;
  logic [4:0] crossing_before = '0;
  logic [4:0] crossing_now;

  task automatic check_fabric();
    address_now = clover_pva_tb.dut.ahb_hsel === 1'b1 && clover_pva_tb.dut.ahb_hready === 1'b1
                  && clover_pva_tb.dut.ahb_htrans[1] === 1'b1;
    crossing_now = {clover_pva_tb.dut.u_ahb_regs.acknowledge_sync, clover_pva_tb.dut.u_ahb_regs.loaded_sync,
                    clover_pva_tb.dut.u_ahb_regs.start_acknowledge_sync, clover_pva_tb.dut.u_ahb_regs.error_request_sync};
    open_now = enable === 1'b1 && scan_en === 1'b0;
    if (open_now && clover_pva_tb.dut.hresetn === 1'b1 && !address_now && !address_before
        && clover_pva_tb.dut.u_ahb_regs.write_waiting !== 1'b1 && crossing_now === crossing_before
        && !(clover_pva_tb.dut.u_ahb_regs.loaded_sync === 1'b0 && clover_pva_tb.dut.u_ahb_regs.request === 1'b0)) begin
      outside++;
      report($sformatf("open near cycle %0d, outside the fabric's accesses and handshakes", clover_pva_tb.cycle));
    end
    root_cycles++;
    if (open_now) open_cycles++;
    address_before = address_now;
    crossing_before = crossing_now;
  endtask

  // Sample at each rising edge of the gate's own domain, and check the input clock at the falling edge. One process
  // a clock keeps the bench from slowing down with over two hundred gates.
  always @(clover_pva_tb.clk) begin
    if (fabric_side) begin
    end else if (clover_pva_tb.clk) begin
      sample_enable();
      if (role != UNIT) check_root();
    end else begin
      check_parent();
    end
  end

  always @(clover_pva_tb.hclk) begin
    if (!fabric_side) begin
    end else if (clover_pva_tb.hclk) begin
      sample_enable();
      if (role == FABRIC) check_fabric();
    end else begin
      check_parent();
    end
  end

  // Print each root's open share before the verdict
  always @(negedge clover_pva_tb.running) begin
    if (role != UNIT)
      $display("[%0d] clock check %s: open in %0d of %0d cycles (%0.1f %%), %0d outside its rule", clover_pva_tb.cycle,
               name, open_cycles, root_cycles, 100.0 * real'(open_cycles) / real'(root_cycles > 0 ? root_cycles : 1),
               outside);
    if (failures > 3) clover_pva_tb.fail($sformatf("clock check %s: %0d failures in all", name, failures));
  end

endmodule

// Unit gate checks: each judges one gate's enable at every rising edge of the core clock, out of reset and scan
module clover_pva_unit_check #(
  parameter string KIND = "gate open"
) (
  input logic rst_n,
  input logic scan_en,
  input logic enable,
  input logic allowed
);

  string name;
  int failures = 0;

  initial begin
    name = $sformatf("%m");
    if (name.len() > 18 && name.substr(0, 17) == "clover_pva_tb.dut.") name = name.substr(18, name.len() - 1);
  end

  always @(posedge clover_pva_tb.clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0 && enable === 1'b1 && allowed !== 1'b1) begin
      failures++;
      if (failures <= 3)
        clover_pva_tb.fail($sformatf("clock check %s: %s in cycle %0d, outside its rule", name, KIND,
                                     clover_pva_tb.cycle - 1));
    end
  end

  always @(negedge clover_pva_tb.running)
    if (failures > 3) clover_pva_tb.fail($sformatf("clock check %s: %0d failures in all", name, failures));

endmodule

// Memory wrapper: the capture gate opens only in the cycle after a read, the tracker gate also in a read's own
// cycle, while the memory test holds the macro and when the test clears the fail flag
module clover_pva_sram_check (
  input logic rst_n,
  input logic scan_en,
  input logic test_mode,
  input logic req,
  input logic write,
  input logic bist_en,
  input logic bist_req,
  input logic bist_write,
  input logic bist_clear,
  input logic track_enable,
  input logic capture_enable
);

  logic test_held;
  logic read_now;
  logic read_before = 1'b0;

  assign test_held = bist_en === 1'b1 && test_mode === 1'b0;
  assign read_now = scan_en === 1'b0 && (test_held ? bist_req === 1'b1 && bist_write === 1'b0
                                                    : req === 1'b1 && write === 1'b0);

  // Keep the read of the cycle before
  always @(posedge clover_pva_tb.clk) read_before <= rst_n === 1'b1 && read_now;

  clover_pva_unit_check #(.KIND("tracker gate open")) u_track (
    .rst_n, .scan_en, .enable(track_enable),
    .allowed(read_now || read_before || test_held || bist_clear === 1'b1)
  );

  clover_pva_unit_check #(.KIND("capture gate open")) u_capture (
    .rst_n, .scan_en, .enable(capture_enable), .allowed(read_before)
  );

endmodule

// Smoothing pass: the pipeline gate opens only while a decided block is read and for the four stages behind it
module clover_pva_pass_check (
  input logic rst_n,
  input logic scan_en,
  input logic reading,
  input logic pipe_enable
);

  logic [3:0] reading_before = '0;

  // Keep the last four cycles' reads
  always @(posedge clover_pva_tb.clk)
    reading_before <= rst_n === 1'b1 ? {reading_before[2:0], reading === 1'b1} : 4'b0000;

  clover_pva_unit_check #(.KIND("pipeline gate open")) u_pipe (
    .rst_n, .scan_en, .enable(pipe_enable), .allowed(reading === 1'b1 || |reading_before)
  );

endmodule

// Cost lane: the control gate opens only under a flush and from a window line of the lane to LANE_CYCLES after it
module clover_pva_lane_check (
  input logic rst_n,
  input logic scan_en,
  input logic flush,
  input logic line_valid,
  input logic control_enable
);

  // Line 8 loads a pixel row that reads out over eight cycles, and line 9 follows it in the next cycle. The row that
  // line 9 completes loads as the first read-out ends and reads out over eight more, up to 15 cycles after line 9.
  localparam int LANE_CYCLES = 15;

  longint line_at = -1_000_000;

  // Note the cycle of the lane's last window line
  always @(posedge clover_pva_tb.clk)
    if (rst_n !== 1'b1) line_at <= -1_000_000;
    else if (line_valid === 1'b1) line_at <= clover_pva_tb.cycle;

  clover_pva_unit_check #(.KIND("control gate open")) u_control (
    .rst_n, .scan_en, .enable(control_enable),
    .allowed(flush === 1'b1 || line_valid === 1'b1 || clover_pva_tb.cycle - line_at <= LANE_CYCLES)
  );

endmodule

// Line buffer: a line is written only when a flagged row within one row of its own may read it. The decision is
// taken at the line's first word and holds for the line.
module clover_pva_linebuf_check (
  input logic rst_n,
  input logic flush,
  input logic word_valid,
  input logic [6:0] word_index,
  input logic [10:0] word_line,
  input logic [1:0] frame_base,
  input logic [10:0] frame_height,
  input logic [3:0] ring_flagged,
  input logic word_write
);

  logic [7:0] row;
  logic [1:0] slot;
  logic first_word;
  logic row_read;
  logic line_taken = 1'b0;

  assign row = word_line[10:3];
  assign slot = frame_base + row[1:0];
  assign first_word = word_valid === 1'b1 && word_index === 7'd0;
  assign row_read = ring_flagged[slot] === 1'b1 || row != 8'd0 && ring_flagged[slot - 2'd1] === 1'b1
                    || row + 8'd1 != frame_height[10:3] && ring_flagged[slot + 2'd1] === 1'b1;

  // Take the line's decision at its first word
  always @(posedge clover_pva_tb.clk)
    if (rst_n !== 1'b1 || flush === 1'b1) line_taken <= 1'b0;
    else if (first_word) line_taken <= row_read;

  clover_pva_unit_check #(.KIND("line word written")) u_write (
    .rst_n, .scan_en(1'b0), .enable(word_write), .allowed(first_word ? row_read : line_taken)
  );

endmodule

// one check in every clock gate, and the unit checks
bind pva_clock_gate clover_pva_clock_check u_clock_check (.clk, .enable, .scan_en);

bind pva_sram clover_pva_sram_check u_sram_check (
  .rst_n, .scan_en, .test_mode, .req, .write, .bist_en, .bist_req, .bist_write, .bist_clear,
  .track_enable(u_track_gate.enable), .capture_enable(u_capture_gate.enable)
);

bind pva_smooth_pass clover_pva_pass_check u_pass_check (.rst_n, .scan_en, .reading, .pipe_enable(u_pipe_gate.enable));

bind pva_cost_lane clover_pva_lane_check u_lane_check (
  .rst_n, .scan_en, .flush, .line_valid, .control_enable(u_control_gate.enable)
);

bind pva_linebuf clover_pva_linebuf_check u_linebuf_check (
  .rst_n, .flush, .word_valid, .word_index, .word_line, .frame_base, .frame_height(frame_settings.height),
  .ring_flagged, .word_write
);
