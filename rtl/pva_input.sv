// Luma input stage

module pva_input
  import pva_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,

  input  logic in_luma_valid,
  input  logic [7:0] in_luma_prev,
  input  logic [7:0] in_luma_next,
  input  logic in_luma_sof,
  input  logic in_luma_sol,

  input  settings_t held_settings,
  input  logic vec_armed,
  input  logic [3:0] ring_flagged,

  output logic frame_start,
  output settings_t frame_settings,
  output logic [1:0] frame_base,
  output logic [1:0] next_frame_base,
  output logic line_begin,
  output logic [10:0] line_index,
  output logic luma_in_frame,
  output logic luma_error,

  output logic word_valid,
  output logic [63:0] word_prev,
  output logic [63:0] word_next,
  output logic [6:0] word_index,
  output logic [10:0] word_line,
  output logic line_end,
  output logic line_full
);

  // Register the stream
  logic pixel_clk;
  logic luma_clk;
  logic luma_enable;
  logic pixel_valid;
  logic pixel_sof;
  logic pixel_sol;
  logic [7:0] pixel_prev;
  logic [7:0] pixel_next;
  logic [9:0] pixel_count;
  logic line_flagged;

  pva_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(in_luma_valid),
    .scan_en(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= in_luma_valid && !flush;
    end
  end

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_sof <= 1'b0;
      pixel_sol <= 1'b0;
    end else begin
      pixel_sof <= in_luma_sof;
      pixel_sol <= in_luma_sol;
    end
  end

  // Load the luma only while the packer may take it: in a line's first nine pixels and in a line whose first word
  // found a flagged ring slot. The count is still the last line's when the second pixel of a line follows its
  // first without a gap, so the cycle after a line mark loads too.
  assign luma_enable = in_luma_valid && (in_luma_sof || in_luma_sol || pixel_valid && (pixel_sof || pixel_sol)
                                         || pixel_count[9:3] == 7'd0 || line_flagged);

  pva_clock_gate u_luma_gate (
    .clk(clk),
    .enable(luma_enable),
    .scan_en(scan_en),
    .gated_clk(luma_clk)
  );

  always_ff @(posedge luma_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_prev <= '0;
      pixel_next <= '0;
    end else begin
      pixel_prev <= in_luma_prev;
      pixel_next <= in_luma_next;
    end
  end

  // Classify the pixel against the frame and line state
  logic synced;
  logic in_frame;
  logic line_open;
  logic [10:0] line_y;

  logic frame_open;
  logic line_mark;
  logic plain_pixel;
  logic [10:0] line_next;
  logic lines_left;
  logic next_line;
  logic line_cut;
  logic line_last_pixel;
  logic pixel_accept;
  logic pixel_error;

  assign frame_open = pixel_valid && pixel_sof && vec_armed;
  assign line_mark = pixel_valid && pixel_sol && !pixel_sof;
  assign plain_pixel = pixel_valid && !pixel_sol && !pixel_sof;
  assign line_next = line_y + 11'd1;
  assign lines_left = in_frame && line_next != frame_settings.height;
  assign next_line = line_mark && lines_left;
  assign line_cut = (frame_open || line_mark) && line_open;
  assign line_last_pixel = plain_pixel && line_open && pixel_count == 10'd1023;
  assign pixel_accept = frame_open || next_line || plain_pixel && line_open;

  // A cut line, a short frame, an extra line and a stray pixel are all errors once synced
  assign pixel_error = line_cut
                    || frame_open && in_frame
                    || line_mark && synced && !lines_left
                    || plain_pixel && synced && !line_open;

  // Clock the frame and line state only on a pixel or a flush, since nothing else moves it
  logic state_clk;

  pva_clock_gate u_state_gate (
    .clk(clk),
    .enable(pixel_valid || flush),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      in_frame <= 1'b0;
      line_open <= 1'b0;
      line_y <= '0;
      pixel_count <= '0;
    end else if (flush) begin
      synced <= 1'b0;
      in_frame <= 1'b0;
      line_open <= 1'b0;
      line_y <= '0;
      pixel_count <= '0;
    end else if (frame_open) begin
      synced <= 1'b1;
      in_frame <= 1'b1;
      line_open <= 1'b1;
      line_y <= '0;
      pixel_count <= 10'd1;
    end else if (next_line) begin
      line_open <= 1'b1;
      line_y <= line_next;
      pixel_count <= 10'd1;
    end else if (line_mark && in_frame) begin
      in_frame <= 1'b0;
      line_open <= 1'b0;
    end else if (plain_pixel && line_open) begin
      pixel_count <= pixel_count + 10'd1;
      if (line_last_pixel) begin
        line_open <= 1'b0;
        in_frame <= lines_left;
      end
    end
  end

  // Copy the settings and the row bases at a frame start
  logic settings_clk;

  pva_clock_gate u_settings_gate (
    .clk(clk),
    .enable(flush || frame_open),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_settings <= '{height: DEFAULT_HEIGHT, penalty: DEFAULT_PENALTY};
      frame_base <= '0;
      next_frame_base <= '0;
    end else if (flush) begin
      frame_settings <= '{height: DEFAULT_HEIGHT, penalty: DEFAULT_PENALTY};
      frame_base <= '0;
      next_frame_base <= '0;
    end else begin
      frame_settings <= held_settings;
      frame_base <= next_frame_base;
      next_frame_base <= next_frame_base + held_settings.height[4:3];
    end
  end

  // Pulse the frame and line marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      line_begin <= 1'b0;
      luma_error <= 1'b0;
    end else begin
      frame_start <= frame_open && !flush;
      line_begin <= (frame_open || next_line) && !flush;
      luma_error <= pixel_error && !flush;
    end
  end

  assign line_index = line_y;
  assign luma_in_frame = in_frame;

  // Record at each line's first word whether any ring slot is flagged. Without a flag the line buffers take no
  // later word of the line, so packing stops after the first word.
  logic pack_needed;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_flagged <= 1'b0;
    end else if (flush) begin
      line_flagged <= 1'b0;
    end else if (word_valid && pixel_count[9:3] == 7'd0) begin
      line_flagged <= |ring_flagged;
    end
  end

  assign pack_needed = frame_open || next_line || pixel_count[9:3] == 7'd0 || line_flagged;

  // Pack eight pixels of each frame into a word, pixel 8w in bits 7:0. Each pixel is written into its own byte
  // rather than shifted in, so only one byte of each frame is clocked a pixel.
  logic [2:0]       pack_slot;
  logic [6:0]       pack_enable;
  logic [6:0][7:0]  pack_prev;
  logic [6:0][7:0]  pack_next;

  assign pack_slot = frame_open || next_line ? 3'd0 : pixel_count[2:0];

  for (genvar slot = 0; slot < 7; slot++) begin : g_pack
    logic pack_clk;

    assign pack_enable[slot] = pixel_accept && pack_needed && pack_slot == 3'(slot);

    pva_clock_gate u_pack_gate (
      .clk(clk),
      .enable(pack_enable[slot]),
      .scan_en(scan_en),
      .gated_clk(pack_clk)
    );

    always_ff @(posedge pack_clk or negedge rst_n) begin
      if (!rst_n) begin
        pack_prev[slot] <= '0;
        pack_next[slot] <= '0;
      end else begin
        pack_prev[slot] <= pixel_prev;
        pack_next[slot] <= pixel_next;
      end
    end
  end

  assign word_valid = plain_pixel && line_open && pixel_count[2:0] == 3'd7;
  assign word_prev = {pixel_prev, pack_prev};
  assign word_next = {pixel_next, pack_next};
  assign word_index = pixel_count[9:3];
  assign word_line = line_y;

  // Report the end of a line, full or cut short
  assign line_end = line_cut || line_last_pixel;
  assign line_full = line_last_pixel;

endmodule
