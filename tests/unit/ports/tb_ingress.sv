// ============================================================================
// tb_ingress.sv
// Unit testbench of the ingress port
// ============================================================================
`timescale 1ns / 1ps

module tb_ingress;

  import archerfish_pkg::*;

  localparam int READERS = PORTS + 1;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 init_done = 1'b0;
  logic                 in_valid = 1'b0;
  logic                 in_class = 1'b0;
  logic [1:0]           in_ready;
  logic [95:0]          in_header = '0;
  logic [FLIT_BITS-1:0] in_flit = '0;
  logic [1:0]           head_valid;
  header_t              head_header [2];
  logic [SLOT_BITS-1:0] head_slot [2];
  logic [1:0]           head_pop = '0;
  logic [SLOT_BITS-1:0] read_slot [READERS];
  logic                 read_beat [READERS];
  logic [FLIT_BITS-1:0] read_data [READERS];
  logic [LINE_SLOTS-1:0] line_ready;
  logic [1:0]           push_valid [PORTS];
  packet_t              push [PORTS][2];
  logic                 fill_valid = 1'b0;
  logic [1:0]           fill_port = '0;
  logic [SLOT_BITS-1:0] fill_slot = '0;
  logic                 retire_valid = 1'b0;
  logic [1:0]           retire_port = '0;
  logic [SLOT_BITS-1:0] retire_slot = '0;
  logic [READERS-1:0]   done_valid = '0;
  logic [1:0]           done_port [READERS];
  logic [SLOT_BITS-1:0] done_slot [READERS];
  logic                 stray_event;
  logic                 protocol_event;

  always #0.5 clk = !clk;

  ingress_port #(
    .PORT (PORT_MESH)
  ) dut (.*);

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
  // Packets
  // --------------------------------------------------------------------------
  function automatic header_t make_header(input logic [4:0] cmd, input logic cls, input logic has_data, input logic [7:0] tag);
    header_t header;
    header          = '0;
    header.cmd      = cmd;
    header.cls      = cls;
    header.has_data = has_data;
    header.req_tag  = tag;
    header.addr     = {32'h0000_1234, tag};
    return header;
  endfunction

  function automatic logic [FLIT_BITS-1:0] make_flit(input logic [7:0] tag, input logic beat);
    return {32{tag ^ {beat, 7'h35}}};
  endfunction

  // Drive one beat from a falling edge and return at the falling edge after
  // it has moved
  task automatic drive_beat(input logic cls, input header_t header, input logic [FLIT_BITS-1:0] flit);
    logic moved;
    in_valid  = 1'b1;
    in_class  = cls;
    in_header = header;
    in_flit   = flit;
    forever begin
      #0.01;
      moved = in_ready[cls];
      @(negedge clk);
      if (moved) begin
        break;
      end
    end
    in_valid = 1'b0;
  endtask

  task automatic send_packet(input header_t header);
    header_t beat1;
    if (header.has_data) begin
      drive_beat(header.cls, header, make_flit(header.req_tag, 1'b0));
      beat1      = header;
      beat1.beat = 1'b1;
      drive_beat(header.cls, beat1, make_flit(header.req_tag, 1'b1));
    end else begin
      drive_beat(header.cls, header, '0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Arbiter and pipeline model: pop heads, retire each line six cycles after
  // its pop with one packet that reads it two cycles later
  // --------------------------------------------------------------------------
  logic [1:0]  pop_enable = 2'b11;
  header_t     popped [2][$];
  int          line_retire [$];
  logic [2:0]  line_slot_q [$];
  logic [7:0]  line_tag_q [$];
  int          stray_count = 0;
  int          protocol_count = 0;

  typedef struct {
    int         due;
    logic [2:0] slot;
    logic [7:0] tag;
  } line_t;

  line_t retire_list [$];
  line_t read0_list [$];
  line_t read1_list [$];

  initial begin
    for (int r = 0; r < READERS; r++) begin
      read_slot[r] = '0;
      read_beat[r] = 1'b0;
      done_port[r] = PORT_MESH;
      done_slot[r] = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      push_valid[p] = '0;
      push[p][0]    = '0;
      push[p][1]    = '0;
    end
  end

  always @(negedge clk) begin
    line_t line;
    logic  read_due;

    // The pipeline forgets its lines in a reset
    if (!rst_n) begin
      retire_list.delete();
      read0_list.delete();
      read1_list.delete();
    end

    // Pop decision for the coming edge, responses first
    head_pop = '0;
    if (rst_n) begin
      if (head_valid[1] && pop_enable[1]) begin
        head_pop[1] = 1'b1;
      end else if (head_valid[0] && pop_enable[0]) begin
        head_pop[0] = 1'b1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (head_pop[k]) begin
        popped[k].push_back(head_header[k]);
        if (head_header[k].has_data) begin
          line.due  = cycle + 6;
          line.slot = head_slot[k];
          line.tag  = head_header[k].req_tag;
          retire_list.push_back(line);
        end
      end
    end

    // Retire with one push that names the slot
    retire_valid  = 1'b0;
    push_valid[0] = '0;
    if (retire_list.size() != 0 && retire_list[0].due <= cycle) begin
      line = retire_list.pop_front();
      retire_valid          = 1'b1;
      retire_port           = PORT_MESH;
      retire_slot           = line.slot;
      push_valid[0]         = 2'b01;
      push[0][0]            = '0;
      push[0][0].header.has_data = 1'b1;
      push[0][0].data_source     = DATA_SLOT;
      push[0][0].slot_port       = PORT_MESH;
      push[0][0].slot            = line.slot;
      line.due = cycle + 1;
      read0_list.push_back(line);
    end

    // Read both flits through reader 0 and report the read done
    done_valid = '0;
    read_due   = 1'b0;
    if (read1_list.size() != 0 && read1_list[0].due <= cycle && line_ready[read1_list[0].slot]) begin
      line = read1_list.pop_front();
      read_slot[0] = line.slot;
      read_beat[0] = 1'b1;
      #0.01;
      if (read_data[0] !== make_flit(line.tag, 1'b1) && line.tag[7:4] != 4'hb) begin
        fail($sformatf("flit 1 of tag %0h wrong", line.tag));
      end
      done_valid[0] = 1'b1;
      done_slot[0]  = line.slot;
      read_due      = 1'b1;
    end
    if (read0_list.size() != 0 && read0_list[0].due <= cycle) begin
      line = read0_list.pop_front();
      if (read_due) begin
        fail("reader model collision");
      end
      read_slot[0] = line.slot;
      read_beat[0] = 1'b0;
      #0.01;
      if (read_data[0] !== make_flit(line.tag, 1'b0)) begin
        fail($sformatf("flit 0 of tag %0h wrong", line.tag));
      end
      line.due = cycle + 1;
      read1_list.push_back(line);
    end
  end

  always @(posedge clk) begin
    if (stray_event) begin
      stray_count <= stray_count + 1;
    end
    if (protocol_event) begin
      protocol_count <= protocol_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Rate measurement
  // --------------------------------------------------------------------------
  int first_move;
  int last_move;
  int moves;

  always @(posedge clk) begin
    if (in_valid && in_ready[in_class]) begin
      if (moves == 0) begin
        first_move = cycle;
      end
      last_move = cycle;
      moves++;
    end
  end

  task automatic reset_slice();
    @(negedge clk);
    rst_n     = 1'b0;
    init_done = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (in_ready !== 2'b00) begin
      fail("ready before initialization ends");
    end
    init_done = 1'b1;
    @(negedge clk);
    if (in_ready !== 2'b11) begin
      fail("ready not high in the first cycle after initialization");
    end
  endtask

  task automatic drain();
    repeat (30) @(negedge clk);
  endtask

  task automatic line_rate(input logic cls, input int lines);
    moves = 0;
    for (int i = 0; i < lines; i++) begin
      if (cls) begin
        send_packet(make_header(CMD_IDATA, CLASS_RSP, 1'b1, 8'(i)));
      end else begin
        send_packet(make_header(CMD_WB, CLASS_REQ, 1'b1, 8'(i)));
      end
    end
    drain();
    $display("line rate class %0d: %0d flits in %0d cycles, %0d%%", cls, moves, last_move - first_move + 1,
             100 * moves / (last_move - first_move + 1));
    if (popped[cls].size() != lines) begin
      fail($sformatf("%0d of %0d lines reached the arbiter", popped[cls].size(), lines));
    end
    for (int i = 0; i < popped[cls].size(); i++) begin
      if (popped[cls][i].req_tag != 8'(i)) begin
        fail("lines out of order");
      end
    end
    popped[cls].delete();
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  initial begin
    header_t header;
    int      expected_protocol;

    reset_slice();

    // Back-to-back lines, one line per two cycles
    line_rate(CLASS_RSP, 24);
    if (100 * moves / (last_move - first_move + 1) < 100) begin
      fail("response line rate below one line per two cycles");
    end
    line_rate(CLASS_REQ, 25);
    if (100 * moves / (last_move - first_move + 1) < 100) begin
      fail("request line rate below one line per two cycles");
    end

    // Requests stall with their queue full while responses still move. The
    // 25 request lines before leave the queue pointers off a multiple of three.
    pop_enable = 2'b10;
    for (int i = 0; i < 3; i++) begin
      send_packet(make_header(CMD_RD, CLASS_REQ, 1'b0, 8'(8'h40 + i)));
    end
    repeat (2) @(negedge clk);
    if (in_ready[0] !== 1'b0) begin
      fail("request ready high with a full header queue");
    end
    if (in_ready[1] !== 1'b1) begin
      fail("response ready held back by requests");
    end
    send_packet(make_header(CMD_IACK, CLASS_RSP, 1'b0, 8'h50));
    repeat (2) @(negedge clk);
    if (popped[1].size() != 1 || popped[1][0].req_tag != 8'h50) begin
      fail("response did not pass the stalled requests");
    end
    pop_enable = 2'b11;
    drain();
    if (popped[0].size() != 3) begin
      fail("stalled requests lost");
    end
    for (int i = 0; i < popped[0].size(); i++) begin
      if (popped[0][i].req_tag != 8'(8'h40 + i)) begin
        fail($sformatf("stalled request %0d left as tag %0h", i, popped[0][i].req_tag));
      end
    end
    popped[0].delete();
    popped[1].delete();

    // Ready stays high for the second beat of a line whose header filled the
    // request queue, also while the sender holds that beat back
    pop_enable = 2'b10;
    for (int i = 0; i < 2; i++) begin
      send_packet(make_header(CMD_RD, CLASS_REQ, 1'b0, 8'(8'hc0 + i)));
    end
    header = make_header(CMD_WB, CLASS_REQ, 1'b1, 8'hc2);
    drive_beat(CLASS_REQ, header, make_flit(8'hc2, 1'b0));
    for (int i = 0; i < 3; i++) begin
      #0.01;
      if (in_ready[0] !== 1'b1) begin
        fail("request ready low while a second beat is owed");
      end
      @(negedge clk);
    end
    header.beat = 1'b1;
    in_valid    = 1'b1;
    in_class    = CLASS_REQ;
    in_header   = header;
    in_flit     = make_flit(8'hc2, 1'b1);
    #0.01;
    if (in_ready[0] !== 1'b1) begin
      fail("second beat refused with a nearly full request queue");
      pop_enable = 2'b11;
      drive_beat(CLASS_REQ, header, make_flit(8'hc2, 1'b1));
    end else begin
      @(negedge clk);
      in_valid = 1'b0;
    end
    repeat (2) @(negedge clk);
    if (pop_enable[0] == 1'b0 && in_ready[0] !== 1'b0) begin
      fail("request ready high with a full header queue after a line");
    end
    pop_enable = 2'b11;
    drain();
    if (popped[0].size() != 3 || read1_list.size() != 0) begin
      fail("queue filled by a line not drained whole");
    end
    for (int i = 0; i < popped[0].size(); i++) begin
      if (popped[0][i].req_tag != 8'(8'hc0 + i)) begin
        fail($sformatf("request %0d after a full queue left as tag %0h", i, popped[0][i].req_tag));
      end
    end
    popped[0].delete();

    // A sender that breaks off such a line with a new request loses that
    // request, and the queued headers stay intact
    expected_protocol = protocol_count + 1;
    pop_enable = 2'b10;
    for (int i = 0; i < 2; i++) begin
      send_packet(make_header(CMD_RD, CLASS_REQ, 1'b0, 8'(8'hb4 + i)));
    end
    drive_beat(CLASS_REQ, make_header(CMD_WB, CLASS_REQ, 1'b1, 8'hb6), make_flit(8'hb6, 1'b0));
    drive_beat(CLASS_REQ, make_header(CMD_RD, CLASS_REQ, 1'b0, 8'hb7), '0);
    repeat (2) @(negedge clk);
    pop_enable = 2'b11;
    drain();
    if (protocol_count != expected_protocol) begin
      fail("broken-off line not reported");
    end
    if (popped[0].size() != 3 || read1_list.size() != 0) begin
      fail("broken-off line or the requests before it not handled");
    end
    for (int i = 0; i < popped[0].size(); i++) begin
      if (popped[0][i].req_tag != 8'(8'hb4 + i)) begin
        fail($sformatf("request %0d before a broken-off line left as tag %0h", i, popped[0][i].req_tag));
      end
    end
    popped[0].delete();

    // Stray second beat
    header      = make_header(CMD_IDATA, CLASS_RSP, 1'b1, 8'h60);
    header.beat = 1'b1;
    drive_beat(CLASS_RSP, header, make_flit(8'h60, 1'b1));
    drain();
    if (stray_count != 1) begin
      fail("stray beat not reported");
    end
    if (popped[1].size() != 0) begin
      fail("stray beat reached the arbiter");
    end

    // Malformed beats
    expected_protocol = protocol_count;
    drive_beat(CLASS_REQ, make_header(CMD_IACK, CLASS_REQ, 1'b0, 8'h70), '0);      // response command as request
    expected_protocol++;
    drive_beat(CLASS_RSP, make_header(CMD_MDATA, CLASS_RSP, 1'b1, 8'h71), '0);     // not on the mesh
    expected_protocol++;
    drive_beat(CLASS_REQ, make_header(5'h1f, CLASS_REQ, 1'b0, 8'h72), '0);         // unknown command
    expected_protocol++;
    drive_beat(CLASS_REQ, make_header(CMD_RD, CLASS_REQ, 1'b1, 8'h73), '0);        // data bit set
    expected_protocol++;
    header      = make_header(CMD_RD, CLASS_RSP, 1'b0, 8'h74);
    header.nack = 1'b1;
    drive_beat(CLASS_RSP, header, '0);                                           // NACK on the mesh
    expected_protocol++;
    drive_beat(CLASS_RSP, make_header(CMD_IACK, CLASS_REQ, 1'b0, 8'h75), '0);      // header class differs
    expected_protocol++;
    drain();
    if (protocol_count != expected_protocol) begin
      fail($sformatf("%0d protocol events, expected %0d", protocol_count, expected_protocol));
    end
    if (popped[0].size() != 0 || popped[1].size() != 0) begin
      fail("malformed beat reached the arbiter");
    end

    // Core reset between the two beats of a line
    header = make_header(CMD_WB, CLASS_REQ, 1'b1, 8'h80);
    drive_beat(CLASS_REQ, header, make_flit(8'h80, 1'b0));
    @(negedge clk);
    rst_n = 1'b0;
    #0.01;
    if (in_ready !== 2'b00) begin
      fail("ready not dropped by the reset");
    end
    in_valid  = 1'b1;
    in_class  = CLASS_REQ;
    header.beat = 1'b1;
    in_header = header;
    @(negedge clk);
    in_valid = 1'b0;
    init_done = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    init_done = 1'b1;
    popped[0].delete();
    @(negedge clk);
    drive_beat(CLASS_REQ, header, make_flit(8'h80, 1'b1));
    drain();
    if (stray_count != 2) begin
      fail("second beat after a reset not reported as stray");
    end
    if (popped[0].size() != 0) begin
      fail("half line reached the arbiter after a reset");
    end

    // A gap between the two beats of a line holds back the second flit
    header = make_header(CMD_WB, CLASS_REQ, 1'b1, 8'ha0);
    drive_beat(CLASS_REQ, header, make_flit(8'ha0, 1'b0));
    repeat (12) @(negedge clk);
    header.beat = 1'b1;
    drive_beat(CLASS_REQ, header, make_flit(8'ha0, 1'b1));
    drain();
    if (popped[0].size() != 1 || read1_list.size() != 0) begin
      fail("line with a gap between its beats not completed");
    end
    popped[0].delete();

    // A packet between the beats of a line closes the line
    header = make_header(CMD_WB, CLASS_REQ, 1'b1, 8'hb0);
    drive_beat(CLASS_REQ, header, make_flit(8'hb0, 1'b0));
    send_packet(make_header(CMD_IACK, CLASS_RSP, 1'b0, 8'hb1));
    drain();
    if (protocol_count != expected_protocol + 1) begin
      fail("abandoned line not reported");
    end
    if (popped[0].size() != 1 || popped[1].size() != 1 || read1_list.size() != 0) begin
      fail("abandoned line or the packet after it not handled");
    end
    popped[0].delete();
    popped[1].delete();

    // A packet in the first cycle after the reset ends
    rst_n     = 1'b0;
    init_done = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    init_done = 1'b1;
    @(negedge clk);
    send_packet(make_header(CMD_RDX, CLASS_REQ, 1'b0, 8'h90));
    drain();
    if (popped[0].size() != 1 || popped[0][0].req_tag != 8'h90) begin
      fail("packet after the reset lost");
    end

    if (errors != 0) begin
      $fatal(1, "tb_ingress: %0d errors", errors);
    end
    $display("PASS tb_ingress");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_ingress: timeout");
  end

endmodule
