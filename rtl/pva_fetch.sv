// Window line fetch

module pva_fetch
  import pva_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,

  input  logic slot_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_t block,
  input  row_t row_info,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0] read_request,
  output logic [7:0][9:0] read_address,
  input  logic [7:0][63:0] lb_rdata,

  output logic [3:1] repeated,
  output logic repeated_load,

  output logic window_valid,
  output logic [1:0] window_lane,
  output logic [3:0] window_line,
  output logic [9:0][7:0] window_prev,
  output logic [9:0][7:0] window_next,

  output logic clock_request
);

  // Describe the alignment of one frame's window line
  typedef struct packed {
    logic [1:0] line_low;
    logic [4:0] rotate;
    logic edge_left;
    logic edge_right;
    logic [3:0] edge_count;
  } align_t;

  typedef struct packed {
    logic [4:0] slot;
    logic [6:0] first_word;
    logic [1:0] span;
    align_t align;
  } frame_read_t;

  typedef struct packed {
    logic [1:0] lane;
    logic [3:0] line;
  } tag_t;

  typedef struct packed {
    logic read;
    tag_t tag;
  } plan_t;

  // Plan the reads of a block's 64 cycles
  // Lane i reads lines 0 and 2 to 8 in cycle 2i of pixel rows 0 to 7. Lines 1 and 9 must fall between two
  // reads of their own lane, so they take odd cycles of pixel rows 0, 1 and 7. The other odd cycles are
  // left to the line buffer writes.
  function automatic plan_t schedule(input logic [5:0] cycle);
    logic [2:0] pixel_row;
    logic [2:0] phase;
    plan_t plan;
    pixel_row = cycle[5:3];
    phase = cycle[2:0];
    if (!phase[0]) begin
      plan.read = 1'b1;
      plan.tag.lane = phase[2:1];
      plan.tag.line = pixel_row == 3'd0 ? 4'd0 : {1'b0, pixel_row} + 4'd1;
    end else if (pixel_row == 3'd7) begin
      plan.read = 1'b1;
      plan.tag.lane = phase[2:1];
      plan.tag.line = 4'd9;
    end else begin
      plan.read = pixel_row == 3'd0 && phase == 3'd1 || pixel_row == 3'd1 && phase != 3'd7;
      plan.tag.lane = pixel_row == 3'd0 ? 2'd0 : phase[2:1] + 2'd1;
      plan.tag.line = 4'd1;
    end
    return plan;
  endfunction

  // Count the block's 64 read cycles from its slot start, planning each cycle one ahead
  logic slot_active;
  logic [5:0] slot_cycle;
  plan_t planned;
  logic [1:0] frame_slot;
  logic [10:0] last_line;
  logic [5:0] read_cycle;
  tag_t read_tag;
  logic read_now;
  logic valid_clk;

  assign read_cycle = slot_start ? 6'd0 : slot_cycle;

  // Find the lanes whose candidate repeats c0. The selector fills the candidates that it does not take with c0 and
  // takes only vectors unlike c0 and each other, so a candidate equals an earlier one only when it equals c0. Such a
  // lane gets no window lines, and the cost array takes lane 0's cost in its place.
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      repeated[k] = block.cand[k] == block.cand[0];
    end
  end

  function automatic plan_t skip_repeated(input plan_t plan, input logic [3:1] lanes);
    logic [3:0] skip;
    plan_t result;
    skip = {lanes, 1'b0};
    result = plan;
    result.read = plan.read && !skip[plan.tag.lane];
    return result;
  endfunction

  // Clock the read counter only for a decided block's slot
  logic count_clk;

  pva_clock_gate u_count_gate (
    .clk(clk),
    .enable(flush || (slot_start ? block.decided : slot_active)),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_cycle <= '0;
      planned <= '0;
    end else if (flush) begin
      slot_active <= 1'b0;
      slot_cycle <= '0;
      planned <= '0;
    end else if (slot_start ? block.decided : slot_active) begin
      slot_active <= read_cycle != 6'd63;
      slot_cycle <= read_cycle + 6'd1;
      planned <= skip_repeated(schedule(read_cycle + 6'd1), repeated);
    end
  end

  // Hand the block's repeats to the cost array in the cycle before its compare stage takes pixel 0 (S + D_COST - 2),
  // while the block is still presented
  localparam logic [5:0] REPEAT_CYCLE = 6'(D_COST - 3);

  assign repeated_load = slot_active && slot_cycle == REPEAT_CYCLE;

  // Cycle 0 reads line 0 of lane 0, which is the all-zero tag and never a repeat
  assign read_tag = slot_start ? '0 : planned.tag;
  assign read_now = slot_start ? block.decided : slot_active && planned.read;

  // Hold the row's frame and height, since the next row may begin before the block's last reads. Only a decided
  // block's reads place a window, so an undecided block leaves them as they are.
  logic row_clk;

  pva_clock_gate u_row_gate (
    .clk(clk),
    .enable(slot_start && block.decided),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot <= '0;
      last_line <= '0;
    end else begin
      frame_slot <= row_info.frame_slot[4:3];
      last_line <= row_info.height - 11'd1;
    end
  end

  // Displace the window by a = v >>> 1 in the previous frame and e = v - a in the next
  logic signed [7:0] vector_x;
  logic signed [7:0] vector_y;
  logic signed [7:0] prev_x;
  logic signed [7:0] prev_y;
  logic signed [7:0] next_x;
  logic signed [7:0] next_y;
  logic signed [11:0] line_base;
  logic signed [11:0] column_base;

  assign vector_x = block.cand[read_tag.lane][7:0];
  assign vector_y = block.cand[read_tag.lane][15:8];
  assign prev_x = vector_x >>> 1;
  assign prev_y = vector_y >>> 1;
  assign next_x = (vector_x + 8'sd1) >>> 1;
  assign next_y = (vector_y + 8'sd1) >>> 1;
  assign line_base = $signed({1'b0, block.row, 3'd0}) + $signed({8'd0, read_tag.line}) - 12'sd1;
  assign column_base = $signed({2'b00, block.column, 3'd0}) - 12'sd1;

  logic a_clk;
  logic a_valid;
  tag_t a_tag;
  logic signed [11:0] a_prev_line;
  logic signed [11:0] a_next_line;
  logic signed [11:0] a_prev_column;
  logic signed [11:0] a_next_column;

  pva_clock_gate u_a_gate (
    .clk(clk),
    .enable(read_now),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= read_now && !flush;
    end
  end

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_tag <= '0;
      a_prev_line <= '0;
      a_next_line <= '0;
      a_prev_column <= '0;
      a_next_column <= '0;
    end else begin
      a_tag <= read_tag;
      a_prev_line <= line_base - 12'(prev_y);
      a_next_line <= line_base + 12'(next_y);
      a_prev_column <= column_base - 12'(prev_x);
      a_next_column <= column_base + 12'(next_x);
    end
  end

  // Clamp the line and the columns to the picture
  function automatic frame_read_t place(input logic signed [11:0] line, input logic signed [11:0] column,
                                        input logic [10:0] last, input logic [1:0] base);
    frame_read_t result;
    logic [4:0] clamped;
    logic signed [8:0] first;
    logic signed [8:0] final_word;
    logic signed [11:0] right_count;

    if (line < 0) begin
      clamped = '0;
    end else if (line > $signed({1'b0, last})) begin
      clamped = last[4:0];
    end else begin
      clamped = line[4:0];
    end

    first = column[11:3];
    final_word = 9'((column + 12'sd9) >>> 3);
    if (first < 0) begin
      first = '0;
    end else if (first > 9'sd127) begin
      first = 9'sd127;
    end
    if (final_word < 0) begin
      final_word = '0;
    end else if (final_word > 9'sd127) begin
      final_word = 9'sd127;
    end

    right_count = 12'sd1024 - column;

    result.slot = {base + clamped[4:3], clamped[2:0]};
    result.first_word = first[6:0];
    result.span = 2'(final_word - first);
    result.align.line_low = clamped[1:0];
    result.align.rotate = column[4:0] + {clamped[1:0], 3'd0};
    result.align.edge_left = column < 0;
    result.align.edge_right = column > 12'sd1014;
    if (column < -12'sd9) begin
      result.align.edge_count = 4'd10;
    end else if (column < 0) begin
      result.align.edge_count = 4'(-column);
    end else if (right_count < 0) begin
      result.align.edge_count = 4'd0;
    end else begin
      result.align.edge_count = right_count[3:0];
    end
    return result;
  endfunction

  logic b_clk;
  logic b_valid;
  tag_t b_tag;
  frame_read_t b_prev;
  frame_read_t b_next;

  pva_clock_gate u_b_gate (
    .clk(clk),
    .enable(a_valid),
    .scan_en(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid && !flush;
    end
  end

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_tag <= '0;
      b_prev <= '0;
      b_next <= '0;
    end else begin
      b_tag <= a_tag;
      b_prev <= place(a_prev_line, a_prev_column, last_line, frame_slot);
      b_next <= place(a_next_line, a_next_column, last_line, frame_slot);
    end
  end

  // Request the two or three words of each frame
  // Word w of line L sits in bank (L + w) mod 4, so the words of one window line never share a bank.
  function automatic logic [3:0] bank_enable(input logic [1:0] first_bank, input logic [1:0] span);
    logic [1:0] offset;
    logic [3:0] enable;
    for (int q = 0; q < 4; q++) begin
      offset = 2'(q) - first_bank;
      enable[q] = offset <= span;
    end
    return enable;
  endfunction

  function automatic logic [3:0][9:0] bank_address(input logic [1:0] first_bank, input logic [4:0] slot,
                                                   input logic [6:0] first_word);
    logic [1:0] offset;
    logic carry;
    logic [3:0][9:0] address;
    for (int q = 0; q < 4; q++) begin
      offset = 2'(q) - first_bank;
      carry = {1'b0, first_word[1:0]} + {1'b0, offset} > 3'd3;
      address[q] = {slot, first_word[6:2] + {4'd0, carry}};
    end
    return address;
  endfunction

  logic [1:0] prev_first_bank;
  logic [1:0] next_first_bank;

  assign prev_first_bank = b_prev.align.line_low + b_prev.first_word[1:0];
  assign next_first_bank = b_next.align.line_low + b_next.first_word[1:0];
  assign read_request = b_valid ? {bank_enable(next_first_bank, b_next.span), bank_enable(prev_first_bank, b_prev.span)} : 8'd0;
  assign read_address = {bank_address(next_first_bank, b_next.slot, b_next.first_word),
                         bank_address(prev_first_bank, b_prev.slot, b_prev.first_word)};

  // Carry the alignment to the cycle the read data lands in the capture registers
  localparam int ALIGN_DELAY = 3;

  logic [ALIGN_DELAY-1:0] delay_clk;
  logic [ALIGN_DELAY-1:0] delay_valid;
  tag_t [ALIGN_DELAY-1:0] delay_tag;
  align_t [ALIGN_DELAY-1:0] delay_prev;
  align_t [ALIGN_DELAY-1:0] delay_next;

  // Clock the valid flags only while a read is on its way
  pva_clock_gate u_valid_gate (
    .clk(clk),
    .enable(read_now || a_valid || b_valid || |delay_valid),
    .scan_en(scan_en),
    .gated_clk(valid_clk)
  );

  for (genvar d = 0; d < ALIGN_DELAY; d++) begin : g_delay
    logic stage_enable;
    tag_t stage_tag;
    align_t stage_prev;
    align_t stage_next;
    logic valid;
    tag_t tag;
    align_t prev;
    align_t next;

    if (d == 0) begin : g_first
      assign stage_enable = b_valid;
      assign stage_tag = b_tag;
      assign stage_prev = b_prev.align;
      assign stage_next = b_next.align;
    end else begin : g_later
      assign stage_enable = delay_valid[d-1];
      assign stage_tag = delay_tag[d-1];
      assign stage_prev = delay_prev[d-1];
      assign stage_next = delay_next[d-1];
    end

    pva_clock_gate u_delay_gate (
      .clk(clk),
      .enable(stage_enable),
      .scan_en(scan_en),
      .gated_clk(delay_clk[d])
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_enable && !flush;
      end
    end

    always_ff @(posedge delay_clk[d] or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        prev <= '0;
        next <= '0;
      end else begin
        tag <= stage_tag;
        prev <= stage_prev;
        next <= stage_next;
      end
    end

    assign delay_valid[d] = valid;
    assign delay_tag[d] = tag;
    assign delay_prev[d] = prev;
    assign delay_next[d] = next;
  end

  // Rotate the four banks' 32 pixels to the window and fill clamped pixels with the edge pixel
  function automatic logic [9:0][7:0] align_line(input logic [3:0][63:0] banks, input align_t align);
    logic [31:0][7:0] pixels;
    logic [24:0][7:0] by16;
    logic [16:0][7:0] by8;
    logic [12:0][7:0] by4;
    logic [10:0][7:0] by2;
    logic [9:0][7:0] by1;
    logic [7:0] left_pixel;
    logic [7:0] right_pixel;
    logic [1:0] right_bank;
    logic [9:0][7:0] window;

    pixels = banks;
    for (int j = 0; j < 25; j++) begin
      by16[j] = align.rotate[4] ? pixels[(j + 16) % 32] : pixels[j];
    end
    for (int j = 0; j < 17; j++) begin
      by8[j] = align.rotate[3] ? by16[j + 8] : by16[j];
    end
    for (int j = 0; j < 13; j++) begin
      by4[j] = align.rotate[2] ? by8[j + 4] : by8[j];
    end
    for (int j = 0; j < 11; j++) begin
      by2[j] = align.rotate[1] ? by4[j + 2] : by4[j];
    end
    for (int j = 0; j < 10; j++) begin
      by1[j] = align.rotate[0] ? by2[j + 1] : by2[j];
    end

    right_bank = align.line_low - 2'd1;
    left_pixel = banks[align.line_low][7:0];
    right_pixel = banks[right_bank][63:56];
    for (int m = 0; m < 10; m++) begin
      if (align.edge_left && 4'(m) < align.edge_count) begin
        window[m] = left_pixel;
      end else if (align.edge_right && 4'(m) >= align.edge_count) begin
        window[m] = right_pixel;
      end else begin
        window[m] = by1[m];
      end
    end
    return window;
  endfunction

  assign window_valid = delay_valid[ALIGN_DELAY-1];
  assign window_lane = delay_tag[ALIGN_DELAY-1].lane;
  assign window_line = delay_tag[ALIGN_DELAY-1].line;
  assign window_prev = align_line(lb_rdata[3:0], delay_prev[ALIGN_DELAY-1]);
  assign window_next = align_line(lb_rdata[7:4], delay_next[ALIGN_DELAY-1]);

  // Ask for the clock from a decided block's slot start until its last window line leaves
  assign clock_request = flush || slot_start && block.decided || slot_active || a_valid || b_valid || |delay_valid;

  // Check that a block's reads end before the next block's begin
  assert property (@(posedge clk) !(slot_start && slot_active));

endmodule
