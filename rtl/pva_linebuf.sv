// Line buffer writes and memory ports

module pva_linebuf
  import pva_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic scan_en,

  input  logic word_valid,
  input  logic [63:0] word_prev,
  input  logic [63:0] word_next,
  input  logic [6:0] word_index,
  input  logic [10:0] word_line,
  input  logic line_end,
  input  logic line_full,
  input  logic [1:0] frame_base,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t frame_settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] ring_flagged,

  input  logic [7:0] read_request,
  input  logic [7:0][9:0] read_address,

  output logic [7:0] lb_req,
  output logic [7:0] lb_write,
  output logic [7:0][9:0] lb_addr,
  output logic [7:0][63:0] lb_wdata,

  output logic line_stored,
  output logic [10:0] stored_index,

  output logic clock_request
);

  // Write a line only when a flagged row within one row of it may read it
  logic [7:0] word_row;
  logic [1:0] centre_slot;
  logic row_flagged;
  logic line_write;
  logic word_write;

  assign word_row = word_line[10:3];
  assign centre_slot = frame_base + word_row[1:0];
  assign row_flagged = ring_flagged[centre_slot]
                    || word_row != 8'd0 && ring_flagged[centre_slot - 2'd1]
                    || word_row + 8'd1 != frame_settings.height[10:3] && ring_flagged[centre_slot + 2'd1];
  assign word_write = word_valid && !flush && (word_index == 7'd0 ? row_flagged : line_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_write <= 1'b0;
    end else if (flush) begin
      line_write <= 1'b0;
    end else if (word_valid && word_index == 7'd0) begin
      line_write <= row_flagged;
    end
  end

  // Queue the words in two entries
  // Reads fill at most 11 cycles in a row (pixel row 7 and the start of the next slot), and a word
  // completes only every 8 cycles, so two entries never overflow. An entry takes a new word at the
  // edge that ends its write cycle, because the macro samples the old word at that same edge.
  logic fill_entry;
  logic issue_entry;
  logic write_entry;
  logic [1:0] waiting;
  logic write_active;
  logic [1:0] entry_clk;
  logic [1:0][63:0] entry_prev;
  logic [1:0][63:0] entry_next;
  logic [1:0][9:0] entry_address;
  logic [1:0][1:0] entry_bank;
  logic [1:0] entry_last;
  logic [10:0] last_line;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [63:0] prev;
    logic [63:0] next;
    logic [9:0] address;
    logic [1:0] bank;
    logic last;

    pva_clock_gate u_entry_gate (
      .clk(clk),
      .enable(word_write && fill_entry == 1'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        prev <= '0;
        next <= '0;
        address <= '0;
        bank <= '0;
        last <= 1'b0;
      end else begin
        prev <= word_prev;
        next <= word_next;
        address <= {frame_base + word_line[4:3], word_line[2:0], word_index[6:2]};
        bank <= word_line[1:0] + word_index[1:0];
        last <= word_index == 7'd127;
      end
    end

    assign entry_prev[e] = prev;
    assign entry_next[e] = next;
    assign entry_address[e] = address;
    assign entry_bank[e] = bank;
    assign entry_last[e] = last;
  end

  // Issue the oldest word when neither frame reads its bank in the next cycle
  logic [1:0] issue_bank;
  logic issue;

  assign issue_bank = entry_bank[issue_entry];
  assign issue = waiting != 2'd0 && !read_request[{1'b0, issue_bank}] && !read_request[{1'b1, issue_bank}] && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_entry <= 1'b0;
      issue_entry <= 1'b0;
      write_entry <= 1'b0;
      waiting <= '0;
      write_active <= 1'b0;
    end else if (flush) begin
      fill_entry <= 1'b0;
      issue_entry <= 1'b0;
      write_entry <= 1'b0;
      waiting <= '0;
      write_active <= 1'b0;
    end else begin
      if (word_write) begin
        fill_entry <= !fill_entry;
      end
      if (issue) begin
        issue_entry <= !issue_entry;
        write_entry <= issue_entry;
      end
      waiting <= waiting + 2'(word_write) - 2'(issue);
      write_active <= issue;
    end
  end

  logic last_clk;

  pva_clock_gate u_last_gate (
    .clk(clk),
    .enable(word_write && word_index == 7'd127),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line <= '0;
    end else begin
      last_line <= word_line;
    end
  end

  // Register the bank requests, reads first
  logic [7:0] request;
  logic [7:0] write_bank;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      write_bank[q] = issue && issue_bank == 2'(q % 4) && !read_request[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      lb_write <= '0;
    end else begin
      request <= (read_request | write_bank) & {8{!flush}};
      lb_write <= write_bank;
    end
  end

  // Load a bank's address only with its request, the only time the memory reads it. A shared gate stops all eight
  // bank gates in cycles without a request.
  logic request_clk;

  pva_clock_gate u_request_gate (
    .clk(clk),
    .enable(|read_request || issue),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  for (genvar q = 0; q < 8; q++) begin : g_address
    logic address_clk;
    logic [9:0] address;

    pva_clock_gate u_address_gate (
      .clk(request_clk),
      .enable(read_request[q] || write_bank[q]),
      .scan_en(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= read_request[q] ? read_address[q] : entry_address[issue_entry];
      end
    end

    assign lb_addr[q] = address;
  end

  // Drop any request at once when the memory test takes the memories
  assign lb_req = request & {8{!flush}};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lb_wdata[q] = entry_prev[write_entry];
      lb_wdata[4 + q] = entry_next[write_entry];
    end
  end

  // Report a line once its last word is written, or at its end when it is gated off or cut short
  // A cut line that meets a queued last word waits one cycle.
  logic queue_stored;
  logic direct_stored;
  logic direct_pending;
  logic [10:0] pending_line;

  assign queue_stored = write_active && entry_last[write_entry];
  assign direct_stored = line_end && !flush && !(line_full && word_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_stored <= 1'b0;
      direct_pending <= 1'b0;
    end else if (flush) begin
      line_stored <= 1'b0;
      direct_pending <= 1'b0;
    end else begin
      line_stored <= queue_stored || direct_pending || direct_stored;
      direct_pending <= direct_stored && (queue_stored || direct_pending);
    end
  end

  logic index_clk;

  pva_clock_gate u_index_gate (
    .clk(clk),
    .enable(!flush && (queue_stored || direct_pending || direct_stored)),
    .scan_en(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_index <= '0;
      pending_line <= '0;
    end else begin
      if (queue_stored) begin
        stored_index <= last_line;
      end else if (direct_pending) begin
        stored_index <= pending_line;
      end else if (direct_stored) begin
        stored_index <= word_line;
      end
      if (direct_stored) begin
        pending_line <= word_line;
      end
    end
  end

  // Ask for the clock while a word of a written line is packed or queued, a bank is read or written, or a line ends
  assign clock_request = flush || word_valid && (word_index == 7'd0 || line_write) || waiting != 2'd0 || write_active
                      || |read_request || |request || |lb_write || line_end || line_stored || direct_pending;

  // Check the queue bound, since a word that finds both entries waiting would overwrite the older one
  assert property (@(posedge clk) !(word_write && waiting == 2'd2));

endmodule
