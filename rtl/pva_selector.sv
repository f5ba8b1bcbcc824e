// Clover-PVA candidate selector

module pva_selector
  import pva_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,

  input  logic frame_start,
  input  logic [7:0] frame_rows,
  input  logic [1:0] frame_base,

  input  logic [3:0][7:0] slot_count,
  input  logic [7:0] rows_due,
  input  logic [1:0] map_phase,
  output logic select_map_req,
  output logic [8:0] select_map_addr,
  input  logic [41:0] label_rdata,

  input  logic row_start,
  input  logic fetch_busy,
  input  logic fetch_parity,
  output logic select_done,
  input  logic sequence_cand_req,
  input  logic [7:0] sequence_cand_addr,

  output logic cand_req,
  output logic cand_write,
  output logic [7:0] cand_addr,
  output logic [63:0] cand_wdata,

  output logic clock_request
);

  localparam int VECTOR_BITS = 13;
  localparam int FIELD_BITS = VECTOR_BITS + 1;
  localparam logic [7:0] LAST_STEP = 8'd129;

  typedef logic [VECTOR_BITS-1:0] packed_vector_t;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DONE
  } state_t;

  function automatic logic [7:0] slot_address(input logic [1:0] slot);
    case (slot)
      2'd0: return 8'd0;
      2'd1: return 8'd43;
      2'd2: return 8'd86;
      default: return 8'd129;
    endcase
  endfunction

  // Follow the luma frame one cycle late, when its base and settings are settled
  logic frame_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= frame_start && !flush;
    end
  end

  // Sequence the rows of the frame
  state_t state;
  logic [7:0] select_row;
  logic row_parity;
  logic rows_past_deadline;
  logic half_free;
  logic row_begin;
  logic [3:0] step_cycle;
  logic [7:0] step;
  logic step_end;

  assign row_parity = frame_base[0] ^ select_row[0];
  assign rows_past_deadline = select_row + 8'd1 < rows_due || rows_due == frame_rows;
  assign half_free = !(fetch_busy && fetch_parity == row_parity);

  // Start a row in phase 3 so that step cycle 1, 5 and 9 fall in the selector's read phase
  assign row_begin = state == WAIT && rows_past_deadline && half_free && map_phase == 2'd3 && !frame_begin;
  assign step_end = state == RUN && step_cycle == 4'd11;
  assign select_done = state == DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      select_row <= '0;
    end else if (flush) begin
      state <= IDLE;
      select_row <= '0;
    end else if (frame_begin) begin
      state <= WAIT;
      select_row <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (row_begin) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (step_end && step == LAST_STEP) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (row_start) begin
            select_row <= select_row + 8'd1;
            state <= select_row + 8'd1 < frame_rows ? WAIT : IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Count steps: step j reads column j and picks the candidates of block j-2
  logic [5:0] column_word;
  logic [1:0] column_position;
  logic step_clk;

  pva_clock_gate u_step_gate (
    .clk(clk),
    .enable(row_begin || state == RUN),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_cycle <= '0;
      step <= '0;
      column_word <= '0;
      column_position <= '0;
    end else if (row_begin) begin
      step_cycle <= '0;
      step <= '0;
      column_word <= '0;
      column_position <= '0;
    end else if (state == RUN) begin
      if (step_end) begin
        step_cycle <= '0;
        step <= step + 8'd1;
        if (column_position == 2'd2) begin
          column_position <= '0;
          column_word <= column_word + 6'd1;
        end else begin
          column_position <= column_position + 2'd1;
        end
      end else begin
        step_cycle <= step_cycle + 4'd1;
      end
    end
  end

  // Read the three vector rows around the selected row, one word each per step
  logic [1:0] middle_slot;
  logic [1:0] read_slot;
  logic up_present;
  logic down_present;
  logic read_row_present;

  assign middle_slot = frame_base + select_row[1:0];
  assign up_present = select_row != 8'd0;
  assign down_present = select_row + 8'd1 != frame_rows;

  always_comb begin
    case (step_cycle[3:2])
      2'd0: begin
        read_slot = middle_slot - 2'd1;
        read_row_present = up_present;
      end
      2'd1: begin
        read_slot = middle_slot;
        read_row_present = 1'b1;
      end
      default: begin
        read_slot = middle_slot + 2'd1;
        read_row_present = down_present;
      end
    endcase
  end

  assign select_map_req = state == RUN && step_cycle[1:0] == 2'd1 && !step[7] && read_row_present;
  assign select_map_addr = {1'b0, slot_address(read_slot) + {2'b00, column_word}};

  // Take the field of the column from the returned word; a block past the row's count is a zero vector, unflagged
  logic [FIELD_BITS-1:0] read_field;
  logic column_missing;
  packed_vector_t read_vector;
  logic read_flag;

  always_comb begin
    case (column_position)
      2'd0: read_field = label_rdata[0 +: FIELD_BITS];
      2'd1: read_field = label_rdata[FIELD_BITS +: FIELD_BITS];
      default: read_field = label_rdata[2*FIELD_BITS +: FIELD_BITS];
    endcase
  end

  assign column_missing = step >= slot_count[read_slot];
  assign read_vector = column_missing ? '0 : read_field[VECTOR_BITS-1:0];
  assign read_flag = !column_missing && read_field[FIELD_BITS-1];

  // Hold a 3x3 window of vectors; the down row shifts in straight from the read
  packed_vector_t [2:0] up_window;
  packed_vector_t [2:0] middle_window;
  packed_vector_t [2:0] down_window;
  packed_vector_t up_incoming;
  packed_vector_t middle_incoming;
  logic middle_incoming_flag;
  logic centre_flag;
  logic right_flag;
  logic incoming_clk;
  logic window_clk;

  pva_clock_gate u_incoming_gate (
    .clk(clk),
    .enable(state == RUN && step_cycle[1:0] == 2'd3 && !step_cycle[3]),
    .scan_en(scan_en),
    .gated_clk(incoming_clk)
  );

  always_ff @(posedge incoming_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_incoming <= '0;
      middle_incoming <= '0;
      middle_incoming_flag <= 1'b0;
    end else if (state == RUN) begin
      if (step_cycle == 4'd3) begin
        up_incoming <= read_vector;
      end
      if (step_cycle == 4'd7) begin
        middle_incoming <= read_vector;
        middle_incoming_flag <= read_flag;
      end
    end
  end

  pva_clock_gate u_window_gate (
    .clk(clk),
    .enable(step_end),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_window <= '0;
      middle_window <= '0;
      down_window <= '0;
      centre_flag <= 1'b0;
      right_flag <= 1'b0;
    end else begin
      up_window <= {up_incoming, up_window[2:1]};
      middle_window <= {middle_incoming, middle_window[2:1]};
      down_window <= {read_vector, down_window[2:1]};
      centre_flag <= right_flag;
      right_flag <= middle_incoming_flag;
    end
  end

  // Pick the candidates in the order centre, left, right, up, down, up-left, up-right, down-left, down-right
  logic pick_active;
  logic left_present;
  logic right_present;
  packed_vector_t centre;
  packed_vector_t neighbour;
  logic neighbour_present;
  packed_vector_t [3:1] cand;
  logic [1:0] extra;
  logic take;
  logic cand_clk;

  assign pick_active = state == RUN && step >= 8'd2;
  assign left_present = step != 8'd2;
  assign right_present = step != LAST_STEP;
  assign centre = middle_window[1];

  always_comb begin
    case (step_cycle)
      4'd1: begin
        neighbour = middle_window[0];
        neighbour_present = left_present;
      end
      4'd2: begin
        neighbour = middle_window[2];
        neighbour_present = right_present;
      end
      4'd3: begin
        neighbour = up_window[1];
        neighbour_present = up_present;
      end
      4'd4: begin
        neighbour = down_window[1];
        neighbour_present = down_present;
      end
      4'd5: begin
        neighbour = up_window[0];
        neighbour_present = up_present && left_present;
      end
      4'd6: begin
        neighbour = up_window[2];
        neighbour_present = up_present && right_present;
      end
      4'd7: begin
        neighbour = down_window[0];
        neighbour_present = down_present && left_present;
      end
      4'd8: begin
        neighbour = down_window[2];
        neighbour_present = down_present && right_present;
      end
      default: begin
        neighbour = centre;
        neighbour_present = 1'b0;
      end
    endcase
  end

  // Untaken candidates hold the centre vector, so comparing with all of them checks only those taken
  assign take = neighbour_present && extra != 2'd3 && neighbour != centre && neighbour != cand[1] && neighbour != cand[2];

  pva_clock_gate u_cand_gate (
    .clk(clk),
    .enable(pick_active && (step_cycle == 4'd0 || take)),
    .scan_en(scan_en),
    .gated_clk(cand_clk)
  );

  always_ff @(posedge cand_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand <= '0;
      extra <= '0;
    end else if (pick_active) begin
      if (step_cycle == 4'd0) begin
        cand <= {3{centre}};
        extra <= '0;
      end else if (take) begin
        cand[extra + 2'd1] <= neighbour;
        extra <= extra + 2'd1;
      end
    end
  end

  // Write the block's candidates and decide bit; the sequencer's reads go first
  logic write_pending;
  logic decided;
  logic [6:0] pick_block;

  assign decided = centre_flag && extra != 2'd0;
  assign pick_block = step[6:0] - 7'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (flush || frame_begin) begin
      write_pending <= 1'b0;
    end else if (pick_active && step_cycle == 4'd8) begin
      write_pending <= 1'b1;
    end else if (!sequence_cand_req) begin
      write_pending <= 1'b0;
    end
  end

  assign cand_req = !flush && (sequence_cand_req || write_pending);
  assign cand_write = !sequence_cand_req;
  assign cand_addr = sequence_cand_req ? sequence_cand_addr : {row_parity, pick_block};
  assign cand_wdata = {11'd0, decided, cand[3], cand[2], cand[1], centre};

  // Ask for the clock from the frame start, and from each row's start until its row is taken
  assign clock_request = flush || frame_start || frame_begin || row_begin || state == RUN || state == DONE && row_start
                      || write_pending;

  // Check the read phase and that a write never outlives its step
  assert property (@(posedge clk) (state == RUN && step_cycle[1:0] != map_phase) !== 1'b1);
  assert property (@(posedge clk) (step_end && write_pending && sequence_cand_req) !== 1'b1);

endmodule
