// ============================================================================
// egress_port.sv
// Output queues, line streaming and output registers
// ============================================================================
module egress_port
  import archerfish_pkg::*;
#(
  // Bit p enables line data from ingress port p, bit PORTS from the RLC data
  parameter logic [PORTS:0] SOURCES        = '1,
  // 0 leaves out the response queue of a port that never sends responses
  parameter bit             RESPONSES      = 1'b1,
  // 0 for a port whose requests never carry a line
  parameter bit             REQUEST_LINES  = 1'b1,
  parameter int             ORDER_BITS     = 5,
  // Entries of each queue, even
  parameter int             REQUEST_DEPTH  = EGRESS_DEPTH,
  parameter int             RESPONSE_DEPTH = EGRESS_DEPTH,
  parameter int             OCCUPANCY_BITS = $clog2(EGRESS_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      full_rst_n,
  input  logic                      scan_en,

  // Packets from the packet generator, lane 0 first
  input  logic [1:0]                push_valid,
  input  packet_t                   push [2],
  output logic [OCCUPANCY_BITS-1:0] occupancy [2],

  // Channel pins
  output logic                      out_valid,
  output logic                      out_class,
  input  logic [1:0]                out_ready,
  output logic [95:0]               out_header,
  output logic [FLIT_BITS-1:0]      out_flit,

  // Line reads from the ingress ports
  output logic [SLOT_BITS-1:0]      read_slot,
  output logic                      read_beat,
  input  logic [FLIT_BITS-1:0]      read_data [PORTS],
  input  logic [LINE_SLOTS-1:0]     line_ready [PORTS],
  output logic                      done_valid,
  output logic [1:0]                done_port,
  output logic [SLOT_BITS-1:0]      done_slot,

  // Line reads from the RLC data
  output logic                      rlc_request,
  output logic [7:0]                rlc_index,
  output logic [ORDER_BITS-1:0]     rlc_order,
  input  logic                      rlc_grant,
  input  logic [FLIT_BITS-1:0]      rlc_flit0,
  input  logic [FLIT_BITS-1:0]      rlc_flit1,

  // Fill ordering
  input  logic [ORDER_BITS-1:0]     fill_pending,
  input  logic                      fill_complete,
  input  logic [7:0]                fill_head_index,
  output logic                      fill_hazard
);

  localparam int COUNT_BITS  = $clog2(EGRESS_DEPTH + 1);
  localparam int FLIT_SLOTS  = 3;

  // A queue entry keeps the header without its constant bits (reserved, beat
  // and class, which the queue implies), one line reference for either data
  // source, and the number of RLC fills queued ahead of it
  typedef struct packed {
    logic [3:0]  src_cluster;
    logic [2:0]  src_socket;
    logic [5:0]  count;
    logic [15:0] dest;
    logic [7:0]  req_tag;
    logic [3:0]  req_cluster;
    logic [2:0]  req_socket;
    logic [39:0] addr;
    logic        nack;
    logic        has_data;
    logic [4:0]  cmd;
  } fields_t;

  typedef struct packed {
    fields_t               fields;
    logic [1:0]            data_source;
    logic [7:0]            line;
  } stored_t;

  typedef struct packed {
    fields_t               fields;
    logic [1:0]            data_source;
    logic [7:0]            line;
    logic [ORDER_BITS-1:0] order;
  } entry_t;

  function automatic logic [ORDER_BITS-1:0] order_after(input logic [ORDER_BITS-1:0] order, input logic complete);
    return (complete && order != '0) ? order - 1'b1 : order;
  endfunction

  function automatic logic from_rlc(input logic has_data, input logic [1:0] data_source);
    return has_data && data_source == DATA_RLC;
  endfunction

  function automatic entry_t entry_of(input packet_t packet, input logic [ORDER_BITS-1:0] order);
    entry_t entry;
    entry.fields.src_cluster = packet.header.src_cluster;
    entry.fields.src_socket  = packet.header.src_socket;
    entry.fields.count       = packet.header.count;
    entry.fields.dest        = packet.header.dest;
    entry.fields.req_tag     = packet.header.req_tag;
    entry.fields.req_cluster = packet.header.req_cluster;
    entry.fields.req_socket  = packet.header.req_socket;
    entry.fields.addr        = packet.header.addr;
    entry.fields.nack        = packet.header.nack;
    entry.fields.has_data    = packet.header.has_data;
    entry.fields.cmd         = packet.header.cmd;
    entry.data_source        = packet.data_source;
    entry.line               = (packet.data_source == DATA_RLC) ? packet.rlc_index : {3'd0, packet.slot_port, packet.slot};
    entry.order              = order;
    return entry;
  endfunction

  function automatic header_t header_of(input fields_t fields, input logic class_bit, input logic beat);
    header_t header;
    header             = '0;
    header.src_cluster = fields.src_cluster;
    header.src_socket  = fields.src_socket;
    header.count       = fields.count;
    header.dest        = fields.dest;
    header.req_tag     = fields.req_tag;
    header.req_cluster = fields.req_cluster;
    header.req_socket  = fields.req_socket;
    header.addr        = fields.addr;
    header.nack        = fields.nack;
    header.has_data    = fields.has_data;
    header.beat        = beat;
    header.cls         = class_bit;
    header.cmd         = fields.cmd;
    return header;
  endfunction

  // --------------------------------------------------------------------------
  // Queues, one per class
  // --------------------------------------------------------------------------
  entry_t                head [2];
  entry_t                second [2];
  logic [1:0]            head_valid;
  logic [COUNT_BITS-1:0] queue_count [2];
  logic [1:0]            class_hazard;
  logic                  offered_ready;
  logic [1:0]            pop_if [2];
  logic [1:0]            second_half_held;
  entry_t                pushed [2];
  stored_t               pushed_stored [2];
  logic [1:0]            arriving_class;
  entry_t                arriving_entry [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      pushed[lane]        = entry_of(push[lane], from_rlc(push[lane].header.has_data, push[lane].data_source) ? fill_pending : '0);
      pushed_stored[lane] = pushed[lane][$bits(entry_t)-1:ORDER_BITS];
    end
  end

  // First packet of each class among the lanes
  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      logic lane0;
      logic lane1;
      lane0 = push_valid[0] & (push[0].header.cls == class_index[0]);
      lane1 = push_valid[1] & (push[1].header.cls == class_index[0]);
      arriving_class[class_index] = lane0 | lane1;
      arriving_entry[class_index] = lane0 ? pushed[0] : pushed[1];
    end
  end

  // Each queue is a ring of entries with one-hot pointers. An entry loads
  // only at a push, through its own clock gate, and keeps its place until it
  // is popped. The fill order counts down in place and has no gate.
  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_queue
    if (class_index == 0 || RESPONSES) begin : g_present
      localparam int               DEPTH       = class_index == 0 ? REQUEST_DEPTH : RESPONSE_DEPTH;
      localparam logic [DEPTH-1:0] ODD_ENTRIES = {(DEPTH / 2){2'b10}};

      stored_t                 slots [DEPTH];
      logic [ORDER_BITS-1:0]   slot_order [DEPTH];
      logic [DEPTH-1:0]        occupied;
      logic [DEPTH-1:0]        write_point;
      logic [DEPTH-1:0]        read_point;
      logic [DEPTH-1:0]        write_lane0;
      logic [DEPTH-1:0]        write_lane1;
      logic [DEPTH-1:0]        next_point;
      logic [DEPTH-1:0]        next_read;
      logic                    lane0;
      logic                    lane1;
      logic [COUNT_BITS-1:0]   count_pushed;
      logic                    queue_empty;
      logic [COUNT_BITS-1:0]   count_if [2];
      logic [DEPTH-1:0]        read_if [2];
      logic [DEPTH-1:0]        occupied_if [2];
      logic [1:0]              empty_if;
      logic                    write_odd;
      stored_t                 first_stored;
      stored_t                 bank_data [2];
      stored_t                 head_stored;
      stored_t                 second_stored;
      logic [ORDER_BITS-1:0]   head_order;
      logic [ORDER_BITS-1:0]   second_order;

      assign lane0 = push_valid[0] & (push[0].header.cls == class_index[0]);
      assign lane1 = push_valid[1] & (push[1].header.cls == class_index[0]);
      assign count_pushed = queue_count[class_index] + {{(COUNT_BITS-1){1'b0}}, lane0} + {{(COUNT_BITS-1){1'b0}}, lane1};

      // Neighbouring entries alternate between two banks, so the two lanes
      // of one cycle always land in different banks, and each bank needs one
      // data select for all its entries
      assign write_odd    = |(write_point & ODD_ENTRIES);
      assign first_stored = lane0 ? pushed_stored[0] : pushed_stored[1];
      assign bank_data[0] = write_odd ? pushed_stored[1] : first_stored;
      assign bank_data[1] = write_odd ? first_stored : pushed_stored[1];

      assign next_point  = {write_point[DEPTH-2:0], write_point[DEPTH-1]};
      assign next_read   = {read_point[DEPTH-2:0], read_point[DEPTH-1]};
      assign write_lane0 = lane0 ? write_point : '0;
      assign write_lane1 = !lane1 ? '0 : (lane0 ? next_point : write_point);

      // Pop or not, as the pins decide. A packet taken from an empty queue
      // in the cycle of its push is written and popped at once, so its
      // entry is left unoccupied.
      always_comb begin
        for (int outcome = 0; outcome < 2; outcome++) begin
          logic                    pop;
          logic [DEPTH-1:0]        popped;
          pop                  = pop_if[outcome][class_index];
          popped               = pop ? read_point : '0;
          count_if[outcome]    = count_pushed - {{(COUNT_BITS-1){1'b0}}, pop};
          read_if[outcome]     = pop ? next_read : read_point;
          empty_if[outcome]    = pop ? (count_pushed == COUNT_BITS'(1)) : (count_pushed == '0);
          occupied_if[outcome] = (occupied & ~popped) | ((write_lane0 | write_lane1) & ~(queue_empty ? popped : '0));
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_count[class_index] <= '0;
          write_point              <= DEPTH'(1);
          read_point               <= DEPTH'(1);
          occupied                 <= '0;
          queue_empty              <= 1'b1;
        end else begin
          queue_count[class_index] <= offered_ready ? count_if[1] : count_if[0];
          if (lane0 && lane1) begin
            write_point <= {next_point[DEPTH-2:0], next_point[DEPTH-1]};
          end else if (lane0 || lane1) begin
            write_point <= next_point;
          end
          read_point  <= offered_ready ? read_if[1] : read_if[0];
          queue_empty <= offered_ready ? empty_if[1] : empty_if[0];
          occupied    <= offered_ready ? occupied_if[1] : occupied_if[0];
        end
      end

      for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic entry_clk;

        clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (write_lane0[entry] | write_lane1[entry]),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        stored_t stored;

        always_ff @(posedge entry_clk) begin
          stored <= bank_data[entry % 2];
        end

        assign slots[entry] = stored;

        // Only a packet that reads the RLC data needs its fill order
        if (SOURCES[PORTS]) begin : g_order
          always_ff @(posedge clk) begin
            if (write_lane0[entry]) begin
              slot_order[entry] <= pushed[0].order;
            end else if (write_lane1[entry]) begin
              slot_order[entry] <= pushed[1].order;
            end else begin
              slot_order[entry] <= order_after(slot_order[entry], fill_complete);
            end
          end
        end else begin : g_no_order
          assign slot_order[entry] = '0;
        end
      end

      // Head and second entry through the one-hot read pointer
      always_comb begin
        head_stored   = '0;
        second_stored = '0;
        head_order    = '0;
        second_order  = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          head_stored   = head_stored | (read_point[entry] ? slots[entry] : '0);
          second_stored = second_stored | (next_read[entry] ? slots[entry] : '0);
          head_order    = head_order | (read_point[entry] ? slot_order[entry] : '0);
          second_order  = second_order | (next_read[entry] ? slot_order[entry] : '0);
        end
      end

      // An empty queue offers the packet pushed in this cycle as its head.
      // The empty flag is a register of its own and the lane choice comes
      // from the push registers, so the added select is one mux that does
      // not wait for the count.
      assign head_valid[class_index] = !queue_empty | arriving_class[class_index];
      assign head[class_index]       = queue_empty ? arriving_entry[class_index] : {head_stored, head_order};
      assign second[class_index]     = {second_stored, second_order};

      empty_flag : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        queue_empty == (queue_count[class_index] == '0));

      // A queued packet older than the oldest pending fill holds that fill
      // back while it names the same RLC line. A request line whose second
      // flit is copied aside no longer reads the RLC data.
      always_comb begin
        class_hazard[class_index] = 1'b0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (SOURCES[PORTS]
              && occupied[entry]
              && !(class_index == 0 && read_point[entry] && second_half_held[0])
              && from_rlc(slots[entry].fields.has_data, slots[entry].data_source)
              && order_after(slot_order[entry], fill_complete) == '0
              && slots[entry].line == fill_head_index) begin
            class_hazard[class_index] = 1'b1;
          end
        end
      end
    end else begin : g_absent
      assign queue_count[class_index]  = '0;
      assign head_valid[class_index]   = 1'b0;
      assign head[class_index]         = '0;
      assign second[class_index]       = '0;
      assign class_hazard[class_index] = 1'b0;
    end

    assign occupancy[class_index] = OCCUPANCY_BITS'(queue_count[class_index]);
  end

  // --------------------------------------------------------------------------
  // RLC line buffer
  // --------------------------------------------------------------------------
  // Lines are read ahead for one class at a time, in queue order, into a
  // buffer of three flits. That is enough for back-to-back lines, and the
  // buffer absorbs a stall at the pins without a second read of the macros.
  logic [1:0]           lines_read;
  logic                 line_class;
  logic [1:0]           buffer_count;
  logic                 arrive0;
  logic                 arrive1;
  logic                 arriving;
  logic [FLIT_BITS-1:0] arriving_flit;
  logic                 rlc_flit_ready;
  logic [FLIT_BITS-1:0] rlc_flit;

  logic [FLIT_BITS-1:0]  buffer_head;

  assign arriving       = arrive0 | arrive1;
  assign arriving_flit  = arrive0 ? rlc_flit0 : rlc_flit1;
  assign rlc_flit_ready = (buffer_count != 2'd0) | arriving;
  assign rlc_flit       = (buffer_count != 2'd0) ? buffer_head : arriving_flit;

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------
  logic       out_valid_q;
  logic [1:0] ready_q;
  logic       beat1_pending;
  logic       pending_class;
  logic       last_class;
  logic [1:0] flit_ready;
  logic [1:0] eligible;
  logic       pick_valid;
  logic       pick_class;
  logic       pick_beat;
  fields_t              pick_fields;
  logic [1:0]           pick_source;
  logic [1:0]           pick_slot_port;
  logic [SLOT_BITS-1:0] pick_slot;
  logic       pick_last;
  logic [1:0] load_if;
  logic [1:0] take_if;
  logic [1:0] consume_if;
  logic       second_half_ready;
  logic [FLIT_BITS-1:0] second_half [2];

  // Parked request
  logic                 park_valid;
  fields_t              park_fields;
  logic [FLIT_BITS-1:0] park_flit;
  logic                 from_park;
  fields_t              request_fields;

  // Swap of a stalled request for a response
  logic       out_request_start;
  logic       request_uncopied;
  logic       swap_ready;
  logic       swap_line;
  logic [1:0] keep_if;
  logic       response_rlc;
  logic       request_rlc_line;
  logic       rlc_copy;
  logic       rlc_abort;

  assign request_fields = park_valid ? park_fields : head[0].fields;

  // A line from an ingress buffer starts only once both its flits are in.
  // Its sender may be reset or flushed with the core, and a packet that has
  // started must still be finished with its own line.
  logic [1:0] line_complete;

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      line_complete[class_index] = 1'b1;
      if (head[class_index].fields.has_data && head[class_index].data_source == DATA_SLOT) begin
        line_complete[class_index] = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          if (SOURCES[port] && head[class_index].line[SLOT_BITS+1:SLOT_BITS] == 2'(port)) begin
            line_complete[class_index] = line_ready[port][head[class_index].line[SLOT_BITS-1:0]];
          end
        end
      end
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      flit_ready[class_index] = !from_rlc(head[class_index].fields.has_data, head[class_index].data_source)
                              | ((lines_read != 2'd0) & (line_class == class_index[0]) & rlc_flit_ready);
      eligible[class_index]   = head_valid[class_index] & ready_q[class_index] & flit_ready[class_index]
                              & line_complete[class_index];
    end
    eligible[0] = eligible[0] | (park_valid & ready_q[0]);
  end

  // A request beat that starts a packet and waits at the pins gives way to a
  // waiting response, and is parked to go before the rest of its queue. The
  // swap is picked from registered state alone. A request line swaps only
  // once its second flit has been copied aside, which leaves the slot read
  // port and the RLC flit buffer to the response. Should the first beat
  // move after all, ready[0] selects the copied second beat instead.
  assign response_rlc      = from_rlc(head[1].fields.has_data, head[1].data_source);
  assign out_request_start = out_valid_q & (out_class == CLASS_REQ) & !out_header[6];
  assign request_uncopied  = head[0].fields.has_data & !second_half_held[0];
  assign swap_ready        = out_request_start & eligible[1] & !park_valid & !(beat1_pending & request_uncopied);
  assign swap_line         = swap_ready & beat1_pending;

  // The second flit of a request line from the RLC data is copied aside
  // like that of an ingress line, and leaves the flit buffer at the copy
  assign request_rlc_line = from_rlc(head[0].fields.has_data, head[0].data_source);
  assign rlc_copy         = beat1_pending & (pending_class == CLASS_REQ) & request_rlc_line
                          & !second_half_held[0] & flit_ready[0];

  // Request lines read ahead are dropped while ready[0] is low and a
  // response line of no higher fill order waits for the RLC data, which
  // serves one class at a time. They are read again later, and no fill can
  // change them meanwhile because their packets still hold back every fill
  // to their lines. The first line read ahead is the head's, or the second
  // entry's once the head's line is copied aside.
  logic [ORDER_BITS-1:0] buffered_order;

  assign buffered_order = second_half_held[0] ? second[0].order : head[0].order;
  assign rlc_abort      = (lines_read != 2'd0) & (line_class == CLASS_REQ) & !ready_q[CLASS_REQ]
                        & !(beat1_pending & (pending_class == CLASS_REQ) & !second_half_held[0])
                        & (queue_count[1] != '0) & response_rlc & (head[1].order <= buffered_order);

  // A ready swap picks the response. Otherwise the second beat of a line
  // follows its first, and the classes alternate when both can go.
  always_comb begin
    if (swap_ready) begin
      pick_class = CLASS_RSP;
      pick_beat  = 1'b0;
      pick_valid = 1'b1;
    end else if (beat1_pending) begin
      pick_class = pending_class;
      pick_beat  = 1'b1;
      pick_valid = second_half_held[pending_class] | (flit_ready[pending_class] & second_half_ready);
    end else begin
      pick_beat  = 1'b0;
      pick_valid = |eligible;
      if (&eligible) begin
        pick_class = !last_class;
      end else begin
        pick_class = eligible[1];
      end
    end
  end

  assign from_park      = park_valid & (pick_class == CLASS_REQ);
  assign pick_fields    = (pick_class == CLASS_RSP) ? head[1].fields : request_fields;
  assign pick_source    = from_park ? DATA_NONE : head[pick_class].data_source;
  assign pick_slot_port = head[pick_class].line[SLOT_BITS+1:SLOT_BITS];
  assign pick_slot      = head[pick_class].line[SLOT_BITS-1:0];
  assign pick_last   = !pick_fields.has_data | pick_beat;

  // The ready pins come late. Every register that they steer has its next
  // value made twice from registered state, for a beat that moves (1) and
  // one that stays (0), and the ready of the offered class picks one at the
  // last select. A swap waits on an offered request, so ready[0] is then
  // that same ready.
  assign offered_ready = out_ready[out_class];

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      load_if[outcome]    = !out_valid_q | outcome[0] | swap_ready;
      keep_if[outcome]    = swap_line & outcome[0];
      take_if[outcome]    = load_if[outcome] & pick_valid & !keep_if[outcome];
      consume_if[outcome] = (take_if[outcome] & from_rlc(pick_fields.has_data, pick_source)
                             & !(pick_beat & (pick_class == CLASS_REQ)))
                          | rlc_copy;
      pop_if[outcome][0]  = (take_if[outcome] & pick_last & (pick_class == CLASS_REQ) & !from_park) | keep_if[outcome];
      pop_if[outcome][1]  = take_if[outcome] & pick_last & (pick_class == CLASS_RSP);
    end
  end

  assign read_slot = pick_slot;
  assign read_beat = pick_beat;

  // The second flit of an ingress line may still be on its way
  logic       pending_slot_line;
  logic [SLOT_BITS+1:0] pending_line;

  assign pending_slot_line = head[pending_class].fields.has_data & (head[pending_class].data_source == DATA_SLOT);
  assign pending_line      = head[pending_class].line[SLOT_BITS+1:0];

  always_comb begin
    second_half_ready = 1'b1;
    if (pending_slot_line) begin
      second_half_ready = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (SOURCES[port] && pending_line[SLOT_BITS+1:SLOT_BITS] == 2'(port)) begin
          second_half_ready = line_ready[port][pending_line[SLOT_BITS-1:0]];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line data
  // --------------------------------------------------------------------------
  logic [FLIT_BITS-1:0] pick_flit;

  always_comb begin
    pick_flit = '0;
    if (from_park) begin
      pick_flit = park_flit;
    end else if (pick_fields.has_data) begin
      if (pick_beat && second_half_held[pick_class]) begin
        pick_flit = second_half[pick_class];
      end else if (pick_source == DATA_RLC && SOURCES[PORTS]) begin
        pick_flit = rlc_flit;
      end else if (pick_source == DATA_SLOT) begin
        for (int port = 0; port < PORTS; port++) begin
          if (SOURCES[port] && pick_slot_port == 2'(port)) begin
            pick_flit = read_data[port];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  header_t pick_header;
  header_t kept_header;

  assign pick_header = header_of(pick_fields, pick_class, pick_beat);
  assign kept_header = header_of(head[0].fields, CLASS_REQ, 1'b1);

  // A packet is open from the move of its first beat to that of its second.
  // Every line is at hand when its first beat leaves, so the second beat
  // enters the output register at the edge at which the first one moves.
  // The receivers are not reset with the core, so a core reset keeps that
  // beat offered until it moves. Only a reset of both domains together
  // drops it.
  logic                 packet_open;
  logic [1:0]           open_if;
  logic [1:0]           valid_if;
  logic [1:0]           class_if;
  logic [1:0]           pending_if;
  logic [1:0]           pending_class_if;
  logic [1:0]           last_class_if;
  // Both outcomes of the output header and flit stay whole wires. Without
  // that, synthesis folds the hold into a register enable that the ready
  // pins then reach through two selects.
  (* keep *) logic [95:0]          header_if [2];
  (* keep *) logic [FLIT_BITS-1:0] flit_if [2];

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      logic beat_moves;
      logic keep_open;
      beat_moves = out_valid & outcome[0];
      keep_open  = packet_open & full_rst_n & !beat_moves;

      open_if[outcome] = full_rst_n & (beat_moves ? (out_header[7] & !out_header[6]) : packet_open);

      valid_if[outcome]         = out_valid_q;
      class_if[outcome]         = out_class;
      pending_if[outcome]       = beat1_pending;
      pending_class_if[outcome] = pending_class;
      last_class_if[outcome]    = last_class;
      if (!rst_n) begin
        valid_if[outcome]         = keep_open;
        pending_if[outcome]       = 1'b0;
        pending_class_if[outcome] = 1'b0;
        last_class_if[outcome]    = 1'b0;
        if (!keep_open) begin
          class_if[outcome] = 1'b0;
        end
      end else begin
        if (load_if[outcome]) begin
          valid_if[outcome] = pick_valid | keep_if[outcome];
        end
        if (take_if[outcome]) begin
          class_if[outcome]         = pick_class;
          pending_if[outcome]       = !pick_last;
          pending_class_if[outcome] = pick_class;
          if (!pick_beat) begin
            last_class_if[outcome] = pick_class;
          end
        end else if (keep_if[outcome]) begin
          class_if[outcome]   = CLASS_REQ;
          pending_if[outcome] = 1'b0;
        end
      end

      // The kept second beat enters only for a moving beat
      header_if[outcome] = out_header;
      flit_if[outcome]   = out_flit;
      if (take_if[outcome]) begin
        header_if[outcome] = pick_header;
        flit_if[outcome]   = pick_flit;
      end else if (keep_if[outcome]) begin
        header_if[outcome] = kept_header;
        flit_if[outcome]   = second_half[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    packet_open   <= offered_ready ? open_if[1] : open_if[0];
    out_valid_q   <= offered_ready ? valid_if[1] : valid_if[0];
    out_class     <= offered_ready ? class_if[1] : class_if[0];
    beat1_pending <= offered_ready ? pending_if[1] : pending_if[0];
    pending_class <= offered_ready ? pending_class_if[1] : pending_class_if[0];
    last_class    <= offered_ready ? last_class_if[1] : last_class_if[0];
    out_header    <= offered_ready ? header_if[1] : header_if[0];
    out_flit      <= offered_ready ? flit_if[1] : flit_if[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= out_ready;
    end
  end

  assign out_valid = out_valid_q & (rst_n | (packet_open & full_rst_n));

  // The parking registers load whenever a swap is ready, which keeps their
  // gate enable off the pins. Only park_valid records that a beat stayed.
  if (RESPONSES) begin : g_park
    logic [1:0] park_if;
    logic       park_clk;

    // A swap parks the request beat that stays
    always_comb begin
      for (int outcome = 0; outcome < 2; outcome++) begin
        park_if[outcome] = park_valid;
        if (swap_ready && !outcome[0]) begin
          park_if[outcome] = 1'b1;
        end else if (take_if[outcome] && from_park) begin
          park_if[outcome] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_valid <= 1'b0;
      end else begin
        park_valid <= offered_ready ? park_if[1] : park_if[0];
      end
    end

    clock_gate u_park_gate (
      .clk       (clk),
      .enable    (swap_ready),
      .scan_en   (scan_en),
      .gated_clk (park_clk)
    );

    always_ff @(posedge park_clk) begin
      park_fields <= {out_header[92:7], out_header[4:0]};
    end

    if (REQUEST_LINES) begin : g_line
      logic [FLIT_BITS-1:0] parked_flit;

      always_ff @(posedge park_clk) begin
        parked_flit <= out_flit;
      end

      assign park_flit = parked_flit;
    end else begin : g_header
      assign park_flit = '0;
    end
  end else begin : g_no_park
    assign park_valid  = 1'b0;
    assign park_fields = '0;
    assign park_flit   = '0;
  end

  // The second flit of an ingress line is copied aside on its first read, so
  // the slot is released whether or not the pins take the beat in that cycle.
  // Each class has its own copy, because a parked request line keeps its
  // copy while a response line passes.
  assign done_valid = beat1_pending & pick_valid & !second_half_held[pending_class] & (pick_source == DATA_SLOT);
  assign done_port  = pick_slot_port;
  assign done_slot  = pick_slot;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_second_half
    if (class_index == 0 ? REQUEST_LINES : RESPONSES) begin : g_present
      logic       copy;
      logic       second_half_clk;
      logic [1:0] held_if;

      assign copy = beat1_pending & (pending_class == class_index[0]);

      always_comb begin
        for (int outcome = 0; outcome < 2; outcome++) begin
          held_if[outcome] = second_half_held[class_index];
          if ((take_if[outcome] && pick_beat && pick_class == class_index[0]) || (class_index == 0 && keep_if[outcome])) begin
            held_if[outcome] = 1'b0;
          end else if ((done_valid || (class_index == 0 && rlc_copy)) && copy) begin
            held_if[outcome] = 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          second_half_held[class_index] <= 1'b0;
        end else begin
          second_half_held[class_index] <= offered_ready ? held_if[1] : held_if[0];
        end
      end

      // The copy is taken in every cycle of a pending second beat until it
      // is held, which keeps the gate enable to register outputs
      clock_gate u_second_half_gate (
        .clk       (clk),
        .enable    (copy & !second_half_held[class_index]),
        .scan_en   (scan_en),
        .gated_clk (second_half_clk)
      );

      logic [FLIT_BITS-1:0] copied;

      always_ff @(posedge second_half_clk) begin
        copied <= pick_flit;
      end

      assign second_half[class_index] = copied;
    end else begin : g_absent
      assign second_half_held[class_index] = 1'b0;
      assign second_half[class_index]      = '0;
    end
  end

  // --------------------------------------------------------------------------
  // RLC line requests
  // --------------------------------------------------------------------------
  logic [1:0] rlc_head;
  logic [ORDER_BITS-1:0] head_order [2];
  logic       target_class;
  logic       target_slot;
  entry_t     target_entry;
  logic       target_rlc;
  logic [7:0] target_line;
  logic [ORDER_BITS-1:0] target_order;
  logic       target_valid;
  logic [1:0] in_flight;
  logic       buffer_room;

  // A packet that joins its queue right behind the lines already read is
  // requested in the cycle of its push, which saves the macro cycle on an
  // RLC hit and keeps back-to-back lines without a gap
  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (queue_count[class_index] != '0) begin
        rlc_head[class_index] = from_rlc(head[class_index].fields.has_data, head[class_index].data_source);
        head_order[class_index] = head[class_index].order;
      end else begin
        rlc_head[class_index] = arriving_class[class_index]
                              & from_rlc(arriving_entry[class_index].fields.has_data, arriving_entry[class_index].data_source);
        head_order[class_index] = arriving_entry[class_index].order;
      end
    end
    rlc_head[0] = rlc_head[0] & !(queue_count[0] != '0 && second_half_held[0]);

    // With RLC reads in both classes the lower fill order goes first. A
    // later read may wait for a fill that waits for the earlier read.
    if (lines_read != 2'd0) begin
      target_class = line_class;
    end else if (rlc_head[0] && rlc_head[1]) begin
      target_class = head_order[1] <= head_order[0];
    end else begin
      target_class = rlc_head[1];
    end
    target_slot = lines_read[0];
    if (queue_count[target_class] > COUNT_BITS'(target_slot)) begin
      target_entry = target_slot ? second[target_class] : head[target_class];
      target_valid = 1'b1;
    end else begin
      target_entry = arriving_entry[target_class];
      target_valid = arriving_class[target_class] & (queue_count[target_class] == COUNT_BITS'(target_slot));
    end
    target_valid = target_valid & (lines_read != 2'd2);
    if (target_class == CLASS_REQ && request_rlc_line && second_half_held[0]) begin
      target_valid = 1'b0;
    end
    target_rlc   = from_rlc(target_entry.fields.has_data, target_entry.data_source);
    target_line  = target_entry.line;
    target_order = target_entry.order;
    target_valid = target_valid & target_rlc;
    in_flight    = arrive0 ? 2'd2 : {1'b0, arrive1};
    buffer_room  = ({1'b0, buffer_count} + {1'b0, in_flight}) <= 3'(FLIT_SLOTS - 2);
  end

  assign rlc_request = SOURCES[PORTS] & buffer_room & target_valid & !rlc_abort;
  assign rlc_index   = target_line;
  assign rlc_order   = target_order;

  // A port that never sends a line from the RLC data keeps no read state
  // and no flit buffer. Its rlc_request is low, so these would never load.
  if (SOURCES[PORTS]) begin : g_rlc_read
    logic [1:0] line_done_if;
    logic [1:0] lines_read_if [2];

    always_comb begin
      for (int outcome = 0; outcome < 2; outcome++) begin
        line_done_if[outcome]  = (take_if[outcome] & from_rlc(pick_fields.has_data, pick_source) & pick_last
                                  & (pick_class == CLASS_RSP))
                               | rlc_copy;
        lines_read_if[outcome] = lines_read + {1'b0, rlc_grant} - {1'b0, line_done_if[outcome]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lines_read <= '0;
        line_class <= 1'b0;
        arrive0    <= 1'b0;
        arrive1    <= 1'b0;
      end else if (rlc_abort) begin
        lines_read <= '0;
        arrive0    <= 1'b0;
        arrive1    <= 1'b0;
      end else begin
        lines_read <= offered_ready ? lines_read_if[1] : lines_read_if[0];
        if (rlc_grant) begin
          line_class <= target_class;
        end
        arrive0 <= rlc_grant;
        arrive1 <= arrive0;
      end
    end

    // Flit buffer: an arriving flit goes straight to the pins when the buffer
    // is empty and its beat is taken in the same cycle. The buffer is a ring
    // with one-hot pointers, and every arriving flit is written at the write
    // pointer through that entry's clock gate. A flit that goes straight to
    // the pins leaves the pointer in place, so its copy is never read.
    logic [FLIT_BITS-1:0]  flit_buffer [FLIT_SLOTS];
    logic [FLIT_SLOTS-1:0] buffer_write;
    logic [FLIT_SLOTS-1:0] buffer_read;
    logic [1:0]            buffer_count_if [2];
    logic [FLIT_SLOTS-1:0] buffer_write_if [2];
    logic [FLIT_SLOTS-1:0] buffer_read_if [2];

    always_comb begin
      for (int outcome = 0; outcome < 2; outcome++) begin
        logic buffer_pop;
        logic buffer_push;
        buffer_pop  = consume_if[outcome] & (buffer_count != 2'd0);
        buffer_push = arriving & !(consume_if[outcome] & (buffer_count == 2'd0));

        buffer_count_if[outcome] = buffer_count - {1'b0, buffer_pop} + {1'b0, buffer_push};
        buffer_write_if[outcome] = buffer_write;
        buffer_read_if[outcome]  = buffer_read;
        if (buffer_push) begin
          buffer_write_if[outcome] = {buffer_write[FLIT_SLOTS-2:0], buffer_write[FLIT_SLOTS-1]};
        end
        if (buffer_pop) begin
          buffer_read_if[outcome] = {buffer_read[FLIT_SLOTS-2:0], buffer_read[FLIT_SLOTS-1]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_count <= '0;
        buffer_write <= FLIT_SLOTS'(1);
        buffer_read  <= FLIT_SLOTS'(1);
      end else if (rlc_abort) begin
        buffer_count <= '0;
        buffer_read  <= buffer_write;
      end else begin
        buffer_count <= offered_ready ? buffer_count_if[1] : buffer_count_if[0];
        buffer_write <= offered_ready ? buffer_write_if[1] : buffer_write_if[0];
        buffer_read  <= offered_ready ? buffer_read_if[1] : buffer_read_if[0];
      end
    end

    for (genvar entry = 0; entry < FLIT_SLOTS; entry++) begin : g_flit_buffer
      logic buffer_clk;

      clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (arriving & buffer_write[entry]),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
      );

      logic [FLIT_BITS-1:0] flit;

      always_ff @(posedge buffer_clk) begin
        flit <= arriving_flit;
      end

      assign flit_buffer[entry] = flit;
    end

    always_comb begin
      buffer_head = '0;
      for (int entry = 0; entry < FLIT_SLOTS; entry++) begin
        buffer_head = buffer_head | (buffer_read[entry] ? flit_buffer[entry] : '0);
      end
    end
  end else begin : g_no_rlc_read
    assign lines_read   = '0;
    assign line_class   = 1'b0;
    assign arrive0      = 1'b0;
    assign arrive1      = 1'b0;
    assign buffer_count = '0;
    assign buffer_head  = '0;
  end

  assign fill_hazard = |class_hazard;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The two entry banks of a queue need an even ring
  even_depth : assert property (@(posedge clk) REQUEST_DEPTH % 2 == 0 && RESPONSE_DEPTH % 2 == 0);

  queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (queue_count[0] <= COUNT_BITS'(REQUEST_DEPTH)) && (queue_count[1] <= COUNT_BITS'(RESPONSE_DEPTH)));

  for (genvar lane = 0; lane < 2; lane++) begin : g_push_check
    constant_bits : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      push_valid[lane] |-> (push[lane].header.reserved == '0 && !push[lane].header.beat));

    class_present : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      push_valid[lane] |-> (RESPONSES || push[lane].header.cls == CLASS_REQ));

    request_line_present : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      push_valid[lane] |-> (REQUEST_LINES || push[lane].header.cls == CLASS_RSP || !push[lane].header.has_data));


    source_allowed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (push_valid[lane] && push[lane].header.has_data) |->
        ((push[lane].data_source == DATA_SLOT && SOURCES[push[lane].slot_port])
         || (push[lane].data_source == DATA_RLC && SOURCES[PORTS])));
  end

  // Lines read ahead belong to queued packets, so a packet offered from an
  // empty queue never meets flits of another line in the buffer
  line_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (lines_read != 2'd0) |-> (queue_count[line_class] >= COUNT_BITS'(lines_read)));

  // Outcome that the pins chose
  logic consume_rlc;
  logic keep_line;

  assign consume_rlc = offered_ready ? consume_if[1] : consume_if[0];
  assign keep_line   = offered_ready & keep_if[1];

  flit_present : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    consume_rlc |-> rlc_flit_ready);

  buffer_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    buffer_count <= 2'(FLIT_SLOTS));

  park_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    park_valid |-> !(beat1_pending && pending_class == CLASS_REQ));

  abort_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rlc_abort |-> !consume_rlc);

  kept_copy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    keep_line |-> second_half_held[0]);

  buffer_space : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arriving |-> (buffer_count < 2'(FLIT_SLOTS)));

  // The second beat of an open packet is already in the output register
  open_second_beat : assert property (@(posedge clk) disable iff (full_rst_n !== 1'b1)
    packet_open |-> (out_valid_q && out_header[6]));

endmodule
