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

  initial begin
    #7.3;
    while (running) #HCLK_HALF_NS hclk = ~hclk;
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
      rows = frame_height[f] / 8;
      if (frame_height[f] < 24 || frame_height[f] > 1080 || frame_height[f] % 8 != 0)
        abort_run($sformatf("frame %0d has height %0d", f, frame_height[f]));
      if (frame_penalty[f] < 0 || frame_penalty[f] > 31)
        abort_run($sformatf("frame %0d has penalty %0d", f, frame_penalty[f]));
      if (!in_case(frame_luma[f], longint'(frame_height[f]) * LINE_PIXELS) ||
          !in_case(frame_expected[f], longint'(rows) * (frame_pass_through[f] ? ROW_VECTORS : ROW_OUTPUTS)))
        abort_run($sformatf("frame %0d data out of range", f));

      // walk the vector rows
      pointer = frame_vectors[f];
      frame_vector_error[f] = 1'b0;
      for (int r = 0; r < rows; r++) begin
        logic [31:0] header;
        if (!in_case(pointer, 1)) abort_run($sformatf("frame %0d row %0d out of range", f, r));
        header = case_mem[pointer];
        if ($isunknown(header) || header[31:9] != 0)
          abort_run($sformatf("frame %0d row %0d has header %h", f, r, header));
        if (r == 0 && (header[8] || header[7:0] == 0))
          abort_run($sformatf("frame %0d row 0 must be sent on time and hold a vector", f));
        if (header[8] || header[7:0] != ROW_VECTORS) frame_vector_error[f] = 1'b1;
        pointer += 1 + header[7:0];
      end
      if (!in_case(pointer, 0)) abort_run($sformatf("frame %0d vectors out of range", f));
      note($sformatf("case frame %0d: H %0d, penalty %0d, flags %0d, %0d decided blocks%s%s",
                     f, frame_height[f], frame_penalty[f], frame_flags[f], frame_decided[f],
                     text_if(frame_vector_error[f], ", vector errors"), text_if(frame_pass_through[f], ", pass-through")));
    end
  endtask

  // run plan
  string test_name = "workload";
  string case_dir = "tests/cases";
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
  bit slot_settings_ready [];
  bit slot_settings_at_start [];
  int slot_cut_group [];
  bit slot_expect_output [];
  bit slot_done [];
  bit slot_luma_done [];
  int slot_rows_sent [];
  longint slot_first_pixel [];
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

  // the case file of a run; the fault run and the pass_through run take
  // their frames from the files of the memory test and the workload
  function automatic string case_name();
    if (test_name == "bist_faults") return "bist";
    if (test_name == "pass_through") return "workload";
    return test_name;
  endfunction

  // the pass_through run's slots in the workload's case file
  localparam int PASS_THROUGH_FIRST_FRAME = 2;
  localparam int PASS_THROUGH_SLOTS = 6;
  localparam int PASS_THROUGH_PERIOD = 1200;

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
    slot_settings_ready = new[slot_count];
    slot_settings_at_start = new[slot_count];
    slot_cut_group = new[slot_count];
    slot_expect_output = new[slot_count];
    slot_done = new[slot_count];
    slot_luma_done = new[slot_count];
    slot_rows_sent = new[slot_count];
    slot_first_pixel = new[slot_count];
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
      slot_expect_output[s] = 1'b1;
      slot_settings_ready[s] = 1'b0;
      slot_settings_at_start[s] = 1'b0;
      slot_cut_group[s] = -1;
      slot_done[s] = 1'b0;
      slot_luma_done[s] = 1'b0;
      slot_rows_sent[s] = 0;
      slot_first_pixel[s] = 0;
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
      default: ;
    endcase

    // every frame with its blanking and output, the memory tests, and margin
    watchdog_cycles = 100_000 + 4 * BIST_TIMEOUT;
    if (test_name == "bist_faults") watchdog_cycles += 44 * 20_000;
    for (int s = 0; s < slot_count; s++)
      watchdog_cycles += longint'(frame_height[slot_frame[s]] + slot_blanking[s] + LATENCY_LINES) * slot_period[s];

    note($sformatf("test %s, seed %0d: %0d frames, line period %0d, blanking %0d lines%s%s",
                   test_name, seed, slot_count, line_period, blanking,
                   text_if(luma_gaps, ", luma gaps"), text_if(vector_gaps, ", vector gaps")));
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
    if (hclk_first_rise < 0 || at < hclk_first_rise - 1e-3) return 0;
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

  // output checker
  typedef struct {
    int slot;
    int frame;
    int base;
    int rows;
    longint first_pixel;
    int period;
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
  bit gap_reported = 1'b0;
  longint last_valid_cycle = -1;
  longint last_sob_cycle = -1;
  longint sob_interval_sum = 0;
  longint sob_interval_count = 0;
  real worst_latency_lines = 0.0;
  int rows_checked = 0;
  int frames_checked = 0;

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
                     text_if(out_frame.per_block, ", pass-through")));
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

    // latency from the first pixel of line 8R, sampled one cycle after it is driven
    if (out_pos % ROW_OUTPUTS == 0) begin
      longint reference = out_frame.first_pixel + longint'(8 * row) * out_frame.period + 1;
      real lines = real'(cycle - reference) / real'(out_frame.period);
      gap_reported = 1'b0;
      if (lines > worst_latency_lines) worst_latency_lines = lines;
      if (cycle - reference > longint'(LATENCY_LINES) * out_frame.period)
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
    if (!out_frame.compare) begin
      if ($isunknown(out_vector)) fail($sformatf("frame %0d row %0d block %0d pixel %0d: X on out_vector", out_frame.slot, row, block, pixel));
    end else if (out_vector !== expected) begin
      mismatches++;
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
      note($sformatf("frame %0d row %0d checked, %0d mismatches", out_frame.slot, row, row_mismatches));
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
      luma_wait(first_pixel + longint'(line) * line_period);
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
      longint deadline = r < 2 ? first_pixel : first_pixel + longint'(8 * (r - 1)) * line_period;
      longint start;
      longint budget;

      if (late) start = deadline + LATE_ROW_DELAY;
      else if (r == 0) start = slot_late_first[s] ? first_pixel - first_rows - 32 : early;
      else if (r == 1) start = free_slot;
      else start = first_pixel + longint'(8 * (r - 1) - 1) * line_period + line_end;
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
          rst_n = 1'b1;
          release_reset_with_sof = 1'b0;
          sof_in_reset = release_sof_edge < 3;
          note($sformatf("rst_n released; in_vec_sof at clk edge %0d after the release%s%s", release_sof_edge,
                         text_if(sof_in_reset, ", still in reset"), text_if(!sof_in_reset, ", the core's first cycle out of reset")));
          repeat (release_sof_edge - 1) @(negedge clk);
        end
        in_vec_valid = 1'b1;
        in_vec_data = word[15:0];
        in_vec_flag = word[16];
        in_vec_sof = r == 0 && i == 0;
        in_vec_sol = i == 0;
        if (r == 0 && i == 0) begin
          slot_vector_start[s] = cycle;
          if (rst_n && !sof_in_reset) begin
            expect_queue.push_back('{slot: s, frame: f, base: frame_expected[f], rows: rows,
                                     first_pixel: first_pixel, period: line_period,
                                     compare: slot_short_line[s] < 0, per_block: frame_pass_through[f]});
            frame_mode_due(s, frame_pass_through[f]);
          end
        end
      end
      if (count > 0 && !late && cycle >= deadline)
        fail($sformatf("bench: frame %0d vector row %0d missed its deadline", s, r));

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
    ahb_write(REG_CONTROL, 32'h1);
    start = cycle;
    bist_see_busy("from AHB");
    bist_wait_done(start, "from AHB", bist_duration);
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
  task automatic memory_test_start(bit from_pin, string what, output longint start);
    if (from_pin) begin
      @(negedge clk);
      bist_start = 1'b1;
      note($sformatf("memory test (%s) started from bist_start", what));
    end else begin
      ahb_write(REG_CONTROL, 32'h1);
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
    longint duration;
    logic [31:0] fail_map;

    set_fault(macro, kind);
    what = clover_pva_faults::fault_text();
    note($sformatf("fault set: %s", what));

    // Switch the port checks off only while bist_fail may be high. In Verilator $assertoff acts on every
    // assertion, whatever the scope.
    $assertoff(0, port_checks.a_no_bist_fail);
    memory_test_start(from_pin, what, start);
    bist_wait_done(start, what, duration);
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
    memory_test_start(!from_pin, {"clean, after ", what}, start);
    $asserton(0, port_checks.a_no_bist_fail);
    bist_wait_done(start, {"clean, after ", what}, duration);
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
    longint luma_end = first_pixel + longint'(h - 1) * line_period + LINE_PIXELS;

    case (test_name)
      "core_reset":
        if (s == 0) begin
          int next = slot_frame[1];
          logic [31:0] data;

          // PASS_THROUGH held by the core before the reset, which must clear it
          ahb_write(REG_MODE, MODE_PASS_THROUGH);
          wait_settings_taken(cycle + 1000, "MODE before the first core reset");

          // reset after an even number of settings writes, the last in flight
          wait_mid_row(s, first_pixel + longint'(h - 4) * line_period);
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
          4: pass_through_fabric_reset(s, first_pixel);
          default: ;
        endcase

      "bist":
        if (s == 1) begin
          longint pin_cycle;

          // start from AHB and the pin in one hclk cycle, with output in mid-row
          wait_mid_row(s, first_pixel + longint'(h - 3) * line_period);
          bist_start_both(pin_cycle);
          bist_see_busy("AHB and pin");
          bist_wait_done(pin_cycle, "AHB and pin", bist_duration);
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
    fabric_pulse_after_error(ERROR_VECTOR, first_pixel + longint'(frame_height[f] / 2) * line_period);
    wait_cycle(first_pixel + longint'(frame_height[f] / 2) * line_period);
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
    wait_cycle(first_pixel + longint'(POWER_END_LINE + 4) * line_period);
    ahb_write(REG_MODE, 32'h0);
    ahb_write(REG_FRAME_HEIGHT, frame_height[slot_frame[s + 1]]);
    ahb_expect(REG_MODE, 32'h0, 32'hffff_ffff, "MODE after clearing PASS_THROUGH");
    wait_settings_taken(first_pixel + longint'(frame_height[slot_frame[s]]) * line_period, "the cleared mode");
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
    wait_mid_row(s, first_pixel + longint'(h - 3) * line_period);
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
    wait_mid_row(s, first_pixel + longint'(h - 3) * line_period);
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
      wait_cycle(pin_cycle + 2000);
      ahb_write(REG_CONTROL, 32'h1);
      note("BIST_START written while the test runs");
      bist_wait_done(pin_cycle, "pin, AHB start ignored", duration);
      if (duration > bist_duration + BIST_JITTER || duration + BIST_JITTER < bist_duration)
        fail($sformatf("memory test took %0d cycles, the first %0d", duration, bist_duration));
      bist_check_result("the memory test from the pin");
      @(negedge clk);
      bist_start = 1'b0;

      // a core reset stops a running test
      ahb_write(REG_CONTROL, 32'h1);
      start = cycle;
      wait_cycle(start + 1000);
      if (bist_done) fail("bist_done high 1000 cycles into a memory test");
      ahb_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, "STATUS during the memory test");
      core_reset_assert("during the memory test");
      repeat (20) @(negedge clk);
      core_reset_release();
      wait_cycle(cycle + 200);
      if (bist_done || bist_fail) fail("memory test not stopped by rst_n");
      ahb_expect(REG_STATUS, 32'h0, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, "STATUS after rst_n stopped the test");

      // a stuck read data bit in u_cost_mem, then a clean test
      check_fault_models();
      memory_fault_test(9, clover_pva_faults::READ_DATA_FAULT, 1'b1);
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
    if (test_name == "random_mix") register_traffic(first_pixel + longint'(h - 2) * line_period);

    // the next frame's settings while this one runs
    if (settings_mid_frame && s + 1 < slot_count && !slot_settings_ready[s + 1]) begin
      wait_cycle(first_pixel + longint'(h / 2) * line_period + 100);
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
    longint start = first_pixel + longint'(POWER_FIRST_LINE) * line_period;
    longint stop = first_pixel + longint'(POWER_END_LINE) * line_period;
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
    longint start = first_pixel - 3 * longint'(line_period);
    longint stop = first_pixel - longint'(line_period);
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
  // the longer of the two line periods where the period changes.
  task automatic run_frame(int s);
    int f = slot_frame[s];
    int h = frame_height[f];
    longint early;
    longint first_pixel;
    longint blanking_cycles;

    before_frame(s);

    line_period = slot_period[s];
    early = cycle + 4;
    if (test_name == "pass_through" && s == 2) early += MODE_WRITE_LEAD;
    slot_vector_plan[s] = early;
    first_pixel = early + 2 * ROW_VECTORS + VECTOR_GAP_BUDGET + 128;
    blanking_cycles = longint'(slot_blanking[s]) * (line_period > last_line_period ? line_period : last_line_period);
    if (last_line_start >= 0 && first_pixel < last_line_start + blanking_cycles)
      first_pixel = last_line_start + blanking_cycles;
    slot_first_pixel[s] = first_pixel;
    if (test_name == "pass_through" && !frame_pass_through[f] && first_pixel < pass_through_end)
      pass_through_end = first_pixel;
    note($sformatf("frame %0d (case frame %0d) starts: H %0d, penalty %0d, line period %0d, first pixel at cycle %0d%s%s",
                   s, f, h, frame_penalty[f], line_period, first_pixel, text_if(slot_late_first[s], ", rows 0 and 1 late"),
                   text_if(frame_pass_through[f], ", pass-through")));

    fork
      drive_vectors(s, early, first_pixel);
      drive_luma(s, first_pixel);
      frame_actions(s, first_pixel);
      if (is_power_slot(s)) mark_power_active(s, first_pixel);
      if (is_power_slot(s) && s > 0) mark_power_blanking(s, first_pixel);
    join

    last_line_start = first_pixel + longint'(h - 1) * line_period;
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

  // end of the run
  task automatic finish_run();
    int last = slot_count - 1;
    longint deadline = slot_first_pixel[last] +
                       longint'(frame_height[slot_frame[last]] + LATENCY_LINES) * line_period + 2 * ROW_OUTPUTS;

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
    note($sformatf("PASS_THROUGH_ACTIVE: %0d STATUS reads checked, %0d of them inside the lag and free, %0d at the first two edges after hresetn",
                   active_reads, active_lag_reads, active_fabric_reads));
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

    // the pass-through mode from the first frame on
    if (test_name == "pass_through") begin
      ahb_write(REG_MODE, MODE_PASS_THROUGH);
      ahb_expect(REG_MODE, MODE_PASS_THROUGH, 32'hffff_ffff, "MODE before the first frame");
    end
    write_settings(slot_frame[0]);
    wait_settings_taken(cycle + 10_000, "frame 0");
    if (test_name == "pass_through") expect_active(1'b0, "STATUS with PASS_THROUGH taken before the first frame start");
    slot_settings_ready[0] = 1'b1;

    for (int s = 0; s < slot_count; s++) run_frame(s);
    finish_run();
  end

endmodule
