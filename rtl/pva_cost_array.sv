// Cost array: four lanes, argmin and record

module pva_cost_array
  import pva_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,

  input  logic window_valid,
  input  logic [1:0] window_lane,
  input  logic [3:0] window_line,
  input  logic [9:0][7:0] window_prev,
  input  logic [9:0][7:0] window_next,

  input  logic [3:1] repeated,
  input  logic repeated_load,

  output logic cost_valid,
  output record_t cost_record,

  output logic clock_request
);

  // Count the cycles from the slot start to the narrowed record, which D_COST may exceed by padding
  // A D_COST below it leaves the outputs undriven, which lint reports.
  localparam int RECORD_DELAY = 24;
  localparam int PAD = D_COST - RECORD_DELAY;

  // Take the difference of each window pixel pair
  logic control_clk;
  logic diff_clk;
  logic diff_valid;
  logic [1:0] diff_lane;
  logic [3:0] diff_line;
  logic [9:0][8:0] difference;

  pva_clock_gate u_diff_gate (
    .clk(clk),
    .enable(window_valid),
    .scan_en(scan_en),
    .gated_clk(diff_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= window_valid && !flush;
    end
  end

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_lane <= '0;
      diff_line <= '0;
      difference <= '0;
    end else begin
      diff_lane <= window_lane;
      diff_line <= window_line;
      for (int m = 0; m < 10; m++) begin
        difference[m] <= {1'b0, window_prev[m]} - {1'b0, window_next[m]};
      end
    end
  end

  // Sum three absolute differences across, as |d| = (d ^ s) + s
  logic sums_clk;
  logic sums_valid;
  logic [1:0] sums_lane;
  logic [3:0] sums_line;
  logic [7:0][9:0] line_sums;
  logic [9:0][7:0] folded;
  logic [9:0] negative;

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      negative[m] = difference[m][8];
      folded[m] = difference[m][7:0] ^ {8{negative[m]}};
    end
  end

  pva_clock_gate u_sums_gate (
    .clk(clk),
    .enable(diff_valid),
    .scan_en(scan_en),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= diff_valid && !flush;
    end
  end

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_lane <= '0;
      sums_line <= '0;
      line_sums <= '0;
    end else begin
      sums_lane <= diff_lane;
      sums_line <= diff_line;
      for (int c = 0; c < 8; c++) begin
        line_sums[c] <= 10'(folded[c]) + 10'(folded[c + 1]) + 10'(folded[c + 2])
                      + 10'(negative[c]) + 10'(negative[c + 1]) + 10'(negative[c + 2]);
      end
    end
  end

  // Share one row of adders among the lanes
  // A lane takes a line or flushes its last pixel row in a cycle of its own, so the adders can serve
  // one lane a cycle. The lane is chosen a cycle ahead to keep the select off the adder path.
  logic [3:0][7:0][9:0] lane_latest;
  logic [3:0][7:0][10:0] lane_pair;
  logic [3:0] lane_flush_next;
  logic adding_flush;
  logic [1:0] adding_lane;
  logic [1:0] flush_lane;
  logic [7:0][9:0] adding_latest;
  logic [7:0][10:0] adding_pair;
  logic [7:0][10:0] pair_sums;
  logic [7:0][11:0] row_costs;

  always_comb begin
    flush_lane = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (lane_flush_next[i]) begin
        flush_lane = 2'(i);
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      adding_flush <= 1'b0;
      adding_lane <= '0;
    end else begin
      adding_flush <= |lane_flush_next;
      adding_lane <= |lane_flush_next ? flush_lane : diff_lane;
    end
  end

  assign adding_latest = lane_latest[adding_lane];
  assign adding_pair = lane_pair[adding_lane];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pair_sums[c] = 11'(adding_latest[c]) + 11'(line_sums[c]);
      row_costs[c] = 12'(adding_pair[c]) + 12'(adding_flush ? adding_latest[c] : line_sums[c]);
    end
  end

  // Run the four lanes
  logic [3:0][11:0] lane_cost;
  logic [3:0] lane_valid;
  logic [3:0] lane_request;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    pva_cost_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .flush(flush),
      .scan_en(scan_en),
      .line_valid(sums_valid && sums_lane == 2'(i)),
      .line_number(sums_line),
      .line_sums(line_sums),
      .pair_sums(pair_sums),
      .row_costs(row_costs),
      .latest(lane_latest[i]),
      .pair(lane_pair[i]),
      .flush_next(lane_flush_next[i]),
      .cost(lane_cost[i]),
      .cost_valid(lane_valid[i]),
      .clock_request(lane_request[i])
    );
  end

  // Check that the repeats load in the cycle before lane 0's pixel 0 of the block leaves the skew, so six cycles
  // after lane 0's line 2 loaded its pixel row 0
  assert property (@(posedge clk) repeated_load |-> $past(sums_valid && sums_lane == 2'd0 && sums_line == 4'd2, 6));

  // Check that the shared adders serve one lane a cycle
  assert property (@(posedge clk) !(adding_flush && sums_valid && sums_lane != adding_lane));
  assert property (@(posedge clk) (lane_flush_next & (lane_flush_next - 4'd1)) == 4'd0);

  // Line lane i up with lane 3, which reads six cycles after lane 0. Lane 0 runs in every decided block, so its valid
  // bit, delayed by six cycles, marks the aligned costs also when lane 3 repeats c0 and does not run.
  logic align_clk;
  logic [5:0][11:0] skew0;
  logic [3:0][11:0] skew1;
  logic [1:0][11:0] skew2;
  logic [3:0][11:0] aligned;
  logic [5:0] skew_valid;
  logic compare_valid;
  logic record_valid;
  logic pad_busy;
  logic control_enable;
  logic align_enable;

  // Clock the valid flags and the adder's lane only while a block's lines pass through; the lane select
  // follows diff_lane, which can change under a flush without a valid flag behind it
  assign control_enable = window_valid || diff_valid || sums_valid || |lane_flush_next || adding_flush
                       || adding_lane != diff_lane || lane_valid[0] || |skew_valid || compare_valid || record_valid
                       || pad_busy;
  assign align_enable = |lane_valid || |skew_valid || compare_valid || record_valid || pad_busy;
  assign clock_request = control_enable || align_enable || |lane_request || repeated_load;

  pva_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  pva_clock_gate u_align_gate (
    .clk(clk),
    .enable(align_enable),
    .scan_en(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew0 <= '0;
      skew1 <= '0;
      skew2 <= '0;
    end else begin
      skew0 <= {skew0[4:0], lane_cost[0]};
      skew1 <= {skew1[2:0], lane_cost[1]};
      skew2 <= {skew2[0], lane_cost[2]};
    end
  end

  assign aligned = {lane_cost[3], skew2[1], skew1[3], skew0[5]};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_valid <= '0;
    end else if (flush) begin
      skew_valid <= '0;
    end else begin
      skew_valid <= {skew_valid[4:0], lane_valid[0]};
    end
  end

  // Take lane 0's cost for a lane whose candidate repeats c0, since that lane got no window lines. The fetch hands
  // over the block's repeats in the cycle before its pixel 0 is aligned, and they hold for the block's 64 pixels.
  logic repeat_clk;
  logic [3:1] block_repeated;
  logic [3:0][11:0] chosen;

  pva_clock_gate u_repeat_gate (
    .clk(clk),
    .enable(repeated_load),
    .scan_en(scan_en),
    .gated_clk(repeat_clk)
  );

  always_ff @(posedge repeat_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_repeated <= '0;
    end else begin
      block_repeated <= repeated;
    end
  end

  always_comb begin
    chosen[0] = aligned[0];
    for (int k = 1; k < 4; k++) begin
      chosen[k] = block_repeated[k] ? aligned[0] : aligned[k];
    end
  end

  // Compare every pair
  logic [3:0][11:0] compare_cost;
  logic [5:0] lower;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= skew_valid[5] && !flush;
    end
  end

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_cost <= '0;
      lower <= '0;
    end else begin
      compare_cost <= chosen;
      lower[0] <= (chosen[0] <= chosen[1]);
      lower[1] <= (chosen[0] <= chosen[2]);
      lower[2] <= (chosen[0] <= chosen[3]);
      lower[3] <= (chosen[1] <= chosen[2]);
      lower[4] <= (chosen[1] <= chosen[3]);
      lower[5] <= (chosen[2] <= chosen[3]);
    end
  end

  // Pick the lowest cost, ties to the lowest index, and the others relative to it
  function automatic logic [6:0] relative(input logic [11:0] cost, input logic [11:0] base);
    logic [11:0] distance;
    distance = cost - base;
    return distance > 12'd127 ? 7'd127 : distance[6:0];
  endfunction

  logic [1:0] best;
  logic [11:0] best_cost;
  logic [6:0] rel_low;
  logic [6:0] rel_mid;
  logic [6:0] rel_high;

  always_comb begin
    if (lower[0] && lower[1] && lower[2]) begin
      best = 2'd0;
    end else if (!lower[0] && lower[3] && lower[4]) begin
      best = 2'd1;
    end else if (!lower[1] && !lower[3] && lower[5]) begin
      best = 2'd2;
    end else begin
      best = 2'd3;
    end
    best_cost = compare_cost[best];
    rel_low = relative(best == 2'd0 ? compare_cost[1] : compare_cost[0], best_cost);
    rel_mid = relative(best <= 2'd1 ? compare_cost[2] : compare_cost[1], best_cost);
    rel_high = relative(best <= 2'd2 ? compare_cost[3] : compare_cost[2], best_cost);
  end

  logic [22:0] narrowed;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= compare_valid && !flush;
    end
  end

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      narrowed <= '0;
    end else begin
      narrowed <= {best, rel_low, rel_mid, rel_high};
    end
  end

  // Pad the record to D_COST cycles from the slot start, with the spare bit at 0
  if (PAD == 0) begin : g_no_pad
    assign pad_busy = 1'b0;
    assign cost_valid = record_valid;
    assign cost_record = {1'b0, narrowed};
  end else if (PAD > 0) begin : g_pad
    logic [PAD-1:0] pad_valid;
    logic [PAD-1:0][22:0] pad_record;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pad_valid <= '0;
      end else if (flush) begin
        pad_valid <= '0;
      end else begin
        pad_valid[0] <= record_valid;
        for (int p = 1; p < PAD; p++) begin
          pad_valid[p] <= pad_valid[p - 1];
        end
      end
    end

    always_ff @(posedge align_clk or negedge rst_n) begin
      if (!rst_n) begin
        pad_record <= '0;
      end else begin
        pad_record[0] <= narrowed;
        for (int p = 1; p < PAD; p++) begin
          pad_record[p] <= pad_record[p - 1];
        end
      end
    end

    assign pad_busy = |pad_valid;
    assign cost_valid = pad_valid[PAD-1];
    assign cost_record = {1'b0, pad_record[PAD-1]};
  end

endmodule
