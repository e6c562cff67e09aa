// ============================================================================
// tb_secded.sv
// Exhaustive single and double error test of SEC-DED
// ============================================================================
module tb_secded;

  logic [56:0] data;
  logic [63:0] code;
  logic [63:0] received;
  logic [56:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  logic [6:0]  syndrome;

  secded_encode u_encode (
    .data (data),
    .code (code)
  );

  secded_decode u_decode (
    .code          (received),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable),
    .syndrome      (syndrome)
  );

  int errors;
  int checks;

  // Expected column of every codeword bit, built independently of the RTL:
  // data columns skip the powers of two, check bit j has column 2**j and
  // the overall parity bit has column 0.
  logic [5:0] expected_column [64];

  initial begin
    int next;
    next = 3;
    for (int i = 0; i < 57; i++) begin
      while (next == 4 || next == 8 || next == 16 || next == 32) begin
        next++;
      end
      expected_column[i] = 6'(next);
      next++;
    end
    for (int j = 0; j < 6; j++) begin
      expected_column[57 + j] = 6'(1 << j);
    end
    expected_column[63] = 6'd0;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  logic [56:0] patterns [8];

  initial begin
    errors = 0;
    checks = 0;
    patterns[0] = '0;
    patterns[1] = '1;
    patterns[2] = 57'({29{2'b01}});
    patterns[3] = 57'({29{2'b10}});
    for (int p = 4; p < 8; p++) begin
      patterns[p] = 57'({$urandom(), $urandom()});
    end
    #1;

    // Check bits of each single data bit equal its column
    for (int i = 0; i < 57; i++) begin
      data = 57'(1) << i;
      #1;
      check(code[62:57] == expected_column[i], $sformatf("column of data bit %0d is %0d", i, code[62:57]));
      check(code[63] == ~^expected_column[i], $sformatf("parity of data bit %0d", i));
      check(code[56:0] == data, $sformatf("data field of data bit %0d", i));
    end

    for (int p = 0; p < 8; p++) begin
      data = patterns[p];
      #1;

      // Clean word
      received = code;
      #1;
      check(syndrome == 7'd0 && !corrected && !uncorrectable && decoded == data,
            $sformatf("clean word, pattern %0d", p));

      // Every single-bit error is corrected
      for (int b = 0; b < 64; b++) begin
        received = code ^ (64'(1) << b);
        #1;
        check(corrected && !uncorrectable && decoded == data,
              $sformatf("single error at bit %0d, pattern %0d", b, p));
        check(syndrome == {1'b1, expected_column[b]},
              $sformatf("syndrome %0h of single error at bit %0d, pattern %0d", syndrome, b, p));
      end

      // Every double-bit error is flagged, for half of the patterns
      if (p % 2 == 0) begin
        for (int a = 0; a < 64; a++) begin
          for (int b = a + 1; b < 64; b++) begin
            received = code ^ (64'(1) << a) ^ (64'(1) << b);
            #1;
            check(uncorrectable && !corrected && syndrome[6] == 1'b0,
                  $sformatf("double error at bits %0d and %0d, pattern %0d", a, b, p));
          end
        end
      end
    end

    $display("secded: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "secded test failed");
    end
    $display("PASS tb_secded");
    $finish;
  end

endmodule
