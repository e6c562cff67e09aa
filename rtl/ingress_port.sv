// ============================================================================
// ingress_port.sv
// Input registers, header queues and line buffer
// ============================================================================
module ingress_port
  import archerfish_pkg::*;
#(
  parameter logic [1:0] PORT    = PORT_MESH,
  parameter int         READERS = PORTS + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 init_done,

  // Channel pins
  input  logic                 in_valid,
  input  logic                 in_class,
  output logic [1:0]           in_ready,
  input  logic [95:0]          in_header,
  input  logic [FLIT_BITS-1:0] in_flit,

  // Queue heads to the arbiter
  output logic [1:0]           head_valid,
  output header_t              head_header [2],
  output logic [SLOT_BITS-1:0] head_slot [2],
  input  logic [1:0]           head_pop,

  // Line reads: egress ports, then the RLC data fill
  input  logic [SLOT_BITS-1:0] read_slot [READERS],
  input  logic                 read_beat [READERS],
  output logic [FLIT_BITS-1:0] read_data [READERS],
  output logic [LINE_SLOTS-1:0] line_ready,

  // Slot references from the packet generator
  input  logic [1:0]           push_valid [PORTS],
  input  packet_t              push [PORTS][2],
  input  logic                 fill_valid,
  input  logic [1:0]           fill_port,
  input  logic [SLOT_BITS-1:0] fill_slot,
  input  logic                 retire_valid,
  input  logic [1:0]           retire_port,
  input  logic [SLOT_BITS-1:0] retire_slot,

  // Completed line reads
  input  logic [READERS-1:0]   done_valid,
  input  logic [1:0]           done_port [READERS],
  input  logic [SLOT_BITS-1:0] done_slot [READERS],

  output logic                 stray_event,
  output logic                 protocol_event
);

  localparam int HEADER_DEPTH = 3;
  localparam int SLOTS        = (PORT == PORT_MEM) ? MEM_SLOTS : LINE_SLOTS;
  localparam int COUNT_BITS   = 4;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic [1:0]           ready_q;
  logic                 beat_valid;
  logic                 beat_class;
  header_t              beat_header;
  logic [FLIT_BITS-1:0] beat_flit;

  // The synchronizer output drops the readies as soon as the reset is
  // asserted, so no beat moves on the edge at which the reset takes effect.
  assign in_ready = ready_q & {2{rst_n}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid & in_ready[in_class];
    end
  end

  always_ff @(posedge clk) begin
    beat_class  <= in_class;
    beat_header <= header_t'(in_header);
    beat_flit   <= in_flit;
  end

  // --------------------------------------------------------------------------
  // Command table and channel check
  // --------------------------------------------------------------------------
  logic cmd_known;
  logic cmd_class;
  logic cmd_data;
  logic cmd_on_channel;
  logic nack_on_channel;
  logic beat_legal;

  always_comb begin
    cmd_known = 1'b1;
    cmd_class = CLASS_REQ;
    cmd_data  = 1'b0;
    case (beat_header.cmd)
      CMD_RD, CMD_RDX, CMD_UPG, CMD_INTS, CMD_INV, CMD_MRD: begin
        cmd_class = CLASS_REQ;
        cmd_data  = 1'b0;
      end
      CMD_WB, CMD_MWR: begin
        cmd_class = CLASS_REQ;
        cmd_data  = 1'b1;
      end
      CMD_DATA, CMD_DATAX, CMD_IDATA, CMD_MDATA: begin
        cmd_class = CLASS_RSP;
        cmd_data  = 1'b1;
      end
      CMD_ACK, CMD_IACK: begin
        cmd_class = CLASS_RSP;
        cmd_data  = 1'b0;
      end
      default: begin
        cmd_known = 1'b0;
      end
    endcase
  end

  always_comb begin
    cmd_on_channel  = 1'b0;
    nack_on_channel = 1'b0;
    case (PORT)
      PORT_MESH: begin
        cmd_on_channel = beat_header.cmd inside {CMD_RD, CMD_RDX, CMD_UPG, CMD_WB, CMD_IDATA, CMD_IACK};
      end
      PORT_LINK: begin
        cmd_on_channel  = beat_header.cmd inside {CMD_RD, CMD_RDX, CMD_UPG, CMD_WB, CMD_INTS, CMD_INV,
                                                  CMD_DATA, CMD_DATAX, CMD_ACK, CMD_IDATA, CMD_IACK};
        nack_on_channel = beat_header.cmd inside {CMD_RD, CMD_RDX, CMD_UPG, CMD_WB};
      end
      default: begin
        cmd_on_channel = beat_header.cmd == CMD_MDATA;
      end
    endcase
  end

  // A NACK is a response without data that names the refused request
  always_comb begin
    if (beat_header.nack) begin
      beat_legal = nack_on_channel
                 & (beat_class == CLASS_RSP)
                 & (beat_header.cls == CLASS_RSP)
                 & !beat_header.has_data
                 & !beat_header.beat;
    end else begin
      beat_legal = cmd_known
                 & cmd_on_channel
                 & (cmd_class == beat_class)
                 & (beat_header.cls == beat_class)
                 & (cmd_data == beat_header.has_data)
                 & (beat_header.has_data | !beat_header.beat);
    end
  end

  // --------------------------------------------------------------------------
  // Beat pairing
  // --------------------------------------------------------------------------
  logic                  pending_valid;
  logic                  pending_class;
  header_t               pending_header;
  logic [SLOT_BITS-1:0]  pending_slot;
  logic                  beat1_matches;

  logic                  accept_legal;
  logic                  start_line;
  logic                  finish_line;
  logic                  complete;
  logic                  orphan;
  logic                  stray;
  logic                  malformed;
  logic [SLOT_BITS-1:0]  free_slot;
  logic                  free_slot_found;
  logic [SLOTS-1:0]      slot_busy;
  header_t               complete_header;
  logic [SLOT_BITS-1:0]  complete_slot;

  always_comb begin
    beat1_matches = pending_valid
                  & (pending_class == beat_class)
                  & (complete_header == pending_header);
  end

  // A header goes to the arbiter with the first beat of its line; readers of
  // the second flit wait for line_ready
  always_comb begin
    accept_legal = beat_valid & beat_legal;
    malformed    = beat_valid & !beat_legal;
    start_line   = accept_legal & beat_header.has_data & !beat_header.beat & !pending_valid;
    finish_line  = accept_legal & beat_header.has_data & beat_header.beat & beat1_matches;
    stray        = accept_legal & beat_header.has_data & beat_header.beat & !beat1_matches;
    complete     = (accept_legal & !beat_header.has_data) | start_line;

    // A new packet while a line waits for its second beat closes that line
    // with an undefined second half, because its header is already issued.
    // A first beat that arrives then is dropped.
    orphan       = pending_valid & accept_legal & !(beat_header.has_data & beat_header.beat);
  end

  always_comb begin
    complete_header      = beat_header;
    complete_header.beat = 1'b0;
    complete_slot        = beat_header.has_data ? free_slot : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (start_line) begin
      pending_valid <= 1'b1;
    end else if (finish_line | orphan) begin
      pending_valid <= 1'b0;
    end
  end

  // The pending registers and the flit registers load on the first beat of
  // a line before its check, which keeps their clock gate enables short.
  // Registers loaded by a refused beat are not read, because the line does
  // not start.
  logic first_beat;
  logic pending_clk;

  assign first_beat = beat_valid & beat_header.has_data & !beat_header.beat & !pending_valid;

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_class  <= beat_class;
    pending_header <= complete_header;
    pending_slot   <= free_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_event    <= 1'b0;
      protocol_event <= 1'b0;
    end else begin
      stray_event    <= stray;
      protocol_event <= malformed | orphan;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------
  // Each flit register has its own clock gate. A flit 0 register may take a
  // refused beat while its slot is free, and the flit 1 register of the
  // pending line a refused beat 1 before the line completes. Neither is read
  // then.
  logic [FLIT_BITS-1:0] line_flit [SLOTS][2];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_line
    logic flit0_enable;
    logic flit1_enable;
    logic flit0_clk;
    logic flit1_clk;

    assign flit0_enable = first_beat & !slot_busy[slot] & (free_slot == SLOT_BITS'(slot));
    assign flit1_enable = beat_valid & beat_header.beat & pending_valid & (pending_slot == SLOT_BITS'(slot));

    clock_gate u_flit0_gate (
      .clk       (clk),
      .enable    (flit0_enable),
      .scan_en   (scan_en),
      .gated_clk (flit0_clk)
    );

    clock_gate u_flit1_gate (
      .clk       (clk),
      .enable    (flit1_enable),
      .scan_en   (scan_en),
      .gated_clk (flit1_clk)
    );

    logic [FLIT_BITS-1:0] flit0;
    logic [FLIT_BITS-1:0] flit1;

    always_ff @(posedge flit0_clk) begin
      flit0 <= beat_flit;
    end

    always_ff @(posedge flit1_clk) begin
      flit1 <= beat_flit;
    end

    assign line_flit[slot][0] = flit0;
    assign line_flit[slot][1] = flit1;
  end

  for (genvar reader = 0; reader < READERS; reader++) begin : g_read
    assign read_data[reader] = line_flit[read_slot[reader]][read_beat[reader]];
  end

  // --------------------------------------------------------------------------
  // Slot ownership
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]      slot_full;
  logic [SLOTS-1:0]      slot_retired;
  logic [COUNT_BITS-1:0] slot_reads [SLOTS];
  logic [SLOTS-1:0]      busy_next;
  logic [SLOTS-1:0]      retired_next;
  logic [COUNT_BITS-1:0] reads_next [SLOTS];
  logic [3:0]            free_next;

  always_comb begin
    free_slot       = '0;
    free_slot_found = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot       = SLOT_BITS'(slot);
        free_slot_found = 1'b1;
      end
    end
  end

  // Each packet and fill that names a slot adds one outstanding read, and
  // each completed line read takes one away
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [COUNT_BITS-1:0] added;
      logic [COUNT_BITS-1:0] removed;
      added   = '0;
      removed = '0;
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (push_valid[port][lane]
              && push[port][lane].header.has_data
              && push[port][lane].data_source == DATA_SLOT
              && push[port][lane].slot_port == PORT
              && push[port][lane].slot == SLOT_BITS'(slot)) begin
            added = added + 1'b1;
          end
        end
      end
      if (fill_valid && fill_port == PORT && fill_slot == SLOT_BITS'(slot)) begin
        added = added + 1'b1;
      end
      for (int reader = 0; reader < READERS; reader++) begin
        if (done_valid[reader] && done_port[reader] == PORT && done_slot[reader] == SLOT_BITS'(slot)) begin
          removed = removed + 1'b1;
        end
      end
      reads_next[slot]   = slot_reads[slot] + added - removed;
      retired_next[slot] = slot_retired[slot]
                         | (retire_valid && retire_port == PORT && retire_slot == SLOT_BITS'(slot));
      busy_next[slot]    = slot_busy[slot];
      if (start_line && free_slot == SLOT_BITS'(slot)) begin
        busy_next[slot]    = 1'b1;
        retired_next[slot] = 1'b0;
        reads_next[slot]   = '0;
      end else if (retired_next[slot] && reads_next[slot] == '0) begin
        busy_next[slot]    = 1'b0;
        retired_next[slot] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (start_line && free_slot == SLOT_BITS'(slot)) begin
        slot_full[slot] <= 1'b0;
      end else if ((finish_line | orphan) && pending_slot == SLOT_BITS'(slot)) begin
        slot_full[slot] <= 1'b1;
      end
    end
  end

  assign line_ready = LINE_SLOTS'(slot_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy    <= '0;
      slot_retired <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_reads[slot] <= '0;
      end
    end else begin
      slot_busy    <= busy_next;
      slot_retired <= retired_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_reads[slot] <= reads_next[slot];
      end
    end
  end

  always_comb begin
    free_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_next = free_next + {3'd0, !busy_next[slot]};
    end
  end

  // --------------------------------------------------------------------------
  // Header queues, one per class
  // --------------------------------------------------------------------------
  // Each queue is a ring of three entries with one-hot pointers. The entry
  // at the write pointer takes every first beat of its class through its
  // clock gate, and the pointer moves only when the header is queued. A
  // second beat can arrive at a full queue, because ready stays high for it,
  // so it never loads the entry. A header that finds the queue full can only
  // come from a sender that broke off a line, and it is dropped to keep the
  // queued headers intact.
  logic [2:0] queue_count [2];
  logic [2:0] count_next [2];

  // The memory port carries responses alone, so it has no request queue
  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_queue
    if (class_index == int'(CLASS_RSP) || PORT != PORT_MEM) begin : g_present
      header_t                 queue_header [HEADER_DEPTH];
      logic [SLOT_BITS-1:0]    queue_slot [HEADER_DEPTH];
      logic [HEADER_DEPTH-1:0] write_point;
      logic [HEADER_DEPTH-1:0] read_point;
      header_t                 stored_header;
      logic [SLOT_BITS-1:0]    stored_slot;
      logic                    beat_here;
      logic                    bypass;
      logic                    enqueue;
      logic                    dequeue;
      logic                    queue_open;
      logic                    incoming;

      assign queue_open = queue_count[class_index] < 3'(HEADER_DEPTH);
      assign incoming   = complete & (beat_class == class_index[0]) & queue_open;
      assign beat_here  = beat_valid & (beat_class == class_index[0]) & !beat_header.beat & queue_open;

      always_comb begin
        stored_header = '0;
        stored_slot   = '0;
        for (int entry = 0; entry < HEADER_DEPTH; entry++) begin
          stored_header = stored_header | (read_point[entry] ? queue_header[entry] : '0);
          stored_slot   = stored_slot | (read_point[entry] ? queue_slot[entry] : '0);
        end
      end

      // An empty queue hands the arriving header straight to the arbiter
      assign head_valid[class_index]  = (queue_count[class_index] != 3'd0) | incoming;
      assign head_header[class_index] = (queue_count[class_index] != 3'd0) ? stored_header : complete_header;
      assign head_slot[class_index]   = (queue_count[class_index] != 3'd0) ? stored_slot : complete_slot;

      assign bypass  = (queue_count[class_index] == 3'd0) & head_pop[class_index];
      assign enqueue = incoming & !bypass;
      assign dequeue = head_pop[class_index] & (queue_count[class_index] != 3'd0);

      assign count_next[class_index] = queue_count[class_index] + {2'd0, enqueue} - {2'd0, dequeue};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_count[class_index] <= '0;
          write_point              <= HEADER_DEPTH'(1);
          read_point               <= HEADER_DEPTH'(1);
        end else begin
          queue_count[class_index] <= count_next[class_index];
          if (enqueue) begin
            write_point <= {write_point[HEADER_DEPTH-2:0], write_point[HEADER_DEPTH-1]};
          end
          if (dequeue) begin
            read_point <= {read_point[HEADER_DEPTH-2:0], read_point[HEADER_DEPTH-1]};
          end
        end
      end

      for (genvar entry = 0; entry < HEADER_DEPTH; entry++) begin : g_entry
        logic                 entry_clk;
        header_t              entry_header;
        logic [SLOT_BITS-1:0] entry_slot;

        clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (beat_here & write_point[entry]),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_header <= complete_header;
          entry_slot   <= complete_slot;
        end

        assign queue_header[entry] = entry_header;
        assign queue_slot[entry]   = entry_slot;
      end

      header_room_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (complete && beat_class == class_index[0] && !orphan) |-> queue_open);
    end else begin : g_absent
      assign queue_count[class_index] = '0;
      assign count_next[class_index]  = '0;
      assign head_valid[class_index]  = 1'b0;
      assign head_header[class_index] = '0;
      assign head_slot[class_index]   = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Ready per class
  // --------------------------------------------------------------------------
  // A beat that moves now is processed next cycle, and one that moves in the
  // next cycle the cycle after, so two headers of room are kept. A request
  // line needs two free slots and a response line one. Once a first beat is
  // taken, ready for its class stays high until the second beat moves,
  // because that beat needs neither a header nor a slot. The pin term covers
  // a first beat moving now, the pending term a line whose second beat is
  // still to come.
  logic       moving;
  logic       pending_next;
  logic       pending_class_next;
  logic [1:0] header_room;
  logic [1:0] slot_room;
  logic [1:0] second_beat_next;
  logic [1:0] ready_next;

  assign moving             = in_valid & in_ready[in_class];
  assign pending_next       = start_line | (pending_valid & !(finish_line | orphan));
  assign pending_class_next = start_line ? beat_class : pending_class;

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      header_room[class_index]      = count_next[class_index] <= 3'(HEADER_DEPTH - 2);
      second_beat_next[class_index] = (moving && in_class == class_index[0] && in_header[7] && !in_header[6] && !pending_next)
                                    | (!moving && pending_next && pending_class_next == class_index[0]);
    end
    slot_room[CLASS_REQ] = free_next >= 4'd2;
    slot_room[CLASS_RSP] = free_next >= 4'd1;
    ready_next = {2{init_done}} & (second_beat_next | (header_room & slot_room));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  slot_available : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start_line |-> free_slot_found);

  queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (count_next[0] <= 3'(HEADER_DEPTH)) && (count_next[1] <= 3'(HEADER_DEPTH)));

  pop_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (head_pop & ~head_valid) == 2'b00);

endmodule
