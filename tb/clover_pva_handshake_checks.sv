// Settings handshake checks

module clover_pva_handshake_check (
  input logic        hclk,
  input logic        clk,
  input logic        request,
  input logic        request_sync,
  input logic        acknowledge,
  input logic        acknowledge_sync,
  input logic        loaded,
  input logic        loaded_sync,
  input logic        write_waiting,
  input logic        reset_reload,
  input logic        start_transfer,
  input logic [13:0] held_code,
  input logic [13:0] transfer_code,
  input logic [7:0]  height_code,
  input logic [4:0]  penalty_code,
  input logic        mode_code
);

  int start_clear_failures = 0;
  int copy_held_failures = 0;
  int request_rises = 0;
  int acknowledged_request = 0;

  // Repeat the design's start_clear and copy_held assertions as bench errors, because a simulator or a netlist
  // without them would otherwise pass the settings_core_reset run
  always @(posedge hclk)
    if (start_transfer === 1'b1 && (request_sync !== 1'b0 || acknowledge !== 1'b0)) begin
      start_clear_failures++;
      clover_pva_tb.fail($sformatf("handshake check start_clear: a transfer starts at %0.1f ns while the core holds %s",
                         $realtime, request_sync !== 1'b0 ? "its request" : "its acknowledge"));
    end

  always @(posedge clk)
    if (request === 1'b1 && acknowledge === 1'b1 && held_code !== transfer_code) begin
      copy_held_failures++;
      clover_pva_tb.fail($sformatf("handshake check copy_held: held set 0x%04h, transfer register 0x%04h at %0.1f ns",
                         held_code, transfer_code, $realtime));
    end

  // Count the acknowledges that answer a request already acknowledged, and those among them that come after the
  // request fell. The run reports both.
  always @(posedge request) request_rises++;

  always @(posedge acknowledge) begin
    if (acknowledged_request == request_rises) begin
      clover_pva_tb.handshake_repeats++;
      if (request !== 1'b1) clover_pva_tb.handshake_fallen_repeats++;
    end
    acknowledged_request = request_rises;
    clover_pva_tb.handshake_acks++;
    clover_pva_tb.handshake_ack_at = $realtime;
  end

  always @(posedge acknowledge_sync) clover_pva_tb.handshake_seen_at = $realtime;

  // Publish the handshake's rest and both sets
  initial clover_pva_tb.handshake_bound = 1'b1;

  always @* begin
    clover_pva_tb.handshake_idle = request === 1'b0 && request_sync === 1'b0 && acknowledge === 1'b0
                                   && acknowledge_sync === 1'b0 && loaded === 1'b1 && loaded_sync === 1'b1
                                   && write_waiting === 1'b0 && reset_reload === 1'b0;
    clover_pva_tb.handshake_held = held_code;
    clover_pva_tb.handshake_fabric = {mode_code, height_code, penalty_code};
  end

  // Report the counts before the verdict
  always @(negedge clover_pva_tb.running)
    if (start_clear_failures + copy_held_failures > 0)
      $display("[%0d] handshake checks: start_clear failed at %0d hclk edges, copy_held at %0d clk edges",
               clover_pva_tb.cycle, start_clear_failures, copy_held_failures);

endmodule

bind pva_ahb_regs clover_pva_handshake_check u_handshake_check (
  .hclk, .clk, .request, .request_sync, .acknowledge, .acknowledge_sync, .loaded, .loaded_sync, .write_waiting,
  .reset_reload, .start_transfer, .held_code, .transfer_code, .height_code, .penalty_code, .mode_code
);
