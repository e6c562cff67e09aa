// ============================================================================
// tb_cfg.sv
// AXI4-Lite slave and registers, with both resets
// ============================================================================
module tb_cfg;
  import archerfish_pkg::*;

  parameter int ENTRIES = 32;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Clocks: cfg_clk rises with every second clk edge
  // ==========================================================================
  logic clk;
  logic cfg_clk;

  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #5;
      clk     = 1'b1;
      cfg_clk = ~cfg_clk;
      #5;
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Resets and core initialization
  // ==========================================================================
  logic rst_n;
  logic cfg_rst_n;
  logic core_rst_sync;
  logic cfg_rst_sync;
  logic core_rst_cfg_sync;
  logic response_rst_n;
  logic init_done;
  logic core_ready;
  int   init_counter;

  // As in the top: the core reset is synchronized in cfg_clk and retimed
  // into clk
  logic core_rst_retimed;

  reset_sync u_core_reset_cfg (
    .clk         (cfg_clk),
    .rst_n_async (rst_n),
    .test_mode   (1'b0),
    .rst_n_sync  (core_rst_cfg_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_retimed <= core_rst_cfg_sync;
  end

  assign core_rst_sync = core_rst_retimed;

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (1'b0),
    .rst_n_sync  (cfg_rst_sync)
  );

  // The copy that drops the response valids as soon as cfg_rst_n falls
  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_response_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (1'b0),
    .rst_n_sync  (response_rst_n)
  );

  // Stand-in for the 128-cycle array initialization
  always_ff @(posedge clk) begin
    if (!core_rst_sync) begin
      init_counter <= 0;
      init_done    <= 1'b0;
    end else if (init_counter == 127) begin
      init_done <= 1'b1;
    end else begin
      init_counter <= init_counter + 1;
    end
  end

  assign core_ready = core_rst_sync & init_done;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        irq_pending;

  logic [2:0]        socket_id;
  ecc_inject_t       ecc_inject;
  logic              inject_done;
  logic              ecc_event_valid;
  ecc_report_t       ecc_report;
  retired_t          retired [RETIRED_REGS];
  logic              retire_full_event;
  logic              stray_response_event;
  logic [PORTS-1:0]  stray_beat_event;
  logic              protocol_event_pipe;
  logic [PORTS-1:0]  protocol_event_port;
  logic              nack_event;
  logic [5:0]        transient_used;

  cfg_axi u_axi (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync),
    .response_rst_n (response_rst_n),
    .core_rst_n     (core_rst_cfg_sync),
    .core_ready     (core_ready),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .irq_pending    (irq_pending)
  );

  cfg_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_sync),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .request_wstrb        (request_wstrb),
    .ack_toggle           (ack_toggle),
    .ack_rdata            (ack_rdata),
    .irq_pending          (irq_pending),
    .socket_id            (socket_id),
    .ecc_inject           (ecc_inject),
    .inject_done          (inject_done),
    .ecc_event_valid      (ecc_event_valid),
    .ecc_report           (ecc_report),
    .retired              (retired),
    .retire_full_event    (retire_full_event),
    .stray_response_event (stray_response_event),
    .stray_beat_event     (stray_beat_event),
    .protocol_event_pipe  (protocol_event_pipe),
    .protocol_event_port  (protocol_event_port),
    .nack_event           (nack_event),
    .transient_used       (transient_used),
    .init_done            (init_done)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================
  int errors;

  task automatic fail(input string what);
    errors++;
    if (errors < 40) begin
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // No ready while the core is in reset or initializing
  always @(posedge clk) begin
    if ((!core_rst_sync || !init_done) && (cfg_awready || cfg_wready || cfg_arready)) begin
      fail("a ready is high while the core is in reset or initializing");
    end
  end

  // Slave idle during its own reset
  always @(posedge cfg_clk) begin
    if (!cfg_rst_sync && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
      fail("the slave is not idle during the configuration reset");
    end
  end

  // The registers act only for a transaction in its access state, once each
  int  register_accesses;
  bit  access_seen;

  always @(posedge clk) begin
    if (core_rst_sync && u_regs.access) begin
      register_accesses++;
      if (u_axi.state != 3'd3 || access_seen) begin
        fail($sformatf("register access outside a transaction, address %h", request_addr));
      end
      access_seen = 1'b1;
    end
  end

  always @(posedge cfg_clk) begin
    if (u_axi.state != 3'd3) begin
      access_seen = 1'b0;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic master_idle();
    cfg_awvalid = 1'b0;
    cfg_awaddr  = '0;
    cfg_wvalid  = 1'b0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;
    cfg_bready  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr  = '0;
    cfg_rready  = 1'b0;
  endtask

  // Drive AW after aw_delay and W after w_delay cfg_clk cycles
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0);
    fork
      begin
        repeat (aw_delay) @(posedge cfg_clk);
        #1;
        cfg_awvalid = 1'b1;
        cfg_awaddr  = addr;
        do @(posedge cfg_clk); while (!cfg_awready);
        #1;
        cfg_awvalid = 1'b0;
      end
      begin
        repeat (w_delay) @(posedge cfg_clk);
        #1;
        cfg_wvalid = 1'b1;
        cfg_wdata  = data;
        cfg_wstrb  = strobe;
        do @(posedge cfg_clk); while (!cfg_wready);
        #1;
        cfg_wvalid = 1'b0;
      end
    join
    cfg_bready = 1'b1;
    do @(posedge cfg_clk); while (!cfg_bvalid);
    resp = cfg_bresp;
    #1;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    #1;
    cfg_arvalid = 1'b1;
    cfg_araddr  = addr;
    do @(posedge cfg_clk); while (!cfg_arready);
    #1;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b1;
    do @(posedge cfg_clk); while (!cfg_rvalid);
    data = cfg_rdata;
    resp = cfg_rresp;
    #1;
    cfg_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
    if (resp != OKAY) begin
      fail($sformatf("write %h to %h: response %0d", data, addr, resp));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp != OKAY || data != expected) begin
      fail($sformatf("%s: read %h gave %h response %0d, expected %h", what, addr, data, resp, expected));
    end
  endtask

  // ==========================================================================
  // Event drivers, in clk
  // ==========================================================================
  task automatic events_idle();
    inject_done          = 1'b0;
    ecc_event_valid      = 1'b0;
    ecc_report           = '0;
    retire_full_event    = 1'b0;
    stray_response_event = 1'b0;
    stray_beat_event     = '0;
    protocol_event_pipe  = 1'b0;
    protocol_event_port  = '0;
    nack_event           = 1'b0;
  endtask

  task automatic pulse_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
    events_idle();
  endtask

  // Wait for the clk cycle in which the registers perform an access
  task automatic wait_access_cycle();
    do begin
      @(posedge clk);
      #1;
    end while (!u_regs.access);
  endtask

  task automatic wait_core_ready();
    wait (core_ready === 1'b1);
    repeat (2) @(posedge cfg_clk);
  endtask

  // ==========================================================================
  // Register tests
  // ==========================================================================
  localparam logic [31:0] ID_VALUE = 32'h4146_0100;

  task automatic register_tests();
    logic [31:0] status_value;
    logic [1:0]  resp;

    // Reset values
    status_value = {10'd0, 6'(ENTRIES), 2'd0, transient_used, 7'd0, 1'b1};
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h004, 32'h0, "CONTROL reset");
    expect_read(12'h008, status_value, "STATUS");
    expect_read(12'h010, 32'h0, "IRQ_STATUS reset");
    expect_read(12'h014, 32'h0, "IRQ_ENABLE reset");
    expect_read(12'h020, 32'h0, "ECC_INJECT reset");
    expect_read(12'h024, 32'h0, "ERROR_LOG reset");
    for (int a = 'h030; a <= 'h040; a += 4) begin
      expect_read(12'(a), 32'h0, "counter reset");
    end

    // CONTROL and its strobe
    write_ok(12'h004, 32'hFFFF_FFFD);
    expect_read(12'h004, 32'h5, "CONTROL written");
    if (socket_id != 3'd5) fail("socket_id output");
    write_ok(12'h004, 32'h0000_0002, 4'b1110);
    expect_read(12'h004, 32'h5, "CONTROL with byte 0 off");
    write_ok(12'h004, 32'h0000_0002, 4'b0001);
    expect_read(12'h004, 32'h2, "CONTROL with byte 0 only");

    // Read-only registers ignore writes
    write_ok(12'h000, 32'h0);
    write_ok(12'h008, 32'h0);
    write_ok(12'h024, 32'hFFFF_FFFF);
    write_ok(12'h030, 32'h1234);
    write_ok(12'h050, 32'hFFF);
    expect_read(12'h000, ID_VALUE, "ID after a write");
    expect_read(12'h008, status_value, "STATUS after a write");
    expect_read(12'h024, 32'h0, "ERROR_LOG after a write");
    expect_read(12'h030, 32'h0, "CORRECTED_COUNT after a write");

    // Unmapped and unaligned addresses
    expect_read(12'h00C, 32'h0, "unmapped 0x00C");
    expect_read(12'h044, 32'h0, "unmapped 0x044");
    expect_read(12'h060, 32'h0, "unmapped 0x060");
    expect_read(12'hFFC, 32'h0, "unmapped 0xFFC");
    expect_read(12'h001, 32'h0, "unaligned ID");
    expect_read(12'h006, 32'h0, "unaligned CONTROL");
    write_ok(12'h005, 32'h7);
    write_ok(12'h007, 32'h7);
    write_ok(12'h104, 32'h7);
    expect_read(12'h004, 32'h2, "CONTROL after unaligned and unmapped writes");

    // IRQ_ENABLE and its strobe
    write_ok(12'h014, 32'hFFFF_FFFF);
    expect_read(12'h014, 32'h1F, "IRQ_ENABLE written");
    write_ok(12'h014, 32'h0, 4'b1110);
    expect_read(12'h014, 32'h1F, "IRQ_ENABLE with byte 0 off");
    write_ok(12'h014, 32'h0);

    // ECC_INJECT, every byte alone
    write_ok(12'h020, 32'hFFFF_FFFF, 4'b0001);
    expect_read(12'h020, 32'h0000_00F7, "ECC_INJECT byte 0");
    write_ok(12'h020, 32'hFFFF_FFFF, 4'b0010);
    expect_read(12'h020, 32'h0000_F3F7, "ECC_INJECT byte 1");
    write_ok(12'h020, 32'hFFFF_FFFF, 4'b0100);
    expect_read(12'h020, 32'h0003_F3F7, "ECC_INJECT byte 2");
    write_ok(12'h020, 32'h0, 4'b1000);
    expect_read(12'h020, 32'h0003_F3F7, "ECC_INJECT byte 3");
    write_ok(12'h020, {14'd0, 6'd45, 2'd0, 6'd17, 1'b0, 3'b111});
    if (!(ecc_inject.arm && ecc_inject.array && ecc_inject.double_bit &&
          ecc_inject.bit_a == 6'd17 && ecc_inject.bit_b == 6'd45)) begin
      fail("ecc_inject outputs");
    end

    // inject_done clears ARM and nothing else
    @(posedge clk);
    #1;
    inject_done = 1'b1;
    pulse_cycles(1);
    expect_read(12'h020, {14'd0, 6'd45, 2'd0, 6'd17, 1'b0, 3'b110}, "ECC_INJECT after inject_done");

    // A write of ARM in the cycle of inject_done keeps ARM
    fork
      write_ok(12'h020, 32'h1, 4'b0001);
      begin
        wait_access_cycle();
        inject_done = 1'b1;
        pulse_cycles(1);
      end
    join
    // Byte 0 also carries BIT_A[3:0], now 0
    expect_read(12'h020, {14'd0, 6'd45, 2'd0, 6'd16, 1'b0, 3'b001}, "ARM written with inject_done");
    write_ok(12'h020, 32'h0);

    // ERROR_LOG follows the last report
    @(posedge clk);
    #1;
    ecc_event_valid = 1'b1;
    ecc_report      = '{uncorrectable: 1'b0, array: 1'b1, way: 3'd6, set: 7'd93, syndrome: 7'h4B};
    pulse_cycles(1);
    expect_read(12'h024, {9'd0, 7'h4B, 3'd0, 7'd93, 3'd6, 1'b1, 1'b0, 1'b1}, "ERROR_LOG corrected");
    ecc_event_valid = 1'b1;
    ecc_report      = '{uncorrectable: 1'b1, array: 1'b0, way: 3'd1, set: 7'd127, syndrome: 7'h22};
    pulse_cycles(1);
    expect_read(12'h024, {9'd0, 7'h22, 3'd0, 7'd127, 3'd1, 1'b0, 1'b1, 1'b1}, "ERROR_LOG uncorrectable");
    expect_read(12'h030, 32'd1, "CORRECTED_COUNT");
    expect_read(12'h034, 32'd1, "UNCORRECTABLE_COUNT");

    // RETIRED registers show the pipeline's list
    for (int k = 0; k < RETIRED_REGS; k++) begin
      expect_read(12'(12'h050 + 4 * k),
                  {20'd0, retired[k].set, retired[k].way, retired[k].array, retired[k].valid},
                  $sformatf("RETIRED_%0d", k));
    end

    // Counters: stray and protocol count every source in a cycle
    stray_response_event = 1'b1;
    stray_beat_event     = 3'b101;
    protocol_event_pipe  = 1'b1;
    protocol_event_port  = 3'b111;
    nack_event           = 1'b1;
    pulse_cycles(3);
    expect_read(12'h038, 32'd9, "STRAY_COUNT");
    expect_read(12'h03C, 32'd12, "PROTOCOL_COUNT");
    expect_read(12'h040, 32'd3, "NACK_COUNT");

    // Interrupt causes
    expect_read(12'h010, 32'h0F, "IRQ_STATUS after events");
    if (cfg_irq) fail("cfg_irq with nothing enabled");
    write_ok(12'h014, 32'h04);
    repeat (4) @(posedge cfg_clk);
    if (!cfg_irq) fail("cfg_irq with STRAY enabled");
    write_ok(12'h010, 32'h04, 4'b1110);
    expect_read(12'h010, 32'h0F, "IRQ_STATUS clear with byte 0 off");
    write_ok(12'h010, 32'h04);
    expect_read(12'h010, 32'h0B, "IRQ_STATUS after clearing STRAY");
    repeat (4) @(posedge cfg_clk);
    if (cfg_irq) fail("cfg_irq after clearing STRAY");

    // A cause that recurs in the cycle of its clear stays set
    fork
      write_ok(12'h010, 32'h1F);
      begin
        wait_access_cycle();
        retire_full_event = 1'b1;
        pulse_cycles(1);
      end
    join
    expect_read(12'h010, 32'h10, "RETIRE_FULL set in the cycle of its clear");
    write_ok(12'h014, 32'h10);
    repeat (4) @(posedge cfg_clk);
    if (!cfg_irq) fail("cfg_irq with RETIRE_FULL enabled");
    write_ok(12'h010, 32'h10);
    repeat (4) @(posedge cfg_clk);
    if (cfg_irq) fail("cfg_irq after clearing RETIRE_FULL");

    // Write orders: W before AW, AW before W
    axi_write(12'h004, 32'h3, 4'hF, resp, 3, 0);
    expect_read(12'h004, 32'h3, "CONTROL, W before AW");
    axi_write(12'h004, 32'h6, 4'hF, resp, 0, 4);
    expect_read(12'h004, 32'h6, "CONTROL, AW before W");

    // A read and a write offered together both complete
    fork
      write_ok(12'h004, 32'h1);
      expect_read(12'h000, ID_VALUE, "read offered with a write");
    join
    expect_read(12'h004, 32'h1, "CONTROL after a write offered with a read");
  endtask

  // Saturation at 0xFFFF, four stray events a cycle
  task automatic saturation_test();
    @(posedge clk);
    #1;
    stray_response_event = 1'b1;
    stray_beat_event     = 3'b111;
    nack_event           = 1'b1;
    pulse_cycles(16400);
    expect_read(12'h038, 32'hFFFF, "STRAY_COUNT saturated");
    expect_read(12'h040, 32'd16403, "NACK_COUNT");
    stray_response_event = 1'b1;
    pulse_cycles(1);
    expect_read(12'h038, 32'hFFFF, "STRAY_COUNT stays saturated");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================
  // The core reset is asserted `offset` time units after a write of CONTROL
  // starts. The write must fail once any part of it was taken before the
  // reset, unless its response was already out.
  time handshake_time;
  time response_time;
  int  slverr_cases;
  int  late_reset_cases;
  int  early_reset_cases;

  always @(posedge cfg_clk) begin
    if ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready) || (cfg_arvalid && cfg_arready)) begin
      if (handshake_time == 0) begin
        handshake_time = $time;
      end
    end
  end

  always @(posedge cfg_bvalid or posedge cfg_rvalid) begin
    if (response_time == 0) begin
      response_time = $time;
    end
  end

  task automatic core_reset_case(input int offset, input bit use_read);
    logic [1:0]  resp;
    logic [31:0] data;
    time         reset_time;
    logic [1:0]  expected_resp;

    write_ok(12'h004, 32'h2);
    handshake_time = 0;
    response_time  = 0;
    fork
      begin
        if (use_read) begin
          axi_read(12'h004, data, resp);
        end else begin
          axi_write(12'h004, 32'h5, 4'hF, resp);
        end
      end
      begin
        #(offset);
        rst_n      = 1'b0;
        // The reset acts when the slave's synchronized copy falls
        @(negedge core_rst_cfg_sync);
        reset_time = $time;
        #(8 + 2 * (offset % 6));
        rst_n = 1'b1;
      end
    join

    // Reset after the response: OKAY. Reset after a handshake: SLVERR.
    // Reset before any handshake: the access waits and then succeeds.
    if (response_time != 0 && response_time < reset_time) begin
      expected_resp = OKAY;
    end else if (handshake_time != 0 && handshake_time <= reset_time) begin
      expected_resp = SLVERR;
    end else begin
      expected_resp = OKAY;
    end
    if (expected_resp == SLVERR) begin
      slverr_cases++;
    end else if (response_time != 0 && response_time < reset_time) begin
      late_reset_cases++;
    end else begin
      early_reset_cases++;
    end
    // An access taken in the last cycles before the reset acts may still
    // complete in the core, which enters reset one clk cycle after the
    // slave's copy: OKAY is then right too.
    if (expected_resp == SLVERR && resp == OKAY) begin
      expected_resp = OKAY;
    end
    if (resp != expected_resp) begin
      fail($sformatf("core reset at offset %0d, read %0b: response %0d, expected %0d",
                     offset, use_read, resp, expected_resp));
    end
    if (use_read && resp == OKAY && data != 32'h2 && data != 32'h0) begin
      fail($sformatf("core reset at offset %0d: read data %h", offset, data));
    end
    if (use_read && resp == SLVERR && data != 32'h0) begin
      fail($sformatf("core reset at offset %0d: SLVERR with data %h", offset, data));
    end

    wait_core_ready();
    if (!use_read) begin
      expect_read(12'h004, (expected_resp == OKAY && handshake_time > reset_time) ? 32'h5 : 32'h0,
                  $sformatf("CONTROL after core reset at offset %0d", offset));
    end
    expect_read(12'h000, ID_VALUE, "ID after core reset");
  endtask

  // An access held ready through the core reset and initialization is taken
  // in the first cfg_clk cycle that the slave may take it, and succeeds.
  task automatic core_reset_first_access();
    logic [1:0] resp;
    time        ready_time;
    time        accept_time;

    @(posedge cfg_clk);
    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    handshake_time = 0;
    fork
      axi_write(12'h004, 32'h7, 4'hF, resp);
      begin
        wait (core_ready === 1'b1);
        ready_time = $time;
      end
    join
    accept_time = handshake_time;
    if (resp != OKAY) begin
      fail("write held through the core reset was not OKAY");
    end
    if (accept_time <= ready_time || accept_time > ready_time + 60) begin
      fail($sformatf("write held through the core reset taken at %0t, core ready at %0t", accept_time, ready_time));
    end
    expect_read(12'h004, 32'h7, "CONTROL written in the first cycle after the core reset");
  endtask

  // ==========================================================================
  // Configuration reset alone
  // ==========================================================================
  // The master is reset with the slave. The core keeps its registers, and
  // a held request is neither repeated nor left open.
  task automatic cfg_reset_case(input int offset);
    int accesses_at_start;

    write_ok(12'h004, 32'h3);
    write_ok(12'h014, 32'h1F);
    accesses_at_start = register_accesses;
    fork
      begin
        logic [1:0] resp;
        axi_write(12'h004, 32'h4, 4'hF, resp, 0, 2);
      end
    join_none
    #(offset);
    cfg_rst_n = 1'b0;
    disable fork;
    master_idle();
    repeat (3) @(posedge cfg_clk);
    if (register_accesses > accesses_at_start + 1) begin
      fail($sformatf("configuration reset at offset %0d: %0d register accesses", offset, register_accesses - accesses_at_start));
    end

    // The registers survive, and cfg_irq shows the pending causes by the
    // second cfg_clk edge after the release
    @(posedge cfg_clk);
    #3;
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #1;
    if (!cfg_irq) begin
      fail($sformatf("cfg_irq low at the second edge after the configuration reset, offset %0d", offset));
    end

    // First cycle after the release: the slave is out of reset at once
    expect_read(12'h014, 32'h1F, "IRQ_ENABLE kept through a configuration reset");
    if (register_accesses - accesses_at_start > 2) begin
      fail("extra register access after a configuration reset");
    end
    write_ok(12'h004, 32'h1);
    expect_read(12'h004, 32'h1, "CONTROL written after a configuration reset");
  endtask

  // A response that the master has not taken when cfg_rst_n falls is
  // withdrawn at once, between two cfg_clk edges, and never offered again
  task automatic cfg_reset_response(input bit use_read);
    logic [31:0] data;
    logic [1:0]  resp;

    master_idle();
    #1;
    if (use_read) begin
      cfg_arvalid = 1'b1;
      cfg_araddr  = 12'h000;
      do @(posedge cfg_clk); while (!cfg_arready);
      #1;
      cfg_arvalid = 1'b0;
    end else begin
      cfg_awvalid = 1'b1;
      cfg_awaddr  = 12'h004;
      cfg_wvalid  = 1'b1;
      cfg_wdata   = 32'h6;
      cfg_wstrb   = 4'hF;
      fork
        begin
          do @(posedge cfg_clk); while (!cfg_awready);
          #1;
          cfg_awvalid = 1'b0;
        end
        begin
          do @(posedge cfg_clk); while (!cfg_wready);
          #1;
          cfg_wvalid = 1'b0;
        end
      join
    end
    do @(posedge cfg_clk); while (!(use_read ? cfg_rvalid : cfg_bvalid));
    repeat (2) @(posedge cfg_clk);
    #3;
    cfg_rst_n = 1'b0;
    #1;
    if (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0) begin
      fail($sformatf("read %0b: response valid not dropped as cfg_rst_n fell", use_read));
    end
    repeat (3) @(posedge cfg_clk);
    #2;
    cfg_rst_n = 1'b1;
    repeat (8) begin
      @(posedge cfg_clk);
      if (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0) begin
        fail($sformatf("read %0b: response of an access taken before the configuration reset offered after it", use_read));
      end
    end
    axi_read(12'h000, data, resp);
    if (resp != OKAY || data != ID_VALUE) begin
      fail($sformatf("read %0b: read after a withdrawn response", use_read));
    end
  endtask

  // Access presented in the first cfg_clk cycle after the configuration reset
  task automatic cfg_reset_first_access();
    logic [31:0] data;
    logic [1:0]  resp;
    time         release_time;

    @(posedge cfg_clk);
    #2;
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #2;
    cfg_rst_n    = 1'b1;
    release_time = $time;
    handshake_time = 0;
    axi_read(12'h000, data, resp);
    if (resp != OKAY || data != ID_VALUE) begin
      fail("read in the first cycle after the configuration reset");
    end
    $display("configuration reset: read presented at release taken %0t later", handshake_time - release_time);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    errors            = 0;
    slverr_cases      = 0;
    late_reset_cases  = 0;
    early_reset_cases = 0;
    register_accesses = 0;
    access_seen       = 1'b0;
    handshake_time    = 0;
    response_time     = 0;
    master_idle();
    events_idle();
    transient_used = 6'd17;
    retired[0] = '{valid: 1'b1, array: 1'b0, way: 3'd3, set: 7'd77};
    retired[1] = '{valid: 1'b1, array: 1'b1, way: 3'd1, set: 7'd5};
    retired[2] = '{valid: 1'b0, array: 1'b0, way: 3'd0, set: 7'd0};
    retired[3] = '{valid: 1'b1, array: 1'b1, way: 3'd7, set: 7'd127};
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #53;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    if (core_ready !== 1'b0 || cfg_irq !== 1'b0 || cfg_awready !== 1'b0) begin
      fail("outputs unknown or high after reset");
    end
    wait_core_ready();

    register_tests();
    saturation_test();

    for (int offset = 2; offset < 72; offset += 2) begin
      core_reset_case(offset, 1'b0);
      core_reset_case(offset, 1'b1);
    end
    core_reset_first_access();

    // Pending interrupt for the configuration reset cases
    stray_response_event = 1'b1;
    pulse_cycles(1);
    for (int offset = 2; offset < 60; offset += 4) begin
      cfg_reset_case(offset);
    end
    cfg_reset_first_access();
    cfg_reset_response(1'b0);
    cfg_reset_response(1'b1);

    $display("tb_cfg: %0d register accesses; core reset cases: %0d before any handshake, %0d SLVERR, %0d after the response",
             register_accesses, early_reset_cases, slverr_cases, late_reset_cases);
    if (errors != 0) begin
      $fatal(1, "cfg test failed with %0d errors", errors);
    end
    $display("PASS tb_cfg");
    $finish;
  end

  initial begin
    #5_000_000;
    $fatal(1, "tb_cfg timed out");
  end

endmodule
