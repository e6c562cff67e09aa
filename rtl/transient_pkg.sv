// ============================================================================
// transient_pkg.sv
// Payload of a locked line in the transient table
// ============================================================================
package transient_pkg;

  // ------------------------------------------------------------------------
  // Transaction kinds
  // ------------------------------------------------------------------------
  typedef enum logic [3:0] {
    KIND_HOME_READ    = 4'd0,   // RD at the home: DATA owed
    KIND_HOME_READX   = 4'd1,   // RDX, or UPG by a non-sharer: DATAX owed
    KIND_HOME_UPGRADE = 4'd2,   // UPG by a sharer: ACK at the end
    KIND_HOME_EVICT   = 4'd3,   // directory victim under invalidation
    KIND_RLC_READ     = 4'd4,   // RD at the RLC: DATA owed
    KIND_RLC_READX    = 4'd5,   // RDX, or UPG by a non-sharer: DATAX owed
    KIND_RLC_UPGRADE  = 4'd6,   // UPG by a local sharer
    KIND_RLC_PROBE    = 4'd7,   // INTS or INV from the home: IDATA or IACK owed
    KIND_RLC_EVICT    = 4'd8,   // RLC victim under invalidation or write-back
    KIND_RLC_RECALL   = 4'd9,   // LI owner or LV sharers called back
    KIND_HOME_WAYLESS = 4'd10,  // RDX or UPG at a set without a usable way
    KIND_RLC_WAYLESS  = 4'd11   // ... at an RLC set without a usable way
  } kind_t;

  // ------------------------------------------------------------------------
  // Answer of the home to a request of the RLC
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    REPLY_NONE = 2'd0,
    REPLY_ACK  = 2'd1,
    REPLY_DATA = 2'd2,          // line parked in the RLC data
    REPLY_NACK = 2'd3
  } reply_t;

  // ------------------------------------------------------------------------
  // Payload
  // ------------------------------------------------------------------------
  typedef struct packed {
    kind_t       kind;
    logic        request_upgrade;   // the requester sent UPG (NACK command)
    logic        requester_link;    // requester is a socket on the link
    logic [2:0]  req_socket;
    logic [3:0]  req_cluster;
    logic [7:0]  req_tag;
    logic [5:0]  count;             // answers still expected
    logic        exclusive;         // INV rather than INTS
    logic        rlc_data;          // requester's line can be read from the RLC data
    reply_t      home_reply;
    logic        requester_shared;  // requester was a local sharer at the start
    logic        start_global;      // line was GV at the start
    logic        rlc_way;
    logic        owner_valid;       // exact owner at the start, cleared by its WB
    logic        owner_link;        // ... a socket, else a cluster
    logic [3:0]  owner_id;
    logic        start_inexact;     // entry was inexact at the start
    logic        held_valid;        // intervention from the home waits
    logic        held_inv;
    logic [2:0]  held_socket;
    logic [3:0]  held_cluster;
    logic [7:0]  held_tag;
  } transient_payload_t;

  localparam int PAYLOAD_BITS = $bits(transient_payload_t);

endpackage
