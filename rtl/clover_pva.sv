// Clover-PVA top level

module clover_pva
  import pva_pkg::*;
#(
  parameter int SMOOTH_PASSES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        in_luma_valid,
  input  logic [7:0]  in_luma_prev,
  input  logic [7:0]  in_luma_next,
  input  logic        in_luma_sof,
  input  logic        in_luma_sol,

  input  logic        in_vec_valid,
  input  logic [15:0] in_vec_data,
  input  logic        in_vec_flag,
  input  logic        in_vec_sof,
  input  logic        in_vec_sol,

  output logic        out_valid,
  output logic [15:0] out_vector,
  output logic        out_sob,
  output logic        out_sof,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // Core reset, settings and status
  logic            core_rst_n;
  logic            flush;
  settings_t       held_settings;
  logic            held_pass_through;
  logic            frame_pass_through;
  logic            luma_error;
  logic            vector_error;
  logic            bist_request;
  logic            bist_busy;
  logic [10:0]     bist_fail_map;
  logic            bist_pin_low;
  logic            bist_pin_was_low;
  logic            bist_pin_rise;

  // Memory test broadcast
  logic            bist_en;
  logic            bist_req;
  logic            bist_write;
  logic [9:0]      bist_addr;
  logic            bist_value;
  logic            bist_check;
  logic            bist_expect;
  logic            bist_clear;
  logic [10:0]     wrapper_fail;

  // Luma path
  logic            frame_start;
  settings_t       frame_settings;
  logic [1:0]      frame_base;
  logic [1:0]      next_frame_base;
  logic            line_begin;
  logic [10:0]     line_index;
  logic            luma_in_frame;
  logic            line_stored;
  logic [10:0]     stored_index;
  logic            word_valid;
  logic [63:0]     word_prev;
  logic [63:0]     word_next;
  logic [6:0]      word_index;
  logic [10:0]     word_line;
  logic            line_end;
  logic            line_full;
  logic [7:0]      read_request;
  logic [7:0][9:0] read_address;
  logic            window_valid;
  logic [1:0]      window_lane;
  logic [3:0]      window_line;
  logic [9:0][7:0] window_prev;
  logic [9:0][7:0] window_next;
  logic [3:1]      repeated;
  logic            repeated_load;
  logic            cost_valid;
  record_t         cost_record;
  logic [7:0]      lb_req;
  logic [7:0]      lb_write;
  logic [7:0][9:0] lb_addr;
  logic [7:0][63:0] lb_wdata;
  logic [7:0][63:0] lb_rdata;

  // Vector path and control
  logic            vec_armed;
  logic [3:0]      ring_flagged;
  logic            row_start;
  row_t            row_info;
  logic            slot_start;
  block_t          block;
  logic [3:0][7:0] slot_count;
  logic [7:0]      rows_due;
  logic [1:0]      map_phase;
  logic            select_map_req;
  logic [8:0]      select_map_addr;
  logic            sequence_map_req;
  logic [8:0]      sequence_map_addr;
  logic            select_done;
  logic            fetch_busy;
  logic            fetch_parity;
  logic            sequence_cand_req;
  logic [7:0]      sequence_cand_addr;
  logic            cand_req;
  logic            cand_write;
  logic [7:0]      cand_addr;
  logic [63:0]     cand_wdata;
  logic            label_req;
  logic            label_write;
  logic [8:0]      label_addr;
  logic [63:0]     label_wdata;

  // The control path keeps 13-bit vectors, so the top bits of these words are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]     cand_rdata;
  logic [63:0]     label_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Smoothing and output
  logic            bottom_valid;
  logic [6:0]      bottom_column;
  vector_t [7:0]   bottom_vectors;
  logic            cost_req;
  logic            cost_write;
  logic [7:0]      cost_addr;
  logic [47:0]     cost_wdata;
  logic [47:0]     cost_rdata;

  // Root clocks and the requests of the units below them
  logic            window_root_clk;
  logic            smoothing_root_clk;
  logic            line_root_clk;
  logic            map_root_clk;
  logic            load_root_clk;
  logic            row_root_clk;
  logic            fabric_root_clk;
  logic            fetch_request;
  logic            cost_array_request;
  logic            smoother_request;
  logic            cost_mem_request;
  logic            linebuf_request;
  logic [7:0]      line_buffer_request;
  logic            selector_request;
  logic            vector_store_request;
  logic            cand_mem_request;
  logic            label_map_request;
  logic            sequencer_load_request;
  logic            sequencer_row_request;
  logic            smoother_load_request;
  logic            smoother_row_request;
  logic            vector_store_load_request;
  logic            fabric_request;

  // The scan chains are stitched in the layout
  assign scan_out = '0;

  // Root clock gates
  // Each root's enable is the OR of the requests of the units below it, which cover every unit gate's enable and
  // every change of the registers that the root clocks directly.
  pva_clock_gate u_window_root (
    .clk(clk),
    .enable(fetch_request | cost_array_request),
    .scan_en(scan_en),
    .gated_clk(window_root_clk)
  );

  pva_clock_gate u_smoothing_root (
    .clk(clk),
    .enable(smoother_request | cost_mem_request),
    .scan_en(scan_en),
    .gated_clk(smoothing_root_clk)
  );

  pva_clock_gate u_line_root (
    .clk(clk),
    .enable(linebuf_request | (|line_buffer_request)),
    .scan_en(scan_en),
    .gated_clk(line_root_clk)
  );

  pva_clock_gate u_map_root (
    .clk(clk),
    .enable(selector_request | vector_store_request | cand_mem_request | label_map_request),
    .scan_en(scan_en),
    .gated_clk(map_root_clk)
  );

  pva_clock_gate u_load_root (
    .clk(clk),
    .enable(sequencer_load_request | smoother_load_request | vector_store_load_request),
    .scan_en(scan_en),
    .gated_clk(load_root_clk)
  );

  pva_clock_gate u_row_root (
    .clk(clk),
    .enable(sequencer_row_request | smoother_row_request),
    .scan_en(scan_en),
    .gated_clk(row_root_clk)
  );

  pva_clock_gate u_fabric_root (
    .clk(hclk),
    .enable(fabric_request),
    .scan_en(scan_en),
    .gated_clk(fabric_root_clk)
  );

  // Reset and memory test start
  pva_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  // Synchronize the inverted pin, so that the reset value reads as a high pin and a pin held high
  // through a reset starts nothing
  pva_sync #(.WIDTH(1)) u_bist_start_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(!bist_start),
    .q(bist_pin_low)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_pin_was_low <= 1'b0;
    end else begin
      bist_pin_was_low <= bist_pin_low;
    end
  end

  assign bist_pin_rise = bist_pin_was_low & !bist_pin_low;

  // Registers and crossings
  pva_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .fabric_root_clk(fabric_root_clk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_hsize(ahb_hsize),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .held_settings(held_settings),
    .held_pass_through(held_pass_through),
    .luma_error(luma_error),
    .vector_error(vector_error),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_map(bist_fail_map),
    .frame_pass_through(frame_pass_through),
    .bist_request(bist_request),
    .fabric_request(fabric_request)
  );

  // Memory test
  pva_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_request | bist_pin_rise),
    .scan_en(scan_en),
    .flush(flush),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_map(bist_fail_map),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .wrapper_fail(wrapper_fail)
  );

  // Luma path
  pva_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .in_luma_valid(in_luma_valid),
    .in_luma_prev(in_luma_prev),
    .in_luma_next(in_luma_next),
    .in_luma_sof(in_luma_sof),
    .in_luma_sol(in_luma_sol),
    .held_settings(held_settings),
    .vec_armed(vec_armed),
    .ring_flagged(ring_flagged),
    .frame_start(frame_start),
    .frame_settings(frame_settings),
    .frame_base(frame_base),
    .next_frame_base(next_frame_base),
    .line_begin(line_begin),
    .line_index(line_index),
    .luma_in_frame(luma_in_frame),
    .luma_error(luma_error),
    .word_valid(word_valid),
    .word_prev(word_prev),
    .word_next(word_next),
    .word_index(word_index),
    .word_line(word_line),
    .line_end(line_end),
    .line_full(line_full)
  );

  pva_linebuf u_linebuf (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_prev(word_prev),
    .word_next(word_next),
    .word_index(word_index),
    .word_line(word_line),
    .line_end(line_end),
    .line_full(line_full),
    .frame_base(frame_base),
    .frame_settings(frame_settings),
    .ring_flagged(ring_flagged),
    .read_request(read_request),
    .read_address(read_address),
    .lb_req(lb_req),
    .lb_write(lb_write),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata),
    .line_stored(line_stored),
    .stored_index(stored_index),
    .clock_request(linebuf_request)
  );

  pva_fetch u_fetch (
    .clk(window_root_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .slot_start(slot_start),
    .block(block),
    .row_info(row_info),
    .read_request(read_request),
    .read_address(read_address),
    .lb_rdata(lb_rdata),
    .repeated(repeated),
    .repeated_load(repeated_load),
    .window_valid(window_valid),
    .window_lane(window_lane),
    .window_line(window_line),
    .window_prev(window_prev),
    .window_next(window_next),
    .clock_request(fetch_request)
  );

  pva_cost_array u_cost_array (
    .clk(window_root_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .window_valid(window_valid),
    .window_lane(window_lane),
    .window_line(window_line),
    .window_prev(window_prev),
    .window_next(window_next),
    .repeated(repeated),
    .repeated_load(repeated_load),
    .cost_valid(cost_valid),
    .cost_record(cost_record),
    .clock_request(cost_array_request)
  );

  // Vector path and control
  pva_vector_store u_vector_store (
    .clk(clk),
    .map_root_clk(map_root_clk),
    .load_root_clk(load_root_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .in_vec_valid(in_vec_valid),
    .in_vec_data(in_vec_data),
    .in_vec_flag(in_vec_flag),
    .in_vec_sof(in_vec_sof),
    .in_vec_sol(in_vec_sol),
    .held_pass_through(held_pass_through),
    .frame_pass_through(frame_pass_through),
    .frame_start(frame_start),
    .frame_rows(frame_settings.height[10:3]),
    .frame_base(frame_base),
    .next_frame_base(next_frame_base),
    .line_begin(line_begin),
    .line_index(line_index),
    .luma_in_frame(luma_in_frame),
    .bottom_valid(bottom_valid),
    .bottom_column(bottom_column),
    .bottom_vectors(bottom_vectors),
    .vec_armed(vec_armed),
    .ring_flagged(ring_flagged),
    .vector_error(vector_error),
    .slot_count(slot_count),
    .rows_due(rows_due),
    .map_phase(map_phase),
    .select_map_req(select_map_req),
    .select_map_addr(select_map_addr),
    .sequence_map_req(sequence_map_req),
    .sequence_map_addr(sequence_map_addr),
    .label_req(label_req),
    .label_write(label_write),
    .label_addr(label_addr),
    .label_wdata(label_wdata),
    .clock_request(vector_store_request),
    .load_request(vector_store_load_request)
  );

  pva_selector u_selector (
    .clk(map_root_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_rows(frame_settings.height[10:3]),
    .frame_base(frame_base),
    .slot_count(slot_count),
    .rows_due(rows_due),
    .map_phase(map_phase),
    .select_map_req(select_map_req),
    .select_map_addr(select_map_addr),
    .label_rdata(label_rdata[41:0]),
    .row_start(row_start),
    .fetch_busy(fetch_busy),
    .fetch_parity(fetch_parity),
    .select_done(select_done),
    .sequence_cand_req(sequence_cand_req),
    .sequence_cand_addr(sequence_cand_addr),
    .cand_req(cand_req),
    .cand_write(cand_write),
    .cand_addr(cand_addr),
    .cand_wdata(cand_wdata),
    .clock_request(selector_request)
  );

  pva_sequencer u_sequencer (
    .clk(clk),
    .load_root_clk(load_root_clk),
    .row_root_clk(row_root_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_settings(frame_settings),
    .frame_base(frame_base),
    .line_stored(line_stored),
    .stored_index(stored_index),
    .select_done(select_done),
    .fetch_busy(fetch_busy),
    .fetch_parity(fetch_parity),
    .sequence_cand_req(sequence_cand_req),
    .sequence_cand_addr(sequence_cand_addr),
    .cand_rdata(cand_rdata[52:0]),
    .slot_count(slot_count),
    .map_phase(map_phase),
    .sequence_map_req(sequence_map_req),
    .sequence_map_addr(sequence_map_addr),
    .label_rdata(label_rdata[51:0]),
    .row_start(row_start),
    .row_info(row_info),
    .slot_start(slot_start),
    .block(block),
    .load_request(sequencer_load_request),
    .row_request(sequencer_row_request)
  );

  // Smoothing passes and output
  pva_smoother #(.SMOOTH_PASSES(SMOOTH_PASSES)) u_smoother (
    .clk(clk),
    .smoothing_root_clk(smoothing_root_clk),
    .load_root_clk(load_root_clk),
    .row_root_clk(row_root_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .scan_en(scan_en),
    .slot_start(slot_start),
    .block(block),
    .cost_valid(cost_valid),
    .cost_record(cost_record),
    .cost_req(cost_req),
    .cost_write(cost_write),
    .cost_addr(cost_addr),
    .cost_wdata(cost_wdata),
    .cost_rdata(cost_rdata),
    .out_valid(out_valid),
    .out_vector(out_vector),
    .out_sob(out_sob),
    .out_sof(out_sof),
    .bottom_valid(bottom_valid),
    .bottom_column(bottom_column),
    .bottom_vectors(bottom_vectors),
    .smoothing_request(smoother_request),
    .load_request(smoother_load_request),
    .row_request(smoother_row_request)
  );

  // Line buffers, previous frame
  pva_sram #(.WORDS(1024), .BITS(64), .REUSE(1'b1)) u_line_prev0 (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(lb_req[0]),
    .write(lb_write[0]),
    .addr(lb_addr[0]),
    .wdata(lb_wdata[0]),
    .rdata(lb_rdata[0]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[0]),
    .clock_request(line_buffer_request[0])
  );

  pva_sram #(.WORDS(1024), .BITS(64), .REUSE(1'b1)) u_line_prev1 (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(lb_req[1]),
    .write(lb_write[1]),
    .addr(lb_addr[1]),
    .wdata(lb_wdata[1]),
    .rdata(lb_rdata[1]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[1]),
    .clock_request(line_buffer_request[1])
  );

  pva_sram #(.WORDS(1024), .BITS(64), .REUSE(1'b1)) u_line_prev2 (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(lb_req[2]),
    .write(lb_write[2]),
    .addr(lb_addr[2]),
    .wdata(lb_wdata[2]),
    .rdata(lb_rdata[2]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[2]),
    .clock_request(line_buffer_request[2])
  );

  pva_sram #(.WORDS(1024), .BITS(64), .REUSE(1'b1)) u_line_prev3 (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(lb_req[3]),
    .write(lb_write[3]),
    .addr(lb_addr[3]),
    .wdata(lb_wdata[3]),
    .rdata(lb_rdata[3]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[3]),
    .clock_request(line_buffer_request[3])
  );

  // Line buffers, next frame
  pva_sram #(.WORDS(1024), .BITS(64), .REUSE(1'b1)) u_line_next0 (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(lb_req[4]),
    .write(lb_write[4]),
    .addr(lb_addr[4]),
    .wdata(lb_wdata[4]),
    .rdata(lb_rdata[4]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[4]),
    .clock_request(line_buffer_request[4])
  );

  pva_sram #(.WORDS(1024), .BITS(64), .REUSE(1'b1)) u_line_next1 (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(lb_req[5]),
    .write(lb_write[5]),
    .addr(lb_addr[5]),
    .wdata(lb_wdata[5]),
    .rdata(lb_rdata[5]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[5]),
    .clock_request(line_buffer_request[5])
  );

  pva_sram #(.WORDS(1024), .BITS(64), .REUSE(1'b1)) u_line_next2 (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(lb_req[6]),
    .write(lb_write[6]),
    .addr(lb_addr[6]),
    .wdata(lb_wdata[6]),
    .rdata(lb_rdata[6]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[6]),
    .clock_request(line_buffer_request[6])
  );

  pva_sram #(.WORDS(1024), .BITS(64), .REUSE(1'b1)) u_line_next3 (
    .clk(line_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(lb_req[7]),
    .write(lb_write[7]),
    .addr(lb_addr[7]),
    .wdata(lb_wdata[7]),
    .rdata(lb_rdata[7]),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[7]),
    .clock_request(line_buffer_request[7])
  );

  // Candidate memory, cost memory and label map
  pva_sram #(.WORDS(256), .BITS(64)) u_cand_mem (
    .clk(map_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(cand_req),
    .write(cand_write),
    .addr(cand_addr),
    .wdata(cand_wdata),
    .rdata(cand_rdata),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[8]),
    .clock_request(cand_mem_request)
  );

  pva_sram #(.WORDS(256), .BITS(48)) u_cost_mem (
    .clk(smoothing_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(cost_req),
    .write(cost_write),
    .addr(cost_addr),
    .wdata(cost_wdata),
    .rdata(cost_rdata),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[9]),
    .clock_request(cost_mem_request)
  );

  pva_sram #(.WORDS(512), .BITS(64)) u_label_map (
    .clk(map_root_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .req(label_req),
    .write(label_write),
    .addr(label_addr),
    .wdata(label_wdata),
    .rdata(label_rdata),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(wrapper_fail[10]),
    .clock_request(label_map_request)
  );

endmodule
