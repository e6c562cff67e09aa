// ============================================================================
// state_decoder.sv
// Line state and command to action number
// ============================================================================
module state_decoder
  import archerfish_pkg::*;
  import action_pkg::*;
  import transient_pkg::*;
(
  input  decode_in_t in,
  output action_t    action
);

  // ==========================================================================
  // Command groups
  // ==========================================================================
  logic request_cmd;
  logic probe_cmd;
  logic inv;
  logic exclusive;
  logic valid_state;
  logic home_kind_owed;

  assign request_cmd = in.command[CMD_RD] | in.command[CMD_RDX] | in.command[CMD_UPG] | in.command[CMD_WB];
  assign probe_cmd   = in.command[CMD_INTS] | in.command[CMD_INV];
  assign inv         = in.command[CMD_INV];
  assign valid_state = (in.state == STATE_LV) | (in.state == STATE_GV);

  // UPG from a line that the requester does not share is served as RDX.
  // An inexact mask cannot prove sharing, so it gets DATAX as well.
  assign exclusive = in.command[CMD_RDX]
                   | (in.command[CMD_UPG] & ~(in.sharer & valid_state & ~in.inexact));

  assign home_kind_owed = (in.kind == KIND_HOME_READ) | (in.kind == KIND_HOME_READX);

  // Exclusive reads at a set without a usable way end with the requester's
  // own answer, which it holds until its DATAX has arrived
  logic home_wayless;
  logic rlc_wayless;

  assign home_wayless = (in.kind == KIND_HOME_WAYLESS);
  assign rlc_wayless  = (in.kind == KIND_RLC_WAYLESS);

  // Write-backs to unlocked lines
  action_t home_wb;
  action_t rlc_wb;

  // Only the owner that an exact entry names is written. Any other WB,
  // to an inexact entry or to a set without a usable way too, can be older
  // than memory. At the RLC a cluster holds a remote line dirty only while
  // the line is LI, so a WB to a NOTIN line is stale as well.
  assign home_wb = (in.hit & in.owner) ? ACT_HOME_WB_OWNER : ACT_HOME_WB_DISCARD;
  assign rlc_wb  = (in.hit & in.owner) ? ACT_RLC_WB_OWNER : ACT_RLC_WB_DISCARD;

  // ==========================================================================
  // Requests to home lines
  // ==========================================================================
  action_t home_start;
  action_t home_action;
  logic    home_locks;

  always_comb begin
    if (in.command[CMD_RD]) begin
      if ((in.state == STATE_I) | valid_state | ~in.others) begin
        home_start = ACT_HOME_READ_MEMORY;
      end else begin
        home_start = ACT_HOME_READ_PROBE;
      end
    end else if (exclusive) begin
      if ((in.state == STATE_I) | (valid_state & ~in.others)) begin
        home_start = ACT_HOME_READX_MEMORY;
      end else begin
        home_start = ACT_HOME_READX_PROBE;
      end
    end else begin
      home_start = in.others ? ACT_HOME_UPGRADE_INV : ACT_HOME_UPGRADE_ACK;
    end
  end

  assign home_locks = (home_start != ACT_HOME_UPGRADE_ACK);

  // Actions that send a request on link_out
  logic home_link;
  logic rlc_link;

  assign home_link = (((home_start == ACT_HOME_READ_PROBE) | (home_start == ACT_HOME_READX_PROBE)
                     | (home_start == ACT_HOME_UPGRADE_INV)) & in.socket_others)
                   | (~in.hit & in.way_evict & in.victim_remote);
  assign rlc_link  = (rlc_start == ACT_RLC_READ_HOME) | (rlc_start == ACT_RLC_READX_UPGRADE)
                   | (rlc_start == ACT_RLC_READX_HOME);

  always_comb begin
    if (in.command[CMD_WB]) begin
      if (in.locked & ~in.wb_owner) begin
        home_action = ACT_HOME_WB_DISCARD;
      end else if (in.locked) begin
        home_action = ACT_HOME_WB_LOCKED;
      end else begin
        home_action = home_wb;
      end
    end else if (in.locked) begin
      home_action = ACT_NACK;
    end else if (in.hit & in.owner) begin
      home_action = ACT_NACK_PROTOCOL;
    end else if (~in.hit & ~in.way_free & ~in.way_evict & ~in.no_way) begin
      // Every usable way locked. A set without one is served without a way.
      home_action = ACT_NACK;
    end else if (home_locks & ~in.free_one) begin
      home_action = ACT_NACK;
    end else if (home_locks & ~in.hit & in.evict_counted & ~in.free_two) begin
      home_action = ACT_NACK;
    end else if (home_link & ~in.link_room) begin
      home_action = ACT_NACK;
    end else begin
      home_action = home_start;
    end
  end

  // ==========================================================================
  // Requests to remote lines (RLC)
  // ==========================================================================
  action_t rlc_start;
  action_t rlc_action;
  logic    rlc_locks;

  always_comb begin
    if (in.command[CMD_RD]) begin
      case (in.state)
        STATE_LV, STATE_GV: rlc_start = ACT_RLC_READ_HIT;
        STATE_LI:           rlc_start = ACT_RLC_READ_PROBE;
        default:            rlc_start = ACT_RLC_READ_HOME;
      endcase
    end else if (exclusive) begin
      case (in.state)
        STATE_LV: rlc_start = in.others ? ACT_RLC_READX_PROBE : ACT_RLC_READX_HIT;
        STATE_LI: rlc_start = ACT_RLC_READX_PROBE;
        STATE_GV: rlc_start = ACT_RLC_READX_UPGRADE;
        default:  rlc_start = ACT_RLC_READX_HOME;
      endcase
    end else if (in.state == STATE_GV) begin
      rlc_start = ACT_RLC_READX_UPGRADE;
    end else begin
      rlc_start = in.others ? ACT_RLC_UPGRADE_INV : ACT_RLC_UPGRADE_ACK;
    end
  end

  assign rlc_locks = (rlc_start == ACT_RLC_READ_PROBE) | (rlc_start == ACT_RLC_READ_HOME)
                   | (rlc_start == ACT_RLC_READX_PROBE) | (rlc_start == ACT_RLC_READX_UPGRADE)
                   | (rlc_start == ACT_RLC_READX_HOME) | (rlc_start == ACT_RLC_UPGRADE_INV);

  always_comb begin
    if (in.command[CMD_WB]) begin
      if (in.locked & ~in.wb_owner) begin
        rlc_action = ACT_RLC_WB_DISCARD;
      end else if (in.locked & ~in.hit) begin
        // No way to write the owner's line to: it keeps the copy, and its
        // answer carries the line
        rlc_action = ACT_NACK;
      end else if (in.locked) begin
        rlc_action = ACT_RLC_WB_LOCKED;
      end else begin
        rlc_action = rlc_wb;
      end
    end else if (in.locked) begin
      rlc_action = ACT_NACK;
    end else if (in.hit & in.owner) begin
      rlc_action = ACT_NACK_PROTOCOL;
    end else if (~in.hit & in.way_recall) begin
      rlc_action = in.free_one ? ACT_RLC_RECALL : ACT_NACK;
    end else if (~in.hit & ~in.way_free & ~in.way_evict & ~in.no_way) begin
      // Every usable way locked. A set without one is served without a way.
      rlc_action = ACT_NACK;
    end else if (~in.hit & in.no_way & exclusive & (in.wayless_full | in.set_reader)) begin
      // Two exclusive reads without a way at a time, each parking the home's
      // line in its own RLC data way and holding a link_out header for its
      // WB. The parked line would also reach an older transaction of the set
      // that reads the same way at its end, so the read waits for those.
      rlc_action = ACT_NACK;
    end else if (rlc_locks & ~in.free_one) begin
      rlc_action = ACT_NACK;
    end else if (rlc_locks & ~in.hit & in.evict_counted & ~in.free_two) begin
      rlc_action = ACT_NACK;
    end else if (rlc_link & ~in.link_room) begin
      rlc_action = ACT_NACK;
    end else begin
      rlc_action = rlc_start;
    end
  end

  // ==========================================================================
  // Interventions from the home (RLC)
  // ==========================================================================
  action_t probe_action;
  probe_t  choice;

  assign choice = probe_choice(in.hit ? in.state : STATE_NOTIN, in.hit & in.inexact, inv, in.others);

  // An intervention is never refused. The home waits for the answer of one
  // before it sends the next, so a second one on a line that holds one, or
  // on a line locked by one, is an error of the sender: it gets IACK and is
  // counted. The arbiter keeps an entry free for every intervention, so a
  // missing one is an error of the slice, answered the same way.
  always_comb begin
    if (in.locked) begin
      probe_action = (in.held_valid | (in.kind == KIND_RLC_PROBE)) ? ACT_PROBE_PROTOCOL : ACT_PROBE_HOLD;
    end else begin
      case (choice)
        PROBE_DATA:  probe_action = ACT_PROBE_DATA;
        PROBE_ACK:   probe_action = ACT_PROBE_ACK;
        PROBE_LOCAL: probe_action = in.free_probe ? ACT_PROBE_LOCAL : ACT_PROBE_PROTOCOL;
        PROBE_OWNER: probe_action = in.free_probe ? ACT_PROBE_OWNER : ACT_PROBE_PROTOCOL;
        default:     probe_action = in.free_probe ? ACT_PROBE_ALL : ACT_PROBE_PROTOCOL;
      endcase
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================
  logic    expected;
  logic    right_side;
  action_t answer_action;

  always_comb begin
    expected   = 1'b0;
    right_side = 1'b0;
    case (in.port)
      PORT_MESH: begin
        expected   = (in.command[CMD_IDATA] | in.command[CMD_IACK]) & ~in.nack;
        right_side = 1'b1;
      end
      PORT_LINK: begin
        if ((in.command[CMD_IDATA] | in.command[CMD_IACK]) & ~in.nack) begin
          expected   = 1'b1;
          right_side = in.home;
        end else if ((in.command[CMD_DATA] | in.command[CMD_DATAX] | in.command[CMD_ACK]) & ~in.nack) begin
          expected   = 1'b1;
          right_side = ~in.home;
        end else if (request_cmd & in.nack) begin
          expected   = 1'b1;
          right_side = ~in.home;
        end
      end
      PORT_MEM: begin
        expected   = in.command[CMD_MDATA] & ~in.nack;
        right_side = in.home;
      end
      default: begin
        expected = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (~expected) begin
      answer_action = ACT_DROP;
    end else if (~right_side | ~in.locked | in.count_zero) begin
      answer_action = ACT_STRAY;
    end else if (((home_wayless & in.command[CMD_MDATA]) | rlc_wayless) & in.last_but_one) begin
      answer_action = ACT_GRANT;
    end else if (home_wayless & in.last_but_one) begin
      answer_action = ACT_COMPLETE_MEMORY;
    end else if (rlc_wayless & in.last & in.line_answer) begin
      answer_action = ACT_ANSWER_WB;
    end else if (~in.last) begin
      answer_action = ACT_ANSWER;
    end else if (home_kind_owed & ~in.line_answer) begin
      answer_action = ACT_COMPLETE_MEMORY;
    end else if (in.held_valid) begin
      answer_action = ACT_COMPLETE_HELD;
    end else begin
      answer_action = ACT_COMPLETE;
    end
  end

  // ==========================================================================
  // Action
  // ==========================================================================
  always_comb begin
    if (~in.valid) begin
      action = ACT_IDLE;
    end else if (in.cls == CLASS_RSP) begin
      action = answer_action;
    end else if ((in.port == PORT_MEM) | ~(request_cmd | (probe_cmd & (in.port == PORT_LINK))) | in.nack) begin
      action = ACT_DROP;
    end else if (probe_cmd) begin
      action = in.home ? ACT_DROP : probe_action;
    end else if (in.home) begin
      action = home_action;
    end else if (in.port == PORT_LINK) begin
      action = ACT_NACK_PROTOCOL;
    end else begin
      action = rlc_action;
    end
  end

endmodule
