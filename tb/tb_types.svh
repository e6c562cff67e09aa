// ============================================================================
// tb_types.svh
// Header layout, commands and testbench utilities
// ============================================================================

// ----------------------------------------------------------------------------
// Packet header
// ----------------------------------------------------------------------------
typedef struct packed {
  bit [2:0]  reserved;
  bit [3:0]  src_cluster;
  bit [2:0]  src_socket;
  bit [5:0]  count;
  bit [15:0] dest;
  bit [7:0]  req_tag;
  bit [3:0]  req_cluster;
  bit [2:0]  req_socket;
  bit [39:0] addr;
  bit        nack;
  bit        has_data;
  bit        beat;
  bit        cls;
  bit [4:0]  cmd;
} header_t;

localparam bit [4:0] CMD_RD    = 5'h01;
localparam bit [4:0] CMD_RDX   = 5'h02;
localparam bit [4:0] CMD_UPG   = 5'h03;
localparam bit [4:0] CMD_WB    = 5'h04;
localparam bit [4:0] CMD_INTS  = 5'h05;
localparam bit [4:0] CMD_INV   = 5'h06;
localparam bit [4:0] CMD_MRD   = 5'h07;
localparam bit [4:0] CMD_MWR   = 5'h08;
localparam bit [4:0] CMD_DATA  = 5'h10;
localparam bit [4:0] CMD_DATAX = 5'h11;
localparam bit [4:0] CMD_ACK   = 5'h12;
localparam bit [4:0] CMD_IDATA = 5'h13;
localparam bit [4:0] CMD_IACK  = 5'h14;
localparam bit [4:0] CMD_MDATA = 5'h15;

localparam int CH_MESH = 0;
localparam int CH_LINK = 1;
localparam int CH_MEM  = 2;

// Headers that each class of an output channel queues
localparam int OUTPUT_HEADERS = 14;

// Agents are numbered 0 to 15 for clusters and 16 + socket for sockets
localparam int SOCKET_AGENT = 16;

// Slice-select bits of every line address, PA[9:6]
localparam bit [3:0] SLICE_BITS = 4'h9;

// Register offsets
localparam bit [11:0] REG_ID          = 12'h000;
localparam bit [11:0] REG_CONTROL     = 12'h004;
localparam bit [11:0] REG_STATUS      = 12'h008;
localparam bit [11:0] REG_IRQ_STATUS  = 12'h010;
localparam bit [11:0] REG_IRQ_ENABLE  = 12'h014;
localparam bit [11:0] REG_ECC_INJECT  = 12'h020;
localparam bit [11:0] REG_ERROR_LOG   = 12'h024;
localparam bit [11:0] REG_CORRECTED   = 12'h030;
localparam bit [11:0] REG_UNCORRECT   = 12'h034;
localparam bit [11:0] REG_STRAY       = 12'h038;
localparam bit [11:0] REG_PROTOCOL    = 12'h03C;
localparam bit [11:0] REG_NACK        = 12'h040;
localparam bit [11:0] REG_RETIRED_0   = 12'h050;

localparam bit [31:0] ID_VALUE = 32'h4146_0100;

localparam int IRQ_CORRECTED     = 0;
localparam int IRQ_UNCORRECTABLE = 1;
localparam int IRQ_STRAY         = 2;
localparam int IRQ_PROTOCOL      = 3;
localparam int IRQ_RETIRE_FULL   = 4;

// ----------------------------------------------------------------------------
// A whole packet as the testbench sees it
// ----------------------------------------------------------------------------
// A packet the slice must discard: a lone beat 1, a beat whose header
// disagrees with the command table, or one on a class its header does not name
localparam int PKT_NORMAL    = 0;
localparam int PKT_LONE_BEAT = 1;
localparam int PKT_MALFORMED = 2;
localparam int PKT_WRONG_CLS = 3;

typedef struct {
  header_t    h;
  bit [511:0] data;
  int         chan;
  longint     t;
  int         special;
} pkt_t;

// ----------------------------------------------------------------------------
// Run-wide state
// ----------------------------------------------------------------------------
longint   now_cycle   = 0;
int       error_count = 0;
bit [2:0] socket_id   = 3'd0;
bit       trace_on    = 1'b0;

function automatic void tb_error(string msg);
  error_count++;
  $display("[%0d] ERROR %s", now_cycle, msg);
endfunction

