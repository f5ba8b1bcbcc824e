// Four-state reset harness

`timescale 1ns/1ps

module four_state_reset_tb;

  localparam int CHECKED_CYCLES = 2000;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        in_luma_valid = 1'b0;
  logic [7:0]  in_luma_prev = '0;
  logic [7:0]  in_luma_next = '0;
  logic        in_luma_sof = 1'b0;
  logic        in_luma_sol = 1'b0;
  logic        in_vec_valid = 1'b0;
  logic [15:0] in_vec_data = '0;
  logic        in_vec_flag = 1'b0;
  logic        in_vec_sof = 1'b0;
  logic        in_vec_sol = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        bist_start = 1'b0;

  wire         out_valid;
  wire  [15:0] out_vector;
  wire         out_sob;
  wire         out_sof;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         bist_done;
  wire         bist_fail;

  clover_pva dut (.*);

  // clk runs at the period that +period_ns gives, design.json's (scripts/four_state_reset passes it), else 10 ns;
  // hclk at 20 ns in every grade
  real clk_period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("FOUR-STATE: clk period %0.3f ns", clk_period_ns);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always #10 hclk = ~hclk;

  // Control outputs, watched from the moment both resets have acted
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"out_valid", "out_sob", "out_sof", "ahb_hreadyout", "ahb_hresp",
                                        "bist_done", "bist_fail"};
  wire [OUTPUTS-1:0] control = {bist_fail, bist_done, ahb_hresp, ahb_hreadyout, out_sof, out_sob, out_valid};

  bit watching;
  int unsigned unknown_events [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic look(string moment);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown_events[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("FOUR-STATE: %s is %b at %0t (%s)", NAMES[index], control[index], $realtime, moment);
        end
        unknown_events[index]++;
      end
    end
  endtask

  always @(control) if (watching) look("on a change");
  always @(posedge clk) if (watching) look("at a clk edge");
  always @(posedge hclk) if (watching) look("at an hclk edge");

  initial begin
    automatic int failed = 0;

    // Start from unknown state with both resets asserted, and watch from the first hclk edge, by which both
    // have acted
    $timeformat(-9, 0, " ns", 0);
    $display("FOUR-STATE: starting from unknown state, resets asserted at 1 ns");
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge hclk);
    #1;
    watching = 1'b1;
    $display("FOUR-STATE: watching the control outputs from %0t", $realtime);
    look("in reset");
    repeat (4) @(negedge hclk);

    // Release the fabric's reset after an hclk edge, as AHB-Lite does, and the core's between clk edges
    @(posedge hclk);
    #2 hresetn = 1'b1;
    @(negedge clk);
    #1 rst_n = 1'b1;
    $display("FOUR-STATE: both resets released at %0t", $realtime);

    repeat (CHECKED_CYCLES) @(posedge clk);
    #1;
    look("at the end");

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_events[index] == 0) begin
        $display("FOUR-STATE: %s PASS: never unknown", NAMES[index]);
      end else begin
        failed++;
        $display("FOUR-STATE: %s FAIL: unknown %0d times, first at %0t", NAMES[index],
                 unknown_events[index], first_unknown[index]);
      end
    end
    $display("FOUR-STATE: %0d clk cycles watched after the release", CHECKED_CYCLES);
    if (failed == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
