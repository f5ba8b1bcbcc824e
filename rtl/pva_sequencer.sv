// Clover-PVA row and block sequencer

module pva_sequencer
  import pva_pkg::*;
(
  input  logic clk,
  input  logic load_root_clk,
  input  logic row_root_clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,

  input  logic frame_start,
  input  settings_t frame_settings,
  input  logic [1:0] frame_base,
  input  logic line_stored,
  input  logic [10:0] stored_index,

  input  logic select_done,
  output logic fetch_busy,
  output logic fetch_parity,
  output logic sequence_cand_req,
  output logic [7:0] sequence_cand_addr,
  input  logic [52:0] cand_rdata,

  input  logic [3:0][7:0] slot_count,
  input  logic [1:0] map_phase,
  output logic sequence_map_req,
  output logic [8:0] sequence_map_addr,
  input  logic [51:0] label_rdata,

  output logic row_start,
  output row_t row_info,
  output logic slot_start,
  output block_t block,

  output logic load_request,
  output logic row_request
);

  localparam int VECTOR_BITS = 13;
  localparam int FIELD_BITS = VECTOR_BITS + 1;
  localparam int CAND_BITS = 4 * VECTOR_BITS + 1;
  localparam logic [5:0] LEAD_LAST = 6'(ROW_LEAD - 1);
  localparam logic [5:0] SLOT_LAST = 6'(SLOT_CYCLES - 1);
  localparam logic [6:0] LAST_COLUMN = 7'(BLOCKS_PER_ROW - 1);

  typedef logic [VECTOR_BITS-1:0] packed_vector_t;

  function automatic vector_t widen(input packed_vector_t value);
    return {{(16 - VECTOR_BITS){value[VECTOR_BITS-1]}}, value};
  endfunction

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
  logic [7:0] next_row;
  logic [10:0] lines_stored;
  logic [10:0] line_target;
  logic row_busy;
  logic lines_ready;
  logic start;

  always_ff @(posedge row_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= frame_start && !flush;
    end
  end

  // Start row R once line min(8R+14, H-1) is stored, the row before has left the fetch and row R is selected
  assign lines_ready = lines_stored >= line_target || lines_stored >= frame_settings.height;
  assign start = select_done && lines_ready && !row_busy && !frame_start && !frame_begin;

  // Clock the frame counters only when they load
  logic count_clk;

  pva_clock_gate u_count_gate (
    .clk(load_root_clk),
    .enable(flush || frame_begin || line_stored || start),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
      lines_stored <= '0;
      line_target <= '0;
    end else if (flush || frame_begin) begin
      next_row <= '0;
      lines_stored <= '0;
      line_target <= 11'd15;
    end else begin
      if (line_stored) begin
        lines_stored <= stored_index + 11'd1;
      end
      if (start) begin
        next_row <= next_row + 8'd1;
        line_target <= line_target + 11'd8;
      end
    end
  end

  // Load the row at its start
  logic row_clk;

  pva_clock_gate u_row_gate (
    .clk(load_root_clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_info <= '0;
    end else begin
      row_info.row <= next_row;
      row_info.first_row <= next_row == 8'd0;
      row_info.last_row <= next_row + 8'd1 == frame_settings.height[10:3];
      row_info.frame_slot <= {frame_base, 3'd0};
      row_info.height <= frame_settings.height;
      row_info.penalty <= frame_settings.penalty;
    end
  end

  // Time the row: ROW_LEAD cycles of lead, then 128 slots of 64 cycles
  logic lead;
  logic [5:0] cycle;
  logic [6:0] column;
  logic [6:0] next_block;
  logic slot_load;
  logic row_end;

  assign row_end = row_busy && !lead && cycle == SLOT_LAST && column == LAST_COLUMN;

  // Decode the slot load a cycle early, since it enables every descriptor register
  always_ff @(posedge row_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy <= 1'b0;
      lead <= 1'b0;
      cycle <= '0;
      slot_load <= 1'b0;
      row_start <= 1'b0;
      slot_start <= 1'b0;
    end else if (flush) begin
      row_busy <= 1'b0;
      lead <= 1'b0;
      cycle <= '0;
      slot_load <= 1'b0;
      row_start <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      slot_load <= row_busy && (lead ? cycle == LEAD_LAST - 6'd1 : cycle == SLOT_LAST - 6'd1 && column != LAST_COLUMN);
      row_start <= start;
      slot_start <= slot_load;
      if (start) begin
        row_busy <= 1'b1;
        lead <= 1'b1;
        cycle <= '0;
      end else if (row_end) begin
        row_busy <= 1'b0;
      end else if (slot_load) begin
        lead <= 1'b0;
        cycle <= '0;
      end else if (row_busy) begin
        cycle <= cycle + 6'd1;
      end
    end
  end

  assign fetch_busy = row_busy;
  assign fetch_parity = row_info.frame_slot[3] ^ row_info.row[0];

  // Read the candidate words: blocks 0 and 1 in the lead, block b+2 in slot b
  logic cand_lead_first;
  logic cand_lead_second;
  logic cand_slot_read;
  logic [6:0] cand_block;

  assign cand_lead_first = row_busy && lead && cycle == 6'd1;
  assign cand_lead_second = row_busy && lead && cycle == 6'd5;
  assign cand_slot_read = row_busy && !lead && cycle == 6'd1 && column < LAST_COLUMN - 7'd1;
  assign cand_block = lead ? {6'd0, cand_lead_second} : column + 7'd2;
  assign sequence_cand_req = cand_lead_first || cand_lead_second || cand_slot_read;
  assign sequence_cand_addr = {fetch_parity, cand_block};

  // Ask for the row clock from a frame or row start until the row's last slot and its reads are done
  assign row_request = flush || frame_start || frame_begin || start || row_busy || row_start || slot_load || slot_start
                    || read_index != 2'd3 || |return_valid;

  // Read the upper block's bottom line and the lower block vector of the next block in phase 3
  logic [1:0] read_index;
  logic read_grant;
  logic [1:0] return_valid;
  logic [1:0][1:0] return_index;
  logic [5:0] next_word;
  logic [1:0] next_position;
  logic [1:0] lower_slot;

  assign lower_slot = row_info.frame_slot[4:3] + row_info.row[1:0] + 2'd1;
  assign sequence_map_req = read_index != 2'd3;
  assign read_grant = sequence_map_req && map_phase == 2'd3;

  always_comb begin
    case (read_index)
      2'd0: sequence_map_addr = {1'b1, next_block, 1'b0};
      2'd1: sequence_map_addr = {1'b1, next_block, 1'b1};
      default: sequence_map_addr = {1'b0, slot_address(lower_slot) + {2'b00, next_word}};
    endcase
  end

  always_ff @(posedge row_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 2'd3;
      return_valid <= '0;
      return_index <= '0;
    end else if (flush) begin
      read_index <= 2'd3;
      return_valid <= '0;
      return_index <= '0;
    end else begin
      if (start || slot_load && (lead || column != LAST_COLUMN - 7'd1)) begin
        read_index <= 2'd0;
      end else if (read_grant) begin
        read_index <= read_index + 2'd1;
      end
      return_valid <= {return_valid[0], read_grant};
      if (read_grant || |return_valid) begin
        return_index <= {return_index[0], read_index};
      end
    end
  end

  // Stage the next block's upper and lower vectors as they return
  packed_vector_t [7:0] upper_stage;
  packed_vector_t lower_stage;
  packed_vector_t lower_field;
  logic lower_missing;

  always_comb begin
    case (next_position)
      2'd0: lower_field = label_rdata[0 +: VECTOR_BITS];
      2'd1: lower_field = label_rdata[FIELD_BITS +: VECTOR_BITS];
      default: lower_field = label_rdata[2*FIELD_BITS +: VECTOR_BITS];
    endcase
  end

  assign lower_missing = row_info.last_row || {1'b0, next_block} >= slot_count[lower_slot];

  logic stage_clk;

  pva_clock_gate u_stage_gate (
    .clk(load_root_clk),
    .enable(return_valid[1]),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_stage <= '0;
      lower_stage <= '0;
    end else begin
      case (return_index[1])
        2'd0: begin
          for (int i = 0; i < 4; i++) begin
            upper_stage[i] <= label_rdata[VECTOR_BITS*i +: VECTOR_BITS];
          end
        end
        2'd1: begin
          for (int i = 0; i < 4; i++) begin
            upper_stage[4 + i] <= label_rdata[VECTOR_BITS*i +: VECTOR_BITS];
          end
        end
        default: begin
          lower_stage <= lower_missing ? '0 : lower_field;
        end
      endcase
    end
  end

  // Step the block pointers; block 0 waits in the right-hand registers during the lead
  logic [CAND_BITS-1:0] left_word;
  logic [CAND_BITS-1:0] centre_word;
  logic [CAND_BITS-1:0] right_word;
  packed_vector_t [7:0] upper;
  packed_vector_t lower;
  logic pointer_clk;
  logic descriptor_clk;
  logic right_load;

  pva_clock_gate u_pointer_gate (
    .clk(load_root_clk),
    .enable(start || slot_load),
    .scan_en(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      next_block <= '0;
      next_word <= '0;
      next_position <= '0;
    end else if (start) begin
      next_block <= '0;
      next_word <= '0;
      next_position <= '0;
    end else if (slot_load) begin
      column <= next_block;
      next_block <= next_block + 7'd1;
      if (next_position == 2'd2) begin
        next_position <= '0;
        next_word <= next_word + 6'd1;
      end else begin
        next_position <= next_position + 2'd1;
      end
    end
  end

  assign right_load = row_busy && lead && cycle == 6'd3;

  pva_clock_gate u_descriptor_gate (
    .clk(load_root_clk),
    .enable(slot_load || right_load),
    .scan_en(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_word <= '0;
      centre_word <= '0;
      right_word <= '0;
      upper <= '0;
      lower <= '0;
    end else if (slot_load) begin
      left_word <= centre_word;
      centre_word <= right_word;
      right_word <= cand_rdata;
      upper <= upper_stage;
      lower <= lower_stage;
    end else if (right_load) begin
      right_word <= cand_rdata;
    end
  end

  // Ask for the load clock in the cycles in which one of the five gates above opens
  assign load_request = flush || frame_begin || line_stored || start || return_valid[1] || slot_load || right_load;

  // Present the block descriptor
  logic left_present;
  logic right_present;

  assign left_present = column != 7'd0;
  assign right_present = column != LAST_COLUMN;

  always_comb begin
    block.row = row_info.row;
    block.column = column;
    block.first_row = row_info.first_row;
    block.last_row = row_info.last_row;
    block.decided = centre_word[CAND_BITS-1];
    block.left_present = left_present;
    block.left_decided = left_present && left_word[CAND_BITS-1];
    block.right_present = right_present;
    block.right_decided = right_present && right_word[CAND_BITS-1];
    for (int k = 0; k < 4; k++) begin
      block.cand[k] = widen(centre_word[VECTOR_BITS*k +: VECTOR_BITS]);
      block.left_cand[k] = widen(left_word[VECTOR_BITS*k +: VECTOR_BITS]);
      block.right_cand[k] = widen(right_word[VECTOR_BITS*k +: VECTOR_BITS]);
    end
    block.upper_present = !row_info.first_row;
    for (int i = 0; i < 8; i++) begin
      block.upper[i] = widen(upper[i]);
    end
    block.lower_present = !row_info.last_row;
    block.lower = widen(lower);
    block.penalty = row_info.penalty;
  end

  // Check that the next block's reads finish within its slot
  assert property (@(posedge clk) (slot_load && read_index != 2'd3) !== 1'b1);

endmodule
