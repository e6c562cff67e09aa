// ============================================================================
// archerfish_pkg.sv
// Packet format, commands and unit records
// ============================================================================
package archerfish_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int HEADER_BITS  = 96;
  localparam int FLIT_BITS    = 256;
  localparam int ADDR_BITS    = 40;
  localparam int TAG_BITS     = 29;
  localparam int SET_BITS     = 7;
  localparam int SETS         = 128;
  localparam int DIR_WAYS     = 8;
  localparam int RLC_WAYS     = 2;
  localparam int CLUSTERS     = 16;
  localparam int SOCKETS      = 8;
  localparam int ENTRY_BITS   = 57;
  localparam int CODE_BITS    = 64;
  localparam int LINE_SLOTS   = 6;
  localparam int MEM_SLOTS    = 5;     // line slots of the memory input, which takes responses only
  localparam int SLOT_BITS    = 3;
  localparam int PORTS        = 3;
  localparam int EGRESS_DEPTH = 14;    // deepest output queue, sets the occupancy width
  localparam int RETIRED_REGS = 4;

  // ------------------------------------------------------------------------
  // Ports and classes
  // ------------------------------------------------------------------------
  localparam logic [1:0] PORT_MESH = 2'd0;
  localparam logic [1:0] PORT_LINK = 2'd1;
  localparam logic [1:0] PORT_MEM  = 2'd2;

  localparam logic CLASS_REQ = 1'b0;
  localparam logic CLASS_RSP = 1'b1;

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------
  localparam logic [4:0] CMD_RD    = 5'h01;
  localparam logic [4:0] CMD_RDX   = 5'h02;
  localparam logic [4:0] CMD_UPG   = 5'h03;
  localparam logic [4:0] CMD_WB    = 5'h04;
  localparam logic [4:0] CMD_INTS  = 5'h05;
  localparam logic [4:0] CMD_INV   = 5'h06;
  localparam logic [4:0] CMD_MRD   = 5'h07;
  localparam logic [4:0] CMD_MWR   = 5'h08;
  localparam logic [4:0] CMD_DATA  = 5'h10;
  localparam logic [4:0] CMD_DATAX = 5'h11;
  localparam logic [4:0] CMD_ACK   = 5'h12;
  localparam logic [4:0] CMD_IDATA = 5'h13;
  localparam logic [4:0] CMD_IACK  = 5'h14;
  localparam logic [4:0] CMD_MDATA = 5'h15;

  // ------------------------------------------------------------------------
  // Header, bit 0 last
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]  reserved;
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
    logic        beat;
    logic        cls;
    logic [4:0]  cmd;
  } header_t;

  // ------------------------------------------------------------------------
  // Address fields
  // ------------------------------------------------------------------------
  function automatic logic [SET_BITS-1:0] addr_set(input logic [ADDR_BITS-1:0] addr);
    return addr[10:4];
  endfunction

  function automatic logic [TAG_BITS-1:0] addr_tag(input logic [ADDR_BITS-1:0] addr);
    return addr[39:11];
  endfunction

  function automatic logic [2:0] addr_home(input logic [ADDR_BITS-1:0] addr);
    return addr[39:37];
  endfunction

  // ------------------------------------------------------------------------
  // Directory and RLC tag entries
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic        inexact;
    logic [7:0]  socket_mask;
    logic [15:0] cluster_mask;
    logic        is_global;
    logic        valid;
    logic        lock;
    logic [28:0] tag;
  } dir_entry_t;

  typedef struct packed {
    logic [7:0]  zero;
    logic        inexact;
    logic [15:0] cluster_mask;
    logic        is_global;
    logic        valid;
    logic        lock;
    logic [28:0] tag;
  } rlc_entry_t;

  // ------------------------------------------------------------------------
  // Egress queues: queue number = port * 2 + class
  // ------------------------------------------------------------------------
  localparam int QUEUES = 6;

  // Output queue depths. A RD, RDX or UPG reserves two headers in the
  // mesh_out and link_out request queues for the 7 cycles to the S6 trim,
  // so those two hold 14. The other queues take one header a request for
  // 8 cycles, rounded up to 10 because the entry banks need an even ring.
  localparam int SHORT_DEPTH = 10;

  function automatic int egress_depth(input int queue);
    return (queue % 2 == int'(CLASS_REQ) && queue / 2 != int'(PORT_MEM)) ? EGRESS_DEPTH : SHORT_DEPTH;
  endfunction

  // Two bits a queue: packets that one issue may add to that queue
  typedef logic [2*QUEUES-1:0] reservation_t;

  // ------------------------------------------------------------------------
  // S1 issue record, arbiter to pipeline
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]           port;
    header_t              header;
    logic [SLOT_BITS-1:0] slot;
    reservation_t         reservation;
  } issue_t;

  // ------------------------------------------------------------------------
  // Packet record, packet generator to egress ports
  // ------------------------------------------------------------------------
  localparam logic [1:0] DATA_NONE = 2'd0;
  localparam logic [1:0] DATA_SLOT = 2'd1;
  localparam logic [1:0] DATA_RLC  = 2'd2;

  typedef struct packed {
    header_t              header;
    logic [1:0]           data_source;
    logic [1:0]           slot_port;
    logic [SLOT_BITS-1:0] slot;
    logic [7:0]           rlc_index;
  } packet_t;

  // ------------------------------------------------------------------------
  // RLC data fill, packet generator to data controller
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]           slot_port;
    logic [SLOT_BITS-1:0] slot;
    logic [7:0]           rlc_index;
  } fill_t;

  // ------------------------------------------------------------------------
  // Error reports and retired ways
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic       uncorrectable;
    logic       array;
    logic [2:0] way;
    logic [6:0] set;
    logic [6:0] syndrome;
  } ecc_report_t;

  typedef struct packed {
    logic       valid;
    logic       array;
    logic [2:0] way;
    logic [6:0] set;
  } retired_t;

  typedef struct packed {
    logic       arm;
    logic       array;
    logic       double_bit;
    logic [5:0] bit_a;
    logic [5:0] bit_b;
  } ecc_inject_t;

endpackage
