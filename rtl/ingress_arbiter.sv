// ============================================================================
// ingress_arbiter.sv
// Header pick, egress credit check and issue register
// ============================================================================
module ingress_arbiter
  import archerfish_pkg::*;
#(
  parameter int OCCUPANCY_BITS = $clog2(EGRESS_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Queue heads of the ingress ports
  input  logic [1:0]                head_valid [PORTS],
  input  header_t                   head_header [PORTS][2],
  input  logic [SLOT_BITS-1:0]      head_slot [PORTS][2],
  output logic [1:0]                head_pop [PORTS],

  // Egress queue state
  input  logic [OCCUPANCY_BITS-1:0] occupancy [PORTS][2],
  input  logic [1:0]                push_valid [PORTS],
  input  packet_t                   push [PORTS][2],
  input  logic                      trim_valid,
  input  reservation_t              trim,
  input  logic [1:0]                link_held,
  input  logic                      intervention_room,

  output logic                      s1_valid,
  output issue_t                    s1_issue
);

  localparam int LIMIT_BITS = 7;

  // --------------------------------------------------------------------------
  // Credit limits per egress queue
  // --------------------------------------------------------------------------
  // The packets reserved but not yet pushed are kept as a limit on the
  // occupancy, depth - 1 - pending, so that the room check at S1 is a
  // short compare of two flops rather than a subtraction.
  logic signed [LIMIT_BITS-1:0] limit [QUEUES];
  logic [QUEUES-1:0]            room_one;
  logic [QUEUES-1:0]            room_two;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic signed [LIMIT_BITS-1:0] used;
      used = $signed({{(LIMIT_BITS-OCCUPANCY_BITS){1'b0}}, occupancy[queue/2][queue%2]});
      room_one[queue] = used <= limit[queue];
      room_two[queue] = used < limit[queue];
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  reservation_t reservation [PORTS][2];
  logic [1:0]   eligible [PORTS];

  // Interventions from remote homes enter one at a time, and only while a
  // transient entry is free for them, so that none is ever refused. The
  // room flag lags one cycle, so an intervention still at S6 also counts.
  localparam int PROBE_STAGES = 6;

  logic [PROBE_STAGES-1:0] probe_in_flight;
  logic                    link_probe_head;
  logic                    probe_allowed;

  assign link_probe_head = (head_header[PORT_LINK][CLASS_REQ].cmd == CMD_INTS)
                         | (head_header[PORT_LINK][CLASS_REQ].cmd == CMD_INV);
  assign probe_allowed   = intervention_room & ~(|probe_in_flight);

  // The link_out request queue drains only as fast as other sockets take
  // requests, and theirs may wait on ours, so no header waits for packets
  // in that queue. Its room is reserved when free, and a request issued
  // without it is NACKed where its action would send a request on the link.
  // Room held by headers still in S2 to S6 comes back within six cycles
  // whatever the link does, so a header waits for that. The headers that
  // pipeline transactions hold for later WBs do not, so they count here.
  logic                      link_space_one;
  logic                      link_space_two;
  logic [OCCUPANCY_BITS-1:0] link_space_limit;

  assign link_space_limit = OCCUPANCY_BITS'(egress_depth(action_pkg::Q_LINK_REQ) - 1) - OCCUPANCY_BITS'(link_held);
  assign link_space_one   = occupancy[PORT_LINK][CLASS_REQ] <= link_space_limit;
  assign link_space_two   = occupancy[PORT_LINK][CLASS_REQ] < link_space_limit;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        logic       fits;
        logic [1:0] count;
        logic       room;
        reservation[port][class_index] = action_pkg::worst_reservation(2'(port), head_header[port][class_index]);
        fits = 1'b1;
        for (int queue = 0; queue < QUEUES; queue++) begin
          count = reservation[port][class_index][2*queue +: 2];
          room  = ~((count[1] & ~room_two[queue]) | (count[0] & ~room_one[queue]));
          if (queue == action_pkg::Q_LINK_REQ) begin
            if (!room) begin
              reservation[port][class_index][2*queue +: 2] = 2'd0;
              if (!((count[1] && !link_space_two) || (count[0] && !link_space_one))) begin
                fits = 1'b0;
              end
            end
          end else if (!room) begin
            fits = 1'b0;
          end
        end
        eligible[port][class_index] = head_valid[port][class_index] & fits;
        if ((port == int'(PORT_LINK)) && (class_index == int'(CLASS_REQ)) && link_probe_head && !probe_allowed) begin
          eligible[port][class_index] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick: responses first, round robin over the ports within a class
  // --------------------------------------------------------------------------
  logic [1:0] last_port [2];
  logic [1:0] rotate_grant [PORTS];
  logic [1:0] grant [PORTS];
  logic       any_response;
  logic       pick_valid;
  logic [1:0] pick_port;

  always_comb begin
    any_response = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      any_response = any_response | eligible[port][CLASS_RSP];
    end
    for (int class_index = 0; class_index < 2; class_index++) begin
      logic taken;
      for (int port = 0; port < PORTS; port++) begin
        rotate_grant[port][class_index] = 1'b0;
      end
      taken = 1'b0;
      for (int step = 1; step <= PORTS; step++) begin
        logic [1:0] port;
        port = 2'((32'(last_port[class_index]) + step) % PORTS);
        if (eligible[port][class_index] && !taken) begin
          rotate_grant[port][class_index] = 1'b1;
          taken = 1'b1;
        end
      end
    end

    pick_valid = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      grant[port][CLASS_RSP] = rotate_grant[port][CLASS_RSP];
      grant[port][CLASS_REQ] = rotate_grant[port][CLASS_REQ] & ~any_response;
      pick_valid = pick_valid | (|grant[port]);
    end
    pick_port = {|grant[2], |grant[1]};
  end

  assign head_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port[0] <= 2'(PORTS - 1);
      last_port[1] <= 2'(PORTS - 1);
    end else begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        if (|{grant[2][class_index], grant[1][class_index], grant[0][class_index]}) begin
          last_port[class_index] <= {grant[2][class_index], grant[1][class_index]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue select
  // --------------------------------------------------------------------------
  header_t              picked_header;
  logic [SLOT_BITS-1:0] picked_slot;
  reservation_t         picked_reservation;

  always_comb begin
    picked_header      = '0;
    picked_slot        = '0;
    picked_reservation = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        picked_header      = picked_header      | ({$bits(header_t){grant[port][class_index]}} & head_header[port][class_index]);
        picked_slot        = picked_slot        | ({SLOT_BITS{grant[port][class_index]}} & head_slot[port][class_index]);
        picked_reservation = picked_reservation | ({$bits(reservation_t){grant[port][class_index]}} & reservation[port][class_index]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Limit bookkeeping
  // --------------------------------------------------------------------------
  // Trim and pushes are summed while the pick settles, so the picked count
  // only selects among three precomputed results.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        limit[queue] <= LIMIT_BITS'(egress_depth(queue) - 1);
      end
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        logic [LIMIT_BITS-1:0] freed;
        logic [LIMIT_BITS-1:0] base;
        logic [1:0]            count;
        freed = trim_valid ? LIMIT_BITS'(trim[2*queue +: 2]) : '0;
        for (int lane = 0; lane < 2; lane++) begin
          if (push_valid[queue/2][lane] && push[queue/2][lane].header.cls == queue[0]) begin
            freed = freed + 1'b1;
          end
        end
        base  = limit[queue] + freed;
        count = picked_reservation[2*queue +: 2];
        case (count)
          2'd1:    limit[queue] <= base - LIMIT_BITS'(1);
          2'd2:    limit[queue] <= base - LIMIT_BITS'(2);
          default: limit[queue] <= base;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick_valid;
    end
  end

  // S1 to S6 of the interventions issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_in_flight <= '0;
    end else begin
      probe_in_flight <= {probe_in_flight[PROBE_STAGES-2:0],
                          grant[PORT_LINK][CLASS_REQ] & link_probe_head};
    end
  end

  // Loaded every cycle, so the grant does not also drive a load enable on
  // each bit. The record reads as zero behind an idle cycle.
  always_ff @(posedge clk) begin
    s1_issue.port        <= pick_port;
    s1_issue.header      <= picked_header;
    s1_issue.slot        <= picked_slot;
    s1_issue.reservation <= picked_reservation;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_check
    no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $signed({{(LIMIT_BITS-OCCUPANCY_BITS){1'b0}}, occupancy[queue/2][queue%2]}) <= limit[queue] + 1);
    single_or_double : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !pick_valid || (picked_reservation[2*queue +: 2] != 2'd3));
  end

endmodule
