// ============================================================================
// tb_pipe.sv
// Unit testbench of the directory pipeline
// ============================================================================
`timescale 1ns / 1ps

module tb_pipe;

  import archerfish_pkg::*;
  import action_pkg::*;
  import transient_pkg::*;

  localparam logic [2:0] SOCKET     = 3'd2;
  localparam logic [2:0] REMOTE     = 3'd5;
  localparam int         ENTRIES    = 32;
  localparam int         LATENCY    = 6;

  // ==========================================================================
  // Clock, reset and the units under test
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic                    s1_valid;
  issue_t                  s1_issue;
  logic                    init_done;
  logic                    trim_valid;
  reservation_t            trim;
  logic [1:0]              push_valid [PORTS];
  packet_t                 push       [PORTS][2];
  logic                    fill_valid;
  fill_t                   fill;
  logic                    retire_valid;
  logic [1:0]              retire_port;
  logic [SLOT_BITS-1:0]    retire_slot;
  logic                    lookup_valid;
  logic [ADDR_BITS-1:0]    lookup_addr;
  logic                    match;
  logic [5:0]              match_index;
  logic [PAYLOAD_BITS-1:0] match_payload;
  logic                    set_reader;
  logic [5:0]              free_count;
  logic [5:0]              free_index0;
  logic [5:0]              free_index1;
  logic [5:0]              used_count;
  logic                    intervention_room;
  logic                    alloc0_valid;
  logic [5:0]              alloc0_index;
  logic [ADDR_BITS-1:0]    alloc0_addr;
  logic [PAYLOAD_BITS-1:0] alloc0_payload;
  logic                    alloc0_reader;
  logic                    alloc1_valid;
  logic [5:0]              alloc1_index;
  logic [ADDR_BITS-1:0]    alloc1_addr;
  logic [PAYLOAD_BITS-1:0] alloc1_payload;
  logic                    alloc1_reader;
  logic                    write_valid;
  logic [5:0]              write_index;
  logic [PAYLOAD_BITS-1:0] write_payload;
  logic                    release_valid;
  logic [5:0]              release_index;
  ecc_inject_t             ecc_inject;
  logic                    inject_done;
  logic                    ecc_event_valid;
  ecc_report_t             ecc_report;
  retired_t                retired [RETIRED_REGS];
  logic                    retire_full_event;
  logic                    stray_response_event;
  logic                    protocol_event_pipe;
  logic                    nack_event;
  logic [5:0]              transient_used;
  logic [1:0]              link_held;

  dir_pipeline u_pipeline (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .reset_epoch          (reset_epoch),
    .s1_valid             (s1_valid),
    .s1_issue             (s1_issue),
    .init_done            (init_done),
    .trim_valid           (trim_valid),
    .trim                 (trim),
    .push_valid           (push_valid),
    .push                 (push),
    .fill_valid           (fill_valid),
    .fill                 (fill),
    .retire_valid         (retire_valid),
    .retire_port          (retire_port),
    .retire_slot          (retire_slot),
    .lookup_valid         (lookup_valid),
    .lookup_addr          (lookup_addr),
    .match                (match),
    .match_index          (match_index),
    .match_payload        (match_payload),
    .set_reader           (set_reader),
    .free_count           (free_count),
    .free_index0          (free_index0),
    .free_index1          (free_index1),
    .used_count           (used_count),
    .intervention_room    (intervention_room),
    .alloc0_valid         (alloc0_valid),
    .alloc0_index         (alloc0_index),
    .alloc0_addr          (alloc0_addr),
    .alloc0_payload       (alloc0_payload),
    .alloc0_reader        (alloc0_reader),
    .alloc1_valid         (alloc1_valid),
    .alloc1_index         (alloc1_index),
    .alloc1_addr          (alloc1_addr),
    .alloc1_payload       (alloc1_payload),
    .alloc1_reader        (alloc1_reader),
    .write_valid          (write_valid),
    .write_index          (write_index),
    .write_payload        (write_payload),
    .release_valid        (release_valid),
    .release_index        (release_index),
    .socket_id            (SOCKET),
    .ecc_inject           (ecc_inject),
    .inject_done          (inject_done),
    .ecc_event_valid      (ecc_event_valid),
    .ecc_report           (ecc_report),
    .retired              (retired),
    .retire_full_event    (retire_full_event),
    .stray_response_event (stray_response_event),
    .protocol_event_pipe  (protocol_event_pipe),
    .nack_event           (nack_event),
    .transient_used       (transient_used),
    .link_held            (link_held)
  );

  transient_table #(
    .ENTRIES      (ENTRIES),
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_addr    (lookup_addr),
    .match          (match),
    .match_index    (match_index),
    .match_payload  (match_payload),
    .set_reader     (set_reader),
    .free_count     (free_count),
    .free_index0    (free_index0),
    .free_index1    (free_index1),
    .alloc0_valid   (alloc0_valid),
    .alloc0_index   (alloc0_index),
    .alloc0_addr    (alloc0_addr),
    .alloc0_payload (alloc0_payload),
    .alloc0_reader  (alloc0_reader),
    .alloc1_valid   (alloc1_valid),
    .alloc1_index   (alloc1_index),
    .alloc1_addr    (alloc1_addr),
    .alloc1_payload (alloc1_payload),
    .alloc1_reader  (alloc1_reader),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_payload  (write_payload),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .used_count     (used_count)
  );

  // ==========================================================================
  // Monitor
  // ==========================================================================
  typedef struct {
    int      cycle;
    int      port;
    packet_t packet;
  } seen_t;

  int    cycle;
  int    errors;
  bit    verbose;
  seen_t seen [$];
  int    fill_cycle [$];
  fill_t fill_seen  [$];
  int    retire_cycle [$];
  int    ecc_cycle [$];
  ecc_report_t ecc_seen [$];
  int    nack_events;
  int    stray_events;
  int    protocol_events;
  int    inject_events;
  int    retire_full_events;

  // Actions decided, for the summary
  int action_count [64];

  always @(posedge clk) begin
    if (rst_n && u_pipeline.s5_valid) begin
      action_count[int'(u_pipeline.action)]++;
    end
  end

  // Reservation at S5, trim at S6 and the packets the same header pushes at S7
  reservation_t trim_history [int];
  reservation_t reserve_history [int];

  initial begin
    cycle              = 0;
    foreach (action_count[i]) begin
      action_count[i] = 0;
    end
    verbose            = $test$plusargs("verbose");
    errors             = 0;
    nack_events        = 0;
    stray_events       = 0;
    protocol_events    = 0;
    inject_events      = 0;
    retire_full_events = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (push_valid[port][lane]) begin
            seen.push_back('{cycle, port, push[port][lane]});
            if (verbose) begin
              $display("%0d push port %0d cmd %02x nack %0d dest %04x count %0d addr %010x source %0d",
                       cycle, port, push[port][lane].header.cmd, push[port][lane].header.nack,
                       push[port][lane].header.dest, push[port][lane].header.count,
                       push[port][lane].header.addr, push[port][lane].data_source);
            end
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (push_valid[port][lane] && push[port][lane].header.nack
              && (push[port][lane].header.cmd == CMD_INTS || push[port][lane].header.cmd == CMD_INV)) begin
            report($sformatf("NACK of an intervention on port %0d", port));
          end
        end
        if (push_valid[port] == 2'b10) begin
          report("lane 1 pushed without lane 0");
        end
      end
      if (fill_valid) begin
        fill_cycle.push_back(cycle);
        fill_seen.push_back(fill);
      end
      if (retire_valid) begin
        retire_cycle.push_back(cycle);
      end
      if (ecc_event_valid) begin
        ecc_cycle.push_back(cycle);
        ecc_seen.push_back(ecc_report);
      end
      nack_events        <= nack_events + int'(nack_event);
      stray_events       <= stray_events + int'(stray_response_event);
      protocol_events    <= protocol_events + int'(protocol_event_pipe);
      inject_events      <= inject_events + int'(inject_done);
      retire_full_events <= retire_full_events + int'(retire_full_event);
      if (u_pipeline.s5_valid) begin
        reserve_history[cycle + 1] = u_pipeline.s5_issue.reservation;
      end
      if (trim_valid) begin
        trim_history[cycle] = trim;
      end
    end
  end

  // Trim must equal the reservation less what the header really pushes
  always @(posedge clk) begin
    if (rst_n && trim_history.exists(cycle - 1)) begin
      int count [QUEUES];
      for (int queue = 0; queue < QUEUES; queue++) begin
        count[queue] = 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (push_valid[port][lane]) begin
            count[port * 2 + int'(push[port][lane].header.cls)]++;
          end
        end
      end
      for (int queue = 0; queue < QUEUES; queue++) begin
        int reserved;
        int trimmed;
        reserved = int'(reserve_history[cycle - 1][2*queue +: 2]);
        trimmed  = int'(trim_history[cycle - 1][2*queue +: 2]);
        if (reserved - trimmed != count[queue]) begin
          report($sformatf("queue %0d: reserved %0d, trimmed %0d, pushed %0d", queue, reserved, trimmed, count[queue]));
        end
      end
      trim_history.delete(cycle - 1);
      reserve_history.delete(cycle - 1);
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void report(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      report(message);
    end
  endfunction

  function automatic logic [ADDR_BITS-1:0] line(input logic [2:0] home, input int tag, input int set);
    return {home, 26'(tag), 7'(set), 4'h3};
  endfunction

  function automatic header_t make(input logic [4:0] cmd, input logic [ADDR_BITS-1:0] addr,
                                   input int cluster, input int socket, input int tag);
    header_t header;
    header             = '0;
    header.cmd         = cmd;
    header.cls         = cmd[4];
    header.has_data    = (cmd == CMD_WB) | (cmd == CMD_DATA) | (cmd == CMD_DATAX) | (cmd == CMD_IDATA)
                       | (cmd == CMD_MDATA);
    header.addr        = addr;
    header.req_cluster = 4'(cluster);
    header.req_socket  = 3'(socket);
    header.req_tag     = 8'(tag);
    header.src_socket  = 3'(socket);
    header.src_cluster = 4'(cluster);
    return header;
  endfunction

  // An answer names its sender in the source fields and echoes the requester
  function automatic header_t answer_of(input logic [4:0] cmd, input logic [ADDR_BITS-1:0] addr,
                                        input int sender_cluster, input int sender_socket,
                                        input int cluster, input int socket, input int tag);
    header_t header;
    header             = make(cmd, addr, cluster, socket, tag);
    header.src_cluster = 4'(sender_cluster);
    header.src_socket  = 3'(sender_socket);
    return header;
  endfunction

  function automatic header_t nack_of(input logic [4:0] cmd, input logic [ADDR_BITS-1:0] addr,
                                      input int cluster, input int socket);
    header_t header;
    header      = make(cmd, addr, cluster, socket, 0);
    header.cls  = CLASS_RSP;
    header.nack = 1'b1;
    return header;
  endfunction

  // S1 found no room in the link_out request queue
  logic link_closed = 1'b0;

  // Epoch that the slice's top steps at each core reset
  logic [1:0] reset_epoch = 2'd0;

  // Issue one header at S1; returns the cycle at which its packets appear.
  // Inputs change at the falling edge, so every task starts and ends there.
  task automatic issue(input logic [1:0] port, input header_t header, input int slot, output int pushed);
    s1_valid             = 1'b1;
    s1_issue.port        = port;
    s1_issue.header      = header;
    s1_issue.slot        = SLOT_BITS'(slot);
    s1_issue.reservation = worst_reservation(port, header);
    if (link_closed) begin
      s1_issue.reservation[2*Q_LINK_REQ +: 2] = 2'd0;
    end
    pushed               = cycle + LATENCY;
    @(negedge clk);
    s1_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Issue and wait for the packets
  task automatic send(input logic [1:0] port, input header_t header, input int slot, output int pushed);
    issue(port, header, slot, pushed);
    idle(LATENCY + 2);
  endtask

  function automatic int packets_at(input int at);
    int total;
    total = 0;
    foreach (seen[i]) begin
      if (seen[i].cycle == at) begin
        total++;
      end
    end
    return total;
  endfunction

  // Index of the packet of that cycle, port, command and destination, or -1
  function automatic int find(input int at, input int port, input logic [4:0] cmd, input logic nack,
                              input logic [15:0] dest);
    foreach (seen[i]) begin
      if (seen[i].cycle == at && seen[i].port == port && seen[i].packet.header.cmd == cmd
          && seen[i].packet.header.nack == nack && seen[i].packet.header.dest == dest) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic packet_t expect_packet(input int at, input int port, input logic [4:0] cmd,
                                            input logic nack, input logic [15:0] dest, input string what);
    int index;
    index = find(at, port, cmd, nack, dest);
    if (index < 0) begin
      report($sformatf("%s: no packet cmd %02x nack %0d dest %04x on port %0d at cycle %0d",
                       what, cmd, nack, dest, port, at));
      foreach (seen[i]) begin
        if (seen[i].cycle == at) begin
          $display("        seen: port %0d cmd %02x nack %0d dest %04x count %0d addr %010x source %0d",
                   seen[i].port, seen[i].packet.header.cmd, seen[i].packet.header.nack,
                   seen[i].packet.header.dest, seen[i].packet.header.count, seen[i].packet.header.addr,
                   seen[i].packet.data_source);
        end
      end
      return '0;
    end
    return seen[index].packet;
  endfunction

  function automatic void expect_count(input int at, input int total, input string what);
    if (packets_at(at) != total) begin
      report($sformatf("%s: %0d packets at cycle %0d, expected %0d", what, packets_at(at), at, total));
      foreach (seen[i]) begin
        if (seen[i].cycle == at) begin
          $display("        seen: port %0d cmd %02x nack %0d dest %04x count %0d addr %010x",
                   seen[i].port, seen[i].packet.header.cmd, seen[i].packet.header.nack,
                   seen[i].packet.header.dest, seen[i].packet.header.count, seen[i].packet.header.addr);
        end
      end
    end
  endfunction

  function automatic bit filled_at(input int at);
    foreach (fill_cycle[i]) begin
      if (fill_cycle[i] == at) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] cluster_bit(input int cluster);
    return 16'(1) << cluster;
  endfunction

  // A home read that completes from memory
  task automatic home_read(input logic [ADDR_BITS-1:0] addr, input int cluster);
    int at;
    send(PORT_MESH, make(CMD_RD, addr, cluster, 0, cluster), 0, at);
    void'(expect_packet(at, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "home read MRD"));
    send(PORT_MEM, make(CMD_MDATA, addr, cluster, SOCKET, 0), 1, at);
    void'(expect_packet(at, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(cluster), "home read DATA"));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  int      at;
  int      at2;
  int      at3;
  int      start_cycle;
  int      baseline;
  packet_t packet;

  logic [ADDR_BITS-1:0] line_a;
  logic [ADDR_BITS-1:0] line_b;
  logic [ADDR_BITS-1:0] line_c;

  initial begin
    s1_valid   = 1'b0;
    s1_issue   = '0;
    ecc_inject = '0;
    rst_n      = 1'b0;
    idle(4);
    rst_n       = 1'b1;
    start_cycle = cycle;

    // ------------------------------------------------------------------------
    // Initialization takes 128 cycles
    // ------------------------------------------------------------------------
    while (!init_done) begin
      idle(1);
    end
    check((cycle - start_cycle) >= 128 && (cycle - start_cycle) <= 131,
          $sformatf("init_done after %0d cycles", cycle - start_cycle));
    idle(2);

    // ------------------------------------------------------------------------
    // Home RD miss, MDATA, then RD by a second cluster
    // ------------------------------------------------------------------------
    line_a = line(SOCKET, 11, 5);
    send(PORT_MESH, make(CMD_RD, line_a, 3, 0, 77), 0, at);
    expect_count(at, 1, "RD on I");
    packet = expect_packet(at, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "RD on I");
    check(packet.header.req_socket == SOCKET && packet.header.req_cluster == 4'd3, "MRD requester fields");
    check(packet.header.addr == line_a && packet.header.cls == CLASS_REQ, "MRD address and class");
    send(PORT_MEM, make(CMD_MDATA, line_a, 3, SOCKET, packet.header.req_tag), 4, at);
    expect_count(at, 1, "MDATA");
    packet = expect_packet(at, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(3), "MDATA to DATA");
    check(packet.header.req_tag == 8'd77 && packet.header.req_socket == SOCKET, "DATA echoes the requester");
    check(packet.data_source == DATA_SLOT && packet.slot_port == PORT_MEM && packet.slot == 3'd4, "DATA from the slot");
    check(packet.header.has_data && packet.header.cls == CLASS_RSP, "DATA header bits");
    check(retire_cycle.size() == 1 && retire_cycle[0] == at, "MDATA slot retired with its push");
    check(used_count == 0, "transient entry released");
    home_read(line_a, 5);

    // ------------------------------------------------------------------------
    // RDX on LV {3, 5}: counted INV, MRD when every answer is IACK
    // ------------------------------------------------------------------------
    send(PORT_MESH, make(CMD_RDX, line_a, 7, 0, 9), 0, at);
    expect_count(at, 1, "RDX on LV");
    packet = expect_packet(at, PORT_MESH, CMD_INV, 1'b0, cluster_bit(3) | cluster_bit(5), "RDX on LV");
    check(packet.header.count == 6'd2 && packet.header.req_cluster == 4'd7, "INV count and requester");
    send(PORT_MESH, make(CMD_IACK, line_a, 3, SOCKET, 9), 0, at);
    expect_count(at, 0, "first IACK");
    send(PORT_MESH, make(CMD_IACK, line_a, 5, SOCKET, 9), 0, at);
    expect_count(at, 1, "last IACK");
    void'(expect_packet(at, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "memory current"));
    send(PORT_MEM, make(CMD_MDATA, line_a, 7, SOCKET, 0), 2, at);
    packet = expect_packet(at, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(7), "DATAX after MRD");
    check(packet.header.req_tag == 8'd9, "DATAX requester tag");

    // ------------------------------------------------------------------------
    // RD on LI {7}: INTS, a second request is NACKed, IDATA to DATA and MWR
    // ------------------------------------------------------------------------
    baseline = nack_events;
    issue(PORT_MESH, make(CMD_RD, line_a, 1, 0, 21), 0, at);
    issue(PORT_MESH, make(CMD_RD, line_a, 2, 0, 22), 0, at2);
    idle(LATENCY + 2);
    packet = expect_packet(at, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(7), "RD on LI");
    check(packet.header.count == 6'd1, "INTS count");
    expect_count(at2, 1, "request to a locked line");
    void'(expect_packet(at2, PORT_MESH, CMD_RD, 1'b1, cluster_bit(2), "NACK of a locked line"));
    check(nack_events == baseline + 1, "NACK counted");
    send(PORT_MESH, make(CMD_IDATA, line_a, 7, SOCKET, 21), 3, at);
    expect_count(at, 2, "IDATA of INTS");
    packet = expect_packet(at, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(1), "IDATA to DATA");
    check(packet.data_source == DATA_SLOT && packet.slot_port == PORT_MESH && packet.slot == 3'd3, "DATA from IDATA slot");
    packet = expect_packet(at, PORT_MEM, CMD_MWR, 1'b0, 16'd0, "IDATA to MWR");
    check(packet.data_source == DATA_SLOT && packet.header.has_data, "MWR carries the line");
    directed_locked_writeback();

    // ------------------------------------------------------------------------
    // UPG by a sharer of LV {7, 1}, then UPG by a sole sharer
    // ------------------------------------------------------------------------
    send(PORT_MESH, make(CMD_UPG, line_a, 1, 0, 30), 0, at);
    expect_count(at, 1, "UPG with another sharer");
    void'(expect_packet(at, PORT_MESH, CMD_INV, 1'b0, cluster_bit(7), "UPG INV"));
    send(PORT_MESH, make(CMD_IACK, line_a, 7, SOCKET, 30), 0, at);
    expect_count(at, 1, "UPG completion");
    packet = expect_packet(at, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(1), "UPG ACK");
    check(packet.header.req_tag == 8'd30, "ACK tag");

    line_b = line(SOCKET, 12, 5);
    home_read(line_b, 9);
    send(PORT_MESH, make(CMD_UPG, line_b, 9, 0, 31), 0, at);
    expect_count(at, 1, "UPG by the sole sharer");
    void'(expect_packet(at, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(9), "sole sharer ACK"));
    check(used_count == 0, "sole sharer UPG takes no transient entry");

    // ------------------------------------------------------------------------
    // Request from the owner, WB from the owner, WB from another cluster
    // ------------------------------------------------------------------------
    baseline = protocol_events;
    send(PORT_MESH, make(CMD_RD, line_b, 9, 0, 32), 0, at);
    void'(expect_packet(at, PORT_MESH, CMD_RD, 1'b1, cluster_bit(9), "request from the owner"));
    check(protocol_events == baseline + 1, "request from the owner counted");
    send(PORT_MESH, make(CMD_WB, line_b, 9, 0, 33), 5, at);
    expect_count(at, 2, "WB from the owner");
    void'(expect_packet(at, PORT_MEM, CMD_MWR, 1'b0, 16'd0, "WB MWR"));
    void'(expect_packet(at, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(9), "WB ACK"));
    send(PORT_MESH, make(CMD_WB, line_b, 4, 0, 34), 5, at);
    expect_count(at, 1, "WB from another cluster");
    void'(expect_packet(at, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(4), "stale WB ACK"));
    send(PORT_MESH, make(CMD_UPG, line_b, 9, 0, 35), 0, at);
    void'(expect_packet(at, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "line is I after the WB"));
    send(PORT_MEM, make(CMD_MDATA, line_b, 9, SOCKET, 0), 1, at);
    void'(expect_packet(at, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(9), "UPG on I gets DATAX"));

    // ------------------------------------------------------------------------
    // A socket as requester
    // ------------------------------------------------------------------------
    line_c = line(SOCKET, 13, 9);
    send(PORT_LINK, make(CMD_RD, line_c, 6, 4, 40), 0, at);
    void'(expect_packet(at, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "socket RD"));
    send(PORT_MEM, make(CMD_MDATA, line_c, 6, SOCKET, 0), 2, at);
    packet = expect_packet(at, PORT_LINK, CMD_DATA, 1'b0, 16'h0010, "DATA to socket 4");
    check(packet.header.req_socket == 3'd4 && packet.header.req_cluster == 4'd6 && packet.header.src_socket == SOCKET,
          "link DATA requester and source fields");
    send(PORT_MESH, make(CMD_RDX, line_c, 3, 0, 41), 0, at);
    expect_count(at, 1, "RDX on GV {4}");
    packet = expect_packet(at, PORT_LINK, CMD_INV, 1'b0, 16'h0010, "INV to socket 4");
    check(packet.header.count == 6'd1 && packet.header.cls == CLASS_REQ, "link INV header");
    send(PORT_LINK, make(CMD_IACK, line_c, 3, 4, 41), 0, at);
    void'(expect_packet(at, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "socket IACK then MRD"));
    send(PORT_MEM, make(CMD_MDATA, line_c, 3, SOCKET, 0), 2, at);
    void'(expect_packet(at, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(3), "DATAX after socket IACK"));
    // RD by a socket on LI {3}: INTS to cluster 3, final GV {4}, {3}
    send(PORT_LINK, make(CMD_RD, line_c, 0, 6, 42), 0, at);
    void'(expect_packet(at, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(3), "socket RD on LI"));
    send(PORT_MESH, make(CMD_IACK, line_c, 3, SOCKET, 42), 0, at);
    void'(expect_packet(at, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "IACK of INTS, memory current"));
    send(PORT_MEM, make(CMD_MDATA, line_c, 0, SOCKET, 0), 2, at);
    void'(expect_packet(at, PORT_LINK, CMD_DATA, 1'b0, 16'h0040, "DATA to socket 6"));
    send(PORT_MESH, make(CMD_RDX, line_c, 8, 0, 43), 0, at);
    expect_count(at, 2, "RDX on GV {6}, {3}");
    void'(expect_packet(at, PORT_MESH, CMD_INV, 1'b0, cluster_bit(3), "INV to cluster 3"));
    void'(expect_packet(at, PORT_LINK, CMD_INV, 1'b0, 16'h0040, "INV to socket 6"));
    send(PORT_MESH, make(CMD_IACK, line_c, 3, SOCKET, 43), 0, at);
    // No agent refuses an INV: a NACK of one is malformed and dropped
    baseline = protocol_events;
    send(PORT_LINK, nack_of(CMD_INV, line_c, 8, 6), 0, at);
    expect_count(at, 0, "NACK of an INV dropped");
    check(protocol_events == baseline + 1, "NACK of an INV counted");
    // A sharer's IDATA comes from a stale copy: memory supplies the line
    send(PORT_LINK, answer_of(CMD_IDATA, line_c, 0, 6, 8, SOCKET, 43), 3, at);
    expect_count(at, 1, "IDATA of INV from a sharer");
    void'(expect_packet(at, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "sharer IDATA dropped"));
    send(PORT_MEM, make(CMD_MDATA, line_c, 8, SOCKET, 0), 2, at);
    void'(expect_packet(at, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(8), "DATAX from memory"));

    // ------------------------------------------------------------------------
    // Stray response, malformed header
    // ------------------------------------------------------------------------
    baseline = stray_events;
    send(PORT_MESH, make(CMD_IACK, line(SOCKET, 99, 1), 2, SOCKET, 0), 0, at);
    expect_count(at, 0, "stray IACK");
    check(stray_events == baseline + 1, "stray counted");
    baseline = protocol_events;
    send(PORT_MEM, make(CMD_RD, line_a, 1, 0, 0), 0, at);
    expect_count(at, 0, "request on the memory port");
    check(protocol_events == baseline + 1, "malformed header counted");
    directed_stale_read();

    directed_eviction();
    directed_bypass();
    directed_rlc();
    directed_rlc_locked_writeback();
    directed_ecc();
    directed_scrub_bypass();
    directed_rlc_inexact();
    directed_rlc_owner_probe();
    directed_link_room();
    directed_full();
    random_traffic(4000);

    idle(20);
    for (int index = int'(ACT_DROP); index <= int'(ACT_ANSWER_WB); index++) begin
      action_t decided;
      decided = action_t'(index);
      if (decided.name() != "" && action_count[index] == 0) begin
        $display("action %0d never decided", index);
      end
    end
    if (errors == 0) begin
      $display("PASS tb_pipe");
    end else begin
      $display("FAIL tb_pipe: %0d errors", errors);
      $error("tb_pipe failed");
    end
    $finish;
  end

  // ==========================================================================
  // Read data from an earlier reset epoch
  // ==========================================================================
  // The line is locked again by a read of the new epoch. Stale data that
  // meets the read's allocation at S6 is tried first, then stale data that
  // finds the entry in the table, and only the echoed tag completes the read.
  task automatic directed_stale_read();
    int                   at_local;
    int                   at_stale;
    int                   stray_before;
    int                   retired_before;
    logic [ADDR_BITS-1:0] address;
    logic [7:0]           tag;
    packet_t              request;

    address        = line(SOCKET, 98, 2);
    reset_epoch    = 2'd1;
    stray_before   = stray_events;
    retired_before = retire_cycle.size();
    issue(PORT_MESH, make(CMD_RD, address, 4, 0, 61), 0, at_local);
    issue(PORT_MEM, make(CMD_MDATA, address, 4, SOCKET, 8'h00), 5, at_stale);
    idle(LATENCY + 2);
    request = expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "read of the new epoch");
    tag     = request.header.req_tag;
    check(tag[7:6] == 2'd1, $sformatf("MRD tag %02x carries epoch 1", tag));
    expect_count(at_stale, 0, "stale data at the allocation");
    check(stray_events == stray_before + 1, "stale data at the allocation counted as stray");
    check(retire_cycle.size() == retired_before + 1, "stale data slot retired");

    send(PORT_MEM, make(CMD_MDATA, address, 4, SOCKET, {2'd0, tag[5:0]}), 6, at_stale);
    expect_count(at_stale, 0, "stale data with the entry's index");
    check(stray_events == stray_before + 2, "stale data from the table counted as stray");
    check(used_count == 1, "read still open after stale data");

    send(PORT_MEM, make(CMD_MDATA, address, 4, SOCKET, tag), 7, at_local);
    expect_count(at_local, 1, "data of the new epoch");
    request = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(4), "data of the new epoch");
    check(request.header.req_tag == 8'd61 && request.slot == 3'd7, "DATA from the echoed read");
    check(used_count == 0, "read closed by its own data");
    reset_epoch = 2'd0;
  endtask

  // ==========================================================================
  // Write-backs under a lock
  // ==========================================================================
  task automatic directed_locked_writeback();
    int                   at_local;
    packet_t              pk;
    logic [ADDR_BITS-1:0] w;
    w = line(SOCKET, 14, 6);
    // LI {6} through RDX on I
    send(PORT_MESH, make(CMD_RDX, w, 6, 0, 1), 0, at_local);
    send(PORT_MEM, make(CMD_MDATA, w, 6, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(6), "w to LI {6}"));
    // The owner's IDATA is the reader's line and goes to memory too
    send(PORT_MESH, make(CMD_RD, w, 2, 0, 20), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(6), "INTS to the owner"));
    send(PORT_MESH, answer_of(CMD_IDATA, w, 6, SOCKET, 2, SOCKET, 20), 3, at_local);
    expect_count(at_local, 2, "owner IDATA");
    pk = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(2), "reader DATA from the owner");
    check(pk.data_source == DATA_SLOT && pk.slot == 3'd3, "reader DATA from the IDATA slot");
    void'(expect_packet(at_local, PORT_MEM, CMD_MWR, 1'b0, 16'd0, "owner IDATA to memory"));
    // Back to LI {6}
    send(PORT_MESH, make(CMD_RDX, w, 6, 0, 21), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(2), "INV to the reader"));
    send(PORT_MESH, answer_of(CMD_IACK, w, 2, SOCKET, 6, SOCKET, 21), 0, at_local);
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "memory read for the owner"));
    send(PORT_MEM, make(CMD_MDATA, w, 6, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(6), "w back to LI {6}"));
    // RD by 2 locks the line and sends INTS to the owner
    send(PORT_MESH, make(CMD_RD, w, 2, 0, 2), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(6), "INTS to the owner of w"));
    // A WB from a cluster that is not the owner is acknowledged and dropped
    send(PORT_MESH, make(CMD_WB, w, 11, 0, 3), 4, at_local);
    expect_count(at_local, 1, "WB from a non-owner under the lock");
    pk = expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(11), "non-owner WB ACK");
    check(pk.header.req_tag == 8'd3, "non-owner WB ACK tag");
    check(retire_cycle.size() > 0 && retire_cycle[retire_cycle.size() - 1] == at_local, "non-owner WB slot retired");
    // The owner's WB crossing the INTS goes to memory, and the reader waits
    send(PORT_MESH, make(CMD_WB, w, 6, 0, 4), 5, at_local);
    expect_count(at_local, 2, "WB from the owner under the lock");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(6), "owner WB ACK"));
    void'(expect_packet(at_local, PORT_MEM, CMD_MWR, 1'b0, 16'd0, "owner WB to memory"));
    // The owner still answers the INTS from its WB copy, the last answer.
    // That line is neither sent nor written: memory is read behind the WB.
    send(PORT_MESH, answer_of(CMD_IDATA, w, 6, SOCKET, 2, SOCKET, 2), 2, at_local);
    expect_count(at_local, 1, "IDATA after the owner's WB");
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "memory read after the owner's IDATA"));
    send(PORT_MEM, make(CMD_MDATA, w, 2, SOCKET, 0), 3, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(2), "reader DATA from memory");
    check(pk.data_source == DATA_SLOT && pk.slot == 3'd3, "reader DATA from the MDATA slot");
    check(used_count == 0, "locked WB test leaves no lock");

    // Socket owner: GI {4}, RD by cluster 1, WB from socket 3 dropped, socket 4 taken
    w = line(SOCKET, 15, 6);
    send(PORT_LINK, make(CMD_RDX, w, 0, 4, 5), 0, at_local);
    send(PORT_MEM, make(CMD_MDATA, w, 0, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_DATAX, 1'b0, 16'h0010, "w to GI {4}"));
    send(PORT_MESH, make(CMD_RDX, w, 1, 0, 6), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_INV, 1'b0, 16'h0010, "INV to the owning socket"));
    send(PORT_LINK, make(CMD_WB, w, 0, 3, 7), 2, at_local);
    expect_count(at_local, 1, "WB from another socket under the lock");
    void'(expect_packet(at_local, PORT_LINK, CMD_ACK, 1'b0, 16'h0008, "other socket WB ACK"));
    send(PORT_LINK, make(CMD_WB, w, 0, 4, 8), 2, at_local);
    expect_count(at_local, 2, "WB from the owning socket under the lock");
    void'(expect_packet(at_local, PORT_MEM, CMD_MWR, 1'b0, 16'd0, "owning socket WB to memory"));
    // Its IACK is the last answer: memory is read behind the write
    send(PORT_LINK, make(CMD_IACK, w, 1, 4, 6), 0, at_local);
    expect_count(at_local, 1, "last answer after the owning socket's WB");
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "memory read behind the WB"));
    send(PORT_MEM, make(CMD_MDATA, w, 1, SOCKET, 0), 3, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(1), "DATAX from memory"));
    check(used_count == 0, "socket WB test leaves no lock");

    // The owning socket writes back under an INTS and then answers IDATA
    // from another copy: the reader gets the WB's line from memory
    send(PORT_LINK, make(CMD_RD, w, 0, 4, 9), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(1), "INTS to the owner of w"));
    send(PORT_MESH, make(CMD_WB, w, 1, 0, 10), 2, at_local);
    send(PORT_MESH, answer_of(CMD_IDATA, w, 1, SOCKET, 0, 4, 9), 4, at_local);
    expect_count(at_local, 1, "cluster IDATA after its WB");
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "socket reader waits for memory"));
    send(PORT_MEM, make(CMD_MDATA, w, 0, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_DATA, 1'b0, 16'h0010, "socket reader DATA from memory"));
    w = line(SOCKET, 16, 6);
    send(PORT_LINK, make(CMD_RDX, w, 0, 4, 11), 0, at_local);
    send(PORT_MEM, make(CMD_MDATA, w, 0, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_DATAX, 1'b0, 16'h0010, "w to GI {4}"));
    send(PORT_MESH, make(CMD_RD, w, 1, 0, 12), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_INTS, 1'b0, 16'h0010, "INTS to the owning socket"));
    send(PORT_LINK, make(CMD_WB, w, 0, 4, 13), 2, at_local);
    expect_count(at_local, 2, "WB from the owning socket under an INTS");
    send(PORT_LINK, answer_of(CMD_IDATA, w, 0, 4, 1, SOCKET, 12), 3, at_local);
    expect_count(at_local, 1, "socket IDATA after its WB");
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "stale socket IDATA dropped"));
    send(PORT_MEM, make(CMD_MDATA, w, 1, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(1), "reader DATA from memory"));
    check(used_count == 0, "stale IDATA test leaves no lock");
  endtask

  // ==========================================================================
  // Eviction by round robin
  // ==========================================================================
  task automatic directed_eviction();
    int                   at_local;
    packet_t              victim_inv;
    logic [ADDR_BITS-1:0] addr;
    // Eight lines in set 20 fill every way, LV {cluster = way}
    for (int way = 0; way < DIR_WAYS; way++) begin
      home_read(line(SOCKET, 100 + way, 20), way);
    end
    // The ninth line evicts the way under the pointer (way 0)
    addr = line(SOCKET, 200, 20);
    send(PORT_MESH, make(CMD_RD, addr, 12, 0, 50), 0, at_local);
    expect_count(at_local, 2, "miss with eviction");
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "new line MRD"));
    victim_inv = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(0), "victim INV");
    check(victim_inv.header.addr == line(SOCKET, 100, 20), "victim address");
    check(victim_inv.header.count == 6'd1, "victim INV count");
    check(used_count == 2, "eviction holds its own transient entry");
    // A request to the victim is NACKed while its answer is out
    send(PORT_MESH, make(CMD_RD, line(SOCKET, 100, 20), 4, 0, 51), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(4), "victim locked"));
    send(PORT_MESH, make(CMD_IDATA, line(SOCKET, 100, 20), 0, SOCKET, 50), 1, at_local);
    expect_count(at_local, 0, "victim IDATA from a sharer dropped");
    send(PORT_MEM, make(CMD_MDATA, addr, 12, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(12), "new line DATA"));
    check(used_count == 0, "eviction released");
    // The next miss takes way 1
    send(PORT_MESH, make(CMD_RD, line(SOCKET, 201, 20), 13, 0, 52), 0, at_local);
    victim_inv = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(1), "second victim");
    check(victim_inv.header.addr == line(SOCKET, 101, 20), "pointer stepped to way 1");
    send(PORT_MESH, make(CMD_IACK, line(SOCKET, 101, 20), 1, SOCKET, 0), 0, at_local);
    send(PORT_MEM, make(CMD_MDATA, line(SOCKET, 201, 20), 13, SOCKET, 0), 1, at_local);
    // Eight locked ways: the ninth miss is NACKed
    for (int way = 0; way < DIR_WAYS; way++) begin
      issue(PORT_MESH, make(CMD_RDX, line(SOCKET, 300 + way, 21), 2, 0, way), 0, at_local);
    end
    idle(LATENCY + 2);
    send(PORT_MESH, make(CMD_RD, line(SOCKET, 308, 21), 3, 0, 60), 0, at_local);
    expect_count(at_local, 1, "every way locked");
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(3), "NACK with every way locked"));
    for (int way = 0; way < DIR_WAYS; way++) begin
      issue(PORT_MEM, make(CMD_MDATA, line(SOCKET, 300 + way, 21), 2, SOCKET, 0), 1, at_local);
    end
    idle(LATENCY + 2);
    check(used_count == 0, "locked ways released");
  endtask

  // ==========================================================================
  // Back-to-back requests to one set
  // ==========================================================================
  task automatic directed_bypass();
    int at_x;
    int at_y;
    logic [ADDR_BITS-1:0] x;
    logic [ADDR_BITS-1:0] y;
    x = line(SOCKET, 400, 30);
    y = line(SOCKET, 401, 30);
    // Two misses in consecutive cycles take different ways
    issue(PORT_MESH, make(CMD_RD, x, 1, 0, 1), 0, at_x);
    issue(PORT_MESH, make(CMD_RD, y, 2, 0, 2), 0, at_y);
    idle(LATENCY + 2);
    void'(expect_packet(at_x, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "first miss"));
    void'(expect_packet(at_y, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "second miss"));
    // Completion and an upgrade one cycle later see the new entry
    for (int gap = 0; gap < 5; gap++) begin
      issue(PORT_MEM, make(CMD_MDATA, x, 1, SOCKET, 0), 1, at_x);
      idle(gap);
      issue(PORT_MESH, make(CMD_UPG, x, 1, 0, 3), 0, at_y);
      idle(LATENCY + 2);
      expect_count(at_y, 1, $sformatf("UPG at distance %0d", gap + 1));
      void'(expect_packet(at_y, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(1), $sformatf("UPG at distance %0d", gap + 1)));
      // Back to LV {1} for the next distance
      send(PORT_MESH, make(CMD_WB, x, 1, 0, 4), 2, at_x);
      home_read_start(x, 1);
    end
    send(PORT_MEM, make(CMD_MDATA, x, 1, SOCKET, 0), 1, at_x);
    send(PORT_MEM, make(CMD_MDATA, y, 2, SOCKET, 0), 1, at_y);
    void'(expect_packet(at_y, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(2), "second line intact"));
    // Both lines hit: sole-sharer upgrades in consecutive cycles
    issue(PORT_MESH, make(CMD_UPG, x, 1, 0, 5), 0, at_x);
    issue(PORT_MESH, make(CMD_UPG, y, 2, 0, 6), 0, at_y);
    idle(LATENCY + 2);
    void'(expect_packet(at_x, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(1), "x hits"));
    void'(expect_packet(at_y, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(2), "y hits"));
    check(used_count == 0, "bypass test leaves no lock");
  endtask

  task automatic home_read_start(input logic [ADDR_BITS-1:0] addr, input int cluster);
    int at_local;
    send(PORT_MESH, make(CMD_RD, addr, cluster, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "read start"));
  endtask

  // ==========================================================================
  // Remote-line cache
  // ==========================================================================
  // The owner's WB under the RLC's lock waits in the RLC data for the last answer
  task automatic directed_rlc_locked_writeback();
    int                   at_local;
    packet_t              pk;
    logic [ADDR_BITS-1:0] r;
    r = line(REMOTE, 520, 44);
    send(PORT_MESH, make(CMD_RDX, r, 8, 0, 80), 0, at_local);
    pk = expect_packet(at_local, PORT_LINK, CMD_RDX, 1'b0, 16'(1) << REMOTE, "RDX to the home");
    send(PORT_LINK, make(CMD_DATAX, r, 8, REMOTE, pk.header.req_tag), 2, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(8), "line to LI {8}"));
    send(PORT_MESH, make(CMD_RD, r, 9, 0, 81), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(8), "INTS to the RLC owner"));
    send(PORT_MESH, make(CMD_WB, r, 8, 0, 82), 4, at_local);
    expect_count(at_local, 1, "owner WB under the RLC lock");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(8), "owner WB ACK"));
    check(filled_at(at_local), "owner WB written to the RLC data");
    send(PORT_MESH, make(CMD_IACK, r, 8, SOCKET, 81), 0, at_local);
    expect_count(at_local, 1, "last answer after the owner's WB");
    pk = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(9), "reader DATA at the last answer");
    check(pk.data_source == DATA_RLC, "reader DATA from the RLC data");
    check(used_count == 0, "RLC WB test leaves no lock");
  endtask

  task automatic directed_rlc();
    int                   at_local;
    int                   at_other;
    int                   retired_before;
    packet_t              pk;
    logic [ADDR_BITS-1:0] r;
    logic [ADDR_BITS-1:0] r2;
    logic [ADDR_BITS-1:0] r3;
    logic [15:0]          home_bit;
    home_bit = 16'(1) << REMOTE;
    r        = line(REMOTE, 500, 40);

    // RD on NOTIN: RD to the home, DATA to the cluster with a fill
    send(PORT_MESH, make(CMD_RD, r, 3, 0, 70), 0, at_local);
    expect_count(at_local, 1, "RLC RD on NOTIN");
    pk = expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, home_bit, "RD to the home");
    check(pk.header.req_socket == SOCKET && pk.header.req_cluster == 4'd3, "RLC request requester fields");
    send(PORT_LINK, make(CMD_DATA, r, 3, REMOTE, pk.header.req_tag), 2, at_local);
    expect_count(at_local, 1, "home DATA");
    pk = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(3), "DATA to the cluster");
    check(pk.header.req_tag == 8'd70 && pk.data_source == DATA_SLOT, "RLC DATA from the slot");
    check(filled_at(at_local), "home DATA filled into the RLC data");

    // RD on GV: DATA from the RLC data
    send(PORT_MESH, make(CMD_RD, r, 4, 0, 71), 0, at_local);
    expect_count(at_local, 1, "RLC hit");
    pk = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(4), "RLC hit DATA");
    check(pk.data_source == DATA_RLC && pk.rlc_index[7:1] == 7'd40, "DATA from the RLC data");

    // UPG by a sharer of GV: UPG to the home and INV to the other sharer
    send(PORT_MESH, make(CMD_UPG, r, 3, 0, 72), 0, at_local);
    expect_count(at_local, 2, "RLC UPG on GV");
    void'(expect_packet(at_local, PORT_LINK, CMD_UPG, 1'b0, home_bit, "UPG to the home"));
    void'(expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(4), "INV to the other sharer"));
    send(PORT_MESH, make(CMD_IACK, r, 4, SOCKET, 72), 0, at_local);
    expect_count(at_local, 0, "local IACK");
    send(PORT_LINK, make(CMD_ACK, r, 3, REMOTE, 0), 0, at_local);
    expect_count(at_local, 1, "home ACK");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(3), "ACK to the upgrader"));

    // RD on LI {3}: INTS to the owner, IDATA to DATA with a fill
    send(PORT_MESH, make(CMD_RD, r, 5, 0, 73), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(3), "RLC INTS to the owner"));
    send(PORT_MESH, make(CMD_IDATA, r, 3, SOCKET, 73), 1, at_local);
    expect_count(at_local, 1, "RLC IDATA");
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(5), "RLC IDATA to DATA"));
    check(filled_at(at_local), "RLC IDATA filled");

    // INV from the home on LV {3, 5}: INV to the sharers, then IDATA from the RLC data
    send(PORT_LINK, make(CMD_INV, r, 1, 7, 90), 0, at_local);
    expect_count(at_local, 1, "home INV on LV");
    pk = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(3) | cluster_bit(5), "INV to local sharers");
    check(pk.header.count == 6'd2 && pk.header.req_socket == 3'd7 && pk.header.req_tag == 8'd90,
          "local INV carries the home's requester");
    send(PORT_MESH, make(CMD_IACK, r, 3, SOCKET, 90), 0, at_local);
    send(PORT_MESH, make(CMD_IACK, r, 5, SOCKET, 90), 0, at_local);
    expect_count(at_local, 1, "last local IACK");
    pk = expect_packet(at_local, PORT_LINK, CMD_IDATA, 1'b0, home_bit, "IDATA to the home");
    check(pk.data_source == DATA_RLC && pk.header.req_tag == 8'd90 && pk.header.req_socket == 3'd7,
          "IDATA from the RLC data with the home's requester");

    // INTS on GI: IACK at once
    send(PORT_LINK, make(CMD_INTS, r, 1, 7, 91), 0, at_local);
    expect_count(at_local, 1, "INTS on GI");
    void'(expect_packet(at_local, PORT_LINK, CMD_IACK, 1'b0, home_bit, "IACK on GI"));

    // INV on NOTIN: to all 16 clusters, then IACK to the home after the
    // last answer. A NOTIN line names no owner, so the IDATA of cluster 6
    // is counted and its line dropped.
    r2 = line(REMOTE, 501, 41);
    send(PORT_LINK, make(CMD_INV, r2, 1, 7, 92), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, 16'hffff, "INV on NOTIN");
    check(pk.header.count == 6'd16, "INV to all clusters counted");
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      retired_before = retire_cycle.size();
      send(PORT_MESH, make((cluster == 6) ? CMD_IDATA : CMD_IACK, r2, cluster, SOCKET, 92), 3, at_local);
      if (cluster == 6) begin
        check(!filled_at(at_local), "IDATA at NOTIN written to the RLC data");
        check(retire_cycle.size() == retired_before + 1, "IDATA at NOTIN: slot not released");
      end
      if (cluster < CLUSTERS - 1) begin
        expect_count(at_local, 0, "NOTIN INV answered before the last cluster");
      end else begin
        expect_count(at_local, 1, "last answer of NOTIN INV");
        pk = expect_packet(at_local, PORT_LINK, CMD_IACK, 1'b0, home_bit, "IACK of NOTIN INV after 16 answers");
        check(pk.header.req_tag == 8'd92 && pk.header.req_socket == 3'd7, "NOTIN IACK carries the home's requester");
      end
    end
    check(used_count == 0, "NOTIN intervention released");

    // Held intervention: RD on GI waits for the home, INTS arrives meanwhile
    send(PORT_MESH, make(CMD_RD, r, 8, 0, 74), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, home_bit, "RD on GI"));
    send(PORT_LINK, make(CMD_INTS, r, 2, 7, 93), 0, at_local);
    expect_count(at_local, 0, "intervention held");
    send(PORT_LINK, make(CMD_DATA, r, 8, REMOTE, 0), 4, at_local);
    expect_count(at_local, 2, "completion with the held intervention");
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(8), "DATA to the reader"));
    pk = expect_packet(at_local, PORT_LINK, CMD_IACK, 1'b0, home_bit, "held INTS on GV answered IACK");
    check(pk.header.req_tag == 8'd93, "held answer carries the home's requester");
    check(used_count == 0, "held intervention done");

    // Held INV on the LI line that an RDX leaves
    send(PORT_MESH, make(CMD_RDX, r, 9, 0, 75), 0, at_local);
    expect_count(at_local, 2, "RDX on GV {8}");
    void'(expect_packet(at_local, PORT_LINK, CMD_UPG, 1'b0, home_bit, "UPG to the home for RDX on GV"));
    void'(expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(8), "INV to reader 8"));
    send(PORT_LINK, make(CMD_INV, r, 2, 7, 94), 0, at_local);
    send(PORT_LINK, make(CMD_ACK, r, 9, REMOTE, 0), 0, at_local);
    expect_count(at_local, 0, "home ACK baseline the local answer");
    send(PORT_MESH, make(CMD_IACK, r, 8, SOCKET, 75), 0, at_local);
    expect_count(at_local, 2, "DATAX and the held INV");
    pk = expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(9), "DATAX from the RLC data");
    check(pk.data_source == DATA_RLC, "DATAX source");
    void'(expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(9), "held INV to the new owner"));
    send(PORT_MESH, make(CMD_IDATA, r, 9, SOCKET, 94), 2, at_local);
    expect_count(at_local, 1, "owner IDATA");
    void'(expect_packet(at_local, PORT_LINK, CMD_IDATA, 1'b0, home_bit, "IDATA to the home"));
    check(used_count == 0, "held INV done");

    // Home NACK of an RLC RD: NACK to the cluster
    send(PORT_MESH, make(CMD_RD, r, 10, 0, 76), 0, at_local);
    send(PORT_LINK, nack_of(CMD_RD, r, 10, REMOTE), 0, at_local);
    expect_count(at_local, 1, "home NACK");
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(10), "NACK passed to the cluster"));

    // WB on NOTIN: stale, so ACK alone and its line dropped
    r3 = line(REMOTE, 502, 42);
    send(PORT_MESH, make(CMD_WB, r3, 11, 0, 77), 5, at_local);
    expect_count(at_local, 1, "WB on NOTIN");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(11), "WB ACK"));
    check(retire_cycle.size() > 0 && retire_cycle[retire_cycle.size() - 1] == at_local, "NOTIN WB slot retired");
    check(!filled_at(at_local), "NOTIN WB written to the RLC data");
    check(used_count == 0, "NOTIN WB took a transient entry");

    directed_rlc_replacement();
    directed_rlc_shared_victim();
    directed_rlc_local();
  endtask

  // ==========================================================================
  // RLC lines held on this socket alone (LV)
  // ==========================================================================
  task automatic directed_rlc_local();
    int                   at_local;
    packet_t              pk;
    logic [ADDR_BITS-1:0] v;
    logic [15:0]          home_bit;
    home_bit = 16'(1) << REMOTE;
    v        = line(REMOTE, 650, 55);
    // LI {1} through RDX on NOTIN, then LV {} through the owner's WB
    send(PORT_MESH, make(CMD_RDX, v, 1, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_RDX, 1'b0, home_bit, "RDX to the home"));
    send(PORT_LINK, make(CMD_DATAX, v, 1, REMOTE, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(1), "DATAX from the home"));
    send(PORT_MESH, make(CMD_WB, v, 1, 0, 0), 2, at_local);
    // RDX by the sole holder of LV: DATAX from the RLC data at once
    send(PORT_MESH, make(CMD_RD, v, 2, 0, 0), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(2), "RD on LV");
    check(pk.data_source == DATA_RLC, "RD on LV from the RLC data");
    send(PORT_MESH, make(CMD_RDX, v, 2, 0, 0), 0, at_local);
    expect_count(at_local, 1, "RDX by the sole sharer of LV");
    pk = expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(2), "DATAX at once");
    check(pk.data_source == DATA_RLC, "DATAX from the RLC data");
    send(PORT_MESH, make(CMD_WB, v, 2, 0, 0), 3, at_local);
    // LV {3, 4}: UPG by 3 invalidates 4, then ACK
    send(PORT_MESH, make(CMD_RD, v, 3, 0, 0), 0, at_local);
    send(PORT_MESH, make(CMD_RD, v, 4, 0, 0), 0, at_local);
    send(PORT_MESH, make(CMD_UPG, v, 3, 0, 0), 0, at_local);
    expect_count(at_local, 1, "UPG on LV with another sharer");
    void'(expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(4), "local INV for the UPG"));
    send(PORT_MESH, make(CMD_IACK, v, 4, SOCKET, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(3), "ACK after the local INV"));
    send(PORT_MESH, make(CMD_WB, v, 3, 0, 0), 3, at_local);
    // UPG by the sole sharer of LV
    send(PORT_MESH, make(CMD_RD, v, 5, 0, 0), 0, at_local);
    send(PORT_MESH, make(CMD_UPG, v, 5, 0, 0), 0, at_local);
    expect_count(at_local, 1, "UPG by the sole sharer of LV");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(5), "ACK at once"));
    send(PORT_MESH, make(CMD_WB, v, 5, 0, 0), 3, at_local);
    // INTS from the home on LV: IDATA from the RLC data, line GV
    send(PORT_MESH, make(CMD_RD, v, 6, 0, 0), 0, at_local);
    send(PORT_LINK, make(CMD_INTS, v, 0, 7, 95), 0, at_local);
    expect_count(at_local, 1, "INTS on LV");
    pk = expect_packet(at_local, PORT_LINK, CMD_IDATA, 1'b0, home_bit, "IDATA from the RLC data");
    check(pk.data_source == DATA_RLC && pk.header.req_tag == 8'd95, "IDATA on LV fields");
    send(PORT_MESH, make(CMD_RD, v, 7, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(7), "GV after INTS"));
    check(used_count == 0, "local RLC tests leave no lock");
    directed_stale_hit();
  endtask

  // ==========================================================================
  // A miss evicts the line that the request behind it hits at S4
  // ==========================================================================
  task automatic directed_stale_hit();
    int                   at_local;
    int                   at_next;
    logic [ADDR_BITS-1:0] v;
    logic [ADDR_BITS-1:0] q;
    logic [ADDR_BITS-1:0] n;
    logic [15:0]          home_bit;
    home_bit = 16'(1) << REMOTE;
    v        = line(REMOTE, 660, 56);
    q        = line(REMOTE, 661, 56);
    n        = line(REMOTE, 662, 56);
    // v to GV with an empty mask: LI {1}, the owner's WB, then INTS from the home
    send(PORT_MESH, make(CMD_RDX, v, 1, 0, 0), 0, at_local);
    send(PORT_LINK, make(CMD_DATAX, v, 1, REMOTE, 0), 1, at_local);
    send(PORT_MESH, make(CMD_WB, v, 1, 0, 0), 2, at_local);
    send(PORT_LINK, make(CMD_INTS, v, 0, 7, 96), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_IDATA, 1'b0, home_bit, "v answers INTS"));
    // q GV {2}, used last, so v is the next victim and has no holders
    rlc_read(q, 2);
    // The miss on n evicts v; the RD of v one cycle later must miss too
    issue(PORT_MESH, make(CMD_RD, n, 3, 0, 0), 0, at_local);
    issue(PORT_MESH, make(CMD_RD, v, 4, 0, 0), 0, at_next);
    idle(LATENCY + 2);
    expect_count(at_local, 1, "miss evicting a line without holders");
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, home_bit, "RD of n to the home"));
    expect_count(at_next, 2, "request to the line just evicted");
    void'(expect_packet(at_next, PORT_LINK, CMD_RD, 1'b0, home_bit, "evicted line read from the home"));
    void'(expect_packet(at_next, PORT_MESH, CMD_INV, 1'b0, cluster_bit(2), "q evicted for v"));
    send(PORT_LINK, make(CMD_DATA, n, 3, REMOTE, 0), 1, at_local);
    send(PORT_MESH, make(CMD_IACK, q, 2, SOCKET, 0), 0, at_local);
    send(PORT_LINK, make(CMD_DATA, v, 4, REMOTE, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(4), "v read again"));
    check(used_count == 0, "stale hit test leaves no lock");
  endtask

  // ==========================================================================
  // RLC eviction and recall
  // ==========================================================================
  task automatic rlc_read(input logic [ADDR_BITS-1:0] addr, input int cluster);
    int at_local;
    send(PORT_MESH, make(CMD_RD, addr, cluster, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, 16'(1) << addr_home(addr), "RLC read start"));
    send(PORT_LINK, make(CMD_DATA, addr, cluster, addr_home(addr), 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(cluster), "RLC read DATA"));
  endtask

  // An LV victim with local sharers is called back first, and its WB
  // leaves only with the miss that evicts it once they have answered
  task automatic directed_rlc_shared_victim();
    int                   at_local;
    packet_t              pk;
    logic [ADDR_BITS-1:0] lines [2];
    logic [ADDR_BITS-1:0] called;
    logic [ADDR_BITS-1:0] n;
    n = line(REMOTE, 622, 51);
    for (int index = 0; index < 2; index++) begin
      lines[index] = line(REMOTE, 620 + index, 51);
      rlc_read(lines[index], 1 + index);
      send(PORT_MESH, make(CMD_UPG, lines[index], 1 + index, 0, 0), 0, at_local);
      void'(expect_packet(at_local, PORT_LINK, CMD_UPG, 1'b0, 16'(1) << REMOTE, "UPG by the sole sharer"));
      send(PORT_LINK, make(CMD_ACK, lines[index], 1 + index, REMOTE, 0), 0, at_local);
      void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(1 + index), "upgrade to LI"));
      send(PORT_MESH, make(CMD_WB, lines[index], 1 + index, 0, 0), 2, at_local);
      void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(1 + index), "WB to LV"));
      send(PORT_MESH, make(CMD_RD, lines[index], 3 + index, 0, 0), 0, at_local);
      void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(3 + index), "LV with one sharer"));
    end

    // Both ways LV with a sharer: NACK, and INV to the sharer of the line
    // used least recently, with no WB
    send(PORT_MESH, make(CMD_RD, n, 5, 0, 0), 0, at_local);
    expect_count(at_local, 2, "miss in a set of shared LV lines");
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(5), "NACK for the call-back"));
    pk = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(3), "INV to the sharer of the victim");
    called = pk.header.addr;
    check(called == lines[0], "call-back of the line used least recently");
    check(pk.header.count == 6'd1, "call-back INV count");
    send(PORT_MESH, make(CMD_RD, called, 6, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(6), "line locked by its call-back"));
    send(PORT_MESH, answer_of(CMD_IACK, called, 3, SOCKET, 5, SOCKET, 0), 0, at_local);
    expect_count(at_local, 0, "call-back answered");
    check(used_count == 0, "call-back released");

    // The line is LV with no sharer now: evicted with its WB
    send(PORT_MESH, make(CMD_RD, n, 5, 0, 1), 0, at_local);
    expect_count(at_local, 2, "miss evicting the called-back line");
    pk = expect_packet(at_local, PORT_LINK, CMD_WB, 1'b0, 16'(1) << REMOTE, "WB after the call-back");
    check(pk.header.addr == called && pk.data_source == DATA_RLC, "WB of the called-back line");
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, 16'(1) << REMOTE, "RD of the new line"));
    send(PORT_LINK, make(CMD_ACK, called, 0, REMOTE, 0), 0, at_local);
    send(PORT_LINK, make(CMD_DATA, n, 5, REMOTE, 1), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(5), "new line DATA"));
    check(used_count == 0, "shared LV eviction done");
  endtask

  task automatic directed_rlc_replacement();
    int                   at_local;
    packet_t              pk;
    logic [ADDR_BITS-1:0] p;
    logic [ADDR_BITS-1:0] q;
    logic [ADDR_BITS-1:0] n;
    p = line(REMOTE, 600, 50);
    q = line(3'd6, 601, 50);
    n = line(REMOTE, 602, 50);
    rlc_read(p, 1);
    rlc_read(q, 2);
    // p is used last: q is the victim, a GV line with sharer 2
    send(PORT_MESH, make(CMD_RD, p, 3, 0, 0), 0, at_local);
    send(PORT_MESH, make(CMD_RD, n, 4, 0, 0), 0, at_local);
    expect_count(at_local, 2, "RLC miss evicting a GV line");
    pk = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(2), "GV victim INV");
    check(pk.header.addr == q, "RLC victim address");
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, 16'(1) << REMOTE, "new line RD"));
    send(PORT_MESH, make(CMD_IACK, q, 2, SOCKET, 0), 0, at_local);
    send(PORT_LINK, make(CMD_DATA, n, 4, REMOTE, 0), 1, at_local);
    // Make n LV through a WB by its owner, then evict it: INV and WB of the RLC data
    send(PORT_MESH, make(CMD_RDX, n, 4, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_UPG, 1'b0, 16'(1) << REMOTE, "RDX by the sole sharer of GV"));
    send(PORT_LINK, make(CMD_ACK, n, 4, REMOTE, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(4), "DATAX after the home ACK"));
    send(PORT_MESH, make(CMD_WB, n, 4, 0, 0), 2, at_local);
    expect_count(at_local, 1, "WB from the RLC owner");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(4), "owner WB ACK"));
    check(filled_at(at_local), "owner WB written to the RLC data");
    send(PORT_MESH, make(CMD_RD, p, 3, 0, 0), 0, at_local);
    send(PORT_MESH, make(CMD_RD, q, 5, 0, 0), 0, at_local);
    expect_count(at_local, 2, "RLC miss evicting an LV line");
    pk = expect_packet(at_local, PORT_LINK, CMD_WB, 1'b0, 16'(1) << REMOTE, "LV victim WB");
    check(pk.header.addr == n && pk.data_source == DATA_RLC, "victim WB reads the RLC data");
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, 16'(1) << 6, "RD to the home of q"));
    send(PORT_LINK, make(CMD_ACK, n, 0, REMOTE, 0), 0, at_local);
    send(PORT_LINK, make(CMD_DATA, q, 5, 6, 0), 1, at_local);
    check(used_count == 0, "LV eviction done");

    // Two LI lines: a third line is NACKed and one owner recalled
    send(PORT_MESH, make(CMD_RDX, p, 3, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(1), "INV to the other sharer of p"));
    send(PORT_MESH, make(CMD_IACK, p, 1, SOCKET, 0), 0, at_local);
    send(PORT_LINK, make(CMD_ACK, p, 3, REMOTE, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(3), "p to LI"));
    send(PORT_MESH, make(CMD_RDX, q, 5, 0, 0), 0, at_local);
    send(PORT_LINK, make(CMD_ACK, q, 5, 6, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(5), "q to LI"));
    send(PORT_MESH, make(CMD_RD, n, 6, 0, 0), 0, at_local);
    expect_count(at_local, 2, "recall");
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(6), "NACK for the recall"));
    pk = expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(3), "INTS to the LI owner");
    check(pk.header.addr == p, "recall of the least recently used line");
    send(PORT_MESH, make(CMD_IDATA, p, 3, SOCKET, 0), 2, at_local);
    expect_count(at_local, 0, "recall answer");
    check(filled_at(at_local), "recalled line written to the RLC data");
    send(PORT_MESH, make(CMD_RD, p, 7, 0, 0), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(7), "recalled line is LV");
    check(pk.data_source == DATA_RLC, "recalled line read from the RLC data");
  endtask

  // ==========================================================================
  // Error injection and retirement
  // ==========================================================================
  task automatic directed_ecc();
    int                   at_local;
    int                   at_next;
    int                   events;
    logic [ADDR_BITS-1:0] d;
    logic [ADDR_BITS-1:0] e;
    d = line(SOCKET, 700, 60);
    e = line(SOCKET, 701, 60);

    // Single error on the next directory write
    ecc_inject = '{arm: 1'b1, array: 1'b0, double_bit: 1'b0, bit_a: 6'd7, bit_b: 6'd0};
    events = inject_events;
    send(PORT_MESH, make(CMD_RD, d, 2, 0, 0), 0, at_local);
    ecc_inject = '0;
    check(inject_events == events + 1, "injection applied once");
    // A request one cycle behind takes the entry from the bypass: no error
    events = ecc_cycle.size();
    issue(PORT_MEM, make(CMD_MDATA, d, 2, SOCKET, 0), 1, at_local);
    issue(PORT_MESH, make(CMD_UPG, d, 2, 0, 0), 0, at_next);
    idle(LATENCY + 2);
    void'(expect_packet(at_next, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(2), "UPG after MDATA"));
    // The MDATA read the injected entry, was corrected and wrote it back
    check(ecc_cycle.size() == events + 1, "one corrected error reported");
    if (ecc_cycle.size() == events + 1) begin
      check(!ecc_seen[events].uncorrectable && ecc_seen[events].set == 7'd60 && !ecc_seen[events].array,
            "corrected report fields");
    end
    // Later reads are clean
    events = ecc_cycle.size();
    send(PORT_MESH, make(CMD_WB, d, 2, 0, 0), 1, at_local);
    check(ecc_cycle.size() == events, "corrected entry stays clean");

    // Double error, read back-to-back by two requests
    ecc_inject = '{arm: 1'b1, array: 1'b0, double_bit: 1'b1, bit_a: 6'd3, bit_b: 6'd40};
    send(PORT_MESH, make(CMD_RD, e, 4, 0, 0), 0, at_local);
    ecc_inject = '0;
    // The MDATA finds the entry lost, yet still answers the reader
    events = ecc_cycle.size();
    send(PORT_MEM, make(CMD_MDATA, e, 4, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(4), "DATA with the entry lost"));
    issue(PORT_MESH, make(CMD_UPG, e, 4, 0, 0), 0, at_local);
    issue(PORT_MESH, make(CMD_UPG, e, 4, 0, 0), 0, at_next);
    idle(LATENCY + 2);
    check(ecc_cycle.size() == events + 1, $sformatf("uncorrectable reported %0d times", ecc_cycle.size() - events));
    if (ecc_cycle.size() == events + 1) begin
      check(ecc_seen[events].uncorrectable && ecc_seen[events].set == 7'd60, "uncorrectable report fields");
    end
    check(retired[0].valid && retired[0].set == 7'd60 && !retired[0].array && !retired[1].valid,
          "way retired once");
    // The lost entry no longer hits: the UPG is a miss with an inexact entry
    packet = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, 16'hffef, "inexact UPG INV to every other cluster");
    check(packet.header.count == 6'd15, "inexact INV count");
    packet = expect_packet(at_local, PORT_LINK, CMD_INV, 1'b0, 16'h00fb, "inexact UPG INV to every other socket");
    void'(expect_packet(at_next, PORT_MESH, CMD_UPG, 1'b1, cluster_bit(4), "second UPG NACKed"));
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (cluster != 4) begin
        issue(PORT_MESH, make(CMD_IACK, e, cluster, SOCKET, 0), 0, at_local);
      end
    end
    for (int socket = 0; socket < SOCKETS; socket++) begin
      if (socket != SOCKET) begin
        issue(PORT_LINK, make(CMD_IACK, e, 0, socket, 0), 0, at_local);
      end
    end
    idle(LATENCY + 2);
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "inexact completion reads memory"));
    send(PORT_MEM, make(CMD_MDATA, e, 4, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(4), "inexact UPG gets DATAX"));
    // A WB on an inexact entry names no owner: ACK, and its line is dropped
    send(PORT_LINK, make(CMD_RD, line(SOCKET, 702, 60), 0, 3, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, 16'hffff, "inexact RD INTS to every cluster"));
    void'(expect_packet(at_local, PORT_LINK, CMD_INTS, 1'b0, 16'h00f3, "inexact RD INTS to every other socket"));
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      issue(PORT_MESH, make(CMD_IACK, line(SOCKET, 702, 60), cluster, SOCKET, 0), 0, at_local);
    end
    for (int socket = 0; socket < SOCKETS; socket++) begin
      if (socket != SOCKET && socket != 3) begin
        issue(PORT_LINK, make(CMD_IACK, line(SOCKET, 702, 60), 0, socket, 0), 0, at_local);
      end
    end
    idle(LATENCY + 2);
    send(PORT_MEM, make(CMD_MDATA, line(SOCKET, 702, 60), 0, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_DATA, 1'b0, 16'h0008, "inexact RD DATA to socket 3"));
    send(PORT_MESH, make(CMD_WB, line(SOCKET, 702, 60), 9, 0, 0), 4, at_local);
    expect_count(at_local, 1, "WB on an inexact entry");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(9), "inexact WB acknowledged"));
    check(used_count == 0, "ECC test leaves no lock");
  endtask

  // ==========================================================================
  // Scrub one cycle ahead of a read
  // ==========================================================================
  // An owned entry holds a single-bit error. A WB from a cluster that does
  // not own the line writes nothing, so its corrected entry is scrubbed, and
  // a socket's read right behind must still hit and intervene at the owner.
  task automatic directed_scrub_bypass();
    int                   at_local;
    int                   at_next;
    int                   events;
    logic [ADDR_BITS-1:0] x;
    x = line(SOCKET, 720, 64);

    // x to LI {1}, with the error injected into the final entry
    send(PORT_MESH, make(CMD_RDX, x, 1, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MEM, CMD_MRD, 1'b0, 16'd0, "scrub set-up MRD"));
    ecc_inject = '{arm: 1'b1, array: 1'b0, double_bit: 1'b0, bit_a: 6'd19, bit_b: 6'd0};
    events = inject_events;
    send(PORT_MEM, make(CMD_MDATA, x, 1, SOCKET, 0), 1, at_local);
    ecc_inject = '0;
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(1), "scrub set-up DATAX"));
    check(inject_events == events + 1, "error injected into the owned entry");

    // WB from a non-owner, then a socket's RD at distance 1
    events = ecc_cycle.size();
    issue(PORT_MESH, make(CMD_WB, x, 4, 0, 0), 2, at_local);
    issue(PORT_LINK, make(CMD_RD, x, 0, 4, 50), 0, at_next);
    idle(LATENCY + 2);
    expect_count(at_local, 1, "WB from a non-owner");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(4), "WB from a non-owner ACK"));
    check(ecc_cycle.size() == events + 1, $sformatf("corrected error reported %0d times", ecc_cycle.size() - events));
    expect_count(at_next, 1, "socket RD behind a scrub");
    packet = expect_packet(at_next, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(1), "socket RD behind a scrub hits the owner");
    check(packet.header.count == 6'd1, "INTS count behind a scrub");

    // The owner's data goes to the socket and memory, and the entry is clean
    events = ecc_cycle.size();
    send(PORT_MESH, make(CMD_IDATA, x, 1, SOCKET, 50), 3, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_DATA, 1'b0, 16'h0010, "IDATA to the socket"));
    void'(expect_packet(at_local, PORT_MEM, CMD_MWR, 1'b0, 16'd0, "IDATA to memory"));
    check(ecc_cycle.size() == events, "scrubbed entry stays clean");
    check(used_count == 0, "scrub test leaves no lock");
  endtask

  // ==========================================================================
  // Inexact RLC entries
  // ==========================================================================
  // Every local cluster answers an intervention for the line with IACK
  task automatic answer_all_clusters(input logic [ADDR_BITS-1:0] addr, output int last);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      send(PORT_MESH, make(CMD_IACK, addr, cluster, SOCKET, 0), 0, last);
      if (cluster < CLUSTERS - 1) begin
        expect_count(last, 0, "IACK before the last one");
      end
    end
  endtask

  task automatic directed_rlc_inexact();
    int                   at_local;
    packet_t              pk;
    logic [ADDR_BITS-1:0] a;
    logic [ADDR_BITS-1:0] d;
    logic [ADDR_BITS-1:0] e;
    logic [ADDR_BITS-1:0] g;
    logic [15:0]          home_bit;
    home_bit = 16'(1) << REMOTE;
    a = line(REMOTE, 800, 70);
    d = line(REMOTE, 801, 70);
    e = line(REMOTE, 802, 70);
    g = line(REMOTE, 803, 70);

    // Retire RLC way 0 of the set: the entries allocated after are inexact
    ecc_inject = '{arm: 1'b1, array: 1'b1, double_bit: 1'b1, bit_a: 6'd3, bit_b: 6'd40};
    send(PORT_MESH, make(CMD_RD, a, 1, 0, 0), 0, at_local);
    ecc_inject = '0;
    send(PORT_LINK, make(CMD_DATA, a, 1, REMOTE, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(1), "DATA with the RLC entry lost"));
    check(retired[1].valid && retired[1].array && retired[1].set == 7'd70, "RLC way retired");

    // A home NACK of a RD on an inexact GI line leaves the full mask
    send(PORT_MESH, make(CMD_RD, d, 2, 0, 40), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, home_bit, "inexact RD to the home"));
    send(PORT_LINK, nack_of(CMD_RD, d, 2, REMOTE), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(2), "home NACK passed to the reader");
    check(pk.header.req_tag == 8'd40, "NACK carries the reader's tag");

    // INV from the home on the inexact GI line: INV to every local cluster first
    send(PORT_LINK, make(CMD_INV, d, 0, 7, 94), 0, at_local);
    expect_count(at_local, 1, "INV on inexact GI");
    pk = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, 16'hffff, "INV to the full mask, requester kept");
    check(pk.header.count == 6'd16, "INV on inexact GI counted");
    answer_all_clusters(d, at_local);
    expect_count(at_local, 1, "last local IACK");
    pk = expect_packet(at_local, PORT_LINK, CMD_IACK, 1'b0, home_bit, "IACK to the home after the local INV");
    check(pk.header.req_tag == 8'd94, "IACK carries the home's tag");
    check(used_count == 0, "inexact INV released");

    // A GI victim with a non-empty mask is evicted by INV to its clusters
    send(PORT_MESH, make(CMD_RD, e, 3, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, home_bit, "second inexact RD"));
    send(PORT_LINK, nack_of(CMD_RD, e, 3, REMOTE), 0, at_local);
    send(PORT_MESH, make(CMD_RD, g, 6, 0, 41), 0, at_local);
    expect_count(at_local, 2, "miss evicting an inexact GI line");
    pk = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, 16'hffff, "INV to the inexact victim's mask");
    check(pk.header.addr == e && pk.header.count == 6'd16, "inexact victim address and count");
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b0, home_bit, "RD of the new line"));

    // An intervention held on the evicted line is answered IACK at the end
    send(PORT_LINK, make(CMD_INTS, e, 0, 7, 95), 0, at_local);
    expect_count(at_local, 0, "intervention on the evicted line held");
    answer_all_clusters(e, at_local);
    expect_count(at_local, 1, "eviction done with the held intervention");
    pk = expect_packet(at_local, PORT_LINK, CMD_IACK, 1'b0, home_bit, "held intervention on an evicted line");
    check(pk.header.req_tag == 8'd95 && pk.header.addr == e, "IACK for the evicted line");

    // A RD on an inexact entry keeps the full mask and adds the reader
    send(PORT_LINK, make(CMD_DATA, g, 6, REMOTE, 0), 2, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(6), "DATA on the inexact line"));
    check(filled_at(at_local), "inexact line filled");
    send(PORT_LINK, make(CMD_INTS, g, 0, 7, 96), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, 16'hffff, "INTS to the full mask after a RD");
    check(pk.header.count == 6'd16, "INTS on inexact GV counted");
    answer_all_clusters(g, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_IACK, 1'b0, home_bit, "IACK after the local INTS"));
    check(used_count == 0, "inexact RLC test leaves no lock");
  endtask

  // ==========================================================================
  // Home INTS on an RLC line owned by a cluster
  // ==========================================================================
  task automatic directed_rlc_owner_probe();
    int                   at_local;
    packet_t              pk;
    logic [ADDR_BITS-1:0] f;
    logic [15:0]          home_bit;
    home_bit = 16'(1) << REMOTE;
    f = line(REMOTE, 810, 71);

    rlc_read(f, 1);
    send(PORT_MESH, make(CMD_RDX, f, 1, 0, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_UPG, 1'b0, home_bit, "RDX by the sole sharer"));
    send(PORT_LINK, make(CMD_ACK, f, 1, REMOTE, 0), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(1), "line to LI {1}"));

    // INTS to the owner; its IDATA goes to the home and into the RLC data
    send(PORT_LINK, make(CMD_INTS, f, 0, 7, 97), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(1), "INTS to the LI owner");
    check(pk.header.count == 6'd1, "owner INTS count");
    send(PORT_MESH, make(CMD_IDATA, f, 1, SOCKET, 97), 3, at_local);
    pk = expect_packet(at_local, PORT_LINK, CMD_IDATA, 1'b0, home_bit, "IDATA to the home");
    check(pk.data_source == DATA_SLOT && pk.header.req_tag == 8'd97, "IDATA from the owner's slot");
    check(filled_at(at_local), "owner's line written to the RLC data");

    // The line is GV {1}: a RD is served from the RLC data
    send(PORT_MESH, make(CMD_RD, f, 5, 0, 0), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(5), "RD after the INTS");
    check(pk.data_source == DATA_RLC, "RD after the INTS reads the RLC data");
    send(PORT_LINK, make(CMD_INV, f, 0, 7, 98), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, cluster_bit(1) | cluster_bit(5), "INV to {1, 5}");
    send(PORT_MESH, make(CMD_IACK, f, 1, SOCKET, 98), 0, at_local);
    send(PORT_MESH, make(CMD_IACK, f, 5, SOCKET, 98), 0, at_local);
    pk = expect_packet(at_local, PORT_LINK, CMD_IACK, 1'b0, home_bit, "IACK for INV on GV");
    check(used_count == 0, "owner INTS test leaves no lock");
  endtask

  // ==========================================================================
  // Transient table full
  // ==========================================================================
  // ==========================================================================
  // Requests issued without link_out request room
  // ==========================================================================
  task automatic directed_link_room();
    int                   at_local;
    packet_t              pk;
    logic [ADDR_BITS-1:0] owned;
    logic [ADDR_BITS-1:0] local_owned;
    logic [ADDR_BITS-1:0] remote;
    owned       = line(SOCKET, 950, 110);
    local_owned = line(SOCKET, 951, 111);
    remote      = line(REMOTE, 952, 112);

    // GI {3} through RDX from socket 3
    send(PORT_LINK, make(CMD_RDX, owned, 0, 3, 1), 0, at_local);
    send(PORT_MEM, make(CMD_MDATA, owned, 0, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_DATAX, 1'b0, 16'(1) << 3, "owned line to GI {3}"));

    // Reads that need an INTS on the link are refused
    link_closed = 1'b1;
    baseline    = nack_events;
    send(PORT_LINK, make(CMD_RD, owned, 0, 4, 2), 0, at_local);
    expect_count(at_local, 1, "socket read of a socket-owned line without link room");
    void'(expect_packet(at_local, PORT_LINK, CMD_RD, 1'b1, 16'(1) << 4, "socket read refused"));
    send(PORT_MESH, make(CMD_RD, owned, 5, 0, 3), 0, at_local);
    expect_count(at_local, 1, "cluster read of a socket-owned line without link room");
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(5), "cluster read refused"));
    check(nack_events == baseline + 2, "link room refusals counted");
    check(used_count == 0, "a refusal took a transient entry");

    // With room the same read goes ahead
    link_closed = 1'b0;
    send(PORT_MESH, make(CMD_RD, owned, 5, 0, 3), 0, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_INTS, 1'b0, 16'(1) << 3, "INTS to the owning socket"));
    send(PORT_LINK, make(CMD_IDATA, owned, 5, 3, 3), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATA, 1'b0, cluster_bit(5), "DATA from the socket's IDATA"));

    // A socket read of a cluster-owned line needs no link request
    send(PORT_MESH, make(CMD_RDX, local_owned, 6, 0, 4), 0, at_local);
    send(PORT_MEM, make(CMD_MDATA, local_owned, 6, SOCKET, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_DATAX, 1'b0, cluster_bit(6), "line to LI {6}"));
    link_closed = 1'b1;
    send(PORT_LINK, make(CMD_RD, local_owned, 0, 4, 5), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, cluster_bit(6), "INTS to the owning cluster"));
    send(PORT_MESH, make(CMD_IDATA, local_owned, 6, SOCKET, 5), 1, at_local);
    void'(expect_packet(at_local, PORT_LINK, CMD_DATA, 1'b0, 16'(1) << 4, "DATA to the socket"));

    // The RLC needs the link for a miss, not for a write-back
    send(PORT_MESH, make(CMD_RD, remote, 7, 0, 6), 0, at_local);
    expect_count(at_local, 1, "RLC miss without link room");
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(7), "RLC miss refused"));
    send(PORT_MESH, make(CMD_WB, remote, 7, 0, 7), 2, at_local);
    expect_count(at_local, 1, "write-back of a NOTIN line without link room");
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(7), "write-back acknowledged"));
    link_closed = 1'b0;
    check(used_count == 0, "transactions left open");
  endtask

  task automatic directed_full();
    int                   at_local;
    int                   at_nack [2];
    packet_t              pk;
    logic [ADDR_BITS-1:0] probed;
    // Requests leave the last two entries to interventions
    for (int index = 0; index < ENTRIES; index++) begin
      issue(PORT_MESH, make(CMD_RD, line(SOCKET, 800 + index, 70 + (index % 8)), 1, 0, index), 0, at_local);
      if (index >= ENTRIES - 2) begin
        at_nack[index - (ENTRIES - 2)] = at_local;
      end
    end
    idle(LATENCY + 2);
    check(used_count == 6'(ENTRIES - 2), $sformatf("requests took %0d entries", used_count));
    void'(expect_packet(at_nack[0], PORT_MESH, CMD_RD, 1'b1, cluster_bit(1), "NACK with two entries free"));
    void'(expect_packet(at_nack[1], PORT_MESH, CMD_RD, 1'b1, cluster_bit(1), "NACK with two entries free"));
    send(PORT_MESH, make(CMD_WB, line(REMOTE, 901, 90), 2, 0, 0), 1, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_ACK, 1'b0, cluster_bit(2), "NOTIN WB needs no entry"));
    // An intervention takes one of them
    probed = line(REMOTE, 902, 91);
    send(PORT_LINK, make(CMD_INTS, probed, 0, 7, 9), 0, at_local);
    pk = expect_packet(at_local, PORT_MESH, CMD_INTS, 1'b0, 16'hffff, "intervention with the table nearly full");
    check(pk.header.count == 6'd16, "intervention count");
    check(used_count == 6'(ENTRIES - 1), "intervention took an entry");
    // A second intervention on the same line is an error of the home: IACK
    baseline = protocol_events;
    send(PORT_LINK, make(CMD_INV, probed, 0, 7, 10), 0, at_local);
    expect_count(at_local, 1, "second intervention on a probed line");
    pk = expect_packet(at_local, PORT_LINK, CMD_IACK, 1'b0, 16'(1) << REMOTE, "second intervention answered IACK");
    check(pk.header.req_tag == 8'd10, "IACK of the second intervention echoes its requester");
    check(protocol_events == baseline + 1, "second intervention counted");
    // One more intervention takes the last entry
    send(PORT_LINK, make(CMD_INV, line(REMOTE, 903, 92), 0, 7, 11), 0, at_local);
    void'(expect_packet(at_local, PORT_MESH, CMD_INV, 1'b0, 16'hffff, "intervention takes the last entry"));
    check(used_count == 6'(ENTRIES), "table full");
    check(!intervention_room, "no room for a further intervention");
    send(PORT_MESH, make(CMD_RD, line(SOCKET, 900, 90), 2, 0, 0), 0, at_local);
    expect_count(at_local, 1, "request with the table full");
    void'(expect_packet(at_local, PORT_MESH, CMD_RD, 1'b1, cluster_bit(2), "NACK with the table full"));
    for (int index = 0; index < ENTRIES - 2; index++) begin
      issue(PORT_MEM, make(CMD_MDATA, line(SOCKET, 800 + index, 70 + (index % 8)), 1, SOCKET, 0), 1, at_local);
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      issue(PORT_MESH, make(CMD_IACK, probed, cluster, SOCKET, 9), 0, at_local);
      issue(PORT_MESH, make(CMD_IACK, line(REMOTE, 903, 92), cluster, SOCKET, 11), 0, at_local);
    end
    idle(LATENCY + 2);
    check(used_count == 0, "table drained");
    check(intervention_room, "room for interventions again");
  endtask

  // ==========================================================================
  // Random traffic against the built-in checks
  // ==========================================================================
  task automatic random_traffic(input int headers);
    logic [4:0]           commands [8];
    logic [ADDR_BITS-1:0] addr;
    header_t              header;
    logic [1:0]           port;
    int                   pick;
    int                   at_local;
    int                   last_probe;
    last_probe = -100;
    commands = '{CMD_RD, CMD_RDX, CMD_UPG, CMD_WB, CMD_IACK, CMD_IDATA, CMD_DATA, CMD_INV};
    for (int index = 0; index < headers; index++) begin
      pick = $urandom_range(0, 7);
      addr = line(($urandom_range(0, 1) == 0) ? SOCKET : REMOTE, $urandom_range(0, 11), 100 + $urandom_range(0, 1));
      header = make(commands[pick], addr, $urandom_range(0, 15), $urandom_range(0, 7), index);
      case (commands[pick])
        CMD_RD, CMD_RDX, CMD_UPG, CMD_WB: port = ($urandom_range(0, 3) == 0) ? PORT_LINK : PORT_MESH;
        CMD_IACK, CMD_IDATA:              port = ($urandom_range(0, 1) == 0) ? PORT_LINK : PORT_MESH;
        CMD_DATA: begin
          port = (addr_home(addr) == SOCKET) ? PORT_MEM : PORT_LINK;
          if (port == PORT_MEM) begin
            header = make(CMD_MDATA, addr, 0, SOCKET, 0);
          end else if ($urandom_range(0, 3) == 0) begin
            header = nack_of(CMD_RDX, addr, 0, REMOTE);
          end
        end
        default: port = PORT_LINK;
      endcase
      if (verbose) begin
        $display("%0d issue port %0d cmd %02x nack %0d addr %010x cluster %0d socket %0d",
                 cycle, port, header.cmd, header.nack, header.addr, header.req_cluster, header.req_socket);
      end
      // The arbiter's rule: one intervention in S1 to S6, and a free entry
      // The table can fill with transactions whose answers never come, and
      // an intervention is then left out rather than waited for.
      if (port == PORT_LINK && (header.cmd == CMD_INTS || header.cmd == CMD_INV) && !header.cls) begin
        while (cycle - last_probe < 7) begin
          idle(1);
        end
        if (!intervention_room) begin
          continue;
        end
        last_probe = cycle;
      end
      link_closed = ($urandom_range(0, 3) == 0);
      issue(port, header, $urandom_range(0, 5), at_local);
      link_closed = 1'b0;
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
    idle(LATENCY + 2);
  endtask

endmodule