function automatic void tb_note(string msg);
  if (trace_on)
    $display("[%0d] %s", now_cycle, msg);
endfunction

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------
function automatic bit cmd_class(bit [4:0] cmd);
  return cmd[4];
endfunction

function automatic bit cmd_data(bit [4:0] cmd);
  return cmd == CMD_WB || cmd == CMD_MWR || cmd == CMD_DATA || cmd == CMD_DATAX
      || cmd == CMD_IDATA || cmd == CMD_MDATA;
endfunction

function automatic string cmd_name(bit [4:0] cmd);
  case (cmd)
    CMD_RD:    return "RD";
    CMD_RDX:   return "RDX";
    CMD_UPG:   return "UPG";
    CMD_WB:    return "WB";
    CMD_INTS:  return "INTS";
    CMD_INV:   return "INV";
    CMD_MRD:   return "MRD";
    CMD_MWR:   return "MWR";
    CMD_DATA:  return "DATA";
    CMD_DATAX: return "DATAX";
    CMD_ACK:   return "ACK";
    CMD_IDATA: return "IDATA";
    CMD_IACK:  return "IACK";
    CMD_MDATA: return "MDATA";
    default:   return $sformatf("CMD%0h", cmd);
  endcase
endfunction

function automatic string chan_name(int chan);
  return chan == CH_MESH ? "mesh" : chan == CH_LINK ? "link" : "mem";
endfunction

function automatic string pkt_str(pkt_t p);
  return $sformatf("%s %s%s addr=%h dest=%h req=%0d/%0d/%0d src=%0d/%0d cnt=%0d ver=%0d",
                   chan_name(p.chan), cmd_name(p.h.cmd), p.h.nack ? "-NACK" : "", p.h.addr, p.h.dest,
                   p.h.req_socket, p.h.req_cluster, p.h.req_tag, p.h.src_socket, p.h.src_cluster,
                   p.h.count, p.h.has_data ? p.data[31:0] : 0);
endfunction

// ----------------------------------------------------------------------------
// Addresses
// ----------------------------------------------------------------------------
function automatic bit [39:0] make_addr(bit [2:0] home, int unsigned tag, int unsigned set);
  bit [25:0] tag_bits = tag[25:0];
  bit [6:0]  set_bits = set[6:0];
  return {home, tag_bits, set_bits, SLICE_BITS};
endfunction

function automatic int addr_set(bit [39:0] addr);
  return int'(addr[10:4]);
endfunction

function automatic bit [2:0] addr_home(bit [39:0] addr);
  return addr[39:37];
endfunction

function automatic bit is_home(bit [39:0] addr);
  return addr[39:37] == socket_id;
endfunction

// ----------------------------------------------------------------------------
// Line values
// ----------------------------------------------------------------------------
// Every value written to a line is numbered, and the whole 64-byte line is a
// function of address and number, so a received line both names its version
// and proves itself intact.
function automatic bit [511:0] line_value(bit [39:0] addr, int unsigned version);
  bit [511:0]  d;
  bit [31:0]   x;
  d = '0;
  d[31:0]  = version;
  d[63:32] = addr[31:0];
  d[95:64] = {24'hA5C3E1, addr[39:32]};
  x = addr[31:0] ^ {addr[39:32], 24'h6B43A9} ^ (version * 32'h9E3779B9) ^ 32'h1234_5679;
  for (int i = 3; i < 16; i++) begin
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    d[i*32 +: 32] = x;
  end
  return d;
endfunction

function automatic int unsigned line_version(bit [511:0] d);
  return d[31:0];
endfunction

function automatic bit line_intact(bit [39:0] addr, bit [511:0] d);
  return d == line_value(addr, d[31:0]);
endfunction

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------
// One generator for the whole bench, seeded from +seed, so that a run
// repeats exactly in every simulator
longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

function automatic void random_seed(int seed);
  random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
  if (random_state == 0)
    random_state = 1;
endfunction

function automatic int unsigned random_word();
  random_state = random_state ^ (random_state << 13);
  random_state = random_state ^ (random_state >> 7);
  random_state = random_state ^ (random_state << 17);
  return random_state[47:16];
endfunction

function automatic int unsigned urange(int unsigned lo, int unsigned hi);
  return lo + (random_word() % (hi - lo + 1));
endfunction

function automatic bit chance(int unsigned per_mille);
  return (random_word() % 1000) < per_mille;
endfunction
