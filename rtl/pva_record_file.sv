// Record file between smoothing passes

module pva_record_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_write,
  input  logic        label_write,
  input  logic [5:0]  write_index,
  input  logic [22:0] write_record,
  input  logic [1:0]  write_label,

  input  logic [5:0]  record_index,
  input  logic [5:0]  right_index,
  input  logic [5:0]  below_index,
  output logic [22:0] record,
  output logic [1:0]  right_label,
  output logic [1:0]  below_label,

  output logic        clock_request
);

  // Keep the record of pixel e and the label of pixel e-4 in entry e
  logic [22:0] records [64];
  logic [1:0]  labels [64];

  // Stop the clock of every row gate while nothing is written
  logic file_clk;

  assign clock_request = record_write || label_write;

  pva_clock_gate u_file_gate (
    .clk(clk),
    .enable(clock_request),
    .scan_en(scan_en),
    .gated_clk(file_clk)
  );

  // Write one entry a cycle through its own clock gate
  for (genvar i = 0; i < 64; i++) begin : rows
    logic        row_clk;
    logic [22:0] record_value;

    pva_clock_gate u_gate (
      .clk(file_clk),
      .enable(record_write && write_index == 6'(i)),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_value <= '0;
      end else begin
        record_value <= write_record;
      end
    end

    assign records[i] = record_value;

    // Gate the labels of entries 0 to 3 apart: they come as the block before drains, which may be long before this block
    if (i < 4) begin : tail
      logic       label_clk;
      logic [1:0] label_value;

      pva_clock_gate u_label_gate (
        .clk(file_clk),
        .enable(label_write && write_index == 6'(i)),
        .scan_en(scan_en),
        .gated_clk(label_clk)
      );

      always_ff @(posedge label_clk or negedge rst_n) begin
        if (!rst_n) begin
          label_value <= '0;
        end else begin
          label_value <= write_label;
        end
      end

      assign labels[i] = label_value;
    end else begin : body
      logic [1:0] label_value;

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          label_value <= '0;
        end else begin
          label_value <= write_label;
        end
      end

      assign labels[i] = label_value;
    end
  end

  // Read a record and two labels of other entries
  assign record = records[record_index];
  assign right_label = labels[right_index];
  assign below_label = labels[below_index];

endmodule
