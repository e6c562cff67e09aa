// ============================================================================
// tb_link_stall.sv
// Socket requests while link_out takes no requests
// ============================================================================
`timescale 1ns / 1ps

module tb_link_stall;

  import archerfish_pkg::*;

  localparam int CHANNELS  = 3;
  localparam int MESH      = 0;
  localparam int LINK      = 1;
  localparam int MEM       = 2;
  localparam int READS     = egress_depth(2 * int'(PORT_LINK) + int'(CLASS_REQ));

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         in_valid  [CHANNELS];
  logic         in_class  [CHANNELS];
  logic [1:0]   in_ready  [CHANNELS];
  logic [95:0]  in_header [CHANNELS];
  logic [255:0] in_flit   [CHANNELS];
  logic         out_valid  [CHANNELS];
  logic         out_class  [CHANNELS];
  logic [1:0]   out_ready  [CHANNELS];
  logic [95:0]  out_header [CHANNELS];
  logic [255:0] out_flit   [CHANNELS];

  logic         cfg_awready;
  logic         cfg_wready;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cfg_clk <= !cfg_clk;
  end

  archerfish_dir dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mesh_in_valid   (in_valid[MESH]),
    .mesh_in_class   (in_class[MESH]),
    .mesh_in_ready   (in_ready[MESH]),
    .mesh_in_header  (in_header[MESH]),
    .mesh_in_flit    (in_flit[MESH]),
    .mesh_out_valid  (out_valid[MESH]),
    .mesh_out_class  (out_class[MESH]),
    .mesh_out_ready  (out_ready[MESH]),
    .mesh_out_header (out_header[MESH]),
    .mesh_out_flit   (out_flit[MESH]),
    .link_in_valid   (in_valid[LINK]),
    .link_in_class   (in_class[LINK]),
    .link_in_ready   (in_ready[LINK]),
    .link_in_header  (in_header[LINK]),
    .link_in_flit    (in_flit[LINK]),
    .link_out_valid  (out_valid[LINK]),
    .link_out_class  (out_class[LINK]),
    .link_out_ready  (out_ready[LINK]),
    .link_out_header (out_header[LINK]),
    .link_out_flit   (out_flit[LINK]),
    .mem_in_valid    (in_valid[MEM]),
    .mem_in_class    (in_class[MEM]),
    .mem_in_ready    (in_ready[MEM]),
    .mem_in_header   (in_header[MEM]),
    .mem_in_flit     (in_flit[MEM]),
    .mem_out_valid   (out_valid[MEM]),
    .mem_out_class   (out_class[MEM]),
    .mem_out_ready   (out_ready[MEM]),
    .mem_out_header  (out_header[MEM]),
    .mem_out_flit    (out_flit[MEM]),
    .cfg_awvalid     (1'b0),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (12'd0),
    .cfg_awprot      (3'd0),
    .cfg_wvalid      (1'b0),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (32'd0),
    .cfg_wstrb       (4'd0),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (1'b1),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (1'b0),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (12'd0),
    .cfg_arprot      (3'd0),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (1'b1),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_irq         (cfg_irq)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Input drivers: responses first, and a request only where it has room
  // --------------------------------------------------------------------------
  typedef struct {
    header_t      header;
    logic [255:0] flit;
  } beat_t;

  beat_t requests  [CHANNELS][$];
  beat_t responses [CHANNELS][$];

  // Queues in an array are appended by concatenation, because push_back on
  // them drops entries in the Verilator release at hand
  function automatic void send(input int channel, input header_t header);
    beat_t beat;
    beat.header = header;
    beat.flit   = '0;
    for (int index = 0; index < (header.has_data ? 2 : 1); index++) begin
      beat.header.beat = 1'(index);
      beat.flit        = {8{24'(index), header.addr[7:0]}};
      if (header.cls == CLASS_RSP) begin
        responses[channel] = {responses[channel], beat};
      end else begin
        requests[channel] = {requests[channel], beat};
      end
    end
  endfunction

  logic moved [CHANNELS];

  always @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      moved[channel] <= in_valid[channel] && in_ready[channel][in_class[channel]];
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_driver
    initial begin
      in_valid[channel]  = 1'b0;
      in_class[channel]  = 1'b0;
      in_header[channel] = '0;
      in_flit[channel]   = '0;
    end

    // Drive at the falling edge, where the registered readies are stable
    always @(negedge clk) begin
      beat_t beat;
      if (in_valid[channel] && moved[channel]) begin
        in_valid[channel] = 1'b0;
      end
      if (!in_valid[channel]) begin
        if (responses[channel].size() != 0 && in_ready[channel][CLASS_RSP]) begin
          beat               = responses[channel].pop_front();
          in_valid[channel]  = 1'b1;
          in_class[channel]  = CLASS_RSP;
          in_header[channel] = beat.header;
          in_flit[channel]   = beat.flit;
        end else if (requests[channel].size() != 0 && in_ready[channel][CLASS_REQ]) begin
          beat               = requests[channel].pop_front();
          in_valid[channel]  = 1'b1;
          in_class[channel]  = CLASS_REQ;
          in_header[channel] = beat.header;
          in_flit[channel]   = beat.flit;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output monitors, with the memory and the clusters answering
  // --------------------------------------------------------------------------
  header_t seen [CHANNELS][$];

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      out_ready[channel] = 2'b11;
    end
  end

  always @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (out_valid[channel] && out_ready[channel][out_class[channel]]) begin
        header_t header;
        header = header_t'(out_header[channel]);
        if (!header.beat) begin
          if ($test$plusargs("trace")) begin
            $display("%0d out %0d cls %0d cmd %h nack %0d addr %h dest %h req %0d/%0d/%0d", cycle, channel,
                     header.cls, header.cmd, header.nack, header.addr, header.dest, header.req_socket,
                     header.req_cluster, header.req_tag);
          end
          seen[channel] = {seen[channel], header};
          answer(channel, header);
        end
      end
    end
  end

  function automatic void answer(input int channel, input header_t header);
    header_t reply;
    if (channel == MEM && header.cmd == CMD_MRD) begin
      reply          = header;
      reply.cmd      = CMD_MDATA;
      reply.cls      = CLASS_RSP;
      reply.has_data = 1'b1;
      reply.beat     = 1'b0;
      send(MEM, reply);
    end
    if (channel == MESH && (header.cmd == CMD_INTS || header.cmd == CMD_INV)) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (header.dest[cluster]) begin
          reply             = header;
          reply.cmd         = CMD_IACK;
          reply.cls         = CLASS_RSP;
          reply.dest        = '0;
          reply.count       = '0;
          reply.src_cluster = 4'(cluster);
          send(MESH, reply);
        end
      end
    end
  endfunction

  function automatic int count_seen(input int channel, input logic [4:0] cmd, input logic nack,
                                    input logic [39:0] addr, input logic match_addr);
    int total;
    total = 0;
    foreach (seen[channel][index]) begin
      if (seen[channel][index].cmd == cmd && seen[channel][index].nack == nack
          && (!match_addr || seen[channel][index].addr == addr)) begin
        total++;
      end
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------
  // Line addresses: home socket in [39:37], set in [10:4]
  function automatic logic [39:0] line(input int home, input int tag, input int set);
    return {3'(home), 26'(tag), 7'(set), 4'd0};
  endfunction

  function automatic header_t request(input logic [4:0] cmd, input logic [39:0] addr, input int socket,
                                      input int cluster, input int tag);
    header_t header;
    header             = '0;
    header.cmd         = cmd;
    header.cls         = CLASS_REQ;
    header.addr        = addr;
    header.req_socket  = 3'(socket);
    header.req_cluster = 4'(cluster);
    header.req_tag     = 8'(tag);
    header.src_socket  = 3'(socket);
    header.src_cluster = 4'(cluster);
    return header;
  endfunction

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  // Socket 2 owns home line X. link_out then takes no request while cluster
  // reads of remote lines fill its queue. A read of X from socket 4 needs an
  // INTS to socket 2 on link_out, an INV from socket 3 for remote line Y and
  // a read of home line Z from socket 5 queue behind it on link_in. Every
  // one of them must be answered while link_out still takes no request.
  initial begin
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    int          wait_cycles;
    int          home_reads;
    int          nacks;
    int          nack_count;
    int          open_reads;
    int          z_refused;

    x = line(0, 101, 20);
    y = line(3, 102, 21);
    z = line(0, 103, 22);

    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles = 0;
    while (in_ready[LINK] != 2'b11 && wait_cycles < 400) begin
      @(negedge clk);
      wait_cycles++;
    end

    // Socket 2 takes X exclusive: GI {2}
    send(LINK, request(CMD_RDX, x, 2, 0, 1));
    repeat (40) @(negedge clk);
    if (count_seen(LINK, CMD_DATAX, 1'b0, x, 1'b1) != 1) begin
      fail("socket 2 got no DATAX for X");
    end

    // link_out takes no request from here on
    out_ready[LINK][CLASS_REQ] = 1'b0;
    for (int index = 0; index < READS; index++) begin
      send(MESH, request(CMD_RD, line(1 + index % 7, 200 + index, 40 + index), 0, 1, 16 + index));
      repeat (12) @(negedge clk);
    end
    repeat (20) @(negedge clk);

    // Refused cluster reads hold no transient entry. The read of Z enters
    // behind the open reads and the INV of Y, and may be refused only when
    // at most three entries are free, since two stay for interventions and
    // a miss that evicts takes two.
    open_reads = READS - count_seen(MESH, CMD_RD, 1'b1, '0, 1'b0);
    send(LINK, request(CMD_RD, x, 4, 0, 2));
    send(LINK, request(CMD_INV, y, 3, 0, 3));
    send(LINK, request(CMD_RD, z, 5, 0, 4));
    repeat (200) @(negedge clk);

    if (count_seen(LINK, CMD_RD, 1'b1, x, 1'b1) != 1) begin
      fail("the read of X from socket 4 was not refused");
    end
    if (count_seen(LINK, CMD_IACK, 1'b0, y, 1'b1) != 1) begin
      fail("the INV of Y behind the read of X was not answered");
    end
    z_refused = count_seen(LINK, CMD_RD, 1'b1, z, 1'b1);
    if (count_seen(LINK, CMD_DATA, 1'b0, z, 1'b1) + z_refused != 1) begin
      fail("the read of Z behind the read of X was not answered once");
    end else if (z_refused != 0 && dut.TRANSIENT_ENTRIES - (open_reads + 1) > 3) begin
      fail($sformatf("the read of Z was refused with %0d reads and one INV open in %0d transient entries",
                     open_reads, dut.TRANSIENT_ENTRIES));
    end
    if (z_refused != 0) begin
      $display("read of Z refused with %0d reads and one INV open", open_reads);
    end else begin
      $display("read of Z answered with %0d reads and one INV open", open_reads);
    end
    if (count_seen(LINK, CMD_INTS, 1'b0, x, 1'b1) != 0) begin
      fail("an INTS for X left while link_out took no request");
    end

    // Every cluster read went to its home or was refused
    out_ready[LINK][CLASS_REQ] = 1'b1;
    repeat (100) @(negedge clk);
    home_reads = count_seen(LINK, CMD_RD, 1'b0, '0, 1'b0);
    nacks      = count_seen(MESH, CMD_RD, 1'b1, '0, 1'b0);
    $display("cluster reads: %0d to their homes, %0d refused", home_reads, nacks);
    if (home_reads + nacks != READS || nacks == 0) begin
      fail("cluster reads lost, or none refused");
    end
    nack_count = int'(dut.u_cfg_regs.nack_count);
    if (nack_count != nacks + 1 + z_refused) begin
      fail($sformatf("NACK_COUNT %0d, %0d NACKs sent", nack_count, nacks + 1 + z_refused));
    end

    if (errors != 0) begin
      $fatal(1, "tb_link_stall: %0d errors", errors);
    end
    $display("PASS tb_link_stall");
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "tb_link_stall: timeout");
  end

endmodule
