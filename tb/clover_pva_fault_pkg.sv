// Clover-PVA memory faults

package clover_pva_faults;

  localparam int MACROS = 11;

  typedef enum int {
    NO_FAULT,
    READ_DATA_FAULT,
    ADDRESS_FAULT
  } fault_kind_t;

  // fault set by the testbench
  int fault_macro = -1;
  fault_kind_t fault_kind = NO_FAULT;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // SRAM models that found their macro
  int model_count = 0;
  bit [MACROS-1:0] models_found = '0;

  // wrappers in the order of the BIST_FAIL bits
  function automatic string wrapper_name(int macro);
    case (macro)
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
      default: return "no macro";
    endcase
  endfunction

  function automatic bit path_holds(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    return 1'b0;
  endfunction

  // The wrapper's name followed by a dot appears in the RTL's instance path and in a flat netlist's escaped
  // name (\u_cost_mem.macro.u_macro) alike.
  function automatic int macro_of_path(string path);
    int found = -1;
    for (int m = 0; m < MACROS; m++)
      if (path_holds(path, {wrapper_name(m), "."})) found = m;
    return found;
  endfunction

  function automatic void register_model(int macro);
    model_count++;
    if (macro >= 0) models_found[macro] = 1'b1;
  endfunction

  function automatic string fault_text();
    case (fault_kind)
      READ_DATA_FAULT: return $sformatf("read data bit %0d stuck at %0b in %s", fault_bit, fault_value, wrapper_name(fault_macro));
      ADDRESS_FAULT: return $sformatf("address bit %0d stuck at %0b in %s", fault_bit, fault_value, wrapper_name(fault_macro));
      default: return "no fault";
    endcase
  endfunction

endpackage
