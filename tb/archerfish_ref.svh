// ============================================================================
// archerfish_ref.svh
// Transaction-level reference model of the slice
// ============================================================================

localparam int RES_SERVED   = 0;
localparam int RES_NACK     = 1;
localparam int RES_OWNER    = 2;
localparam int RES_RESOURCE = 3;
localparam int RES_HELD     = 4;
localparam int RES_RECALL   = 5;

localparam int RLC_WAYLESS_SLOTS = 2;

typedef struct {
  int         set;
  requester_t rq;
  bit [39:0]  line;
} deferred_t;

typedef struct {
  int         set;
  bit [39:0]  line;
  entry_t     entry;
} written_t;

typedef struct {
  bit [39:0]  line[8];
  bit         used[8];
  bit         retired[8];
  int         rr;
  bit         rr_unknown;
} dset_t;

typedef struct {
  bit [39:0]  line[2];
  bit         used[2];
  bit         retired[2];
  int         lru;
} rset_t;

class archerfish_ref;

  // Home directory
  entry_t     home[bit [39:0]];
  // Per-set state is kept sparse, so that a copy of the model costs only
  // the sets a run touches.
  dset_t      dsets[int];

  // Remote-line cache
  entry_t     rlc[bit [39:0]];
  rset_t      rsets[int];

  // Locked lines, and misses whose victim is not yet seen
  txn         txns[bit [39:0]];
  deferred_t  deferred[$];
  written_t   written[$];
  bit [39:0]  unlocked_line[32];
  longint     unlocked_at[32];
  bit         unlocked_reader[32];
  int         unlocked_next;
  longint     slot_freed_at;

  int         entries;
  bit         decide_resources;
  bit         defer_victims;
  bit         strict;

  // Error correction
  bit         inject_arm;
  bit         inject_array;
  bit         inject_double;
  int         corrupt[int];
  int         fix_key = -1;
  int         fix_array;
  bit         array_written[2];
  int         retired_count;
  bit [31:0]  retired_reg[4];
  int         corrected_count;
  int         uncorrectable_count;
  bit [31:0]  error_log;
  bit [4:0]   irq_seen;

  // Counters
  int         stray_count;
  int         protocol_count;
  int         nack_count;
  int         victim_mismatch;

  function new();
    reset();
  endfunction

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  function void reset();
    home.delete();
    rlc.delete();
    txns.delete();
    deferred.delete();
    written.delete();
    for (int i = 0; i < 32; i++) begin
      unlocked_line[i]   = '0;
      unlocked_at[i]     = -1;
      unlocked_reader[i] = 1'b0;
    end
    unlocked_next = 0;
    slot_freed_at = -1;
    dsets.delete();
    rsets.delete();
    corrupt.delete();
    fix_key             = -1;
    inject_arm          = 1'b0;
    inject_array        = 1'b0;
    inject_double       = 1'b0;
    retired_count       = 0;
    for (int i = 0; i < 4; i++)
      retired_reg[i] = '0;
    corrected_count     = 0;
    uncorrectable_count = 0;
    error_log           = '0;
    irq_seen            = '0;
    stray_count         = 0;
    protocol_count      = 0;
    nack_count          = 0;
    victim_mismatch     = 0;
  endfunction

  function void copy_from(archerfish_ref o);
    home        = o.home;
    dsets       = o.dsets;
    rlc         = o.rlc;
    rsets       = o.rsets;
    txns.delete();
    foreach (o.txns[a])
      txns[a] = o.txns[a].clone();
    deferred            = o.deferred;
    written             = o.written;
    unlocked_line       = o.unlocked_line;
    unlocked_at         = o.unlocked_at;
    unlocked_reader     = o.unlocked_reader;
    unlocked_next       = o.unlocked_next;
    slot_freed_at       = o.slot_freed_at;
    entries             = o.entries;
    decide_resources    = o.decide_resources;
    defer_victims       = o.defer_victims;
    strict              = o.strict;
    inject_arm          = o.inject_arm;
    inject_array        = o.inject_array;
    inject_double       = o.inject_double;
    corrupt             = o.corrupt;
    fix_key             = o.fix_key;
    fix_array           = o.fix_array;
    array_written       = o.array_written;
    retired_count       = o.retired_count;
    retired_reg         = o.retired_reg;
    corrected_count     = o.corrected_count;
    uncorrectable_count = o.uncorrectable_count;
    error_log           = o.error_log;
    irq_seen            = o.irq_seen;
    stray_count         = o.stray_count;
    protocol_count      = o.protocol_count;
    nack_count          = o.nack_count;
    victim_mismatch     = o.victim_mismatch;
  endfunction

  // --------------------------------------------------------------------------
  // Queries
  // --------------------------------------------------------------------------
  function bit locked(bit [39:0] addr);
    return txns.exists(addr);
  endfunction

  // link_out request headers held for the WB of a copy granted at an RLC
  // set without a usable way. Each read holds one from its start until its
  // WB is queued or it ends, and so does its slot.
  function int link_headers_reserved();
    int n = 0;
    foreach (txns[a])
      if (txns[a].link_reserved)
        n++;
    return n;
  endfunction

  function int busy_entries();
    return txns.size() + deferred.size();
  endfunction

  // Requests from clusters and sockets alike leave the last two entries to
  // interventions, which never come through here.
  function int usable_entries(requester_t r);
    return entries - 2;
  endfunction

  // The last releases of a lock, for requests that may have met it
  function bit recently_unlocked(bit [39:0] addr, longint since);
    for (int i = 0; i < 32; i++)
      if (unlocked_line[i] == addr && unlocked_at[i] >= since)
        return 1'b1;
    return 1'b0;
  endfunction

  // A remote line of the set, other than the given one, whose transaction
  // could read an RLC data way of the set and ended since the given cycle
  function bit recently_unlocked_in_set(bit [39:0] addr, longint since);
    for (int i = 0; i < 32; i++)
      if (unlocked_at[i] >= since && unlocked_reader[i] && unlocked_line[i] != addr
          && !is_home(unlocked_line[i]) && addr_set(unlocked_line[i]) == addr_set(addr))
        return 1'b1;
    return 1'b0;
  endfunction

  // A transaction that can still read an RLC data way of its set: one that
  // started on a way, a call-back, or an eviction whose WB reads its
  // victim's way. Reads served without a way and interventions at NOTIN
  // read none.
  function bit reads_rlc_way(txn t);
    if (is_home(t.addr))
      return 1'b0;
    if (t.kind == K_RLC_EVICT)
      return t.start_st == S_LV;
    return t.kind == K_RLC_RECALL || t.start_st != S_NOTIN;
  endfunction

  function bit rlc_set_has_reader(bit [39:0] addr);
    foreach (txns[a])
      if (a != addr && addr_set(a) == addr_set(addr) && reads_rlc_way(txns[a]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Whether an answer is the last one its transaction waits for
  function bit answer_closes(pkt_t p);
    txn t;
    int agent;
    if (!txns.exists(p.h.addr))
      return 1'b0;
    t = txns[p.h.addr];
    if (p.chan == CH_MEM)
      return t.wait_mem && t.wait_c == 0 && t.wait_s == 0 && !t.wait_home;
    if (p.h.cmd != CMD_IDATA && p.h.cmd != CMD_IACK)
      return t.wait_home && t.wait_c == 0 && t.wait_s == 0 && !t.wait_mem;
    agent = answering_agent(p);
    if (t.wait_home || t.wait_mem)
      return 1'b0;
    if (agent < SOCKET_AGENT ? t.wait_c != 16'(1) << agent || t.wait_s != 0
                             : t.wait_s != 8'(1) << (agent - SOCKET_AGENT) || t.wait_c != 0)
      return 1'b0;
    return !((t.kind == K_HOME_RD || t.kind == K_HOME_RDX) && !t.data_sent
             && !(p.h.cmd == CMD_IDATA && idata_carries(t, agent)));
  endfunction

  function bit home_set_full_locked(int set);
    if (home_no_way(set))
      return 1'b0;
    for (int w = 0; w < 8; w++)
      if (!dsets[set].retired[w] && (!dsets[set].used[w] || !txns.exists(dsets[set].line[w])))
        return 1'b0;
    return 1'b1;
  endfunction

  function bit home_no_way(int set);
    for (int w = 0; w < 8; w++)
      if (!dsets[set].retired[w])
        return 1'b0;
    return 1'b1;
  endfunction

  function bit rlc_no_way(int set);
    return rsets[set].retired[0] && rsets[set].retired[1];
  endfunction

  // An LI line, and an LV line with local sharers, are called back and never
  // evicted directly
  function bit rlc_recall_only(bit [39:0] addr);
    entry_t e = rlc_get(addr);
    return e.st == S_LI || (e.st == S_LV && e.cm != 0);
  endfunction

  function bit rlc_set_blocked(int set);
    if (rlc_no_way(set))
      return 1'b0;
    for (int w = 0; w < 2; w++) begin
      if (rsets[set].retired[w])
        continue;
      if (!rsets[set].used[w])
        return 1'b0;
      if (!txns.exists(rsets[set].line[w]) && !rlc_recall_only(rsets[set].line[w]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A full RLC set with a locked way, or one to call back, may refuse a miss
  function bit rlc_set_busy(int set);
    bit busy = 1'b0;
    for (int w = 0; w < 2; w++) begin
      if (rsets[set].retired[w])
        continue;
      if (!rsets[set].used[w])
        return 1'b0;
      if (txns.exists(rsets[set].line[w]) || rlc_recall_only(rsets[set].line[w]))
        busy = 1'b1;
    end
    return busy;
  endfunction

  function bit set_has_deferral(int set);
    foreach (deferred[i])
      if (deferred[i].set == set)
        return 1'b1;
    return 1'b0;
  endfunction

  // Entries are only read after a check that they exist, because a read
  // of a missing key can create it in some simulators.
  function entry_t home_get(bit [39:0] addr);
    entry_t e;
    if (home.exists(addr))
      return home[addr];
    e.st      = S_I;
    e.cm      = 16'h0;
    e.sm      = 8'h00;
    e.inexact = 1'b0;
    e.way     = -1;
    e.dver    = 0;
    return e;
  endfunction

  function entry_t rlc_get(bit [39:0] addr);
    entry_t e;
    if (rlc.exists(addr))
      return rlc[addr];
    e = home_get(40'h0);
    e.st = S_NOTIN;
    return e;
  endfunction

  function dstate_e home_state(bit [39:0] addr);
    return home_get(addr).st;
  endfunction

  function dstate_e rlc_state(bit [39:0] addr);
    return rlc_get(addr).st;
  endfunction

  // --------------------------------------------------------------------------
  // Packets the slice sends
  // --------------------------------------------------------------------------
  function pkt_t blank(int chan);
    pkt_t p;
    p.h    = '0;
    p.data = '0;
    p.chan = chan;
    p.t    = now_cycle;
    p.special = PKT_NORMAL;
    p.h.src_socket = socket_id;
    return p;
  endfunction

  function pkt_t to_requester(requester_t r, bit [4:0] cmd, bit [39:0] addr, bit nack,
                              int unsigned ver);
    pkt_t p = blank(r.chan);
    p.h.cmd         = cmd;
    p.h.cls         = 1'b1;
    p.h.nack        = nack;
    p.h.has_data    = cmd_data(cmd) && !nack;
    p.h.addr        = addr;
    p.h.req_socket  = r.socket;
    p.h.req_cluster = r.cluster;
    p.h.req_tag     = r.tag;
    p.h.dest        = r.chan == CH_MESH ? 16'(1) << r.cluster : 16'(1) << r.reply_socket;
    if (p.h.has_data)
      p.data = line_value(addr, ver);
    return p;
  endfunction

  function pkt_t intervention(int chan, bit [4:0] cmd, bit [39:0] addr, requester_t r,
                              bit [15:0] dest);
    pkt_t p = blank(chan);
    p.h.cmd         = cmd;
    p.h.addr        = addr;
    p.h.req_socket  = r.socket;
    p.h.req_cluster = r.cluster;
    p.h.req_tag     = r.tag;
    p.h.dest        = dest;
    p.h.count       = 6'($countones(dest));
    return p;
  endfunction

  function pkt_t memory_request(bit [4:0] cmd, bit [39:0] addr, requester_t r, int unsigned ver);
    pkt_t p = blank(CH_MEM);
    p.h.cmd         = cmd;
    p.h.has_data    = cmd_data(cmd);
    p.h.addr        = addr;
    p.h.req_socket  = socket_id;
    p.h.req_cluster = r.agent < SOCKET_AGENT ? r.cluster : 4'd0;
    if (p.h.has_data)
      p.data = line_value(addr, ver);
    return p;
  endfunction

  function pkt_t home_request(bit [4:0] cmd, bit [39:0] addr, requester_t r, int unsigned ver);
    pkt_t p = blank(CH_LINK);
    p.h.cmd         = cmd;
    p.h.has_data    = cmd_data(cmd);
    p.h.addr        = addr;
    p.h.req_socket  = socket_id;
    p.h.req_cluster = r.agent >= 0 && r.agent < SOCKET_AGENT ? r.cluster : 4'd0;
    p.h.dest        = 16'(1) << addr_home(addr);
    if (p.h.has_data)
      p.data = line_value(addr, ver);
    return p;
  endfunction

  function pkt_t home_answer(bit [4:0] cmd, bit [39:0] addr, requester_t r, int unsigned ver);
    pkt_t p = blank(CH_LINK);
    p.h.cmd         = cmd;
    p.h.cls         = 1'b1;
    p.h.has_data    = cmd_data(cmd);
    p.h.addr        = addr;
    p.h.req_socket  = r.socket;
    p.h.req_cluster = r.cluster;
    p.h.req_tag     = r.tag;
    p.h.dest        = 16'(1) << r.reply_socket;
    if (p.h.has_data)
      p.data = line_value(addr, ver);
    return p;
  endfunction

  // INTS or INV to the clusters and sockets of two masks, one packet per channel
  function void send_interventions(ref pkt_t outs[$], input bit [4:0] cmd, bit [39:0] addr,
                                   requester_t r, bit [15:0] clusters, bit [7:0] sockets);
    if (clusters != 0)
      outs.push_back(intervention(CH_MESH, cmd, addr, r, clusters));
    if (sockets != 0)
      outs.push_back(intervention(CH_LINK, cmd, addr, r, {8'h00, sockets}));
  endfunction

  function requester_t requester_of(pkt_t p);
    requester_t r;
    r.tag     = p.h.req_tag;
    r.cluster = p.h.req_cluster;
    if (p.chan == CH_MESH) begin
      r.agent        = p.h.req_cluster;
      r.chan         = CH_MESH;
      r.socket       = socket_id;
      r.reply_socket = socket_id;
    end else begin
      r.agent        = SOCKET_AGENT + p.h.req_socket;
      r.chan         = CH_LINK;
      r.socket       = p.h.req_socket;
      r.reply_socket = p.h.req_socket;
    end
    return r;
  endfunction

  // A remote home's intervention: answers echo its fields and go back to it
  function requester_t home_requester(pkt_t p);
    requester_t r;
    r.agent        = -1;
    r.chan         = CH_LINK;
    r.socket       = p.h.req_socket;
    r.cluster      = p.h.req_cluster;
    r.tag          = p.h.req_tag;
    r.reply_socket = addr_home(p.h.addr);
    return r;
  endfunction

  function bit [15:0] cluster_bit(requester_t r);
    return r.agent >= 0 && r.agent < SOCKET_AGENT ? 16'(1) << r.agent : 16'h0;
  endfunction

  function bit [7:0] socket_bit(requester_t r);
    return r.agent >= SOCKET_AGENT ? 8'(1) << (r.agent - SOCKET_AGENT) : 8'h0;
  endfunction

  function bit [7:0] other_sockets();
    return 8'hFF & ~(8'(1) << socket_id);
  endfunction

  // --------------------------------------------------------------------------
  // Locks
  // --------------------------------------------------------------------------
  // The owner is the one cluster of an exact LI entry, or the one socket of
  // an exact GI entry at the home. An inexact entry or a NOTIN line names
  // none, and no IDATA then carries the line.
  function void lock(txn t);
    t.owner = -1;
    if (!t.start_inexact && t.start_st == S_LI && $countones(t.start_cm) == 1)
      t.owner = $clog2(t.start_cm);
    if (!t.start_inexact && t.start_st == S_GI && is_home(t.addr) && $countones(t.start_sm) == 1)
      t.owner = SOCKET_AGENT + $clog2(t.start_sm);
    txns[t.addr] = t;
  endfunction

  // --------------------------------------------------------------------------
  // Error correction
  // --------------------------------------------------------------------------
  function void entry_write(int array, int set, int way);
    int key = array * 1024 + set * 8 + way;
    if (way < 0)
      return;
    array_written[array] = 1'b1;
    if (inject_arm && int'(inject_array) == array) begin
      corrupt[key] = inject_double ? 2 : 1;
      inject_arm = 1'b0;
      if (trace_on)
        tb_note($sformatf("model: error stored in array %0d set %0d way %0d", array, set, way));
    end else if (corrupt.exists(key)) begin
      corrupt.delete(key);
    end
  endfunction

  // A corrected entry is rewritten only by a request that writes no way of
  // its array, so the decision waits until that request has been applied
  function void settle_correction();
    if (fix_key >= 0 && !array_written[fix_array] && corrupt.exists(fix_key) && corrupt[fix_key] == 1)
      corrupt.delete(fix_key);
    fix_key = -1;
  endfunction

  function void read_set(int array, int set);
    int ways   = array == 0 ? 8 : 2;
    bit logged = 1'b0;
    settle_correction();
    array_written = '{1'b0, 1'b0};
    if (corrupt.size() == 0)
      return;
    for (int w = 0; w < ways; w++) begin
      int key = array * 1024 + set * 8 + w;
      int kind;
      if (!corrupt.exists(key))
        continue;
      kind = corrupt[key];

      // Only the lowest way is logged and counted, but every way with a
      // two-bit error is unusable on this read
      if (logged) begin
        if (kind == 2)
          retire_way(array, set, w);
        continue;
      end
      logged = 1'b1;
      if (kind == 1) begin
        fix_key   = key;
        fix_array = array;
        if (corrected_count < 65535)
          corrected_count++;
        error_log = {19'h0, 7'(set), 3'(w), 1'(array), 1'b0, 1'b1};
        irq_seen[IRQ_CORRECTED] = 1'b1;
      end else begin
        if (uncorrectable_count < 65535)
          uncorrectable_count++;
        error_log = {19'h0, 7'(set), 3'(w), 1'(array), 1'b1, 1'b1};
        irq_seen[IRQ_UNCORRECTABLE] = 1'b1;
        if (retired_count < 4) begin
          retired_reg[retired_count] = {20'h0, 7'(set), 3'(w), 1'(array), 1'b1};
          retired_count++;
          corrupt.delete(key);
        end else begin
          irq_seen[IRQ_RETIRE_FULL] = 1'b1;
        end
        retire_way(array, set, w);
      end
    end
  endfunction

  // The entry's line is lost with its state; its copies stay where they are
  function void retire_way(int array, int set, int way);
    if (array == 0) begin
      if (dsets[set].used[way])
        home.delete(dsets[set].line[way]);
      dsets[set].used[way]    = 1'b0;
      dsets[set].retired[way] = 1'b1;
    end else begin
      // An open transaction of the line still reads its way's RLC data
      if (rsets[set].used[way] && txns.exists(rsets[set].line[way])) begin
        txns[rsets[set].line[way]].way_data = 1'b1;
        txns[rsets[set].line[way]].way_ver  = rlc[rsets[set].line[way]].dver;
      end
      if (rsets[set].used[way])
        rlc.delete(rsets[set].line[way]);
      rsets[set].used[way]    = 1'b0;
      rsets[set].retired[way] = 1'b1;
    end
  endfunction

  function bit set_has_retired(int array, int set);
    int ways = array == 0 ? 8 : 2;
    for (int w = 0; w < ways; w++)
      if (array == 0 ? dsets[set].retired[w] : rsets[set].retired[w])
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Final states
  // --------------------------------------------------------------------------
  function entry_t exclusive(entry_t e, requester_t r);
    if (r.agent < SOCKET_AGENT) begin
      e.st = S_LI;
      e.cm = cluster_bit(r);
      e.sm = 8'h00;
    end else begin
      e.st = S_GI;
      e.cm = 16'h0;
      e.sm = socket_bit(r);
    end
    e.inexact = 1'b0;
    return e;
  endfunction

  function entry_t shared(entry_t e, requester_t r);
    e.cm = e.cm | cluster_bit(r);
    e.sm = e.sm | socket_bit(r);
    e.st = e.sm != 0 ? S_GV : S_LV;
    return e;
  endfunction

  function bit home_owner(entry_t e, requester_t r);
    if (e.inexact)
      return 1'b0;
    if (e.st == S_LI)
      return e.cm == cluster_bit(r) && e.cm != 0;
    if (e.st == S_GI)
      return e.sm == socket_bit(r) && e.sm != 0;
    return 1'b0;
  endfunction

  // An inexact entry's masks name no sharer for certain, so its UPG is
  // served as one from a non-sharer
  function bit home_sharer(entry_t e, requester_t r);
    return !e.inexact && (e.st == S_LV || e.st == S_GV)
           && ((e.cm & cluster_bit(r)) != 0 || (e.sm & socket_bit(r)) != 0);
  endfunction

  // --------------------------------------------------------------------------
  // Directory allocation
  // --------------------------------------------------------------------------
  // A way left I keeps its tag, and a request for that line hits it in I
  // with an exact entry
  function int idle_way(int set, bit [39:0] addr);
    for (int w = 0; w < 8; w++)
      if (!dsets[set].retired[w] && !dsets[set].used[w] && dsets[set].line[w] == addr)
        return w;
    return -1;
  endfunction

  // Returns 0 for a free way, 1 for an eviction, 2 for a deferred victim,
  // 3 when every usable way is locked and 5 when no way is usable.
  function int plan_home(int set, bit [39:0] hint, bit use_hint, output int way,
                         output bit [39:0] victim);
    int rule_way;
    int count;
    way      = -1;
    victim   = '0;
    rule_way = -1;
    count    = 0;
    if (home_no_way(set))
      return 5;
    for (int w = 0; w < 8; w++)
      if (!dsets[set].retired[w] && !dsets[set].used[w]) begin
        way = w;
        return 0;
      end
    for (int i = 0; i < 8; i++) begin
      int w = (dsets[set].rr + i) % 8;
      if (!dsets[set].retired[w] && dsets[set].used[w] && !txns.exists(dsets[set].line[w])) begin
        count++;
        if (rule_way < 0)
          rule_way = w;
        if (use_hint && dsets[set].line[w] == hint)
          way = w;
      end
    end
    if (rule_way < 0)
      return 3;
    if (way < 0 && defer_victims && (count > 1 || set_has_deferral(set))
        && (!strict || dsets[set].rr_unknown))
      return 2;
    if (way < 0) begin
      way = rule_way;
    end else if (way != rule_way) begin
      victim_mismatch++;
      if (strict && !dsets[set].rr_unknown)
        tb_error($sformatf("victim in set %0d is way %0d, round robin names way %0d", set, way, rule_way));
    end
    victim = dsets[set].line[way];
    return 1;
  endfunction

  function void evict_home(bit [39:0] victim, requester_t r, ref pkt_t outs[$]);
    entry_t v = home[victim];
    txn t = new();
    bit [15:0] clusters = v.inexact ? 16'hFFFF : v.cm;
    bit [7:0]  sockets  = v.inexact ? other_sockets() : v.sm;
    t.kind     = K_HOME_EVICT;
    t.addr     = victim;
    t.rq       = r;
    t.rcmd     = CMD_INV;
    t.start_st = v.st;
    t.start_cm = v.cm;
    t.start_sm = v.sm;
    t.start_inexact = v.inexact;
    t.wait_c   = clusters;
    t.wait_s   = sockets;
    t.t_open   = now_cycle;
    send_interventions(outs, CMD_INV, victim, r, clusters, sockets);
    home.delete(victim);
    lock(t);
    if (trace_on)
      tb_note($sformatf("model: evict home %h", victim));
  endfunction

  // An owner's WB to a line of a set whose miss has not shown its victim
  // may have come in behind that miss, which then evicted the line and took
  // the WB under the lock. The entry is kept until the victim shows.
  function int written_line(bit [39:0] addr);
    foreach (written[n])
      if (written[n].line == addr)
        return n;
    return -1;
  endfunction

  function bit restore_written(bit [39:0] addr);
    int n = written_line(addr);
    int set = addr_set(addr);
    if (n < 0 || written[n].entry.way < 0 || dsets[set].used[written[n].entry.way])
      return 1'b0;
    home[addr] = written[n].entry;
    dsets[set].line[written[n].entry.way] = addr;
    dsets[set].used[written[n].entry.way] = 1'b1;
    return 1'b1;
  endfunction

  // A deferred victim becomes known from its first invalidation
  function bit resolve_victim(pkt_t p, ref pkt_t outs[$]);
    int set = addr_set(p.h.addr);
    bit late_wb = 1'b0;
    for (int i = 0; i < deferred.size(); i++) begin
      deferred_t d = deferred[i];
      if (d.set != set || d.rq.tag != p.h.req_tag || d.rq.cluster != p.h.req_cluster
          || d.rq.socket != p.h.req_socket)
        continue;
      if (txns.exists(p.h.addr))
        continue;
      if (!home.exists(p.h.addr) && restore_written(p.h.addr))
        late_wb = 1'b1;
      if (!home.exists(p.h.addr) || home_get(p.h.addr).way < 0)
        continue;
      begin
        int way = home[p.h.addr].way;
        deferred.delete(i);
        dsets[set].rr_unknown = 1'b1;
        evict_home(p.h.addr, d.rq, outs);
        if (late_wb) begin
          txns[p.h.addr].owner = -1;
          written.delete(written_line(p.h.addr));
        end
        if (!set_has_deferral(set))
          for (int n = written.size() - 1; n >= 0; n--)
            if (written[n].set == set)
              written.delete(n);
        dsets[set].line[way] = d.line;
        dsets[set].used[way] = 1'b1;
        dsets[set].rr = (way + 1) % 8;
        if (home.exists(d.line))
          home[d.line].way = way;
        entry_write(0, set, way);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // RLC allocation
  // --------------------------------------------------------------------------
  // Returns 0 for a free way, 1 for an eviction, 4 for a recall, 3 when
  // every usable way is locked and 5 when no way is usable.
  function int plan_rlc(int set, bit [39:0] hint, bit use_hint, output int way,
                        output bit [39:0] victim);
    int cands[$];
    int recalls[$];
    way    = -1;
    victim = '0;
    if (rlc_no_way(set))
      return 5;
    for (int w = 0; w < 2; w++) begin
      if (rsets[set].retired[w])
        continue;
      if (!rsets[set].used[w]) begin
        way = w;
        return 0;
      end
      if (!txns.exists(rsets[set].line[w]) && rlc_get(rsets[set].line[w]).st == S_GI
          && rlc_get(rsets[set].line[w]).cm == 0) begin
        way = w;
        return 0;
      end
    end
    for (int w = 0; w < 2; w++) begin
      if (rsets[set].retired[w] || !rsets[set].used[w] || txns.exists(rsets[set].line[w]))
        continue;
      if (rlc_recall_only(rsets[set].line[w]))
        recalls.push_back(w);
      else
        cands.push_back(w);
    end
    if (cands.size() == 0 && recalls.size() == 0)
      return 3;
    if (cands.size() == 0) begin
      way = recalls[0];
      if (recalls.size() == 2)
        way = rsets[set].lru == 0 ? 1 : 0;
      if (use_hint)
        foreach (recalls[i])
          if (rsets[set].line[recalls[i]] == hint)
            way = recalls[i];
      victim = rsets[set].line[way];
      return 4;
    end
    way = cands[0];
    if (cands.size() == 2) begin
      int rule_way = rsets[set].lru == 0 ? 1 : 0;
      way = rule_way;
      if (use_hint)
        foreach (cands[i])
          if (rsets[set].line[cands[i]] == hint)
            way = cands[i];
      if (way != rule_way) begin
        victim_mismatch++;
        if (strict)
          tb_error($sformatf("RLC victim in set %0d is way %0d, LRU names way %0d", set, way, rule_way));
      end
    end
    victim = rsets[set].line[way];
    return 1;
  endfunction

  function void evict_rlc(bit [39:0] victim, requester_t r, ref pkt_t outs[$]);
    entry_t v = rlc[victim];
    txn t;
    rlc.delete(victim);
    if (v.cm == 0 && v.st != S_LV)
      return;
    t = new();
    t.kind     = K_RLC_EVICT;
    t.addr     = victim;
    t.rq       = r;
    t.rcmd     = CMD_INV;
    t.start_st = v.st;
    t.start_cm = v.cm;
    t.start_sm = v.sm;
    t.start_inexact = v.inexact;
    t.wait_c   = v.cm;
    t.t_open   = now_cycle;
    send_interventions(outs, CMD_INV, victim, r, v.cm, 8'h00);
    if (v.st == S_LV) begin
      t.wait_home = 1'b1;
      outs.push_back(home_request(CMD_WB, victim, r, v.dver));
    end
    lock(t);
    if (trace_on)
      tb_note($sformatf("model: evict RLC %h", victim));
  endfunction

  function void use_way(int set, int way);
    if (way >= 0)
      rsets[set].lru = way;
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  function int serve(pkt_t p, ref pkt_t outs[$], input bit [39:0] hint, input bit use_hint);
    if (p.chan == CH_LINK && (p.h.cmd == CMD_INTS || p.h.cmd == CMD_INV))
      return serve_intervention(p, outs);
    if (is_home(p.h.addr))
      return serve_home(p, outs, hint, use_hint);
    return serve_rlc(p, outs, hint, use_hint);
  endfunction

  function int refuse(pkt_t p, ref pkt_t outs[$], input requester_t r, input int result);
    outs.push_back(to_requester(r, p.h.cmd, p.h.addr, 1'b1, 0));
    if (nack_count < 65535)
      nack_count++;
    if (result == RES_OWNER) begin
      if (protocol_count < 65535)
        protocol_count++;
      irq_seen[IRQ_PROTOCOL] = 1'b1;
    end
    return result;
  endfunction

  function int serve_home(pkt_t p, ref pkt_t outs[$], input bit [39:0] hint, input bit use_hint);
    bit [39:0]  a   = p.h.addr;
    int         set = addr_set(a);
    requester_t r   = requester_of(p);
    bit [4:0]   cmd = p.h.cmd;
    entry_t     e;
    txn         t;
    bit [15:0]  other_c;
    bit [7:0]   other_s;
    int         need;
    int         plan;
    int         way;
    int         idle;
    bit [39:0]  victim;

    read_set(0, set);

    if (txns.exists(a)) begin
      if (cmd == CMD_WB)
        return write_back_locked(p, r, outs);
      return refuse(p, outs, r, RES_NACK);
    end

    if (cmd == CMD_WB) begin
      if (home.exists(a) && home_owner(home_get(a), r)) begin
        outs.push_back(memory_request(CMD_MWR, a, r, line_version(p.data)));
        outs.push_back(to_requester(r, CMD_ACK, a, 1'b0, 0));
        if (written_line(a) >= 0)
          written.delete(written_line(a));
        if (set_has_deferral(set)) begin
          written_t w;
          w.set   = set;
          w.line  = a;
          w.entry = home[a];
          written.push_back(w);
        end
        way = home[a].way;
        home.delete(a);
        if (way >= 0) begin
          dsets[set].used[way] = 1'b0;
          entry_write(0, set, way);
        end
      end else begin
        outs.push_back(to_requester(r, CMD_ACK, a, 1'b0, 0));
      end
      return RES_SERVED;
    end

    if (home.exists(a) && home_owner(home_get(a), r))
      return refuse(p, outs, r, RES_OWNER);

    // Upgrade by the sole sharer
    if (home.exists(a) && cmd == CMD_UPG && home_sharer(home_get(a), r)) begin
      e = home_get(a);
      other_c = (e.inexact ? 16'hFFFF : e.cm) & ~cluster_bit(r);
      other_s = (e.inexact ? other_sockets() : e.sm) & ~socket_bit(r);
      if (other_c == 0 && other_s == 0) begin
        outs.push_back(to_requester(r, CMD_ACK, a, 1'b0, 0));
        home[a] = exclusive(e, r);
        entry_write(0, set, e.way);
        return RES_SERVED;
      end
    end

    // Everything else opens a transaction, and a miss that evicts opens two
    need = 1;
    plan = 0;
    way  = home_get(a).way;
    idle = home.exists(a) ? -1 : idle_way(set, a);
    if (idle >= 0) begin
      way = idle;
    end else if (!home.exists(a)) begin
      plan = plan_home(set, hint, use_hint, way, victim);
      if (plan == 3)
        return refuse(p, outs, r, RES_RESOURCE);
      if (plan == 5)
        return serve_home_without_way(p, outs, r);
      if (plan != 0)
        need = 2;
    end
    if (decide_resources && busy_entries() + need > usable_entries(r))
      return refuse(p, outs, r, RES_RESOURCE);

    if (!home.exists(a)) begin
      if (plan == 1)
        evict_home(victim, r, outs);
      if (plan == 2) begin
        deferred_t d;
        d.set  = set;
        d.rq   = r;
        d.line = a;
        deferred.push_back(d);
        way = -1;
      end else begin
        if (plan == 1)
          dsets[set].rr = (way + 1) % 8;
        dsets[set].line[way] = a;
        dsets[set].used[way] = 1'b1;
      end
      e.way  = way;
      e.dver = 0;
      if (set_has_retired(0, set) && idle < 0) begin
        e.st      = S_GI;
        e.cm      = 16'hFFFF;
        e.sm      = other_sockets();
        e.inexact = 1'b1;
      end else begin
        e.st      = S_I;
        e.cm      = 16'h0;
        e.sm      = 8'h00;
        e.inexact = 1'b0;
      end
      home[a] = e;
    end
    e = home[a];

    t = new();
    t.addr     = a;
    t.rq       = r;
    t.rcmd     = cmd;
    t.start_st = e.st;
    t.start_cm = e.cm;
    t.start_sm = e.sm;
    t.start_inexact = e.inexact;
    t.t_open   = now_cycle;
    other_c = e.cm & ~cluster_bit(r);
    other_s = e.sm & ~socket_bit(r);
    if (cmd == CMD_RD) begin
      t.kind = K_HOME_RD;
      if (e.st == S_LI || e.st == S_GI) begin
        t.wait_c = other_c;
        t.wait_s = other_s;
        send_interventions(outs, CMD_INTS, a, r, other_c, other_s);
      end
    end else begin
      t.kind = cmd == CMD_UPG && home_sharer(e, r) ? K_HOME_UPG : K_HOME_RDX;
      if (e.st != S_I) begin
        t.wait_c = other_c;
        t.wait_s = other_s;
        send_interventions(outs, CMD_INV, a, r, other_c, other_s);
      end
    end
    if (t.answers_in()) begin
      t.wait_mem   = 1'b1;
      t.mem_issued = 1'b1;
      outs.push_back(memory_request(CMD_MRD, a, r, 0));
    end
    lock(t);
    entry_write(0, set, e.way);
    return RES_SERVED;
  endfunction

  // A miss in a set with no usable way takes a transient entry only, and
  // the line is never stored. A RD asks every other agent and reads memory
  // at its last answer. An exclusive request asks the requester too, which
  // holds its answer until its DATAX, so that answer is the last one and
  // returns the copy within the transaction.
  function int serve_home_without_way(pkt_t p, ref pkt_t outs[$], input requester_t r);
    txn        t;
    bit [15:0] other_c = 16'hFFFF & ~cluster_bit(r);
    bit [7:0]  other_s = other_sockets() & ~socket_bit(r);
    if (decide_resources && busy_entries() + 1 > usable_entries(r))
      return refuse(p, outs, r, RES_RESOURCE);
    t = new();
    t.kind     = p.h.cmd == CMD_RD ? K_HOME_RD : K_HOME_RDX;
    t.addr     = p.h.addr;
    t.rq       = r;
    t.rcmd     = p.h.cmd;
    t.start_st = S_GI;
    t.start_cm = 16'hFFFF;
    t.start_sm = other_sockets();
    t.start_inexact = 1'b1;
    t.t_open   = now_cycle;
    if (p.h.cmd != CMD_RD) begin
      other_c = 16'hFFFF;
      other_s = other_sockets();
    end
    t.wait_c   = other_c;
    t.wait_s   = other_s;
    send_interventions(outs, p.h.cmd == CMD_RD ? CMD_INTS : CMD_INV, p.h.addr, r, other_c, other_s);
    lock(t);
    t.no_way = 1'b1;
    return RES_SERVED;
  endfunction

  function int serve_rlc(pkt_t p, ref pkt_t outs[$], input bit [39:0] hint, input bit use_hint);
    bit [39:0]  a   = p.h.addr;
    int         set = addr_set(a);
    requester_t r   = requester_of(p);
    bit [4:0]   cmd = p.h.cmd;
    entry_t     e;
    txn         t;
    bit [15:0]  others;
    bit         sharer;
    int         need;
    int         plan;
    int         way;
    bit [39:0]  victim;

    read_set(1, set);

    if (txns.exists(a)) begin
      if (cmd == CMD_WB)
        return write_back_locked(p, r, outs);
      return refuse(p, outs, r, RES_NACK);
    end

    if (cmd == CMD_WB) begin
      if (rlc_get(a).st == S_LI && rlc_get(a).cm == cluster_bit(r)) begin
        rlc[a].dver = line_version(p.data);
        rlc[a].st   = S_LV;
        rlc[a].cm   = 16'h0;
        outs.push_back(to_requester(r, CMD_ACK, a, 1'b0, 0));
        entry_write(1, set, rlc[a].way);
      end else begin
        outs.push_back(to_requester(r, CMD_ACK, a, 1'b0, 0));
      end
      return RES_SERVED;
    end

    e = rlc_get(a);
    if (e.st == S_LI && e.cm == cluster_bit(r) && !e.inexact)
      return refuse(p, outs, r, RES_OWNER);

    // Hits that need no transaction
    if (rlc.exists(a)) begin
      e      = rlc[a];
      others = e.cm & ~cluster_bit(r);
      sharer = !e.inexact && (e.st == S_LV || e.st == S_GV) && (e.cm & cluster_bit(r)) != 0;
      if (cmd == CMD_RD && (e.st == S_LV || e.st == S_GV)) begin
        outs.push_back(to_requester(r, CMD_DATA, a, 1'b0, e.dver));
        rlc[a].cm = e.cm | cluster_bit(r);
        use_way(set, e.way);
        if (rlc[a].cm != e.cm)
          entry_write(1, set, e.way);
        return RES_SERVED;
      end
      if (e.st == S_LV && others == 0 && cmd != CMD_RD) begin
        outs.push_back(to_requester(r, sharer && cmd == CMD_UPG ? CMD_ACK : CMD_DATAX, a, 1'b0, e.dver));
        rlc[a] = exclusive(e, r);
        use_way(set, e.way);
        entry_write(1, set, e.way);
        return RES_SERVED;
      end
    end

    // Allocation of a line that is not present
    need = 1;
    plan = 0;
    if (!rlc.exists(a)) begin
      plan = plan_rlc(set, hint, use_hint, way, victim);
      if (plan == 3)
        return refuse(p, outs, r, RES_RESOURCE);
      if (plan == 5)
        return serve_rlc_without_way(p, outs, r);
      if (plan == 4) begin
        if (decide_resources && busy_entries() + 1 > usable_entries(r))
          return refuse(p, outs, r, RES_RESOURCE);
        recall(victim, r, outs);
        return refuse(p, outs, r, RES_RECALL);
      end
      if (plan == 1 && (rlc_get(victim).cm != 0 || rlc_get(victim).st == S_LV))
        need = 2;
    end
    if (decide_resources && busy_entries() + need > usable_entries(r))
      return refuse(p, outs, r, RES_RESOURCE);

    if (!rlc.exists(a)) begin
      if (plan == 1)
        evict_rlc(victim, r, outs);
      else if (rsets[set].used[way])
        rlc.delete(rsets[set].line[way]);
      rsets[set].line[way] = a;
      rsets[set].used[way] = 1'b1;
      e.way  = way;
      e.dver = 0;
      e.sm   = 8'h00;
      e.st   = S_GI;
      if (set_has_retired(1, set)) begin
        e.cm      = 16'hFFFF;
        e.inexact = 1'b1;
      end else begin
        e.cm      = 16'h0;
        e.inexact = 1'b0;
      end
      rlc[a] = e;
    end
    e = rlc[a];
    use_way(set, e.way);
    others = e.cm & ~cluster_bit(r);
    sharer = !e.inexact && (e.st == S_LV || e.st == S_GV) && (e.cm & cluster_bit(r)) != 0;

    t = new();
    t.addr     = a;
    t.rq       = r;
    t.rcmd     = cmd;
    t.start_st = e.st;
    t.start_cm = e.cm;
    t.start_sm = e.sm;
    t.start_inexact = e.inexact;
    t.t_open   = now_cycle;
    if (cmd == CMD_RD) begin
      t.kind = K_RLC_RD;
      if (e.st == S_LI) begin
        t.wait_c = others;
        send_interventions(outs, CMD_INTS, a, r, others, 8'h00);
      end else begin
        t.wait_home = 1'b1;
        outs.push_back(home_request(CMD_RD, a, r, 0));
      end
    end else begin
      t.kind   = sharer && cmd == CMD_UPG ? K_RLC_UPG : K_RLC_RDX;
      t.wait_c = others;
      t.inv_c  = others;
      send_interventions(outs, CMD_INV, a, r, others, 8'h00);
      if (e.st == S_GV)
        outs.push_back(home_request(CMD_UPG, a, r, 0));
      if (e.st == S_GI)
        outs.push_back(home_request(CMD_RDX, a, r, 0));
      t.wait_home = e.st == S_GV || e.st == S_GI;
    end
    lock(t);
    entry_write(1, set, e.way);
    return RES_SERVED;
  endfunction

  // A set with no usable way leaves the line NOTIN. A read goes to the
  // home, and its DATA is passed on. An exclusive request also sends INV to
  // every cluster, the requester included, whose answer then returns the
  // copy to the home as a WB.
  function int serve_rlc_without_way(pkt_t p, ref pkt_t outs[$], input requester_t r);
    txn t;

    // Two exclusive reads without a way at a time, each with its own data
    // way to park the home's line in
    if (p.h.cmd != CMD_RD && link_headers_reserved() >= RLC_WAYLESS_SLOTS)
      return refuse(p, outs, r, RES_RESOURCE);

    // The home's line parked in a slot's way would reach an older
    // transaction of the set that reads that way at its end
    if (p.h.cmd != CMD_RD && rlc_set_has_reader(p.h.addr))
      return refuse(p, outs, r, RES_RESOURCE);
    if (decide_resources && busy_entries() + 1 > usable_entries(r))
      return refuse(p, outs, r, RES_RESOURCE);
    t = new();
    t.addr      = p.h.addr;
    t.rq        = r;
    t.rcmd      = p.h.cmd;
    t.start_st  = S_NOTIN;
    t.wait_home = 1'b1;
    t.t_open    = now_cycle;
    if (p.h.cmd == CMD_RD) begin
      t.kind = K_RLC_RD;
      outs.push_back(home_request(CMD_RD, p.h.addr, r, 0));
    end else begin
      t.kind   = K_RLC_RDX;
      t.wait_c = 16'hFFFF;
      t.inv_c  = 16'hFFFF;
      t.link_reserved = 1'b1;
      send_interventions(outs, CMD_INV, p.h.addr, r, 16'hFFFF, 8'h00);
      outs.push_back(home_request(CMD_RDX, p.h.addr, r, 0));
    end
    lock(t);
    t.no_way = p.h.cmd != CMD_RD;
    return RES_SERVED;
  endfunction

  // INTS to the owner of an LI line, or INV to the sharers of an LV line
  function void recall(bit [39:0] line, requester_t r, ref pkt_t outs[$]);
    entry_t e = rlc_get(line);
    txn     t = new();
    t.kind     = K_RLC_RECALL;
    t.addr     = line;
    t.rq       = r;
    t.rcmd     = e.st == S_LI ? CMD_INTS : CMD_INV;
    t.start_st = e.st;
    t.start_cm = e.cm;
    t.wait_c   = e.cm;
    t.t_open   = now_cycle;
    send_interventions(outs, t.rcmd, line, r, e.cm, 8'h00);
    lock(t);
    if (trace_on)
      tb_note($sformatf("model: recall RLC %h", line));
  endfunction

  // INTS or INV from a remote home for a line this RLC may hold
  function int serve_intervention(pkt_t p, ref pkt_t outs[$]);
    bit [39:0]  a   = p.h.addr;
    int         set = addr_set(a);
    requester_t r   = home_requester(p);
    bit [4:0]   cmd = p.h.cmd;
    entry_t     e;
    txn         t;

    read_set(1, set);

    if (txns.exists(a)) begin
      txns[a].held.push_back(p);
      return RES_HELD;
    end

    t = new();
    t.kind     = K_RLC_INTV;
    t.addr     = a;
    t.rq       = r;
    t.rcmd     = cmd;
    t.t_open   = now_cycle;

    // An intervention is never refused. It waits for an entry in the slice,
    // which the model does not time, so it is served here at once.
    if (!rlc.exists(a)) begin
      t.start_st = S_NOTIN;
      t.wait_c   = 16'hFFFF;
      send_interventions(outs, cmd, a, r, 16'hFFFF, 8'h00);
      lock(t);
      return RES_SERVED;
    end

    e = rlc[a];
    t.start_st = e.st;
    t.start_cm = e.cm;
    t.start_sm = e.sm;
    t.start_inexact = e.inexact;

    // An inexact entry sends the command itself to every cluster of its
    // mask first, counted, as at NOTIN
    if (!e.inexact || e.cm == 0) begin
      case (e.st)
        S_LV, S_GV: begin
          if (cmd == CMD_INTS || e.cm == 0) begin
            outs.push_back(home_answer(e.st == S_LV ? CMD_IDATA : CMD_IACK, a, r, e.dver));
            rlc[a].st = cmd == CMD_INTS ? S_GV : S_GI;
            if (cmd == CMD_INV)
              rlc[a].cm = 16'h0;
            entry_write(1, set, e.way);
            return RES_SERVED;
          end
        end
        S_GI: begin
          outs.push_back(home_answer(CMD_IACK, a, r, 0));
          return RES_SERVED;
        end
        default: ;
      endcase
    end
    t.wait_c = e.cm;
    send_interventions(outs, e.st == S_LI || e.inexact ? cmd : CMD_INV, a, r, e.cm, 8'h00);
    lock(t);
    entry_write(1, set, e.way);
    return RES_SERVED;
  endfunction

  // --------------------------------------------------------------------------
  // Write-back to a locked line
  // --------------------------------------------------------------------------
  // Only the owner named at the lock may write back under it. A write-back
  // from an earlier owner arrives after its data went out as IDATA, is
  // stale, and is acknowledged and dropped. The owner's own later IDATA
  // comes from the copy kept for this write-back and no longer carries the
  // line.
  function int write_back_locked(pkt_t p, requester_t r, ref pkt_t outs[$]);
    bit [39:0]   a = p.h.addr;
    txn          t = txns[a];
    int unsigned v = line_version(p.data);

    // The RLC has no way to write the named owner's line to, at a set
    // without a usable way or after the line's way took an uncorrectable
    // error, so the owner keeps its copy and answers with it
    if (!is_home(a) && !rlc.exists(a) && t.owner >= 0 && t.owner == r.agent)
      return refuse(p, outs, r, RES_NACK);

    outs.push_back(to_requester(r, CMD_ACK, a, 1'b0, 0));
    if (t.owner < 0 || t.owner != r.agent)
      return RES_SERVED;
    t.owner = -1;
    if (is_home(a)) begin
      outs.push_back(memory_request(CMD_MWR, a, r, v));
    end else if (rlc.exists(a)) begin
      rlc[a].dver = v;
    end
    return RES_SERVED;
  endfunction

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  function int answering_agent(pkt_t p);
    if (p.chan == CH_MESH)
      return p.h.src_cluster;
    return SOCKET_AGENT + p.h.src_socket;
  endfunction

  function void stray();
    if (stray_count < 65535)
      stray_count++;
    irq_seen[IRQ_STRAY] = 1'b1;
  endfunction

  function void answer(pkt_t p, ref pkt_t outs[$]);
    bit [39:0] a = p.h.addr;
    txn        t;
    int        agent;

    read_set(is_home(a) ? 0 : 1, addr_set(a));

    if (!txns.exists(a)) begin
      if (trace_on)
        tb_note($sformatf("model: stray %s", pkt_str(p)));
      stray();
      return;
    end
    t = txns[a];

    if (p.chan == CH_MEM) begin
      if (p.h.cmd != CMD_MDATA || !t.wait_mem) begin
        stray();
        return;
      end
      t.wait_mem = 1'b0;
      if (!t.data_sent) begin
        t.have_data = 1'b1;
        t.data_ver  = line_version(p.data);
        outs.push_back(to_requester(t.rq, t.kind == K_HOME_RD ? CMD_DATA : CMD_DATAX, a, 1'b0,
                                    t.data_ver));
        t.data_sent = 1'b1;
        if (t.no_way && t.kind == K_HOME_RDX)
          t.owner = t.rq.agent;
      end
    end else if (p.h.cmd == CMD_IDATA || p.h.cmd == CMD_IACK) begin
      agent = answering_agent(p);
      if (agent < SOCKET_AGENT && t.wait_c[agent]) begin
        t.wait_c[agent] = 1'b0;
      end else if (agent >= SOCKET_AGENT && t.wait_s[agent - SOCKET_AGENT]) begin
        t.wait_s[agent - SOCKET_AGENT] = 1'b0;
      end else begin
        if (trace_on)
          tb_note($sformatf("model: answer from an agent not addressed: %s", pkt_str(p)));
        stray();
        return;
      end
      if (p.h.cmd == CMD_IDATA && idata_carries(t, agent))
        take_idata(t, line_version(p.data), outs);
      else if (p.h.cmd == CMD_IDATA && trace_on)
        tb_note($sformatf("model: IDATA counted, its line dropped: %s", pkt_str(p)));
    end else if (p.chan == CH_LINK && !is_home(a)) begin
      if (!t.wait_home) begin
        stray();
        return;
      end
      t.wait_home = 1'b0;
      t.home_cmd  = p.h.cmd;
      t.home_nack = p.h.nack;
      if (p.h.has_data) begin
        t.have_data = 1'b1;
        t.data_ver  = line_version(p.data);
      end
    end else begin
      stray();
      return;
    end
    close(t, outs);
  endfunction

  // Only the named owner's IDATA carries the line. Another may come from a
  // copy kept for a write-back, older than memory, so it is counted and its
  // line dropped.
  function bit idata_carries(txn t, int agent);
    return t.owner >= 0 && t.owner == agent;
  endfunction

  // Nothing goes to the requester before the last answer. A home line that
  // an earlier answer carries is written to memory at once, and the read at
  // the last answer follows it there.
  function void take_idata(txn t, int unsigned v, ref pkt_t outs[$]);
    bit last = t.answers_in();

    // The copy granted at an RLC set without a usable way goes home
    if (t.no_way && !is_home(t.addr)) begin
      outs.push_back(home_request(CMD_WB, t.addr, t.rq, v));
      t.wait_home     = 1'b1;
      t.link_reserved = 1'b0;
      slot_freed_at   = now_cycle;
      return;
    end

    if (is_home(t.addr)) begin
      if (t.kind == K_HOME_RD || t.kind == K_HOME_EVICT || t.kind == K_HOME_UPG || !last || t.data_sent)
        outs.push_back(memory_request(CMD_MWR, t.addr, t.rq, v));
    end else if (rlc.exists(t.addr)) begin
      rlc[t.addr].dver = v;
    end
    if (last || !is_home(t.addr)) begin
      t.have_data = 1'b1;
      t.data_ver  = v;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  function void close(txn t, ref pkt_t outs[$]);
    bit [39:0] a   = t.addr;
    int        set = addr_set(a);
    pkt_t      held[$];

    if (t.no_way && t.kind != K_HOME_RD && !t.data_sent && !t.mem_issued)
      grant_without_way(t, outs);
    if (!t.answers_in())
      return;

    if (is_home(a)) begin
      if ((t.kind == K_HOME_RD || t.kind == K_HOME_RDX) && !t.data_sent && t.have_data) begin
        outs.push_back(to_requester(t.rq, t.kind == K_HOME_RD ? CMD_DATA : CMD_DATAX, a, 1'b0, t.data_ver));
        t.data_sent = 1'b1;
      end
      if ((t.kind == K_HOME_RD || t.kind == K_HOME_RDX) && !t.data_sent) begin
        if (!t.mem_issued) begin
          t.wait_mem   = 1'b1;
          t.mem_issued = 1'b1;
          outs.push_back(memory_request(CMD_MRD, a, t.rq, 0));
        end
        return;
      end
      if (t.kind == K_HOME_UPG)
        outs.push_back(to_requester(t.rq, CMD_ACK, a, 1'b0, 0));
      if (t.kind != K_HOME_EVICT && home.exists(a)) begin
        if (t.kind == K_HOME_RD)
          home[a] = shared(home[a], t.rq);
        else
          home[a] = exclusive(home[a], t.rq);
        entry_write(0, set, home[a].way);
      end
    end else begin
      close_rlc(t, outs);
    end

    held = t.held;
    if (t.link_reserved)
      slot_freed_at = now_cycle;
    txns.delete(a);
    unlocked_line[unlocked_next]   = a;
    unlocked_at[unlocked_next]     = now_cycle;
    unlocked_reader[unlocked_next] = reads_rlc_way(t);
    unlocked_next = (unlocked_next + 1) % 32;

    // An eviction invalidated every local copy. A line left without an
    // entry otherwise is served as at NOTIN.
    foreach (held[i])
      if (t.kind == K_RLC_EVICT)
        outs.push_back(home_answer(CMD_IACK, a, home_requester(held[i]), 0));
      else
        void'(serve_intervention(held[i], outs));
  endfunction

  // An exclusive request at a set without a usable way is granted once
  // every answer but the requester's own is in: from memory at the home,
  // with the home's answer at the RLC.
  function void grant_without_way(txn t, ref pkt_t outs[$]);
    bit [15:0] rest_c = t.wait_c & ~cluster_bit(t.rq);
    bit [7:0]  rest_s = t.wait_s & ~socket_bit(t.rq);
    if (rest_c != 0 || rest_s != 0 || t.wait_home)
      return;
    if (is_home(t.addr)) begin
      t.wait_mem   = 1'b1;
      t.mem_issued = 1'b1;
      outs.push_back(memory_request(CMD_MRD, t.addr, t.rq, 0));
      return;
    end
    t.data_sent = 1'b1;
    if (t.home_nack) begin
      outs.push_back(to_requester(t.rq, t.rcmd, t.addr, 1'b1, 0));
      count_nack();
    end else begin
      outs.push_back(to_requester(t.rq, CMD_DATAX, t.addr, 1'b0, t.data_ver));
      t.owner = t.rq.agent;
    end
  endfunction

  function void close_rlc(txn t, ref pkt_t outs[$]);
    bit [39:0]   a       = t.addr;
    int          set     = addr_set(a);
    bit          present = rlc.exists(a);
    entry_t      e;
    int unsigned v;

    if (t.no_way)
      return;
    if (present)
      e = rlc[a];
    v = t.have_data ? t.data_ver : present ? e.dver : t.way_data ? t.way_ver : 0;

    case (t.kind)
      K_RLC_RD: begin
        if (t.home_nack) begin
          outs.push_back(to_requester(t.rq, t.rcmd, a, 1'b1, 0));
          count_nack();
        end else begin
          if (!t.data_sent)
            outs.push_back(to_requester(t.rq, CMD_DATA, a, 1'b0, v));
          if (present) begin
            e.dver = v;
            e.cm   = (t.start_st == S_LI || e.inexact ? e.cm : 16'h0) | cluster_bit(t.rq);
            e.st   = t.start_st == S_LI ? S_LV : S_GV;
          end
        end
      end
      K_RLC_RDX, K_RLC_UPG: begin
        if (t.home_nack) begin
          outs.push_back(to_requester(t.rq, t.rcmd, a, 1'b1, 0));
          count_nack();

          // A GI line keeps the mask and flag it had. After an UPG to the
          // home, the sharers already invalidated stay out of the mask.
          if (present && t.start_st == S_GI) begin
            e.cm      = t.start_cm;
            e.inexact = t.start_inexact;
          end else if (present) begin
            e.cm      = e.cm & ~t.inv_c;
            e.inexact = 1'b0;
          end
        end else begin
          if (t.kind == K_RLC_UPG && (t.home_cmd == CMD_ACK || t.start_st == S_LV))
            outs.push_back(to_requester(t.rq, CMD_ACK, a, 1'b0, 0));
          else if (!t.data_sent)
            outs.push_back(to_requester(t.rq, CMD_DATAX, a, 1'b0, v));
          if (present) begin
            e.dver = v;
            e = exclusive(e, t.rq);
          end
        end
      end
      K_RLC_INTV: begin
        bit data = t.have_data || t.start_st == S_LV || t.start_st == S_LI;
        outs.push_back(home_answer(data ? CMD_IDATA : CMD_IACK, a, t.rq, v));
        if (present) begin
          e.dver = v;
          if (t.rcmd == CMD_INTS) begin
            e.st = S_GV;
          end else begin
            e.st = S_GI;
            e.cm = 16'h0;
          end
        end
      end
      K_RLC_RECALL: begin
        if (present) begin
          e.dver = v;
          e.st   = S_LV;
          if (t.start_st == S_LV)
            e.cm = 16'h0;
        end
      end
      default: ;
    endcase

    if (present) begin
      rlc[a] = e;
      entry_write(1, set, e.way);
    end
  endfunction

  function void count_nack();
    if (nack_count < 65535)
      nack_count++;
  endfunction

  // --------------------------------------------------------------------------
  // Register view
  // --------------------------------------------------------------------------
  function void arm_injection(bit [31:0] value);
    inject_arm    = value[0];
    inject_array  = value[1];
    inject_double = value[2];
  endfunction

endclass
