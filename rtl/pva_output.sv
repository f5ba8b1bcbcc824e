// Vector output stage

module pva_output
  import pva_pkg::*;
(
  input  logic          load_root_clk,
  input  logic          row_root_clk,
  input  logic          rst_n,
  input  logic          flush,
  input  logic          scan_en,

  // last pass's labels and the block's vectors
  input  logic          label_active,
  input  logic          label_valid,
  input  logic [5:0]    label_index,
  input  logic [1:0]    label,
  input  vector_t [3:0] cand,
  input  logic          first,
  input  logic [6:0]    column,

  output logic          out_valid,
  output logic [15:0]   out_vector,
  output logic          out_sob,
  output logic          out_sof,

  output logic          bottom_valid,
  output logic [6:0]    bottom_column,
  output vector_t [7:0] bottom_vectors,

  output logic          load_request,
  output logic          row_request
);

  // Send an undecided block as its block vector, candidate 0
  logic [1:0] pick;

  assign pick = label_valid ? label : 2'd0;

  // Drive the stream
  always_ff @(posedge row_root_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sob <= 1'b0;
      out_sof <= 1'b0;
      bottom_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      out_sob <= 1'b0;
      out_sof <= 1'b0;
      bottom_valid <= 1'b0;
    end else begin
      out_valid <= label_active;
      out_sob <= label_active && label_index == 6'd0;
      out_sof <= label_active && label_index == 6'd0 && first;
      bottom_valid <= label_active && label_index == 6'd62;
    end
  end

  // Hold the vector between blocks and rows. An undecided block sends candidate 0 for all 64 pixels, so the
  // register loads only with its first vector.
  logic vector_clk;

  pva_clock_gate u_vector_gate (
    .clk(row_root_clk),
    .enable(label_active && !flush && (label_valid || label_index == 6'd0)),
    .scan_en(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_vector <= '0;
    end else begin
      out_vector <= cand[pick];
    end
  end

  // Collect the bottom line's labels; the last one is still in the pass when they are sent
  logic            bottom_clk;
  logic [6:0][1:0] bottom_labels;

  assign load_request = label_active && label_index[5:3] == 3'd7 && label_index[2:0] != 3'd7;

  pva_clock_gate u_bottom_gate (
    .clk(load_root_clk),
    .enable(load_request),
    .scan_en(scan_en),
    .gated_clk(bottom_clk)
  );

  always_ff @(posedge bottom_clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_labels <= '0;
    end else begin
      bottom_labels <= {pick, bottom_labels[6:1]};
    end
  end

  always_comb begin
    for (int c = 0; c < 7; c++) begin
      bottom_vectors[c] = cand[bottom_labels[c]];
    end
    bottom_vectors[7] = cand[pick];
  end

  assign bottom_column = column;

  // Ask for the row clock while a block's labels come and until the flags they set have fallen
  assign row_request = flush || label_active || out_valid || bottom_valid;

endmodule
