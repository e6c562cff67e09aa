// ============================================================================
// archerfish_scoreboard.svh
// Checks every packet of the slice against the reference model
// ============================================================================
class archerfish_scoreboard;

  // The arbiter's order between channels and classes is free, so the
  // scoreboard follows every order that the packets seen so far allow, and
  // drops an order as soon as a packet contradicts it.
  sb_hypothesis hyps[$];
  int           max_hyps;
  int           most_hyps;

  int unsigned  supplied[bit [39:0]];
  longint       outputs;
  longint       nacks;
  longint       extra_writes;
  int           entries;
  bit           strict;

  function new();
    max_hyps  = 16;
    most_hyps = 1;
    entries   = 32;
    strict    = 1'b0;
    reset();
  endfunction

  function void reset();
    sb_hypothesis h = new();
    hyps.delete();
    hyps.push_back(h);
    sb_hypothesis::link_moves.delete();
    supplied.delete();
    outputs      = 0;
    nacks        = 0;
    extra_writes = 0;
    configure();
  endfunction

  function void configure();
    foreach (hyps[i]) begin
      hyps[i].m.entries          = entries;
      hyps[i].m.strict           = strict;
      hyps[i].m.decide_resources = strict;
      hyps[i].m.defer_victims    = 1'b1;
    end
  endfunction

  function void set_entries(int n);
    entries = n;
    configure();
  endfunction

  // One request at a time: the model then decides every NACK and victim
  function void set_strict(bit on);
    strict = on;
    configure();
  endfunction

  function archerfish_ref model();
    foreach (hyps[i])
      if (hyps[i].quiet())
        return hyps[i].m;
    return hyps[0].m;
  endfunction

  function bit quiet();
    foreach (hyps[i])
      if (hyps[i].quiet())
        return 1'b1;
    return 1'b0;
  endfunction

  function void keep(ref sb_hypothesis kids[$]);
    if (kids.size() > 4) begin
      sb_hypothesis    unique_kids[$];
      longint unsigned seen[$];
      foreach (kids[i]) begin
        longint unsigned s = kids[i].signature();
        bit dup = 1'b0;
        foreach (seen[j])
          if (seen[j] == s)
            dup = 1'b1;
        if (!dup) begin
          seen.push_back(s);
          unique_kids.push_back(kids[i]);
        end
      end
      kids = unique_kids;
    end
    // The orders that needed the fewest detours from arrival order are the
    // most likely, and are kept when there are too many.
    if (kids.size() > max_hyps) begin
      sb_hypothesis ranked[$];
      for (int d = 0; ranked.size() < max_hyps && d < 64; d++)
        foreach (kids[i])
          if (kids[i].detours == d && ranked.size() < max_hyps)
            ranked.push_back(kids[i]);
      kids = ranked;
    end
    foreach (hyps[i]) begin
      bit kept = 1'b0;
      foreach (kids[j])
        if (kids[j] == hyps[i])
          kept = 1'b1;
      if (!kept)
        sb_hypothesis::recycle(hyps[i]);
    end
    hyps = kids;
    if (hyps.size() > most_hyps)
      most_hyps = hyps.size();
  endfunction

  // --------------------------------------------------------------------------
  // Beats taken by the slice
  // --------------------------------------------------------------------------
  function void accepted(pkt_t p);
    sb_hypothesis kids[$];
    if (p.h.has_data && (p.h.cmd == CMD_WB || p.h.cmd == CMD_IDATA)) begin
      int unsigned v = line_version(p.data);
      if (!supplied.exists(p.h.addr))
        supplied[p.h.addr] = v;
      else if (supplied[p.h.addr] < v)
        supplied[p.h.addr] = v;
    end
    if (p.chan == CH_MEM || p.h.cls) begin
      foreach (hyps[i])
        hyps[i].accept_answer(p, kids);
      keep(kids);
    end else begin
      foreach (hyps[i])
        hyps[i].accept_request(p);
    end
  endfunction

  // Beats that the testbench sent but the slice must discard and count
  function void discarded(bit protocol);
    foreach (hyps[i])
      if (protocol) begin
        hyps[i].m.protocol_count++;
        hyps[i].m.irq_seen[IRQ_PROTOCOL] = 1'b1;
      end else begin
        hyps[i].m.stray();
      end
  endfunction

  // --------------------------------------------------------------------------
  // Packets sent by the slice
  // --------------------------------------------------------------------------
  function void observed(pkt_t o);
    sb_hypothesis kids[$];
    outputs++;
    if (o.h.nack)
      nacks++;
    if (o.chan == CH_LINK && !o.h.cls) begin
      sb_hypothesis::link_moves.push_back(o.t);
      if (sb_hypothesis::link_moves.size() > OUTPUT_HEADERS)
        void'(sb_hypothesis::link_moves.pop_front());
    end
    foreach (hyps[i])
      hyps[i].explain(o, kids);
    if (kids.size() != 0) begin
      keep(kids);
      return;
    end
    // A write of a line that an agent handed over, in an order the model did
    // not follow, is harmless; memory checks that no write goes back in time.
    if (o.h.cmd == CMD_MWR && line_intact(o.h.addr, o.data) && supplied.exists(o.h.addr)) begin
      if (line_version(o.data) <= supplied[o.h.addr]) begin
        extra_writes++;
        return;
      end
    end
    tb_error($sformatf("scoreboard: %s", hyps[0].explanation(o)));
  endfunction

  longint hyp_cycles = 0;

  function void tick();
    hyp_cycles += hyps.size();
    foreach (hyps[i])
      hyps[i].tick();
  endfunction

  function void arm_injection(bit [31:0] value);
    foreach (hyps[i])
      hyps[i].m.arm_injection(value);
  endfunction

  function string leftovers();
    return hyps[0].leftovers();
  endfunction

endclass
