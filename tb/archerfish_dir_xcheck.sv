// ============================================================================
// archerfish_dir_xcheck.sv
// Four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module archerfish_dir_xcheck;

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

  real    period_ns = 1.0714;
  int     errors    = 0;
  int     edges     = 0;
  bit     checking  = 1'b0;

  // Every valid, every ready and the interrupt
  wire [17:0] controls = {tbi.mesh_in_ready, tbi.link_in_ready, tbi.mem_in_ready, tbi.mesh_out_valid,
                          tbi.link_out_valid, tbi.mem_out_valid, tbi.cfg_awready, tbi.cfg_wready,
                          tbi.cfg_bvalid, tbi.cfg_arready, tbi.cfg_rvalid, tbi.cfg_irq, tbi.mesh_out_class,
                          tbi.link_out_class, tbi.mem_out_class};

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0714;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // Inputs stay idle and known; the outputs must become known in reset
  initial begin
    tbi.rst_n          = 1'b0;
    tbi.cfg_rst_n      = 1'b0;
    tbi.test_mode      = 1'b0;
    tbi.scan_en        = 1'b0;
    tbi.scan_in        = '0;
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
    tbi.mesh_out_ready = 2'b11;
    tbi.link_out_ready = 2'b11;
    tbi.mem_out_ready  = 2'b11;
    tbi.cfg_awvalid    = 1'b0;
    tbi.cfg_awaddr     = '0;
    tbi.cfg_awprot     = '0;
    tbi.cfg_wvalid     = 1'b0;
    tbi.cfg_wdata      = '0;
    tbi.cfg_wstrb      = '0;
    tbi.cfg_bready     = 1'b1;
    tbi.cfg_arvalid    = 1'b0;
    tbi.cfg_araddr     = '0;
    tbi.cfg_arprot     = '0;
    tbi.cfg_rready     = 1'b1;

    // The synchronized resets act within four edges of each clock
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    tbi.rst_n     = 1'b1;
    tbi.cfg_rst_n = 1'b1;

    // Through initialization and a while after it, then a read of ID
    repeat (200) @(posedge clk);
    @(negedge cfg_clk);
    tbi.cfg_arvalid = 1'b1;
    tbi.cfg_araddr  = 12'h000;
    while (tbi.cfg_arready !== 1'b1)
      @(posedge cfg_clk);
    @(posedge cfg_clk);
    tbi.cfg_arvalid = 1'b0;
    repeat (40) @(posedge clk);

    $display("%0d clock edges checked, %0d with an unknown control output", edges, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

  always @(posedge clk) begin
    if (checking) begin
      edges++;
      if ($isunknown(controls)) begin
        errors++;
        if (errors <= 10)
          $display("[%0t] unknown control output: %b", $time, controls);
      end
    end
  end

endmodule
