// AHB-Lite registers and clock-domain crossings

module pva_ahb_regs
  import pva_pkg::*;
(
  input  logic        hclk,
  input  logic        fabric_root_clk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [2:0]  ahb_hsize,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output settings_t   held_settings,
  output logic        held_pass_through,
  input  logic        luma_error,
  input  logic        vector_error,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [10:0] bist_fail_map,
  input  logic        frame_pass_through,
  output logic        bist_request,
  output logic        fabric_request
);

  localparam logic [31:0] ID_VALUE = 32'h5056_4103;
  localparam logic [31:0] LOW_FIELDS = 32'h0000_07ff;

  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] FRAME_HEIGHT_WORD = 10'd1;
  localparam logic [9:0] PENALTY_WORD = 10'd2;
  localparam logic [9:0] CONTROL_WORD = 10'd3;
  localparam logic [9:0] STATUS_WORD = 10'd4;
  localparam logic [9:0] BIST_FAIL_WORD = 10'd5;
  localparam logic [9:0] ERROR_WORD = 10'd6;
  localparam logic [9:0] MODE_WORD = 10'd7;

  // Settings are kept as their difference from the defaults, so every register resets to zero
  localparam logic [7:0] DEFAULT_ROWS = DEFAULT_HEIGHT[10:3];
  localparam logic [7:0] MIN_ROWS = 8'(MIN_HEIGHT / 8);
  localparam logic [7:0] MAX_ROWS = 8'(MAX_HEIGHT / 8);
  localparam int SETTINGS_BITS = 14;

  // Fabric domain
  logic                     transfer_now;
  logic [9:0]               address_word;
  logic                     write_height;
  logic                     write_penalty;
  logic                     write_control;
  logic                     write_error;
  logic                     write_mode;
  logic [7:0]               rows_written;
  logic [7:0]               height_code;
  logic [7:0]               height_code_next;
  logic [4:0]               penalty_code;
  logic [4:0]               penalty_code_next;
  logic                     mode_code;
  logic                     mode_code_next;
  logic [1:0]               error_flags;
  logic [1:0]               error_flags_next;
  logic [1:0]               error_set;
  logic [SETTINGS_BITS-1:0] transfer_code;
  logic                     request;
  logic                     request_next;
  logic                     write_waiting;
  logic                     write_waiting_next;
  logic                     transfer_has_write;
  logic                     transfer_has_write_next;
  logic                     reset_reload;
  logic [3:0]               start_hold;
  logic                     start_transfer;
  logic                     settings_busy_next;
  logic                     acknowledge_sync;
  logic                     loaded_sync;
  logic [1:0]               error_request_sync;
  logic [1:0]               error_acknowledge;
  logic                     start_request;
  logic                     start_acknowledge_sync;
  logic                     busy_sync;
  logic                     done_sync;
  logic                     fail_sync;
  logic [10:0]              fail_map_sync;
  logic                     pass_through_sync;
  logic [10:0]              read_value;
  logic [10:0]              read_low;
  logic                     read_id;
  logic [7:0]               revision;

  // Core domain
  logic                     request_sync;
  logic                     acknowledge;
  logic                     loaded;
  logic [SETTINGS_BITS-1:0] held_code;
  logic [1:0]               error_event;
  logic [1:0]               error_request;
  logic [1:0]               error_pending;
  logic [1:0]               error_acknowledge_sync;
  logic                     start_request_sync;
  logic                     start_acknowledge;

  // Answer every transfer at once with OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Decode the address phase
  assign transfer_now = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_word = ahb_haddr[11:2];

  always_ff @(posedge fabric_root_clk or negedge hresetn) begin
    if (!hresetn) begin
      write_height <= 1'b0;
      write_penalty <= 1'b0;
      write_control <= 1'b0;
      write_error <= 1'b0;
      write_mode <= 1'b0;
    end else begin
      write_height <= transfer_now & ahb_hwrite & (address_word == FRAME_HEIGHT_WORD);
      write_penalty <= transfer_now & ahb_hwrite & (address_word == PENALTY_WORD);
      write_control <= transfer_now & ahb_hwrite & (address_word == CONTROL_WORD);
      write_error <= transfer_now & ahb_hwrite & (address_word == ERROR_WORD);
      write_mode <= transfer_now & ahb_hwrite & (address_word == MODE_WORD);
    end
  end

  // Clamp a written frame height to whole block rows in range
  always_comb begin
    if (ahb_hwdata > 32'(MAX_HEIGHT)) begin
      rows_written = MAX_ROWS;
    end else if (ahb_hwdata < 32'(MIN_HEIGHT)) begin
      rows_written = MIN_ROWS;
    end else begin
      rows_written = ahb_hwdata[10:3];
    end
  end

  // Compute the registers after this edge, which reads also return
  assign height_code_next = write_height ? rows_written ^ DEFAULT_ROWS : height_code;
  assign penalty_code_next = write_penalty ? ahb_hwdata[4:0] ^ DEFAULT_PENALTY : penalty_code;
  assign mode_code_next = write_mode ? ahb_hwdata[0] : mode_code;
  assign error_set = error_request_sync & ~error_acknowledge;
  assign error_flags_next = error_flags & ~(write_error ? ahb_hwdata[1:0] : 2'b00) | error_set;

  // Send a settings transfer after a write, a fabric reset or a core reset
  assign start_transfer = ~request & ~acknowledge_sync & ~start_hold[3] & (write_waiting | ~loaded_sync | reset_reload);

  always_comb begin
    request_next = request;
    transfer_has_write_next = transfer_has_write;
    if (start_transfer) begin
      request_next = 1'b1;
      transfer_has_write_next = write_waiting;
    end else if (acknowledge_sync) begin
      request_next = 1'b0;
    end
  end

  assign write_waiting_next = write_height | write_penalty | write_mode | write_waiting & ~start_transfer;
  assign settings_busy_next = write_waiting_next | request_next & transfer_has_write_next;

  always_ff @(posedge fabric_root_clk or negedge hresetn) begin
    if (!hresetn) begin
      error_flags <= '0;
      request <= 1'b0;
      write_waiting <= 1'b0;
      transfer_has_write <= 1'b0;
    end else begin
      error_flags <= error_flags_next;
      request <= request_next;
      write_waiting <= write_waiting_next;
      transfer_has_write <= transfer_has_write_next;
    end
  end

  // Remember the transfer that a fabric reset asks for until it starts. The loaded synchronizer alone would lose it,
  // since it reads the core's 1 again by the time the acknowledge synchronizer, which resets to 1, reads the core's 0.
  always_ff @(posedge fabric_root_clk or negedge hresetn) begin
    if (!hresetn) begin
      reset_reload <= 1'b1;
    end else if (start_transfer) begin
      reset_reload <= 1'b0;
    end
  end

  // Hold every transfer for four hclk edges after a fabric reset. A request that the reset cut may still reach the
  // core's synchronizer and draw an acknowledge pulse up to three clk cycles after the reset began; only the third
  // acknowledge sample after a release at any point of the hclk cycle is sure to come after that pulse.
  // Hold it for three hclk edges after the request falls. A core reset that cuts the handshake after the core's
  // acknowledge clears that acknowledge, and after its release the core can take the fallen request again, with an
  // acknowledge that rises within 3P of the fall and reaches the fabric within 4P, which is at most two hclk periods.
  // The acknowledge synchronizer's samples from before then can read the cleared acknowledge, so they must not start
  // a transfer.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      start_hold <= '1;
    end else if (request && acknowledge_sync) begin
      start_hold <= 4'b1110;
    end else begin
      start_hold <= {start_hold[2:0], 1'b0};
    end
  end

  // Clock the transfer register only when a transfer starts. It has no reset, so that a fabric reset in mid-handshake
  // leaves the core a whole set to copy.
  logic transfer_clk;

  pva_clock_gate u_transfer_gate (
    .clk(fabric_root_clk),
    .enable(start_transfer),
    .scan_en(scan_en),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_code <= {mode_code, height_code, penalty_code};
  end

  // Clock the settings only on their writes
  logic code_clk;

  pva_clock_gate u_code_gate (
    .clk(fabric_root_clk),
    .enable(write_height || write_penalty || write_mode),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk or negedge hresetn) begin
    if (!hresetn) begin
      height_code <= '0;
      penalty_code <= '0;
      mode_code <= 1'b0;
    end else begin
      height_code <= height_code_next;
      penalty_code <= penalty_code_next;
      mode_code <= mode_code_next;
    end
  end

  // Keep a memory test start raised until the core has seen it. The acknowledge wins over a write, so the fabric
  // drops a start while the core holds the acknowledge high through its reset.
  always_ff @(posedge fabric_root_clk or negedge hresetn) begin
    if (!hresetn) begin
      start_request <= 1'b0;
    end else if (start_acknowledge_sync) begin
      start_request <= 1'b0;
    end else if (write_control && ahb_hwdata[0]) begin
      start_request <= 1'b1;
    end
  end

  // Acknowledge core error requests, taking each rising one as an event
  always_ff @(posedge fabric_root_clk or negedge hresetn) begin
    if (!hresetn) begin
      error_acknowledge <= '0;
    end else begin
      error_acknowledge <= error_request_sync;
    end
  end

  // Ask for the fabric clock in an address phase that selects the block, in the cycle after it, and while a settings
  // transfer, an error event or a memory test start is pending. The synchronizers stay on hclk.
  assign fabric_request = transfer_now || write_height || write_penalty || write_mode || write_control || write_error
                       || start_transfer || request && acknowledge_sync || write_waiting
                       || start_request && start_acknowledge_sync || |(error_request_sync ^ error_acknowledge);

  // Synchronize the core's answers and status. The acknowledge reads 1 from a fabric reset until the core's own 0
  // arrives, so that no transfer starts while the core may still copy the last one.
  pva_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  pva_sync #(.WIDTH(1)) u_loaded_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(loaded),
    .q(loaded_sync)
  );

  pva_sync #(.WIDTH(2)) u_error_request_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(error_request),
    .q(error_request_sync)
  );

  pva_sync #(.WIDTH(1)) u_start_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(start_acknowledge),
    .q(start_acknowledge_sync)
  );

  pva_sync #(.WIDTH(14)) u_status_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d({bist_fail_map, bist_fail, bist_done, bist_busy}),
    .q({fail_map_sync, fail_sync, done_sync, busy_sync})
  );

  pva_sync #(.WIDTH(1)) u_pass_through_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(frame_pass_through),
    .q(pass_through_sync)
  );

  // Take each revision bit from a tie cell pair of its own
  for (genvar i = 0; i < 8; i++) begin : revision_bit
    pva_tie #(.VALUE(ID_VALUE[i])) u_tie (
      .value(revision[i])
    );
  end

  // Select the low read data in the address phase
  always_comb begin
    read_value = '0;
    case (address_word)
      ID_WORD: read_value = {ID_VALUE[10:8], revision};
      FRAME_HEIGHT_WORD: read_value[10:3] = height_code_next ^ DEFAULT_ROWS;
      PENALTY_WORD: read_value[4:0] = penalty_code_next ^ DEFAULT_PENALTY;
      STATUS_WORD: read_value[4:0] = {pass_through_sync, fail_sync, done_sync, busy_sync, settings_busy_next};
      BIST_FAIL_WORD: read_value[10:0] = fail_map_sync;
      ERROR_WORD: read_value[1:0] = error_flags_next;
      MODE_WORD: read_value[0] = mode_code_next;
      default: read_value = '0;
    endcase
  end

  // Register only the bits that some register drives; the upper ID bits share one flop
  logic read_clk;

  pva_clock_gate u_read_gate (
    .clk(fabric_root_clk),
    .enable(transfer_now && !ahb_hwrite),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      read_low <= '0;
      read_id <= 1'b0;
    end else begin
      read_low <= read_value;
      read_id <= address_word == ID_WORD;
    end
  end

  assign ahb_hrdata = ID_VALUE & ~LOW_FIELDS & {32{read_id}} | {21'b0, read_low};

  // Core side of the settings handshake
  pva_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      loaded <= 1'b0;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
      loaded <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Clock the core's copy only when it takes a transfer
  logic held_clk;

  pva_clock_gate u_held_gate (
    .clk(clk),
    .enable(request_sync && !acknowledge),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_code <= '0;
    end else begin
      held_code <= transfer_code;
    end
  end

  assign held_settings.height = {held_code[12:5] ^ DEFAULT_ROWS, 3'b000};
  assign held_settings.penalty = held_code[4:0] ^ DEFAULT_PENALTY;
  assign held_pass_through = held_code[13];

  // Raise an error request per event, and remember events that arrive while one is out
  assign error_event = {vector_error, luma_error};

  for (genvar i = 0; i < 2; i++) begin : error_crossing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_request[i] <= 1'b0;
        error_pending[i] <= 1'b0;
      end else if (!error_request[i] && !error_acknowledge_sync[i]) begin
        error_request[i] <= error_event[i] | error_pending[i];
        error_pending[i] <= 1'b0;
      end else begin
        error_pending[i] <= error_pending[i] | error_event[i];
        if (error_acknowledge_sync[i]) begin
          error_request[i] <= 1'b0;
        end
      end
    end
  end

  pva_sync #(.WIDTH(2)) u_error_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(error_acknowledge),
    .q(error_acknowledge_sync)
  );

  // Turn a memory test request into one core pulse. The synchronizer and the acknowledge reset to 1, so that a
  // request still raised at the release reads as one already taken and starts nothing, and the fabric drops it.
  pva_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_start_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(start_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b1;
    end else begin
      start_acknowledge <= start_request_sync;
    end
  end

  assign bist_request = start_request_sync & ~start_acknowledge;

  // Check that the core's copy matches the transfer register for the whole handshake, which fails if the fabric
  // changes the transfer register under a pending request. Resets need no guard: they clear the request,
  // acknowledge or loaded flag first.
  transfer_held: assert property (@(posedge hclk) !(request && acknowledge_sync && loaded) || held_code == transfer_code);

  copy_held: assert property (@(posedge clk) !(request && acknowledge) || held_code == transfer_code);

  // Check that a transfer starts only once the core has neither a request nor an acknowledge left, so that it copies
  // no set while the transfer register loads and sees the new request rise
  start_clear: assert property (@(posedge hclk) !start_transfer || !(request_sync || acknowledge));

  copy_steady: assert property (@(posedge clk) !(request_sync && !acknowledge) || $stable(transfer_code));

  // Check that the reload after a fabric reset waits for no request of its own
  reload_waiting: assert property (@(posedge hclk) !reset_reload || !request);

endmodule
