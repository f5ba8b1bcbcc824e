// SRAM fault injector

module clover_pva_memory_fault #(
  parameter int DATA_BITS = 64,
  parameter int ADDRESS_BITS = 10
);

  localparam int MACROS = 11;

  // wrappers in the order of the BIST_FAIL bits
  function automatic string wrapper_name(int index);
    case (index)
      0: return "u_line_prev0";
      1: return "u_line_prev1";
      2: return "u_line_prev2";
      3: return "u_line_prev3";
      4: return "u_line_next0";
      5: return "u_line_next1";
      6: return "u_line_next2";
      7: return "u_line_next3";
      8: return "u_cand_mem";
      9: return "u_cost_mem";
      10: return "u_label_map";
      default: return "";
    endcase
  endfunction

  function automatic bit path_holds(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    return 1'b0;
  endfunction

  int macro = -1;
  string path;

  // Register with the testbench. The wrapper's name in the instance path gives the macro, in the RTL and in a
  // flat netlist alike. Requests and reports go through the testbench's own variables, so that the testbench
  // still builds without this file.
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < MACROS; i++)
      if (path_holds(path, {wrapper_name(i), "."})) macro = i;
    clover_pva_tb.fault_injector_count++;
    if (macro >= 0) begin
      clover_pva_tb.fault_injectors[macro] = 1'b1;
      clover_pva_tb.fault_macro_name[macro] = wrapper_name(macro);
    end
  end

  // bit and stuck value of each fault
  int read_bit;
  int address_bit;
  logic read_value;
  logic address_value;

  always_comb begin
    read_bit = (macro * 23 + 5) % DATA_BITS;
    address_bit = (macro * 3 + 1) % ADDRESS_BITS;
    read_value = macro[0];
    address_value = !macro[0];
  end

  function automatic bit chosen(string kind);
    return macro >= 0 && clover_pva_tb.fault_macro == macro && clover_pva_tb.fault_kind == kind;
  endfunction

  // Stuck read data bit, at the model's output
  for (genvar b = 0; b < DATA_BITS; b++) begin : read_data
    bit forced = 1'b0;

    always @(clover_pva_tb.fault_request) begin
      if (forced) begin
        release SRAM_1P_behavioral_bm_bist.A_DOUT[b];
        forced = 1'b0;
        clover_pva_tb.faults_forced--;
      end
      if (chosen("read data") && read_bit == b) begin
        force SRAM_1P_behavioral_bm_bist.A_DOUT[b] = read_value;
        forced = 1'b1;
        clover_pva_tb.faults_forced++;
        clover_pva_tb.fault_note = $sformatf("read data bit %0d stuck at %0b in %s", b, read_value, path);
      end
    end
  end

  // Stuck address bit, forced behind the model's choice of port, since Verilator refuses a force on an input
  // pin such as A_BIST_ADDR
  for (genvar b = 0; b < ADDRESS_BITS; b++) begin : address
    bit forced = 1'b0;

    always @(clover_pva_tb.fault_request) begin
      if (forced) begin
        release SRAM_1P_behavioral_bm_bist.ADDR_MUX[b];
        forced = 1'b0;
        clover_pva_tb.faults_forced--;
      end
      if (chosen("address") && address_bit == b) begin
        force SRAM_1P_behavioral_bm_bist.ADDR_MUX[b] = address_value;
        forced = 1'b1;
        clover_pva_tb.faults_forced++;
        clover_pva_tb.fault_note = $sformatf("address bit %0d stuck at %0b in %s", b, address_value, path);
      end
    end
  end

endmodule

// one injector in every SRAM model instance
bind SRAM_1P_behavioral_bm_bist clover_pva_memory_fault #(
  .DATA_BITS(P_DATA_WIDTH),
  .ADDRESS_BITS(P_ADDR_WIDTH)
) u_memory_fault ();
