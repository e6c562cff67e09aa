// ============================================================================
// tb_egress.sv
// Unit testbench of the egress port
// ============================================================================
`timescale 1ns / 1ps

module tb_egress;

  import archerfish_pkg::*;

  localparam int OCCUPANCY_BITS = $clog2(EGRESS_DEPTH + 1);

  // Queue depths of the link, mesh and memory outputs
  localparam int REQUEST_DEPTH          = egress_depth(2 * int'(PORT_LINK) + int'(CLASS_REQ));
  localparam int RESPONSE_DEPTH         = egress_depth(2 * int'(PORT_LINK) + int'(CLASS_RSP));
  localparam int HEADERS_REQUEST_DEPTH  = egress_depth(2 * int'(PORT_MESH) + int'(CLASS_REQ));
  localparam int HEADERS_RESPONSE_DEPTH = egress_depth(2 * int'(PORT_MESH) + int'(CLASS_RSP));
  localparam int MEMORY_DEPTH           = egress_depth(2 * int'(PORT_MEM) + int'(CLASS_REQ));

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      full_rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [1:0]                push_valid = '0;
  packet_t                   push [2];
  logic [OCCUPANCY_BITS-1:0] occupancy [2];
  logic                      out_valid;
  logic                      out_class;
  logic [1:0]                out_ready = 2'b11;
  logic [95:0]               out_header;
  logic [FLIT_BITS-1:0]      out_flit;
  logic [SLOT_BITS-1:0]      read_slot;
  logic                      read_beat;
  logic [FLIT_BITS-1:0]      read_data [PORTS];
  logic [LINE_SLOTS-1:0]     line_ready [PORTS];
  logic                      done_valid;
  logic [1:0]                done_port;
  logic [SLOT_BITS-1:0]      done_slot;
  logic                      rlc_request;
  logic [7:0]                rlc_index;
  logic [4:0]                rlc_order;
  logic                      rlc_grant = 1'b0;
  logic [FLIT_BITS-1:0]      rlc_flit0 = '0;
  logic [FLIT_BITS-1:0]      rlc_flit1 = '0;
  logic [4:0]                fill_pending = '0;
  logic                      fill_complete = 1'b0;
  logic [7:0]                fill_head_index = '0;
  logic                      fill_hazard;

  always #0.5 clk = !clk;

  egress_port #(
    .SOURCES        (4'b1111),
    .REQUEST_DEPTH  (REQUEST_DEPTH),
    .RESPONSE_DEPTH (RESPONSE_DEPTH)
  ) dut (.*);

  // A port without a response queue, fed the request packets of dut and
  // checked against the request beats that dut sends
  logic [1:0]                memory_push_valid;
  logic [OCCUPANCY_BITS-1:0] memory_occupancy [2];
  logic                      memory_out_valid;
  logic                      memory_out_class;
  logic [95:0]               memory_out_header;
  logic [FLIT_BITS-1:0]      memory_out_flit;
  logic [SLOT_BITS-1:0]      memory_read_slot;
  logic                      memory_read_beat;
  logic [FLIT_BITS-1:0]      memory_read_data [PORTS];
  logic                      memory_done_valid;
  logic [1:0]                memory_done_port;
  logic [SLOT_BITS-1:0]      memory_done_slot;
  logic                      memory_rlc_request;
  logic [7:0]                memory_rlc_index;
  logic [4:0]                memory_rlc_order;
  logic                      memory_fill_hazard;

  logic feed_memory = 1'b1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_memory_lane
    assign memory_push_valid[lane] = push_valid[lane] & (push[lane].header.cls == CLASS_REQ) & feed_memory;
  end

  egress_port #(
    .SOURCES        (4'b1111),
    .RESPONSES      (1'b0),
    .REQUEST_DEPTH  (MEMORY_DEPTH),
    .RESPONSE_DEPTH (MEMORY_DEPTH)
  ) dut_memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .full_rst_n      (full_rst_n),
    .scan_en         (scan_en),
    .push_valid      (memory_push_valid),
    .push            (push),
    .occupancy       (memory_occupancy),
    .out_valid       (memory_out_valid),
    .out_class       (memory_out_class),
    .out_ready       ({1'b0, out_ready[0]}),
    .out_header      (memory_out_header),
    .out_flit        (memory_out_flit),
    .read_slot       (memory_read_slot),
    .read_beat       (memory_read_beat),
    .read_data       (memory_read_data),
    .line_ready      (line_ready),
    .done_valid      (memory_done_valid),
    .done_port       (memory_done_port),
    .done_slot       (memory_done_slot),
    .rlc_request     (memory_rlc_request),
    .rlc_index       (memory_rlc_index),
    .rlc_order       (memory_rlc_order),
    .rlc_grant       (1'b0),
    .rlc_flit0       (rlc_flit0),
    .rlc_flit1       (rlc_flit1),
    .fill_pending    (fill_pending),
    .fill_complete   (fill_complete),
    .fill_head_index (fill_head_index),
    .fill_hazard     (memory_fill_hazard)
  );

  // A port whose requests carry no line, fed the packets of dut without
  // the request lines and checked against the remaining beats of dut
  logic [1:0]                headers_push_valid;
  logic [OCCUPANCY_BITS-1:0] headers_occupancy [2];
  logic                      headers_out_valid;
  logic                      headers_out_class;
  logic [95:0]               headers_out_header;
  logic [FLIT_BITS-1:0]      headers_out_flit;
  logic [SLOT_BITS-1:0]      headers_read_slot;
  logic                      headers_read_beat;
  logic [FLIT_BITS-1:0]      headers_read_data [PORTS];
  logic                      headers_done_valid;
  logic [1:0]                headers_done_port;
  logic [SLOT_BITS-1:0]      headers_done_slot;
  logic                      headers_rlc_request;
  logic [7:0]                headers_rlc_index;
  logic [4:0]                headers_rlc_order;
  logic                      headers_fill_hazard;

  for (genvar lane = 0; lane < 2; lane++) begin : g_headers_lane
    assign headers_push_valid[lane] = push_valid[lane] & !(push[lane].header.cls == CLASS_REQ && push[lane].header.has_data);
  end

  egress_port #(
    .SOURCES        (4'b1111),
    .REQUEST_LINES  (1'b0),
    .REQUEST_DEPTH  (HEADERS_REQUEST_DEPTH),
    .RESPONSE_DEPTH (HEADERS_RESPONSE_DEPTH)
  ) dut_headers (
    .clk             (clk),
    .rst_n           (rst_n),
    .full_rst_n      (full_rst_n),
    .scan_en         (scan_en),
    .push_valid      (headers_push_valid),
    .push            (push),
    .occupancy       (headers_occupancy),
    .out_valid       (headers_out_valid),
    .out_class       (headers_out_class),
    .out_ready       (out_ready),
    .out_header      (headers_out_header),
    .out_flit        (headers_out_flit),
    .read_slot       (headers_read_slot),
    .read_beat       (headers_read_beat),
    .read_data       (headers_read_data),
    .line_ready      (line_ready),
    .done_valid      (headers_done_valid),
    .done_port       (headers_done_port),
    .done_slot       (headers_done_slot),
    .rlc_request     (headers_rlc_request),
    .rlc_index       (headers_rlc_index),
    .rlc_order       (headers_rlc_order),
    .rlc_grant       (1'b0),
    .rlc_flit0       (rlc_flit0),
    .rlc_flit1       (rlc_flit1),
    .fill_pending    (fill_pending),
    .fill_complete   (fill_complete),
    .fill_head_index (fill_head_index),
    .fill_hazard     (headers_fill_hazard)
  );

  logic [95+FLIT_BITS:0] request_beats [$];
  logic [95+FLIT_BITS:0] memory_beats [$];
  logic [95+FLIT_BITS:0] kept_beats [2][$];
  logic [95+FLIT_BITS:0] headers_beats [2][$];
  logic                  compare_headers = 1'b1;
  logic                  compare_memory = 1'b1;

  always @(posedge clk) begin
    if (rst_n && compare_headers) begin
      if (out_valid && out_ready[out_class] && !(out_class == CLASS_REQ && out_header[7])) begin
        kept_beats[out_class].push_back({out_header, out_flit});
      end
      if (headers_out_valid && out_ready[headers_out_class]) begin
        headers_beats[headers_out_class].push_back({headers_out_header, headers_out_flit});
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && compare_memory) begin
      if (out_valid && out_ready[out_class] && out_class == CLASS_REQ) begin
        request_beats.push_back({out_header, out_flit});
      end
      if (memory_out_valid && out_ready[0]) begin
        memory_beats.push_back({memory_out_header, memory_out_flit});
      end
    end
    if (rst_n && (memory_occupancy[CLASS_RSP] != '0 || (memory_out_valid && memory_out_class != CLASS_REQ))) begin
      fail("response class present without a response queue");
    end
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Line data of the ingress ports: a function of port, slot and beat
  function automatic logic [FLIT_BITS-1:0] slot_flit(input logic [1:0] port, input logic [2:0] slot, input logic beat);
    return {32{2'(port), slot, beat, 2'b10}};
  endfunction

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_data[port]        = slot_flit(2'(port), read_slot, read_beat);
      memory_read_data[port] = slot_flit(2'(port), memory_read_slot, memory_read_beat);
      headers_read_data[port] = slot_flit(2'(port), headers_read_slot, headers_read_beat);
    end
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      line_ready[port] = '1;
    end
    push[0] = '0;
    push[1] = '0;
  end

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------
  function automatic packet_t make_packet(input logic cls, input logic has_data, input logic [7:0] tag,
                                          input logic [1:0] port, input logic [2:0] slot);
    packet_t packet;
    packet                 = '0;
    packet.header.cmd      = cls ? (has_data ? CMD_DATA : CMD_ACK) : CMD_INV;
    packet.header.cls      = cls;
    packet.header.has_data = has_data;
    packet.header.req_tag  = tag;
    packet.header.dest     = {tag, 8'h01};
    packet.header.addr     = {tag, ~tag, tag, 8'h5a, ~tag};
    packet.header.count    = tag[5:0];
    packet.header.nack     = cls & !has_data & tag[0];
    packet.header.req_socket  = tag[2:0];
    packet.header.req_cluster = tag[7:4];
    packet.header.src_socket  = tag[6:4];
    packet.header.src_cluster = tag[3:0];
    packet.data_source     = has_data ? DATA_SLOT : DATA_NONE;
    packet.slot_port       = port;
    packet.slot            = slot;
    return packet;
  endfunction

  // Expected packets per class, in push order
  packet_t expected [2][$];
  int      done_count = 0;
  int      slot_packets = 0;

  task automatic push_packets(input logic [1:0] valid, input packet_t lane0, input packet_t lane1);
    push_valid = valid;
    push[0]    = lane0;
    push[1]    = lane1;
    if (valid[0]) begin
      expected[lane0.header.cls].push_back(lane0);
      slot_packets += lane0.header.has_data;
    end
    if (valid[1]) begin
      expected[lane1.header.cls].push_back(lane1);
      slot_packets += lane1.header.has_data;
    end
    @(negedge clk);
    push_valid = '0;
  endtask

  // --------------------------------------------------------------------------
  // Receiver: checks order, data and the pairing of beats
  // --------------------------------------------------------------------------
  logic    in_line = 1'b0;
  header_t line_header;
  int      received [2];
  int      first_valid = -1;
  int      replaced = 0;

  always @(posedge clk) begin
    if (done_valid) begin
      done_count <= done_count + 1;
    end
    if (out_valid && first_valid < 0) begin
      first_valid = cycle;
    end
    if (rst_n && out_valid && out_ready[out_class]) begin
      header_t header;
      packet_t want;
      header = header_t'(out_header);
      if (header.cls != out_class) begin
        fail("class pin differs from the header");
      end
      if (in_line) begin
        if (!header.beat || out_class != line_header.cls || header.req_tag != line_header.req_tag) begin
          fail("beat between the two beats of a line");
        end
        in_line = 1'b0;
        want = expected[out_class].pop_front();
        want.header.beat = 1'b1;
        if (header !== want.header) begin
          fail("header of the second beat differs from the packet pushed");
        end
        if (out_flit !== slot_flit(want.slot_port, want.slot, 1'b1)) begin
          fail("second flit wrong");
        end
        received[out_class]++;
      end else if (expected[out_class].size() == 0) begin
        fail("unexpected beat");
      end else begin
        want = expected[out_class][0];
        if (header.req_tag != want.header.req_tag || header.beat) begin
          fail($sformatf("class %0d order: got tag %0h, expected %0h", out_class, header.req_tag, want.header.req_tag));
        end else if (header !== want.header) begin
          fail("header differs from the packet pushed");
        end
        if (want.header.has_data) begin
          if (out_flit !== slot_flit(want.slot_port, want.slot, 1'b0)) begin
            fail("first flit wrong");
          end
          in_line     = 1'b1;
          line_header = header;
        end else begin
          if (out_flit !== '0) begin
            fail("flit of a packet without data not zero");
          end
          void'(expected[out_class].pop_front());
          received[out_class]++;
        end
      end
    end
  end

  // Sender rule: a beat stays unchanged until it moves, except that a request
  // beat that starts a packet may give way to a response that starts one
  logic                    held_valid = 1'b0;
  logic [96+FLIT_BITS:0]   held_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid && !out_valid) begin
        fail("valid dropped before the beat moved");
      end else if (held_valid && {out_class, out_header, out_flit} !== held_beat) begin
        if (held_beat[96+FLIT_BITS] != CLASS_REQ || held_beat[FLIT_BITS+6] || out_class != CLASS_RSP || out_header[6]) begin
          fail("beat replaced before it moved");
        end else begin
          replaced++;
        end
      end
      held_valid = out_valid && !out_ready[out_class];
      held_beat  = {out_class, out_header, out_flit};
    end
  end

  task automatic drain();
    int limit;
    limit = 0;
    while ((expected[0].size() != 0 || expected[1].size() != 0) && limit < 400) begin
      @(negedge clk);
      limit++;
    end
    repeat (4) @(negedge clk);
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      fail("packets left in the queues");
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  initial begin
    int      push_cycle;
    int      tag;
    int      class_depth [2];
    int      compared_beats;
    int      requests_at_fill;
    int      responses_at_fill;
    packet_t open_packet;

    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("valid during reset");
    end
    rst_n      = 1'b1;
    full_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Latency: a push into an empty queue reaches the pins one edge later
    push_cycle  = cycle;
    first_valid = -1;
    push_packets(2'b01, make_packet(CLASS_RSP, 1'b1, 8'h01, PORT_MEM, 3'd2), '0);
    drain();
    if (first_valid != push_cycle + 1) begin
      fail($sformatf("first beat at the pins %0d cycles after the push", first_valid - push_cycle));
    end

    // Lines pushed every second cycle into an empty queue leave back to
    // back, and each one's slot read is done in the cycle after its push
    for (int i = 0; i < 6; i++) begin
      push_packets(2'b01, make_packet(CLASS_REQ, 1'b1, 8'(8'h60 + i), PORT_MESH, 3'(i)), '0);
      if (done_valid !== 1'b1 || done_slot != 3'(i)) begin
        fail($sformatf("line %0d: slot read not done in the cycle after its push", i));
      end
      @(negedge clk);
    end
    drain();

    // Two lanes, one class: lane 0 leaves first
    push_packets(2'b11, make_packet(CLASS_REQ, 1'b0, 8'h10, 2'd0, 3'd0), make_packet(CLASS_REQ, 1'b0, 8'h11, 2'd0, 3'd0));
    push_packets(2'b11, make_packet(CLASS_RSP, 1'b1, 8'h12, 2'd1, 3'd5), make_packet(CLASS_RSP, 1'b1, 8'h13, 2'd0, 3'd4));
    push_packets(2'b11, make_packet(CLASS_RSP, 1'b0, 8'h14, 2'd0, 3'd0), make_packet(CLASS_REQ, 1'b0, 8'h15, 2'd0, 3'd0));
    drain();

    // A stalled class never blocks the other. The pins' ready is registered
    // before the first push, so that no request reaches the output register.
    out_ready = 2'b10;
    @(negedge clk);
    for (int i = 0; i < 5; i++) begin
      push_packets(2'b11, make_packet(CLASS_REQ, 1'b0, 8'(8'h20 + i), 2'd0, 3'd0),
                          make_packet(CLASS_RSP, 1'(i % 2), 8'(8'h30 + i), 2'd1, 3'(i)));
    end
    repeat (20) @(negedge clk);
    if (expected[1].size() != 0) begin
      fail("responses held back by stalled requests");
    end
    if (expected[0].size() != 5) begin
      fail("requests moved while stalled");
    end
    out_ready = 2'b11;
    drain();

    // A request stalled at the pins gives way to responses and leaves after
    // them, once, when ready[0] rises. Shapes: a request without data, then
    // one with data, each followed by a line and a header in response.
    for (int shape = 0; shape < 2; shape++) begin
      int requests_before;
      int responses_before;
      requests_before  = received[0];
      responses_before = received[1];
      out_ready        = 2'b11;
      push_packets(2'b01, make_packet(CLASS_REQ, 1'(shape), 8'(8'h50 + shape), PORT_MESH, 3'd1), '0);
      out_ready = 2'b10;
      repeat (2) @(negedge clk);
      if (!(out_valid && out_class == CLASS_REQ && !out_header[6])) begin
        fail("request not held at the pins");
      end
      push_packets(2'b11, make_packet(CLASS_RSP, 1'b1, 8'(8'h58 + 2 * shape), PORT_LINK, 3'd2),
                          make_packet(CLASS_RSP, 1'b0, 8'(8'h59 + 2 * shape), PORT_MESH, 3'd0));
      repeat (12) @(negedge clk);
      if (expected[1].size() != 0) begin
        fail($sformatf("shape %0d: responses held behind a stalled request", shape));
      end
      if (expected[0].size() != 1 || received[0] != requests_before) begin
        fail($sformatf("shape %0d: request sent or lost while stalled", shape));
      end
      out_ready = 2'b11;
      drain();
      if (received[0] != requests_before + 1 || received[1] != responses_before + 2) begin
        fail($sformatf("shape %0d: %0d requests and %0d responses received", shape, received[0] - requests_before, received[1] - responses_before));
      end
    end
    if (replaced != 2) begin
      fail($sformatf("%0d stalled requests replaced, expected 2", replaced));
    end

    // A line from an input starts only once its second flit is in, so that
    // a packet open across a core reset still has its own line
    line_ready[PORT_LINK][3] = 1'b0;
    push_packets(2'b01, make_packet(CLASS_RSP, 1'b1, 8'h40, PORT_LINK, 3'd3), '0);
    repeat (8) @(negedge clk);
    if (expected[1].size() != 1 || in_line || out_valid) begin
      fail("first beat of a line offered before its second flit is in");
    end
    line_ready[PORT_LINK][3] = 1'b1;
    drain();

    // Random traffic and random readiness: order, pairing and data
    class_depth[CLASS_REQ] = MEMORY_DEPTH;
    class_depth[CLASS_RSP] = RESPONSE_DEPTH < HEADERS_RESPONSE_DEPTH ? RESPONSE_DEPTH : HEADERS_RESPONSE_DEPTH;
    tag = 8'h80;
    for (int i = 0; i < 600; i++) begin
      logic [1:0] valid;
      packet_t    lane [2];
      out_ready = 2'($urandom_range(0, 3));
      valid     = 2'($urandom_range(0, 3));
      for (int l = 0; l < 2; l++) begin
        logic cls;
        cls     = 1'($urandom_range(0, 1));
        lane[l] = make_packet(cls, 1'($urandom_range(0, 1)), 8'(tag), 2'($urandom_range(0, 2)), 3'($urandom_range(0, 5)));
        tag++;
        // Keep within the depth of the shallowest port fed the class, as the
        // arbiter's credits do. The deep request queues are filled below.
        if (valid[l] && expected[cls].size() + 1 + (l == 1 && valid[0] && lane[0].header.cls == cls) > class_depth[cls]) begin
          valid[l] = 1'b0;
        end
      end
      push_packets(valid, lane[0], lane[1]);
    end
    out_ready = 2'b11;
    drain();
    if (done_count != slot_packets) begin
      fail($sformatf("%0d slot reads reported done, expected %0d", done_count, slot_packets));
    end

    // The port without a response queue sent the same request beats
    compare_headers = 1'b0;
    compare_memory  = 1'b0;
    compared_beats  = memory_beats.size();
    if (memory_beats.size() != request_beats.size() || memory_beats.size() == 0) begin
      fail($sformatf("%0d request beats without a response queue, %0d with", memory_beats.size(), request_beats.size()));
    end else begin
      for (int i = 0; i < memory_beats.size(); i++) begin
        if (memory_beats[i] !== request_beats[i]) begin
          fail($sformatf("request beat %0d differs without a response queue", i));
          break;
        end
      end
    end

    for (int cls = 0; cls < 2; cls++) begin
      if (headers_beats[cls].size() != kept_beats[cls].size()) begin
        fail($sformatf("class %0d: %0d beats without request lines, %0d expected", cls, headers_beats[cls].size(), kept_beats[cls].size()));
      end else begin
        for (int i = 0; i < kept_beats[cls].size(); i++) begin
          if (headers_beats[cls][i] !== kept_beats[cls][i]) begin
            fail($sformatf("class %0d: beat %0d differs without request lines", cls, i));
            break;
          end
        end
      end
    end

    // Every queue takes exactly its own depth while its output is stalled.
    // The memory port is fed the first requests alone.
    request_beats.delete();
    memory_beats.delete();
    for (int cls = 0; cls < 2; cls++) begin
      kept_beats[cls].delete();
      headers_beats[cls].delete();
    end
    compare_headers  = 1'b1;
    compare_memory   = 1'b1;
    requests_at_fill  = received[0];
    responses_at_fill = received[1];
    out_ready        = 2'b00;
    @(negedge clk);
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      feed_memory = i < MEMORY_DEPTH;
      push_packets(2'b01, make_packet(CLASS_REQ, 1'b0, 8'(8'h90 + i), 2'd0, 3'd0), '0);
    end
    feed_memory = 1'b1;
    for (int i = 0; i < RESPONSE_DEPTH; i++) begin
      push_packets(2'b01, make_packet(CLASS_RSP, 1'(i % 2), 8'(8'hb0 + i), PORT_MESH, 3'(i % 6)), '0);
    end
    repeat (4) @(negedge clk);
    if (occupancy[CLASS_REQ] != REQUEST_DEPTH || occupancy[CLASS_RSP] != RESPONSE_DEPTH) begin
      fail($sformatf("queues hold %0d requests and %0d responses, depths %0d and %0d",
                     occupancy[CLASS_REQ], occupancy[CLASS_RSP], REQUEST_DEPTH, RESPONSE_DEPTH));
    end
    if (headers_occupancy[CLASS_REQ] != HEADERS_REQUEST_DEPTH || headers_occupancy[CLASS_RSP] != HEADERS_RESPONSE_DEPTH) begin
      fail($sformatf("queues without request lines hold %0d requests and %0d responses, depths %0d and %0d",
                     headers_occupancy[CLASS_REQ], headers_occupancy[CLASS_RSP], HEADERS_REQUEST_DEPTH, HEADERS_RESPONSE_DEPTH));
    end
    if (memory_occupancy[CLASS_REQ] != MEMORY_DEPTH) begin
      fail($sformatf("memory queue holds %0d requests, depth %0d", memory_occupancy[CLASS_REQ], MEMORY_DEPTH));
    end
    out_ready = 2'b11;
    drain();
    if (received[0] != requests_at_fill + REQUEST_DEPTH || received[1] != responses_at_fill + RESPONSE_DEPTH) begin
      fail($sformatf("full queues: %0d requests and %0d responses received", received[0] - requests_at_fill, received[1] - responses_at_fill));
    end
    if (memory_beats.size() != MEMORY_DEPTH) begin
      fail($sformatf("full memory queue: %0d beats, expected %0d", memory_beats.size(), MEMORY_DEPTH));
    end else begin
      for (int i = 0; i < MEMORY_DEPTH; i++) begin
        if (memory_beats[i] !== request_beats[i]) begin
          fail($sformatf("full memory queue: beat %0d differs", i));
          break;
        end
      end
    end
    for (int cls = 0; cls < 2; cls++) begin
      if (headers_beats[cls].size() != kept_beats[cls].size()) begin
        fail($sformatf("full queues: class %0d: %0d beats without request lines, %0d expected", cls, headers_beats[cls].size(), kept_beats[cls].size()));
      end else begin
        for (int i = 0; i < kept_beats[cls].size(); i++) begin
          if (headers_beats[cls][i] !== kept_beats[cls][i]) begin
            fail($sformatf("full queues: class %0d: beat %0d differs without request lines", cls, i));
            break;
          end
        end
      end
    end
    compare_headers = 1'b0;
    compare_memory  = 1'b0;

    // A packet whose first beat has moved is finished across a core reset
    // alone, with its own second flit, and nothing after it is offered
    out_ready = 2'b11;
    push_packets(2'b11, make_packet(CLASS_RSP, 1'b1, 8'hc0, PORT_LINK, 3'd2), make_packet(CLASS_REQ, 1'b1, 8'hc1, PORT_MESH, 3'd4));
    push_packets(2'b01, make_packet(CLASS_RSP, 1'b0, 8'hc2, 2'd0, 3'd0), '0);
    for (int wait_cycles = 0; wait_cycles < 20 && !in_line; wait_cycles++) begin
      @(negedge clk);
    end
    if (!in_line) begin
      fail("open packet: no first beat moved");
    end
    open_packet      = expected[line_header.cls][0];
    line_header.beat = 1'b1;
    out_ready        = 2'b00;
    rst_n            = 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      if (out_valid !== 1'b1 || out_class !== line_header.cls || out_header !== 96'(line_header)
          || out_flit !== slot_flit(open_packet.slot_port, open_packet.slot, 1'b1)) begin
        fail($sformatf("open packet: second beat not offered in reset cycle %0d", i));
      end
    end
    out_ready = line_header.cls ? 2'b10 : 2'b01;
    @(negedge clk);
    out_ready = 2'b11;
    repeat (4) begin
      @(negedge clk);
      if (out_valid !== 1'b0) begin
        fail("beat offered in reset after the open packet ended");
      end
    end
    expected[0].delete();
    expected[1].delete();
    in_line = 1'b0;
    rst_n   = 1'b1;
    repeat (2) @(negedge clk);
    if (out_valid !== 1'b0 || occupancy[0] != 0 || occupancy[1] != 0) begin
      fail("open packet: queues not empty after the core reset");
    end

    // A reset of both domains drops an open packet
    push_packets(2'b01, make_packet(CLASS_REQ, 1'b1, 8'hc8, PORT_LINK, 3'd5), '0);
    for (int wait_cycles = 0; wait_cycles < 20 && !in_line; wait_cycles++) begin
      @(negedge clk);
    end
    if (!in_line) begin
      fail("full reset: first beat did not move");
    end
    out_ready  = 2'b00;
    rst_n      = 1'b0;
    full_rst_n = 1'b0;
    #0.01;
    if (out_valid !== 1'b0) begin
      fail("open packet kept across a reset of both domains");
    end
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("open packet offered in a reset of both domains");
    end
    expected[0].delete();
    expected[1].delete();
    in_line    = 1'b0;
    rst_n      = 1'b1;
    full_rst_n = 1'b1;
    out_ready  = 2'b11;
    repeat (2) @(negedge clk);

    // Reset in mid-traffic: valid drops at once and the queues empty
    out_ready = 2'b00;
    for (int i = 0; i < 4; i++) begin
      push_packets(2'b11, make_packet(CLASS_REQ, 1'b1, 8'(8'hd0 + i), 2'd0, 3'd1), make_packet(CLASS_RSP, 1'b1, 8'(8'he0 + i), 2'd2, 3'd1));
    end
    rst_n = 1'b0;
    #0.01;
    if (out_valid !== 1'b0) begin
      fail("valid not dropped by the reset");
    end
    expected[0].delete();
    expected[1].delete();
    in_line = 1'b0;
    repeat (3) @(negedge clk);
    rst_n     = 1'b1;
    out_ready = 2'b11;
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b0 || occupancy[0] != 0 || occupancy[1] != 0) begin
      fail("queues not empty after a reset");
    end
    push_packets(2'b01, make_packet(CLASS_REQ, 1'b0, 8'hf0, 2'd0, 3'd0), '0);
    drain();

    if (errors != 0) begin
      $fatal(1, "tb_egress: %0d errors", errors);
    end
    $display("PASS tb_egress: %0d requests, %0d responses, %0d request beats compared, %0d requests swapped", received[0], received[1], compared_beats, replaced);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_egress: timeout");
  end

endmodule
