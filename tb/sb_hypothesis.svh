// ============================================================================
// sb_hypothesis.svh
// One consistent order of the slice's pipeline
// ============================================================================

typedef struct {
  pkt_t   p;
  bit     saw_lock;
  bit     saw_full;
  int     max_busy;
} pending_t;

localparam int WHY_NONE       = 0;
localparam int WHY_UNEXPECTED = 1;
localparam int WHY_DIFFERS    = 2;
localparam int WHY_NO_REQUEST = 3;
localparam int WHY_NO_CAUSE   = 4;

class sb_hypothesis;

  archerfish_ref m;
  pending_t      pend[$];
  pkt_t          pool[$];
  pkt_t          refused[$];
  int            why;
  pkt_t          why_pkt;
  int            detours;

  // A NACK whose only cause is a full link_out request queue holds the
  // slice to that many link_out requests moving after the request came in
  static longint link_moves[$];
  pkt_t          link_nacks[$];
  longint        link_since[$];
  int            link_need[$];

  function new();
    m = new();
  endfunction

  static longint        clones = 0;
  static sb_hypothesis spare[$];

  // Copies reuse the storage of dropped hypotheses, which saves most of
  // the cost of a copy.
  function sb_hypothesis clone();
    sb_hypothesis h;
    clones++;
    if (spare.size() != 0)
      h = spare.pop_back();
    else
      h = new();
    h.m.copy_from(m);
    h.pend    = pend;
    h.pool    = pool;
    h.refused = refused;
    h.detours = detours;
    h.link_nacks = link_nacks;
    h.link_since = link_since;
    h.link_need  = link_need;
    return h;
  endfunction

  static function void recycle(sb_hypothesis h);
    if (spare.size() < 64)
      spare.push_back(h);
  endfunction

  // --------------------------------------------------------------------------
  // Packet comparison
  // --------------------------------------------------------------------------
  static function bit echoes_requester(pkt_t p);
    if (p.chan == CH_MEM)
      return 1'b0;
    if (p.chan == CH_LINK && !p.h.cls && p.h.cmd != CMD_INTS && p.h.cmd != CMD_INV)
      return 1'b0;
    return 1'b1;
  endfunction

  static function bit same_key(pkt_t e, pkt_t o);
    if (e.chan != o.chan || e.h.cmd != o.h.cmd || e.h.nack != o.h.nack || e.h.addr != o.h.addr
        || e.h.cls != o.h.cls)
      return 1'b0;
    if (echoes_requester(e) && (e.h.req_socket != o.h.req_socket || e.h.req_cluster != o.h.req_cluster
        || e.h.req_tag != o.h.req_tag))
      return 1'b0;
    return 1'b1;
  endfunction

  static function string differs(pkt_t e, pkt_t o);
    if (e.h.dest != o.h.dest)
      return $sformatf("dest %h, expected %h", o.h.dest, e.h.dest);
    if (e.h.has_data && e.data != o.data)
      return $sformatf("line version %0d, expected %0d", line_version(o.data), line_version(e.data));
    return "";
  endfunction

  static function bit same_detail(pkt_t e, pkt_t o);
    return e.h.dest == o.h.dest && (!e.h.has_data || e.data == o.data);
  endfunction

  static function int find(ref pkt_t list[$], input pkt_t o);
    foreach (list[i])
      if (same_key(list[i], o) && same_detail(list[i], o))
        return i;
    return -1;
  endfunction

  function bit take(pkt_t o);
    int i = find(pool, o);
    if (i < 0)
      return 1'b0;
    pool.delete(i);
    return 1'b1;
  endfunction

  function void expect_all(ref pkt_t outs[$]);
    foreach (outs[i])
      pool.push_back(outs[i]);
  endfunction

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  function void accept_request(pkt_t p);
    pending_t q;
    q.p        = p;
    q.saw_lock = m.locked(p.h.addr);
    q.saw_full = 1'b0;
    q.max_busy = m.busy_entries() + pend.size();
    pend.push_back(q);
  endfunction

  // An answer is applied when it arrives. A request to the same set that
  // arrived earlier may still have gone through the pipeline first, and
  // where that order gives the request another outcome it is kept as a
  // second hypothesis.
  function void accept_answer(pkt_t p, ref sb_hypothesis kids[$]);
    pkt_t         outs[$];
    sb_hypothesis others[$];
    sb_hypothesis behind = answer_behind_request(p);
    int           tried = 0;
    if (behind != null)
      others.push_back(behind);
    if (!m.answer_closes(p))
      tried = 4;
    for (int j = pend.size() - 1; j >= 0 && tried < 4; j--) begin
      if (addr_set(pend[j].p.h.addr) != addr_set(p.h.addr))
        continue;
      // Another line of the set matters only to a miss, which may evict
      if (pend[j].p.h.addr != p.h.addr
          && (is_home(pend[j].p.h.addr) ? m.home.exists(pend[j].p.h.addr) : m.rlc.exists(pend[j].p.h.addr)))
        continue;
      tried++;
      begin
        sb_hypothesis first = clone();
        sb_hypothesis after = clone();
        pkt_t early[$];
        pkt_t late[$];
        pkt_t ignored[$];
        void'(first.m.serve(first.pend[j].p, early, '0, 1'b0));
        after.m.answer(p, ignored);
        ignored.delete();
        void'(after.m.serve(after.pend[j].p, late, '0, 1'b0));
        recycle(after);
        if (same_packets(early, late)) begin
          recycle(first);
          continue;
        end
        first.detours++;
        first.pend.delete(j);
        first.expect_all(early);
        first.m.answer(p, ignored);
        first.expect_all(ignored);
        others.push_back(first);
      end
    end
    m.answer(p, outs);
    expect_all(outs);
    kids.push_back(this);
    foreach (others[i])
      kids.push_back(others[i]);
  endfunction

  // An answer can reach the slice before the packet that it answers has
  // left, and its line is then unlocked in the model. It may still enter
  // the pipeline behind a request of another class or channel that locks
  // the line, and is then counted there.
  function sb_hypothesis answer_behind_request(pkt_t p);
    if (m.locked(p.h.addr))
      return null;
    foreach (pend[j])
      if (pend[j].p.h.addr == p.h.addr) begin
        sb_hypothesis h = clone();
        pkt_t earlier[$];
        pkt_t outs[$];
        pkt_t answers[$];
        void'(h.serve_in_order(j, '0, 1'b0, earlier, outs));
        if (!h.m.locked(p.h.addr)) begin
          recycle(h);
          return null;
        end
        h.expect_all(earlier);
        h.expect_all(outs);
        h.m.answer(p, answers);
        h.expect_all(answers);
        h.detours++;
        return h;
      end
    return null;
  endfunction

  static function bit same_packets(ref pkt_t a[$], ref pkt_t b[$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (!same_key(a[i], b[i]) || !same_detail(a[i], b[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function void tick();
    int busy = m.busy_entries() + pend.size();
    for (int n = link_since.size() - 1; n >= 0; n--)
      if (link_moves_since(link_since[n]) >= link_need[n]) begin
        link_nacks.delete(n);
        link_since.delete(n);
        link_need.delete(n);
      end
    foreach (pend[i]) begin
      bit [39:0] a = pend[i].p.h.addr;
      if (m.locked(a))
        pend[i].saw_lock = 1'b1;
      if (busy > pend[i].max_busy)
        pend[i].max_busy = busy;
      if (is_home(a) ? m.home_set_full_locked(addr_set(a)) : m.rlc_set_busy(addr_set(a)))
        pend[i].saw_full = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  function void explain(pkt_t o, ref sb_hypothesis kids[$]);
    int i;
    int found = kids.size();

    i = find(pool, o);
    if (i >= 0) begin
      pool.delete(i);
      kids.push_back(this);
      return;
    end
    why = WHY_NONE;
    foreach (pool[j])
      if (same_key(pool[j], o) && why == WHY_NONE) begin
        why     = WHY_DIFFERS;
        why_pkt = pool[j];
      end

    if (o.h.nack) begin
      explain_nack(o, kids);
      return;
    end

    // First invalidation of a victim chosen after the fact
    if (o.h.cmd == CMD_INV && m.set_has_deferral(addr_set(o.h.addr))) begin
      sb_hypothesis h = clone();
      pkt_t outs[$];
      if (h.m.resolve_victim(o, outs)) begin
        h.expect_all(outs);
        if (h.take(o))
          kids.push_back(h);
        else
          recycle(h);
      end else begin
        recycle(h);
      end
    end

    // A recall for a refused request may look like the first packet of its
    // retry, which carries the same fields
    if ((o.h.cmd == CMD_INTS || o.h.cmd == CMD_INV) && o.chan == CH_MESH)
      late_recall(o, kids);

    // First packet of one pending request. Which RLC way it replaces may
    // show only later, so every way of the set is tried.
    foreach (pend[j])
      if (could_start(pend[j].p, o)) begin
        bit [39:0] hints[$];
        victim_hints_into(pend[j].p, o, hints);
        foreach (hints[k])
          for (int all = 0; all <= int'(open_ahead(j)); all++) begin
            sb_hypothesis h = clone();
            pkt_t earlier[$];
            pkt_t outs[$];
            void'(h.serve_in_order(j, hints[k], 1'b1, earlier, outs, all));
            if (find(outs, o) < 0) begin
              recycle(h);
              continue;
            end
            h.expect_all(earlier);
            h.expect_all(outs);
            void'(h.take(o));
            h.detours += all;
            kids.push_back(h);
            if (trace_on)
              tb_note($sformatf("  %s starts %s", pkt_str(o), pkt_str(pend[j].p)));
            if (all == 0)
              overtaken(j, hints[k], o, h, kids);
          end
      end
    if (kids.size() > found)
      return;

    // First packet of a request that another one overtook, or a packet
    // that a later request (a write-back under the lock) makes for an
    // earlier one
    foreach (pend[j])
      foreach (pend[k])
        if (j != k && related(pend[j].p, o) && related(pend[k].p, o)
            && (could_start(pend[k].p, o) || could_start(pend[j].p, o))) begin
          sb_hypothesis h = clone();
          pkt_t earlier[$];
          pkt_t first[$];
          pkt_t outs[$];
          pkt_t later = pend[k].p;
          int   res;
          int   k2;
          if (pend[j].p.chan == later.chan && j > k) begin
            recycle(h);
            continue;
          end
          res = h.serve_in_order(j, '0, 1'b0, earlier, first);
          k2  = h.pending_index(later);
          if (res != RES_SERVED || k2 < 0) begin
            recycle(h);
            continue;
          end
          void'(h.serve_in_order(k2, o.h.addr, 1'b1, earlier, outs));
          if (find(outs, o) >= 0) begin
            h.expect_all(earlier);
            h.expect_all(first);
            h.expect_all(outs);
            void'(h.take(o));
            h.detours++;
            kids.push_back(h);
            if (trace_on)
              tb_note($sformatf("  %s follows %s after %s", pkt_str(o), pkt_str(later), pkt_str(pend[j].p)));
          end else begin
            recycle(h);
          end
        end
    if (kids.size() == found && why == WHY_NONE)
      why = WHY_UNEXPECTED;
  endfunction

  // A call-back of an RLC line for a request that was refused earlier: INTS
  // to the owner of an LI line, or INV to the sharers of an LV line
  function void late_recall(pkt_t o, ref sb_hypothesis kids[$]);
    bit [39:0] a = o.h.addr;
    if (is_home(a) || m.locked(a) || !m.rlc_recall_only(a) || m.rlc_get(a).cm != o.h.dest)
      return;
    if (o.h.cmd != (m.rlc_state(a) == S_LI ? CMD_INTS : CMD_INV))
      return;
    foreach (refused[i])
      if (addr_set(refused[i].h.addr) == addr_set(a) && refused[i].h.req_tag == o.h.req_tag
          && refused[i].h.req_cluster == o.h.req_cluster) begin
        sb_hypothesis h = clone();
        pkt_t outs[$];
        h.m.recall(a, h.m.requester_of(refused[i]), outs);
        h.refused.delete(i);
        h.expect_all(outs);
        if (h.take(o))
          kids.push_back(h);
        else
          recycle(h);
        return;
      end
  endfunction

  function string explanation(pkt_t o);
    case (why)
      WHY_DIFFERS:    return $sformatf("%s: %s", pkt_str(o), differs(why_pkt, o));
      WHY_NO_REQUEST: return $sformatf("NACK for no pending request: %s", pkt_str(o));
      WHY_NO_CAUSE:   return $sformatf("NACK without cause: %s (%s)", pkt_str(o), line_view(o.h.addr));
      default:        return $sformatf("unexpected %s (%s)", pkt_str(o), line_view(o.h.addr));
    endcase
  endfunction

  function string line_view(bit [39:0] a);
    string s;
    if (is_home(a))
      s = $sformatf("model home %0d %h/%h", m.home_state(a), m.home_get(a).cm, m.home_get(a).sm);
    else
      s = $sformatf("model RLC %0d %h", m.rlc_state(a), m.rlc_get(a).cm);
    if (m.txns.exists(a))
      s = {s, $sformatf(", locked by kind %0d for %0d/%0d/%0d waiting c=%h s=%h home=%0d mem=%0d",
                        m.txns[a].kind, m.txns[a].rq.socket, m.txns[a].rq.cluster, m.txns[a].rq.tag,
                        m.txns[a].wait_c, m.txns[a].wait_s, m.txns[a].wait_home, m.txns[a].wait_mem)};
    return s;
  endfunction

  // The packet's own line first, then the lines of the RLC set
  function void victim_hints_into(pkt_t p, pkt_t o, ref bit [39:0] hints[$]);
    int set = addr_set(p.h.addr);
    hints.push_back(o.h.addr);
    if (is_home(p.h.addr) || m.strict)
      return;
    for (int w = 0; w < 2; w++)
      if (m.rsets[set].used[w] && m.rsets[set].line[w] != o.h.addr)
        hints.push_back(m.rsets[set].line[w]);
  endfunction

  // A request of another channel to the same set may have entered the
  // pipeline before request j although its packets show later. Where that
  // order gives it another outcome, it is kept as one more hypothesis.
  function void overtaken(int j, bit [39:0] hint, pkt_t o, sb_hypothesis served,
                          ref sb_hypothesis kids[$]);
    int tried = 0;
    foreach (pend[n]) begin
      pkt_t   p = pend[n].p;
      if (n == j || p.chan == pend[j].p.chan || !related(p, pend[j].p) || tried >= 3)
        continue;
      tried++;
      begin
        sb_hypothesis after = served.clone();
        sb_hypothesis first = clone();
        pkt_t late[$];
        pkt_t early[$];
        pkt_t earlier[$];
        pkt_t outs[$];
        int   a = after.pending_index(p);
        int   j2;
        if (a >= 0)
          void'(after.serve_in_order(a, '0, 1'b0, earlier, late));
        recycle(after);
        earlier.delete();
        void'(first.serve_in_order(n, '0, 1'b0, earlier, early));
        j2 = first.pending_index(pend[j].p);
        if (j2 < 0 || same_packets(early, late)) begin
          recycle(first);
          continue;
        end
        void'(first.serve_in_order(j2, hint, 1'b1, earlier, outs));
        if (find(outs, o) < 0) begin
          recycle(first);
          continue;
        end
        first.expect_all(earlier);
        first.expect_all(early);
        first.expect_all(outs);
        void'(first.take(o));
        first.detours++;
        kids.push_back(first);
        if (trace_on)
          tb_note($sformatf("  %s may follow %s", pkt_str(o), pkt_str(p)));
      end
    end
  endfunction

  // Requests of one channel enter the pipeline in arrival order, so a
  // request is served after the earlier ones of its channel to its set.
  // An earlier request to a line that may be the victim of a miss whose
  // victim is not known yet stays open, because its outcome hangs on it,
  // unless all of them are to be served first.
  function int serve_in_order(int j, bit [39:0] hint, bit use_hint, ref pkt_t earlier[$],
                              ref pkt_t outs[$], input bit all = 1'b0);
    int idx[$];
    int res;
    for (int k = 0; k < j; k++)
      if (pend[k].p.chan == pend[j].p.chan && related(pend[k].p, pend[j].p)
          && (all || pend[k].p.h.addr == pend[j].p.h.addr || (certain(pend[k].p) && !saw_lock(k))))
        idx.push_back(k);
    foreach (idx[n])
      void'(m.serve(pend[idx[n]].p, earlier, '0, 1'b0));
    res = m.serve(pend[j].p, outs, hint, use_hint);
    idx.push_back(j);
    for (int n = idx.size() - 1; n >= 0; n--)
      pend.delete(idx[n]);
    return res;
  endfunction

  // An earlier request of the channel to the set that serve_in_order leaves
  // open. Once its line is unlocked it may have been served as a hit ahead
  // of request j, which then meets the state it left.
  function bit open_ahead(int j);
    for (int k = 0; k < j; k++)
      if (pend[k].p.chan == pend[j].p.chan && related(pend[k].p, pend[j].p)
          && pend[k].p.h.addr != pend[j].p.h.addr && !(certain(pend[k].p) && !saw_lock(k)))
        return 1'b1;
    return 1'b0;
  endfunction

  // A request whose line was locked while it waited may still be refused
  // after the lock is gone from the model, so it stays open too
  function bit saw_lock(int k);
    return pend[k].saw_lock || m.recently_unlocked(pend[k].p.h.addr, pend[k].p.t - 32);
  endfunction

  // Whether the model can be sure of a request's outcome: a hit, on a set
  // with no victim still unknown
  function bit certain(pkt_t p);
    bit [39:0] a = p.h.addr;
    if (is_home(a))
      return m.home.exists(a) && !m.set_has_deferral(addr_set(a));
    return m.rlc.exists(a);
  endfunction

  function int pending_index(pkt_t p);
    foreach (pend[i])
      if (pend[i].p.chan == p.chan && pend[i].p.h.addr == p.h.addr && pend[i].p.h.req_tag == p.h.req_tag
          && pend[i].p.h.req_cluster == p.h.req_cluster && pend[i].p.h.req_socket == p.h.req_socket
          && pend[i].p.h.cmd == p.h.cmd)
        return i;
    return -1;
  endfunction

  static function bit related(pkt_t p, pkt_t o);
    return addr_set(p.h.addr) == addr_set(o.h.addr);
  endfunction

  // Whether o can be the first packet that request p makes: a packet that
  // echoes a requester must echo p, and any other must be about p's line,
  // or about a victim in its set.
  static function bit could_start(pkt_t p, pkt_t o);
    if (!related(p, o))
      return 1'b0;
    // An owner's write-back under the lock may first send its line to the
    // open transaction's requester, or to memory
    if (p.h.cmd == CMD_WB && o.h.addr == p.h.addr)
      return 1'b1;
    if (echoes_requester(o)) begin
      if (o.h.req_tag != p.h.req_tag || o.h.req_cluster != p.h.req_cluster)
        return 1'b0;
      return p.chan == CH_MESH ? o.h.req_socket == socket_id : o.h.req_socket == p.h.req_socket;
    end
    // The slice's own requests name the requesting cluster
    if (p.chan == CH_MESH && o.h.req_cluster != p.h.req_cluster)
      return 1'b0;
    return o.h.addr == p.h.addr || (o.chan == CH_LINK && o.h.cmd == CMD_WB);
  endfunction

  function bit nack_matches(pkt_t p, pkt_t o);
    if (p.h.addr != o.h.addr || p.h.cmd != o.h.cmd || p.h.req_tag != o.h.req_tag)
      return 1'b0;
    if (p.chan == CH_MESH)
      return o.chan == CH_MESH && p.h.req_cluster == o.h.req_cluster;
    return o.chan == CH_LINK && p.h.req_socket == o.h.req_socket && p.h.req_cluster == o.h.req_cluster;
  endfunction

  function void explain_nack(pkt_t o, ref sb_hypothesis kids[$]);
    int i = -1;
    sb_hypothesis h;
    pkt_t outs[$];
    int res;
    foreach (pend[j])
      if (i < 0 && nack_matches(pend[j].p, o))
        i = j;
    if (i < 0) begin
      why = WHY_NO_REQUEST;
      return;
    end
    h = clone();
    begin
      pkt_t earlier[$];
      res = h.serve_in_order(i, '0, 1'b0, earlier, outs);
      if ((res == RES_NACK || res == RES_OWNER || res == RES_RESOURCE) && find(outs, o) >= 0) begin
        h.expect_all(earlier);
        h.expect_all(outs);
        void'(h.take(o));
        kids.push_back(h);
        return;
      end

      // In strict mode the model decides the line that the refusal calls
      // back, and takes its lock at once, because the owner's WB can enter
      // the pipeline right behind the refusal and is served under it.
      if (res == RES_RECALL && m.strict && find(outs, o) >= 0) begin
        h.expect_all(earlier);
        h.expect_all(outs);
        void'(h.take(o));
        kids.push_back(h);
        return;
      end
    end
    recycle(h);
    // The owner that a refusal recalls is known only from its INTS, which
    // may come later and is then matched against the refused request.
    if (res == RES_RECALL || nack_allowed(i)) begin
      refused.push_back(pend[i].p);
      if (refused.size() > 16)
        refused.pop_front();
      refuse_unserved(i);
      kids.push_back(this);
      return;
    end

    // A request that would send a request on link_out is refused while that
    // queue has no room for two packets, one for a WB. The queue is not seen
    // from the pins, so the NACK stands only if at least as many link_out
    // requests as fill it move after the request came in.
    if (res == RES_SERVED && sends_link_request(outs)) begin
      link_nacks.push_back(o);
      link_since.push_back(pend[i].p.t);
      link_need.push_back((pend[i].p.h.cmd == CMD_WB ? OUTPUT_HEADERS : OUTPUT_HEADERS - 1)
                          - m.link_headers_reserved());
      if (trace_on)
        tb_note($sformatf("  %s held to a full link_out request queue", pkt_str(o)));
      refuse_unserved(i);
      kids.push_back(this);
      return;
    end
    why = WHY_NO_CAUSE;
  endfunction

  // A refusal that the model does not serve still read its set in the
  // pipeline, where it counts, logs or retires the errors of the set
  function void refuse_unserved(int i);
    bit [39:0] a = pend[i].p.h.addr;
    m.read_set(is_home(a) ? 0 : 1, addr_set(a));
    pend.delete(i);
    m.count_nack();
  endfunction

  static function bit sends_link_request(ref pkt_t outs[$]);
    foreach (outs[n])
      if (outs[n].chan == CH_LINK && !outs[n].h.cls)
        return 1'b1;
    return 1'b0;
  endfunction

  static function int link_moves_since(longint since);
    int count = 0;
    foreach (link_moves[n])
      if (link_moves[n] >= since)
        count++;
    return count;
  endfunction

  // A NACK that the model did not predict needs a lock or a full resource
  // that the pipeline could have seen while the request waited.
  function bit nack_allowed(int i);
    pending_t  q   = pend[i];
    bit [39:0] a   = q.p.h.addr;
    bit [4:0]  cmd = q.p.h.cmd;
    bit        request = cmd == CMD_RD || cmd == CMD_RDX || cmd == CMD_UPG;
    if (request && (q.saw_lock || m.recently_unlocked(a, q.p.t - 32)))
      return 1'b1;

    // The model frees the slot of an RLC exclusive read without a way as
    // the answer that ends its hold arrives, and the pipeline a few cycles
    // later
    if (request && cmd != CMD_RD && !is_home(a) && m.rlc_no_way(addr_set(a)) && m.slot_freed_at >= q.p.t - 32)
      return 1'b1;

    // The same for the end of another transaction of its set, which the
    // pipeline sees up to two cycles late
    if (request && cmd != CMD_RD && !is_home(a) && m.rlc_no_way(addr_set(a))
        && m.recently_unlocked_in_set(a, q.p.t - 32))
      return 1'b1;
    if (m.strict)
      return 1'b0;
    if (is_home(a) && cmd == CMD_WB)
      return 1'b0;
    // A miss that evicts takes two entries, one for the eviction
    if (q.max_busy + 2 >= m.entries)
      return 1'b1;
    if (request && q.max_busy + 3 >= m.entries && !(is_home(a) ? m.home.exists(a) : m.rlc.exists(a)))
      return 1'b1;
    foreach (pend[j])
      if (j != i && addr_set(pend[j].p.h.addr) == addr_set(a) && request)
        return 1'b1;
    if (request && (q.saw_full || m.set_has_deferral(addr_set(a))))
      return 1'b1;
    return 1'b0;
  endfunction

  // A digest of the state, to drop hypotheses that have become the same
  function longint unsigned signature();
    longint unsigned h = 64'd1469598103934665603;
    foreach (pend[i])
      h = mix(h, {pend[i].p.h.addr, pend[i].p.h.req_tag, pend[i].p.h.cmd, 2'(pend[i].p.chan),
                  pend[i].p.h.req_socket, pend[i].p.h.req_cluster, 2'h0});
    foreach (pool[i])
      h = mix(h, {pool[i].h.addr, pool[i].h.cmd, pool[i].h.req_tag, 2'(pool[i].chan), pool[i].h.req_socket,
                  pool[i].h.req_cluster, pool[i].h.nack, 1'b0} ^ {pool[i].h.dest, pool[i].data[47:0]});
    foreach (m.txns[a])
      h = mix(h, {a, 8'(m.txns[a].kind), m.txns[a].wait_c} ^ {m.txns[a].wait_s, 4'h0,
                  m.txns[a].wait_home, m.txns[a].wait_mem, m.txns[a].data_sent, m.txns[a].have_data,
                  m.txns[a].rq.socket, m.txns[a].rq.cluster, m.txns[a].rq.tag, 8'(m.txns[a].rq.chan),
                  6'(m.txns[a].owner + 1), 11'h0});
    foreach (refused[i])
      h = mix(h, {refused[i].h.addr, refused[i].h.req_tag, refused[i].h.req_cluster, 12'h0});
    foreach (m.home[a])
      h = mix(h, {a, 8'(m.home[a].st), m.home[a].cm} ^ {m.home[a].sm, 24'(m.home[a].way), 32'h0});
    foreach (m.rlc[a])
      h = mix(h, {a, 8'(m.rlc[a].st), m.rlc[a].cm} ^ 64'(m.rlc[a].dver));
    return mix(h, 64'(m.deferred.size()));
  endfunction

  static function longint unsigned mix(longint unsigned h, longint unsigned v);
    return (h ^ v) * 64'd1099511628211;
  endfunction

  function bit quiet();
    return pend.size() == 0 && pool.size() == 0 && m.txns.size() == 0 && m.deferred.size() == 0
           && link_since.size() == 0;
  endfunction

  function string leftovers();
    string s = "";
    foreach (pend[i])
      s = {s, "\n  pending ", pkt_str(pend[i].p)};
    foreach (pool[i])
      s = {s, "\n  expected ", pkt_str(pool[i])};
    foreach (m.txns[a])
      s = {s, $sformatf("\n  open transaction kind %0d on %h, waiting c=%h s=%h home=%0d mem=%0d",
                        m.txns[a].kind, a, m.txns[a].wait_c, m.txns[a].wait_s,
                        m.txns[a].wait_home, m.txns[a].wait_mem)};
    foreach (m.deferred[i])
      s = {s, $sformatf("\n  victim still unknown in set %0d", m.deferred[i].set)};
    foreach (link_nacks[i])
      s = {s, $sformatf("\n  NACK without cause: %s, link_out moved %0d of %0d requests after cycle %0d",
                        pkt_str(link_nacks[i]), link_moves_since(link_since[i]), link_need[i], link_since[i])};
    return s;
  endfunction

endclass
