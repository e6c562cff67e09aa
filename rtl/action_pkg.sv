// ============================================================================
// action_pkg.sv
// Line states, actions, packet roles and reservations
// ============================================================================
package action_pkg;

  import archerfish_pkg::*;

  // ------------------------------------------------------------------------
  // Line states
  // ------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_I     = 3'd0,
    STATE_LV    = 3'd1,
    STATE_LI    = 3'd2,
    STATE_GV    = 3'd3,
    STATE_GI    = 3'd4,
    STATE_NOTIN = 3'd5
  } line_state_t;

  // The entry keeps valid (memory or RLC data current) and global. A
  // directory entry that is neither, with an empty cluster mask, is I.
  function automatic line_state_t entry_state(input dir_entry_t entry, input logic rlc);
    line_state_t state;
    case ({entry.is_global, entry.valid})
      2'b01:   state = STATE_LV;
      2'b11:   state = STATE_GV;
      2'b10:   state = STATE_GI;
      default: state = (!rlc && entry.cluster_mask == '0) ? STATE_I : STATE_LI;
    endcase
    return state;
  endfunction

  // ------------------------------------------------------------------------
  // RLC tag entries in the common form of a directory entry
  // ------------------------------------------------------------------------
  function automatic dir_entry_t from_rlc(input logic [ENTRY_BITS-1:0] raw);
    rlc_entry_t rlc;
    dir_entry_t entry;
    rlc                = rlc_entry_t'(raw);
    entry              = '0;
    entry.inexact      = rlc.inexact;
    entry.cluster_mask = rlc.cluster_mask;
    entry.is_global       = rlc.is_global;
    entry.valid        = rlc.valid;
    entry.lock         = rlc.lock;
    entry.tag          = rlc.tag;
    return entry;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] to_rlc(input dir_entry_t entry);
    rlc_entry_t rlc;
    rlc              = '0;
    rlc.inexact      = entry.inexact;
    rlc.cluster_mask = entry.cluster_mask;
    rlc.is_global       = entry.is_global;
    rlc.valid        = entry.valid;
    rlc.lock         = entry.lock;
    rlc.tag          = entry.tag;
    return ENTRY_BITS'(rlc);
  endfunction

  // ------------------------------------------------------------------------
  // Actions
  // ------------------------------------------------------------------------
  typedef enum logic [5:0] {
    ACT_IDLE              = 6'd0,
    ACT_DROP              = 6'd1,
    ACT_STRAY             = 6'd2,
    ACT_NACK              = 6'd3,
    ACT_NACK_PROTOCOL     = 6'd4,

    ACT_HOME_READ_MEMORY  = 6'd5,
    ACT_HOME_READ_PROBE   = 6'd6,
    ACT_HOME_READX_MEMORY = 6'd7,
    ACT_HOME_READX_PROBE  = 6'd8,
    ACT_HOME_UPGRADE_ACK  = 6'd9,
    ACT_HOME_UPGRADE_INV  = 6'd10,
    ACT_HOME_WB_OWNER     = 6'd11,
    ACT_HOME_WB_DISCARD   = 6'd12,
    ACT_HOME_WB_LOCKED    = 6'd14,

    ACT_RLC_READ_HIT      = 6'd15,
    ACT_RLC_READ_PROBE    = 6'd16,
    ACT_RLC_READ_HOME     = 6'd17,
    ACT_RLC_READX_HIT     = 6'd18,
    ACT_RLC_READX_PROBE   = 6'd19,
    ACT_RLC_READX_UPGRADE = 6'd20,
    ACT_RLC_READX_HOME    = 6'd21,
    ACT_RLC_UPGRADE_ACK   = 6'd22,
    ACT_RLC_UPGRADE_INV   = 6'd23,
    ACT_RLC_WB_OWNER      = 6'd24,
    ACT_RLC_WB_DISCARD    = 6'd25,
    ACT_RLC_WB_LOCKED     = 6'd26,
    ACT_RLC_RECALL        = 6'd27,

    ACT_PROBE_DATA        = 6'd28,
    ACT_PROBE_ACK         = 6'd29,
    ACT_PROBE_LOCAL       = 6'd30,
    ACT_PROBE_OWNER       = 6'd31,
    ACT_PROBE_ALL         = 6'd32,
    ACT_PROBE_HOLD        = 6'd33,

    ACT_ANSWER            = 6'd34,
    ACT_COMPLETE          = 6'd35,
    ACT_COMPLETE_MEMORY   = 6'd36,
    ACT_COMPLETE_HELD     = 6'd37,
    ACT_PROBE_PROTOCOL    = 6'd38,

    ACT_GRANT             = 6'd39,
    ACT_ANSWER_WB         = 6'd40
  } action_t;

  // ------------------------------------------------------------------------
  // State decoder inputs
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic        home;            // line homed on this socket
    logic [1:0]  port;
    logic        cls;
    logic [31:0] command;         // one-hot command
    logic        nack;
    logic        locked;          // open transaction on the line
    logic        hit;
    line_state_t state;           // hit way, or the way a directory miss takes
    logic        inexact;
    logic        sharer;          // requester in the masks
    logic        owner;           // requester is the exact owner
    logic        others;          // holders other than the requester
    logic        way_free;        // a miss takes an empty way
    logic        way_evict;       // a miss evicts a line
    logic        way_recall;      // RLC miss with only LI or shared LV ways left
    logic        no_way;          // every way of the set retired or uncorrectable
    logic        evict_counted;   // the evicted line has holders to wait for
    logic        free_one;        // a request may take one transient entry
    logic        free_two;        // ... or two
    logic        free_probe;      // an intervention finds an entry
    logic        link_room;       // S1 reserved link_out request room
    logic        wayless_full;    // no slot for an RLC exclusive read without a way
    logic        set_reader;      // another remote line of the set can still read a data way
    logic        socket_others;   // sockets to probe other than the requester
    logic        victim_remote;   // the victim is held on other sockets
    logic        wb_owner;        // WB from the owner that the open transaction names
    logic [3:0]  kind;            // open transaction
    logic        count_zero;
    logic        last;            // this answer is the last one expected
    logic        last_but_one;    // ... or one more is expected after it
    logic        line_answer;     // this answer carries the line that is owed
    logic        held_valid;
  } decode_in_t;

  // ------------------------------------------------------------------------
  // Entry updates
  // ------------------------------------------------------------------------
  typedef enum logic [3:0] {
    UPDATE_KEEP             = 4'd0,
    UPDATE_READ             = 4'd1,    // home: requester added, memory current
    UPDATE_ADD_CLUSTER      = 4'd2,    // RLC: requester added, state kept
    UPDATE_SHARED_LOCAL     = 4'd3,    // RLC: LV, requester added
    UPDATE_SHARED_GLOBAL    = 4'd4,    // RLC: GV {requester}
    UPDATE_EXCLUSIVE        = 4'd5,    // LI {c} or GI {s}, exact
    UPDATE_INVALID          = 4'd6,    // home: I
    UPDATE_WRITEBACK        = 4'd7,    // RLC: LV, empty mask
    UPDATE_PROBE_SHARED     = 4'd8,    // RLC: GV, mask kept
    UPDATE_PROBE_INVALID    = 4'd9,    // RLC: GI, empty mask, exact
    UPDATE_RECALL           = 4'd10,   // RLC: LV, mask kept
    UPDATE_NACK_READ        = 4'd11,   // RLC: GI, mask as at the start
    UPDATE_NACK_EXCLUSIVE   = 4'd12    // RLC: as at the start, or GV with the requester only if it shared
  } update_t;

  // ------------------------------------------------------------------------
  // Answer to an intervention on a given state
  // ------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PROBE_DATA  = 3'd0,   // IDATA at once
    PROBE_ACK   = 3'd1,   // IACK at once
    PROBE_LOCAL = 3'd2,   // INV to the local sharers first
    PROBE_OWNER = 3'd3,   // the command to the owner first
    PROBE_ALL   = 3'd4    // the command to every cluster of the mask first
  } probe_t;

  function automatic probe_t probe_choice(input line_state_t state, input logic inexact,
                                          input logic inv, input logic sharers);
    probe_t choice;
    if (inexact || state == STATE_NOTIN) begin
      choice = PROBE_ALL;
    end else begin
      case (state)
        STATE_LV: choice = (inv && sharers) ? PROBE_LOCAL : PROBE_DATA;
        STATE_LI: choice = PROBE_OWNER;
        STATE_GV: choice = (inv && sharers) ? PROBE_LOCAL : PROBE_ACK;
        default:  choice = PROBE_ACK;
      endcase
    end
    return choice;
  endfunction

  function automatic update_t probe_update(input probe_t choice, input logic inv, input line_state_t state);
    update_t update;
    if (inv) begin
      update = UPDATE_PROBE_INVALID;
    end else if (choice == PROBE_ALL || state == STATE_GI) begin
      update = UPDATE_KEEP;
    end else begin
      update = UPDATE_PROBE_SHARED;
    end
    return update;
  endfunction

  // ------------------------------------------------------------------------
  // Packet roles of one action
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic requester;          // response to the requester
    logic requester_link;     // ... on the link, else on the mesh
    logic writer;             // ACK to the writer of a WB taken under lock
    logic writer_link;
    logic home_answer;        // IDATA or IACK of a held intervention (link)
    logic cluster_probe;      // INTS or INV to clusters (mesh)
    logic socket_probe;       // INTS or INV to sockets (link)
    logic evict_clusters;     // INV or INTS for the victim (mesh)
    logic evict_sockets;      // INV for the victim (link)
    logic memory;             // MRD or MWR
    logic home_request;       // RD, RDX, UPG or WB to the home (link)
    logic evict_writeback;    // WB of an RLC victim (link)
    logic fill;               // line written into the RLC data
  } roles_t;

  // ------------------------------------------------------------------------
  // Packet plan, registered at S6 for the packet generator
  // ------------------------------------------------------------------------
  typedef struct packed {
    action_t              action;
    roles_t               roles;
    logic [1:0]           port;
    logic [SLOT_BITS-1:0] slot;
    logic                 has_data;
    logic [ADDR_BITS-1:0] addr;
    logic [ADDR_BITS-1:0] victim_addr;
    // response to the requester
    logic [4:0]           rsp_cmd;
    logic                 rsp_nack;
    logic [1:0]           rsp_source;
    logic                 rsp_home;
    logic [2:0]           rsp_socket;
    logic [3:0]           rsp_cluster;
    logic [7:0]           rsp_tag;
    // ACK to the writer of a WB under lock
    logic [2:0]           writer_socket;
    logic [3:0]           writer_cluster;
    logic [7:0]           writer_tag;
    // interventions and invalidations
    logic [4:0]           probe_cmd;
    logic [CLUSTERS-1:0]  probe_clusters;
    logic [SOCKETS-1:0]   probe_sockets;
    logic [2:0]           probe_socket;
    logic [3:0]           probe_cluster;
    logic [7:0]           probe_tag;
    // victim
    logic [4:0]           evict_cmd;
    logic [CLUSTERS-1:0]  evict_clusters;
    logic [SOCKETS-1:0]   evict_sockets;
    logic                 evict_way;
    logic [7:0]           evict_tag;
    // requests of the slice
    logic [4:0]           memory_cmd;
    logic [4:0]           home_cmd;
    logic [3:0]           own_cluster;
    logic [7:0]           own_tag;
    // answer of a held intervention
    logic [4:0]           answer_cmd;
    logic [1:0]           answer_source;
    logic [2:0]           answer_socket;
    logic [3:0]           answer_cluster;
    logic [7:0]           answer_tag;
    // RLC data way of the line
    logic                 data_way;
  } packet_plan_t;

  // ------------------------------------------------------------------------
  // Bit counts
  // ------------------------------------------------------------------------
  function automatic logic [5:0] count_bits(input logic [CLUSTERS+SOCKETS-1:0] bits);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < CLUSTERS + SOCKETS; i++) begin
      total = total + 6'(bits[i]);
    end
    return total;
  endfunction

  // Egress queue numbers: port * 2 + class
  localparam int Q_MESH_REQ = 0;
  localparam int Q_MESH_RSP = 1;
  localparam int Q_LINK_REQ = 2;
  localparam int Q_LINK_RSP = 3;
  localparam int Q_MEM_REQ  = 4;

  function automatic reservation_t role_reservation(input roles_t roles);
    reservation_t used;
    used = '0;
    used[2*Q_MESH_REQ +: 2] = 2'(roles.cluster_probe) + 2'(roles.evict_clusters);
    used[2*Q_MESH_RSP +: 2] = {1'b0, roles.requester & ~roles.requester_link}
                            + {1'b0, roles.writer & ~roles.writer_link};
    used[2*Q_LINK_REQ +: 2] = 2'(roles.socket_probe) + 2'(roles.evict_sockets)
                            + 2'(roles.home_request) + 2'(roles.evict_writeback);
    used[2*Q_LINK_RSP +: 2] = 2'(roles.requester & roles.requester_link)
                            + 2'(roles.writer & roles.writer_link)
                            + 2'(roles.home_answer);
    used[2*Q_MEM_REQ +: 2]  = 2'(roles.memory);
    return used;
  endfunction

  // ------------------------------------------------------------------------
  // Worst case of egress packets that one issued header can cause
  // ------------------------------------------------------------------------
  // Two bits a queue. The figures are the most that any state of the line
  // can ask of each queue for this port, class and command, so S1 may issue
  // as soon as these fit. S5 returns what the action does not use.
  function automatic logic [9:0] reserve(input logic [1:0] mesh_req, input logic [1:0] mesh_rsp,
                                         input logic [1:0] link_req, input logic [1:0] link_rsp,
                                         input logic [1:0] mem_req);
    return {mem_req, link_rsp, link_req, mesh_rsp, mesh_req};
  endfunction

  function automatic reservation_t worst_reservation(input logic [1:0] port, input header_t header);
    logic [9:0] counts;
    counts = '0;
    case ({port, header.cls})
      {PORT_MESH, CLASS_REQ}: begin
        case (header.cmd)
          CMD_RD, CMD_RDX, CMD_UPG: counts = reserve(2'd2, 2'd1, 2'd2, 2'd0, 2'd1);
          CMD_WB:                   counts = reserve(2'd0, 2'd1, 2'd0, 2'd0, 2'd1);
          default:                  counts = '0;
        endcase
      end
      {PORT_MESH, CLASS_RSP}: begin
        case (header.cmd)
          CMD_IDATA, CMD_IACK: counts = reserve(2'd1, 2'd1, 2'd0, 2'd1, 2'd1);
          default:             counts = '0;
        endcase
      end
      {PORT_LINK, CLASS_REQ}: begin
        case (header.cmd)
          CMD_RD, CMD_RDX, CMD_UPG: counts = reserve(2'd2, 2'd0, 2'd2, 2'd1, 2'd1);
          CMD_WB:                   counts = reserve(2'd0, 2'd0, 2'd0, 2'd1, 2'd1);
          CMD_INTS, CMD_INV:        counts = reserve(2'd1, 2'd0, 2'd0, 2'd1, 2'd0);
          default:                  counts = '0;
        endcase
      end
      {PORT_LINK, CLASS_RSP}: begin
        case (header.cmd)
          CMD_IDATA, CMD_IACK:                        counts = reserve(2'd0, 2'd1, 2'd0, 2'd1, 2'd1);
          CMD_DATA, CMD_DATAX, CMD_ACK,
          CMD_RD, CMD_RDX, CMD_UPG, CMD_WB:           counts = reserve(2'd1, 2'd1, 2'd0, 2'd1, 2'd0);
          default:                                    counts = '0;
        endcase
      end
      {PORT_MEM, CLASS_RSP}: begin
        counts = (header.cmd == CMD_MDATA) ? reserve(2'd0, 2'd1, 2'd0, 2'd1, 2'd0) : '0;
      end
      default: counts = '0;
    endcase
    return reservation_t'(counts);
  endfunction

endpackage
