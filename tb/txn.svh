// ============================================================================
// txn.svh
// One open transaction on a locked line
// ============================================================================

typedef enum int {S_I, S_LV, S_LI, S_GV, S_GI, S_NOTIN} dstate_e;

typedef struct {
  dstate_e     st;
  bit [15:0]   cm;
  bit [7:0]    sm;
  bit          inexact;
  int          way;
  int unsigned dver;
} entry_t;

// Who started a transaction, and where its responses go
typedef struct {
  int       agent;
  int       chan;
  bit [2:0] socket;
  bit [3:0] cluster;
  bit [7:0] tag;
  bit [2:0] reply_socket;
} requester_t;

localparam int K_HOME_RD    = 0;
localparam int K_HOME_RDX   = 1;
localparam int K_HOME_UPG   = 2;
localparam int K_HOME_EVICT = 3;
localparam int K_RLC_RD     = 4;
localparam int K_RLC_RDX    = 5;
localparam int K_RLC_UPG    = 6;
localparam int K_RLC_INTV   = 7;
localparam int K_RLC_EVICT  = 8;
localparam int K_RLC_RECALL = 9;
localparam int K_RLC_WBFWD  = 10;

class txn;

  int          kind;
  bit [39:0]   addr;
  requester_t  rq;
  bit [4:0]    rcmd;
  dstate_e     start_st;
  bit [15:0]   start_cm;
  bit [7:0]    start_sm;
  bit          start_inexact;

  // Agent whose IDATA carries the line, cleared by its write-back under the
  // lock. An exclusive request at a set without a usable way names its own
  // requester once granted, and holds a link_out header for its WB.
  int          owner;
  bit          no_way;
  bit          link_reserved;

  // Answers still owed
  bit [15:0]   wait_c;
  bit [7:0]    wait_s;
  bit          wait_home;
  bit          wait_mem;
  bit          mem_issued;

  // Data for the requester
  bit          have_data;
  bit          data_sent;
  int unsigned data_ver;

  // RLC data of a line whose entry was lost while this was open
  bit          way_data;
  int unsigned way_ver;

  // Remote home's answer to an RLC request
  bit [4:0]    home_cmd;
  bit          home_nack;

  bit [15:0]   inv_c;
  longint      t_open;
  pkt_t        held[$];

  function new();
    kind          = 0;
    addr          = '0;
    rq            = '{default: 0};
    rcmd          = '0;
    start_st      = S_I;
    start_cm      = '0;
    start_sm      = '0;
    start_inexact = 1'b0;
    owner         = -1;
    no_way        = 1'b0;
    link_reserved = 1'b0;
    wait_c        = '0;
    wait_s        = '0;
    wait_home     = 1'b0;
    wait_mem      = 1'b0;
    mem_issued    = 1'b0;
    have_data     = 1'b0;
    data_sent     = 1'b0;
    data_ver      = 0;
    way_data      = 1'b0;
    way_ver       = 0;
    home_cmd      = '0;
    home_nack     = 1'b0;
    inv_c         = '0;
    t_open        = now_cycle;
  endfunction

  function txn clone();
    txn c = new();
    c.kind       = kind;
    c.addr       = addr;
    c.rq         = rq;
    c.rcmd       = rcmd;
    c.start_st   = start_st;
    c.start_cm   = start_cm;
    c.start_sm   = start_sm;
    c.start_inexact = start_inexact;
    c.owner      = owner;
    c.no_way     = no_way;
    c.link_reserved = link_reserved;
    c.wait_c     = wait_c;
    c.wait_s     = wait_s;
    c.wait_home  = wait_home;
    c.wait_mem   = wait_mem;
    c.mem_issued = mem_issued;
    c.have_data  = have_data;
    c.data_sent  = data_sent;
    c.data_ver   = data_ver;
    c.way_data   = way_data;
    c.way_ver    = way_ver;
    c.home_cmd   = home_cmd;
    c.home_nack  = home_nack;
    c.inv_c      = inv_c;
    c.t_open     = t_open;
    c.held       = held;
    return c;
  endfunction

  function bit answers_in();
    return wait_c == 0 && wait_s == 0 && !wait_home && !wait_mem;
  endfunction

endclass
