// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS         = 16;
  localparam int CONFIG_CHAIN   = 15;
  localparam int HALF_PERIOD_NS = 5;
  localparam int HISTORY        = 1 << 16;
  localparam int MARGIN         = 64;
  localparam int SHOWN          = 5;

  logic              clk;
  logic              cfg_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Netlist under test
  archerfish_dir dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (1'b1),
    .cfg_rst_n       (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mesh_in_valid   (1'b0),
    .mesh_in_class   (1'b0),
    .mesh_in_ready   (),
    .mesh_in_header  ('0),
    .mesh_in_flit    ('0),
    .mesh_out_valid  (),
    .mesh_out_class  (),
    .mesh_out_ready  ('0),
    .mesh_out_header (),
    .mesh_out_flit   (),
    .link_in_valid   (1'b0),
    .link_in_class   (1'b0),
    .link_in_ready   (),
    .link_in_header  ('0),
    .link_in_flit    ('0),
    .link_out_valid  (),
    .link_out_class  (),
    .link_out_ready  ('0),
    .link_out_header (),
    .link_out_flit   (),
    .mem_in_valid    (1'b0),
    .mem_in_class    (1'b0),
    .mem_in_ready    (),
    .mem_in_header   ('0),
    .mem_in_flit     ('0),
    .mem_out_valid   (),
    .mem_out_class   (),
    .mem_out_ready   ('0),
    .mem_out_header  (),
    .mem_out_flit    (),
    .cfg_awvalid     (1'b0),
    .cfg_awready     (),
    .cfg_awaddr      ('0),
    .cfg_awprot      ('0),
    .cfg_wvalid      (1'b0),
    .cfg_wready      (),
    .cfg_wdata       ('0),
    .cfg_wstrb       ('0),
    .cfg_bvalid      (),
    .cfg_bready      (1'b0),
    .cfg_bresp       (),
    .cfg_arvalid     (1'b0),
    .cfg_arready     (),
    .cfg_araddr      ('0),
    .cfg_arprot      ('0),
    .cfg_rvalid      (),
    .cfg_rready      (1'b0),
    .cfg_rdata       (),
    .cfg_rresp       (),
    .cfg_irq         ()
  );

  // Chain state
  int          chain_length [CHAINS];
  int          shifts       [CHAINS];
  int          checked      [CHAINS];
  int          errors       [CHAINS];
  logic [31:0] lfsr         [CHAINS];
  logic        held         [CHAINS];
  bit          sent         [CHAINS][HISTORY];

  // Chain lengths from the chain file
  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    position;
    string line;
    string instance_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s", chain, position, instance_name) != 3) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN SHIFT FAIL: chain %0d out of range in %s", chain, path);
        $fatal(1);
      end
      if (position + 1 > chain_length[chain]) begin
        chain_length[chain] = position + 1;
      end
    end
    $fclose(file);
  endtask

  // Next bit of a chain's sequence
  function automatic logic next_bit(int chain);
    logic out;

    out         = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out) begin
      lfsr[chain] = lfsr[chain] ^ 32'hA300_0000;
    end
    return out;
  endfunction

  function automatic bit moving(int chain, bit run_clk, bit run_cfg_clk);
    return chain == CONFIG_CHAIN ? run_cfg_clk : run_clk;
  endfunction

  // Compare every output with the bit sent one chain length earlier, or with
  // its held value where the chain's clock is stopped
  task automatic check_outputs(bit run_clk, bit run_cfg_clk);
    logic  expected;
    string mode;

    for (int k = 0; k < CHAINS; k++) begin
      if (!moving(k, run_clk, run_cfg_clk)) begin
        expected = held[k];
      end else if (shifts[k] >= chain_length[k]) begin
        expected = sent[k][shifts[k] - chain_length[k]] ^ chain_length[k][0];
      end else begin
        continue;
      end
      checked[k]++;
      if (scan_out[k] !== expected) begin
        errors[k]++;
        if (errors[k] <= SHOWN) begin
          mode = moving(k, run_clk, run_cfg_clk) ? "shifting" : "clock stopped";
          $display("chain %0d: scan_out %b, expected %b, after %0d shifts (%s)", k, scan_out[k], expected,
                   shifts[k], mode);
        end
      end
    end
  endtask

  // One 10 ns cycle with the chosen clocks pulsed
  task automatic cycle(bit run_clk, bit run_cfg_clk);
    check_outputs(run_clk, run_cfg_clk);
    clk     = run_clk;
    cfg_clk = run_cfg_clk;
    #HALF_PERIOD_NS;

    clk     = 1'b0;
    cfg_clk = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      if (moving(k, run_clk, run_cfg_clk)) begin
        shifts[k]++;
        sent[k][shifts[k]] = next_bit(k);
        scan_in[k]         = sent[k][shifts[k]];
      end
    end
    #HALF_PERIOD_NS;
  endtask

  task automatic run_phase(string name, bit run_clk, bit run_cfg_clk, int cycles);
    $display("phase %s: %0d cycles", name, cycles);
    for (int k = 0; k < CHAINS; k++) begin
      held[k] = scan_out[k];
    end
    for (int n = 0; n < cycles; n++) begin
      cycle(run_clk, run_cfg_clk);
    end
  endtask

  initial begin
    string path;
    string polarity;
    int    longest;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) begin
      path = "scan_chains.txt";
    end
    read_chains(path);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_length[k] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d is empty in %s", k, path);
        $fatal(1);
      end
      if (chain_length[k] > longest) begin
        longest = chain_length[k];
      end
      lfsr[k]    = 32'h1357_9BDF ^ (32'h9E37_79B9 * (k + 1));
      shifts[k]  = 0;
      sent[k][0] = next_bit(k);
      scan_in[k] = sent[k][0];
    end
    if (3 * longest + 3 * MARGIN >= HISTORY) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the history", longest);
      $fatal(1);
    end

    clk     = 1'b0;
    cfg_clk = 1'b0;
    #HALF_PERIOD_NS;

    // Both clocks, then each clock alone: a chain holding a flop of the
    // other clock loses its sequence, and a chain that moves on the wrong
    // clock fails its hold check
    run_phase("both clocks", 1'b1, 1'b1, 2 * longest + MARGIN);
    run_phase("cfg_clk alone", 1'b0, 1'b1, chain_length[CONFIG_CHAIN] + MARGIN);
    run_phase("clk alone", 1'b1, 1'b0, longest + MARGIN);

    // Report
    failed = 0;
    $display("chain  length  polarity  checked  errors");
    for (int k = 0; k < CHAINS; k++) begin
      polarity = chain_length[k][0] ? "inverted" : "true";
      $display("%5d  %6d  %8s  %7d  %6d", k, chain_length[k], polarity, checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
