// ICM smoothing pass

module pva_smooth_pass
  import pva_pkg::*;
(
  input  logic          smoothing_root_clk,
  input  logic          load_root_clk,
  input  logic          row_root_clk,
  input  logic          rst_n,
  input  logic          flush,
  input  logic          scan_en,

  // shared phase of the row clock, and the clock of the stages' origins
  input  logic [5:0]    phase,
  input  logic          origin_clk,
  output logic          origin_reload,

  // block from the stage before, taken in the first cycles of its window
  input  logic          launch,
  input  logic          prior_decided,
  input  logic [4:0]    prior_penalty,
  input  logic [31:0]   prior_upper_diff,
  input  logic [3:0]    prior_lower_diff,
  input  logic [15:0]   prior_right_diff,
  input  logic [15:0]   prior_left_diff,
  input  vector_t [3:0] prior_cand,
  input  logic          prior_first,
  input  logic [6:0]    prior_column,

  // the same block, held for the stage after
  output logic          next_launch,
  output logic          block_decided,
  output logic [4:0]    block_penalty,
  output logic [31:0]   block_upper_diff,
  output logic [3:0]    block_lower_diff,
  output logic [15:0]   block_right_diff,
  output logic [15:0]   block_left_diff,
  output vector_t [3:0] block_cand,
  output logic          block_first,
  output logic [6:0]    block_column,

  // records and the stage before's labels of the pixel to the right and below
  output logic          reading,
  output logic [5:0]    record_index,
  output logic [5:0]    right_index,
  output logic [5:0]    below_index,
  input  logic [22:0]   record,
  input  logic [1:0]    right_label,
  input  logic [1:0]    below_label,

  // the stage before's labels of the next block
  input  logic          next_valid,
  input  logic [5:0]    next_index,
  input  logic [1:0]    next_label,

  // labels of this pass
  output logic          label_active,
  output logic          label_valid,
  output logic [5:0]    label_index,
  output logic [1:0]    label,

  // records and labels for the pass after
  output logic          file_record_write,
  output logic          file_label_write,
  output logic [5:0]    file_index,
  output logic [22:0]   file_record,
  output logic [1:0]    file_label,

  output logic          smoothing_request,
  output logic          load_request,
  output logic          row_request
);

  // Widen a narrowed record into each candidate's relative cost
  function automatic logic [3:0][6:0] widen(input logic [22:0] value);
    logic [1:0] best;
    logic [6:0] low;
    logic [6:0] middle;
    logic [6:0] high;
    best = value[22:21];
    low = value[20:14];
    middle = value[13:7];
    high = value[6:0];
    widen[0] = best == 2'd0 ? 7'd0 : low;
    widen[1] = best == 2'd0 ? low : best == 2'd1 ? 7'd0 : middle;
    widen[2] = best == 2'd3 ? high : best == 2'd2 ? 7'd0 : middle;
    widen[3] = best == 2'd3 ? 7'd0 : high;
  endfunction

  function automatic logic [6:0] times_penalty(input logic [2:0] count, input logic [4:0] penalty, input logic [6:0] triple);
    case (count)
      3'd1: times_penalty = {2'b00, penalty};
      3'd2: times_penalty = {1'b0, penalty, 1'b0};
      3'd3: times_penalty = triple;
      3'd4: times_penalty = {penalty, 2'b00};
      default: times_penalty = 7'd0;
    endcase
  endfunction

  // Pick the lowest total, ties to the lowest index, from "the lower index is no worse" for the pairs 01, 02, 03, 12, 13, 23
  function automatic logic [1:0] winner(input logic [5:0] beats);
    if (beats[0] && beats[1] && beats[2]) begin
      winner = 2'd0;
    end else if (!beats[0] && beats[3] && beats[4]) begin
      winner = 2'd1;
    end else if (!beats[1] && !beats[3] && beats[5]) begin
      winner = 2'd2;
    end else begin
      winner = 2'd3;
    end
  endfunction

  // Time the block: the stage holds it in the 64 cycles after launch. Its position is the shared phase less the
  // origin, which moves only at a launch that the position would not meet at 0 by itself.
  logic       active;
  logic [5:0] origin;
  logic [5:0] position;

  assign position = phase - origin;
  assign origin_reload = launch && position != 6'd63;

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
    end else if (origin_reload) begin
      origin <= phase + 6'd1;
    end
  end

  assign next_launch = active && position == 6'd63;
  assign reading = active && block_decided;

  // Follow the block down the stages
  logic source_valid;
  logic neighbour_valid;
  logic total_valid;
  logic choice_valid;
  logic source_active;
  logic neighbour_active;
  logic total_active;
  logic choice_active;
  logic follow_clk;
  logic pipe_enable;

  assign pipe_enable = reading || source_valid || neighbour_valid || total_valid || choice_valid;

  // Count the pixels of a decided block behind a gate of its own, so that the file's addresses start at a flop and
  // hold while the pixel stages stand. A decided block's launch opens the gate and restarts the count, and any
  // launch that finds the gate open restarts it too. The last label is written a cycle after the stages drain, so
  // the count runs on for its write.
  logic       count_enable;
  logic       count_clk;
  logic [5:0] count;

  assign count_enable = launch && prior_decided || pipe_enable || label_valid;

  pva_clock_gate u_count_gate (
    .clk(smoothing_root_clk),
    .enable(count_enable),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (launch) begin
      count <= '0;
    end else begin
      count <= count + 6'd1;
    end
  end

  assign record_index = count;

  // Read the labels of pixels t+1 and t+8, which the file holds in entries t+5 and t+12
  assign right_index = count + 6'd5;
  assign below_index = count + 6'd12;

  // Clock the block flags only when one of them changes, since between blocks they hold for a whole slot
  pva_clock_gate u_follow_gate (
    .clk(row_root_clk),
    .enable(flush || launch || next_launch
            || reading || source_valid || neighbour_valid || total_valid || choice_valid || label_valid
            || active != source_active || source_active != neighbour_active || neighbour_active != total_active
            || total_active != choice_active || choice_active != label_active),
    .scan_en(scan_en),
    .gated_clk(follow_clk)
  );

  always_ff @(posedge follow_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      block_decided <= 1'b0;
    end else if (flush) begin
      active <= 1'b0;
      block_decided <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
      block_decided <= prior_decided;
    end else if (position == 6'd63) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge follow_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      neighbour_valid <= 1'b0;
      total_valid <= 1'b0;
      choice_valid <= 1'b0;
      label_valid <= 1'b0;
      source_active <= 1'b0;
      neighbour_active <= 1'b0;
      total_active <= 1'b0;
      choice_active <= 1'b0;
      label_active <= 1'b0;
    end else if (flush) begin
      source_valid <= 1'b0;
      neighbour_valid <= 1'b0;
      total_valid <= 1'b0;
      choice_valid <= 1'b0;
      label_valid <= 1'b0;
      source_active <= 1'b0;
      neighbour_active <= 1'b0;
      total_active <= 1'b0;
      choice_active <= 1'b0;
      label_active <= 1'b0;
    end else begin
      source_valid <= reading;
      neighbour_valid <= source_valid;
      total_valid <= neighbour_valid;
      choice_valid <= total_valid;
      label_valid <= choice_valid;
      source_active <= active;
      neighbour_active <= source_active;
      total_active <= neighbour_active;
      choice_active <= total_active;
      label_active <= choice_active;
    end
  end

  logic [5:0] source_index;
  logic [2:0] source_row;
  logic [2:0] source_column;

  assign source_index = count - 6'd1;
  assign source_row = source_index[5:3];
  assign source_column = source_index[2:0];
  assign label_index = position - 6'd5;

  // Take the block's neighbour information and its vectors
  logic info_clk;
  logic vector_clk;
  logic info_load;
  logic vector_load;

  assign info_load = active && position == 6'd0;
  assign vector_load = active && position == 6'd4;

  pva_clock_gate u_info_gate (
    .clk(load_root_clk),
    .enable(info_load),
    .scan_en(scan_en),
    .gated_clk(info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_penalty <= '0;
      block_upper_diff <= '0;
      block_lower_diff <= '0;
      block_right_diff <= '0;
      block_left_diff <= '0;
    end else begin
      block_penalty <= prior_penalty;
      block_upper_diff <= prior_upper_diff;
      block_lower_diff <= prior_lower_diff;
      block_right_diff <= prior_right_diff;
      block_left_diff <= prior_left_diff;
    end
  end

  // Load the vectors later, so that they last until the block's last label
  pva_clock_gate u_vector_gate (
    .clk(load_root_clk),
    .enable(vector_load),
    .scan_en(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cand <= '0;
      block_first <= 1'b0;
      block_column <= '0;
    end else begin
      block_cand <= prior_cand;
      block_first <= prior_first;
      block_column <= prior_column;
    end
  end

  // Keep the next block's column-0 labels, one per pixel row, behind a gate that stops the row gates' clock
  logic [1:0] right_block_label [8];
  logic       right_clk;

  pva_clock_gate u_right_gate (
    .clk(smoothing_root_clk),
    .enable(next_valid),
    .scan_en(scan_en),
    .gated_clk(right_clk)
  );

  for (genvar r = 0; r < 8; r++) begin : right_rows
    logic       row_clk;
    logic [1:0] value;

    pva_clock_gate u_gate (
      .clk(right_clk),
      .enable(next_valid && next_index == {3'(r), 3'd0}),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next_label;
      end
    end

    assign right_block_label[r] = value;
  end

  // Keep this pass's column-7 labels for the next block, which reads each one 57 cycles later
  logic            push_clk;
  logic [6:0][1:0] left_history;

  pva_clock_gate u_push_gate (
    .clk(smoothing_root_clk),
    .enable(label_valid && label_index[2:0] == 3'd7),
    .scan_en(scan_en),
    .gated_clk(push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_history <= '0;
    end else begin
      left_history <= {left_history[5:0], label};
    end
  end

  // Run the pixel stages only while a decided block is in them
  logic pipe_clk;

  pva_clock_gate u_pipe_gate (
    .clk(smoothing_root_clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  // Register the record and the stage before's labels
  logic [22:0]     source_record;
  logic [1:0]      source_right;
  logic [1:0]      source_below;
  logic [3:0][1:0] above_history;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_record <= '0;
      source_right <= '0;
      source_below <= '0;
      above_history <= '0;
    end else begin
      source_record <= record;
      source_right <= right_label;
      source_below <= below_label;
      above_history <= {above_history[2:0], label};
    end
  end

  // Count the neighbours that differ from each candidate, the left one at column 0 only
  logic [3:0][6:0] relative;
  logic [3:0][2:0] mismatches;
  logic [1:0]      right_block;
  logic [1:0]      left_block;
  logic [1:0]      above;

  assign relative = widen(source_record);
  assign right_block = right_block_label[source_row];
  assign left_block = left_history[6];
  assign above = above_history[3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic above_differs;
      logic below_differs;
      logic right_differs;
      logic left_differs;
      above_differs = source_row == 3'd0 ? block_upper_diff[{source_column, 2'(k)}] : above != 2'(k);
      below_differs = source_row == 3'd7 ? block_lower_diff[k] : source_below != 2'(k);
      right_differs = source_column == 3'd7 ? block_right_diff[{right_block, 2'(k)}] : source_right != 2'(k);
      left_differs = source_column == 3'd0 && block_left_diff[{left_block, 2'(k)}];
      mismatches[k] = 3'(above_differs) + 3'(below_differs) + 3'(right_differs) + 3'(left_differs);
    end
  end

  // Register the counts; the penalty travels with the pixel, because the next block's replaces it under the last one
  logic [3:0][6:0] neighbour_relative;
  logic [3:0][2:0] neighbour_mismatches;
  logic            neighbour_column0;
  logic [4:0]      neighbour_penalty;
  logic [6:0]      neighbour_triple_penalty;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_relative <= '0;
      neighbour_mismatches <= '0;
      neighbour_column0 <= 1'b0;
      neighbour_penalty <= '0;
      neighbour_triple_penalty <= '0;
    end else begin
      neighbour_relative <= relative;
      neighbour_mismatches <= mismatches;
      neighbour_column0 <= source_column == 3'd0;
      neighbour_penalty <= block_penalty;
      neighbour_triple_penalty <= 7'(block_penalty) + 7'({block_penalty, 1'b0});
    end
  end

  // Add the penalties, once with the left label matching each candidate and once differing
  logic [3:0][7:0] same;
  logic [3:0][7:0] differ;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      same[k] = 8'(neighbour_relative[k]) + 8'(times_penalty(neighbour_mismatches[k], neighbour_penalty, neighbour_triple_penalty));
      differ[k] = 8'(neighbour_relative[k]) + 8'(times_penalty(neighbour_mismatches[k] + 3'd1, neighbour_penalty, neighbour_triple_penalty));
    end
  end

  logic [3:0][7:0] total_same;
  logic [3:0][7:0] total_differ;
  logic            total_column0;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_same <= '0;
      total_differ <= '0;
      total_column0 <= 1'b0;
    end else begin
      total_same <= same;
      total_differ <= differ;
      total_column0 <= neighbour_column0;
    end
  end

  // Choose the winner for each possible left label, from three comparisons of each pair
  localparam logic [5:0][1:0] LOWER = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [5:0][1:0] UPPER = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [5:0]      plain;
  logic [5:0]      own;
  logic [5:0]      other;
  logic [3:0][5:0] beats;
  logic [3:0][1:0] choice;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      plain[p] = total_same[LOWER[p]] <= total_same[UPPER[p]];
      own[p] = total_same[LOWER[p]] <= total_differ[UPPER[p]];
      other[p] = total_differ[LOWER[p]] <= total_same[UPPER[p]];
    end
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 6; p++) begin
        if (total_column0) begin
          beats[l][p] = plain[p];
        end else if (LOWER[p] == 2'(l)) begin
          beats[l][p] = own[p];
        end else if (UPPER[p] == 2'(l)) begin
          beats[l][p] = other[p];
        end else begin
          beats[l][p] = plain[p];
        end
      end
      choice[l] = winner(beats[l]);
    end
  end

  logic [3:0][1:0] choice_label;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_label <= '0;
    end else begin
      choice_label <= choice;
    end
  end

  // Close the loop: pick the winner for the label just decided
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      label <= '0;
    end else begin
      label <= choice_label[label];
    end
  end

  // Ask for the pixel stages' clock while a decided block or the next block's labels pass
  assign smoothing_request = count_enable || next_valid;

  // Ask for the row clock while the pass holds a block or drains its labels
  assign row_request = flush || launch || active || source_active || neighbour_active || total_active || choice_active
                    || label_active;

  // Ask for the load clock when the block's registers load
  assign load_request = info_load || vector_load;

  // Write the pass after's file: the source record and the label of four pixels before
  assign file_record_write = source_valid;
  assign file_label_write = label_valid;
  assign file_index = source_index;
  assign file_record = source_record;
  assign file_label = label;

endmodule
