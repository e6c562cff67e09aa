// ============================================================================
// archerfish_dir_tb.sv
// Self-checking top-level testbench of the slice
// ============================================================================
`timescale 1ns/1ps

module archerfish_dir_tb;

  import archerfish_tb_pkg::*;

  archerfish_tb_if tbi ();

  // The clocks reach the slice from plain nets. A clock that is a member of
  // an interface that classes also reach can keep the scheduler of some
  // simulators from settling on the gated clocks.
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  assign tbi.clk     = clk;
  assign tbi.cfg_clk = cfg_clk;

  archerfish_dir dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (tbi.rst_n),
    .cfg_rst_n       (tbi.cfg_rst_n),
    .test_mode       (tbi.test_mode),
    .scan_en         (tbi.scan_en),
    .scan_in         (tbi.scan_in),
    .scan_out        (tbi.scan_out),
    .mesh_in_valid   (tbi.mesh_in_valid),
    .mesh_in_class   (tbi.mesh_in_class),
    .mesh_in_ready   (tbi.mesh_in_ready),
    .mesh_in_header  (tbi.mesh_in_header),
    .mesh_in_flit    (tbi.mesh_in_flit),
    .mesh_out_valid  (tbi.mesh_out_valid),
    .mesh_out_class  (tbi.mesh_out_class),
    .mesh_out_ready  (tbi.mesh_out_ready),
    .mesh_out_header (tbi.mesh_out_header),
    .mesh_out_flit   (tbi.mesh_out_flit),
    .link_in_valid   (tbi.link_in_valid),
    .link_in_class   (tbi.link_in_class),
    .link_in_ready   (tbi.link_in_ready),
    .link_in_header  (tbi.link_in_header),
    .link_in_flit    (tbi.link_in_flit),
    .link_out_valid  (tbi.link_out_valid),
    .link_out_class  (tbi.link_out_class),
    .link_out_ready  (tbi.link_out_ready),
    .link_out_header (tbi.link_out_header),
    .link_out_flit   (tbi.link_out_flit),
    .mem_in_valid    (tbi.mem_in_valid),
    .mem_in_class    (tbi.mem_in_class),
    .mem_in_ready    (tbi.mem_in_ready),
    .mem_in_header   (tbi.mem_in_header),
    .mem_in_flit     (tbi.mem_in_flit),
    .mem_out_valid   (tbi.mem_out_valid),
    .mem_out_class   (tbi.mem_out_class),
    .mem_out_ready   (tbi.mem_out_ready),
    .mem_out_header  (tbi.mem_out_header),
    .mem_out_flit    (tbi.mem_out_flit),
    .cfg_awvalid     (tbi.cfg_awvalid),
    .cfg_awready     (tbi.cfg_awready),
    .cfg_awaddr      (tbi.cfg_awaddr),
    .cfg_awprot      (tbi.cfg_awprot),
    .cfg_wvalid      (tbi.cfg_wvalid),
    .cfg_wready      (tbi.cfg_wready),
    .cfg_wdata       (tbi.cfg_wdata),
    .cfg_wstrb       (tbi.cfg_wstrb),
    .cfg_bvalid      (tbi.cfg_bvalid),
    .cfg_bready      (tbi.cfg_bready),
    .cfg_bresp       (tbi.cfg_bresp),
    .cfg_arvalid     (tbi.cfg_arvalid),
    .cfg_arready     (tbi.cfg_arready),
    .cfg_araddr      (tbi.cfg_araddr),
    .cfg_arprot      (tbi.cfg_arprot),
    .cfg_rvalid      (tbi.cfg_rvalid),
    .cfg_rready      (tbi.cfg_rready),
    .cfg_rdata       (tbi.cfg_rdata),
    .cfg_rresp       (tbi.cfg_rresp),
    .cfg_irq         (tbi.cfg_irq)
  );

  archerfish_tests tests;
  real             period_ns = 1.0714;
  bit              ready     = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks rise together, and cfg_clk at every second edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0714;
    tbi.rst_n     = 1'b0;
    tbi.cfg_rst_n = 1'b0;
    tbi.test_mode = 1'b0;
    tbi.scan_en   = 1'b0;
    tbi.scan_in   = '0;
    forever begin
      #(period_ns / 2.0);
      cfg_clk = ~cfg_clk;
      clk     = 1'b1;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Pins driven every edge
  // ==========================================================================
  initial begin
    tbi.mesh_in_valid  = 1'b0;
    tbi.mesh_in_class  = 1'b0;
    tbi.mesh_in_header = '0;
    tbi.mesh_in_flit   = '0;
    tbi.link_in_valid  = 1'b0;
    tbi.link_in_class  = 1'b0;
    tbi.link_in_header = '0;
    tbi.link_in_flit   = '0;
    tbi.mem_in_valid   = 1'b0;
    tbi.mem_in_class   = 1'b0;
    tbi.mem_in_header  = '0;
    tbi.mem_in_flit    = '0;
    tbi.mesh_out_ready = 2'b00;
    tbi.link_out_ready = 2'b00;
    tbi.mem_out_ready  = 2'b00;
    tbi.cfg_awvalid    = 1'b0;
    tbi.cfg_awaddr     = '0;
    tbi.cfg_awprot     = '0;
    tbi.cfg_wvalid     = 1'b0;
    tbi.cfg_wdata      = '0;
    tbi.cfg_wstrb      = '0;
    tbi.cfg_bready     = 1'b0;
    tbi.cfg_arvalid    = 1'b0;
    tbi.cfg_araddr     = '0;
    tbi.cfg_arprot     = '0;
    tbi.cfg_rready     = 1'b0;
  end

  // One process serves both clocks. The core edge is sampled first and the
  // configuration edge, which falls on every second core edge, after it.
  // Two processes woken by one time step would run in an order that differs
  // between builds, and the random stream and the counters would follow it.
  always @(posedge clk) begin
    now_cycle = now_cycle + 1;
    if (ready) begin
      tests.cycle_work();
      tbi.mesh_in_valid  <= tests.drv[CH_MESH].valid;
      tbi.mesh_in_class  <= tests.drv[CH_MESH].cls;
      tbi.mesh_in_header <= tests.drv[CH_MESH].header;
      tbi.mesh_in_flit   <= tests.drv[CH_MESH].flit;
      tbi.link_in_valid  <= tests.drv[CH_LINK].valid;
      tbi.link_in_class  <= tests.drv[CH_LINK].cls;
      tbi.link_in_header <= tests.drv[CH_LINK].header;
      tbi.link_in_flit   <= tests.drv[CH_LINK].flit;
      tbi.mem_in_valid   <= tests.drv[CH_MEM].valid;
      tbi.mem_in_class   <= tests.drv[CH_MEM].cls;
      tbi.mem_in_header  <= tests.drv[CH_MEM].header;
      tbi.mem_in_flit    <= tests.drv[CH_MEM].flit;
      tbi.mesh_out_ready <= tests.mon[CH_MESH].ready;
      tbi.link_out_ready <= tests.mon[CH_LINK].ready;
      tbi.mem_out_ready  <= tests.mon[CH_MEM].ready;
      if (error_count > 40)
        tests.finish_run("too many errors");
      if (now_cycle > tests.max_cycles)
        tests.finish_run("watchdog: the run did not end in time");

      // Configuration edge
      if (cfg_clk) begin
        tests.cfg_edge();
        tbi.cfg_awvalid <= tests.axi.awvalid;
        tbi.cfg_awaddr  <= tests.axi.awaddr;
        tbi.cfg_wvalid  <= tests.axi.wvalid;
        tbi.cfg_wdata   <= tests.axi.wdata;
        tbi.cfg_wstrb   <= tests.axi.wstrb;
        tbi.cfg_bready  <= tests.axi.bready;
        tbi.cfg_arvalid <= tests.axi.arvalid;
        tbi.cfg_araddr  <= tests.axi.araddr;
        tbi.cfg_rready  <= tests.axi.rready;
      end

      -> tests.clk_done;
      if (cfg_clk)
        -> tests.cfg_clk_done;
    end
  end

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    tests = new(tbi);
    if (!$value$plusargs("seed=%d", tests.seed))
      tests.seed = 1;
    tests.period_ns = period_ns;
    trace_on = $test$plusargs("trace");
    random_seed(tests.seed);
    ready = 1'b1;
    tests.run(name);
  end

endmodule
