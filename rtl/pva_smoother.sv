// Smoothing passes and output

module pva_smoother
  import pva_pkg::*;
#(
  parameter int SMOOTH_PASSES = 2
) (
  input  logic          clk,
  input  logic          smoothing_root_clk,
  input  logic          load_root_clk,
  input  logic          row_root_clk,
  input  logic          rst_n,
  input  logic          flush,
  input  logic          scan_en,

  input  logic          slot_start,
  input  block_t        block,

  input  logic          cost_valid,
  input  record_t       cost_record,

  output logic          cost_req,
  output logic          cost_write,
  output logic [7:0]    cost_addr,
  output logic [47:0]   cost_wdata,
  input  logic [47:0]   cost_rdata,

  output logic          out_valid,
  output logic [15:0]   out_vector,
  output logic          out_sob,
  output logic          out_sof,

  output logic          bottom_valid,
  output logic [6:0]    bottom_column,
  output vector_t [7:0] bottom_vectors,

  output logic          smoothing_request,
  output logic          load_request,
  output logic          row_request
);

  localparam int PASSES = SMOOTH_PASSES;

  // Count the first cycles of a slot, up to the block's first cost record
  logic       slot_busy;
  logic [4:0] slot_cycle;
  logic       record_launch;
  logic       slot_clk;

  pva_clock_gate u_slot_gate (
    .clk(row_root_clk),
    .enable(flush || slot_start || slot_busy),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      slot_cycle <= '0;
    end else if (flush) begin
      slot_busy <= 1'b0;
      slot_cycle <= '0;
    end else if (slot_start) begin
      slot_busy <= 1'b1;
      slot_cycle <= 5'd1;
    end else if (slot_busy) begin
      if (slot_cycle == 5'(D_COST - 1)) begin
        slot_busy <= 1'b0;
      end
      slot_cycle <= slot_cycle + 5'd1;
    end
  end

  assign record_launch = slot_busy && slot_cycle == 5'(D_COST - 1);

  // Count the row clock's cycles once for the record, compare and pass stages. Each stage keeps the phase at which
  // its own count is 0, so that the counts cost no flops clocked every cycle.
  logic [5:0] phase;
  logic       origin_clk;

  always_ff @(posedge row_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  // Follow the block's 64 cost records
  logic       record_active;
  logic [5:0] record_origin;
  logic [5:0] record_count;
  logic       record_reload;
  logic [2:0] record_slot;
  logic       record_decided;

  assign record_count = phase - record_origin;

  always_ff @(posedge row_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_active <= 1'b0;
    end else if (flush) begin
      record_active <= 1'b0;
    end else if (record_launch) begin
      record_active <= 1'b1;
    end else if (record_active && record_count == 6'd63) begin
      record_active <= 1'b0;
    end
  end

  // Pair the records, pixel 2i in the low half of word i
  logic        even_clk;
  logic        pair_clk;
  logic        pair_done;
  logic [22:0] even_record;
  logic [22:0] pair_low;
  logic [22:0] pair_high;
  logic [7:0]  pair_address;

  assign pair_done = cost_valid && record_count[0];

  pva_clock_gate u_even_gate (
    .clk(smoothing_root_clk),
    .enable(cost_valid && !record_count[0]),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_record <= '0;
    end else begin
      even_record <= cost_record[22:0];
    end
  end

  // Hold a pair for two cycles, so that its write can wait one cycle behind a read
  pva_clock_gate u_pair_gate (
    .clk(smoothing_root_clk),
    .enable(pair_done),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= '0;
      pair_high <= '0;
      pair_address <= '0;
    end else begin
      pair_low <= even_record;
      pair_high <= cost_record[22:0];
      pair_address <= {record_slot, record_count[5:1]};
    end
  end

  // Read the block's pairs back for pass 1, in the cycles between the writes
  logic       read_launch;
  logic       read_active;
  logic [5:0] read_count;
  logic [2:0] read_slot;
  logic       read_decided;
  logic       read_now;
  logic       write_pending;
  logic [2:0] read_delay;
  logic       port_enable;
  logic       port_clk;

  assign read_launch = record_active && record_count == 6'd62;

  // Clock the block's slot number, the reads and the port only where they move. An undecided block loads its slot
  // number and read counter only to clear a decide bit, so both may go stale, since only a decided block uses the
  // cost memory. Each decide bit also clears after its block's last record or read.
  assign port_enable = flush || record_launch && (block.decided || record_decided)
                    || read_launch && (record_decided || read_decided) || read_active && read_decided || pair_done
                    || write_pending || |read_delay;

  pva_clock_gate u_port_gate (
    .clk(smoothing_root_clk),
    .enable(port_enable),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_slot <= '0;
      record_decided <= 1'b0;
    end else if (flush) begin
      record_slot <= '0;
      record_decided <= 1'b0;
    end else if (record_launch) begin
      record_slot <= block.column[2:0];
      record_decided <= block.decided;
    end else if (record_active && record_count == 6'd63) begin
      record_decided <= 1'b0;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_slot <= '0;
      read_decided <= 1'b0;
    end else if (flush) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_slot <= '0;
      read_decided <= 1'b0;
    end else if (read_launch) begin
      read_active <= 1'b1;
      read_count <= '0;
      read_slot <= record_slot;
      read_decided <= record_decided;
    end else if (read_active) begin
      if (read_count == 6'd63) begin
        read_active <= 1'b0;
        read_decided <= 1'b0;
      end
      read_count <= read_count + 6'd1;
    end
  end

  assign read_now = read_active && read_decided && !read_count[0];

  // Share the port: a write yields to a read. They meet only where a row starts an odd number of cycles after
  // the row before, and the write then waits one cycle.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (flush) begin
      write_pending <= 1'b0;
    end else if (pair_done) begin
      write_pending <= 1'b1;
    end else if (!read_now) begin
      write_pending <= 1'b0;
    end
  end

  assign cost_req = !flush && (read_now || write_pending);
  assign cost_write = !read_now;
  assign cost_addr = read_now ? {read_slot, read_count[5:1]} : pair_address;
  assign cost_wdata = {1'b0, pair_high, 1'b0, pair_low};

  // Follow each read to its data, two and three cycles later
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else if (flush) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], read_now};
    end
  end

  // Stream the records through a window of nine pixels, for the labels eight pixels ahead. The window keeps the last
  // eight records in a ring of entries, each behind its own gate, so that a record clocks one entry instead of
  // shifting all eight.
  logic        stream_clk;
  logic        window_clk;
  logic        window_enable;
  logic [22:0] fetched;
  logic [22:0] window [8];
  logic [2:0]  window_pointer;
  logic        first_pass_reading;

  pva_clock_gate u_stream_gate (
    .clk(smoothing_root_clk),
    .enable(read_delay[1] || read_delay[2]),
    .scan_en(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
    end else if (read_delay[1]) begin
      fetched <= cost_rdata[22:0];
    end else begin
      fetched <= cost_rdata[46:24];
    end
  end

  assign window_enable = read_delay[1] || read_delay[2] || first_pass_reading;

  pva_clock_gate u_window_gate (
    .clk(smoothing_root_clk),
    .enable(window_enable),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pointer <= '0;
    end else begin
      window_pointer <= window_pointer + 3'd1;
    end
  end

  // Write the entry at the pointer, which holds the record of eight steps before
  for (genvar i = 0; i < 8; i++) begin : window_entries
    logic        entry_clk;
    logic [22:0] value;

    pva_clock_gate u_gate (
      .clk(window_clk),
      .enable(window_enable && window_pointer == 3'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= fetched;
      end
    end

    assign window[i] = value;
  end

  // Compare one neighbour vector a cycle with the four candidates
  logic       compare_launch;
  logic       compare_active;
  logic [5:0] compare_origin;
  logic [5:0] compare_count;
  logic       compare_reload;
  logic       pass_launch;

  assign compare_launch = record_active && record_count == 6'd9;
  assign compare_count = phase - compare_origin;

  always_ff @(posedge row_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_active <= 1'b0;
    end else if (flush) begin
      compare_active <= 1'b0;
    end else if (compare_launch) begin
      compare_active <= 1'b1;
    end else if (compare_active && compare_count == 6'd63) begin
      compare_active <= 1'b0;
    end
  end

  assign pass_launch = compare_active && compare_count == 6'd63;

  // Step through the upper vectors 0 to 7, the lower vector, then the right and the left vectors for labels 0 to 3
  vector_t    subject;
  logic       subject_present;
  logic [3:0] subject_diff;

  always_comb begin
    subject = block.upper[compare_count[2:0]];
    subject_present = block.upper_present;
    if (compare_count == 6'd8) begin
      subject = block.lower;
      subject_present = block.lower_present;
    end else if (compare_count >= 6'd9 && compare_count <= 6'd12) begin
      subject = block.right_decided ? block.right_cand[2'(compare_count - 6'd9)] : block.right_cand[0];
      subject_present = block.right_present;
    end else if (compare_count >= 6'd13) begin
      subject = block.left_decided ? block.left_cand[2'(compare_count - 6'd13)] : block.left_cand[0];
      subject_present = block.left_present;
    end
    for (int k = 0; k < 4; k++) begin
      subject_diff[k] = subject_present && subject != block.cand[k];
    end
  end

  logic            compare_enable;
  logic            block_load;
  logic            vector_load;
  logic            compare_clk;
  logic            block_clk;
  logic            vector_clk;
  logic [67:0]     compare_diff;
  logic            compare_decided;
  logic [4:0]      compare_penalty;
  vector_t [3:0]   compare_cand;
  logic            compare_first;
  logic [6:0]      compare_column;

  assign compare_enable = compare_active && compare_count <= 6'd16 && block.decided;
  assign block_load = compare_active && compare_count == 6'd0;
  assign vector_load = compare_active && compare_count == 6'd4;

  // Skip the comparisons of an undecided block, whose differences no pass reads
  pva_clock_gate u_compare_gate (
    .clk(smoothing_root_clk),
    .enable(compare_enable),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_diff <= '0;
    end else begin
      compare_diff <= {subject_diff, compare_diff[67:4]};
    end
  end

  pva_clock_gate u_block_gate (
    .clk(load_root_clk),
    .enable(block_load),
    .scan_en(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_decided <= 1'b0;
      compare_penalty <= '0;
    end else begin
      compare_decided <= block.decided;
      compare_penalty <= block.penalty;
    end
  end

  // Take the vectors late, to hold them until pass 1 takes them in its fifth cycle
  pva_clock_gate u_vector_gate (
    .clk(load_root_clk),
    .enable(vector_load),
    .scan_en(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_cand <= '0;
      compare_first <= 1'b0;
      compare_column <= '0;
    end else begin
      compare_cand <= block.cand;
      compare_first <= block.first_row && block.column == 7'd0;
      compare_column <= block.column;
    end
  end

  // Chain the passes; stage 0 is the compare stage
  logic          launch [PASSES+1];
  logic          stage_decided [PASSES+1];
  logic [4:0]    stage_penalty [PASSES+1];
  logic [31:0]   stage_upper_diff [PASSES+1];
  logic [3:0]    stage_lower_diff [PASSES+1];
  logic [15:0]   stage_right_diff [PASSES+1];
  logic [15:0]   stage_left_diff [PASSES+1];
  vector_t [3:0] stage_cand [PASSES+1];
  logic          stage_first [PASSES+1];
  logic [6:0]    stage_column [PASSES+1];

  assign launch[0] = pass_launch;
  assign stage_decided[0] = compare_decided;
  assign stage_penalty[0] = compare_penalty;
  assign stage_upper_diff[0] = compare_diff[31:0];
  assign stage_lower_diff[0] = compare_diff[35:32];
  assign stage_right_diff[0] = compare_diff[51:36];
  assign stage_left_diff[0] = compare_diff[67:52];
  assign stage_cand[0] = compare_cand;
  assign stage_first[0] = compare_first;
  assign stage_column[0] = compare_column;

  logic          reading [PASSES+1];
  logic [5:0]    record_index [PASSES+1];
  logic [5:0]    right_index [PASSES+1];
  logic [5:0]    below_index [PASSES+1];
  logic [22:0]   source_record [PASSES+1];
  logic [1:0]    source_right [PASSES+1];
  logic [1:0]    source_below [PASSES+1];
  logic          label_active [PASSES+1];
  logic          label_valid [PASSES+1];
  logic [5:0]    label_index [PASSES+1];
  logic [1:0]    label [PASSES+1];
  logic          file_record_write [PASSES+1];
  logic          file_label_write [PASSES+1];
  logic [5:0]    file_index [PASSES+1];
  logic [22:0]   file_record [PASSES+1];
  logic [1:0]    file_label [PASSES+1];
  logic [PASSES:1] pass_request;
  logic [PASSES:1] pass_load_request;
  logic [PASSES:1] pass_row_request;
  logic [PASSES:1] pass_reload;
  logic [PASSES:1] file_request;
  logic            output_load_request;
  logic            output_row_request;

  // Give pass 1 the next block's stage-0 labels straight from the cost array
  assign label_valid[0] = cost_valid;
  assign label_index[0] = record_count;
  assign label[0] = cost_record.best;

  // Feed pass 1 from the record window, eight steps back at the pointer and seven in the entry after it; each later
  // pass reads its file
  assign first_pass_reading = reading[1];
  assign source_record[1] = window[window_pointer];
  assign source_right[1] = window[window_pointer + 3'd1][22:21];
  assign source_below[1] = fetched[22:21];

  for (genvar j = 1; j <= PASSES; j++) begin : passes
    if (j > 1) begin : file
      pva_record_file u_file (
        .clk(smoothing_root_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .record_write(file_record_write[j-1]),
        .label_write(file_label_write[j-1]),
        .write_index(file_index[j-1]),
        .write_record(file_record[j-1]),
        .write_label(file_label[j-1]),
        .record_index(record_index[j]),
        .right_index(right_index[j]),
        .below_index(below_index[j]),
        .record(source_record[j]),
        .right_label(source_right[j]),
        .below_label(source_below[j]),
        .clock_request(file_request[j])
      );
    end else begin : no_file
      assign file_request[j] = 1'b0;
    end

    pva_smooth_pass u_pass (
      .smoothing_root_clk(smoothing_root_clk),
      .load_root_clk(load_root_clk),
      .row_root_clk(row_root_clk),
      .rst_n(rst_n),
      .flush(flush),
      .scan_en(scan_en),
      .phase(phase),
      .origin_clk(origin_clk),
      .origin_reload(pass_reload[j]),
      .launch(launch[j-1]),
      .prior_decided(stage_decided[j-1]),
      .prior_penalty(stage_penalty[j-1]),
      .prior_upper_diff(stage_upper_diff[j-1]),
      .prior_lower_diff(stage_lower_diff[j-1]),
      .prior_right_diff(stage_right_diff[j-1]),
      .prior_left_diff(stage_left_diff[j-1]),
      .prior_cand(stage_cand[j-1]),
      .prior_first(stage_first[j-1]),
      .prior_column(stage_column[j-1]),
      .next_launch(launch[j]),
      .block_decided(stage_decided[j]),
      .block_penalty(stage_penalty[j]),
      .block_upper_diff(stage_upper_diff[j]),
      .block_lower_diff(stage_lower_diff[j]),
      .block_right_diff(stage_right_diff[j]),
      .block_left_diff(stage_left_diff[j]),
      .block_cand(stage_cand[j]),
      .block_first(stage_first[j]),
      .block_column(stage_column[j]),
      .reading(reading[j]),
      .record_index(record_index[j]),
      .right_index(right_index[j]),
      .below_index(below_index[j]),
      .record(source_record[j]),
      .right_label(source_right[j]),
      .below_label(source_below[j]),
      .next_valid(label_valid[j-1]),
      .next_index(label_index[j-1]),
      .next_label(label[j-1]),
      .label_active(label_active[j]),
      .label_valid(label_valid[j]),
      .label_index(label_index[j]),
      .label(label[j]),
      .file_record_write(file_record_write[j]),
      .file_label_write(file_label_write[j]),
      .file_index(file_index[j]),
      .file_record(file_record[j]),
      .file_label(file_label[j]),
      .smoothing_request(pass_request[j]),
      .load_request(pass_load_request[j]),
      .row_request(pass_row_request[j])
    );
  end

  // Move a stage's origin only at a launch that does not come exactly 64 cycles after the one before, that is at a
  // row's first block and after a gap, a flush or a reset
  assign record_reload = record_launch && record_count != 6'd63;
  assign compare_reload = compare_launch && compare_count != 6'd63;

  pva_clock_gate u_origin_gate (
    .clk(row_root_clk),
    .enable(record_reload || compare_reload || |pass_reload),
    .scan_en(scan_en),
    .gated_clk(origin_clk)
  );

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_origin <= '0;
      compare_origin <= '0;
    end else begin
      if (record_reload) begin
        record_origin <= phase + 6'd1;
      end
      if (compare_reload) begin
        compare_origin <= phase + 6'd1;
      end
    end
  end

  pva_output u_output (
    .load_root_clk(load_root_clk),
    .row_root_clk(row_root_clk),
    .rst_n(rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .label_active(label_active[PASSES]),
    .label_valid(label_valid[PASSES]),
    .label_index(label_index[PASSES]),
    .label(label[PASSES]),
    .cand(stage_cand[PASSES]),
    .first(stage_first[PASSES]),
    .column(stage_column[PASSES]),
    .out_valid(out_valid),
    .out_vector(out_vector),
    .out_sob(out_sob),
    .out_sof(out_sof),
    .bottom_valid(bottom_valid),
    .bottom_column(bottom_column),
    .bottom_vectors(bottom_vectors),
    .load_request(output_load_request),
    .row_request(output_row_request)
  );

  // Ask for the smoothing clock while a decided block's records, reads, comparisons, passes or files move
  assign smoothing_request = cost_valid || port_enable || read_delay[1] || read_delay[2] || first_pass_reading
                          || compare_enable || |pass_request || |file_request;

  // Ask for the row clock from a slot start until the block's comparisons and every pass are done
  assign row_request = flush || slot_start || slot_busy || record_active || compare_active || |pass_row_request
                    || output_row_request;

  // Ask for the load clock when a stage takes the block
  assign load_request = block_load || vector_load || |pass_load_request
                     || output_load_request;

  // Mark the last pass's file port and pass 1's file reads as unused
  logic unused_ports;

  assign unused_ports = ^{file_record_write[PASSES], file_label_write[PASSES], file_index[PASSES], file_record[PASSES], file_label[PASSES], record_index[1], right_index[1], below_index[1]};

  // Check the descriptor and the records against the fields that the passes leave unread
  assert property (@(posedge clk) !slot_start || block.first_row == (block.row == 8'd0));
  assert property (@(posedge clk) !slot_start || block.lower_present == !block.last_row);
  assert property (@(posedge clk) !cost_valid || !cost_record.spare && record_active);
  assert property (@(posedge clk) !read_delay[1] || !cost_rdata[23] && !cost_rdata[47]);

  // Check that slots start exactly 64 cycles apart, or far enough apart for a pass to drain its last block
  assert property (@(posedge clk) !slot_start || !slot_busy && (!record_active || record_count == 6'd40 || record_count >= 6'd45));

  // Check that a write never waits behind a second pair
  assert property (@(posedge clk) !pair_done || !write_pending || !read_now);

endmodule
