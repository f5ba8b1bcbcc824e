// Clover-PVA top-level testbench

`timescale 1ns/1ps

module clover_pva_tb;

  // case files and picture
  localparam int CASE_WORDS = 1 << 20;
  localparam logic [31:0] CASE_MAGIC = 32'h5056_4131;
  localparam int MAX_FRAMES = 64;
  localparam int LINE_PIXELS = 1024;
  localparam int ROW_VECTORS = 128;
  localparam int BLOCK_OUTPUTS = 64;
  localparam int ROW_OUTPUTS = 8192;
  localparam int LATENCY_LINES = 16;

  // bench timing, in clk cycles
  localparam int LUMA_GAP_BUDGET = 48;
  localparam int VECTOR_GAP_BUDGET = 64;
  localparam int LATE_ROW_DELAY = 64;
  localparam int SHORT_LINE_PIXELS = 1000;
  localparam int OUTPUT_STOP_CYCLES = 16;
  localparam int BIST_TIMEOUT = 50_000;
  localparam int BIST_JITTER = 4;
  localparam int BIST_START_EDGES = 3;
  localparam int BIST_CYCLES = 10_255;
  localparam int SETTINGS_POLLS = 200;
  localparam int QUIET_CYCLES = 3000;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_FRAME_HEIGHT = 12'h004;
  localparam logic [11:0] REG_PENALTY = 12'h008;
  localparam logic [11:0] REG_CONTROL = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam logic [11:0] REG_ERROR = 12'h018;
  localparam logic [11:0] REG_MODE = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5056_4103;
  localparam int DEFAULT_HEIGHT = 1080;
  localparam int DEFAULT_PENALTY = 8;
  localparam logic [31:0] STATUS_SETTINGS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h2;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h4;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h8;
  localparam logic [31:0] STATUS_PASS_THROUGH_ACTIVE = 32'h10;
  localparam int STATUS_LAG_EDGES = 3;
  localparam logic [31:0] ERROR_LUMA = 32'h1;
  localparam logic [31:0] ERROR_VECTOR = 32'h2;
  localparam logic [31:0] MODE_PASS_THROUGH = 32'h1;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic in_luma_valid = 1'b0;
  logic [7:0] in_luma_prev = '0;
  logic [7:0] in_luma_next = '0;
  logic in_luma_sof = 1'b0;
  logic in_luma_sol = 1'b0;
  logic in_vec_valid = 1'b0;
  logic [15:0] in_vec_data = '0;
  logic in_vec_flag = 1'b0;
  logic in_vec_sof = 1'b0;
  logic in_vec_sol = 1'b0;
  logic out_valid;
  logic [15:0] out_vector;
  logic out_sob;
  logic out_sof;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  clover_pva dut (.*);

  clover_pva_port_checks port_checks (
    .clk, .rst_n, .hclk, .hresetn,
    .out_valid, .out_vector, .out_sob, .out_sof,
    .ahb_hreadyout, .ahb_hresp, .bist_done, .bist_fail
  );

  // Clocks run until the verdict. The run then ends for lack of events
  // rather than by $finish, so that the verdict stays the last line.
  real period_ns = 10.0;
  bit running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    while (running) #(period_ns / 2.0) clk = ~clk;
  end

  // start hclk on a phase unrelated to clk
  localparam real HCLK_HALF_NS = 10.0;

  // A run can lengthen one low phase of hclk to move its phase against clk. Each stretch is kept with the time at
  // which the rise would have come, so that hclk edges can still be counted.
  real hclk_stretch_ns = 0.0;
  realtime hclk_stretch_at [$];
  real hclk_stretch_by [$];

  initial begin
    #7.3;
    while (running) begin
      #HCLK_HALF_NS hclk = 1'b1;
      #HCLK_HALF_NS hclk = 1'b0;
      if (hclk_stretch_ns > 0.0) begin
        hclk_stretch_at.push_back($realtime + HCLK_HALF_NS);
        hclk_stretch_by.push_back(hclk_stretch_ns);
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

  // Stimulus is driven at falling edges and outputs are sampled there, so
  // that netlists with zero-delay clock trees see no races at the rising edge.
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // reporting
  int errors = 0;
  int mismatches = 0;

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("[%0d] ERROR %s", cycle, message);
    else if (errors == 21) $display("[%0d] ERROR further errors are not printed", cycle);
  endfunction

  // $finish ends the run only at the end of the time step, so the caller
  // is held here until then
  task automatic abort_run(string message);
    $display("[%0d] ERROR %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // the run plan sets the limit once the case file is read
  longint watchdog_cycles = 100_000;

  initial begin
    while (running) begin
      #10_000;
      if (running && cycle > watchdog_cycles)
        abort_run($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    end
  end

  function automatic string text_if(bit condition, string text);
    return condition ? text : "";
  endfunction

  // xorshift generator, one state per user
  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned seed = 1;

  // case file
  logic [31:0] case_mem [CASE_WORDS];
  int frame_count;
  int frame_height [];
  int frame_penalty [];
  int frame_flags [];
  int frame_luma [];
  int frame_vectors [];
  int frame_expected [];
  int frame_decided [];
  bit frame_vector_error [];
  bit frame_pass_through [];
  bit frame_per_block [];
  bit frame_late_start [];

  // rows whose output the specification leaves open, by frame x 1024 + row
  bit frame_open_row [int];

  function automatic bit in_case(longint first, longint words);
    return first >= 0 && first + words <= CASE_WORDS;
  endfunction

  task automatic load_cases(string path);
    note($sformatf("reading %s", path));
    $readmemh(path, case_mem);
    if (case_mem[0] !== CASE_MAGIC)
      abort_run($sformatf("%s is missing or is not a case file", path));
    frame_count = case_mem[1];
    if (frame_count < 1 || frame_count > MAX_FRAMES)
      abort_run($sformatf("%s holds %0d frames", path, frame_count));
    frame_height = new[frame_count];
    frame_penalty = new[frame_count];
    frame_flags = new[frame_count];
    frame_luma = new[frame_count];
    frame_vectors = new[frame_count];
    frame_expected = new[frame_count];
    frame_decided = new[frame_count];
    frame_vector_error = new[frame_count];
    frame_pass_through = new[frame_count];
    frame_per_block = new[frame_count];
    frame_late_start = new[frame_count];

    for (int f = 0; f < frame_count; f++) begin
      int record = case_mem[2 + f];
      int rows;
      int pointer;
      if (!in_case(record, 7)) abort_run($sformatf("frame %0d record out of range", f));
      frame_height[f] = case_mem[record];
      frame_penalty[f] = case_mem[record + 1];
      frame_flags[f] = case_mem[record + 2];
      frame_luma[f] = case_mem[record + 3];
      frame_vectors[f] = case_mem[record + 4];
      frame_expected[f] = case_mem[record + 5];
      frame_decided[f] = case_mem[record + 6];
      frame_pass_through[f] = frame_flags[f][1];
      frame_per_block[f] = frame_flags[f][1] || frame_flags[f][2];
      rows = frame_height[f] / 8;
      if (frame_height[f] < 24 || frame_height[f] > 1080 || frame_height[f] % 8 != 0)
        abort_run($sformatf("frame %0d has height %0d", f, frame_height[f]));
      if (frame_penalty[f] < 0 || frame_penalty[f] > 31)
        abort_run($sformatf("frame %0d has penalty %0d", f, frame_penalty[f]));
      if (!in_case(frame_luma[f], longint'(frame_height[f]) * LINE_PIXELS) ||
          !in_case(frame_expected[f], longint'(rows) * (frame_per_block[f] ? ROW_VECTORS : ROW_OUTPUTS)))
        abort_run($sformatf("frame %0d data out of range", f));

      // walk the vector rows
      pointer = frame_vectors[f];
      frame_vector_error[f] = 1'b0;
      for (int r = 0; r < rows; r++) begin
        logic [31:0] header;
        if (!in_case(pointer, 1)) abort_run($sformatf("frame %0d row %0d out of range", f, r));
        header = case_mem[pointer];
        if ($isunknown(header) || header[31:24] != 0 || header[15:10] != 0 || header[23:16] >= header[7:0] && header[23:16] != 0)
          abort_run($sformatf("frame %0d row %0d has header %h", f, r, header));
        if (r == 0 && header[7:0] == 0)
          abort_run($sformatf("frame %0d row 0 must hold a vector", f));
        if (r < 2 && header[9])
          abort_run($sformatf("frame %0d row %0d must carry in_vec_sol on its first vector", f, r));

        // a late row 0 carries a late frame start, after which row 1 can't be on time
        if (r == 0) frame_late_start[f] = header[8];
        if (r == 1 && frame_late_start[f] && !header[8])
          abort_run($sformatf("frame %0d has a late frame start, so its row 1 must be late too", f));

        if (header[8] || header[9] || header[23:16] != 0 || header[7:0] != ROW_VECTORS) frame_vector_error[f] = 1'b1;
        if (header[23:16] != 0 && !header[8]) frame_open_row[f * 1024 + r] = 1'b1;
        pointer += 1 + header[7:0];
      end
      if (!in_case(pointer, 0)) abort_run($sformatf("frame %0d vectors out of range", f));
      note($sformatf("case frame %0d: H %0d, penalty %0d, flags %0d, %0d decided blocks%s%s%s",
                     f, frame_height[f], frame_penalty[f], frame_flags[f], frame_decided[f],
                     text_if(frame_vector_error[f], ", vector errors"), text_if(frame_late_start[f], ", late frame start"),
                     text_if(frame_pass_through[f], ", pass-through")));
    end
  endtask

  // run plan
  string test_name = "workload";
  string case_dir = "tests/cases";
  string line_schedule = "";
  int line_period = 1481;
  int blanking = 9;
  bit luma_gaps = 1'b0;
  bit vector_gaps = 1'b0;
  bit settings_mid_frame = 1'b0;
  int slot_count;
  int slot_frame [];
  int slot_period [];
  int slot_blanking [];
  int slot_extra_vector_row [];
  int slot_short_line [];
  bit slot_late_first [];
  int slot_sof_delay [];
  bit slot_settings_ready [];
  bit slot_settings_at_start [];
  int slot_cut_group [];
  bit slot_expect_output [];
  bit slot_done [];
  bit slot_luma_done [];
  int slot_rows_sent [];
  longint slot_first_pixel [];
  bit slot_scheduled [];
  int slot_first_line [];
  longint slot_vector_start [];
  longint slot_vector_plan [];
  int settings_writes = 0;

  // The clock checks hold the window and smoothing roots closed from the
  // pass_through run's first frame start until this cycle, the first pixel
  // of its first frame without the pass-through mode.
  longint pass_through_end = 64'h7fff_ffff_ffff_ffff;

  // power windows, read by the power check's SAIF driver
  localparam int POWER_NONE = 0;
  localparam int POWER_ACTIVE = 1;
  localparam int POWER_BLANKING = 2;
  localparam int POWER_FIRST_LINE = 16;
  localparam int POWER_END_LINE = 32;
  localparam int POWER_BLANKING_LINES = 16;
  localparam int POWER_SLOTS = 2;
  int power_part /*verilator public_flat_rd*/ = POWER_NONE;

  function automatic bit is_power_run();
    return test_name == "workload" || test_name == "quarter" || test_name == "idle" || test_name == "pass_through";
  endfunction

  function automatic bit is_power_slot(int s);
    return is_power_run() && s < POWER_SLOTS;
  endfunction

  function automatic bit is_setting(logic [11:0] address);
    return address == REG_FRAME_HEIGHT || address == REG_PENALTY || address == REG_MODE;
  endfunction

  function automatic bit is_register(logic [11:0] address);
    return address inside {REG_ID, REG_FRAME_HEIGHT, REG_PENALTY, REG_CONTROL, REG_STATUS, REG_BIST_FAIL, REG_ERROR,
                           REG_MODE};
  endfunction

  // the case file of a run; the fault run, the pass_through run, the
  // long-line runs and the test_mode run take their frames from the files
  // of the memory test, the workload and short_frames
  function automatic string case_name();
    if (test_name == "bist_faults") return "bist";
    if (test_name == "pass_through") return "workload";
    if (test_name == "long_lines" || test_name == "longest_line") return "short_frames";
    if (test_name == "test_mode" || test_name == "settings_core_reset") return "short_frames";
    if (test_name inside {"late_start", "late_start_edges", "row_marks"}) return "vector_marks";
    return test_name;
  endfunction

  // the pass_through run's slots in the workload's case file
  localparam int PASS_THROUGH_FIRST_FRAME = 2;
  localparam int PASS_THROUGH_SLOTS = 6;
  localparam int PASS_THROUGH_PERIOD = 1200;

  // A line whose idle cycles after its 1,024 pixels exceed 2^16, so that any 16-bit count of a line's or a
  // blanking's cycles would wrap
  localparam int LONGEST_LINE_PERIOD = 67_000;
  localparam int LONGEST_LINE_SECOND_PERIOD = 1481;

  // line schedule
  //
  // On the 1080p60 schedule line n of the running count, blanking lines included, starts floor(n x L / T) cycles
  // after the run's first line, where L is the 1080p60 line of 400,000,000 / 27 ps and T the clk period. Lines are
  // then 1,851 or 1,852 cycles long at 8.0 ns. Other frames keep a fixed period from their first pixel.
  localparam longint SCHEDULE_LINE_PS_X27 = 400_000_000;
  localparam int SCHEDULE_LINE_DIVISOR = 27;
  longint schedule_origin = -1;

  // the clk period in whole ps, since the cast rounds to the nearest
  function automatic longint schedule_period_ps();
    return longint'(period_ns * 1000.0);
  endfunction

  function automatic longint schedule_offset(longint line);
    if (line < 0) begin
      fail($sformatf("bench: line %0d lies before the line schedule", line));
      return 0;
    end
    return line * SCHEDULE_LINE_PS_X27 / (SCHEDULE_LINE_DIVISOR * schedule_period_ps());
  endfunction

  // the longest line of the schedule, in whole cycles
  function automatic int schedule_longest_line();
    longint divisor = SCHEDULE_LINE_DIVISOR * schedule_period_ps();
    return int'((SCHEDULE_LINE_PS_X27 + divisor - 1) / divisor);
  endfunction

  // First pixel of a line of slot s. Lines from the frame's height on are the blanking lines after it, and
  // negative lines those before it.
  function automatic longint line_start(int s, int line);
    if (!slot_scheduled[s]) return slot_first_pixel[s] + longint'(line) * slot_period[s];
    return schedule_origin + schedule_offset(longint'(slot_first_line[s]) + line);
  endfunction

  // Cycles from the start of a line of slot s in line periods: the whole lines that have passed, and the part of the
  // line in which the count ends
  function automatic real line_periods(int s, int line, longint cycles);
    longint start = line_start(s, line);
    int whole = 0;
    if (!slot_scheduled[s]) return real'(cycles) / real'(slot_period[s]);
    while (line_start(s, line + whole + 1) - start <= cycles) whole++;
    return real'(whole) + real'(cycles - (line_start(s, line + whole) - start)) /
                          real'(line_start(s, line + whole + 1) - line_start(s, line + whole));
  endfunction

  // Late frame starts and row marks, from vector_marks.hex: case frame 0 is a 48-line frame sent on time and 1 the
  // same with a late frame start, 2 and 3 their 40-line crops, 4 another 40-line frame with a late frame start,
  // 5 a 48-line frame whose row 2 lacks its first vector, 6 the same with row 2 not sent, 7 a flagged 32-line frame
  // whose row 2 lacks its first vector, 8 a 48-line frame with an extra in_vec_sol in row 3, and 9 a 48-line frame
  // whose in_vec_sof is sampled with its in_luma_sof, so that row 0 keeps the vectors sampled up to two edges later.
  localparam int LATE_START_FRAMES [5] = '{2, 3, 4, 2, 3};
  localparam int LATE_EDGE_FRAMES [11] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 9, 0};
  localparam int ROW_MARK_FRAMES [8] = '{5, 0, 6, 0, 7, 0, 8, 0};

  // clk edges from the one that samples in_luma_sof to the one that samples a late in_vec_sof, and 0 for one in time
  localparam int LATE_EDGE_DELAYS [11] = '{-1, 1, -1, 2, -1, 3, -1, 4, -1, 0, -1};

  // settings handshakes cut by core resets, in the settings_core_reset run
  localparam int CORE_CUT_PATTERNS = 3;
  localparam int CORE_CUT_LENGTHS = 5;
  localparam real CORE_CUT_RESET_CYCLES [CORE_CUT_LENGTHS] = '{2.0, 2.4, 3.0, 3.5, 4.0};
  localparam int CORE_CUT_OFFSETS = 48;
  localparam real CORE_CUT_FIRST_OFFSET_NS = 0.5;
  localparam real CORE_CUT_BEYOND_NS = 4.0;
  localparam int CORE_CUT_PHASES = 8;
  localparam real CORE_CUT_PHASE_STEP_NS = 0.5;
  localparam int CORE_CUT_CASES = CORE_CUT_PHASES * CORE_CUT_PATTERNS * CORE_CUT_LENGTHS * CORE_CUT_OFFSETS + 1;
  localparam int CORE_CUT_CASE_CYCLES = 600;
  localparam int CORE_CUT_ACK_CYCLES = 100;
  localparam int CORE_CUT_POLLS = 40;
  localparam int CORE_CUT_REST_EDGES = 4;
  localparam int CORE_CUT_REST_CYCLES = 2000;

  task automatic configure_run();
    slot_count = frame_count;
    case (test_name)
      "workload": begin
        line_period = 1481;
        slot_count = 2;
        if (frame_count < 2) abort_run("the workload needs at least two frames");
      end
      "pass_through": begin
        line_period = 1481;
        slot_count = PASS_THROUGH_SLOTS;
        if (frame_count != PASS_THROUGH_FIRST_FRAME + PASS_THROUGH_SLOTS)
          abort_run($sformatf("the pass_through run needs the workload's case file with %0d frames",
                              PASS_THROUGH_FIRST_FRAME + PASS_THROUGH_SLOTS));
      end
      "idle": begin
        line_period = 1481;
        vector_gaps = 1'b1;
      end
      "quarter": begin
        line_period = 1481;
        vector_gaps = 1'b1;
      end
      "min_period": begin
        line_period = 1200;
        settings_mid_frame = 1'b1;
      end
      "core_reset": begin
        line_period = 1300;
        slot_count = 5;
      end
      "errors": begin
        line_period = 1300;
        vector_gaps = 1'b1;
        slot_count = frame_count + 1;
      end
      "bist": begin
        line_period = 1300;
        slot_count = 3;
      end
      "bist_faults": begin
        line_period = 1300;
        slot_count = 1;
      end
      "edges": begin
        line_period = 1400;
        luma_gaps = 1'b1;
        vector_gaps = 1'b1;
      end
      "isolated": begin
        line_period = 1250;
        luma_gaps = 1'b1;
        vector_gaps = 1'b1;
        settings_mid_frame = 1'b1;
      end
      "short_frames": begin
        line_period = 1300;
        settings_mid_frame = 1'b1;
      end
      "held_write":
        line_period = 1300;
      "long_lines": begin
        line_period = 1481;
        slot_count = 2;
      end
      "longest_line": begin
        line_period = LONGEST_LINE_PERIOD;
        slot_count = 2;
      end
      "test_mode": begin
        line_period = 1300;
        slot_count = 3;
      end
      "settings_core_reset": begin
        line_period = 1300;
        slot_count = 1;
      end
      "late_start": begin
        line_period = 1200;
        slot_count = $size(LATE_START_FRAMES);
      end
      "late_start_edges": begin
        line_period = 1200;
        slot_count = $size(LATE_EDGE_FRAMES);
      end
      "row_marks": begin
        line_period = 1200;
        slot_count = $size(ROW_MARK_FRAMES);
      end
      "random_mix": begin
        int unsigned draw = next_random(seed * 32'h9e37_79b9 + 32'h7f4a_7c15);
        line_period = 1200 + draw % 282;
        draw = next_random(draw);
        luma_gaps = draw[0] && line_period >= 1250;
        vector_gaps = draw[1];
        settings_mid_frame = draw[2];
        blanking = 9 + draw[5:4];
      end
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase

    // The power runs' blanking outlasts the drain of a frame, so that the
    // engine rests before the next one.
    if (is_power_run()) blanking = POWER_BLANKING_LINES;

    slot_frame = new[slot_count];
    slot_period = new[slot_count];
    slot_blanking = new[slot_count];
    slot_extra_vector_row = new[slot_count];
    slot_short_line = new[slot_count];
    slot_late_first = new[slot_count];
    slot_sof_delay = new[slot_count];
    slot_settings_ready = new[slot_count];
    slot_settings_at_start = new[slot_count];
    slot_cut_group = new[slot_count];
    slot_expect_output = new[slot_count];
    slot_done = new[slot_count];
    slot_luma_done = new[slot_count];
    slot_rows_sent = new[slot_count];
    slot_first_pixel = new[slot_count];
    slot_scheduled = new[slot_count];
    slot_first_line = new[slot_count];
    slot_vector_start = new[slot_count];
    slot_vector_plan = new[slot_count];
    slot_mode_loaded = new[slot_count];
    for (int s = 0; s < slot_count; s++) begin
      slot_frame[s] = s % frame_count;
      slot_period[s] = line_period;
      slot_blanking[s] = blanking;
      slot_extra_vector_row[s] = -1;
      slot_short_line[s] = -1;
      slot_late_first[s] = frame_flags[slot_frame[s]][0];
      slot_sof_delay[s] = -1;
      slot_expect_output[s] = 1'b1;
      slot_settings_ready[s] = 1'b0;
      slot_settings_at_start[s] = 1'b0;
      slot_cut_group[s] = -1;
      slot_done[s] = 1'b0;
      slot_luma_done[s] = 1'b0;
      slot_rows_sent[s] = 0;
      slot_first_pixel[s] = 0;
      slot_scheduled[s] = line_schedule == "1080p60";
      slot_first_line[s] = 0;
      slot_vector_start[s] = -1;
      slot_mode_loaded[s] = -1.0;
    end

    // frames cut short or skipped on purpose
    case (test_name)
      "core_reset": begin
        slot_expect_output[0] = 1'b0;
        // frame 1 leaves its last vector within (H + 8) line periods and
        // 8,192 cycles of its first pixel, before the second reset
        slot_blanking[2] = 18;
        slot_expect_output[2] = 1'b0;
        // frame 3 is skipped by the third reset and sent again as frame 4
        slot_expect_output[3] = 1'b0;
        slot_frame[3] = 3;
        slot_frame[4] = 3;
      end
      // The first three frames meet fabric resets, the next two carry vector
      // errors, and the last is sent again with a line short of pixels, which
      // damages the frame's vectors but not its timing. Frames 0, 3 and 4
      // follow settings handshakes cut by short fabric resets.
      "errors": begin
        slot_extra_vector_row[0] = 2;
        slot_extra_vector_row[1] = 2;
        slot_frame[slot_count - 1] = frame_count - 1;
        slot_late_first[slot_count - 1] = frame_flags[frame_count - 1][0];
        slot_short_line[slot_count - 1] = 9;
        slot_cut_group[0] = 0;
        slot_cut_group[3] = 1;
        slot_cut_group[4] = 2;
      end

      // The two power frames run at the workload's line period, the frames
      // that set and clear the mode at the minimum. The core reset cuts frame 3.
      "pass_through":
        for (int s = 0; s < slot_count; s++) begin
          slot_frame[s] = PASS_THROUGH_FIRST_FRAME + s;
          slot_late_first[s] = frame_flags[slot_frame[s]][0];
          if (s >= POWER_SLOTS) begin
            slot_period[s] = PASS_THROUGH_PERIOD;
            slot_blanking[s] = 9;
            slot_scheduled[s] = 1'b0;
          end
          slot_expect_output[s] = s != 3;
        end
      "random_mix":
        for (int s = 0; s < slot_count; s++) begin
          int unsigned draw = next_random(seed * 32'h85eb_ca6b + s);
          slot_blanking[s] = 9 + draw % 4;
          slot_late_first[s] |= draw[8];
        end
      "bist":
        slot_expect_output[1] = 1'b0;

      // The second frame follows the long blanking at the workload's line period, which keeps the run near a minute
      "longest_line":
        slot_period[1] = LONGEST_LINE_SECOND_PERIOD;

      // A core reset cuts frame 1, which is sent again whole on the settings reload
      "test_mode": begin
        slot_expect_output[1] = 1'b0;
        slot_frame[2] = slot_frame[1];
      end

      "late_start":
        foreach (LATE_START_FRAMES[s]) begin
          slot_frame[s] = LATE_START_FRAMES[s];
          if (frame_late_start[slot_frame[s]]) slot_sof_delay[s] = LINE_PIXELS;
        end
      "late_start_edges":
        foreach (LATE_EDGE_FRAMES[s]) begin
          slot_frame[s] = LATE_EDGE_FRAMES[s];
          slot_sof_delay[s] = LATE_EDGE_DELAYS[s];
        end
      "row_marks":
        foreach (ROW_MARK_FRAMES[s]) slot_frame[s] = ROW_MARK_FRAMES[s];
      default: ;
    endcase

    // every late frame start needs its timing
    for (int s = 0; s < slot_count; s++)
      if (frame_late_start[slot_frame[s]] != (slot_sof_delay[s] >= 0))
        abort_run($sformatf("frame %0d: the case frame %s a late frame start, but the run gives %s", s,
                            frame_late_start[slot_frame[s]] ? "has" : "has no", slot_sof_delay[s] >= 0 ? "one" : "none"));

    // The scheduled frames come first, and the watchdog counts their longest line
    for (int s = 0; s < slot_count; s++) begin
      if (slot_scheduled[s] && s > 0 && !slot_scheduled[s - 1])
        abort_run($sformatf("frame %0d is on the line schedule, but the frame before it is not", s));
      if (slot_scheduled[s]) slot_period[s] = schedule_longest_line();
    end

    // every frame with its blanking and output, the memory tests, and margin
    watchdog_cycles = 100_000 + 4 * BIST_TIMEOUT;
    if (test_name == "bist_faults") watchdog_cycles += 44 * 20_000;
    if (test_name == "settings_core_reset") watchdog_cycles += CORE_CUT_CASES * CORE_CUT_CASE_CYCLES;
    for (int s = 0; s < slot_count; s++)
      watchdog_cycles += longint'(frame_height[slot_frame[s]] + slot_blanking[s] + LATENCY_LINES) * slot_period[s];

    note($sformatf("test %s, seed %0d: %0d frames, %s, blanking %0d lines%s%s",
                   test_name, seed, slot_count,
                   line_schedule != "" ? {line_schedule, " lines"} : $sformatf("line period %0d", line_period), blanking,
                   text_if(luma_gaps, ", luma gaps"), text_if(vector_gaps, ", vector gaps")));
    if (line_schedule != "")
      note($sformatf("lines on the %s schedule: %0.4f cycles on average, %0d at most",
                     line_schedule, real'(SCHEDULE_LINE_PS_X27) / real'(SCHEDULE_LINE_DIVISOR * schedule_period_ps()),
                     schedule_longest_line()));
  endtask

  // AHB master
  bit ahb_owned = 1'b0;
  int unsigned ahb_noise = 32'h2545_f491;

  // Drive random address and control with hsel low when no transfer runs.
  always @(negedge hclk) begin
    if (!ahb_owned) begin
      ahb_noise = next_random(ahb_noise);
      ahb_hsel = 1'b0;
      ahb_htrans = ahb_noise[1:0];
      ahb_hwrite = ahb_noise[2];
      ahb_haddr = ahb_noise[14:3];
      ahb_hsize = HSIZE_WORD;
      ahb_hready = 1'b1;
      ahb_hwdata = next_random(ahb_noise ^ 32'h5555_0000);
    end
  end

  task automatic ahb_acquire();
    while (ahb_owned) @(negedge hclk);
    ahb_owned = 1'b1;
  endtask

  task automatic ahb_address_phase(logic write, logic [11:0] address, logic [2:0] size = HSIZE_WORD);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_idle_phase();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
  endtask

  // Read data is sampled in the middle of the data phase: the slave drives
  // it from a register loaded at the address edge.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, input logic [2:0] size = HSIZE_WORD);
    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(write, address, size);
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = write ? wdata : 32'hdead_beef;
    if (write && is_setting(address) && hresetn) settings_writes++;
    rdata = ahb_hrdata;
    if (!write && $isunknown(rdata)) fail($sformatf("read of 0x%03h returned X", address));
    @(negedge hclk);
    ahb_owned = 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
  endtask

  // a write that the slave must not take
  task automatic ahb_ignored_write(logic [11:0] address, logic [31:0] data, logic sel, logic [1:0] trans, logic ready);
    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b1, address);
    ahb_hsel = sel;
    ahb_htrans = trans;
    ahb_hready = ready;
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = data;
    @(negedge hclk);
    ahb_owned = 1'b0;
  endtask

  // a write followed at once by a read of the same register
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b1, address);
    @(negedge hclk);
    ahb_address_phase(1'b0, address);
    ahb_hwdata = data;
    if (is_setting(address)) settings_writes++;
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = 32'hdead_beef;
    rdata = ahb_hrdata;
    @(negedge hclk);
    ahb_owned = 1'b0;
  endtask

  // settings
  task automatic write_settings(int f);
    ahb_write(REG_FRAME_HEIGHT, frame_height[f]);
    ahb_write(REG_PENALTY, frame_penalty[f]);
  endtask

  // Add a write of the same value where needed, so that a reset meets the
  // fabric after an odd or an even number of settings writes since its own
  // reset (the handshake toggles once a write).
  task automatic settle_write_parity(bit odd, int penalty, string reset_name);
    if (settings_writes % 2 != odd) ahb_write(REG_PENALTY, penalty);
    note($sformatf("%0d settings writes before %s", settings_writes, reset_name));
  endtask

  task automatic wait_settings_taken(longint deadline, string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < SETTINGS_POLLS);
    if (status[0]) fail($sformatf("SETTINGS_BUSY still high after %0d polls (%s)", polls, what));
    else if (cycle > deadline) fail($sformatf("settings for %s taken only at cycle %0d, after %0d", what, cycle, deadline));
  endtask

  // Read ERROR after a frame, compare it with the frame's vector rows, and
  // clear it with the W1C sequence. A frame that a reset or memory test
  // abandons or skips must leave it clear, since the core ignores the rest
  // of the frame until the next accepted frame start.
  task automatic check_errors(int s);
    logic [31:0] error_bits;
    logic [31:0] expected;
    expected = (frame_vector_error[slot_frame[s]] ? ERROR_VECTOR : 32'h0) | (slot_short_line[s] >= 0 ? ERROR_LUMA : 32'h0);
    ahb_read(REG_ERROR, error_bits);
    if (error_bits !== expected)
      fail($sformatf("ERROR after frame %0d reads 0x%08h, expected 0x%08h", s, error_bits, expected));
    else
      note($sformatf("frame %0d: error register 0x%08h as expected", s, error_bits));
    if (error_bits[1:0] != 0) begin
      ahb_write(REG_ERROR, 32'h0);
      ahb_expect(REG_ERROR, error_bits, 32'h3, "ERROR after writing 0");
      ahb_write(REG_ERROR, error_bits);
      ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after writing 1 to its set bits");
    end else begin
      ahb_write(REG_ERROR, 32'h3);
      ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after writing 1 to clear bits");
    end
  endtask

  // resets
  task automatic core_reset_assert(string why);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    note($sformatf("rst_n asserted: %s", why));
    interrupt_outputs(cycle, why);
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  // Release rst_n with the first vector of the next frame, timed so that
  // in_vec_sof is sampled at the given clk edge after the release. The third
  // edge is the core's first cycle out of reset, and a frame start at the
  // second is ignored.
  bit release_reset_with_sof = 1'b0;
  int release_sof_edge = 3;

  // STATUS bit 4 against the frame modes
  //
  // The core's copy of the mode loads one clk edge after the edge that samples an accepted in_vec_sof and clears
  // when rst_n falls. Every STATUS read is checked against it by the hclk edge that ends its address phase: from
  // the third edge after a change it must show the new mode, and before that either. A fabric reset restarts
  // the synchronizer from 0, so the reads at the first and second edges after the release must show 0. Edges
  // are counted from the clock's first rise; the clk and hclk edges never meet at the bench's periods.
  realtime hclk_first_rise = -1.0;
  bit active_mode = 1'b0;
  realtime active_changed = -1.0;
  realtime fabric_released = -1.0;
  realtime fabric_asserted = -1.0;
  bit active_due = 1'b0;
  bit active_due_mode;
  longint active_due_cycle;
  int active_due_slot;
  realtime slot_mode_loaded [];
  bit status_read_due = 1'b0;
  realtime status_read_edge;
  int active_reads = 0;
  int active_lag_reads = 0;
  int active_fabric_reads = 0;

  always @(posedge hclk) if (hclk_first_rise < 0) hclk_first_rise = $realtime;

  function automatic longint hclk_rises(realtime at);
    realtime shift = 0.0;
    if (hclk_first_rise < 0 || at < hclk_first_rise - 1e-3) return 0;

    // take out the stretched low phases before the time
    foreach (hclk_stretch_at[i]) begin
      if (at < hclk_stretch_at[i]) break;
      if (at < hclk_stretch_at[i] + hclk_stretch_by[i]) begin
        at = hclk_stretch_at[i] - 1e-3;
        break;
      end
      shift += hclk_stretch_by[i];
    end
    at -= shift;
    return longint'($floor((at - hclk_first_rise) / (2.0 * HCLK_HALF_NS) + 1e-6)) + 1;
  endfunction

  function automatic void active_change(bit mode);
    active_mode = mode;
    active_changed = $realtime;
  endfunction

  function automatic void frame_mode_due(int s, bit mode);
    active_due = 1'b1;
    active_due_mode = mode;
    active_due_cycle = cycle + 1;
    active_due_slot = s;
  endfunction

  always @(posedge clk)
    if (active_due && cycle == active_due_cycle) begin
      active_due = 1'b0;
      slot_mode_loaded[active_due_slot] = $realtime;
      if (active_due_mode != active_mode) active_change(active_due_mode);
    end

  always @(negedge rst_n) begin
    active_due = 1'b0;
    if (active_mode) active_change(1'b0);
  end

  always @(negedge hresetn) fabric_asserted = $realtime;
  always @(posedge hresetn) fabric_released = $realtime;

  always @(posedge hclk) begin
    status_read_due = hresetn && ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite &&
                      ahb_haddr[11:2] == REG_STATUS[11:2];
    status_read_edge = $realtime;
  end

  always @(negedge hclk)
    if (status_read_due) begin
      status_read_due = 1'b0;
      if (fabric_asserted < status_read_edge) check_active_read(ahb_hrdata[4], status_read_edge);
    end

  function automatic void check_active_read(logic value, realtime edge_time);
    longint edge_index = hclk_rises(edge_time);
    longint since_release = fabric_released < 0 ? STATUS_LAG_EDGES : edge_index - hclk_rises(fabric_released);
    longint since_change = active_changed < 0 ? STATUS_LAG_EDGES : edge_index - hclk_rises(active_changed);
    bit expected = active_mode;
    string rule = "the mode of the frame started last";

    active_reads++;
    if (since_release >= 1 && since_release < STATUS_LAG_EDGES) begin
      expected = 1'b0;
      rule = "a read at the first or second edge after hresetn";
      active_fabric_reads++;
    end else if (since_release < STATUS_LAG_EDGES || since_change < STATUS_LAG_EDGES) begin
      active_lag_reads++;
      return;
    end
    if (value !== expected)
      fail($sformatf("STATUS read sampled at %0.1f ns: PASS_THROUGH_ACTIVE %0b, expected %0b (%s)",
                     edge_time, value, expected, rule));
  endfunction

  task automatic expect_active(bit expected, string what);
    ahb_expect(REG_STATUS, expected ? STATUS_PASS_THROUGH_ACTIVE : 32'h0, STATUS_PASS_THROUGH_ACTIVE, what);
  endtask

  // Read STATUS back to back after the load of frame s's mode: at the first, second and third hclk edges after
  // it, or from the first of them that the bus reaches. The third is the first read that must show the mode. The
  // bus is held from the call, so that no other transfer delays the reads.
  task automatic active_after_start(int s);
    bit expected = frame_pass_through[slot_frame[s]];
    longint loaded_edge;
    longint next_edge;
    logic [31:0] data;
    string seen = "";

    ahb_acquire();
    while (slot_mode_loaded[s] < 0) @(negedge clk);
    loaded_edge = hclk_rises(slot_mode_loaded[s]);
    if (hclk) @(negedge hclk);
    while (hclk_rises($realtime) < loaded_edge) @(negedge hclk);
    next_edge = hclk_rises($realtime) + 1;
    if (next_edge > loaded_edge + STATUS_LAG_EDGES)
      fail($sformatf("bench: the STATUS reads after frame %0d's start missed the third hclk edge", s));

    for (longint edge_number = next_edge; edge_number <= loaded_edge + STATUS_LAG_EDGES; edge_number++) begin
      ahb_address_phase(1'b0, REG_STATUS);
      @(negedge hclk);
      data = ahb_hrdata;
      seen = {seen, $sformatf(" %0b", data[4])};
    end
    ahb_idle_phase();
    @(negedge hclk);
    ahb_owned = 1'b0;
    note($sformatf("frame %0d: PASS_THROUGH_ACTIVE%s at hclk edges %0d to 3 after its start",
                   s, seen, next_edge - loaded_edge));
    if (data[4] !== expected)
      fail($sformatf("frame %0d: STATUS at the third hclk edge after its start reads 0x%08h, PASS_THROUGH_ACTIVE expected %0b",
                     s, data, expected));
  endtask

  // Read every word address but those of STATUS, FRAME_HEIGHT and PENALTY back to back while PASS_THROUGH_ACTIVE
  // reads 1, so that any address that also selects STATUS shows its bit 4. ID must read its value, the other
  // registers have no bit 4, and unmapped addresses read 0.
  task automatic status_alias_sweep();
    logic [11:0] addresses [$];
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int wrong = 0;

    for (int word = 0; word < 1024; word++)
      if (!(word inside {REG_STATUS[11:2], REG_FRAME_HEIGHT[11:2], REG_PENALTY[11:2]}))
        addresses.push_back(12'(word * 4));

    expect_active(1'b1, "STATUS before the reads of unmapped addresses");
    note($sformatf("reading %0d word addresses back to back with PASS_THROUGH_ACTIVE 1", addresses.size()));
    ahb_acquire();
    @(negedge hclk);
    foreach (addresses[i]) begin
      ahb_address_phase(1'b0, addresses[i]);
      @(negedge hclk);
      data = ahb_hrdata;
      expected = addresses[i] == REG_ID ? ID_VALUE : 32'h0;
      mask = is_register(addresses[i]) && addresses[i] != REG_ID ? STATUS_PASS_THROUGH_ACTIVE : 32'hffff_ffff;
      if ((data & mask) !== (expected & mask)) begin
        wrong++;
        fail($sformatf("read of 0x%03h with PASS_THROUGH_ACTIVE 1 returns 0x%08h, expected 0x%08h (mask 0x%08h)",
                       addresses[i], data, expected, mask));
      end
    end
    ahb_idle_phase();
    @(negedge hclk);
    ahb_owned = 1'b0;
    note($sformatf("%0d word addresses read, %0d of them wrong", addresses.size(), wrong));
    expect_active(1'b1, "STATUS after the reads of unmapped addresses");
  endtask

  // output checker
  typedef struct {
    int slot;
    int frame;
    int base;
    int rows;
    bit compare;
    bit per_block;
  } expect_t;

  expect_t expect_queue [$];
  expect_t out_frame;
  bit out_active = 1'b0;
  bit out_cut = 1'b0;
  longint out_cut_cycle = 0;
  string out_cut_reason;
  int out_pos = 0;
  int row_mismatches = 0;
  int row_first_block;
  int row_last_block;
  bit gap_reported = 1'b0;
  longint last_valid_cycle = -1;
  longint last_sob_cycle = -1;
  longint sob_interval_sum = 0;
  longint sob_interval_count = 0;
  real worst_latency_lines = 0.0;
  int rows_checked = 0;
  int frames_checked = 0;

  // each block row's latency, listed at the end of the runs with long lines
  bit latency_table = 1'b0;
  int latency_frame [$];
  int latency_row [$];
  longint latency_cycles [$];
  real latency_lines [$];

  // Stop expecting output after a core reset or a memory test: the frame
  // in flight may leave a few more vectors before the cycle given, frames
  // not yet started leave none.
  function automatic void interrupt_outputs(longint last_cycle, string why);
    if (out_active && !out_cut) begin
      out_cut = 1'b1;
      out_cut_cycle = last_cycle;
      out_cut_reason = why;
      note($sformatf("frame %0d output cut at row %0d block %0d (%s)",
                     out_frame.slot, out_pos / ROW_OUTPUTS, (out_pos % ROW_OUTPUTS) / BLOCK_OUTPUTS, why));
    end
    while (expect_queue.size() > 0) begin
      expect_t dropped = expect_queue.pop_front();
      note($sformatf("frame %0d dropped before its output (%s)", dropped.slot, why));
    end
  endfunction

  function automatic void check_output();
    int row;
    int block;
    int pixel;
    logic [15:0] expected;

    if (!rst_n) begin
      if (out_valid) fail("out_valid high during rst_n");
      return;
    end

    if (!out_valid) begin
      if (out_sob || out_sof) fail("out_sob or out_sof without out_valid");
      if (out_active && !out_cut && out_pos % ROW_OUTPUTS != 0 && !gap_reported) begin
        fail($sformatf("frame %0d row %0d: out_valid low after %0d vectors of the row",
                       out_frame.slot, out_pos / ROW_OUTPUTS, out_pos % ROW_OUTPUTS));
        gap_reported = 1'b1;
      end
      return;
    end

    if (out_sof) begin
      if (out_active && !out_cut)
        fail($sformatf("frame %0d ended after %0d of %0d vectors", out_frame.slot, out_pos, out_frame.rows * ROW_OUTPUTS));
      out_active = 1'b0;
      if (expect_queue.size() == 0) begin
        fail("out_sof with no frame expected");
        return;
      end
      out_frame = expect_queue.pop_front();
      out_active = 1'b1;
      out_cut = 1'b0;
      out_pos = 0;
      row_mismatches = 0;
      note($sformatf("frame %0d output started%s%s", out_frame.slot, text_if(!out_frame.compare, ", timing only"),
                     text_if(frame_pass_through[out_frame.frame], ", pass-through")));
    end

    if (!out_active) begin
      fail("out_valid outside a frame");
      return;
    end
    if (out_cut && cycle > out_cut_cycle) begin
      fail($sformatf("frame %0d: output continues after %s", out_frame.slot, out_cut_reason));
      out_active = 1'b0;
      return;
    end
    if (out_pos >= out_frame.rows * ROW_OUTPUTS) begin
      fail($sformatf("frame %0d: more than %0d vectors", out_frame.slot, out_frame.rows * ROW_OUTPUTS));
      out_active = 1'b0;
      return;
    end

    row = out_pos / ROW_OUTPUTS;
    block = (out_pos % ROW_OUTPUTS) / BLOCK_OUTPUTS;
    pixel = out_pos % BLOCK_OUTPUTS;

    if (out_sob != (pixel == 0))
      fail($sformatf("frame %0d row %0d block %0d pixel %0d: out_sob %0b", out_frame.slot, row, block, pixel, out_sob));
    if (out_sof != (out_pos == 0))
      fail($sformatf("frame %0d row %0d block %0d pixel %0d: out_sof %0b", out_frame.slot, row, block, pixel, out_sof));

    // Latency from the first pixel of line 8R, sampled one cycle after it is driven. The bound is the 16 lines from
    // line 8R on, blanking lines included.
    if (out_pos % ROW_OUTPUTS == 0) begin
      longint reference = line_start(out_frame.slot, 8 * row) + 1;
      longint bound = line_start(out_frame.slot, 8 * row + LATENCY_LINES) - line_start(out_frame.slot, 8 * row);
      real lines = line_periods(out_frame.slot, 8 * row, cycle - reference);
      gap_reported = 1'b0;
      if (lines > worst_latency_lines) worst_latency_lines = lines;
      if (latency_table) begin
        latency_frame.push_back(out_frame.slot);
        latency_row.push_back(row);
        latency_cycles.push_back(cycle - reference);
        latency_lines.push_back(lines);
      end
      if (cycle - reference > bound)
        fail($sformatf("frame %0d row %0d: first vector %0.2f line periods after line %0d", out_frame.slot, row, lines, 8 * row));
    end else if (last_valid_cycle != cycle - 1 && !gap_reported && !out_cut) begin
      fail($sformatf("frame %0d row %0d: vectors of the row are not consecutive", out_frame.slot, row));
      gap_reported = 1'b1;
    end

    if (pixel == 0) begin
      if (block > 0) begin
        sob_interval_sum += cycle - last_sob_cycle;
        sob_interval_count++;
      end
      last_sob_cycle = cycle;
    end

    expected = case_mem[out_frame.base + (out_frame.per_block ? out_pos / BLOCK_OUTPUTS : out_pos)][15:0];
    if (!out_frame.compare || output_open(out_frame, row, block)) begin
      if (out_frame.compare && pixel == 0) open_blocks++;
      if ($isunknown(out_vector)) fail($sformatf("frame %0d row %0d block %0d pixel %0d: X on out_vector", out_frame.slot, row, block, pixel));
    end else if (out_vector !== expected) begin
      mismatches++;
      if (row_mismatches == 0) row_first_block = block;
      row_last_block = block;
      row_mismatches++;
      if (mismatches <= 10)
        $display("[%0d] MISMATCH frame %0d row %0d block %0d pixel %0d: expected %04h (x %0d, y %0d), actual %04h (x %0d, y %0d)",
                 cycle, out_frame.slot, row, block, pixel,
                 expected, $signed(expected[7:0]), $signed(expected[15:8]),
                 out_vector, $signed(out_vector[7:0]), $signed(out_vector[15:8]));
    end

    last_valid_cycle = cycle;
    out_pos++;
    if (out_pos % ROW_OUTPUTS == 0) begin
      rows_checked++;
      note($sformatf("frame %0d row %0d checked, %0d mismatches%s", out_frame.slot, row, row_mismatches,
                     row_mismatches > 0 ? $sformatf(" in blocks %0d to %0d", row_first_block, row_last_block) : ""));
      row_mismatches = 0;
    end
    if (out_pos == out_frame.rows * ROW_OUTPUTS) begin
      out_active = 1'b0;
      slot_done[out_frame.slot] = 1'b1;
      frames_checked++;
      note($sformatf("frame %0d output complete", out_frame.slot));
    end
  endfunction

  bit checker_armed = 1'b0;
  always @(negedge clk) if (checker_armed) check_output();

  // Outputs checked for timing alone: a row with an extra in_vec_sol
  int open_blocks = 0;

  function automatic bit output_open(expect_t frame, int row, int block);
    return frame_open_row.exists(frame.frame * 1024 + row);
  endfunction

  // luma stream
  int unsigned luma_noise = 32'h6b8b_4567;

  task automatic luma_quiet();
    luma_noise = next_random(luma_noise);
    in_luma_valid = 1'b0;
    in_luma_prev = luma_noise[7:0];
    in_luma_next = luma_noise[15:8];
    in_luma_sof = luma_noise[16];
    in_luma_sol = luma_noise[17];
  endtask

  task automatic luma_wait(longint slot);
    forever begin
      @(negedge clk);
      if (cycle >= slot) break;
      luma_quiet();
    end
    if (cycle != slot) fail($sformatf("bench: luma slot %0d missed", slot));
  endtask

  task automatic drive_luma(int s, longint first_pixel);
    int f = slot_frame[s];
    int base = frame_luma[f];
    int unsigned gap_state = seed * 32'h9e37_79b9 + s + 1;
    for (int line = 0; line < frame_height[f]; line++) begin
      int budget = luma_gaps ? LUMA_GAP_BUDGET : 0;
      int pixels = line == slot_short_line[s] ? SHORT_LINE_PIXELS : LINE_PIXELS;
      luma_wait(line_start(s, line));
      if (pixels != LINE_PIXELS) note($sformatf("frame %0d: line %0d with %0d pixels", s, line, pixels));
      for (int x = 0; x < pixels; x++) begin
        logic [31:0] word;
        if (x > 0) begin
          @(negedge clk);
          gap_state = next_random(gap_state);
          while (budget > 0 && gap_state[4:0] == 0) begin
            luma_quiet();
            budget--;
            @(negedge clk);
            gap_state = next_random(gap_state);
          end
        end
        word = case_mem[base + line * LINE_PIXELS + x];
        in_luma_valid = 1'b1;
        in_luma_prev = word[15:8];
        in_luma_next = word[7:0];
        in_luma_sof = line == 0 && x == 0;
        in_luma_sol = x == 0;
      end
    end
    @(negedge clk);
    luma_quiet();
    slot_luma_done[s] = 1'b1;
  endtask

  // vector stream
  int unsigned vector_noise = 32'h327b_23c6;

  task automatic vector_quiet();
    vector_noise = next_random(vector_noise);
    in_vec_valid = 1'b0;
    in_vec_data = vector_noise[15:0];
    in_vec_flag = vector_noise[16];
    in_vec_sof = vector_noise[17];
    in_vec_sol = vector_noise[18];
  endtask

  task automatic vector_wait(longint slot);
    forever begin
      @(negedge clk);
      if (cycle >= slot) break;
      vector_quiet();
    end
  endtask

  // Rows 0 and 1 go early in the blanking or just before the first pixel,
  // row R+1 between the last pixel of line 8R-1 and the first of line 8R,
  // late rows just after their deadline.
  task automatic drive_vectors(int s, longint early, longint first_pixel);
    int f = slot_frame[s];
    int rows = frame_height[f] / 8;
    int pointer = frame_vectors[f];
    int unsigned gap_state = seed * 32'h85eb_ca6b + s + 7;
    int first_rows = case_mem[pointer][7:0] + case_mem[pointer + 1 + case_mem[pointer][7:0]][7:0];
    longint free_slot = early;
    int line_end = LINE_PIXELS + (luma_gaps ? LUMA_GAP_BUDGET : 0) + 4;
    bit sof_in_reset = 1'b0;

    for (int r = 0; r < rows; r++) begin
      logic [31:0] header = case_mem[pointer];
      int count = header[7:0];
      bit late = header[8];
      longint deadline = r < 2 ? first_pixel : line_start(s, 8 * (r - 1));
      longint start;
      longint budget;

      if (r == 0 && slot_sof_delay[s] >= 0) start = first_pixel + slot_sof_delay[s];
      else if (r == 1 && slot_sof_delay[s] >= 0) start = line_start(s, 1) + LINE_PIXELS;
      else if (late) start = deadline + LATE_ROW_DELAY;
      else if (r == 0) start = slot_late_first[s] ? first_pixel - first_rows - 32 : early;
      else if (r == 1) start = free_slot;
      else start = line_start(s, 8 * (r - 1) - 1) + line_end;
      if (start < free_slot) start = free_slot;

      budget = deadline - start - count - 8;
      if (r == 0 && !late) budget -= 128 + 8;
      if (!vector_gaps || late || budget < 0) budget = 0;
      if (budget > VECTOR_GAP_BUDGET) budget = VECTOR_GAP_BUDGET;

      if (count > 0) vector_wait(start);
      for (int i = 0; i < count; i++) begin
        logic [31:0] word = case_mem[pointer + 1 + i];
        if (i > 0) begin
          @(negedge clk);
          gap_state = next_random(gap_state);
          while (budget > 0 && gap_state[2:0] == 0) begin
            vector_quiet();
            budget--;
            @(negedge clk);
            gap_state = next_random(gap_state);
          end
        end
        // release the core reset so that in_vec_sof meets the chosen edge
        if (r == 0 && i == 0 && release_reset_with_sof) begin
          vector_quiet();
          release_reset_with_sof = 1'b0;
          if (test_mode) begin
            // With the synchronizer bypassed the core leaves reset with rst_n, so release it between two clk edges
            // and let the first rising edge after it sample in_vec_sof
            @(posedge clk);
            #(period_ns * 0.3);
            rst_n = 1'b1;
            note("rst_n released between clk edges in test mode; in_vec_sof at the first clk edge after the release");
            @(negedge clk);
          end else begin
            rst_n = 1'b1;
            sof_in_reset = release_sof_edge < 3;
            note($sformatf("rst_n released; in_vec_sof at clk edge %0d after the release%s%s", release_sof_edge,
                           text_if(sof_in_reset, ", still in reset"), text_if(!sof_in_reset, ", the core's first cycle out of reset")));
            repeat (release_sof_edge - 1) @(negedge clk);
          end
        end
        in_vec_valid = 1'b1;
        in_vec_data = word[15:0];
        in_vec_flag = word[16];
        in_vec_sof = r == 0 && i == 0;
        in_vec_sol = !header[9] && (i == 0 || i == header[23:16]);
        if (r == 0 && i == 0) begin
          slot_vector_start[s] = cycle;
          if (rst_n && !sof_in_reset) begin
            expect_queue.push_back('{slot: s, frame: f, base: frame_expected[f], rows: rows,
                                     compare: slot_short_line[s] < 0, per_block: frame_per_block[f]});
            if (slot_sof_delay[s] <= 0) frame_mode_due(s, frame_pass_through[f]);
          end
        end
      end
      if (count > 0 && !late && cycle >= deadline)
        fail($sformatf("bench: frame %0d vector row %0d missed its deadline", s, r));
      if (r == 0 && slot_sof_delay[s] >= 0)
        note($sformatf("frame %0d: in_vec_sof at clk edge %0d after in_luma_sof, row 0 from cycle %0d to %0d", s,
                       slot_vector_start[s] - first_pixel, slot_vector_start[s], cycle));
      if (header[9] || header[23:16] != 0)
        note($sformatf("frame %0d: row %0d of %0d vectors%s", s, r, count,
                       header[9] ? " without in_vec_sol" : $sformatf(", with an extra in_vec_sol on vector %0d", header[23:16])));

      // one more vector after the row, which the core must drop
      if (r == slot_extra_vector_row[s]) begin
        @(negedge clk);
        in_vec_valid = 1'b1;
        in_vec_data = 16'h0101;
        in_vec_flag = 1'b0;
        in_vec_sof = 1'b0;
        in_vec_sol = 1'b0;
        note($sformatf("frame %0d: extra vector after row %0d", s, r));
      end

      if (count > 0) free_slot = cycle + 1;
      slot_rows_sent[s] = r + 1;
      pointer += 1 + count;
    end
    @(negedge clk);
    vector_quiet();
  endtask

  // memory test
  longint bist_duration = 0;

  task automatic bist_wait_done(longint start, string what, output longint duration);
    while (!bist_done && cycle < start + BIST_TIMEOUT) @(negedge clk);
    duration = cycle - start;
    if (!bist_done) abort_run($sformatf("memory test (%s) not done after %0d cycles", what, BIST_TIMEOUT));
    note($sformatf("memory test (%s) done after %0d cycles, bist_fail %0b", what, duration, bist_fail));
  endtask

  task automatic bist_check_result(string what);
    repeat (8) @(negedge hclk);
    if (!bist_done || bist_fail) fail($sformatf("memory test (%s): bist_done %0b, bist_fail %0b", what, bist_done, bist_fail));
    ahb_expect(REG_STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, {"STATUS after ", what});
    ahb_expect(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, {"BIST_FAIL after ", what});
  endtask

  task automatic bist_see_busy(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (!status[1] && polls < 20);
    if (!status[1]) fail($sformatf("STATUS.BIST_BUSY never high during the memory test (%s)", what));
  endtask

  // Call once BIST_BUSY reads 1. The result loads only in the test's last eight cycles, so until then STATUS
  // shows BIST_BUSY alone and BIST_FAIL reads 0, also in a test that finds a fault.
  task automatic bist_expect_running(string what);
    ahb_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL,
               {"STATUS during the memory test (", what, ")"});
    ahb_expect(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, {"BIST_FAIL during the memory test (", what, ")"});
  endtask

  // Call as bist_done is first seen high. The arrival is the cycle count at the rise of bist_start or at the hclk
  // edge that ends the CONTROL write's data phase, and the controller takes the start three clk edges later.
  task automatic bist_check_length(longint arrival, string what);
    longint length = cycle - arrival;
    if (length != BIST_START_EDGES + BIST_CYCLES)
      fail($sformatf("memory test (%s) took %0d cycles from its start, expected %0d", what, length,
                     BIST_START_EDGES + BIST_CYCLES));
    else
      note($sformatf("memory test (%s) took %0d cycles from its start", what, length));
  endtask

  // BIST_START written alone, with the cycle count at the edge that ends the data phase
  task automatic bist_write_start(output longint arrival);
    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_CONTROL);
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = 32'h1;
    @(posedge hclk);
    arrival = cycle;
    @(negedge hclk);
    ahb_owned = 1'b0;
  endtask

  // BIST_START written and bist_start raised in the same hclk cycle
  task automatic bist_start_both(output longint pin_cycle);
    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_CONTROL);
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = 32'h1;
    bist_start = 1'b1;
    pin_cycle = cycle;
    note("memory test started from AHB and bist_start together");
    interrupt_outputs(cycle + OUTPUT_STOP_CYCLES, "the memory test");
    @(negedge hclk);
    ahb_owned = 1'b0;
  endtask

  task automatic memory_test_alone();
    longint start;
    longint arrival;
    bist_write_start(arrival);
    start = cycle;
    bist_see_busy("from AHB");
    bist_expect_running("from AHB");
    bist_wait_done(start, "from AHB", bist_duration);
    bist_check_length(arrival, "from AHB");
    bist_check_result("the memory test from AHB");
  endtask

  // Memory faults, set through the package that the SRAM models read. The widths are the macros', in the order
  // of the fail bits.
  localparam int MACRO_DATA_BITS [11] = '{64, 64, 64, 64, 64, 64, 64, 64, 64, 48, 64};
  localparam int MACRO_ADDRESS_BITS [11] = '{10, 10, 10, 10, 10, 10, 10, 10, 8, 8, 9};

  // The stuck bit and its value change from macro to macro
  task automatic set_fault(int macro, clover_pva_faults::fault_kind_t kind);
    if (kind == clover_pva_faults::READ_DATA_FAULT) begin
      clover_pva_faults::fault_bit = (macro * 23 + 5) % MACRO_DATA_BITS[macro];
      clover_pva_faults::fault_value = macro[0];
    end else if (kind == clover_pva_faults::ADDRESS_FAULT) begin
      clover_pva_faults::fault_bit = (macro * 3 + 1) % MACRO_ADDRESS_BITS[macro];
      clover_pva_faults::fault_value = !macro[0];
    end
    clover_pva_faults::fault_macro = kind == clover_pva_faults::NO_FAULT ? -1 : macro;
    clover_pva_faults::fault_kind = kind;
    @(negedge clk);
  endtask

  task automatic check_fault_models();
    if (clover_pva_faults::model_count != 11 || clover_pva_faults::models_found !== 11'h7ff)
      abort_run($sformatf("%0d SRAM models with the fault hook, for the fail bits 0x%03h; one in each of the 11 macros is needed",
                          clover_pva_faults::model_count, clover_pva_faults::models_found));
    note("SRAM models with the fault hook found in all 11 macros");
  endtask

  // start a memory test and see bist_done fall if the test before left it high
  task automatic memory_test_start(bit from_pin, string what, output longint start, output longint arrival);
    if (from_pin) begin
      @(negedge clk);
      bist_start = 1'b1;
      arrival = cycle;
      note($sformatf("memory test (%s) started from bist_start", what));
    end else begin
      bist_write_start(arrival);
      note($sformatf("memory test (%s) started from AHB", what));
    end
    start = cycle;
    while (bist_done && cycle < start + OUTPUT_STOP_CYCLES) @(negedge clk);
    if (bist_done || bist_fail)
      fail($sformatf("memory test (%s): bist_done %0b, bist_fail %0b %0d cycles after the start",
                     what, bist_done, bist_fail, OUTPUT_STOP_CYCLES));
  endtask

  // A memory test with the fault, then a clean one started from the other source
  task automatic memory_fault_test(int macro, clover_pva_faults::fault_kind_t kind, bit from_pin);
    string what;
    longint start;
    longint arrival;
    longint duration;
    logic [31:0] fail_map;

    set_fault(macro, kind);
    what = clover_pva_faults::fault_text();
    note($sformatf("fault set: %s", what));

    // Switch the port checks off only while bist_fail may be high. In Verilator $assertoff acts on every
    // assertion, whatever the scope.
    $assertoff(0, port_checks.a_no_bist_fail);
    memory_test_start(from_pin, what, start, arrival);
    bist_see_busy(what);
    bist_expect_running(what);
    bist_wait_done(start, what, duration);
    bist_check_length(arrival, what);
    bist_start = 1'b0;

    // exactly this macro's fail bit
    repeat (8) @(negedge hclk);
    if (!bist_done || !bist_fail) fail($sformatf("memory test (%s): bist_done %0b, bist_fail %0b", what, bist_done, bist_fail));
    ahb_expect(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL,
               {"STATUS after the memory test with ", what});
    ahb_read(REG_BIST_FAIL, fail_map);
    if (fail_map !== 32'h1 << macro)
      fail($sformatf("BIST_FAIL after the memory test with %s reads 0x%08h, expected 0x%08h", what, fail_map, 32'h1 << macro));
    else
      note($sformatf("BIST_FAIL 0x%03h: bit %0d, %s", fail_map, macro, clover_pva_faults::wrapper_name(macro)));

    // the same memory test passes once the fault is cleared
    set_fault(-1, clover_pva_faults::NO_FAULT);
    note("fault cleared");
    memory_test_start(!from_pin, {"clean, after ", what}, start, arrival);
    $asserton(0, port_checks.a_no_bist_fail);
    bist_see_busy({"clean, after ", what});
    bist_expect_running({"clean, after ", what});
    bist_wait_done(start, {"clean, after ", what}, duration);
    bist_check_length(arrival, {"clean, after ", what});
    bist_start = 1'b0;
    bist_check_result({"the clean memory test after ", what});
  endtask

  // A stuck read data bit, then a stuck address bit, in each macro in turn. The first test of each fault starts
  // from the pin and from AHB in turn.
  task automatic memory_fault_sweep();
    clover_pva_faults::fault_kind_t kinds [2] = '{clover_pva_faults::READ_DATA_FAULT, clover_pva_faults::ADDRESS_FAULT};

    check_fault_models();
    for (int m = 0; m < 11; m++)
      foreach (kinds[k]) memory_fault_test(m, kinds[k], (m + k) % 2);
    note("memory fault sweep done");
  endtask

  // wait until frame s is outputting the middle of a row, or until limit
  task automatic wait_mid_row(int s, longint limit);
    while (cycle < limit &&
           !(out_active && out_frame.slot == s && out_pos % ROW_OUTPUTS > 1000 && out_pos % ROW_OUTPUTS < 7000))
      @(negedge clk);
  endtask

  // events inside a frame, by test
  task automatic scenario_events(int s, longint first_pixel);
    int f = slot_frame[s];
    int h = frame_height[f];
    longint luma_end = line_start(s, h - 1) + LINE_PIXELS;

    case (test_name)
      "core_reset":
        if (s == 0) begin
          int next = slot_frame[1];
          logic [31:0] data;

          // PASS_THROUGH held by the core before the reset, which must clear it
          ahb_write(REG_MODE, MODE_PASS_THROUGH);
          wait_settings_taken(cycle + 1000, "MODE before the first core reset");

          // reset after an even number of settings writes, the last in flight
          wait_mid_row(s, line_start(s, h - 4));
          ahb_write(REG_FRAME_HEIGHT, frame_height[next]);
          ahb_write(REG_PENALTY, frame_penalty[next]);
          settle_write_parity(1'b0, frame_penalty[next], "the core reset");
          slot_settings_ready[1] = 1'b1;
          core_reset_assert("in mid-picture");

          // keep the fabric busy while the core is held
          repeat (6) @(negedge hclk);
          ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_BIST_BUSY, "STATUS during rst_n");
          ahb_write(REG_PENALTY, frame_penalty[next] ^ 5);
          ahb_write(REG_PENALTY, frame_penalty[next]);
          while (cycle < luma_end - 400) begin
            ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID during rst_n");
            ahb_expect(REG_FRAME_HEIGHT, frame_height[next], 32'hffff_ffff, "FRAME_HEIGHT during rst_n");
            ahb_expect(REG_PENALTY, frame_penalty[next], 32'hffff_ffff, "PENALTY during rst_n");
            ahb_read(REG_STATUS, data);
            if (data[3:1] != 0) fail($sformatf("STATUS during rst_n reads 0x%08h", data));
            repeat (20) @(negedge hclk);
          end
          release_reset_with_sof = 1'b1;
        end else if (s == 1) begin
          // The frame whose in_vec_sof came in the first cycle after the release runs without the mode that the
          // reload brought. Clear MODE once its luma has started, for the frames after it.
          wait_cycle(first_pixel + 1);
          ahb_expect(REG_MODE, MODE_PASS_THROUGH, 32'hffff_ffff, "MODE after the first core reset");
          ahb_write(REG_MODE, 32'h0);
          wait_settings_taken(cycle + 1000, "MODE cleared after the first core reset");
        end else if (s == 2) begin
          int next = slot_frame[3];

          // reset between this frame's in_vec_sof and in_luma_sof
          while (!(slot_done[1] && slot_rows_sent[2] >= 2) && cycle < first_pixel - 1000) @(negedge clk);
          if (!slot_done[1]) fail("frame 1 output not complete before the second core reset");
          ahb_write(REG_FRAME_HEIGHT, frame_height[next]);
          ahb_write(REG_PENALTY, frame_penalty[next]);
          ahb_write(REG_FRAME_HEIGHT, frame_height[next]);
          settle_write_parity(1'b1, frame_penalty[next], "the core reset");
          slot_settings_ready[3] = 1'b1;
          slot_settings_ready[4] = 1'b1;
          core_reset_assert("between in_vec_sof and in_luma_sof");
          ahb_expect(REG_FRAME_HEIGHT, frame_height[next], 32'hffff_ffff, "FRAME_HEIGHT during rst_n");
          repeat (64) @(negedge clk);
          core_reset_release();
          if (cycle > first_pixel - 100) fail("bench: second core reset ended too close to the first pixel");
        end

      "errors":
        if (s < 2) fabric_reset_mid_frame(s, first_pixel, s == 0);

      "pass_through":
        case (s)
          1: pass_through_clear_mid_frame(s, first_pixel);
          2: pass_through_set_before_luma(s, first_pixel);
          3: pass_through_core_reset(s, first_pixel);
          4: begin
            status_alias_sweep();
            pass_through_fabric_reset(s, first_pixel);
          end
          default: ;
        endcase

      "test_mode":
        if (s == 1) test_mode_core_reset(s);

      "bist":
        if (s == 1) begin
          longint pin_cycle;

          // start from AHB and the pin in one hclk cycle, with output in mid-row
          wait_mid_row(s, line_start(s, h - 3));
          bist_start_both(pin_cycle);
          bist_see_busy("AHB and pin");
          bist_expect_running("AHB and pin");
          bist_wait_done(pin_cycle, "AHB and pin", bist_duration);
          bist_check_length(pin_cycle, "AHB and pin");
          bist_check_result("the memory test from AHB and pin");
          @(negedge clk);
          bist_start = 1'b0;
        end

      default: ;
    endcase
  endtask

  // hresetn in the middle of frame s, after an odd or even number of
  // settings writes, then the next frame's settings written again
  task automatic fabric_reset_mid_frame(int s, longint first_pixel, bit odd);
    int f = slot_frame[s];
    int next = slot_frame[s + 1];
    int changed_penalty = (frame_penalty[f] + 3) % 32;

    // the extra vector after row 2 sets VECTOR_ERROR; an hresetn pulse between two hclk edges, once the fabric
    // has taken that event, clears it for good
    fabric_pulse_after_error(ERROR_VECTOR, line_start(s, frame_height[f] / 2));
    wait_cycle(line_start(s, frame_height[f] / 2));
    ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR in mid-frame, after the short hresetn");
    ahb_expect(REG_PENALTY, DEFAULT_PENALTY, 32'hffff_ffff, "PENALTY after the short hresetn");

    // a settings write that this frame must not see
    ahb_write(REG_PENALTY, changed_penalty);
    settle_write_parity(odd, changed_penalty, "hresetn");
    ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID before hresetn");
    ahb_expect(REG_PENALTY, changed_penalty, 32'hffff_ffff, "PENALTY before hresetn");
    fabric_reset_in_transfer(frame_height[next]);

    // registers back at their reset values, but for the first write
    ahb_expect(REG_FRAME_HEIGHT, frame_height[next], 32'hffff_ffff, "FRAME_HEIGHT written in the first cycle after hresetn");
    ahb_expect(REG_PENALTY, DEFAULT_PENALTY, 32'hffff_ffff, "PENALTY after hresetn");
    ahb_expect(REG_MODE, 32'h0, 32'hffff_ffff, "MODE after hresetn");
    ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after hresetn");
    ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after hresetn");
    ahb_expect(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after hresetn");
    ahb_expect(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL after hresetn");
    ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, "STATUS after hresetn");

    // a frame with penalty 8 relies on the default
    if (frame_penalty[next] != DEFAULT_PENALTY) ahb_write(REG_PENALTY, frame_penalty[next]);
    else note($sformatf("frame %0d runs on the default penalty", s + 1));
    slot_settings_ready[s + 1] = 1'b1;
  endtask

  // Read ERROR back to back until the event's bit is set, then pulse hresetn between two hclk edges (Clocking and
  // resets). The read that first shows the bit has its address at the edge where the fabric set it and raised its
  // acknowledge. The core drops its request at the third clk edge after that, before the second hclk edge, so the
  // fabric's request synchronizer holds the old request from the third edge to the fourth, and the pulse comes in
  // between. After it the fabric must not see the event again: ERROR stays clear.
  task automatic fabric_pulse_after_error(logic [31:0] bit_mask, longint deadline);
    logic [31:0] data;
    int reads = 0;

    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b0, REG_ERROR);
    do begin
      @(negedge hclk);
      data = ahb_hrdata;
      reads++;
      if ($isunknown(data)) fail("read of ERROR returned X");
    end while ((data & bit_mask) != bit_mask && cycle < deadline);
    ahb_idle_phase();
    if ((data & bit_mask) != bit_mask) begin
      fail($sformatf("ERROR reads 0x%08h at cycle %0d, its bit 0x%08h never set", data, cycle, bit_mask));
      ahb_owned = 1'b0;
      return;
    end
    note($sformatf("ERROR bit 0x%08h set, seen after %0d back-to-back reads", bit_mask, reads));

    repeat (2) @(posedge hclk);
    #2.0;
    hresetn = 1'b0;
    settings_writes = 0;
    @(negedge hclk);
    hresetn = 1'b1;
    note("hresetn pulsed between two hclk edges, after the fabric took the event");
    ahb_owned = 1'b0;

    ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR in the first read after the short hresetn");
    repeat (8) @(negedge hclk);
    ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR ten cycles after the short hresetn");
  endtask

  // hresetn cuts a write in its data phase, a write while in reset is
  // ignored, and a write in the first cycle after the release is taken.
  // Given the core's mode, STATUS is read in the first three cycles instead
  // and the write follows in the fourth.
  task automatic fabric_reset_in_transfer(int first_height, int core_mode = -1);
    logic [31:0] status [3];
    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_FRAME_HEIGHT);
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = 32'd512;
    hresetn = 1'b0;
    settings_writes = 0;
    note("hresetn asserted in the data phase of a write");
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_PENALTY);
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = 32'd5;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;

    // read STATUS back to back from the first cycle
    if (core_mode >= 0) begin
      note("hresetn released with STATUS reads in the first three cycles");
      for (int r = 0; r < 3; r++) begin
        ahb_address_phase(1'b0, REG_STATUS);
        @(negedge hclk);
        status[r] = ahb_hrdata;
      end
    end else begin
      note("hresetn released with a write in the same cycle");
    end

    ahb_address_phase(1'b1, REG_FRAME_HEIGHT);
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = first_height;
    @(negedge hclk);
    ahb_owned = 1'b0;
    settings_writes++;

    // The status synchronizers restart from 0, so bits 1 to 4 read 0 at the first two edges and bit 4 shows the
    // core's mode at the third
    if (core_mode >= 0) begin
      note($sformatf("STATUS after hresetn: PASS_THROUGH_ACTIVE %0b, %0b, %0b in the first three cycles, the core's mode %0d",
                     status[0][4], status[1][4], status[2][4], core_mode));
      for (int r = 0; r < 2; r++)
        if (status[r][4:1] !== 4'b0)
          fail($sformatf("STATUS at hclk edge %0d after hresetn reads 0x%08h, bits 4 to 1 expected 0", r + 1, status[r]));
      if (status[2][4] !== core_mode[0])
        fail($sformatf("STATUS in the third cycle after hresetn reads 0x%08h, PASS_THROUGH_ACTIVE expected %0d", status[2], core_mode));
    end
  endtask

  // settings handshakes cut by short fabric resets
  localparam int CUT_GROUP_CYCLES = 5;
  localparam real CUT_PHASES_NS [4] = '{3.0, 8.5, 13.0, 18.5};
  localparam real CUT_PULSE_NS = 1.0;
  localparam int CUT_HEIGHT = 40;
  localparam int CUT_SETTLE_CYCLES = 100;
  localparam real CUT_CHECKED_NS [3] = '{23.0, 58.5, 183.0};

  // Write MODE and FRAME_HEIGHT back to back, then pulse hresetn for 1 ns the given time after the hclk edge that
  // ends the FRAME_HEIGHT data phase. The registers must be back at their reset values, with SETTINGS_BUSY clear.
  task automatic settings_cut(realtime delay);
    string what = $sformatf("hresetn %0.1f ns after a MODE and FRAME_HEIGHT write", delay);

    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_MODE);
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_FRAME_HEIGHT);
    ahb_hwdata = MODE_PASS_THROUGH;
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = CUT_HEIGHT;
    @(posedge hclk);
    #(delay);
    hresetn = 1'b0;
    settings_writes = 0;
    #(CUT_PULSE_NS);
    hresetn = 1'b1;
    ahb_owned = 1'b0;

    ahb_expect(REG_STATUS, 32'h0, STATUS_SETTINGS_BUSY, {"SETTINGS_BUSY after ", what});
    ahb_expect(REG_MODE, 32'h0, 32'hffff_ffff, {"MODE after ", what});
    ahb_expect(REG_FRAME_HEIGHT, DEFAULT_HEIGHT, 32'hffff_ffff, {"FRAME_HEIGHT after ", what});
    ahb_expect(REG_PENALTY, DEFAULT_PENALTY, 32'hffff_ffff, {"PENALTY after ", what});
  endtask

  // Sweep a third of the 300 ns in which the core takes both transfers, four pulses an hclk cycle: before and
  // after each clk edge, the last one between the second clk edge and the next hclk edge, where a request that
  // rises again at that hclk edge has been low for no clk edge. Then cut once more at a delay whose outcome the
  // next frame shows: 23 ns is just before the core copies the first transfer, with MODE set, 58.5 ns while it
  // acknowledges that transfer, and 183 ns just before it copies the second. The frame's in_vec_sof comes well
  // after the core has taken the reset's transfer, so the frame runs without pass-through and on the default
  // penalty. Its FRAME_HEIGHT is written only after the in_vec_sof.
  task automatic settings_cut_sweep(int s);
    int group = slot_cut_group[s];
    realtime first = 2.0 * HCLK_HALF_NS * CUT_GROUP_CYCLES * group;

    for (int c = 0; c < CUT_GROUP_CYCLES; c++)
      for (int p = 0; p < 4; p++) settings_cut(first + 2.0 * HCLK_HALF_NS * c + CUT_PHASES_NS[p]);
    settings_cut(CUT_CHECKED_NS[group]);
    note($sformatf("%0d hresetn pulses cut MODE and FRAME_HEIGHT writes from %0.1f to %0.1f ns, and frame %0d follows the one at %0.1f ns",
                   CUT_GROUP_CYCLES * 4 + 1, first, first + 2.0 * HCLK_HALF_NS * CUT_GROUP_CYCLES, s, CUT_CHECKED_NS[group]));
    repeat (CUT_SETTLE_CYCLES) @(negedge clk);
    slot_settings_ready[s] = 1'b0;
    slot_settings_at_start[s] = 1'b1;
  endtask

  // settings handshakes cut by core resets
  //
  // The handshake checks bound into the fabric registers publish the handshake here. The sign-off's bench leaves
  // them out, and the run refuses to start without them.
  bit handshake_bound = 1'b0;
  bit handshake_idle;
  logic [13:0] handshake_held;
  logic [13:0] handshake_fabric;
  int handshake_acks = 0;
  realtime handshake_ack_at = -1.0;
  realtime handshake_seen_at = -1.0;
  int handshake_repeats = 0;
  int handshake_fallen_repeats = 0;

  int core_cut_cases = 0;
  int core_cut_failed = 0;
  int core_cut_before_sight = 0;
  realtime core_cut_sight;
  int core_cut_polls = 0;
  int fabric_penalty = DEFAULT_PENALTY;
  int fabric_height = DEFAULT_HEIGHT;
  bit fabric_mode = 1'b0;

  function automatic logic [13:0] settings_code(int height, int penalty, bit mode);
    return {mode, 8'(height / 8) ^ 8'(DEFAULT_HEIGHT / 8), 5'(penalty) ^ 5'(DEFAULT_PENALTY)};
  endfunction

  // Write settings back to back, each address phase in the data phase of the write before
  task automatic ahb_write_burst(logic [11:0] address [$], logic [31:0] data [$]);
    ahb_acquire();
    @(negedge hclk);
    foreach (address[i]) begin
      ahb_address_phase(1'b1, address[i]);
      if (i > 0) ahb_hwdata = data[i - 1];
      @(negedge hclk);
      if (is_setting(address[i])) settings_writes++;
    end
    ahb_idle_phase();
    ahb_hwdata = data[address.size() - 1];
    @(negedge hclk);
    ahb_owned = 1'b0;
  endtask

  // Stretch one low phase of hclk while the fabric rests
  task automatic shift_hclk(real by_ns);
    hclk_stretch_ns = by_ns;
    while (hclk_stretch_ns > 0.0) @(posedge hclk);
  endtask

  // Wait until the handshake has rested for some hclk edges, which leaves room for any transfer still held back
  task automatic wait_handshake_rest(string what);
    longint deadline = cycle + CORE_CUT_REST_CYCLES;
    int rest = 0;
    while (rest < CORE_CUT_REST_EDGES && cycle < deadline) begin
      @(posedge hclk);
      rest = handshake_idle ? rest + 1 : 0;
    end
    if (rest < CORE_CUT_REST_EDGES)
      abort_run($sformatf("settings handshake still busy %0d cycles after %s", CORE_CUT_REST_CYCLES, what));
  endtask

  // Write one pattern of settings and pull rst_n low the given time after the core's acknowledge of one of its
  // transfers: 0, a lone PENALTY write cut after its transfer; 1, PENALTY and MODE back to back, cut after the
  // first transfer with the MODE write waiting; 2, MODE, PENALTY and MODE back to back, cut after the second
  // transfer. Pattern 3 writes the frame's FRAME_HEIGHT and PENALTY and MODE 0, cut after the second transfer.
  task automatic core_cut(int pattern, real reset_cycles, real offset_ns, int frame = 0);
    logic [11:0] address [$];
    logic [31:0] data [$];
    int cut_ack;
    int goal;
    longint deadline;
    logic [31:0] status;
    int polls = 0;
    realtime ack_at;
    realtime fall;
    string what;
    int errors_before = errors;

    core_cut_cases++;
    case (pattern)
      0: begin
        address = '{REG_PENALTY};
        data = '{(core_cut_cases * 7 + 3) % 32};
        cut_ack = 1;
      end
      1: begin
        address = '{REG_PENALTY, REG_MODE};
        data = '{(core_cut_cases * 7 + 3) % 32, core_cut_cases % 2};
        cut_ack = 1;
      end
      2: begin
        address = '{REG_MODE, REG_PENALTY, REG_MODE};
        data = '{core_cut_cases % 2, (core_cut_cases * 7 + 3) % 32, 1 - core_cut_cases % 2};
        cut_ack = 2;
      end
      default: begin
        address = '{REG_FRAME_HEIGHT, REG_PENALTY, REG_MODE};
        data = '{frame_height[frame], frame_penalty[frame], 0};
        cut_ack = 2;
      end
    endcase
    foreach (address[i])
      case (address[i])
        REG_FRAME_HEIGHT: fabric_height = data[i];
        REG_PENALTY: fabric_penalty = data[i];
        default: fabric_mode = data[i][0];
      endcase
    what = $sformatf("pattern %0d, rst_n %0.1f ns after acknowledge %0d for %0.1f cycles", pattern, offset_ns, cut_ack,
                     reset_cycles);

    // Cut the handshake, timed from the acknowledge alone, while the writes go on
    goal = handshake_acks + cut_ack;
    fork
      ahb_write_burst(address, data);
    join_none
    deadline = cycle + CORE_CUT_ACK_CYCLES;
    while (handshake_acks < goal && cycle < deadline) @(handshake_acks or negedge clk);
    if (handshake_acks < goal) abort_run($sformatf("no acknowledge %0d within %0d cycles (%s)", cut_ack,
                                                   CORE_CUT_ACK_CYCLES, what));
    ack_at = handshake_ack_at;
    #(ack_at + offset_ns - $realtime);
    fall = $realtime;
    rst_n = 1'b0;
    #(reset_cycles * period_ns);
    rst_n = 1'b1;
    core_cut_sight = handshake_seen_at > ack_at && handshake_seen_at < fall ? fall - handshake_seen_at : -1.0;
    if (core_cut_sight < 0) core_cut_before_sight++;

    // SETTINGS_BUSY clears, the handshake rests, and the core holds the fabric's set
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < CORE_CUT_POLLS);
    core_cut_polls += polls;
    if (status[0]) fail($sformatf("SETTINGS_BUSY still high after %0d reads (%s)", polls, what));
    wait_handshake_rest(what);
    if (handshake_fabric !== settings_code(fabric_height, fabric_penalty, fabric_mode))
      fail($sformatf("fabric set 0x%04h, written 0x%04h (%s)", handshake_fabric,
                     settings_code(fabric_height, fabric_penalty, fabric_mode), what));
    if (handshake_held !== handshake_fabric)
      fail($sformatf("core holds 0x%04h, fabric 0x%04h (%s)", handshake_held, handshake_fabric, what));
    if (errors > errors_before) begin
      core_cut_failed++;
      if (core_cut_failed <= 10) note($sformatf("cut %0d failed: %s", core_cut_cases, what));
    end
  endtask

  // Sweep the fall of rst_n over the acknowledge window at every phase, pattern and reset length, up to a few ns
  // after the fabric has seen the acknowledge, then send the frame's settings through one more cut
  task automatic core_cut_sweep(int frame);
    longint start = cycle;
    int errors_before;
    int cases_before;

    if (!handshake_bound) abort_run("the handshake checks are not bound into the design");
    note($sformatf("settings handshakes cut by rst_n: %0d phases, %0d patterns, %0d reset lengths, %0d offsets",
                   CORE_CUT_PHASES, CORE_CUT_PATTERNS, CORE_CUT_LENGTHS, CORE_CUT_OFFSETS));
    for (int phase = 0; phase < CORE_CUT_PHASES; phase++) begin
      errors_before = errors;
      cases_before = core_cut_cases;
      if (phase > 0) shift_hclk(CORE_CUT_PHASE_STEP_NS);
      for (int pattern = 0; pattern < CORE_CUT_PATTERNS; pattern++)
        foreach (CORE_CUT_RESET_CYCLES[length])
          for (int offset = 0; offset < CORE_CUT_OFFSETS; offset++) begin
            core_cut(pattern, CORE_CUT_RESET_CYCLES[length], CORE_CUT_FIRST_OFFSET_NS + offset);
            if (core_cut_sight >= CORE_CUT_BEYOND_NS) break;
            if (offset == CORE_CUT_OFFSETS - 1) fail($sformatf("bench: the fabric never saw acknowledge of pattern %0d", pattern));
          end
      note($sformatf("phase %0d (hclk %0.1f ns later): %0d cuts, %0d errors", phase, phase * CORE_CUT_PHASE_STEP_NS,
                     core_cut_cases - cases_before, errors - errors_before));
    end
    core_cut(3, 2.4, 20.5, frame);
    note($sformatf("%0d cuts in %0d cycles, %0d with rst_n before the fabric saw the acknowledge, %0d STATUS reads",
                   core_cut_cases, cycle - start, core_cut_before_sight, core_cut_polls));
    note($sformatf("core acknowledged a request again %0d times, %0d of them after the request fell",
                   handshake_repeats, handshake_fallen_repeats));
  endtask

  // Release rst_n between the address phase of a STATUS read and the hclk
  // edge that samples it, the first after the release. A read of the given
  // register follows at the next edge, the first after the core leaves
  // reset at the second clk edge after the release.
  task automatic core_reset_release_with_reads(logic [11:0] address, logic [31:0] expected, string what);
    realtime released;
    realtime core_out;
    realtime status_edge;
    logic [31:0] status;
    logic [31:0] data;

    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b0, REG_STATUS);
    status_edge = $realtime + HCLK_HALF_NS;
    @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
    core_out = released + 1.5 * period_ns;
    if (status_edge <= released || status_edge >= core_out || status_edge + 2.0 * HCLK_HALF_NS <= core_out)
      fail($sformatf("bench: rst_n released at %0.1f ns does not fit the reads at %0.1f and %0.1f ns",
                     released, status_edge, status_edge + 2.0 * HCLK_HALF_NS));
    @(negedge hclk);
    ahb_address_phase(1'b0, address);
    status = ahb_hrdata;
    @(negedge hclk);
    ahb_idle_phase();
    data = ahb_hrdata;
    @(negedge hclk);
    ahb_owned = 1'b0;
    note($sformatf("rst_n released at %0.1f ns, STATUS sampled at %0.1f ns, the core left reset at %0.1f ns and a read of 0x%03h was sampled at %0.1f ns",
                   released, status_edge, core_out, address, status_edge + 2.0 * HCLK_HALF_NS));
    if (status[4] !== 1'b0)
      fail($sformatf("STATUS in the first cycle after rst_n reads 0x%08h, PASS_THROUGH_ACTIVE expected 0", status));
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Clear the mode in frame s after its power window: frame s keeps the mode
  // and the next frame, whose in_vec_sof comes after SETTINGS_BUSY has read
  // 0, runs without it. The next frame's penalty is written in its own
  // blanking.
  task automatic pass_through_clear_mid_frame(int s, longint first_pixel);
    wait_cycle(line_start(s, POWER_END_LINE + 4));
    ahb_write(REG_MODE, 32'h0);
    ahb_write(REG_FRAME_HEIGHT, frame_height[slot_frame[s + 1]]);
    ahb_expect(REG_MODE, 32'h0, 32'hffff_ffff, "MODE after clearing PASS_THROUGH");
    wait_settings_taken(line_start(s, frame_height[slot_frame[s]]), "the cleared mode");
    expect_active(frame_pass_through[slot_frame[s]], "STATUS with the cleared mode taken");
    slot_settings_ready[s + 1] = 1'b1;
    note($sformatf("PASS_THROUGH cleared in mid-frame: frame %0d keeps the mode, frame %0d runs without it", s, s + 1));
  endtask

  // Set the mode at the frame's in_vec_sof. FRAME_HEIGHT, MODE and PENALTY
  // are written back to back, so that the data phase of the MODE write ends at
  // the first hclk edge after the clk edge that samples in_vec_sof. The
  // FRAME_HEIGHT write starts a transfer, and MODE and PENALTY, written while
  // it runs, go in the next one together. The frame runs on the new penalty
  // without the mode, and the next frame with it.
  task automatic pass_through_set_before_luma(int s, longint first_pixel);
    int f = slot_frame[s];
    realtime sample_time;
    realtime mode_end;

    wait_cycle(slot_vector_plan[s] - 10);
    sample_time = $realtime + 10.5 * period_ns;
    ahb_acquire();
    do @(negedge hclk); while ($realtime + 5 * HCLK_HALF_NS <= sample_time);
    ahb_address_phase(1'b1, REG_FRAME_HEIGHT);
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_MODE);
    ahb_hwdata = frame_height[f];
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_PENALTY);
    ahb_hwdata = MODE_PASS_THROUGH;
    mode_end = $realtime + HCLK_HALF_NS;
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = frame_penalty[f];
    @(negedge hclk);
    ahb_owned = 1'b0;
    settings_writes += 3;
    if (slot_vector_start[s] != slot_vector_plan[s])
      fail($sformatf("bench: in_vec_sof of frame %0d at cycle %0d, planned for %0d", s, slot_vector_start[s], slot_vector_plan[s]));
    note($sformatf("in_vec_sof of frame %0d sampled at %0.1f ns, the data phase of the MODE write ended at %0.1f ns",
                   s, sample_time, mode_end));
    active_after_start(s);
    wait_settings_taken(first_pixel - 8, $sformatf("the mode and penalty written in the blanking of frame %0d", s));
    expect_active(frame_pass_through[f], "STATUS with the set mode taken after the frame start");
    note($sformatf("PASS_THROUGH and penalty %0d taken between the in_vec_sof and in_luma_sof of frame %0d",
                   frame_penalty[f], s));
  endtask

  // A core reset in mid-row of a pass-through frame. The fabric keeps MODE,
  // and the reload brings it to the core long before the next in_vec_sof, so
  // the next frame runs in the mode.
  task automatic pass_through_core_reset(int s, longint first_pixel);
    int h = frame_height[slot_frame[s]];
    wait_mid_row(s, line_start(s, h - 3));
    write_settings(slot_frame[s + 1]);
    wait_settings_taken(cycle + 10_000, $sformatf("frame %0d", s + 1));
    slot_settings_ready[s + 1] = 1'b1;
    core_reset_assert("in mid-row of a pass-through frame");
    repeat (16) @(negedge clk);
    expect_active(1'b0, "STATUS during rst_n");
    repeat (40) @(negedge clk);
    core_reset_release_with_reads(REG_MODE, MODE_PASS_THROUGH, "MODE in the first cycle after the core leaves reset");
    ahb_expect(REG_FRAME_HEIGHT, frame_height[slot_frame[s + 1]], 32'hffff_ffff, "FRAME_HEIGHT after rst_n");
  endtask

  // hresetn in mid-row of a pass-through frame, released with a FRAME_HEIGHT
  // write in the first cycle. MODE returns to 0 and the core takes the
  // defaults, so this frame keeps the mode and the next runs without it, on
  // the default penalty.
  task automatic pass_through_fabric_reset(int s, longint first_pixel);
    int h = frame_height[slot_frame[s]];
    int next = slot_frame[s + 1];
    wait_mid_row(s, line_start(s, h - 3));
    ahb_expect(REG_MODE, MODE_PASS_THROUGH, 32'hffff_ffff, "MODE before hresetn");
    expect_active(frame_pass_through[slot_frame[s]], "STATUS before hresetn");
    fabric_reset_in_transfer(frame_height[next], frame_pass_through[slot_frame[s]]);
    ahb_expect(REG_MODE, 32'h0, 32'hffff_ffff, "MODE after hresetn");
    ahb_expect(REG_FRAME_HEIGHT, frame_height[next], 32'hffff_ffff, "FRAME_HEIGHT written in the fourth cycle after hresetn");
    ahb_expect(REG_PENALTY, DEFAULT_PENALTY, 32'hffff_ffff, "PENALTY after hresetn");
    ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after hresetn");
    if (frame_penalty[next] != DEFAULT_PENALTY) ahb_write(REG_PENALTY, frame_penalty[next]);
    wait_settings_taken(cycle + 1000, "the settings after hresetn");
    expect_active(frame_pass_through[slot_frame[s]], "STATUS with the defaults taken after hresetn");
    slot_settings_ready[s + 1] = 1'b1;
  endtask

  // Clear PASS_THROUGH in the blanking before frame s and set it again, and
  // let in_vec_sof follow the first STATUS read that shows SETTINGS_BUSY
  // clear. The frame must run in the mode. The mode stays clear for a while
  // first, so that a core that takes the last write late shows the cleared
  // mode rather than an older copy of the set one.
  localparam int MODE_CLEAR_CYCLES = 1000;

  task automatic pass_through_set_before_start(int s);
    longint written;
    ahb_write(REG_MODE, 32'h0);
    wait_settings_taken(cycle + 1000, $sformatf("MODE cleared before frame %0d", s));
    expect_active(frame_pass_through[slot_frame[s - 1]], "STATUS with the mode cleared in the blanking");
    wait_cycle(cycle + MODE_CLEAR_CYCLES);
    ahb_write(REG_MODE, MODE_PASS_THROUGH);
    written = cycle;
    wait_settings_taken(cycle + 1000, $sformatf("MODE set before frame %0d", s));
    note($sformatf("PASS_THROUGH set again at cycle %0d, and in_vec_sof of frame %0d follows the STATUS read that shows it taken",
                   written, s));
  endtask

  // test mode
  //
  // The test_mode run holds test_mode high and scan_en low from before the first reset, the capture state of scan
  // test. The bound test port checks count the macro cycles in which the memory test enables a macro's test port
  // while test_mode holds A_BIST_EN low, and each of the 11 must count some.
  int test_port_checks = 0;
  int test_port_macros = 0;
  longint test_port_held = 0;

  task automatic memory_test_in_test_mode();
    longint start;
    longint duration;
    ahb_write(REG_CONTROL, 32'h1);
    start = cycle;
    note("memory test started from AHB in test mode");
    bist_see_busy("in test mode");
    bist_wait_done(start, "in test mode", duration);
    if (test_port_checks != 11 || test_port_macros != 11)
      fail($sformatf("memory test in test mode: %0d test port checks bound, %0d saw the test port enabled; 11 are needed",
                     test_port_checks, test_port_macros));
    else
      note($sformatf("A_BIST_EN low in all 11 macros through %0d enabled test port cycles", test_port_held));
  endtask

  // Reset the core in mid-row and hold it through the rest of the frame. The release comes with the next frame,
  // which runs on the settings reload.
  task automatic test_mode_core_reset(int s);
    int h = frame_height[slot_frame[s]];
    wait_mid_row(s, line_start(s, h - 1));
    if (!(out_active && out_frame.slot == s)) fail($sformatf("bench: frame %0d not in mid-row before the core reset", s));
    core_reset_assert("in mid-row, test mode");
    repeat (8) @(negedge hclk);
    ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, "STATUS during rst_n in test mode");
    slot_settings_ready[s + 1] = 1'b1;
    release_reset_with_sof = 1'b1;
  endtask

  // memory test starts during a core reset
  localparam int RESET_START_EDGES = 5;
  localparam int RESET_RELEASE_EDGES = 20;
  localparam int PENDING_START_EDGES = 2;
  localparam int RESET_STATUS_READS = 4;

  // bist_done must stay low from a core reset until this cycle
  longint bist_quiet_until = -1;
  string bist_quiet_reason;

  always @(negedge clk)
    if (cycle <= bist_quiet_until && rst_n && bist_done) begin
      fail($sformatf("bist_done rose after %s", bist_quiet_reason));
      bist_quiet_until = -1;
    end

  // Release rst_n the given clk edges after the start's event, then see that no test runs: STATUS shows no
  // BIST_BUSY or BIST_DONE, and bist_done stays low for longer than a test would take.
  task automatic release_without_test(longint event_cycle, string what);
    while (cycle < event_cycle + RESET_RELEASE_EDGES) @(posedge clk);
    core_reset_release();
    bist_quiet_reason = what;
    bist_quiet_until = cycle + BIST_START_EDGES + BIST_CYCLES + 64;
    note($sformatf("%s: rst_n released %0d clk edges after the start", what, cycle - event_cycle));
    for (int r = 0; r < RESET_STATUS_READS; r++) begin
      ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL,
                 $sformatf("STATUS %0d clk cycles after rst_n (%s)", cycle - event_cycle - RESET_RELEASE_EDGES, what));
      repeat (20) @(negedge hclk);
    end
  endtask

  longint core_reset_cycle;

  task automatic reset_before_start(string why);
    core_reset_assert(why);
    core_reset_cycle = cycle;
    bist_quiet_reason = why;
    bist_quiet_until = 64'h7fff_ffff_ffff_ffff;
  endtask

  // A rising bist_start, a CONTROL write still pending as rst_n falls and a CONTROL write during rst_n must
  // start no memory test, and the next frame runs in full. Edges count from the clk edge before the fall.
  task automatic memory_test_starts_in_reset();
    longint event_cycle;
    realtime first_negedge;
    realtime data_end;

    // bist_start rises in the reset and stays high past the release
    reset_before_start("rst_n for a rising bist_start");
    repeat (RESET_START_EDGES) @(posedge clk);
    @(negedge clk);
    bist_start = 1'b1;
    event_cycle = cycle;
    release_without_test(event_cycle, "bist_start rising during rst_n");
    bist_start = 1'b0;

    // rst_n falls between the second and third clk edges after the write, before the controller takes it
    ahb_acquire();
    @(negedge hclk);
    ahb_address_phase(1'b1, REG_CONTROL);
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = 32'h1;
    @(posedge hclk);
    event_cycle = cycle;
    repeat (PENDING_START_EDGES - 1) @(posedge clk);
    reset_before_start("rst_n with a CONTROL write pending");
    @(negedge hclk);
    ahb_owned = 1'b0;
    note($sformatf("CONTROL write's data phase ended %0d clk edges before rst_n fell", core_reset_cycle - event_cycle));
    release_without_test(event_cycle, "a CONTROL write pending as rst_n fell");

    // The write's data phase ends five clk edges after the fall. The address phase starts at the second hclk
    // falling edge from here, and rst_n falls after the last clk edge that lies five edges before its end.
    ahb_acquire();
    @(negedge hclk);
    first_negedge = $realtime;
    data_end = first_negedge + 7 * HCLK_HALF_NS;
    do @(posedge clk); while (data_end - $realtime >= (RESET_START_EDGES + 1) * period_ns);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    bist_quiet_reason = "rst_n for a CONTROL write";
    bist_quiet_until = 64'h7fff_ffff_ffff_ffff;
    note("rst_n asserted before a CONTROL write");
    while ($realtime < first_negedge + 4 * HCLK_HALF_NS - 0.001) @(negedge hclk);
    ahb_address_phase(1'b1, REG_CONTROL);
    @(negedge hclk);
    ahb_idle_phase();
    ahb_hwdata = 32'h1;
    @(posedge hclk);
    event_cycle = cycle;
    @(negedge hclk);
    ahb_owned = 1'b0;
    if (event_cycle - core_reset_cycle != RESET_START_EDGES)
      fail($sformatf("bench: CONTROL write ended %0d clk edges after rst_n fell, not %0d", event_cycle - core_reset_cycle,
                     RESET_START_EDGES));
    release_without_test(event_cycle, "a CONTROL write during rst_n");
  endtask

  // waits between frames, by test
  task automatic before_frame(int s);
    if (slot_cut_group[s] >= 0) settings_cut_sweep(s);
    if (test_name == "pass_through" && s == 3) pass_through_set_before_start(s);

    // The third core reset ends one edge before frame 3's in_vec_sof, so the
    // core skips that frame whole. Frame 4 then runs on the settings reload.
    if (test_name == "core_reset" && s == 3) begin
      core_reset_assert("before a frame start");
      repeat (64) @(negedge clk);
      release_sof_edge = 2;
      release_reset_with_sof = 1'b1;
    end

    // frame 1 was abandoned, so no frame is in flight
    if (test_name == "bist" && s == 2) begin
      longint pin_cycle;
      longint duration;
      longint start;

      // The next frame's settings go in now and are never written again, so
      // that after the core reset below only the reload brings them back.
      write_settings(slot_frame[2]);
      wait_settings_taken(cycle + 10_000, "frame 2");
      slot_settings_ready[2] = 1'b1;

      // a start while the test runs is ignored
      @(negedge clk);
      bist_start = 1'b1;
      pin_cycle = cycle;
      note("memory test started from bist_start");
      repeat (OUTPUT_STOP_CYCLES) @(negedge clk);
      if (bist_done) fail("bist_done still high after a new start");
      bist_see_busy("pin");
      bist_expect_running("pin");
      wait_cycle(pin_cycle + 2000);
      ahb_write(REG_CONTROL, 32'h1);
      note("BIST_START written while the test runs");
      bist_wait_done(pin_cycle, "pin, AHB start ignored", duration);
      if (duration > bist_duration + BIST_JITTER || duration + BIST_JITTER < bist_duration)
        fail($sformatf("memory test took %0d cycles, the first %0d", duration, bist_duration));
      bist_check_length(pin_cycle, "pin, AHB start ignored");
      bist_check_result("the memory test from the pin");
      @(negedge clk);
      bist_start = 1'b0;

      // a core reset stops a running test
      ahb_write(REG_CONTROL, 32'h1);
      start = cycle;
      wait_cycle(start + 1000);
      if (bist_done) fail("bist_done high 1000 cycles into a memory test");
      ahb_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, "STATUS during the memory test");
      ahb_expect(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL during the memory test");
      core_reset_assert("during the memory test");
      repeat (20) @(negedge clk);
      core_reset_release();
      wait_cycle(cycle + 200);
      if (bist_done || bist_fail) fail("memory test not stopped by rst_n");
      ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, "STATUS after rst_n stopped the test");

      // a stuck read data bit in u_cost_mem, then a clean test
      check_fault_models();
      memory_fault_test(9, clover_pva_faults::READ_DATA_FAULT, 1'b1);

      memory_test_starts_in_reset();
    end
  endtask

  // actions of the AHB side during frame s
  task automatic frame_actions(int s, longint first_pixel);
    int f = slot_frame[s];
    int h = frame_height[f];

    // show the frame's mode as soon as the lag allows
    if (test_name == "pass_through" && s != 2) active_after_start(s);

    // The mode is taken at in_vec_sof and the height and penalty at in_luma_sof, so a frame that must take its mode
    // from the held set gets its other settings in between.
    if (slot_settings_at_start[s]) begin
      while (slot_vector_start[s] < 0) @(negedge clk);
      ahb_write(REG_FRAME_HEIGHT, frame_height[f]);
      if (frame_penalty[f] != DEFAULT_PENALTY) ahb_write(REG_PENALTY, frame_penalty[f]);
      else note($sformatf("frame %0d runs on the default penalty", s));
      slot_settings_ready[s] = 1'b1;
    end else if (!slot_settings_ready[s]) begin
      write_settings(f);
      slot_settings_ready[s] = 1'b1;
    end
    wait_settings_taken(first_pixel - 8, $sformatf("frame %0d", s));

    scenario_events(s, first_pixel);
    if (test_name == "random_mix") register_traffic(line_start(s, h - 2));

    // the next frame's settings while this one runs
    if (settings_mid_frame && s + 1 < slot_count && !slot_settings_ready[s + 1]) begin
      wait_cycle(line_start(s, h / 2) + 100);
      write_settings(slot_frame[s + 1]);
      slot_settings_ready[s + 1] = 1'b1;
    end

    while (!slot_luma_done[s]) @(negedge clk);
    repeat (16) @(negedge clk);
    check_errors(s);
  endtask

  // reads and rewrites of the current settings while a frame runs
  task automatic register_traffic(longint last_cycle);
    int unsigned draw = seed;
    logic [31:0] height;
    logic [31:0] penalty;
    ahb_read(REG_FRAME_HEIGHT, height);
    ahb_read(REG_PENALTY, penalty);
    while (cycle < last_cycle) begin
      draw = next_random(draw);
      case (draw[1:0])
        0: ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
        1: ahb_expect(REG_FRAME_HEIGHT, height, 32'hffff_ffff, "FRAME_HEIGHT");
        2: ahb_write(REG_PENALTY, penalty);
        3: ahb_expect(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL");
      endcase
      repeat (draw[12:4]) @(negedge hclk);
    end
  endtask

  // Lines 16 to 31 of a frame are whole block rows in steady state. The
  // frame's first block row has started by line 15, and its last vector row
  // arrives just before line 32, so luma, vector rows and block rows all run
  // at their steady rates throughout.
  task automatic mark_power_active(int s, longint first_pixel);
    longint start = line_start(s, POWER_FIRST_LINE);
    longint stop = line_start(s, POWER_END_LINE);
    if (frame_height[slot_frame[s]] < 48)
      abort_run($sformatf("frame %0d is too short for the power window", s));
    wait_cycle(start);
    power_part = POWER_ACTIVE;
    wait_cycle(stop);
    power_part = POWER_NONE;
    note($sformatf("power window active: frame %0d, cycles %0d to %0d", s, start, stop));
  endtask

  // The two line periods that end one line period before a frame's first
  // pixel hold the engine at rest: the frame before has drained, and this
  // frame's first two vector rows and settings are in.
  task automatic mark_power_blanking(int s, longint first_pixel);
    longint start = line_start(s, -3);
    longint stop = line_start(s, -1);
    if (cycle > start) abort_run("the blanking is too short for the power window");
    wait_cycle(start);
    if (!slot_done[s - 1]) abort_run($sformatf("frame %0d has not drained by the power window", s - 1));
    power_part = POWER_BLANKING;
    wait_cycle(stop);
    power_part = POWER_NONE;
    note($sformatf("power window blanking: cycles %0d to %0d", start, stop));
  endtask

  longint last_line_start = -1;
  int last_line_period = 0;

  // The pass_through run's frame 2 sends its first vector later, so that the
  // settings writes placed around its in_vec_sof find the bus free
  localparam int MODE_WRITE_LEAD = 64;

  // A frame's drivers all end before the next frame starts, so the line
  // period is set for the whole bench frame by frame. The blanking counts
  // the longer of the two line periods where the period changes. After a
  // frame on the line schedule the blanking runs on the schedule's lines,
  // and a scheduled frame starts at the first line of the schedule that
  // its blanking and its first vector rows allow.
  task automatic run_frame(int s);
    int f = slot_frame[s];
    int h = frame_height[f];
    longint early;
    longint first_pixel;
    longint blanking_cycles;
    string timing;

    before_frame(s);

    line_period = slot_period[s];
    early = cycle + 4;
    if (test_name == "pass_through" && s == 2) early += MODE_WRITE_LEAD;
    slot_vector_plan[s] = early;
    first_pixel = early + 2 * ROW_VECTORS + VECTOR_GAP_BUDGET + 128;
    if (s > 0 && slot_scheduled[s - 1]) begin
      int blanking_line = frame_height[slot_frame[s - 1]] - 1 + slot_blanking[s];
      if (slot_scheduled[s]) begin
        slot_first_line[s] = slot_first_line[s - 1] + blanking_line;
        while (line_start(s, 0) < first_pixel) slot_first_line[s]++;
        first_pixel = line_start(s, 0);
      end else if (first_pixel < line_start(s - 1, blanking_line)) begin
        first_pixel = line_start(s - 1, blanking_line);
      end
    end else begin
      blanking_cycles = longint'(slot_blanking[s]) * (line_period > last_line_period ? line_period : last_line_period);
      if (last_line_start >= 0 && first_pixel < last_line_start + blanking_cycles)
        first_pixel = last_line_start + blanking_cycles;
      if (slot_scheduled[s]) schedule_origin = first_pixel;
    end
    slot_first_pixel[s] = first_pixel;
    if (test_name == "pass_through" && !frame_pass_through[f] && first_pixel < pass_through_end)
      pass_through_end = first_pixel;
    timing = slot_scheduled[s] ? $sformatf("%s line %0d", line_schedule, slot_first_line[s])
                               : $sformatf("line period %0d", line_period);
    note($sformatf("frame %0d (case frame %0d) starts: H %0d, penalty %0d, %s, first pixel at cycle %0d%s%s",
                   s, f, h, frame_penalty[f], timing, first_pixel, text_if(slot_late_first[s], ", rows 0 and 1 late"),
                   text_if(frame_pass_through[f], ", pass-through")));

    fork
      drive_vectors(s, early, first_pixel);
      drive_luma(s, first_pixel);
      frame_actions(s, first_pixel);
      if (is_power_slot(s)) mark_power_active(s, first_pixel);
      if (is_power_slot(s) && s > 0) mark_power_blanking(s, first_pixel);
    join

    last_line_start = line_start(s, h - 1);
    last_line_period = line_period;
  endtask

  // registers
  task automatic check_reset_values(string when);
    ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, {"ID ", when});
    ahb_expect(REG_FRAME_HEIGHT, DEFAULT_HEIGHT, 32'hffff_ffff, {"FRAME_HEIGHT ", when});
    ahb_expect(REG_PENALTY, DEFAULT_PENALTY, 32'hffff_ffff, {"PENALTY ", when});
    ahb_expect(REG_CONTROL, 32'h0, 32'hffff_ffff, {"CONTROL ", when});
    ahb_expect(REG_STATUS, 32'h0, ~STATUS_SETTINGS_BUSY, {"STATUS ", when});
    ahb_expect(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, {"BIST_FAIL ", when});
    ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, {"ERROR ", when});
    ahb_expect(REG_MODE, 32'h0, 32'hffff_ffff, {"MODE ", when});
  endtask

  task automatic register_test();
    int heights [11][2] = '{'{16, 24}, '{0, 24}, '{23, 24}, '{24, 24}, '{45, 40}, '{680, 680},
                            '{336, 336}, '{1024, 1024}, '{1080, 1080}, '{1088, 1080}, '{2047, 1080}};
    logic [31:0] penalties [6][2] = '{'{0, 0}, '{31, 31}, '{21, 21}, '{10, 10},
                                      '{32'hffff_ffe0, 0}, '{32'hffff_ffff, 31}};
    logic [31:0] modes [4][2] = '{'{1, 1}, '{0, 0}, '{32'hffff_ffff, 1}, '{32'hffff_fffe, 0}};
    logic [11:0] unmapped [7] = '{12'h020, 12'h024, 12'h100, 12'h804, 12'h808, 12'h81C, 12'hFFC};
    logic [31:0] data;

    note("register test");
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    foreach (heights[i]) begin
      ahb_write(REG_FRAME_HEIGHT, heights[i][0]);
      ahb_expect(REG_FRAME_HEIGHT, heights[i][1], 32'hffff_ffff, $sformatf("FRAME_HEIGHT after writing %0d", heights[i][0]));
    end
    foreach (penalties[i]) begin
      ahb_write(REG_PENALTY, penalties[i][0]);
      ahb_expect(REG_PENALTY, penalties[i][1], 32'hffff_ffff, $sformatf("PENALTY after writing 0x%08h", penalties[i][0]));
    end

    // MODE keeps bit 0 alone, and its other bits read 0
    foreach (modes[i]) begin
      ahb_write(REG_MODE, modes[i][0]);
      ahb_expect(REG_MODE, modes[i][1], 32'hffff_ffff, $sformatf("MODE after writing 0x%08h", modes[i][0]));
    end

    // unmapped addresses and transfers that must change nothing
    ahb_write(REG_FRAME_HEIGHT, 336);
    ahb_write(REG_PENALTY, 10);
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hffff_ffff);
      ahb_expect(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped address");
    end
    ahb_ignored_write(REG_PENALTY, 3, 1'b1, HTRANS_IDLE, 1'b1);
    ahb_ignored_write(REG_PENALTY, 3, 1'b1, HTRANS_BUSY, 1'b1);
    ahb_ignored_write(REG_PENALTY, 3, 1'b0, HTRANS_NONSEQ, 1'b1);
    ahb_ignored_write(REG_PENALTY, 3, 1'b1, HTRANS_NONSEQ, 1'b0);
    ahb_expect(REG_PENALTY, 10, 32'hffff_ffff, "PENALTY after ignored transfers");
    ahb_expect(REG_FRAME_HEIGHT, 336, 32'hffff_ffff, "FRAME_HEIGHT after writes to unmapped addresses");
    ahb_expect(REG_MODE, 32'h0, 32'hffff_ffff, "MODE after writes to unmapped addresses");

    // a byte-sized write still writes the whole register
    ahb_transfer(1'b1, REG_PENALTY, 32'd19, data, HSIZE_BYTE);
    ahb_expect(REG_PENALTY, 19, 32'hffff_ffff, "PENALTY after a byte-sized write");

    // read straight after a write
    ahb_write_read(REG_PENALTY, 32'd12, data);
    if (data !== 32'd12) fail($sformatf("PENALTY read right after writing 12 returns 0x%08h", data));
    ahb_write_read(REG_MODE, MODE_PASS_THROUGH, data);
    if (data !== MODE_PASS_THROUGH) fail($sformatf("MODE read right after writing 1 returns 0x%08h", data));

    // SETTINGS_BUSY follows the transfer
    ahb_write(REG_PENALTY, 32'd7);
    ahb_expect(REG_STATUS, STATUS_SETTINGS_BUSY, STATUS_SETTINGS_BUSY, "STATUS right after a settings write");
    wait_settings_taken(cycle + 1000, "the register test");
    ahb_write(REG_MODE, 32'h0);
    ahb_expect(REG_STATUS, STATUS_SETTINGS_BUSY, STATUS_SETTINGS_BUSY, "STATUS right after a MODE write");
    wait_settings_taken(cycle + 1000, "the register test's MODE write");

    // CONTROL reads 0, writing 0 starts nothing, ERROR clears nothing unset
    ahb_write(REG_CONTROL, 32'h0);
    ahb_expect(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL");
    ahb_write(REG_ERROR, 32'h3);
    ahb_expect(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after clearing");
    repeat (100) @(negedge clk);
    if (bist_done) fail("bist_done high after writing 0 to CONTROL");
    ahb_expect(REG_STATUS, 32'h0, ~STATUS_SETTINGS_BUSY, "STATUS after writing 0 to CONTROL");
    note("register test done");
  endtask

  // Print each block row's latency from the first pixel of line 8R, then the worst of each frame
  function automatic void print_latencies();
    real worst [int];
    int worst_row [int];

    $display("LATENCY frame  row    cycles  line periods");
    foreach (latency_frame[i]) begin
      $display("LATENCY %5d %4d %9d %13.3f", latency_frame[i], latency_row[i], latency_cycles[i], latency_lines[i]);
      if (!worst.exists(latency_frame[i]) || latency_lines[i] > worst[latency_frame[i]]) begin
        worst[latency_frame[i]] = latency_lines[i];
        worst_row[latency_frame[i]] = latency_row[i];
      end
    end
    foreach (worst[s])
      note($sformatf("frame %0d: worst latency %0.3f line periods, at row %0d", s, worst[s], worst_row[s]));
  endfunction

  // end of the run
  task automatic finish_run();
    int last = slot_count - 1;
    longint deadline = line_start(last, frame_height[slot_frame[last]] + LATENCY_LINES) + 2 * ROW_OUTPUTS;

    while (cycle < deadline && (expect_queue.size() > 0 || (out_active && !out_cut))) @(negedge clk);
    if (expect_queue.size() > 0 || (out_active && !out_cut))
      fail($sformatf("output incomplete at cycle %0d: %0d frames waiting", cycle, expect_queue.size() + out_active));

    // nothing more may come out
    wait_cycle(cycle + QUIET_CYCLES);
    for (int s = 0; s < slot_count; s++)
      if (slot_expect_output[s] && !slot_done[s]) fail($sformatf("frame %0d was not output in full", s));
    wait_settings_taken(cycle + 10_000, "the end of the run");

    note($sformatf("%0d frames and %0d block rows checked, %0d mismatches, %0d other errors",
                   frames_checked, rows_checked, mismatches, errors));
    if (open_blocks > 0) note($sformatf("%0d blocks whose output is left open checked for timing alone", open_blocks));
    note($sformatf("PASS_THROUGH_ACTIVE: %0d STATUS reads checked, %0d of them inside the lag and free, %0d at the first two edges after hresetn",
                   active_reads, active_lag_reads, active_fabric_reads));
    if (latency_table) print_latencies();
    note($sformatf("worst latency %0.3f line periods, mean block period %0.2f cycles",
                   worst_latency_lines, sob_interval_count > 0 ? real'(sob_interval_sum) / real'(sob_interval_count) : 0.0));
    if (frames_checked == 0) fail("no frame was checked");
    if (test_name == "workload") begin
      $display("FIGURE block_cycles %0.2f", real'(sob_interval_sum) / real'(sob_interval_count));
      $display("FIGURE latency_line_periods %0.3f", worst_latency_lines);
    end
    checker_armed = 1'b0;
    running = 1'b0;
    #100;
    if (errors == 0 && mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endtask

  // Assert both resets with a falling edge before the first clock edge, so
  // that asynchronous resets act in four-state simulation too.
  initial begin
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // run
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lines=%s", line_schedule));
    test_mode = test_name == "test_mode";
    if (line_schedule != "" && line_schedule != "1080p60")
      abort_run($sformatf("unknown line schedule %s, the bench knows 1080p60", line_schedule));
    latency_table = line_schedule != "" || test_name == "long_lines" || test_name == "longest_line";
    load_cases({case_dir, "/", case_name(), ".hex"});
    configure_run();

    // fabric released first
    repeat (8) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checker_armed = 1'b1;
    note("resets released");
    repeat (8) @(negedge clk);
    if (out_valid || bist_done || bist_fail) fail("core outputs active after reset");
    check_reset_values("after reset");

    if (test_name == "idle") register_test();
    if (test_name == "core_reset") memory_test_alone();
    if (test_name == "bist_faults") memory_fault_sweep();
    if (test_name == "test_mode") memory_test_in_test_mode();

    // the pass-through mode from the first frame on
    if (test_name == "pass_through") begin
      ahb_write(REG_MODE, MODE_PASS_THROUGH);
      ahb_expect(REG_MODE, MODE_PASS_THROUGH, 32'hffff_ffff, "MODE before the first frame");
    end
    if (test_name == "settings_core_reset") core_cut_sweep(slot_frame[0]);
    else write_settings(slot_frame[0]);
    wait_settings_taken(cycle + 10_000, "frame 0");
    if (test_name == "pass_through") expect_active(1'b0, "STATUS with PASS_THROUGH taken before the first frame start");
    slot_settings_ready[0] = 1'b1;

    for (int s = 0; s < slot_count; s++) run_frame(s);
    finish_run();
  end

endmodule
