// ============================================================================
// tb_arbiter.sv
// Unit testbench of the ingress arbiter
// ============================================================================
`timescale 1ns / 1ps

module tb_arbiter;

  import archerfish_pkg::*;

  localparam int OCCUPANCY_BITS = $clog2(EGRESS_DEPTH + 1);

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [1:0]                head_valid [PORTS];
  header_t                   head_header [PORTS][2];
  logic [SLOT_BITS-1:0]      head_slot [PORTS][2];
  logic [1:0]                head_pop [PORTS];
  logic [OCCUPANCY_BITS-1:0] occupancy [PORTS][2];
  logic [1:0]                push_valid [PORTS];
  packet_t                   push [PORTS][2];
  logic                      trim_valid;
  logic                      intervention_room = 1'b1;
  reservation_t              trim;
  logic [1:0]                link_held = 2'd0;
  logic                      s1_valid;
  issue_t                    s1_issue;

  always #0.5 clk = !clk;

  ingress_arbiter dut (.*);

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Ingress queues: header tags name port, class and sequence
  header_t queue [PORTS][2][16];
  int      queue_read [PORTS][2];
  int      queue_write [PORTS][2];
  logic    trim_all = 1'b0;
  issue_t  issued [$];

  task automatic add(input int port, input int cls, input header_t header);
    queue[port][cls][queue_write[port][cls] % 16] = header;
    queue_write[port][cls]++;
  endtask

  function automatic header_t make_header(input int port, input int cls, input int number);
    header_t header;
    header         = '0;
    header.cmd     = cls ? CMD_IACK : CMD_RD;
    header.cls     = 1'(cls);
    header.req_tag = 8'(64 * port + 32 * cls + number);
    return header;
  endfunction

  function automatic header_t make_command(input int port, input int cls, input int number, input logic [4:0] cmd);
    header_t header;
    header     = make_header(port, cls, number);
    header.cmd = cmd;
    return header;
  endfunction

  // Issues that the queues allow without trims or pushes. The link_out
  // request queue is left out because a request never waits for it.
  function automatic int issue_limit(input reservation_t reservation, output int tightest);
    int limit;
    limit    = 100;
    tightest = -1;
    for (int q = 0; q < QUEUES; q++) begin
      if (q != action_pkg::Q_LINK_REQ && reservation[2*q +: 2] != 0 && egress_depth(q) / reservation[2*q +: 2] < limit) begin
        limit    = egress_depth(q) / reservation[2*q +: 2];
        tightest = q;
      end
    end
    return limit;
  endfunction

  // Reset the arbiter and empty the ingress queues
  task automatic restart();
    rst_n = 1'b0;
    @(negedge clk);
    for (int port = 0; port < PORTS; port++) begin
      for (int cls = 0; cls < 2; cls++) begin
        queue_read[port][cls] = queue_write[port][cls];
        occupancy[port][cls]  = '0;
      end
    end
    rst_n = 1'b1;
    @(negedge clk);
    issued.delete();
  endtask

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int cls = 0; cls < 2; cls++) begin
        head_valid[port][cls]  = queue_read[port][cls] != queue_write[port][cls];
        head_header[port][cls] = queue[port][cls][queue_read[port][cls] % 16];
        head_slot[port][cls]   = '0;
      end
    end
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      push_valid[port] = '0;
      push[port][0]    = '0;
      push[port][1]    = '0;
      occupancy[port][0] = '0;
      occupancy[port][1] = '0;
      for (int cls = 0; cls < 2; cls++) begin
        queue_read[port][cls]  = 0;
        queue_write[port][cls] = 0;
      end
    end
  end

  // Pops leave the queues at the edge; with trim_all every issue gives its
  // whole reservation back at S6, as an action with no packets
  issue_t trim_line [4];

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int cls = 0; cls < 2; cls++) begin
        if (head_pop[port][cls]) begin
          queue_read[port][cls] <= queue_read[port][cls] + 1;
        end
      end
    end
    if (s1_valid) begin
      issued.push_back(s1_issue);
    end
  end

  logic [3:0] s1_history;

  always @(posedge clk) begin
    s1_history   <= {s1_history[2:0], s1_valid & rst_n};
    trim_line[0] <= s1_issue;
    trim_line[1] <= trim_line[0];
    trim_line[2] <= trim_line[1];
    trim_line[3] <= trim_line[2];
  end

  logic         trim_valid_force = 1'b0;
  reservation_t trim_force;

  always_comb begin
    trim_valid = (trim_all & s1_history[3]) | trim_valid_force;
    trim       = trim_valid_force ? trim_force : trim_line[3].reservation;
  end

  initial begin
    reservation_t reservation;
    int           limit;
    int           tightest;
    logic [4:0]   kind_command [3];

    kind_command = '{CMD_IACK, CMD_WB, CMD_MDATA};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Round robin over the ports within a class, responses first
    trim_all = 1'b1;
    for (int i = 0; i < 3; i++) begin
      for (int port = 0; port < PORTS; port++) begin
        add(port, 0, make_header(port, 0, i));
      end
    end
    add(1, 1, make_header(1, 1, 0));
    add(2, 1, make_header(2, 1, 0));
    repeat (20) @(negedge clk);
    if (issued.size() != 11) begin
      fail($sformatf("%0d issues, expected 11", issued.size()));
    end else begin
      logic [7:0] order [11];
      order = '{8'd96, 8'd160, 8'd0, 8'd64, 8'd128, 8'd1, 8'd65, 8'd129, 8'd2, 8'd66, 8'd130};
      for (int i = 0; i < 11; i++) begin
        if (issued[i].header.req_tag != order[i]) begin
          fail($sformatf("issue %0d: tag %0d, expected %0d", i, issued[i].header.req_tag, order[i]));
        end
      end
    end
    issued.delete();

    // Credits: without trims or pushes the reservations fill the queues
    trim_all = 1'b0;
    repeat (6) @(negedge clk);
    reservation = action_pkg::worst_reservation(PORT_MESH, make_header(0, 0, 0));
    limit       = issue_limit(reservation, tightest);
    if (limit == 100) begin
      fail("a read reserves no egress entry");
    end
    issued.delete();
    for (int i = 0; i < limit + 4; i++) begin
      add(0, 0, make_header(0, 0, i));
    end
    repeat (limit + 8) @(negedge clk);
    if (issued.size() != limit) begin
      fail($sformatf("%0d issues against the queue depth, expected %0d", issued.size(), limit));
    end

    // A trim gives one reservation back
    trim_force       = reservation;
    trim_valid_force = 1'b1;
    @(negedge clk);
    trim_valid_force = 1'b0;
    repeat (4) @(negedge clk);
    if (issued.size() != limit + 1) begin
      fail("no issue after a trim");
    end

    // Pushes give it back one entry a packet
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < 2; lane++) begin
          push_valid[port][lane]      = reservation[2*(2*port+lane) +: 2] > 2'(round);
          push[port][lane].header.cls = 1'(lane);
        end
      end
      @(negedge clk);
    end
    for (int round = 2; round < 3; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < 2; lane++) begin
          push_valid[port][lane] = reservation[2*(2*port+lane) +: 2] > 2'(round);
        end
      end
      @(negedge clk);
    end
    for (int port = 0; port < PORTS; port++) begin
      push_valid[port] = '0;
    end
    repeat (6) @(negedge clk);
    if (issued.size() != limit + 2) begin
      fail($sformatf("%0d issues after the pushes, expected %0d", issued.size(), limit + 2));
    end

    // Credits of the other queues, each against its own depth
    for (int kind = 0; kind < 3; kind++) begin
      int port;
      int cls;
      port = (kind == 2) ? int'(PORT_MEM) : (kind == 1) ? int'(PORT_LINK) : int'(PORT_MESH);
      cls  = (kind == 1) ? int'(CLASS_REQ) : int'(CLASS_RSP);
      restart();
      reservation = action_pkg::worst_reservation(2'(port), make_command(port, cls, 0, kind_command[kind]));
      limit       = issue_limit(reservation, tightest);
      for (int i = 0; i < limit + 4; i++) begin
        add(port, cls, make_command(port, cls, i, kind_command[kind]));
      end
      repeat (limit + 8) @(negedge clk);
      if (issued.size() != limit) begin
        fail($sformatf("command %02x from port %0d: %0d issues, expected %0d for queue %0d of depth %0d",
                       kind_command[kind], port, issued.size(), limit, tightest, egress_depth(tightest)));
      end
    end

    // Occupancy counts against the depth of each queue
    for (int q = 0; q < QUEUES - 1; q++) begin
      int      port;
      int      cls;
      header_t header;
      if (q == action_pkg::Q_LINK_REQ) begin
        continue;
      end
      port   = (q == action_pkg::Q_LINK_RSP) ? int'(PORT_LINK) : int'(PORT_MESH);
      cls    = (q == action_pkg::Q_MESH_RSP) ? int'(CLASS_RSP) : int'(CLASS_REQ);
      header = make_command(port, cls, 0, (q == action_pkg::Q_MESH_RSP) ? CMD_IACK
                                        : (q == action_pkg::Q_MESH_REQ) ? CMD_RD : CMD_WB);
      reservation = action_pkg::worst_reservation(2'(port), header);
      restart();
      occupancy[q/2][q%2] = OCCUPANCY_BITS'(egress_depth(q) - reservation[2*q +: 2] + 1);
      add(port, cls, header);
      repeat (6) @(negedge clk);
      if (issued.size() != 0) begin
        fail($sformatf("queue %0d of depth %0d: issue without room for its reservation", q, egress_depth(q)));
      end
      occupancy[q/2][q%2] = OCCUPANCY_BITS'(egress_depth(q) - reservation[2*q +: 2]);
      repeat (6) @(negedge clk);
      if (issued.size() != 1) begin
        fail($sformatf("queue %0d of depth %0d: no issue with room for exactly its reservation", q, egress_depth(q)));
      end
    end

    // A read takes link_out request room while that queue has room for
    // two packets, and issues without it once the queue itself is short
    for (int shortage = 0; shortage < 2; shortage++) begin
      header_t header;
      header = make_header(PORT_MESH, CLASS_REQ, 0);
      restart();
      occupancy[PORT_LINK][CLASS_REQ] = OCCUPANCY_BITS'(egress_depth(action_pkg::Q_LINK_REQ) - 2 + shortage);
      add(PORT_MESH, CLASS_REQ, header);
      repeat (6) @(negedge clk);
      if (issued.size() != 1) begin
        fail($sformatf("read with %0d link_out requests queued not issued", occupancy[PORT_LINK][CLASS_REQ]));
      end else if (issued[0].reservation[2*action_pkg::Q_LINK_REQ +: 2] != (shortage ? 2'd0 : 2'd2)) begin
        fail($sformatf("read with %0d link_out requests queued reserved %0d link_out entries",
                       occupancy[PORT_LINK][CLASS_REQ], issued[0].reservation[2*action_pkg::Q_LINK_REQ +: 2]));
      end
    end

    // A header that an RLC exclusive read without a way holds for its WB
    // stays reserved, since S6 trims all of the read's reservation but that
    // header. Room held so never comes back by itself, so a read does not
    // wait for it, and issues without link_out room once only held headers
    // stand between the queue and its limit.
    for (int held = 0; held <= 2; held++) begin
      for (int shortage = 0; shortage < 2; shortage++) begin
        header_t      header;
        reservation_t kept;
        header = make_header(PORT_MESH, CLASS_REQ, 0);
        restart();
        for (int read = 0; read < held; read++) begin
          add(PORT_MESH, CLASS_REQ, make_header(PORT_MESH, CLASS_REQ, 1 + read));
          repeat (4) @(negedge clk);
          kept = issued[issued.size() - 1].reservation;
          kept[2*action_pkg::Q_LINK_REQ +: 2] = kept[2*action_pkg::Q_LINK_REQ +: 2] - 2'd1;
          trim_force       = kept;
          trim_valid_force = 1'b1;
          @(negedge clk);
          trim_valid_force = 1'b0;
        end
        link_held = 2'(held);
        issued.delete();
        occupancy[PORT_LINK][CLASS_REQ] = OCCUPANCY_BITS'(egress_depth(action_pkg::Q_LINK_REQ) - 2 - held + shortage);
        add(PORT_MESH, CLASS_REQ, header);
        repeat (6) @(negedge clk);
        if (issued.size() != 1) begin
          fail($sformatf("read with %0d held and %0d queued link_out headers not issued", held,
                         occupancy[PORT_LINK][CLASS_REQ]));
        end else if (issued[0].reservation[2*action_pkg::Q_LINK_REQ +: 2] != (shortage ? 2'd0 : 2'd2)) begin
          fail($sformatf("read with %0d held and %0d queued link_out headers reserved %0d link_out entries", held,
                         occupancy[PORT_LINK][CLASS_REQ], issued[0].reservation[2*action_pkg::Q_LINK_REQ +: 2]));
        end
        link_held = 2'd0;
      end
    end

    if (errors != 0) begin
      $fatal(1, "tb_arbiter: %0d errors", errors);
    end
    $display("PASS tb_arbiter");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_arbiter: timeout");
  end

endmodule
