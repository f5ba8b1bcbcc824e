// Clover-PVA vector store

module pva_vector_store
  import pva_pkg::*;
(
  input  logic clk,
  input  logic map_root_clk,
  input  logic load_root_clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,

  input  logic in_vec_valid,
  input  logic [15:0] in_vec_data,
  input  logic in_vec_flag,
  input  logic in_vec_sof,
  input  logic in_vec_sol,
  input  logic held_pass_through,
  output logic frame_pass_through,

  input  logic frame_start,
  input  logic [7:0] frame_rows,
  input  logic [1:0] frame_base,
  input  logic [1:0] next_frame_base,
  input  logic line_begin,
  input  logic [10:0] line_index,
  input  logic luma_in_frame,

  input  logic bottom_valid,
  input  logic [6:0] bottom_column,
  input  vector_t [7:0] bottom_vectors,

  output logic vec_armed,
  output logic [3:0] ring_flagged,
  output logic vector_error,

  output logic [3:0][7:0] slot_count,
  output logic [7:0] rows_due,
  output logic [1:0] map_phase,
  input  logic select_map_req,
  input  logic [8:0] select_map_addr,
  input  logic sequence_map_req,
  input  logic [8:0] sequence_map_addr,

  output logic label_req,
  output logic label_write,
  output logic [8:0] label_addr,
  output logic [63:0] label_wdata,

  output logic clock_request,
  output logic load_request
);

  // A stored vector is its low 13 bits (x in 7:0, y in 12:8) with the flag above
  localparam int VECTOR_BITS = 13;
  localparam int FIELD_BITS = VECTOR_BITS + 1;
  localparam logic [7:0] FULL_COUNT = 8'd128;

  function automatic logic [7:0] slot_address(input logic [1:0] slot);
    case (slot)
      2'd0: return 8'd0;
      2'd1: return 8'd43;
      2'd2: return 8'd86;
      default: return 8'd129;
    endcase
  endfunction

  // Register the vector stream
  logic vector_valid;
  logic [15:0] vector_data;
  logic vector_flag;
  logic vector_sof;
  logic vector_sol;

  logic vector_clk;

  always_ff @(posedge map_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= in_vec_valid && !flush;
    end
  end

  // Hold the fields between vectors. A partial word can then carry a held field in slots past the row's count,
  // which no reader takes.
  pva_clock_gate u_vector_gate (
    .clk(map_root_clk),
    .enable(in_vec_valid),
    .scan_en(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_data <= '0;
      vector_flag <= 1'b0;
      vector_sof <= 1'b0;
      vector_sol <= 1'b0;
    end else begin
      vector_data <= in_vec_data;
      vector_flag <= in_vec_flag;
      vector_sof <= in_vec_sof;
      vector_sol <= in_vec_sol || in_vec_sof;
    end
  end

  // Clamp x to -64..64 and y to -12..12
  logic signed [7:0] raw_x;
  logic signed [7:0] raw_y;
  logic [7:0] clamped_x;
  logic [4:0] clamped_y;

  assign raw_x = vector_data[7:0];
  assign raw_y = vector_data[15:8];

  always_comb begin
    if (raw_x > 8'sd64) begin
      clamped_x = 8'h40;
    end else if (raw_x < -8'sd64) begin
      clamped_x = 8'hc0;
    end else begin
      clamped_x = raw_x;
    end
    if (raw_y > 8'sd12) begin
      clamped_y = 5'h0c;
    end else if (raw_y < -8'sd12) begin
      clamped_y = 5'h14;
    end else begin
      clamped_y = raw_y[4:0];
    end
  end

  // Store every flag of a pass-through frame as 0, its first vector included, which takes the held mode before the
  // frame's copy of it loads
  logic pass_through;
  logic [FIELD_BITS-1:0] vector_field;

  assign pass_through = vector_sof ? held_pass_through : frame_pass_through;
  assign vector_field = {vector_flag && !pass_through, clamped_y, clamped_x};

  // Follow the luma frame one cycle late, when its base and settings are settled
  logic frame_begin;

  always_ff @(posedge map_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= frame_start && !flush;
    end
  end

  // Decode the deadlines: rows 0 and 1 at the frame start, row R+1 at line 8R
  logic [7:0] line_row;
  logic row_deadline;

  assign line_row = line_index[10:3];
  assign row_deadline = line_begin && line_index[2:0] == 3'd0 && line_row != 8'd0 && {1'b0, line_row} + 9'd1 < {1'b0, frame_rows};

  logic close_valid;
  logic [3:0] close_mask;
  logic [1:0] close_last;
  logic [7:0] close_due;
  logic close_final;
  logic [1:0] deadline_slot;

  assign deadline_slot = frame_base + line_row[1:0] + 2'd1;

  always_ff @(posedge map_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= !flush && (frame_begin || row_deadline);
    end
  end

  // Load the closing slots only at a deadline, since they are read only with close_valid
  logic close_clk;

  pva_clock_gate u_close_gate (
    .clk(map_root_clk),
    .enable(frame_begin || row_deadline),
    .scan_en(scan_en),
    .gated_clk(close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_mask <= '0;
      close_last <= '0;
      close_due <= '0;
      close_final <= 1'b0;
    end else begin
      if (frame_begin) begin
        close_mask <= (4'b0001 << frame_base) | (4'b0001 << (frame_base + 2'd1));
        close_last <= frame_base + 2'd1;
        close_due <= 8'd2;
        close_final <= 1'b0;
      end else begin
        close_mask <= 4'b0001 << deadline_slot;
        close_last <= deadline_slot;
        close_due <= line_row + 8'd2;
        close_final <= line_row + 8'd2 == frame_rows;
      end
    end
  end

  // Track vector rows against the deadlines
  logic [1:0] vector_row;
  logic [1:0] closed_row;
  logic rows_left;
  logic vector_ahead;
  logic row_kept;
  logic row_extra;
  logic [3:0] slot_open;
  logic [3:0] slot_flagged;
  logic [3:0][7:0] count;

  logic vector_active;
  logic row_mark;
  logic frame_pending;
  logic rows_left_next;
  logic next_rows_open;
  logic [1:0] closed_next;
  logic [1:0] mark_row;
  logic row_late;
  logic row_after_last;
  logic row_open;
  logic frame_open;
  logic [3:0] slot_closing;
  logic vector_accept;
  logic vector_drop;
  logic [3:0] short_row;

  assign slot_closing = close_valid ? close_mask : 4'b0000;
  assign closed_next = close_valid ? close_last : closed_row;
  assign rows_left_next = close_valid ? !close_final : rows_left;
  assign vector_active = vector_valid && (vec_armed || vector_sof);
  assign row_mark = vector_active && vector_sol;

  // Take the luma frame start from frame_start, registered at the edge that moves next_frame_base, so that the late
  // test and the base of row 0 agree. Rows 0 and 1 still close two edges later, after frame_begin.
  assign frame_pending = frame_start || frame_begin;
  assign next_rows_open = frame_pending || !rows_left_next && (!luma_in_frame || vector_ahead);

  // Pick the earliest row before its deadline
  always_comb begin
    if (vector_sof) begin
      mark_row = next_frame_base;
    end else if (next_rows_open) begin
      mark_row = closed_next + 2'd2;
    end else begin
      mark_row = closed_next + 2'd1;
    end
  end

  // A mark between the last row's deadline and the end of the luma frame starts nothing and its vectors are dropped
  // without an error, because the slot of the next frame's row 1 still holds a row of this frame.
  assign row_late = vector_sof && (frame_pending || rows_left_next);
  assign row_after_last = !vector_sof && !next_rows_open && !rows_left_next;
  assign row_open = row_mark && !row_late && !row_after_last;
  assign frame_open = row_open && vector_sof;

  assign vector_accept = vector_active && (row_mark ? row_open : row_kept && slot_open[vector_row] && !slot_closing[vector_row]
                                                                && count[vector_row] != FULL_COUNT);
  assign vector_drop = vector_active && !vector_accept && !(row_mark ? row_after_last : row_extra);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      short_row[s] = slot_closing[s] && (!slot_open[s] || count[s] != FULL_COUNT);
    end
  end

  always_ff @(posedge map_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_armed <= 1'b0;
      vector_row <= '0;
      closed_row <= 2'd3;
      rows_left <= 1'b0;
      vector_ahead <= 1'b0;
      row_kept <= 1'b0;
      row_extra <= 1'b0;
      vector_error <= 1'b0;
    end else if (flush) begin
      vec_armed <= 1'b0;
      vector_row <= '0;
      closed_row <= 2'd3;
      rows_left <= 1'b0;
      vector_ahead <= 1'b0;
      row_kept <= 1'b0;
      row_extra <= 1'b0;
      vector_error <= 1'b0;
    end else begin
      if (vector_valid && vector_sof) begin
        vec_armed <= 1'b1;
      end
      if (row_open) begin
        vector_row <= mark_row;
      end
      if (row_mark) begin
        row_kept <= row_open;
        row_extra <= row_after_last;
      end
      if (close_valid) begin
        closed_row <= close_last;
        rows_left <= !close_final;
      end else if (frame_open) begin
        closed_row <= mark_row - 2'd1;
      end
      if (frame_open) begin
        vector_ahead <= 1'b1;
      end else if (frame_start) begin
        vector_ahead <= 1'b0;
      end
      vector_error <= vector_drop || |short_row;
    end
  end

  // Update the four ring slots
  logic slot_clk;

  pva_clock_gate u_slot_gate (
    .clk(map_root_clk),
    .enable(flush || close_valid || row_open || vector_accept),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= '0;
      slot_flagged <= '0;
      count <= '0;
    end else if (flush) begin
      slot_open <= '0;
      slot_flagged <= '0;
      count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_closing[s]) begin
          slot_open[s] <= 1'b0;
          if (!slot_open[s]) begin
            slot_flagged[s] <= 1'b0;
            count[s] <= '0;
          end
        end else if (row_open && mark_row == 2'(s)) begin
          slot_open[s] <= 1'b1;
          slot_flagged[s] <= vector_field[FIELD_BITS-1];
          count[s] <= 8'd1;
        end else if (frame_open) begin
          slot_open[s] <= 1'b0;
        end else if (vector_accept && !row_mark && vector_row == 2'(s)) begin
          slot_flagged[s] <= slot_flagged[s] || vector_field[FIELD_BITS-1];
          count[s] <= count[s] + 8'd1;
        end
      end
    end
  end

  assign ring_flagged = slot_flagged;
  assign slot_count = count;

  // Copy the pass-through mode at each accepted vector frame start
  logic pass_clk;

  pva_clock_gate u_pass_gate (
    .clk(map_root_clk),
    .enable(frame_open),
    .scan_en(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pass_through <= 1'b0;
    end else begin
      frame_pass_through <= held_pass_through;
    end
  end

  // Clock the deadline count and the word position only at deadlines and accepted vectors
  logic mark_clk;

  pva_clock_gate u_mark_gate (
    .clk(map_root_clk),
    .enable(flush || frame_begin || close_valid || row_mark || vector_accept),
    .scan_en(scan_en),
    .gated_clk(mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_due <= '0;
    end else if (flush || frame_begin) begin
      rows_due <= '0;
    end else if (close_valid) begin
      rows_due <= close_due;
    end
  end

  // Pack three vectors a word; a row's last word, a new row or a deadline sends a partial word
  logic [1:0] hold_count;
  logic [5:0] hold_word;
  logic [1:0][FIELD_BITS-1:0] hold_field;
  logic word_full;
  logic word_partial;
  logic word_send;
  logic [2:0][FIELD_BITS-1:0] word_fields;

  assign word_full = vector_accept && !row_mark && (hold_count == 2'd2 || count[vector_row] == FULL_COUNT - 8'd1);
  assign word_partial = hold_count != 2'd0 && (row_mark || slot_closing[vector_row]);
  assign word_send = word_full || word_partial;

  always_comb begin
    word_fields[0] = hold_count == 2'd0 ? vector_field : hold_field[0];
    word_fields[1] = hold_count == 2'd1 ? vector_field : hold_field[1];
    word_fields[2] = vector_field;
  end

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      hold_word <= '0;
    end else if (flush) begin
      hold_count <= '0;
      hold_word <= '0;
    end else if (row_mark) begin
      hold_count <= {1'b0, row_open};
      hold_word <= '0;
    end else if (slot_closing[vector_row]) begin
      hold_count <= '0;
    end else if (word_full) begin
      hold_count <= '0;
      hold_word <= hold_word + 6'd1;
    end else if (vector_accept) begin
      hold_count <= hold_count + 2'd1;
    end
  end

  logic field_clk;

  pva_clock_gate u_field_gate (
    .clk(map_root_clk),
    .enable(vector_accept),
    .scan_en(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_field <= '0;
    end else begin
      if (row_mark || hold_count == 2'd0) begin
        hold_field[0] <= vector_field;
      end else begin
        hold_field[1] <= vector_field;
      end
    end
  end

  // Queue one packed word for the next write cycle
  logic pending_valid;
  logic [7:0] pending_addr;
  logic [3*FIELD_BITS-1:0] pending_data;
  logic vector_write;

  always_ff @(posedge map_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (flush) begin
      pending_valid <= 1'b0;
    end else if (word_send) begin
      pending_valid <= 1'b1;
    end else if (vector_write) begin
      pending_valid <= 1'b0;
    end
  end

  logic pending_clk;

  pva_clock_gate u_pending_gate (
    .clk(map_root_clk),
    .enable(word_send),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_addr <= '0;
      pending_data <= '0;
    end else begin
      pending_addr <= slot_address(vector_row) + {2'b00, hold_word};
      pending_data <= word_fields;
    end
  end

  // Buffer the bottom-line vectors of one block
  logic [1:0] bottom_pending;
  logic [6:0] bottom_block;
  logic [1:0][3:0][VECTOR_BITS-1:0] bottom_buffer;
  logic bottom_write;
  logic bottom_half;

  assign bottom_half = !bottom_pending[0];

  always_ff @(posedge map_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_pending <= '0;
    end else if (flush) begin
      bottom_pending <= '0;
    end else if (bottom_valid) begin
      bottom_pending <= 2'b11;
    end else if (bottom_write) begin
      bottom_pending[bottom_half] <= 1'b0;
    end
  end

  logic bottom_clk;

  assign load_request = bottom_valid;

  pva_clock_gate u_bottom_gate (
    .clk(load_root_clk),
    .enable(bottom_valid),
    .scan_en(scan_en),
    .gated_clk(bottom_clk)
  );

  always_ff @(posedge bottom_clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_block <= '0;
      bottom_buffer <= '0;
    end else begin
      bottom_block <= bottom_column;
      for (int i = 0; i < 8; i++) begin
        bottom_buffer[i / 4][i % 4] <= bottom_vectors[i][VECTOR_BITS-1:0];
      end
    end
  end

  // Share the label map: writes in even cycles, selector reads in phase 1, sequencer reads in phase 3
  logic write_phase;
  logic sequence_grant;
  logic select_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_phase <= '0;
    end else if (flush) begin
      map_phase <= '0;
    end else begin
      map_phase <= map_phase + 2'd1;
    end
  end

  assign write_phase = !map_phase[0];
  assign vector_write = write_phase && pending_valid;
  assign bottom_write = write_phase && !pending_valid && |bottom_pending;
  assign sequence_grant = map_phase == 2'd3 && sequence_map_req;
  assign select_grant = map_phase == 2'd1 && select_map_req;

  // Drive the port from the granted access alone and hold it between accesses, since the macro samples these pins
  // only when enabled and the idle toggling of the phase would otherwise reach its inputs
  assign label_req = !flush && (vector_write || bottom_write || sequence_grant || select_grant);
  assign label_write = vector_write || bottom_write;

  always_comb begin
    label_wdata = '0;
    if (pending_valid) begin
      label_wdata[3*FIELD_BITS-1:0] = pending_data;
    end else begin
      label_wdata[4*VECTOR_BITS-1:0] = bottom_buffer[bottom_half];
    end
  end

  always_comb begin
    if (vector_write) begin
      label_addr = {1'b0, pending_addr};
    end else if (bottom_write) begin
      label_addr = {1'b1, bottom_block, bottom_half};
    end else if (sequence_grant) begin
      label_addr = sequence_map_addr;
    end else begin
      label_addr = select_map_addr;
    end
  end

  // Ask for the clock while a vector or a frame or line mark arrives, a deadline closes or a word waits
  assign clock_request = flush || in_vec_valid || vector_valid || frame_start || frame_begin || line_begin || close_valid
                      || pending_valid || |bottom_pending || bottom_valid || vector_error;

  // Check the write queue bounds
  assert property (@(posedge clk) (word_send && pending_valid && !vector_write) !== 1'b1);
  assert property (@(posedge clk) (bottom_valid && |bottom_pending) !== 1'b1);

endmodule
