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

  logic trim_valid_force = 1'b0;

  always_comb begin
    trim_valid = (trim_all & s1_history[3]) | trim_valid_force;
    trim       = trim_valid_force ? action_pkg::worst_reservation(PORT_MESH, make_header(0, 0, 0)) : trim_line[3].reservation;
  end

  initial begin
    reservation_t reservation;
    int           limit;
    int           tightest;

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
    limit       = 100;
    tightest    = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (reservation[2*q +: 2] != 0 && EGRESS_DEPTH / reservation[2*q +: 2] < limit) begin
        limit    = EGRESS_DEPTH / reservation[2*q +: 2];
        tightest = q;
      end
    end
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

    // Occupancy counts against the queue depth too
    issued.delete();
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    occupancy[tightest/2][tightest%2] = 4'(EGRESS_DEPTH - reservation[2*tightest +: 2] + 1);
    repeat (6) @(negedge clk);
    if (issued.size() != 0) begin
      fail("issue without room for its reservation");
    end
    occupancy[tightest/2][tightest%2] = 4'(EGRESS_DEPTH - reservation[2*tightest +: 2]);
    repeat (6) @(negedge clk);
    if (issued.size() != 1) begin
      fail("no issue with room for exactly its reservation");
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
