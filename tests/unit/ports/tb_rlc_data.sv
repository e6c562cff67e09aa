// ============================================================================
// tb_rlc_data.sv
// Unit testbench of the RLC data with an egress port
// ============================================================================
`timescale 1ns / 1ps

module tb_rlc_data;

  import archerfish_pkg::*;

  localparam int OCCUPANCY_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam int ORDER_BITS     = 5;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;

  // Packet generator side
  logic [1:0]                push_valid = '0;
  packet_t                   push [2];
  logic                      fill_valid = 1'b0;
  fill_t                     fill = '0;

  // Egress pins
  logic                      out_valid;
  logic                      out_class;
  logic [1:0]                out_ready = 2'b11;
  logic [95:0]               out_header;
  logic [FLIT_BITS-1:0]      out_flit;
  logic [OCCUPANCY_BITS-1:0] occupancy [2];

  // Ingress model
  logic [SLOT_BITS-1:0]      egress_read_slot;
  logic                      egress_read_beat;
  logic [FLIT_BITS-1:0]      egress_read_data [PORTS];
  logic [LINE_SLOTS-1:0]     line_ready [PORTS];
  logic                      egress_done_valid;
  logic [1:0]                egress_done_port;
  logic [SLOT_BITS-1:0]      egress_done_slot;
  logic [SLOT_BITS-1:0]      fill_read_slot;
  logic                      fill_read_beat;
  logic [FLIT_BITS-1:0]      fill_read_data [PORTS];
  logic                      fill_done_valid;
  logic [1:0]                fill_done_port;
  logic [SLOT_BITS-1:0]      fill_done_slot;

  // Between the egress port and the RLC data
  logic [PORTS-1:0]          read_request;
  logic [7:0]                read_index [PORTS];
  logic [ORDER_BITS-1:0]     read_order [PORTS];
  logic [PORTS-1:0]          read_grant;
  logic [FLIT_BITS-1:0]      read_flit0;
  logic [FLIT_BITS-1:0]      read_flit1;
  logic [ORDER_BITS-1:0]     fill_pending;
  logic                      fill_complete;
  logic [7:0]                fill_head_index;
  logic [PORTS-1:0]          fill_hazard;

  always #0.5 clk = !clk;

  // Line data of the ingress ports, per slot and a generation that the
  // testbench changes
  logic [7:0] generation [PORTS][LINE_SLOTS];

  function automatic logic [FLIT_BITS-1:0] line_flit(input logic [1:0] port, input logic [2:0] slot,
                                                     input logic [7:0] gen, input logic beat);
    return {16{gen, 2'(port), slot, beat, 4'h9}};
  endfunction

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      fill_read_data[port]   = line_flit(2'(port), fill_read_slot, generation[port][fill_read_slot], fill_read_beat);
      egress_read_data[port] = line_flit(2'(port), egress_read_slot, generation[port][egress_read_slot], egress_read_beat);
    end
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      line_ready[port] = '1;
      for (int slot = 0; slot < LINE_SLOTS; slot++) begin
        generation[port][slot] = 8'(16 * port + slot);
      end
    end
    push[0] = '0;
    push[1] = '0;
  end

  egress_port #(
    .SOURCES        (4'b1111),
    .REQUEST_DEPTH  (egress_depth(2 * int'(PORT_LINK) + int'(CLASS_REQ))),
    .RESPONSE_DEPTH (egress_depth(2 * int'(PORT_LINK) + int'(CLASS_RSP)))
  ) u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .full_rst_n      (rst_n),
    .scan_en         (1'b0),
    .push_valid      (push_valid),
    .push            (push),
    .occupancy       (occupancy),
    .out_valid       (out_valid),
    .out_class       (out_class),
    .out_ready       (out_ready),
    .out_header      (out_header),
    .out_flit        (out_flit),
    .read_slot       (egress_read_slot),
    .read_beat       (egress_read_beat),
    .read_data       (egress_read_data),
    .line_ready      (line_ready),
    .done_valid      (egress_done_valid),
    .done_port       (egress_done_port),
    .done_slot       (egress_done_slot),
    .rlc_request     (read_request[0]),
    .rlc_index       (read_index[0]),
    .rlc_order       (read_order[0]),
    .rlc_grant       (read_grant[0]),
    .rlc_flit0       (read_flit0),
    .rlc_flit1       (read_flit1),
    .fill_pending    (fill_pending),
    .fill_complete   (fill_complete),
    .fill_head_index (fill_head_index),
    .fill_hazard     (fill_hazard[0])
  );

  assign read_request[2:1] = '0;
  assign read_index[1]     = '0;
  assign read_index[2]     = '0;
  assign read_order[1]     = '0;
  assign read_order[2]     = '0;
  assign fill_hazard[2:1]  = '0;

  rlc_data dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fill_valid      (fill_valid),
    .fill            (fill),
    .fill_read_slot  (fill_read_slot),
    .fill_read_beat  (fill_read_beat),
    .fill_read_data  (fill_read_data),
    .line_ready      (line_ready),
    .fill_done_valid (fill_done_valid),
    .fill_done_port  (fill_done_port),
    .fill_done_slot  (fill_done_slot),
    .fill_pending    (fill_pending),
    .fill_complete   (fill_complete),
    .fill_head_index (fill_head_index),
    .fill_hazard     (fill_hazard),
    .read_request    (read_request),
    .read_index      (read_index),
    .read_order      (read_order),
    .read_grant      (read_grant),
    .read_flit0      (read_flit0),
    .read_flit1      (read_flit1)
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
  // Stimulus helpers, all from a falling edge
  // --------------------------------------------------------------------------
  typedef struct {
    logic [7:0]           tag;
    logic                 one_beat;
    logic [FLIT_BITS-1:0] flit0;
    logic [FLIT_BITS-1:0] flit1;
  } expect_t;

  expect_t expected [$];
  expect_t requests [$];
  int      fills_done = 0;

  function automatic packet_t rlc_packet(input logic [7:0] tag, input logic [7:0] index);
    packet_t packet;
    packet                 = '0;
    packet.header.cmd      = CMD_DATA;
    packet.header.cls      = CLASS_RSP;
    packet.header.has_data = 1'b1;
    packet.header.req_tag  = tag;
    packet.data_source     = DATA_RLC;
    packet.rlc_index       = index;
    return packet;
  endfunction

  // Push a packet that reads index, expecting the line of (port, slot, gen)
  task automatic expect_line(input logic [7:0] tag, input logic [1:0] port, input logic [2:0] slot, input logic [7:0] gen);
    expect_t line;
    line.tag      = tag;
    line.one_beat = 1'b0;
    line.flit0    = line_flit(port, slot, gen, 1'b0);
    line.flit1    = line_flit(port, slot, gen, 1'b1);
    expected.push_back(line);
  endtask

  // The same for a request, or a packet without data in either class
  task automatic expect_request(input logic [7:0] tag, input logic [1:0] port, input logic [2:0] slot, input logic [7:0] gen);
    expect_t line;
    line.tag      = tag;
    line.one_beat = 1'b0;
    line.flit0    = line_flit(port, slot, gen, 1'b0);
    line.flit1    = line_flit(port, slot, gen, 1'b1);
    requests.push_back(line);
  endtask

  task automatic expect_header(input logic cls, input logic [7:0] tag);
    expect_t header;
    header.tag      = tag;
    header.one_beat = 1'b1;
    header.flit0    = '0;
    header.flit1    = '0;
    if (cls == CLASS_REQ) begin
      requests.push_back(header);
    end else begin
      expected.push_back(header);
    end
  endtask

  function automatic packet_t header_packet(input logic cls, input logic [7:0] tag);
    packet_t packet;
    packet                = '0;
    packet.header.cmd     = (cls == CLASS_REQ) ? CMD_INV : CMD_ACK;
    packet.header.cls     = cls;
    packet.header.req_tag = tag;
    return packet;
  endfunction

  // Wait for a request at the pins and stall it there
  task automatic stall_request();
    int limit;
    limit = 0;
    while (!(out_valid && out_class == CLASS_REQ) && limit < 20) begin
      @(negedge clk);
      limit++;
    end
    out_ready = 2'b10;
    if (limit == 20) begin
      fail("request never reached the pins");
    end
  endtask

  task automatic start_fill(input logic [1:0] port, input logic [2:0] slot, input logic [7:0] index);
    fill_valid     = 1'b1;
    fill.slot_port = port;
    fill.slot      = slot;
    fill.rlc_index = index;
  endtask

  task automatic step();
    @(negedge clk);
    fill_valid = 1'b0;
    push_valid = '0;
  endtask

  int fill_done_cycle [$];

  always @(posedge clk) begin
    if (fill_done_valid) begin
      fills_done <= fills_done + 1;
      fill_done_cycle.push_back(cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Receiver
  // --------------------------------------------------------------------------
  logic in_line = 1'b0;
  int   beats = 0;
  int   first_beat;
  int   last_beat;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready[out_class]) begin
      header_t header;
      expect_t want;
      header = header_t'(out_header);
      if (beats == 0) begin
        first_beat = cycle;
      end
      last_beat = cycle;
      beats++;
      if ((out_class == CLASS_REQ) ? requests.size() == 0 : expected.size() == 0) begin
        fail("unexpected beat");
      end else begin
        want = (out_class == CLASS_REQ) ? requests[0] : expected[0];
        if (!in_line) begin
          if (header.beat || header.req_tag != want.tag) begin
            fail($sformatf("got tag %0h beat %0d, expected tag %0h", header.req_tag, header.beat, want.tag));
          end
          if (out_flit !== want.flit0) begin
            fail($sformatf("tag %0h: first flit %0h, expected %0h", header.req_tag, out_flit[15:0], want.flit0[15:0]));
          end
          in_line = !want.one_beat;
        end else begin
          if (!header.beat || header.req_tag != want.tag) begin
            fail("second beat missing");
          end
          if (out_flit !== want.flit1) begin
            fail($sformatf("tag %0h: second flit wrong", header.req_tag));
          end
          in_line = 1'b0;
        end
        if (!in_line && out_class == CLASS_REQ) begin
          void'(requests.pop_front());
        end else if (!in_line) begin
          void'(expected.pop_front());
        end
      end
    end
  end

  task automatic drain();
    int limit;
    limit = 0;
    while ((expected.size() != 0 || requests.size() != 0 || fill_pending != 0 || fill_complete) && limit < 300) begin
      @(negedge clk);
      limit++;
    end
    repeat (4) @(negedge clk);
    if (expected.size() != 0 || requests.size() != 0) begin
      fail("packets left in the egress queue");
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  initial begin
    int fills_before;
    int fills_in_window;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Load indexes 0 to 15 from the ingress slots
    for (int i = 0; i < 16; i++) begin
      start_fill(2'(i % 3), 3'(i % 6), 8'(i));
      step();
    end
    drain();
    if (fills_done != 16) begin
      fail($sformatf("%0d of 16 fills done", fills_done));
    end

    // Read back
    for (int i = 0; i < 4; i++) begin
      push_valid = 2'b01;
      push[0]    = rlc_packet(8'(i), 8'(i));
      expect_line(8'(i), 2'(i % 3), 3'(i % 6), generation[i % 3][i % 6]);
      step();
    end
    drain();

    // Reads at one line per two cycles overlapped with fills at one line per
    // two cycles: both banks busy every cycle
    beats        = 0;
    fills_before = fills_done;
    fill_done_cycle.delete();
    for (int i = 0; i < 32; i++) begin
      if (i % 2 == 0 && occupancy[1] < 8) begin
        push_valid = 2'b01;
        push[0]    = rlc_packet(8'(8'h40 + i / 2), 8'(i / 2));
        expect_line(8'(8'h40 + i / 2), 2'((i / 2) % 3), 3'((i / 2) % 6), generation[(i / 2) % 3][(i / 2) % 6]);
      end
      if (i % 2 == 1) begin
        start_fill(2'd1, 3'd5, 8'(8'h80 + i));
      end
      step();
    end
    drain();
    fills_in_window = 0;
    foreach (fill_done_cycle[i]) begin
      fills_in_window += (fill_done_cycle[i] >= first_beat && fill_done_cycle[i] <= last_beat);
    end
    $display("overlap: %0d flits in %0d cycles, %0d fills done in those cycles", beats, last_beat - first_beat + 1, fills_in_window);
    if (beats != 32 || last_beat - first_beat + 1 != 32) begin
      fail("RLC lines not read at one flit per cycle");
    end
    if (fills_done - fills_before != 16 || fills_in_window < 15) begin
      fail("fills not done at one line per two cycles beside the reads");
    end

    // A queued packet reads the line as it stood when pushed, although a fill
    // to the same line follows it at once
    out_ready = 2'b00;
    push_valid = 2'b01;
    push[0]    = rlc_packet(8'hc0, 8'd7);
    expect_line(8'hc0, 2'd1, 3'd1, generation[1][1]);
    step();
    generation[2][4] = 8'hee;
    start_fill(2'd2, 3'd4, 8'd7);
    step();
    fills_before = fills_done;
    repeat (20) step();
    if (fills_done != fills_before) begin
      fail("fill overtook the packet that reads the old line");
    end

    // A packet pushed after that fill waits for it and reads the new line
    push_valid = 2'b01;
    push[0]    = rlc_packet(8'hc1, 8'd7);
    expect_line(8'hc1, 2'd2, 3'd4, 8'hee);
    step();
    repeat (5) step();
    out_ready = 2'b11;
    drain();

    // Same cycle: the packet reads the old line, the fill follows
    push_valid = 2'b01;
    push[0]    = rlc_packet(8'hc2, 8'd8);
    expect_line(8'hc2, 2'd2, 3'd2, generation[2][2]);
    generation[0][3] = 8'hdd;
    start_fill(2'd0, 3'd3, 8'd8);
    step();
    push_valid = 2'b01;
    push[0]    = rlc_packet(8'hc3, 8'd8);
    expect_line(8'hc3, 2'd0, 3'd3, 8'hdd);
    step();
    drain();

    // A fill to another line is not held back by the stalled packet
    out_ready = 2'b00;
    push_valid = 2'b01;
    push[0]    = rlc_packet(8'hc4, 8'd9);
    expect_line(8'hc4, 2'd0, 3'd3, 8'd3);
    step();
    start_fill(2'd1, 3'd0, 8'd10);
    step();
    fills_before = fills_done;
    repeat (6) step();
    if (fills_done != fills_before + 1) begin
      fail("fill to another line held back");
    end
    out_ready = 2'b11;
    drain();

    // A request stalled at the pins gives way to a response: an RLC request
    // line to a header, a request header to an RLC line, a slot request line
    // to an RLC line, an RLC request line to an RLC line, the same with a
    // second RLC request line read ahead, and an RLC request line to a read
    // of its own line that a fill rewrites in between
    for (int shape = 0; shape < 6; shape++) begin
      int index;
      out_ready  = 2'b11;
      push_valid = 2'b01;
      if (shape == 0 || shape >= 3) begin
        push[0]                  = rlc_packet(8'(8'hd0 + 8 * shape), 8'd11);
        push[0].header.cls       = CLASS_REQ;
        push[0].header.cmd       = CMD_WB;
        expect_request(8'(8'hd0 + 8 * shape), 2'd2, 3'd5, generation[2][5]);
        if (shape == 4) begin
          push_valid               = 2'b11;
          push[1]                  = rlc_packet(8'hf0, 8'd14);
          push[1].header.cls       = CLASS_REQ;
          push[1].header.cmd       = CMD_WB;
          expect_request(8'hf0, 2'd2, 3'd2, generation[2][2]);
        end
      end else if (shape == 1) begin
        push[0] = header_packet(CLASS_REQ, 8'hd2);
        expect_header(CLASS_REQ, 8'hd2);
      end else begin
        push[0]                  = rlc_packet(8'hd4, 8'd0);
        push[0].header.cls       = CLASS_REQ;
        push[0].header.cmd       = CMD_WB;
        push[0].data_source      = DATA_SLOT;
        push[0].slot_port        = 2'd1;
        push[0].slot             = 3'd2;
        expect_request(8'hd4, 2'd1, 3'd2, generation[1][2]);
      end
      step();
      stall_request();
      if (shape == 5) begin
        start_fill(2'd0, 3'd1, 8'd11);
        step();
      end
      push_valid = 2'b01;
      if (shape == 5) begin
        push[0] = rlc_packet(8'hf8, 8'd11);
        expect_line(8'hf8, 2'd0, 3'd1, generation[0][1]);
      end else if (shape == 0) begin
        push[0] = header_packet(CLASS_RSP, 8'hd1);
        expect_header(CLASS_RSP, 8'hd1);
      end else begin
        // Indexes whose ingress slot has not been written since they were filled
        index   = (shape == 4) ? 1 : 11 + shape;
        push[0] = rlc_packet(8'(8'hd1 + 2 * shape), 8'(index));
        expect_line(8'(8'hd1 + 2 * shape), 2'(index % 3), 3'(index % 6), generation[index % 3][index % 6]);
      end
      step();
      repeat (12) step();
      if (expected.size() != 0) begin
        fail($sformatf("shape %0d: response held behind a stalled request", shape));
      end
      if (requests.size() != 1 + (shape == 4) || in_line) begin
        fail($sformatf("shape %0d: stalled request sent or lost", shape));
      end
      out_ready = 2'b11;
      drain();
    end

    if (errors != 0) begin
      $fatal(1, "tb_rlc_data: %0d errors", errors);
    end
    $display("PASS tb_rlc_data");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_rlc_data: timeout");
  end

endmodule
