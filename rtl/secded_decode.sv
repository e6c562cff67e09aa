// ============================================================================
// secded_decode.sv
// (64,57) SEC-DED checker and single-bit corrector
// ============================================================================
module secded_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable,
  output logic [6:0]  syndrome
);

  // --------------------------------------------------------------------------
  // Column of each data bit
  // --------------------------------------------------------------------------
  function automatic logic [56:0][5:0] data_columns();
    logic [56:0][5:0] columns;
    int               value;
    value = 3;
    for (int i = 0; i < 57; i++) begin
      while ((value & (value - 1)) == 0) begin
        value++;
      end
      columns[i] = 6'(value);
      value++;
    end
    return columns;
  endfunction

  localparam logic [56:0][5:0] COLUMN = data_columns();

  // --------------------------------------------------------------------------
  // Syndrome
  // --------------------------------------------------------------------------
  logic [5:0] check;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = 1'b0;
      for (int i = 0; i < 57; i++) begin
        if (COLUMN[i][j]) begin
          check[j] = check[j] ^ code[i];
        end
      end
    end
  end

  assign syndrome[5:0] = check ^ code[62:57];
  assign syndrome[6]   = ^code;

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  // An odd overall parity marks a single error, and the column then names
  // the bit. Errors in the check bits or in bit 63 leave the data unchanged.
  logic [56:0] flip;

  always_comb begin
    for (int i = 0; i < 57; i++) begin
      flip[i] = syndrome[6] & (syndrome[5:0] == COLUMN[i]);
    end
  end

  assign data          = code[56:0] ^ flip;
  assign corrected     = syndrome[6];
  assign uncorrectable = ~syndrome[6] & (|syndrome[5:0]);

endmodule
