// Cost lane: line sums and pixel row of one candidate

module pva_cost_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,

  input  logic line_valid,
  input  logic [3:0] line_number,
  input  logic [7:0][9:0] line_sums,
  input  logic [7:0][10:0] pair_sums,
  input  logic [7:0][11:0] row_costs,

  output logic [7:0][9:0] latest,
  output logic [7:0][10:0] pair,
  output logic flush_next,
  output logic [11:0] cost,
  output logic cost_valid,

  output logic clock_request
);

  // Decode the window line, since lines 1 to 8 form pairs and lines 2 to 8 finish a pixel row
  logic pair_load;
  logic line_row;
  logic row_flush;
  logic row_load;
  logic [2:0] remaining;
  logic flush_pending;

  assign pair_load = line_valid && line_number >= 4'd1 && line_number <= 4'd8;
  assign line_row = line_valid && line_number >= 4'd2 && line_number <= 4'd8;
  assign row_load = line_row || row_flush;

  // Finish the last pixel row from line 9, held in the latest line, eight cycles after the row of line 8
  assign flush_next = flush_pending && remaining == 3'd1;

  // Clock the lane's control only while a line arrives or a row is still out
  logic control_clk;

  assign clock_request = flush || line_valid || flush_pending || row_flush || remaining != 3'd0 || cost_valid;

  pva_clock_gate u_control_gate (
    .clk(clk),
    .enable(clock_request),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      row_flush <= 1'b0;
    end else if (flush) begin
      flush_pending <= 1'b0;
      row_flush <= 1'b0;
    end else begin
      if (line_row && line_number == 4'd8) begin
        flush_pending <= 1'b1;
      end else if (flush_next) begin
        flush_pending <= 1'b0;
      end
      row_flush <= flush_next;
    end
  end

  // Keep the latest line and the sum of the last two
  logic latest_clk;
  logic pair_clk;

  pva_clock_gate u_latest_gate (
    .clk(clk),
    .enable(line_valid),
    .scan_en(scan_en),
    .gated_clk(latest_clk)
  );

  pva_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_load),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge latest_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest <= '0;
    end else begin
      latest <= line_sums;
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
    end else begin
      pair <= pair_sums;
    end
  end

  // Hold the pixel row and read it out, one pixel a cycle
  logic row_clk;
  logic [7:0][11:0] row;

  pva_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else begin
      row <= row_costs;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      cost_valid <= 1'b0;
    end else if (flush) begin
      remaining <= '0;
      cost_valid <= 1'b0;
    end else if (row_load) begin
      remaining <= 3'd7;
      cost_valid <= 1'b1;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
    end else begin
      cost_valid <= 1'b0;
    end
  end

  // Read pixel c while c + remaining is 7
  assign cost = row[~remaining];

  // Check that a new row comes only after the last pixel of the one before
  assert property (@(posedge clk) !(row_load && remaining != 3'd0));

endmodule
