// ============================================================================
// tb_top_smoke.sv
// Read through the whole slice, with its latency
// ============================================================================
`timescale 1ns / 1ps

module tb_top_smoke;

  import archerfish_pkg::*;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         mesh_in_valid = 1'b0;
  logic         mesh_in_class = 1'b0;
  logic [1:0]   mesh_in_ready;
  logic [95:0]  mesh_in_header = '0;
  logic [255:0] mesh_in_flit = '0;
  logic         mesh_out_valid;
  logic         mesh_out_class;
  logic [1:0]   mesh_out_ready = 2'b11;
  logic [95:0]  mesh_out_header;
  logic [255:0] mesh_out_flit;
  logic         link_in_valid = 1'b0;
  logic         link_in_class = 1'b0;
  logic [1:0]   link_in_ready;
  logic [95:0]  link_in_header = '0;
  logic [255:0] link_in_flit = '0;
  logic         link_out_valid;
  logic         link_out_class;
  logic [1:0]   link_out_ready = 2'b11;
  logic [95:0]  link_out_header;
  logic [255:0] link_out_flit;
  logic         mem_in_valid = 1'b0;
  logic         mem_in_class = 1'b0;
  logic [1:0]   mem_in_ready;
  logic [95:0]  mem_in_header = '0;
  logic [255:0] mem_in_flit = '0;
  logic         mem_out_valid;
  logic         mem_out_class;
  logic [1:0]   mem_out_ready = 2'b11;
  logic [95:0]  mem_out_header;
  logic [255:0] mem_out_flit;

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic [2:0]   cfg_awprot = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic [2:0]   cfg_arprot = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cfg_clk <= !cfg_clk;
  end

  archerfish_dir dut (.*);

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Beats seen at the outputs
  header_t mem_seen [$];
  header_t mesh_seen [$];
  logic [255:0] mesh_flits [$];
  int      mem_cycle;
  int      mesh_cycle;

  always @(posedge clk) begin
    if (mem_out_valid && mem_out_ready[mem_out_class]) begin
      if (mem_seen.size() == 0) begin
        mem_cycle = cycle;
      end
      mem_seen.push_back(header_t'(mem_out_header));
    end
    if (mesh_out_valid && mesh_out_ready[mesh_out_class]) begin
      if (mesh_seen.size() == 0) begin
        mesh_cycle = cycle;
      end
      mesh_seen.push_back(header_t'(mesh_out_header));
      mesh_flits.push_back(mesh_out_flit);
    end
  end

  initial begin
    header_t header;
    header_t request;
    int      accept_cycle;
    int      wait_cycles;
    int      mdata_cycle;

    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // Readies stay low until the initialization ends
    wait_cycles = 0;
    while (mesh_in_ready != 2'b11 && wait_cycles < 400) begin
      if (mesh_in_ready != 2'b00 || link_in_ready != 2'b00 || mem_in_ready != 2'b00) begin
        fail("a ready rose on its own");
      end
      @(negedge clk);
      wait_cycles++;
    end
    $display("readies high %0d cycles after the reset release", wait_cycles);
    if (!dut.init_done) begin
      fail("ready before init_done");
    end

    // A read of a home line from cluster 3 in the first cycle of readiness
    request             = '0;
    request.cmd         = CMD_RD;
    request.cls         = CLASS_REQ;
    request.addr        = 40'h00_0000_1230;
    request.req_cluster = 4'd3;
    request.req_tag     = 8'h5a;
    request.src_cluster = 4'd3;
    mesh_in_valid  = 1'b1;
    mesh_in_class  = CLASS_REQ;
    mesh_in_header = request;
    #0.01;
    if (!mesh_in_ready[0]) begin
      fail("request not ready");
    end
    accept_cycle = cycle;
    @(negedge clk);
    mesh_in_valid = 1'b0;

    repeat (20) @(negedge clk);
    if (mem_seen.size() != 1) begin
      fail($sformatf("%0d beats on mem_out, expected one MRD", mem_seen.size()));
    end else begin
      $display("MRD at the pins %0d cycles after the read was accepted", mem_cycle - accept_cycle);
      if (mem_seen[0].cmd != CMD_MRD || mem_seen[0].addr != request.addr) begin
        fail("memory read header wrong");
      end
      if (mem_cycle - accept_cycle > 10) begin
        fail("latency above 10 cycles");
      end
    end

    // Memory data back, DATA to the requester with the same line
    header          = mem_seen[0];
    header.cmd      = CMD_MDATA;
    header.cls      = CLASS_RSP;
    header.has_data = 1'b1;
    header.dest     = '0;
    for (int beat = 0; beat < 2; beat++) begin
      header.beat   = 1'(beat);
      mem_in_valid  = 1'b1;
      mem_in_class  = CLASS_RSP;
      mem_in_header = header;
      mem_in_flit   = {32{8'(8'h70 + beat)}};
      #0.01;
      while (!mem_in_ready[1]) begin
        @(negedge clk);
        #0.01;
      end
      if (beat == 0) begin
        mdata_cycle = cycle;
      end
      @(negedge clk);
    end
    mem_in_valid = 1'b0;

    repeat (20) @(negedge clk);
    if (mesh_seen.size() != 2) begin
      fail($sformatf("%0d beats on mesh_out, expected one DATA line", mesh_seen.size()));
    end else begin
      $display("DATA at the pins %0d cycles after the MDATA was accepted", mesh_cycle - mdata_cycle);
      if (mesh_seen[0].cmd != CMD_DATA || mesh_seen[0].req_tag != 8'h5a || mesh_seen[0].req_cluster != 4'd3) begin
        fail("DATA header wrong");
      end
      if (mesh_flits[0] != {32{8'h70}} || mesh_flits[1] != {32{8'h71}}) begin
        fail("DATA line wrong");
      end
    end

    if (errors != 0) begin
      $fatal(1, "tb_top_smoke: %0d errors", errors);
    end
    $display("PASS tb_top_smoke");
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "tb_top_smoke: timeout");
  end

endmodule
