// ============================================================================
// packet_gen.sv
// Packets, RLC fills and slot retirement of an action
// ============================================================================
module packet_gen
  import archerfish_pkg::*;
  import action_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 plan_valid,
  input  packet_plan_t         plan,
  input  logic [2:0]           socket_id,
  input  logic [1:0]           reset_epoch,

  output logic [1:0]           push_valid [PORTS],
  output packet_t              push       [PORTS][2],
  output logic                 fill_valid,
  output fill_t                fill,
  output logic                 retire_valid,
  output logic [1:0]           retire_port,
  output logic [SLOT_BITS-1:0] retire_slot,
  output logic                 nack_event
);

  // ==========================================================================
  // Header of one packet
  // ==========================================================================
  function automatic header_t make_header(input logic [4:0] cmd, input logic nack,
                                          input logic [ADDR_BITS-1:0] addr,
                                          input logic [2:0] req_socket, input logic [3:0] req_cluster,
                                          input logic [7:0] req_tag, input logic [15:0] dest,
                                          input logic [5:0] count, input logic [2:0] source_socket);
    header_t header;
    header             = '0;
    header.cmd         = cmd;
    header.cls         = cmd[4] | nack;
    header.has_data    = ~nack & ((cmd == CMD_WB) | (cmd == CMD_MWR) | (cmd == CMD_DATA)
                                  | (cmd == CMD_DATAX) | (cmd == CMD_IDATA) | (cmd == CMD_MDATA));
    header.nack        = nack;
    header.addr        = addr;
    header.req_socket  = req_socket;
    header.req_cluster = req_cluster;
    header.req_tag     = req_tag;
    header.dest        = dest;
    header.count       = count;
    header.src_socket  = source_socket;
    return header;
  endfunction

  function automatic packet_t make_packet(input header_t header, input logic [1:0] source,
                                          input logic [1:0] slot_port, input logic [SLOT_BITS-1:0] slot,
                                          input logic [7:0] rlc_index);
    packet_t packet;
    packet.header      = header;
    packet.data_source = source;
    packet.slot_port   = (source == DATA_SLOT) ? slot_port : 2'd0;
    packet.slot        = (source == DATA_SLOT) ? slot : '0;
    packet.rlc_index   = (source == DATA_RLC) ? rlc_index : 8'd0;
    return packet;
  endfunction

  // ==========================================================================
  // Packets of each role
  // ==========================================================================
  typedef enum int {
    ROLE_REQUESTER       = 0,
    ROLE_WRITER          = 1,
    ROLE_HOME_ANSWER     = 2,
    ROLE_CLUSTER_PROBE   = 3,
    ROLE_SOCKET_PROBE    = 4,
    ROLE_EVICT_CLUSTERS  = 5,
    ROLE_EVICT_SOCKETS   = 6,
    ROLE_MEMORY          = 7,
    ROLE_HOME_REQUEST    = 8,
    ROLE_EVICT_WRITEBACK = 9
  } role_index_t;

  localparam int ROLES = 10;

  packet_t            role_packet [ROLES];
  logic [ROLES-1:0]   role_enable;
  logic [1:0]         role_port   [ROLES];

  logic [7:0]  line_index;
  logic [7:0]  victim_index;
  logic [15:0] home_dest;
  logic [15:0] victim_home_dest;
  logic [15:0] requester_dest;
  logic [15:0] writer_dest;

  assign line_index       = {addr_set(plan.addr), plan.data_way};
  assign victim_index     = {addr_set(plan.victim_addr), plan.evict_way};
  assign home_dest        = 16'(1) << addr_home(plan.addr);
  assign victim_home_dest = 16'(1) << addr_home(plan.victim_addr);
  assign requester_dest   = plan.rsp_home ? home_dest
                          : plan.roles.requester_link ? (16'(1) << plan.rsp_socket) : (16'(1) << plan.rsp_cluster);
  assign writer_dest      = plan.roles.writer_link ? (16'(1) << plan.writer_socket) : (16'(1) << plan.writer_cluster);

  always_comb begin
    role_enable[ROLE_REQUESTER]       = plan.roles.requester;
    role_enable[ROLE_WRITER]          = plan.roles.writer;
    role_enable[ROLE_HOME_ANSWER]     = plan.roles.home_answer;
    role_enable[ROLE_CLUSTER_PROBE]   = plan.roles.cluster_probe;
    role_enable[ROLE_SOCKET_PROBE]    = plan.roles.socket_probe;
    role_enable[ROLE_EVICT_CLUSTERS]  = plan.roles.evict_clusters;
    role_enable[ROLE_EVICT_SOCKETS]   = plan.roles.evict_sockets;
    role_enable[ROLE_MEMORY]          = plan.roles.memory;
    role_enable[ROLE_HOME_REQUEST]    = plan.roles.home_request;
    role_enable[ROLE_EVICT_WRITEBACK] = plan.roles.evict_writeback;

    role_port[ROLE_REQUESTER]       = (plan.roles.requester_link | plan.rsp_home) ? PORT_LINK : PORT_MESH;
    role_port[ROLE_WRITER]          = plan.roles.writer_link ? PORT_LINK : PORT_MESH;
    role_port[ROLE_HOME_ANSWER]     = PORT_LINK;
    role_port[ROLE_CLUSTER_PROBE]   = PORT_MESH;
    role_port[ROLE_SOCKET_PROBE]    = PORT_LINK;
    role_port[ROLE_EVICT_CLUSTERS]  = PORT_MESH;
    role_port[ROLE_EVICT_SOCKETS]   = PORT_LINK;
    role_port[ROLE_MEMORY]          = PORT_MEM;
    role_port[ROLE_HOME_REQUEST]    = PORT_LINK;
    role_port[ROLE_EVICT_WRITEBACK] = PORT_LINK;

    role_packet[ROLE_REQUESTER] = make_packet(
      make_header(plan.rsp_cmd, plan.rsp_nack, plan.addr, plan.rsp_socket, plan.rsp_cluster,
                  plan.rsp_tag, requester_dest, 6'd0, socket_id),
      plan.rsp_source, plan.port, plan.slot, line_index);

    role_packet[ROLE_WRITER] = make_packet(
      make_header(CMD_ACK, 1'b0, plan.addr, plan.writer_socket, plan.writer_cluster,
                  plan.writer_tag, writer_dest, 6'd0, socket_id),
      DATA_NONE, plan.port, plan.slot, line_index);

    role_packet[ROLE_HOME_ANSWER] = make_packet(
      make_header(plan.answer_cmd, 1'b0, plan.addr, plan.answer_socket, plan.answer_cluster,
                  plan.answer_tag, home_dest, 6'd0, socket_id),
      plan.answer_source, plan.port, plan.slot, line_index);

    role_packet[ROLE_CLUSTER_PROBE] = make_packet(
      make_header(plan.probe_cmd, 1'b0, plan.addr, plan.probe_socket, plan.probe_cluster,
                  plan.probe_tag, plan.probe_clusters, count_bits({plan.probe_clusters, 8'd0}), socket_id),
      DATA_NONE, plan.port, plan.slot, line_index);

    role_packet[ROLE_SOCKET_PROBE] = make_packet(
      make_header(plan.probe_cmd, 1'b0, plan.addr, plan.probe_socket, plan.probe_cluster,
                  plan.probe_tag, {8'd0, plan.probe_sockets}, count_bits({16'd0, plan.probe_sockets}),
                  socket_id),
      DATA_NONE, plan.port, plan.slot, line_index);

    role_packet[ROLE_EVICT_CLUSTERS] = make_packet(
      make_header(plan.evict_cmd, 1'b0, plan.victim_addr, plan.probe_socket, plan.probe_cluster,
                  plan.probe_tag, plan.evict_clusters, count_bits({plan.evict_clusters, 8'd0}), socket_id),
      DATA_NONE, plan.port, plan.slot, line_index);

    role_packet[ROLE_EVICT_SOCKETS] = make_packet(
      make_header(CMD_INV, 1'b0, plan.victim_addr, plan.probe_socket, plan.probe_cluster,
                  plan.probe_tag, {8'd0, plan.evict_sockets}, count_bits({16'd0, plan.evict_sockets}),
                  socket_id),
      DATA_NONE, plan.port, plan.slot, line_index);

    // The memory echoes the epoch in the tag's upper bits
    role_packet[ROLE_MEMORY] = make_packet(
      make_header(plan.memory_cmd, 1'b0, plan.addr, socket_id, plan.own_cluster,
                  {reset_epoch, plan.own_tag[5:0]}, 16'd0, 6'd0, socket_id),
      (plan.memory_cmd == CMD_MWR) ? DATA_SLOT : DATA_NONE, plan.port, plan.slot, line_index);

    role_packet[ROLE_HOME_REQUEST] = make_packet(
      make_header(plan.home_cmd, 1'b0, plan.addr, socket_id, plan.own_cluster,
                  plan.own_tag, home_dest, 6'd0, socket_id),
      (plan.home_cmd == CMD_WB) ? DATA_SLOT : DATA_NONE, plan.port, plan.slot, line_index);

    role_packet[ROLE_EVICT_WRITEBACK] = make_packet(
      make_header(CMD_WB, 1'b0, plan.victim_addr, socket_id, plan.own_cluster,
                  plan.evict_tag, victim_home_dest, 6'd0, socket_id),
      DATA_RLC, plan.port, plan.slot, victim_index);
  end

  // ==========================================================================
  // Two lanes per port, in role order
  // ==========================================================================
  logic [1:0] lane_valid  [PORTS];
  packet_t    lane_packet [PORTS][2];
  logic [2:0] lane_count  [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      lane_valid[port]     = '0;
      lane_packet[port][0] = '0;
      lane_packet[port][1] = '0;
      lane_count[port]     = '0;
      for (int role = ROLES - 1; role >= 0; role--) begin
        if (plan_valid && role_enable[role] && role_port[role] == 2'(port)) begin
          lane_packet[port][1] = lane_packet[port][0];
          lane_packet[port][0] = role_packet[role];
          lane_valid[port]     = {lane_valid[port][0], 1'b1};
          lane_count[port]     = lane_count[port] + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // S7 registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        push_valid[port] <= '0;
      end
      fill_valid   <= 1'b0;
      retire_valid <= 1'b0;
      nack_event   <= 1'b0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        push_valid[port] <= lane_valid[port];
      end
      fill_valid   <= plan_valid & plan.roles.fill;
      retire_valid <= plan_valid & plan.has_data;
      nack_event   <= plan_valid & plan.roles.requester & plan.rsp_nack;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      push[port][0] <= lane_packet[port][0];
      push[port][1] <= lane_packet[port][1];
    end
    fill.slot_port <= plan.port;
    fill.slot      <= plan.slot;
    fill.rlc_index <= line_index;
    retire_port    <= plan.port;
    retire_slot    <= plan.slot;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        assert (lane_count[port] <= 3'd2)
          else $error("packet_gen: action %0d makes %0d packets for port %0d", plan.action, lane_count[port], port);
      end
    end
  end

endmodule
