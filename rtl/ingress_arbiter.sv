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
  input  logic                      intervention_room,

  output logic                      s1_valid,
  output issue_t                    s1_issue
);

  localparam int PENDING_BITS = 6;

  // --------------------------------------------------------------------------
  // Packets reserved but not yet pushed, per egress queue
  // --------------------------------------------------------------------------
  logic [PENDING_BITS-1:0] pending [QUEUES];
  logic signed [PENDING_BITS+1:0] room [QUEUES];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      room[queue] = (PENDING_BITS+2)'(EGRESS_DEPTH)
                  - $signed({2'b00, pending[queue]})
                  - $signed({{(PENDING_BITS+2-OCCUPANCY_BITS){1'b0}}, occupancy[queue/2][queue%2]});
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

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        logic fits;
        reservation[port][class_index] = action_pkg::worst_reservation(2'(port), head_header[port][class_index]);
        fits = 1'b1;
        for (int queue = 0; queue < QUEUES; queue++) begin
          if ($signed({{PENDING_BITS{1'b0}}, reservation[port][class_index][2*queue +: 2]}) > room[queue]) begin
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
  logic       any_response;
  logic       pick_valid;
  logic       pick_class;
  logic [1:0] pick_port;

  always_comb begin
    any_response = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      any_response = any_response | eligible[port][CLASS_RSP];
    end
    pick_class = any_response ? CLASS_RSP : CLASS_REQ;

    pick_valid = 1'b0;
    pick_port  = '0;
    for (int step = PORTS; step >= 1; step--) begin
      logic [1:0] port;
      port = 2'((32'(last_port[pick_class]) + step) % PORTS);
      if (eligible[port][pick_class]) begin
        pick_valid = 1'b1;
        pick_port  = port;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      head_pop[port] = '0;
      if (pick_valid && pick_port == 2'(port)) begin
        head_pop[port][pick_class] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port[0] <= 2'(PORTS - 1);
      last_port[1] <= 2'(PORTS - 1);
    end else if (pick_valid) begin
      last_port[pick_class] <= pick_port;
    end
  end

  // --------------------------------------------------------------------------
  // Reservation bookkeeping
  // --------------------------------------------------------------------------
  reservation_t picked_reservation;

  assign picked_reservation = reservation[pick_port][pick_class];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        pending[queue] <= '0;
      end
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        logic [PENDING_BITS-1:0] pushed;
        pushed = '0;
        for (int lane = 0; lane < 2; lane++) begin
          if (push_valid[queue/2][lane] && push[queue/2][lane].header.cls == queue[0]) begin
            pushed = pushed + 1'b1;
          end
        end
        pending[queue] <= pending[queue]
                        + (pick_valid ? PENDING_BITS'(picked_reservation[2*queue +: 2]) : '0)
                        - (trim_valid ? PENDING_BITS'(trim[2*queue +: 2]) : '0)
                        - pushed;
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
                          pick_valid & (pick_port == PORT_LINK) & (pick_class == CLASS_REQ) & link_probe_head};
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      s1_issue.port        <= pick_port;
      s1_issue.header      <= head_header[pick_port][pick_class];
      s1_issue.slot        <= head_slot[pick_port][pick_class];
      s1_issue.reservation <= picked_reservation;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_check
    no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      room[queue] >= 0);
  end

endmodule
