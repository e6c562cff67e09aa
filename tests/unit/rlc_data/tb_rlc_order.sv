// ============================================================================
// tb_rlc_order.sv
// RLC data access order for one line
// ============================================================================
`timescale 1ns / 1ps

module tb_rlc_order;

  import archerfish_pkg::*;

  localparam int OCCUPANCY_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam int ORDER_BITS     = 5;
  localparam int RANDOM_CYCLES  = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Packet generator side
  logic [1:0]                push_valid [PORTS];
  packet_t                   push [PORTS][2];
  logic                      fill_valid;
  fill_t                     fill;

  // Egress pins
  logic                      out_valid [PORTS];
  logic                      out_class [PORTS];
  logic [1:0]                out_ready [PORTS];
  logic [95:0]               out_header [PORTS];
  logic [FLIT_BITS-1:0]      out_flit [PORTS];
  logic [OCCUPANCY_BITS-1:0] occupancy [PORTS][2];

  // Ingress line buffers
  logic [SLOT_BITS-1:0]      egress_read_slot [PORTS];
  logic                      egress_read_beat [PORTS];
  logic [FLIT_BITS-1:0]      egress_read_data [PORTS][PORTS];
  logic [LINE_SLOTS-1:0]     line_ready [PORTS];
  logic                      egress_done_valid [PORTS];
  logic [1:0]                egress_done_port [PORTS];
  logic [SLOT_BITS-1:0]      egress_done_slot [PORTS];
  logic [SLOT_BITS-1:0]      fill_read_slot;
  logic                      fill_read_beat;
  logic [FLIT_BITS-1:0]      fill_read_data [PORTS];
  logic                      fill_done_valid;
  logic [1:0]                fill_done_port;
  logic [SLOT_BITS-1:0]      fill_done_slot;

  // Between the egress ports and the RLC data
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

  // --------------------------------------------------------------------------
  // Ingress line data
  // --------------------------------------------------------------------------
  // A flit names its port, slot, beat and a generation that changes with
  // every line written to the slot
  logic [11:0] generation [PORTS][LINE_SLOTS];
  logic        slot_busy [PORTS][LINE_SLOTS];

  function automatic logic [FLIT_BITS-1:0] line_flit(input int port, input int slot, input logic [11:0] gen,
                                                     input logic beat);
    return {12{gen, 2'(port), 3'(slot), beat, 3'h5}};
  endfunction

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      fill_read_data[port] = line_flit(port, fill_read_slot, generation[port][fill_read_slot], fill_read_beat);
      for (int egress = 0; egress < PORTS; egress++) begin
        egress_read_data[egress][port] = line_flit(port, egress_read_slot[egress],
                                                   generation[port][egress_read_slot[egress]],
                                                   egress_read_beat[egress]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  for (genvar egress = 0; egress < PORTS; egress++) begin : g_egress
    egress_port #(
      .SOURCES        (4'b1111),
      .REQUEST_DEPTH  (egress_depth(2 * egress + int'(CLASS_REQ))),
      .RESPONSE_DEPTH (egress_depth(2 * egress + int'(CLASS_RSP)))
    ) u_egress (
      .clk             (clk),
      .rst_n           (rst_n),
      .full_rst_n      (rst_n),
      .scan_en         (1'b0),
      .push_valid      (push_valid[egress]),
      .push            (push[egress]),
      .occupancy       (occupancy[egress]),
      .out_valid       (out_valid[egress]),
      .out_class       (out_class[egress]),
      .out_ready       (out_ready[egress]),
      .out_header      (out_header[egress]),
      .out_flit        (out_flit[egress]),
      .read_slot       (egress_read_slot[egress]),
      .read_beat       (egress_read_beat[egress]),
      .read_data       (egress_read_data[egress]),
      .line_ready      (line_ready),
      .done_valid      (egress_done_valid[egress]),
      .done_port       (egress_done_port[egress]),
      .done_slot       (egress_done_slot[egress]),
      .rlc_request     (read_request[egress]),
      .rlc_index       (read_index[egress]),
      .rlc_order       (read_order[egress]),
      .rlc_grant       (read_grant[egress]),
      .rlc_flit0       (read_flit0),
      .rlc_flit1       (read_flit1),
      .fill_pending    (fill_pending),
      .fill_complete   (fill_complete),
      .fill_head_index (fill_head_index),
      .fill_hazard     (fill_hazard[egress])
    );
  end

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

  // --------------------------------------------------------------------------
  // Reference model in pipeline order
  // --------------------------------------------------------------------------
  typedef struct {
    int          port;
    int          slot;
    logic [11:0] gen;
  } source_t;

  typedef struct {
    int                   egress;
    logic [7:0]           index;
    logic [FLIT_BITS-1:0] flit0;
    logic [FLIT_BITS-1:0] flit1;
    int                   pushed;
  } read_t;

  source_t line_source [256];
  read_t   outstanding [int];
  int      serial = 0;
  int      cycle = 0;
  int      errors = 0;
  int      reads_checked = 0;
  int      fills_pushed = 0;
  int      fills_done = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic packet_t read_packet(input int tag, input logic [7:0] index, input logic class_bit);
    packet_t packet;
    packet                 = '0;
    packet.header.cmd      = CMD_DATA;
    packet.header.cls      = class_bit;
    packet.header.has_data = 1'b1;
    packet.header.req_tag  = 8'(tag);
    packet.header.addr     = 40'(tag);
    packet.data_source     = DATA_RLC;
    packet.rlc_index       = index;
    return packet;
  endfunction

  // Requests for the coming clock edge, set after a falling edge. A read
  // set in the same cycle as a fill is older than the fill, as an eviction's
  // write-back read is older than the fill of the same way.
  task automatic push_read(input int egress, input logic [7:0] index, input logic class_bit = CLASS_RSP);
    read_t   read;
    source_t source;
    int      lane;
    source      = line_source[index];
    read.egress = egress;
    read.index  = index;
    read.flit0  = line_flit(source.port, source.slot, source.gen, 1'b0);
    read.flit1  = line_flit(source.port, source.slot, source.gen, 1'b1);
    read.pushed = cycle;
    lane = push_valid[egress][0] ? 1 : 0;
    push_valid[egress][lane] = 1'b1;
    push[egress][lane]       = read_packet(serial, index, class_bit);
    outstanding[serial]      = read;
    serial++;
  endtask

  function automatic int free_slot(input int port);
    for (int slot = 0; slot < LINE_SLOTS; slot++) begin
      if (!slot_busy[port][slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  task automatic push_fill(input int port, input logic [7:0] index);
    int slot;
    slot = free_slot(port);
    if (slot < 0) begin
      fail($sformatf("no free slot on port %0d", port));
      return;
    end
    generation[port][slot] = generation[port][slot] + 1'b1;
    slot_busy[port][slot]  = 1'b1;
    line_source[index]     = '{port, slot, generation[port][slot]};
    fill_valid             = 1'b1;
    fill.slot_port         = 2'(port);
    fill.slot              = 3'(slot);
    fill.rlc_index         = index;
    fills_pushed++;
  endtask

  task automatic step();
    @(negedge clk);
    fill_valid = 1'b0;
    for (int egress = 0; egress < PORTS; egress++) begin
      push_valid[egress] = '0;
    end
  endtask

  always @(posedge clk) begin
    if (fill_done_valid) begin
      slot_busy[fill_done_port][fill_done_slot] <= 1'b0;
      fills_done <= fills_done + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Receivers
  // --------------------------------------------------------------------------
  int open_tag [PORTS][2];

  always @(posedge clk) begin
    for (int egress = 0; egress < PORTS; egress++) begin
      if (rst_n && out_valid[egress] && out_ready[egress][out_class[egress]]) begin
        header_t header;
        int      tag;
        int      klass;
        header = header_t'(out_header[egress]);
        tag    = int'(header.addr[31:0]);
        klass  = int'(out_class[egress]);
        if (!outstanding.exists(tag) || outstanding[tag].egress != egress) begin
          fail($sformatf("port %0d: beat of unknown read %0d", egress, tag));
        end else if (!header.beat) begin
          open_tag[egress][klass] = tag;
          if (out_flit[egress] !== outstanding[tag].flit0) begin
            fail($sformatf("read %0d of line %0d pushed in cycle %0d: flit 0 is %0h, expected %0h", tag,
                           outstanding[tag].index, outstanding[tag].pushed, out_flit[egress][23:0],
                           outstanding[tag].flit0[23:0]));
          end
        end else begin
          if (open_tag[egress][klass] != tag) begin
            fail($sformatf("port %0d: second beat of read %0d without its first", egress, tag));
          end
          if (out_flit[egress] !== outstanding[tag].flit1) begin
            fail($sformatf("read %0d of line %0d pushed in cycle %0d: flit 1 is %0h, expected %0h", tag,
                           outstanding[tag].index, outstanding[tag].pushed, out_flit[egress][23:0],
                           outstanding[tag].flit1[23:0]));
          end
          outstanding.delete(tag);
          reads_checked++;
        end
      end
    end
  end

  task automatic drain(input string phase);
    int limit;
    limit = 0;
    while ((outstanding.num() != 0 || fills_done != fills_pushed) && limit < 400) begin
      step();
      limit++;
    end
    if (outstanding.num() != 0 || fills_done != fills_pushed) begin
      fail($sformatf("%s: %0d reads and %0d fills left", phase, outstanding.num(), fills_pushed - fills_done));
    end
    repeat (4) step();
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  localparam logic [7:0] LINE_X = 8'd21;
  localparam logic [7:0] LINE_Y = 8'd22;
  localparam logic [7:0] LINE_Z = 8'd23;
  localparam logic [7:0] LINE_A = 8'd24;
  localparam logic [7:0] LINE_B = 8'd25;

  initial begin
    int    hot [4];
    int    checked_before;
    int    fills_before;
    bit    reads_on;
    bit    both_classes;
    string phase;

    fill_valid = 1'b0;
    fill       = '0;
    for (int port = 0; port < PORTS; port++) begin
      line_ready[port]   = '1;
      push_valid[port]   = '0;
      push[port][0]      = '0;
      push[port][1]      = '0;
      out_ready[port]    = 2'b11;
      open_tag[port][0]  = -1;
      open_tag[port][1]  = -1;
      for (int slot = 0; slot < LINE_SLOTS; slot++) begin
        generation[port][slot] = 12'(256 * port + 16 * slot);
        slot_busy[port][slot]  = 1'b0;
      end
    end

    repeat (3) step();
    rst_n = 1'b1;
    repeat (2) step();

    // Every line gets known contents
    for (int index = 0; index < 256; index++) begin
      push_fill(index % PORTS, 8'(index));
      step();
      step();
    end
    drain("load");

    // Fills of Y, Z and X one cycle apart from the link and mesh inputs,
    // then a read of X, pushed 0 to 8 cycles after the fill of X. Offset 0
    // is the same cycle, where the read is older and sees the old line.
    for (int offset = 0; offset <= 8; offset++) begin
      for (int lead = 0; lead < 2; lead++) begin
        checked_before = reads_checked;
        if (lead == 1) begin
          push_read(1, LINE_A);
          step();
        end
        push_fill(PORT_LINK, LINE_Y);
        step();
        push_fill(PORT_MESH, LINE_Z);
        step();
        if (offset == 0) begin
          push_read(PORT_MESH, LINE_X);
        end
        push_fill(PORT_LINK, LINE_X);
        step();
        for (int wait_cycle = 1; wait_cycle <= 8; wait_cycle++) begin
          if (wait_cycle == offset) begin
            push_read(PORT_MESH, LINE_X);
          end
          step();
        end
        drain($sformatf("read after fill, offset %0d", offset));
        if (reads_checked != checked_before + 1 + lead) begin
          fail("read after fill not delivered");
        end
      end
    end
    $display("read after fill: %0d reads checked", reads_checked);

    // Mirror case: reads of A, B and X pushed one cycle apart to the three
    // outputs, then a fill of X 1 to 6 cycles later. When the output of X is
    // stalled, two lines ahead of X fill its flit buffer, so the read of X
    // stays queued past the fill. The read of X must return the old line.
    for (int offset = 1; offset <= 6; offset++) begin
      for (int stall = 0; stall <= 8; stall += 4) begin
        checked_before = reads_checked;
        out_ready[PORT_MEM] = (stall != 0) ? 2'b00 : 2'b11;
        push_read(PORT_MESH, LINE_A);
        if (stall != 0) begin
          push_read(PORT_MEM, LINE_A);
        end
        step();
        push_read(PORT_LINK, LINE_B);
        if (stall != 0) begin
          push_read(PORT_MEM, LINE_B);
        end
        step();
        push_read(PORT_MEM, LINE_X);
        step();
        for (int wait_cycle = 1; wait_cycle <= 6; wait_cycle++) begin
          if (wait_cycle == offset) begin
            push_fill(PORT_LINK, LINE_X);
          end
          if (wait_cycle == stall) begin
            out_ready[PORT_MEM] = 2'b11;
          end
          step();
        end
        out_ready[PORT_MEM] = 2'b11;
        push_read(PORT_MESH, LINE_X);
        step();
        drain($sformatf("write after read, offset %0d, stall %0d", offset, stall));
        if (reads_checked != checked_before + ((stall != 0) ? 6 : 4)) begin
          fail("write after read not delivered");
        end
      end
    end
    $display("write after read: %0d reads checked", reads_checked);

    // Random traffic on four lines: fills at up to one line per cycle, reads
    // on every output, random stalls at the pins. With +both_classes an
    // output also carries reads in its request class, as the link output
    // does for the write-back of an RLC victim.
    both_classes   = $test$plusargs("both_classes");
    checked_before = reads_checked;
    fills_before   = fills_done;
    hot = '{8'd3, 8'd4, 8'd131, 8'd200};
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      if (count % 512 == 0) begin
        reads_on = ($urandom_range(3) != 0);
      end
      for (int egress = 0; egress < PORTS; egress++) begin
        logic class_bit;
        class_bit = both_classes ? 1'($urandom_range(1)) : CLASS_RSP;
        if (reads_on && occupancy[egress][class_bit] < OCCUPANCY_BITS'(egress_depth(2 * egress + int'(class_bit)) - 2)
            && $urandom_range(3) == 0) begin
          push_read(egress, 8'(hot[$urandom_range(3)]), class_bit);
        end
        out_ready[egress] = ($urandom_range(4) == 0) ? 2'b00 : 2'b11;
      end
      if (fills_pushed - fills_done < 12 && $urandom_range(2) == 0) begin
        int port;
        port = $urandom_range(PORTS - 1);
        if (free_slot(port) >= 0) begin
          push_fill(port, 8'(hot[$urandom_range(3)]));
        end
      end
      step();
    end
    for (int egress = 0; egress < PORTS; egress++) begin
      out_ready[egress] = 2'b11;
    end
    phase = both_classes ? "random, both classes" : "random, response class";
    drain(phase);
    $display("%s: %0d reads and %0d fills checked", phase, reads_checked - checked_before, fills_done - fills_before);

    if (errors != 0) begin
      $fatal(1, "tb_rlc_order: %0d errors", errors);
    end
    $display("PASS tb_rlc_order");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "tb_rlc_order: timeout");
  end

endmodule
