// ============================================================================
// secded_encode.sv
// (64,57) SEC-DED encoder for array entries
// ============================================================================
module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // --------------------------------------------------------------------------
  // Column of each data bit
  // --------------------------------------------------------------------------
  // Data bit i takes the i-th integer from 3 upward that is not a power of
  // two, so check bit j covers the data bits whose column has bit j set.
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
  // Check bits
  // --------------------------------------------------------------------------
  logic [5:0] check;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = 1'b0;
      for (int i = 0; i < 57; i++) begin
        if (COLUMN[i][j]) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Codeword
  // --------------------------------------------------------------------------
  assign code[56:0]  = data;
  assign code[62:57] = check;
  assign code[63]    = ^{check, data};

endmodule
