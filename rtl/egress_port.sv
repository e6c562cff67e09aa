// ============================================================================
// egress_port.sv
// Output queues, line streaming and output registers
// ============================================================================
module egress_port
  import archerfish_pkg::*;
#(
  // Bit p enables line data from ingress port p, bit PORTS from the RLC data
  parameter logic [PORTS:0] SOURCES        = '1,
  parameter int             ORDER_BITS     = 5,
  parameter int             OCCUPANCY_BITS = $clog2(EGRESS_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,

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

  // A queued packet keeps, in order, the number of RLC fills queued ahead of it
  typedef struct packed {
    packet_t                packet;
    logic [ORDER_BITS-1:0]  order;
  } entry_t;

  function automatic logic [ORDER_BITS-1:0] order_after(input logic [ORDER_BITS-1:0] order, input logic complete);
    return (complete && order != '0) ? order - 1'b1 : order;
  endfunction

  function automatic logic from_rlc(input logic has_data, input logic [1:0] data_source);
    return has_data && data_source == DATA_RLC;
  endfunction

  // --------------------------------------------------------------------------
  // Queues, one per class
  // --------------------------------------------------------------------------
  entry_t                queue [2][EGRESS_DEPTH];
  logic [COUNT_BITS-1:0] queue_count [2];
  logic [1:0]            pop;
  entry_t                pushed [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      pushed[lane].packet = push[lane];
      pushed[lane].order  = from_rlc(push[lane].header.has_data, push[lane].data_source) ? fill_pending : '0;
    end
  end

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_queue
    logic                  lane0;
    logic                  lane1;
    logic [COUNT_BITS-1:0] base;

    assign lane0 = push_valid[0] & (push[0].header.cls == class_index[0]);
    assign lane1 = push_valid[1] & (push[1].header.cls == class_index[0]);
    assign base  = queue_count[class_index] - {{(COUNT_BITS-1){1'b0}}, pop[class_index]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[class_index] <= '0;
      end else begin
        queue_count[class_index] <= base + {{(COUNT_BITS-1){1'b0}}, lane0} + {{(COUNT_BITS-1){1'b0}}, lane1};
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < EGRESS_DEPTH; entry++) begin
        if (lane0 && base == COUNT_BITS'(entry)) begin
          queue[class_index][entry] <= pushed[0];
        end else if (lane1 && (base + {{(COUNT_BITS-1){1'b0}}, lane0}) == COUNT_BITS'(entry)) begin
          queue[class_index][entry] <= pushed[1];
        end else if (pop[class_index] && entry < EGRESS_DEPTH - 1) begin
          queue[class_index][entry]       <= queue[class_index][entry+1];
          queue[class_index][entry].order <= order_after(queue[class_index][entry+1].order, fill_complete);
        end else begin
          queue[class_index][entry].order <= order_after(queue[class_index][entry].order, fill_complete);
        end
      end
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
  logic [FLIT_BITS-1:0] flit_buffer [FLIT_SLOTS];
  logic [1:0]           buffer_count;
  logic                 arrive0;
  logic                 arrive1;
  logic                 arriving;
  logic [FLIT_BITS-1:0] arriving_flit;
  logic                 rlc_flit_ready;
  logic [FLIT_BITS-1:0] rlc_flit;

  assign arriving       = arrive0 | arrive1;
  assign arriving_flit  = arrive0 ? rlc_flit0 : rlc_flit1;
  assign rlc_flit_ready = (buffer_count != 2'd0) | arriving;
  assign rlc_flit       = (buffer_count != 2'd0) ? flit_buffer[0] : arriving_flit;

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
  header_t              pick_packet_header;
  logic [1:0]           pick_source;
  logic [1:0]           pick_slot_port;
  logic [SLOT_BITS-1:0] pick_slot;
  logic       pick_last;
  logic       load;
  logic       take;
  logic       consume_rlc;
  logic       second_half_ready;
  logic       second_half_held;
  logic [FLIT_BITS-1:0] second_half;

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      flit_ready[class_index] = !from_rlc(queue[class_index][0].packet.header.has_data, queue[class_index][0].packet.data_source)
                              | ((lines_read != 2'd0) & (line_class == class_index[0]) & rlc_flit_ready);
      eligible[class_index]   = (queue_count[class_index] != '0) & ready_q[class_index] & flit_ready[class_index];
    end
  end

  // The second beat of a line always follows its first. Otherwise the
  // classes alternate when both can go.
  always_comb begin
    if (beat1_pending) begin
      pick_class = pending_class;
      pick_beat  = 1'b1;
      pick_valid = flit_ready[pending_class] & (second_half_ready | second_half_held);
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

  assign pick_packet_header = queue[pick_class][0].packet.header;
  assign pick_source        = queue[pick_class][0].packet.data_source;
  assign pick_slot_port     = queue[pick_class][0].packet.slot_port;
  assign pick_slot          = queue[pick_class][0].packet.slot;
  assign pick_last   = !pick_packet_header.has_data | pick_beat;
  assign load        = !out_valid_q | out_ready[out_class];
  assign take        = load & pick_valid;
  assign consume_rlc = take & from_rlc(pick_packet_header.has_data, pick_source);
  assign pop[0]      = take & pick_last & (pick_class == 1'b0);
  assign pop[1]      = take & pick_last & (pick_class == 1'b1);

  assign read_slot = pick_slot;
  assign read_beat = pick_beat;

  // The second flit of an ingress line may still be on its way
  always_comb begin
    second_half_ready = 1'b1;
    if (queue[pending_class][0].packet.header.has_data && queue[pending_class][0].packet.data_source == DATA_SLOT) begin
      second_half_ready = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (SOURCES[port] && queue[pending_class][0].packet.slot_port == 2'(port)) begin
          second_half_ready = line_ready[port][queue[pending_class][0].packet.slot];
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
    if (pick_packet_header.has_data) begin
      if (pick_source == DATA_RLC && SOURCES[PORTS]) begin
        pick_flit = rlc_flit;
      end else if (pick_source == DATA_SLOT && second_half_held) begin
        pick_flit = second_half;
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

  always_comb begin
    pick_header      = pick_packet_header;
    pick_header.beat = pick_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      out_class     <= 1'b0;
      ready_q       <= '0;
      beat1_pending <= 1'b0;
      pending_class <= 1'b0;
      last_class    <= 1'b0;
    end else begin
      ready_q <= out_ready;
      if (load) begin
        out_valid_q <= pick_valid;
      end
      if (take) begin
        out_class     <= pick_class;
        beat1_pending <= !pick_last;
        pending_class <= pick_class;
        if (!pick_beat) begin
          last_class <= pick_class;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_header <= pick_header;
      out_flit   <= pick_flit;
    end
  end

  assign out_valid = out_valid_q & rst_n;

  // The second flit of an ingress line is copied aside on its first read, so
  // the slot is released whether or not the pins take the beat in that cycle
  assign done_valid = beat1_pending & pick_valid & !second_half_held & (pick_source == DATA_SLOT);
  assign done_port  = pick_slot_port;
  assign done_slot  = pick_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half_held <= 1'b0;
    end else if (take) begin
      second_half_held <= 1'b0;
    end else if (done_valid) begin
      second_half_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      second_half <= pick_flit;
    end
  end

  // --------------------------------------------------------------------------
  // RLC line requests
  // --------------------------------------------------------------------------
  logic [1:0] rlc_head;
  logic [1:0] arriving_class;
  entry_t     arriving_entry [2];
  logic       target_class;
  logic       target_slot;
  entry_t     target;
  logic       target_valid;
  logic [1:0] in_flight;
  logic       buffer_room;
  logic       line_done;

  // A packet that joins its queue right behind the lines already read is
  // requested in the cycle of its push, which saves the macro cycle on an
  // RLC hit and keeps back-to-back lines without a gap
  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      logic lane0;
      logic lane1;
      lane0 = push_valid[0] & (push[0].header.cls == class_index[0]);
      lane1 = push_valid[1] & (push[1].header.cls == class_index[0]);
      arriving_class[class_index] = lane0 | lane1;
      arriving_entry[class_index] = lane0 ? pushed[0] : pushed[1];
      if (queue_count[class_index] != '0) begin
        rlc_head[class_index] = from_rlc(queue[class_index][0].packet.header.has_data, queue[class_index][0].packet.data_source);
      end else begin
        rlc_head[class_index] = arriving_class[class_index]
                              & from_rlc(arriving_entry[class_index].packet.header.has_data, arriving_entry[class_index].packet.data_source);
      end
    end
    if (lines_read != 2'd0) begin
      target_class = line_class;
    end else begin
      target_class = rlc_head[1] & !(rlc_head[0] & ready_q[0] & !ready_q[1]);
    end
    target_slot = lines_read[0];
    if (queue_count[target_class] > COUNT_BITS'(target_slot)) begin
      target       = queue[target_class][{{(COUNT_BITS-1){1'b0}}, target_slot}];
      target_valid = 1'b1;
    end else begin
      target       = arriving_entry[target_class];
      target_valid = arriving_class[target_class] & (queue_count[target_class] == COUNT_BITS'(target_slot));
    end
    target_valid = target_valid & (lines_read != 2'd2);
    target_valid = target_valid & from_rlc(target.packet.header.has_data, target.packet.data_source);
    in_flight    = arrive0 ? 2'd2 : {1'b0, arrive1};
    buffer_room  = ({1'b0, buffer_count} + {1'b0, in_flight}) <= 3'(FLIT_SLOTS - 2);
  end

  assign rlc_request = SOURCES[PORTS] & buffer_room & target_valid;
  assign rlc_index   = target.packet.rlc_index;
  assign rlc_order   = target.order;
  assign line_done   = consume_rlc & pick_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_read <= '0;
      line_class <= 1'b0;
      arrive0    <= 1'b0;
      arrive1    <= 1'b0;
    end else begin
      lines_read <= lines_read + {1'b0, rlc_grant} - {1'b0, line_done};
      if (rlc_grant) begin
        line_class <= target_class;
      end
      arrive0 <= rlc_grant;
      arrive1 <= arrive0;
    end
  end

  // Flit buffer: an arriving flit goes straight to the pins when the buffer
  // is empty and its beat is taken in the same cycle
  logic buffer_pop;
  logic buffer_push;

  assign buffer_pop  = consume_rlc & (buffer_count != 2'd0);
  assign buffer_push = arriving & !(consume_rlc & (buffer_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count - {1'b0, buffer_pop} + {1'b0, buffer_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FLIT_SLOTS; entry++) begin
      if (buffer_push && (buffer_count - {1'b0, buffer_pop}) == 2'(entry)) begin
        flit_buffer[entry] <= arriving_flit;
      end else if (buffer_pop && entry < FLIT_SLOTS - 1) begin
        flit_buffer[entry] <= flit_buffer[entry+1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill ordering: a queued packet older than the oldest pending fill holds
  // that fill back while it names the same RLC line
  // --------------------------------------------------------------------------
  always_comb begin
    fill_hazard = 1'b0;
    for (int class_index = 0; class_index < 2; class_index++) begin
      for (int entry = 0; entry < EGRESS_DEPTH; entry++) begin
        if (COUNT_BITS'(entry) < queue_count[class_index]
            && from_rlc(queue[class_index][entry].packet.header.has_data, queue[class_index][entry].packet.data_source)
            && order_after(queue[class_index][entry].order, fill_complete) == '0
            && queue[class_index][entry].packet.rlc_index == fill_head_index) begin
          fill_hazard = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    (queue_count[0] <= COUNT_BITS'(EGRESS_DEPTH)) && (queue_count[1] <= COUNT_BITS'(EGRESS_DEPTH)));

  for (genvar lane = 0; lane < 2; lane++) begin : g_source_check
    source_allowed : assert property (@(posedge clk) disable iff (!rst_n)
      (push_valid[lane] && push[lane].header.has_data) |->
        ((push[lane].data_source == DATA_SLOT && SOURCES[push[lane].slot_port])
         || (push[lane].data_source == DATA_RLC && SOURCES[PORTS])));
  end

  flit_present : assert property (@(posedge clk) disable iff (!rst_n)
    consume_rlc |-> rlc_flit_ready);

  buffer_bound : assert property (@(posedge clk) disable iff (!rst_n)
    buffer_count <= 2'(FLIT_SLOTS));

endmodule
