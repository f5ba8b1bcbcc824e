// SRAM behavioural model

module clover_pva_sram_model #(
  parameter int WORDS = 1024,
  parameter int BITS = 64
) (
  input  wire                     A_CLK,
  input  wire                     A_MEN,
  input  wire                     A_WEN,
  input  wire                     A_REN,
  input  wire [$clog2(WORDS)-1:0] A_ADDR,
  input  wire [BITS-1:0]          A_DIN,
  input  wire                     A_DLY,
  output wire [BITS-1:0]          A_DOUT,
  input  wire [BITS-1:0]          A_BM,
  input  wire                     A_BIST_CLK,
  input  wire                     A_BIST_EN,
  input  wire                     A_BIST_MEN,
  input  wire                     A_BIST_WEN,
  input  wire                     A_BIST_REN,
  input  wire [$clog2(WORDS)-1:0] A_BIST_ADDR,
  input  wire [BITS-1:0]          A_BIST_DIN,
  input  wire [BITS-1:0]          A_BIST_BM
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_data;

  // Pick the port
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [BITS-1:0]         data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [BITS-1:0]         mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Find the macro and register it
  string path;
  int macro = -1;
  bit fault_shown = 1'b0;

  initial begin
    path = $sformatf("%m");
    macro = clover_pva_faults::macro_of_path(path);
    clover_pva_faults::register_model(macro);
  end

  function automatic bit fault_here(clover_pva_faults::fault_kind_t kind);
    return macro >= 0 && clover_pva_faults::fault_macro == macro && clover_pva_faults::fault_kind == kind;
  endfunction

  // The fault is applied at the clock edge rather than by continuous logic, because Verilator would otherwise
  // test the fault variables for changes at every step of every run.
  always @(posedge clock) begin
    logic [ADDRESS_BITS-1:0] location;
    logic [BITS-1:0] word;

    // Report a fault at its first edge
    if (fault_here(clover_pva_faults::READ_DATA_FAULT) || fault_here(clover_pva_faults::ADDRESS_FAULT)) begin
      if (!fault_shown) begin
        if (clover_pva_faults::fault_bit >= (fault_here(clover_pva_faults::READ_DATA_FAULT) ? BITS : ADDRESS_BITS))
          $error("%s: fault bit %0d is beyond the macro's width", path, clover_pva_faults::fault_bit);
        $display("%s: %s", path, clover_pva_faults::fault_text());
      end
      fault_shown = 1'b1;
    end else begin
      fault_shown = 1'b0;
    end

    location = address;
    if (fault_here(clover_pva_faults::ADDRESS_FAULT)) location[clover_pva_faults::fault_bit] = clover_pva_faults::fault_value;

    // Write the bits that the mask enables. With read enabled as well, the new word goes to the output.
    word = memory[location];
    if (enable == 1'b1 && write == 1'b1) begin
      word = (word & ~mask) | (data & mask);
      memory[location] <= word;
    end

    // Read, or hold the output
    if (enable == 1'b1 && read == 1'b1) begin
      if (fault_here(clover_pva_faults::READ_DATA_FAULT)) word[clover_pva_faults::fault_bit] = clover_pva_faults::fault_value;
      read_data <= word;
    end
  end

  assign A_DOUT = read_data;

endmodule
