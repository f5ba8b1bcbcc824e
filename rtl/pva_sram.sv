// SRAM macro wrapper

module pva_sram #(
  parameter int WORDS = 1024,
  parameter int BITS = 64,
  parameter bit REUSE = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic                     req,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata,
  input  logic                     bist_en,
  input  logic                     bist_req,
  input  logic                     bist_write,
  input  logic [9:0]               bist_addr,
  input  logic                     bist_value,
  input  logic                     bist_check,
  input  logic                     bist_expect,
  input  logic                     bist_clear,
  output logic                     bist_fail,
  output logic                     clock_request
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic            in_range;
  logic            macro_bist_en;
  logic            macro_enable;
  logic            macro_bist_enable;
  logic            read_now;
  logic            read_pending;
  logic            check_pending;
  logic            expect_pending;
  logic            check_ready;
  logic            expect_ready;
  logic            track_enable;
  logic            track_clk;
  logic            capture_clk;
  logic            macro_clk;
  logic [BITS-1:0] macro_rdata;
  logic            reuse_hit;

  // Skip test addresses beyond the macro's depth
  if (ADDR_BITS < 10) begin : address_range
    assign in_range = ~|bist_addr[9:ADDR_BITS];
  end else begin : address_range
    assign in_range = 1'b1;
  end

  // Hold both ports idle in scan shift and the test port off in test mode, and skip a read whose word the capture
  // register already holds
  assign macro_bist_en = bist_en & ~test_mode;
  assign macro_enable = req & ~scan_en & ~reuse_hit;
  assign macro_bist_enable = bist_req & in_range & ~scan_en;

  // Track reads and checks through the macro and the capture register
  assign read_now = macro_bist_en ? macro_bist_enable & ~bist_write : macro_enable & ~write;

  // Clock the trackers and the fail flag only around accesses and tests. The expected values may then go stale,
  // but only while no check is on its way to read them.
  assign track_enable = read_now | read_pending | macro_bist_en | check_pending | check_ready | bist_clear;

  pva_clock_gate u_track_gate (
    .clk(clk),
    .enable(track_enable),
    .scan_en(scan_en),
    .gated_clk(track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      check_pending <= 1'b0;
      expect_pending <= 1'b0;
      check_ready <= 1'b0;
      expect_ready <= 1'b0;
    end else begin
      read_pending <= read_now;
      check_pending <= macro_bist_en & read_now & bist_check;
      expect_pending <= bist_expect;
      check_ready <= check_pending;
      expect_ready <= expect_pending;
    end
  end

  // Compare a checked read with its background and keep a fail
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_ready && rdata != {BITS{expect_ready}}) begin
      bist_fail <= 1'b1;
    end
  end

  // Capture read data at the macro pins, clocked only after a read
  pva_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_rdata;
    end
  end

  // Clock the macro only in cycles that access it, since an idle macro still burns power on every clock edge
  pva_clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_enable | macro_bist_enable),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  // Keep the address of the last read until a write to it or the memory test. A read at that address finds its
  // word in the capture register, because the register loads only after a read.
  if (REUSE) begin : reuse
    logic                 held_match;
    logic                 held_enable;
    logic                 held_clk;
    logic                 held_valid;
    logic [ADDR_BITS-1:0] held_addr;

    assign held_match = addr == held_addr;
    assign reuse_hit = held_valid & held_match & ~write & ~macro_bist_en;
    assign held_enable = macro_enable & (~write | held_match) | macro_bist_en & held_valid;

    pva_clock_gate u_held_gate (
      .clk(clk),
      .enable(held_enable),
      .scan_en(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        held_addr <= '0;
      end else begin
        held_valid <= ~write & ~macro_bist_en;
        held_addr <= addr;
      end
    end
  end else begin : reuse
    assign reuse_hit = 1'b0;
  end

  // Ask the root gate above for the clock of all three gates
  assign clock_request = track_enable | macro_enable | macro_bist_enable;

  // Pick the macro of this size
  if (WORDS == 1024 && BITS == 64) begin : macro
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK(macro_clk),
      .A_MEN(macro_enable),
      .A_WEN(write),
      .A_REN(~write),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(macro_rdata),
      .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(macro_clk),
      .A_BIST_EN(macro_bist_en),
      .A_BIST_MEN(macro_bist_enable),
      .A_BIST_WEN(bist_write),
      .A_BIST_REN(~bist_write),
      .A_BIST_ADDR(bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN({BITS{bist_value}}),
      .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 64) begin : macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(macro_clk),
      .A_MEN(macro_enable),
      .A_WEN(write),
      .A_REN(~write),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(macro_rdata),
      .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(macro_clk),
      .A_BIST_EN(macro_bist_en),
      .A_BIST_MEN(macro_bist_enable),
      .A_BIST_WEN(bist_write),
      .A_BIST_REN(~bist_write),
      .A_BIST_ADDR(bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN({BITS{bist_value}}),
      .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 64) begin : macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(macro_clk),
      .A_MEN(macro_enable),
      .A_WEN(write),
      .A_REN(~write),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(macro_rdata),
      .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(macro_clk),
      .A_BIST_EN(macro_bist_en),
      .A_BIST_MEN(macro_bist_enable),
      .A_BIST_WEN(bist_write),
      .A_BIST_REN(~bist_write),
      .A_BIST_ADDR(bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN({BITS{bist_value}}),
      .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 48) begin : macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK(macro_clk),
      .A_MEN(macro_enable),
      .A_WEN(write),
      .A_REN(~write),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(macro_rdata),
      .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(macro_clk),
      .A_BIST_EN(macro_bist_en),
      .A_BIST_MEN(macro_bist_enable),
      .A_BIST_WEN(bist_write),
      .A_BIST_REN(~bist_write),
      .A_BIST_ADDR(bist_addr[ADDR_BITS-1:0]),
      .A_BIST_DIN({BITS{bist_value}}),
      .A_BIST_BM({BITS{1'b1}})
    );
  end

endmodule
