// Clock gate checks

// Held gate enables, which each held gate's clock check publishes at the rising edge for its wrapper's check. The gates
// lie in a generate block that only the wrappers with reuse have, and no bound module can reach it in Verilator.
package clover_pva_held_gates;

  logic enable [8];

  function automatic bit path_holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Number the wrappers u_line_prev0 to u_line_prev3 as 0 to 3 and u_line_next0 to u_line_next3 as 4 to 7
  function automatic int wrapper_of_path(string path);
    for (int bank = 0; bank < 4; bank++) begin
      if (path_holds(path, $sformatf("u_line_prev%0d.", bank))) return bank;
      if (path_holds(path, $sformatf("u_line_next%0d.", bank))) return 4 + bank;
    end
    return -1;
  endfunction

endpackage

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
  int held_gate = -1;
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
    if (path_holds(path, ".reuse.u_held_gate.")) held_gate = clover_pva_held_gates::wrapper_of_path(path);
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
  // a transfer, a reload after a reset, the start of the transfer that a fabric reset asks for, and the first cycle
  // after a synchronized handshake signal moves
  localparam int RESET_HOLD_EDGES = 4;

  bit address_before = 1'b0;
  bit address_now;
  logic [4:0] crossing_before = '0;
  logic [4:0] crossing_now;
  bit fabric_reset_seen = 1'b0;
  bit reset_transfer_due = 1'b0;
  int release_edges = 0;
  bit reset_start;

  // Catch every fabric reset, also a pulse that no hclk edge samples
  always @(negedge clover_pva_tb.hresetn) fabric_reset_seen = 1'b1;

  task automatic check_fabric();
    address_now = clover_pva_tb.dut.ahb_hsel === 1'b1 && clover_pva_tb.dut.ahb_hready === 1'b1
                  && clover_pva_tb.dut.ahb_htrans[1] === 1'b1;
    crossing_now = {clover_pva_tb.dut.u_ahb_regs.acknowledge_sync, clover_pva_tb.dut.u_ahb_regs.loaded_sync,
                    clover_pva_tb.dut.u_ahb_regs.start_acknowledge_sync, clover_pva_tb.dut.u_ahb_regs.error_request_sync};

    // Restart the hold at a reset. Its transfer may start only in the first cycle that follows the hold's four
    // edges in which the acknowledge reads low, and that cycle alone is allowed.
    if (fabric_reset_seen || clover_pva_tb.hresetn !== 1'b1) begin
      release_edges = 0;
      reset_transfer_due = 1'b1;
    end
    fabric_reset_seen = clover_pva_tb.hresetn !== 1'b1;
    reset_start = reset_transfer_due && release_edges >= RESET_HOLD_EDGES
                  && clover_pva_tb.dut.u_ahb_regs.acknowledge_sync === 1'b0;
    if (reset_start) reset_transfer_due = 1'b0;

    open_now = enable === 1'b1 && scan_en === 1'b0;
    if (open_now && clover_pva_tb.dut.hresetn === 1'b1 && !address_now && !address_before
        && clover_pva_tb.dut.u_ahb_regs.write_waiting !== 1'b1 && crossing_now === crossing_before && !reset_start
        && !(clover_pva_tb.dut.u_ahb_regs.loaded_sync === 1'b0 && clover_pva_tb.dut.u_ahb_regs.request === 1'b0)) begin
      outside++;
      report($sformatf("open near cycle %0d, outside the fabric's accesses and handshakes", clover_pva_tb.cycle));
    end
    root_cycles++;
    if (open_now) open_cycles++;
    address_before = address_now;
    crossing_before = crossing_now;
    if (clover_pva_tb.hresetn === 1'b1) release_edges++;
  endtask

  // Sample at each rising edge of the gate's own domain, and check the input clock at the falling edge. One process
  // a clock keeps the bench from slowing down with over two hundred gates.
  always @(clover_pva_tb.clk) begin
    if (fabric_side) begin
    end else if (clover_pva_tb.clk) begin
      sample_enable();
      if (held_gate >= 0) clover_pva_held_gates::enable[held_gate] = enable;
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

// Luma packer: the input stage judges each registered pixel against the frame and line state that the pixels before
// it left. A taken pixel goes into byte (column mod 8) of its word, and only while the line buffers may take the
// word. A byte gate must be open in exactly those cycles.
module clover_pva_packer_check (
  input logic rst_n,
  input logic scan_en,
  input logic pixel_valid,
  input logic pixel_sof,
  input logic pixel_sol,
  input logic vec_armed,
  input logic in_frame,
  input logic line_open,
  input logic [10:0] line_y,
  input logic [10:0] frame_height,
  input logic [9:0] pixel_count,
  input logic [3:0] ring_flagged,
  input logic [6:0] byte_enable
);

  localparam int WORD_PIXELS = 8;

  string name;

  initial begin
    name = $sformatf("%m");
    if (name.len() > 18 && name.substr(0, 17) == "clover_pva_tb.dut.") name = name.substr(18, name.len() - 1);
  end

  bit line_flagged = 1'b0;
  longint pixels_taken = 0;
  longint bytes_written = 0;
  int failures = 0;

  task automatic report(string message);
    failures++;
    if (failures <= 3) clover_pva_tb.fail($sformatf("clock check %s: %s", name, message));
  endtask

  always @(posedge clover_pva_tb.clk) begin
    bit frame_first;
    bit line_first;
    bit line_pixel;
    bit taken;
    int column;
    int due;

    // Sort the pixel: the luma frame start, the first pixel of the frame's next line, or a pixel of an open line
    frame_first = pixel_valid === 1'b1 && pixel_sof === 1'b1 && vec_armed === 1'b1;
    line_first = pixel_valid === 1'b1 && pixel_sol === 1'b1 && pixel_sof === 1'b0 && in_frame === 1'b1
                 && int'(line_y) + 1 < int'(frame_height);
    line_pixel = pixel_valid === 1'b1 && pixel_sol === 1'b0 && pixel_sof === 1'b0 && line_open === 1'b1;
    taken = frame_first || line_first || line_pixel;
    column = frame_first || line_first ? 0 : int'(pixel_count);

    // Find the byte that must be written, if the word is needed. The eighth pixel of a word goes straight from the
    // luma registers into the word, so byte 7 has no gate.
    due = taken && (column < WORD_PIXELS || line_flagged) ? column % WORD_PIXELS : -1;

    if (rst_n === 1'b1 && scan_en === 1'b0) begin
      for (int index = 0; index < WORD_PIXELS - 1; index++) begin
        if (byte_enable[index] === 1'b1 && index != due)
          report($sformatf("pack byte %0d gate open in cycle %0d, outside its rule", index, clover_pva_tb.cycle - 1));
        if (byte_enable[index] !== 1'b1 && index == due)
          report($sformatf("pack byte %0d gate closed in cycle %0d, which its rule needs", index,
                           clover_pva_tb.cycle - 1));
      end
      if (taken) pixels_taken++;
      if (due >= 0 && due < WORD_PIXELS - 1) bytes_written++;
    end

    // Note at the line's first word whether any ring slot is flagged
    if (rst_n !== 1'b1) line_flagged <= 1'b0;
    else if (line_pixel && column == WORD_PIXELS - 1) line_flagged <= |ring_flagged === 1'b1;
  end

  // Print the pixels before the verdict
  always @(negedge clover_pva_tb.running) begin
    $display("[%0d] clock check %s: %0d pixels taken, %0d of them into a byte", clover_pva_tb.cycle, name,
             pixels_taken, bytes_written);
    if (failures > 3) clover_pva_tb.fail($sformatf("clock check %s: %0d failures in all", name, failures));
  end

endmodule

// Line buffer wrapper with reuse: the bench keeps its own held address and flag. The held-address gate must be open
// in exactly the functional reads, the writes to the held address and the cycles in which the memory test holds the
// macro with the flag set, and a read that the held word serves must find in the capture register the word that
// the macro holds.
module clover_pva_held_check #(
  parameter int WORDS = 1024,
  parameter int BITS = 64,
  parameter bit REUSE = 1'b0
) (
  input logic rst_n,
  input logic scan_en,
  input logic test_mode,
  input logic req,
  input logic write,
  input logic [$clog2(WORDS)-1:0] addr,
  input logic bist_en,
  input logic [BITS-1:0] rdata,
  input logic [BITS-1:0] stored_word
);

  if (REUSE) begin : reuse
    localparam int ADDR_BITS = $clog2(WORDS);

    // Find the wrapper, whose held gate's clock check publishes the enable
    string name;
    int wrapper;

    initial begin
      name = $sformatf("%m");
      if (clover_pva_held_gates::path_holds(name, "clover_pva_tb.dut.")) name = name.substr(18, name.len() - 1);
      wrapper = clover_pva_held_gates::wrapper_of_path(name);
      if (wrapper < 0) clover_pva_tb.fail($sformatf("clock check %s: no line buffer wrapper in the path", name));
    end

    // The address is unknown after a reset and after the memory test, which may load it from the functional pins,
    // until the next functional read
    logic [ADDR_BITS-1:0] held_addr = '0;
    bit held_valid = 1'b0;
    bit held_known = 1'b0;

    bit judged = 1'b0;
    bit allowed;
    bit required;
    bit [1:0] word_due = '0;
    logic [BITS-1:0] word_expected [2];
    logic [ADDR_BITS-1:0] word_addr [2];
    longint reads = 0;
    longint reads_served = 0;
    longint held_writes = 0;
    int gate_failures = 0;
    int word_failures = 0;

    always @(posedge clover_pva_tb.clk) begin
      bit active;
      bit test_held;
      bit at_held;
      bit served;
      bit functional_read;
      bit held_write;
      bit unknown_write;

      // Sort the request against the bench's held address and flag
      active = rst_n === 1'b1 && scan_en === 1'b0;
      test_held = bist_en === 1'b1 && test_mode === 1'b0;
      at_held = held_known && addr === held_addr;
      served = active && !test_held && req === 1'b1 && write === 1'b0 && held_valid && at_held;
      functional_read = active && !test_held && req === 1'b1 && write === 1'b0 && !served;
      held_write = active && !test_held && req === 1'b1 && write === 1'b1 && at_held;
      unknown_write = active && !test_held && req === 1'b1 && write === 1'b1 && !held_known;

      // Compare a served read's word two edges later, when a macro read's word would be due
      if (rst_n === 1'b1 && word_due[1] && rdata !== word_expected[1]) begin
        word_failures++;
        if (word_failures <= 3)
          clover_pva_tb.fail($sformatf("clock check %s: held word 0x%h for address %0d in cycle %0d, the macro holds %s",
                                       name, rdata, word_addr[1], clover_pva_tb.cycle - 1,
                                       $sformatf("0x%h", word_expected[1])));
      end
      word_due <= rst_n === 1'b1 ? {word_due[0], served} : 2'b00;
      word_expected[1] <= word_expected[0];
      word_addr[1] <= word_addr[0];
      word_expected[0] <= stored_word;
      word_addr[0] <= addr;

      // Keep the cycle's rule for the falling edge
      judged <= active;
      allowed <= functional_read || held_write || unknown_write || active && test_held && held_valid;
      required <= functional_read || held_write || active && test_held && held_valid;
      if (functional_read) reads++;
      if (served) reads_served++;
      if (held_write && held_valid) held_writes++;

      // Load and clear the address and flag as the specification does
      if (rst_n !== 1'b1) begin
        held_valid <= 1'b0;
        held_known <= 1'b0;
      end else if (active && test_held) begin
        held_valid <= 1'b0;
        held_known <= 1'b0;
      end else if (functional_read) begin
        held_valid <= 1'b1;
        held_known <= 1'b1;
        held_addr <= addr;
      end else if (held_write) begin
        held_valid <= 1'b0;
      end
    end

    // Judge the gate at the falling edge, by the enable that its clock check sampled at the rising edge before
    task automatic report_gate(string message);
      gate_failures++;
      if (gate_failures <= 3) clover_pva_tb.fail($sformatf("clock check %s: held gate %s", name, message));
    endtask

    always @(negedge clover_pva_tb.clk)
      if (judged) begin
        if (clover_pva_held_gates::enable[wrapper] === 1'b1 && !allowed)
          report_gate($sformatf("open in cycle %0d, outside its rule", clover_pva_tb.cycle - 1));
        if (clover_pva_held_gates::enable[wrapper] !== 1'b1 && required)
          report_gate($sformatf("closed in cycle %0d, which its rule needs", clover_pva_tb.cycle - 1));
      end

    // Print the reads before the verdict
    always @(negedge clover_pva_tb.running) begin
      $display("[%0d] clock check %s: %0d reads made, %0d served by the held word, %0d writes to the held word",
               clover_pva_tb.cycle, name, reads, reads_served, held_writes);
      if (gate_failures > 3)
        clover_pva_tb.fail($sformatf("clock check %s: %0d held gate failures in all", name, gate_failures));
      if (word_failures > 3)
        clover_pva_tb.fail($sformatf("clock check %s: %0d held word failures in all", name, word_failures));
    end
  end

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

bind pva_input clover_pva_packer_check u_packer_check (
  .rst_n, .scan_en, .pixel_valid, .pixel_sof, .pixel_sol, .vec_armed, .in_frame, .line_open, .line_y,
  .frame_height(frame_settings.height), .pixel_count, .ring_flagged,
  .byte_enable({g_pack[6].u_pack_gate.enable, g_pack[5].u_pack_gate.enable, g_pack[4].u_pack_gate.enable,
                g_pack[3].u_pack_gate.enable, g_pack[2].u_pack_gate.enable, g_pack[1].u_pack_gate.enable,
                g_pack[0].u_pack_gate.enable})
);

bind pva_sram clover_pva_held_check #(.WORDS(WORDS), .BITS(BITS), .REUSE(REUSE)) u_held_check (
  .rst_n, .scan_en, .test_mode, .req, .write, .addr, .bist_en, .rdata, .stored_word(macro.u_macro.u_memory.memory[addr])
);

// Test port of an SRAM model in test mode
module clover_pva_test_port_check (
  input logic A_BIST_EN,
  input logic A_BIST_MEN
);

  longint held = 0;
  int failures = 0;

  initial clover_pva_tb.test_port_checks++;

  always @(negedge clover_pva_tb.clk)
    if (clover_pva_tb.test_mode === 1'b1) begin
      if (A_BIST_EN !== 1'b0) begin
        failures++;
        if (failures <= 3)
          clover_pva_tb.fail($sformatf("%m: A_BIST_EN %b in test mode in cycle %0d", A_BIST_EN, clover_pva_tb.cycle));
      end else if (A_BIST_MEN === 1'b1) begin
        if (held == 0) clover_pva_tb.test_port_macros++;
        held++;
        clover_pva_tb.test_port_held++;
      end
    end

endmodule

bind clover_pva_sram_model clover_pva_test_port_check u_test_port_check (.A_BIST_EN, .A_BIST_MEN);
