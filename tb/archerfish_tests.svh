// ============================================================================
// archerfish_tests.svh
// Test programs of the top-level testbench
// ============================================================================
class archerfish_tests extends tb_env;

  localparam int OP_READ  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_EVICT = 2;

  // ==========================================================================
  // Line pools and traffic mixes
  // ==========================================================================
  function bit [2:0] remote_socket(int i);
    return 3'(socket_id + 1 + i % 7);
  endfunction

  function bit [39:0] home_line(int tag, int set);
    return make_addr(socket_id, 32'(tag), 32'(set));
  endfunction

  function bit [39:0] remote_line(int home, int tag, int set);
    return make_addr(remote_socket(home), 32'(tag), 32'(set));
  endfunction

  function void use_pools();
    bit [39:0] all[$];
    all = {home_lines, remote_lines};
    for (int c = 0; c < 16; c++)
      clusters[c].lines_used = all;
    for (int s = 0; s < 8; s++)
      sockets[s].lines_used = home_lines;
    homes.lines_used = remote_lines;
  endfunction

  // Three home sets with more lines than ways, full RLC sets, and lines
  // alone in their sets. RLC replacement is driven by the directed and
  // pressure runs, where its order is known.
  function void spread_pools();
    home_lines.delete();
    remote_lines.delete();
    for (int set = 5; set < 8; set++)
      for (int t = 0; t < 11; t++)
        home_lines.push_back(home_line(16 + t, set));
    for (int set = 20; set < 26; set++)
      home_lines.push_back(home_line(40, set));
    for (int h = 0; h < 2; h++) begin
      remote_lines.push_back(remote_line(h, 16 + h, 5));
      remote_lines.push_back(remote_line(h, 24 + h, 9));
    end
    for (int set = 30; set < 34; set++)
      remote_lines.push_back(remote_line(set, 40, set));
    use_pools();
  endfunction

  // One home set and one RLC set, so that nearly every request collides
  function void tight_pools();
    home_lines.delete();
    remote_lines.delete();
    for (int t = 0; t < 10; t++)
      home_lines.push_back(home_line(60 + t, 3));
    for (int t = 0; t < 3; t++)
      remote_lines.push_back(remote_line(t, 60 + t, 3));
    use_pools();
  endfunction

  function void mix(int cluster_pm, int socket_pm, int max_out);
    for (int c = 0; c < 16; c++) begin
      clusters[c].rate_pm = cluster_pm;
      clusters[c].max_out = max_out;
    end
    for (int s = 0; s < 8; s++) begin
      sockets[s].rate_pm = socket_pm;
      sockets[s].max_out = max_out;
    end
  endfunction

  // ==========================================================================
  // Directed steps
  // ==========================================================================
  function string state_name(dstate_e st);
    case (st)
      S_I:     return "I";
      S_LV:    return "LV";
      S_LI:    return "LI";
      S_GV:    return "GV";
      S_GI:    return "GI";
      default: return "NOTIN";
    endcase
  endfunction

  task op(caching_agent a, bit [39:0] x, int kind, string what = "step");
    case (kind)
      OP_READ:  a.read(x);
      OP_WRITE: a.write(x);
      default:  a.evict(x);
    endcase
    wait_quiet(4000, what);
  endtask

  // A probe is answered even while memory holds other transactions open
  task probe(caching_agent a, bit [39:0] x, bit [4:0] cmd, bit nack, string what);
    longint limit = now_cycle + 4000;
    a.probe(x, cmd);
    while (a.probes.size() != 0 && now_cycle < limit)
      wait_clk();
    if (a.probes.size() != 0)
      tb_error($sformatf("%s: %s never answered", what, cmd_name(cmd)));
    else if (a.probe_answer.h.nack != nack || a.probe_answer.h.addr != x)
      tb_error($sformatf("%s: %s answered by %s", what, cmd_name(cmd), pkt_str(a.probe_answer)));
    cycles(4);
  endtask

  // The model follows the slice's packets, so these confirm that a directed
  // step reached the state it was written for.
  function void expect_home(bit [39:0] x, dstate_e st, bit [15:0] cm, bit [7:0] sm,
                                      string what);
    archerfish_ref m = sb.model();
    dstate_e   got = m.home_state(x);
    bit [15:0] gcm = m.home_get(x).cm;
    bit [7:0]  gsm = m.home_get(x).sm;
    if (got != st || gcm != cm || gsm != sm)
      tb_error($sformatf("%s: home line %h is %s %h/%h, the step leads to %s %h/%h", what, x,
                         state_name(got), gcm, gsm, state_name(st), cm, sm));
  endfunction

  function void expect_rlc(bit [39:0] x, dstate_e st, bit [15:0] cm, string what);
    archerfish_ref m = sb.model();
    dstate_e   got = m.rlc_state(x);
    bit [15:0] gcm = m.rlc_get(x).cm;
    if (got != st || gcm != cm)
      tb_error($sformatf("%s: RLC line %h is %s %h, the step leads to %s %h", what, x,
                         state_name(got), gcm, state_name(st), cm));
  endfunction

  function bit [7:0] sbit(int s);
    return 8'(1) << remote_socket(s);
  endfunction

  function caching_agent sock(int s);
    return sockets[remote_socket(s)];
  endfunction

  task wait_model_busy(int n, string what);
    longint limit = now_cycle + 2000;
    while (sb.model().busy_entries() < n && now_cycle < limit)
      wait_clk();
    if (sb.model().busy_entries() < n)
      tb_error($sformatf("%s: %0d transactions open, expected %0d", what, sb.model().busy_entries(), n));
  endtask

  // Push a packet that the slice must discard and count
  function void push_bad(int chan, int kind, bit [4:0] cmd, bit has_data, bit [39:0] x);
    pkt_t p;
    p.h          = '0;
    p.data       = '0;
    p.t          = now_cycle;
    p.special    = kind;
    p.h.cmd      = cmd;
    p.h.cls      = cmd_class(cmd);
    p.h.has_data = has_data;
    p.h.addr     = x;
    p.h.src_socket = remote_socket(0);
    p.data       = line_value(x, 0);
    drv[chan].push(p);
  endfunction

  // ==========================================================================
  // Final sweep
  // ==========================================================================
  // With the slice quiet, every line is taken exclusive and written back one
  // at a time. The model predicts each invalidation exactly, which checks the
  // state every earlier request left, and memory must then hold the latest
  // version of every home line.
  task sweep();
    int k = 0;
    sb.set_strict(1'b1);
    output_stalls(0);
    homes.nack_pm = 0;
    foreach (home_lines[i]) begin
      bit [39:0] x = home_lines[i];
      op(clusters[k % 16], x, OP_WRITE, "sweep");
      op(clusters[k % 16], x, OP_EVICT, "sweep");
      k++;
      if (memory.version(x) != hist.current(x))
        tb_error($sformatf("sweep: memory holds version %0d of %h, latest is %0d", memory.version(x), x,
                           hist.current(x)));
    end
    foreach (remote_lines[i]) begin
      bit [39:0] x = remote_lines[i];
      op(clusters[k % 16], x, OP_WRITE, "sweep");
      op(clusters[k % 16], x, OP_EVICT, "sweep");
      k++;
      homes.intervene(x, CMD_INV);
      wait_quiet(4000, "sweep");
      if (homes.line(x).mem != hist.current(x))
        tb_error($sformatf("sweep: remote home holds version %0d of %h, latest is %0d",
                           homes.line(x).mem, x, hist.current(x)));
    end
    sb.set_strict(1'b0);
  endtask

  task random_traffic(int run_cycles, int stall_pm, int nack_pm, int intervene_pm);
    output_stalls(stall_pm);
    homes.nack_pm      = nack_pm;
    homes.intervene_pm = intervene_pm;
    traffic(1'b1);
    cycles(run_cycles);
    traffic(1'b0);
    wait_quiet(20000, "drain after traffic");
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task test_random();
    string pool = "spread";
    void'($value$plusargs("pool=%s", pool));
    power_on();
    configure(3'(1 + seed % 7));

    if (pool == "tight")
      tight_pools();
    else
      spread_pools();
    mix(25, 15, 2);
    random_traffic(6000, 100, 60, 6);
    check_counters("after traffic");
    sweep();
    check_counters("after sweep");
  endtask

  // ==========================================================================
  // Collisions on one line and one set
  // ==========================================================================
  task test_collide();
    bit [39:0] x;
    power_on();
    configure(3'(1 + seed % 7));
    tight_pools();
    mix(40, 25, 3);

    // Every cluster and socket on one line, back to back
    for (int round = 0; round < 2; round++) begin
      x = home_lines[round];
      for (int c = 0; c < 16; c++)
        clusters[c].read(x);
      for (int s = 0; s < 7; s++)
        sock(s).read(x);
      wait_quiet(8000, "one line, all readers");
      for (int c = 0; c < 16; c += 3)
        clusters[c].write(x);
      for (int s = 0; s < 7; s += 2)
        sock(s).write(x);
      wait_quiet(8000, "one line, many writers");
    end
    x = remote_lines[0];
    for (int c = 0; c < 16; c++)
      clusters[c].read(x);
    wait_quiet(8000, "one remote line, all readers");
    for (int c = 0; c < 16; c += 2)
      clusters[c].write(x);
    wait_quiet(8000, "one remote line, many writers");

    // Different lines of one set, back to back
    for (int i = 0; i < 10; i++)
      clusters[i].read(home_lines[i]);
    for (int i = 0; i < 3; i++)
      clusters[10 + i].write(remote_lines[i]);
    wait_quiet(8000, "one set, ten lines");
    for (int i = 0; i < 10; i++)
      clusters[15 - i].write(home_lines[i]);
    wait_quiet(8000, "one set, ten writers");

    races();
    check_counters("after the collisions");
    sweep();
    spread_pools();
    mix(40, 25, 3);
    random_traffic(4000, 100, 80, 10);
    check_counters("after traffic");
    sweep();
    check_counters("after sweep");
  endtask

  // The write-back that crosses an intervention, and two upgrades of one line
  task races();
    for (int round = 0; round < 6; round++) begin
      bit [39:0] x = home_line(80 + round, 11);
      bit [39:0] y = home_line(90 + round, 11);
      bit [39:0] r = remote_line(round, 80 + round, 12);
      caching_agent owner  = clusters[round];
      caching_agent reader = round % 2 ? sock(round) : clusters[8 + round];

      // Write-back against a read: both orders, and across channels
      op(owner, x, OP_WRITE, "race set-up");
      if (round % 3 == 0) begin
        owner.evict(x);
        reader.read(x);
      end else begin
        reader.read(x);
        cycles(round % 3);
        owner.evict(x);
      end
      wait_quiet(4000, "write-back crossing an intervention");

      // Two sharers upgrade one line at once
      op(sock(round), y, OP_READ, "race set-up");
      op(sock(round + 1), y, OP_READ, "race set-up");
      op(clusters[round], y, OP_READ, "race set-up");
      sock(round).write(y);
      sock(round + 1).write(y);
      if (round % 2)
        clusters[round].write(y);
      wait_quiet(4000, "two upgrades of one line");

      // This RLC upgrades while the home invalidates
      op(clusters[round + 2], r, OP_READ, "race set-up");
      clusters[round + 2].write(r);
      cycles(round % 4);
      homes.intervene(r, CMD_INV);
      wait_quiet(4000, "RLC upgrade crossing an invalidation");
    end
  endtask

  // ==========================================================================
  // Every directory and RLC state and transition, one request at a time
  // ==========================================================================
  task test_directed();
    power_on();
    configure(3'd5);
    if ($test$plusargs("case=")) begin
      sb.set_strict(1'b1);
      model_cases();
      protocol_cases();
      return;
    end
    registers();
    sb.set_strict(1'b1);
    directed_home();
    directed_rlc();
    directed_discards();
    owner_wb_under_lock();
    line_slots();
    high_tags();
    socket_reads_stalled();
    rlc_misses_back_to_back();
    socket_victim_writeback();
    socket_writeback_supply();
    model_cases();
    protocol_cases();
    sb.set_strict(1'b0);
    races();
    check_counters("end");
  endtask

  task directed_home();
    bit [39:0] x  = home_line(1, 10);
    bit [39:0] z  = home_line(2, 10);
    bit [15:0] c1 = 16'h0002;

    // Reads: I, LV, GV, LI and GI
    op(clusters[1], x, OP_READ, "RD in I");
    expect_home(x, S_LV, c1, 0, "RD in I");
    op(clusters[2], x, OP_READ, "RD in LV");
    expect_home(x, S_LV, 16'h0006, 0, "RD in LV");
    op(sock(0), x, OP_READ, "socket RD in LV");
    expect_home(x, S_GV, 16'h0006, sbit(0), "socket RD in LV");
    op(sock(1), x, OP_READ, "socket RD in GV");
    expect_home(x, S_GV, 16'h0006, sbit(0) | sbit(1), "socket RD in GV");
    op(clusters[3], x, OP_READ, "RD in GV");
    expect_home(x, S_GV, 16'h000E, sbit(0) | sbit(1), "RD in GV");

    // Exclusive read of a shared line: clusters and sockets invalidated
    op(clusters[4], x, OP_WRITE, "RDX in GV");
    expect_home(x, S_LI, 16'h0010, 0, "RDX in GV");
    op(clusters[5], x, OP_READ, "RD in LI");
    expect_home(x, S_LV, 16'h0030, 0, "RD in LI");
    op(clusters[4], x, OP_WRITE, "UPG with another sharer");
    expect_home(x, S_LI, 16'h0010, 0, "UPG with another sharer");
    op(sock(0), x, OP_READ, "socket RD in LI");
    expect_home(x, S_GV, 16'h0010, sbit(0), "socket RD in LI");
    op(sock(0), x, OP_WRITE, "socket UPG with a cluster sharer");
    expect_home(x, S_GI, 0, sbit(0), "socket UPG with a cluster sharer");
    op(clusters[6], x, OP_READ, "RD in GI");
    expect_home(x, S_GV, 16'h0040, sbit(0), "RD in GI");
    op(sock(1), x, OP_WRITE, "socket RDX in GV");
    expect_home(x, S_GI, 0, sbit(1), "socket RDX in GV");
    op(sock(2), x, OP_READ, "socket RD in GI");
    expect_home(x, S_GV, 0, sbit(1) | sbit(2), "socket RD in GI");
    op(sock(3), x, OP_WRITE, "socket RDX in GV from sockets");
    op(clusters[7], x, OP_WRITE, "RDX in GI");
    expect_home(x, S_LI, 16'h0080, 0, "RDX in GI");
    op(sock(4), x, OP_WRITE, "socket RDX in LI");
    expect_home(x, S_GI, 0, sbit(4), "socket RDX in LI");

    // Write-backs from owners and from others
    op(sock(4), x, OP_EVICT, "socket WB in GI");
    expect_home(x, S_I, 0, 0, "socket WB in GI");
    op(clusters[8], x, OP_WRITE, "RDX in I");
    expect_home(x, S_LI, 16'h0100, 0, "RDX in I");
    probe(clusters[9], x, CMD_WB, 1'b0, "WB from a cluster that is not the owner");
    probe(sock(5), x, CMD_WB, 1'b0, "WB from a socket that is not the owner");
    expect_home(x, S_LI, 16'h0100, 0, "WB from others");
    op(clusters[8], x, OP_EVICT, "WB in LI");
    expect_home(x, S_I, 0, 0, "WB in LI");

    // Upgrade by the sole sharer, and requests from the owner
    op(clusters[10], x, OP_READ, "RD in I");
    op(clusters[10], x, OP_WRITE, "UPG by the sole sharer");
    expect_home(x, S_LI, 16'h0400, 0, "UPG by the sole sharer");
    probe(clusters[10], x, CMD_RD, 1'b1, "RD from the owner");
    probe(clusters[10], x, CMD_UPG, 1'b1, "UPG from the owner");
    op(sock(5), x, OP_WRITE, "socket RDX in LI");
    probe(sock(5), x, CMD_RDX, 1'b1, "RDX from the socket owner");
    op(sock(6), x, OP_READ, "socket RD in GI");
    op(sock(6), x, OP_WRITE, "socket UPG with a socket sharer");
    expect_home(x, S_GI, 0, sbit(6), "socket UPG with a socket sharer");
    op(clusters[11], x, OP_READ, "RD in GI");
    op(clusters[11], x, OP_WRITE, "UPG with a socket sharer");
    expect_home(x, S_LI, 16'h0800, 0, "UPG with a socket sharer");
    op(clusters[12], x, OP_WRITE, "RDX in LI");
    expect_home(x, S_LI, 16'h1000, 0, "RDX in LI");

    // Locked line: a request is refused, a write-back is taken
    memory.hold = 1'b1;
    clusters[1].read(z);
    wait_model_busy(1, "RD held at memory");
    probe(clusters[2], z, CMD_RD, 1'b1, "RD to a locked line");
    probe(sock(0), z, CMD_RDX, 1'b1, "socket RDX to a locked line");
    memory.release_all();
    wait_quiet(4000, "locked line");
    expect_home(z, S_LV, c1, 0, "locked line");

    directed_evictions();
  endtask

  // A full set evicts in round-robin order and invalidates every sharer
  task directed_evictions();
    bit [39:0] e[$];
    for (int t = 0; t < 12; t++)
      e.push_back(home_line(200 + t, 12));
    for (int t = 0; t < 8; t++)
      op(clusters[t], e[t], OP_READ, "fill a set");
    for (int c = 8; c < 16; c++)
      op(clusters[c], e[0], OP_READ, "sharers of way 0");
    op(sock(0), e[0], OP_READ, "socket sharer of way 0");
    op(sock(1), e[0], OP_READ, "socket sharer of way 0");
    op(clusters[8], e[8], OP_READ, "miss in a full set");
    expect_home(e[0], S_I, 0, 0, "victim of way 0");
    expect_home(e[8], S_LV, 16'h0100, 0, "miss in a full set");
    op(clusters[1], e[1], OP_WRITE, "owner of way 1");
    op(clusters[9], e[9], OP_WRITE, "second miss in a full set");
    expect_home(e[1], S_I, 0, 0, "victim of way 1");
    op(sock(2), e[10], OP_READ, "third miss in a full set");
    expect_home(e[2], S_I, 0, 0, "victim of way 2");

    // A socket owner's dirty line is recalled and reaches memory
    op(sock(3), e[3], OP_WRITE, "socket owner of way 3");
    op(clusters[11], e[11], OP_READ, "miss evicting a socket owner");
    expect_home(e[3], S_I, 0, 0, "victim of way 3");
    if (memory.version(e[3]) != hist.current(e[3]))
      tb_error($sformatf("victim of way 3: memory holds version %0d of %h, latest is %0d",
                         memory.version(e[3]), e[3], hist.current(e[3])));
  endtask

  task directed_rlc();
    bit [39:0] r1 = remote_line(0, 1, 20);
    bit [39:0] r2 = remote_line(1, 2, 20);
    bit [39:0] r3 = remote_line(2, 3, 21);
    bit [39:0] r4 = remote_line(3, 4, 22);
    bit [39:0] r5 = remote_line(4, 5, 23);
    bit [39:0] v[$];

    // Cluster requests in every state
    op(clusters[1], r1, OP_READ, "RLC RD in NOTIN");
    expect_rlc(r1, S_GV, 16'h0002, "RLC RD in NOTIN");
    op(clusters[2], r1, OP_READ, "RLC RD in GV");
    expect_rlc(r1, S_GV, 16'h0006, "RLC RD in GV");
    op(clusters[3], r1, OP_WRITE, "RLC RDX in GV");
    expect_rlc(r1, S_LI, 16'h0008, "RLC RDX in GV");
    op(clusters[4], r1, OP_READ, "RLC RD in LI");
    expect_rlc(r1, S_LV, 16'h0018, "RLC RD in LI");
    op(clusters[3], r1, OP_WRITE, "RLC UPG in LV with another sharer");
    expect_rlc(r1, S_LI, 16'h0008, "RLC UPG in LV with another sharer");
    op(clusters[3], r1, OP_EVICT, "RLC WB in LI");
    expect_rlc(r1, S_LV, 16'h0000, "RLC WB in LI");
    op(clusters[5], r1, OP_READ, "RLC RD in LV");
    op(clusters[5], r1, OP_WRITE, "RLC UPG by the sole sharer");
    expect_rlc(r1, S_LI, 16'h0020, "RLC UPG by the sole sharer");
    op(clusters[6], r1, OP_WRITE, "RLC RDX in LI");
    expect_rlc(r1, S_LI, 16'h0040, "RLC RDX in LI");
    probe(clusters[6], r1, CMD_RD, 1'b1, "RLC RD from the owner");

    // Interventions from the home
    homes.intervene(r1, CMD_INTS);
    wait_quiet(4000, "INTS in LI");
    expect_rlc(r1, S_GV, 16'h0040, "INTS in LI");
    op(clusters[7], r1, OP_READ, "RLC RD in GV");
    homes.intervene(r1, CMD_INV);
    wait_quiet(4000, "INV in GV");
    expect_rlc(r1, S_GI, 16'h0000, "INV in GV");
    homes.intervene(r1, CMD_INTS);
    wait_quiet(4000, "INTS in GI");
    op(clusters[8], r1, OP_READ, "RLC RD in GI");
    expect_rlc(r1, S_GV, 16'h0100, "RLC RD in GI");
    homes.force_next(r1, FORCE_DATAX);
    op(clusters[8], r1, OP_WRITE, "RLC UPG answered by DATAX");
    expect_rlc(r1, S_LI, 16'h0100, "RLC UPG answered by DATAX");
    op(clusters[8], r1, OP_EVICT, "RLC WB in LI");
    op(clusters[9], r1, OP_READ, "RLC RD in LV");
    homes.intervene(r1, CMD_INV);
    wait_quiet(4000, "INV in LV");
    expect_rlc(r1, S_GI, 16'h0000, "INV in LV");
    op(clusters[9], r1, OP_WRITE, "RLC RDX in GI");
    op(clusters[9], r1, OP_EVICT, "RLC WB in LI");
    homes.intervene(r1, CMD_INTS);
    wait_quiet(4000, "INTS in LV");
    expect_rlc(r1, S_GV, 16'h0000, "INTS in LV");
    homes.intervene(r1, CMD_INV);
    wait_quiet(4000, "INV in GV without sharers");
    op(clusters[10], r1, OP_WRITE, "RLC RDX in GI");
    op(clusters[11], r1, OP_WRITE, "RLC RDX in LI");
    homes.intervene(r1, CMD_INV);
    wait_quiet(4000, "INV in LI");
    expect_rlc(r1, S_GI, 16'h0000, "INV in LI");

    // The home refuses an upgrade
    op(clusters[10], r2, OP_READ, "RLC RD in NOTIN");
    op(clusters[11], r2, OP_READ, "RLC RD in GV");
    homes.force_next(r2, FORCE_NACK);
    op(clusters[10], r2, OP_WRITE, "RLC UPG refused by the home");
    expect_rlc(r2, S_LI, 16'h0400, "RLC UPG after a refusal");
    probe(clusters[12], r2, CMD_WB, 1'b0, "RLC WB from a cluster that is not the owner");
    expect_rlc(r2, S_LI, 16'h0400, "RLC WB from others");

    // Write-back of a line the RLC does not hold, and an intervention for one
    op(clusters[12], r3, OP_WRITE, "RLC RDX in NOTIN");
    op(clusters[12], r3, OP_EVICT, "RLC WB in LI");
    homes.intervene(r3, CMD_INV);
    wait_quiet(4000, "INV in LV");
    homes.intervene(r4, CMD_INV);
    wait_quiet(4000, "INV in NOTIN");
    expect_rlc(r4, S_NOTIN, 0, "INV in NOTIN");

    // An intervention waits for the open transaction on its line
    homes.lat_lo = 40;
    homes.lat_hi = 40;
    clusters[13].read(r5);
    wait_model_busy(1, "RLC RD waiting for the home");
    homes.intervene(r5, CMD_INV);
    wait_quiet(4000, "INV held by a locked line");
    expect_rlc(r5, S_GI, 16'h0000, "INV held by a locked line");
    homes.lat_lo = 4;
    homes.lat_hi = 16;

    // Replacement: GV and LV victims, a set of two owners, and a locked set
    for (int t = 0; t < 5; t++)
      v.push_back(remote_line(t, 300 + t, 40));
    op(clusters[1], v[0], OP_READ, "RLC fill way 0");
    op(clusters[2], v[1], OP_READ, "RLC fill way 1");
    op(clusters[3], v[2], OP_READ, "RLC GV victim");
    expect_rlc(v[0], S_NOTIN, 0, "RLC GV victim");
    op(clusters[2], v[1], OP_WRITE, "RLC owner");
    op(clusters[2], v[1], OP_EVICT, "RLC LV line");
    op(clusters[5], v[2], OP_READ, "RLC hit on the other way");
    op(clusters[4], v[3], OP_READ, "RLC LV victim");
    expect_rlc(v[1], S_NOTIN, 0, "RLC LV victim");
    op(clusters[3], v[2], OP_WRITE, "RLC owner of way 0");
    op(clusters[4], v[3], OP_WRITE, "RLC owner of way 1");
    op(clusters[5], v[4], OP_READ, "RLC miss in a set of owners");
    expect_rlc(v[4], S_GV, 16'h0020, "RLC miss in a set of owners");
    homes.lat_lo = 40;
    homes.lat_hi = 40;
    clusters[6].read(v[0]);
    clusters[7].read(v[1]);
    wait_model_busy(2, "two RLC reads at the home");
    probe(clusters[8], v[2], CMD_RD, 1'b1, "RLC RD with both ways locked");
    homes.lat_lo = 4;
    homes.lat_hi = 16;
    wait_quiet(4000, "locked RLC set");
  endtask

  // The owner writes back while its intervention waits on mesh_out, so the
  // ACK reaches it first and it answers the intervention with IACK. The
  // requester's data can then come only from the write-back.
  task owner_wb_under_lock();
    bit [39:0] x = home_line(5, 15);
    bit [39:0] r = remote_line(0, 6, 24);

    op(clusters[2], x, OP_WRITE, "home owner");
    mon[CH_MESH].hold_low[0] = 1'b1;
    sock(0).read(x);
    cycles(40);
    clusters[2].evict(x);
    cycles(60);
    mon[CH_MESH].hold_low[0] = 1'b0;
    wait_quiet(4000, "owner WB under a lock, home");
    if (memory.version(x) != hist.current(x))
      tb_error($sformatf("owner WB under a lock: memory holds version %0d of %h, latest is %0d",
                         memory.version(x), x, hist.current(x)));

    op(clusters[3], r, OP_WRITE, "RLC owner");
    mon[CH_MESH].hold_low[0] = 1'b1;
    clusters[4].read(r);
    cycles(40);
    clusters[3].evict(r);
    cycles(60);
    mon[CH_MESH].hold_low[0] = 1'b0;
    wait_quiet(4000, "owner WB under a lock, RLC");
    op(clusters[5], r, OP_READ, "read after an owner WB under a lock");
  endtask

  // With memory writes held at mem_out, write-backs keep their lines in the
  // mesh input. Six slots with one kept for responses take five of them.
  task line_slots();
    bit [39:0] w[6];
    longint    taken_before;
    for (int i = 0; i < 6; i++) begin
      w[i] = home_line(20 + i, 16 + i);
      op(clusters[i], w[i], OP_WRITE, "line slot owner");
    end
    mon[CH_MEM].hold_low[0] = 1'b1;
    taken_before = drv[CH_MESH].headers;
    for (int i = 0; i < 6; i++)
      clusters[i].evict(w[i]);
    cycles(200);
    if (drv[CH_MESH].headers - taken_before < 5)
      tb_error($sformatf("mesh_in took %0d write-backs with memory writes held, it has room for 5",
                         drv[CH_MESH].headers - taken_before));
    mon[CH_MEM].hold_low[0] = 1'b0;
    wait_quiet(4000, "write-backs held at mem_out");
  endtask

  // Tags are opaque to the slice, so the steps after this one use the
  // upper half of the tag range, which lower agent numbers never reach.
  function void high_tags();
    for (int c = 0; c < 16; c++)
      clusters[c].next_tag = 8'h80 | clusters[c].next_tag;
    for (int s = 0; s < 8; s++)
      sockets[s].next_tag = 8'h80 | sockets[s].next_tag;
  endfunction

  // Socket reads to lines in I wait at link_in while mem_out takes nothing
  // and link_out takes no response, so more misses are offered than the
  // output queues hold. None may be lost, and the lines queued on link_out
  // must carry their own data.
  task socket_reads_stalled();
    bit [39:0] x[$];
    for (int i = 0; i < 14; i++)
      x.push_back(home_line(400 + i, 60 + i));
    mon[CH_MEM].hold_low[0]  = 1'b1;
    mon[CH_LINK].hold_low[1] = 1'b1;
    foreach (x[i])
      sock(i % 7).read(x[i]);
    cycles(300);
    mon[CH_MEM].hold_low[0] = 1'b0;
    cycles(300);
    mon[CH_LINK].hold_low[1] = 1'b0;
    wait_quiet(4000, "socket reads with mem_out and link_out stalled");
    foreach (x[i])
      expect_home(x[i], S_GV, 0, sbit(i % 7), "socket read with outputs stalled");

    // The same with data from the clusters: IDATA answers queued on link_out
    for (int i = 0; i < 6; i++)
      op(clusters[i], x[i], OP_WRITE, "cluster owner");
    mon[CH_LINK].hold_low[1] = 1'b1;
    for (int i = 0; i < 6; i++)
      sock(i).read(x[i]);
    cycles(200);
    mon[CH_LINK].hold_low[1] = 1'b0;
    wait_quiet(4000, "socket reads of owned lines with link_out stalled");
    for (int i = 0; i < 6; i++)
      expect_home(x[i], S_GV, 16'(1) << i, sbit(i), "socket read of an owned line");
  endtask

  // Two RLC misses to one set in consecutive cycles. The first locks a way
  // that was empty, or an intervention leaves a way locked without sharers;
  // the second must not take that way again.
  task rlc_misses_back_to_back();
    bit [39:0] a = remote_line(0, 500, 50);
    bit [39:0] b = remote_line(1, 501, 50);
    bit [39:0] c = remote_line(2, 502, 50);
    bit [39:0] d = remote_line(3, 503, 51);
    bit [39:0] e = remote_line(4, 504, 51);
    bit [39:0] f = remote_line(5, 505, 52);
    bit [39:0] g = remote_line(6, 506, 52);

    op(clusters[1], a, OP_READ, "RLC line in one way");
    clusters[2].write(b);
    clusters[3].read(c);
    wait_quiet(4000, "two RLC misses to a set with one free way");
    op(clusters[4], b, OP_READ, "read after back-to-back misses");
    op(clusters[5], c, OP_READ, "read after back-to-back misses");

    clusters[6].write(d);
    clusters[7].write(e);
    wait_quiet(4000, "two RLC misses to an empty set");
    expect_rlc(d, S_LI, 16'h0040, "first of two misses to an empty set");
    expect_rlc(e, S_LI, 16'h0080, "second of two misses to an empty set");
    op(clusters[8], d, OP_READ, "read after back-to-back misses");
    op(clusters[9], e, OP_READ, "read after back-to-back misses");

    // The home invalidates a shared line while a miss to its set arrives,
    // at each spacing that can bring the two into adjacent pipeline slots
    for (int k = 0; k < 6; k++) begin
      f = remote_line(k, 510 + k, 52 + k);
      g = remote_line(k + 1, 520 + k, 52 + k);
      op(clusters[10], f, OP_READ, "RLC line in one way");
      op(clusters[11], f, OP_READ, "second sharer");
      homes.intervene(f, CMD_INV);
      cycles(k);
      clusters[12].write(g);
      wait_quiet(4000, "INV and a miss to one set");
      expect_rlc(g, S_LI, 16'h1000, "miss beside an invalidation");
      op(clusters[13], g, OP_READ, "read after INV and a miss");
      op(clusters[14], f, OP_READ, "read after INV and a miss");
    end
  endtask

  // A socket requester gets its line from another socket's write-back,
  // which overtakes the intervention held on link_out. ACK and data leave
  // together on link_out.
  task socket_writeback_supply();
    bit [39:0] x = home_line(7, 56);
    for (int i = 0; i < 2; i++) begin
      op(sock(i), x, OP_WRITE, "socket owner");
      mon[CH_LINK].hold_low[0] = 1'b1;
      mon[CH_LINK].hold_low[1] = 1'b1;
      sock(i + 1).read(x);
      cycles(40);
      sock(i).evict(x);
      cycles(60);
      mon[CH_LINK].hold_low[1] = 1'b0;
      cycles(30);
      mon[CH_LINK].hold_low[0] = 1'b0;
      wait_quiet(4000, "socket WB supplies a socket reader");
      op(clusters[i], x, OP_READ, "read after a supplied line");
    end
  endtask

  // A socket owns the victim of a full set and writes it back while the
  // invalidation waits on link_out. The owner's write-back is taken under
  // the lock, so memory must end with its data.
  task socket_victim_writeback();
    bit [39:0] e[$];
    for (int t = 0; t < 9; t++)
      e.push_back(home_line(600 + t, 55));
    op(sock(0), e[0], OP_WRITE, "socket owner of way 0");
    for (int t = 1; t < 8; t++)
      op(clusters[t], e[t], OP_READ, "fill a set");
    mon[CH_LINK].hold_low[0] = 1'b1;
    clusters[12].read(e[8]);
    cycles(40);
    sock(0).evict(e[0]);
    cycles(60);
    mon[CH_LINK].hold_low[0] = 1'b0;
    wait_quiet(4000, "socket victim writes back under its invalidation");
    expect_home(e[0], S_I, 0, 0, "socket victim");
    expect_home(e[8], S_LV, 16'h1000, 0, "miss evicting a socket owner");
    if (memory.version(e[0]) != hist.current(e[0]))
      tb_error($sformatf("socket victim: memory holds version %0d of %h, latest is %0d",
                         memory.version(e[0]), e[0], hist.current(e[0])));
  endtask

  // Beats the slice discards and counts, and the registers that show them
  task directed_discards();
    bit [39:0] x = home_line(3, 14);
    push_bad(CH_MESH, PKT_LONE_BEAT, CMD_WB, 1'b1, x);
    push_bad(CH_LINK, PKT_LONE_BEAT, CMD_IDATA, 1'b1, x);
    push_bad(CH_MEM, PKT_LONE_BEAT, CMD_MDATA, 1'b1, x);
    push_bad(CH_MESH, PKT_MALFORMED, CMD_MDATA, 1'b0, x);
    push_bad(CH_MESH, PKT_MALFORMED, CMD_RD, 1'b1, x);
    push_bad(CH_LINK, PKT_WRONG_CLS, CMD_RD, 1'b0, x);
    push_bad(CH_MEM, PKT_MALFORMED, CMD_IACK, 1'b0, x);
    wait_quiet(2000, "discarded beats");
    cycles(40);
    cfg_expect(REG_IRQ_STATUS, 32'h0C, 32'h0C, "IRQ_STATUS after stray and malformed beats");
    cfg_expect(REG_STRAY, 32'hFFFF, sb.model().stray_count, "STRAY_COUNT after stray beats");
    cycles(4);
    if (vif.cfg_irq !== 1'b1)
      tb_error("vif.cfg_irq is low with enabled causes pending");
    cfg_write(REG_IRQ_STATUS, 32'h1F);
    cfg_expect(REG_IRQ_STATUS, 32'h1F, 32'h00, "IRQ_STATUS after clearing");
    cycles(4);
    if (vif.cfg_irq !== 1'b0)
      tb_error("vif.cfg_irq stays high after every cause is cleared");

    // A response for no locked line is a stray
    clusters[3].read(x);
    wait_quiet(2000, "read");
    begin
      pkt_t p = clusters[4].packet(CMD_IACK, x, 8'h5A, 0);
      drv[CH_MESH].push(p);
    end
    wait_quiet(2000, "stray answer");

    // A discard has no packet to wait for, and reaches the registers some
    // cycles after its beat is taken.
    cycles(40);
    cfg_expect(REG_IRQ_STATUS, 32'h04, 32'h04, "IRQ_STATUS after a stray answer");
    cfg_expect(REG_STRAY, 32'hFFFF, sb.model().stray_count, "STRAY_COUNT after a stray answer");
    cfg_write(REG_IRQ_ENABLE, 32'h00);
    cycles(4);
    if (vif.cfg_irq !== 1'b0)
      tb_error("vif.cfg_irq is high with every cause disabled");
    cfg_write(REG_IRQ_ENABLE, 32'h1F);
    cfg_write(REG_IRQ_STATUS, 32'h1F);
  endtask

  task registers();
    bit [31:0] data;
    bit [1:0]  resp;
    cfg_write(REG_ID, 32'h0);
    cfg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    cfg_write(REG_CONTROL, 32'h7, 4'h0);
    cfg_expect(REG_CONTROL, 32'h7, 32'h5, "CONTROL after a write without strobes");
    cfg_access(1'b1, 12'h0FC, 32'hFFFF_FFFF, 4'hF, data, resp);
    if (resp != 0)
      tb_error("write to an unmapped address is not OKAY");
    cfg_access(1'b0, 12'h0FC, '0, '0, data, resp);
    if (resp != 0 || data != 0)
      tb_error($sformatf("read of an unmapped address gives %h, response %0d", data, resp));
    cfg_access(1'b1, 12'h005, 32'h0000_0202, 4'hF, data, resp);
    cfg_access(1'b0, 12'h005, '0, '0, data, resp);
    if (resp != 0 || data != 0)
      tb_error($sformatf("read of an unaligned address gives %h, response %0d", data, resp));
    cfg_expect(REG_CONTROL, 32'h7, 32'h5, "CONTROL after an unaligned write");
    cfg_write(REG_ECC_INJECT, 32'h0003_5070);
    cfg_expect(REG_ECC_INJECT, 32'h0003_F3F6, 32'h0003_5070, "ECC_INJECT read back");
    cfg_write(REG_ECC_INJECT, 32'h0);
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0100, 4'h2);
    cfg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE after a write to byte 1");
    for (int i = 0; i < 4; i++)
      cfg_expect(REG_RETIRED_0 + 12'(4 * i), 32'hFFF, 0, "RETIRED after reset");
    cfg_expect(REG_ERROR_LOG, 32'h1, 0, "ERROR_LOG after reset");
  endtask

  // ==========================================================================
  // Transient table full, set locked, evictions and recalls
  // ==========================================================================
  task test_pressure();
    int        entries;
    bit [39:0] x;
    bit [39:0] sole;
    bit [39:0] hit;
    longint    limit;
    power_on();
    configure(3'(1 + seed % 7));
    entries = sb.entries;
    sb.set_strict(1'b1);

    // Table full for requests: one read per set, every one held at memory.
    // Clusters and sockets together fill all but the last two entries, which
    // stay for interventions.
    sole = home_line(450, 40);
    hit  = remote_line(0, 451, 41);
    op(clusters[14], sole, OP_READ, "sole sharer");
    op(clusters[7], hit, OP_READ, "RLC line for a hit");
    memory.hold = 1'b1;
    for (int i = 0; i < entries - 2; i++) begin
      if (i % 4 != 3)
        clusters[i % 16].read(home_line(400 + i, 60 + i));
      else
        sock(i % 7).read(home_line(400 + i, 60 + i));
      wait_model_busy(i + 1, "filling the transient table");
    end
    cfg_expect(REG_STATUS, 32'h3F00, {18'h0, 6'(entries - 2), 8'h0}, "STATUS.TRANSIENT_USED with the table full");
    probe(clusters[15], home_line(500, 59), CMD_RD, 1'b1, "RD with the table full");
    probe(sock(0), home_line(501, 59), CMD_RDX, 1'b1, "socket RDX with the table full");
    probe(sock(1), home_line(502, 59), CMD_RD, 1'b1, "socket RD with the table full");

    // Requests that need no entry are served while every read waits for
    // memory, whatever the number of responses those reads will send
    clusters[14].write(sole);
    clusters[11].read(hit);
    limit = now_cycle + 300;
    while ((clusters[14].state_of(sole) != C_E || clusters[11].state_of(hit) != C_S) && now_cycle < limit)
      wait_clk();
    if (clusters[14].state_of(sole) != C_E)
      tb_error($sformatf("UPG from the sole sharer unanswered with %0d reads at memory", entries - 2));
    if (clusters[11].state_of(hit) != C_S)
      tb_error($sformatf("RLC hit unanswered with %0d reads at memory", entries - 2));

    // An intervention still gets one of the two reserved entries
    x = remote_line(1, 930, 58);
    homes.intervene(x, CMD_INV);
    wait_model_busy(entries - 1, "intervention with the table full");
    memory.release_all();
    wait_quiet(6000, "table full");

    // Every way of one set locked
    memory.hold = 1'b1;
    for (int t = 0; t < 8; t++) begin
      clusters[t].read(home_line(600 + t, 50));
      wait_model_busy(t + 1, "locking a set");
    end
    probe(clusters[9], home_line(610, 50), CMD_RD, 1'b1, "miss with every way locked");
    memory.release_all();
    wait_quiet(6000, "locked set");

    // Evictions of lines with many sharers, one after another
    for (int t = 0; t < 8; t++)
      for (int c = 0; c < 16; c += 1 + t)
        op(clusters[c], home_line(600 + t, 50), OP_READ, "sharers");
    for (int s = 0; s < 7; s++)
      op(sock(s), home_line(603, 50), OP_READ, "socket sharers");
    for (int t = 0; t < 4; t++)
      op(clusters[t], home_line(620 + t, 50), OP_WRITE, "evicting misses");
    sb.set_strict(1'b0);

    // Bursts: more misses than entries, and more misses in one set than ways
    memory.hold = 1'b1;
    for (int i = 0; i < entries + 12; i++)
      if (i < 16)
        clusters[i].read(home_line(700 + i, 70 + i % 40));
      else
        sock(i % 7).read(home_line(700 + i, 70 + i % 40));
    cycles(300);
    memory.release_all();
    wait_quiet(20000, "burst beyond the table");
    memory.hold = 1'b1;
    for (int i = 0; i < 12; i++)
      clusters[i].read(home_line(800 + i, 51));
    for (int i = 0; i < 4; i++)
      clusters[12 + i].write(remote_line(i, 800 + i, 51));
    cycles(200);
    memory.release_all();
    wait_quiet(20000, "burst into one set");

    // RLC sets held by owners: recall, then eviction of the recalled line
    for (int round = 0; round < 3; round++) begin
      x = remote_line(round, 900 + round, 52 + round);
      op(clusters[1], remote_line(round, 910, 52 + round), OP_WRITE, "RLC owner");
      op(clusters[2], remote_line(round, 911, 52 + round), OP_WRITE, "RLC owner");
      for (int c = 3; c < 9; c++)
        clusters[c].read(x);
      wait_quiet(8000, "RLC recall");
    end

    spread_pools();
    mix(60, 30, 4);
    random_traffic(3000, 50, 150, 10);
    check_counters("after traffic");
  endtask

  // ==========================================================================
  // Error correction and retirement
  // ==========================================================================
  task inject(bit array, bit double, int bit_a, int bit_b);
    bit [31:0] value = {14'h0, 6'(bit_b), 2'h0, 6'(bit_a), 1'b0, double, array, 1'b1};
    cfg_write(REG_ECC_INJECT, value);
    sb.arm_injection(value);
  endtask

  task expect_error(bit array, bit double, bit [39:0] x, string what);
    archerfish_ref m = sb.model();
    cfg_expect(REG_ERROR_LOG, 32'h1FFF, m.error_log, {what, ": ERROR_LOG"});
    cfg_expect(REG_CORRECTED, 32'hFFFF, m.corrected_count, {what, ": CORRECTED_COUNT"});
    cfg_expect(REG_UNCORRECT, 32'hFFFF, m.uncorrectable_count, {what, ": UNCORRECTABLE_COUNT"});
    for (int i = 0; i < 4; i++)
      cfg_expect(REG_RETIRED_0 + 12'(4 * i), 32'hFFF, m.retired_reg[i], {what, ": RETIRED"});
    cfg_expect(REG_IRQ_STATUS, 32'h1F, {27'h0, m.irq_seen}, {what, ": IRQ_STATUS"});
    cycles(4);
    if (vif.cfg_irq !== (m.irq_seen != 0))
      tb_error($sformatf("%s: vif.cfg_irq is %b", what, vif.cfg_irq));
    cfg_write(REG_IRQ_STATUS, 32'h1F);
    foreach (sb.hyps[i])
      sb.hyps[i].m.irq_seen = '0;
  endtask

  task test_ecc();
    power_on();
    configure(3'(1 + seed % 7));
    ecc_steps();
  endtask

  task ecc_steps();
    bit [39:0] x;
    bit [39:0] y[$];
    sb.set_strict(1'b1);

    // Directory, single bit: corrected on the next read of the set
    x = home_line(1, 30);
    y = '{home_line(2, 30), home_line(3, 30), home_line(4, 30), home_line(5, 30)};
    op(clusters[1], x, OP_READ, "ECC set-up");
    foreach (y[i])
      op(clusters[2 + i], y[i], OP_READ, "ECC set-up");
    inject(1'b0, 1'b0, 5, 0);
    op(clusters[1], x, OP_WRITE, "write of the corrupted entry");
    op(clusters[8], y[0], OP_READ, "read of a corrected set");
    expect_error(1'b0, 1'b0, x, "directory single-bit error");
    op(clusters[9], x, OP_READ, "line behind a corrected entry");
    expect_home(x, S_LV, 16'h0202, 0, "line behind a corrected entry");

    // Directory, double bit, then back-to-back reads of the set
    op(clusters[1], x, OP_WRITE, "ECC set-up");
    inject(1'b0, 1'b1, 7, 40);
    op(clusters[1], x, OP_WRITE, "write of the corrupted entry");
    op(clusters[9], x, OP_WRITE, "write of the corrupted entry");
    sb.set_strict(1'b0);
    for (int i = 0; i < 4; i++)
      clusters[10 + i].read(y[i]);
    sock(0).read(y[0]);
    wait_quiet(4000, "back-to-back reads of a set with a two-bit error");
    sb.set_strict(1'b1);
    expect_error(1'b0, 1'b1, x, "directory two-bit error");

    // The lost entry's line comes back through an inexact entry. Cluster 9's
    // dirty data is lost with the entry: its IDATA cannot be told from one
    // sent from a write-back copy, so the inexact entry drops it, and a
    // reader gets memory's line.
    hist.restore(x, memory.version(x));
    op(clusters[14], x, OP_READ, "line of a retired way");
    op(clusters[15], x, OP_WRITE, "line of a retired way");
    expect_home(x, S_LI, 16'h8000, 0, "line of a retired way");

    // A dirty line whose only entry is lost: the reader gets memory's line,
    // the owner's IDATA is not written to memory, and a writer must end as
    // the one owner
    x = home_line(6, 36);
    op(clusters[3], x, OP_READ, "ECC set-up");
    inject(1'b0, 1'b1, 9, 30);
    op(clusters[3], x, OP_WRITE, "upgrade that writes the corrupted entry");
    hist.restore(x, memory.version(x));
    op(clusters[5], x, OP_READ, "read of a dirty line behind a retired way");
    if (memory.version(x) != hist.current(x))
      tb_error($sformatf("dirty line behind a retired way: memory holds version %0d of %h, the lost entry left %0d",
                         memory.version(x), x, hist.current(x)));
    op(clusters[6], x, OP_WRITE, "write of a dirty line behind a retired way");
    if (clusters[3].state_of(x) != C_I || clusters[5].state_of(x) != C_I)
      tb_error($sformatf("dirty line behind a retired way: clusters 3 and 5 keep copies (%0d, %0d) beside the new owner",
                         clusters[3].state_of(x), clusters[5].state_of(x)));
    expect_error(1'b0, 1'b1, x, "two-bit error under a dirty line");

    // RLC tags, single and double bit
    x = remote_line(0, 1, 31);
    op(clusters[1], x, OP_READ, "ECC set-up");
    op(clusters[2], remote_line(1, 2, 31), OP_READ, "ECC set-up");
    inject(1'b1, 1'b0, 12, 0);
    op(clusters[3], x, OP_READ, "write of the corrupted RLC entry");
    op(clusters[4], remote_line(1, 2, 31), OP_READ, "read of a corrected RLC set");
    expect_error(1'b1, 1'b0, x, "RLC single-bit error");
    inject(1'b1, 1'b1, 0, 63);
    op(clusters[5], x, OP_READ, "write of the corrupted RLC entry");
    op(clusters[6], remote_line(1, 2, 31), OP_READ, "read of a retired RLC way");
    expect_error(1'b1, 1'b1, x, "RLC two-bit error");
    op(clusters[7], x, OP_WRITE, "line of a retired RLC way");

    // Fill the retirement registers, then one more
    for (int i = 0; i < 3; i++) begin
      bit [39:0] a = home_line(10 + i, 32 + i);
      bit [39:0] b = home_line(20 + i, 32 + i);
      op(clusters[1], a, OP_READ, "ECC set-up");
      op(clusters[2], b, OP_READ, "ECC set-up");
      inject(1'b0, 1'b1, 3 + i, 50 - i);
      op(clusters[1], a, OP_WRITE, "write of the corrupted entry");
      op(clusters[3], b, OP_READ, "read of the set");
      expect_error(1'b0, 1'b1, a, i < 1 ? "retirement" : "retirement beyond the registers");
    end
    sb.set_strict(1'b0);
    scrub_then_read(1'b0);
    scrub_then_read(1'b1);
    check_counters("end");
  endtask

  // An owner's entry in directory way 4 holds a single-bit error, and a WB
  // from a cluster that is not the owner writes the corrected entry back.
  // A read of the line follows at each spacing and takes the entry from the
  // bypass, so its INTS must count the one owner. The write ahead of the WB
  // has two holders, which a wrong count would take instead. A cluster's
  // read follows the WB's two beats on mesh_in and issues two to four
  // cycles behind it, and a socket's read on link_in can issue right behind.
  task scrub_then_read(bit socket_reader);
    for (int k = 0; k < 3; k++) begin
      bit [39:0]    x      = home_line(1800 + 4 * socket_reader + k, 40 + 4 * socket_reader + k);
      bit [39:0]    y      = home_line(1820 + 4 * socket_reader + k, 50 + 4 * socket_reader + k);
      caching_agent reader = socket_reader ? sock(k) : clusters[10 + k];
      for (int way = 0; way < 4; way++)
        op(clusters[2 + way], home_line(1830 + 4 * k + way, 40 + 4 * socket_reader + k), OP_READ,
           "lines of ways 0 to 3");
      op(clusters[1], x, OP_READ, "line of way 4");
      op(clusters[6], y, OP_READ, "line with two sharers");
      inject(1'b0, 1'b0, 11 + k, 0);
      op(clusters[1], x, OP_WRITE, "upgrade that writes the corrupted entry");
      op(clusters[7], y, OP_READ, "write with two holders");
      clusters[9].request(x, CMD_WB);
      cycles(k);
      reader.read(x);
      wait_quiet(4000, "read right behind a written-back entry");
      cfg_expect(REG_STATUS, 32'h3F00, 32'h0, "read right behind a written-back entry: STATUS.TRANSIENT_USED");
      if (socket_reader)
        expect_home(x, S_GV, 16'h0002, sbit(k), "socket read right behind a written-back entry");
      else
        expect_home(x, S_LV, 16'h0002 | (16'(1) << (10 + k)), 0, "read right behind a written-back entry");
    end
  endtask

  // The socket reads of the step above, alone in a run of their own
  task test_scrub_bypass();
    power_on();
    configure(3'(1 + seed % 7));
    sb.set_strict(1'b0);
    scrub_then_read(1'b1);
    check_counters("end");
  endtask

  // ==========================================================================
  // Answers ahead of their snoop
  // ==========================================================================
  // An answer sent right behind the request that locks an inexact line,
  // before the INV or RD for it has left, may enter the pipeline on either
  // side of that request, so it is counted or a stray. The agent's own
  // answer is held until the line is unlocked or waits for it alone, so
  // that exactly one of the two answers is a stray. Sets 30 and 31 keep
  // the ways that the ECC steps retired, so every miss there allocates an
  // inexact entry.
  task answers_ahead_of_snoop();
    bit [39:0] x = remote_line(0, 1, 31);

    // The RLC set's one usable way is made free
    op(clusters[7], x, OP_EVICT, "RLC line of a retired set");
    homes.intervene(x, CMD_INV);
    wait_quiet(4000, "RLC line of a retired set");
    expect_rlc(x, S_GI, 16'h0000, "RLC line of a retired set");

    for (int k = 0; k <= 12; k++)
      home_answer_ahead(k);
    for (int k = 0; k <= 12; k++)
      rlc_answer_ahead(k);
  endtask

  task expect_one_stray(bit [31:0] earlier, string what);
    bit [31:0] count;
    cfg_read(REG_STRAY, count);
    if (count[15:0] != earlier[15:0] + 16'd1)
      tb_error($sformatf("%s: STRAY_COUNT went from %0d to %0d, one of the two answers is a stray", what,
                         earlier[15:0], count[15:0]));
  endtask

  // Cycles from the first beat of a request on one input to the first beat
  // of an answer for the same line on another, or the same, input
  task moved_apart(int request_chan, int answer_chan, bit [39:0] x, output int apart);
    longint request_at = 0;
    longint answer_at  = 0;
    for (int t = 0; t < 100 && (request_at == 0 || answer_at == 0); t++) begin
      pkt_t request;
      pkt_t answer;
      wait_clk();
      request = taken_packet(request_chan);
      answer  = taken_packet(answer_chan);
      if (request_at == 0 && drv[request_chan].header_moved && !request.h.cls && request.h.addr == x)
        request_at = now_cycle;
      if (answer_at == 0 && drv[answer_chan].header_moved && answer.h.cls && answer.h.addr == x)
        answer_at = now_cycle;
    end
    apart = int'(answer_at - request_at);
  endtask

  // An exclusive read of a home line in a retired set sends INV to every
  // other cluster and socket. One of them answers k cycles after the read
  // went in, on the link for even k and on the mesh for odd k. Both wait
  // for a start cycle, so that the distance holds whatever the inputs did
  // just before.
  task home_answer_ahead(int k);
    bit [39:0]    h         = home_line(2000 + k, 30);
    caching_agent requester = clusters[8];
    caching_agent early     = k % 2 ? clusters[9 + k % 6] : sock(k % 7);
    bit [31:0]    strays;
    pkt_t         answer;
    longint       start;
    longint       limit;
    int           apart;
    string        what;

    cfg_read(REG_STRAY, strays);
    early.keep_answers(h);
    start = now_cycle + 4;
    drv[CH_MESH].start_at[0]    = start;
    drv[early.chan].start_at[1] = start + k;
    requester.write(h);
    answer = early.packet(CMD_IACK, h, requester.line(h).tag, 0);
    answer.h.req_socket  = socket_id;
    answer.h.req_cluster = requester.own_cluster;
    early.send(answer);
    moved_apart(CH_MESH, early.chan, h, apart);
    what = $sformatf("home IACK from %s %0d cycles behind its request", early.name(), k);
    if (apart != k)
      tb_error($sformatf("%s: the inputs took it %0d cycles behind", what, apart));

    // Held until the read completes, or while it waits for this agent alone
    limit = now_cycle + 300;
    while (now_cycle < limit && !(requester.state_of(h) == C_E && requester.idle()))
      wait_clk();
    early.release_answers(h);
    wait_quiet(4000, what);
    if (requester.state_of(h) != C_E)
      tb_error($sformatf("%s: the exclusive read of %h never completed", what, h));
    expect_home(h, S_LI, 16'h0100, 0, what);
    op(requester, h, OP_EVICT, what);
    cfg_expect(REG_STATUS, 32'h3F00, 32'h0, {what, ": STATUS.TRANSIENT_USED"});
    expect_one_stray(strays, what);
  endtask

  // A cluster's read of a remote line in a retired set sends RD to the
  // home, and the home's DATA arrives k cycles behind the read. A miss to
  // another line of the set follows the DATA and must evict the filled
  // line, or be refused while it is locked. The home's own answer to the
  // RD waits until the set is quiet.
  task rlc_answer_ahead(int k);
    bit [39:0] x = remote_line(k, 2100 + k, 31);
    bit [39:0] y = remote_line(k + 1, 2120 + k, 31);
    bit [31:0] strays;
    pkt_t      answer;
    longint    start;
    longint    limit;
    int        apart;
    string     what;

    cfg_read(REG_STRAY, strays);
    homes.keep_replies(x);
    start = now_cycle + 4;
    drv[CH_MESH].start_at[0] = start;
    drv[CH_LINK].start_at[1] = start + k;
    clusters[1].read(x);
    answer = homes.packet(x, CMD_DATA, homes.line(x).mem);
    answer.h.req_socket  = socket_id;
    answer.h.req_cluster = clusters[1].own_cluster;
    drv[CH_LINK].push(answer);
    moved_apart(CH_MESH, CH_LINK, x, apart);
    what = $sformatf("RLC DATA %0d cycles behind its request", k);
    if (apart != k)
      tb_error($sformatf("%s: the inputs took it %0d cycles behind", what, apart));
    clusters[2].read(y);

    // The eviction's last answer must be in the pipeline before the home's
    // DATA arrives, which would otherwise meet a lock that expects no DATA
    limit = now_cycle + 300;
    while (now_cycle < limit && !(clusters[1].idle() && clusters[2].idle() && sb.quiet()))
      wait_clk();
    cycles(40);
    homes.release_replies(x);
    wait_quiet(4000, what);
    expect_rlc(x, S_NOTIN, 16'h0000, what);
    expect_rlc(y, S_GV, 16'hFFFF, what);

    homes.intervene(y, CMD_INV);
    wait_quiet(4000, what);
    expect_rlc(y, S_GI, 16'h0000, what);
    cfg_expect(REG_STATUS, 32'h3F00, 32'h0, {what, ": STATUS.TRANSIENT_USED"});
    expect_one_stray(strays, what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Clusters and sockets are flushed with the core, and their links with
  // them. Memory is not reset and keeps answering.
  task flush_agents();
    for (int c = 0; c < 16; c++)
      clusters[c].flush();
    for (int s = 0; s < 8; s++)
      sockets[s].flush();
    homes.flush();
    drv[CH_MESH].flush_all();
    drv[CH_LINK].flush_all();
    drv[CH_MEM].mark_orphan();
  endtask

  // The memory and remote homes keep the last data they were given
  function void restore_history();
    foreach (hist.latest[a])
      hist.restore(a, is_home(a) ? memory.version(a) : homes.line(a).mem);
  endfunction

  task test_core_reset();
    int        in_flight;
    int        first_read;
    longint    asserted;
    bit [39:0] first;
    power_on();
    configure(3'd0);
    spread_pools();
    mix(30, 15, 2);
    output_stalls(50);
    homes.nack_pm      = 50;
    homes.intervene_pm = 6;
    traffic(1'b1);
    cycles(2500);

    // A configuration read in flight meets the core reset
    in_flight = axi.submit(1'b0, REG_STATUS, '0, '0);
    while (!axi.busy || axi.arvalid)
      wait_cfg_clk();
    traffic(1'b0);
    core_reset_start();
    asserted = now_cycle;
    forward_inputs = 1'b0;
    for (int k = 0; k < 3; k++) begin
      mon[k].reset();
      mon[k].hold_low[0] = 1'b1;
      mon[k].hold_low[1] = 1'b1;
    end
    flush_agents();

    // Once the reset holds the inputs, a read is offered on mesh_in and on
    // the configuration port, so each is taken in the first cycle it can be
    cycles(6);
    first = home_lines[0];
    clusters[5].read(first);
    first_read = axi.submit(1'b0, REG_ID, '0, '0);
    first_accept[CH_MESH] = 0;
    core_reset_end(8);
    sb.reset();
    restore_history();
    for (int k = 0; k < 3; k++) begin
      mon[k].reset();
      mon[k].hold_low[0] = 1'b0;
      mon[k].hold_low[1] = 1'b0;
    end
    forward_inputs = 1'b1;
    wait_init();
    if (first_accept[CH_MESH] != init_done_cycle)
      tb_error($sformatf("the request offered through reset was taken at cycle %0d, inputs ready at %0d",
                         first_accept[CH_MESH], init_done_cycle));
    while (!axi.done(first_read))
      wait_cfg_clk();
    // Judge the cycle the answer was offered, not taken. RRESP must hold
    // while RVALID is high, so an OKAY offered before the reset reached the
    // slave stays OKAY however long the master stalls RREADY.
    if (axi.results[in_flight].t_offer > asserted + 6 && axi.results[in_flight].resp != 2'b10)
      tb_error($sformatf("a configuration read in flight at core reset (cycle %0d) was answered at cycle %0d with response %0d",
                         asserted, axi.results[in_flight].t_offer, axi.results[in_flight].resp));
    if (axi.results[first_read].resp != 0 || axi.results[first_read].rdata != ID_VALUE)
      tb_error($sformatf("first configuration read after core reset gives %h, response %0d",
                         axi.results[first_read].rdata, axi.results[first_read].resp));
    if (axi.results[first_read].t_done < init_done_cycle)
      tb_error("a configuration read completed during initialization");
    configure(3'd0);
    wait_quiet(4000, "first request after reset");
    check_counters("after core reset");
    random_traffic(3000, 50, 50, 6);
    check_counters("after traffic");
    sweep();
    core_reset_in_access(1'b1);
    core_reset_in_access(1'b0);
    packets_across_core_reset();
  endtask

  // A configuration access meets a core reset alone, at each offset from
  // one to eight core cycles after it is offered. Every access is answered,
  // and one answered after the reset has reached the slave is answered SLVERR.
  task core_reset_in_access(bit write);
    string what;
    what = write ? "write" : "read";
    axi.skew_pm  = 0;
    axi.stall_pm = 0;
    for (int offset = 1; offset <= 8; offset++) begin
      int     id;
      longint asserted;
      longint limit;
      if (write)
        id = axi.submit(1'b1, REG_IRQ_ENABLE, 32'h0000_0005, 4'hF);
      else
        id = axi.submit(1'b0, REG_ID, '0, '0);
      while (axi.queue.size() != 0)
        wait_clk();
      cycles(offset);
      core_reset_start();
      asserted = now_cycle;
      forward_inputs = 1'b0;
      for (int k = 0; k < 3; k++)
        mon[k].reset();
      flush_agents();
      core_reset_end(8);
      sb.reset();
      restore_history();
      forward_inputs = 1'b1;
      wait_init();
      limit = now_cycle + 1000;
      while (!axi.done(id) && now_cycle < limit)
        wait_cfg_clk();
      if (!axi.done(id)) begin
        tb_error($sformatf("core reset %0d cycles into a configuration %s: it is never answered", offset, what));
        axi.reset();
      end else if (axi.results[id].resp != 2'b00 && axi.results[id].resp != 2'b10) begin
        tb_error($sformatf("core reset %0d cycles into a configuration %s: response %0d", offset, what,
                           axi.results[id].resp));
      end else if (axi.results[id].resp == 2'b00 && axi.results[id].t_offer > asserted + 6) begin
        tb_error($sformatf("core reset at cycle %0d, %0d cycles into a configuration %s: OKAY at cycle %0d",
                           asserted, offset, what, axi.results[id].t_offer));
      end else if (!write && axi.results[id].resp == 2'b00 && axi.results[id].rdata != ID_VALUE) begin
        tb_error($sformatf("core reset %0d cycles into a configuration read: OKAY with data %h", offset,
                           axi.results[id].rdata));
      end
      configure(3'd0);
      op(clusters[offset], home_line((write ? 1300 : 1320) + offset, 90), OP_READ,
         {"read after a core reset in a ", what});
    end
  endtask

  task test_cfg_reset();
    bit [31:0] data;
    bit [1:0]  resp;
    bit [31:0] before_control;
    int        id;
    power_on();
    configure(3'(1 + seed % 7));
    spread_pools();
    mix(25, 15, 2);
    output_stalls(50);
    homes.intervene_pm = 6;
    traffic(1'b1);
    cycles(1500);

    // An enabled cause is pending through the reset
    push_bad(CH_MEM, PKT_LONE_BEAT, CMD_MDATA, 1'b1, home_line(7, 99));
    cycles(40);
    cfg_read(REG_CONTROL, before_control);

    // Reset in the middle of a write, with the master reset too
    id = axi.submit(1'b1, REG_IRQ_ENABLE, 32'h1F, 4'hF);
    while (axi.awvalid || !axi.busy)
      wait_cfg_clk();
    @(negedge vif.clk);
    vif.cfg_rst_n = 1'b0;
    cycles(10);
    wait_cfg_clk();
    @(negedge vif.clk);
    vif.cfg_rst_n = 1'b1;
    irq_must_return = 1'b1;
    cfg_access(1'b0, REG_CONTROL, '0, '0, data, resp);
    if (resp != 0 || data != before_control)
      tb_error($sformatf("first read after the configuration reset gives %h, response %0d", data, resp));
    cfg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE kept through the configuration reset");
    cycles(1500);
    traffic(1'b0);
    wait_quiet(20000, "drain");
    check_counters("after the configuration reset");
    cfg_reset_after_handshake();
  endtask

  // ==========================================================================
  // A remote socket stalls its request class
  // ==========================================================================
  task test_stall();
    longint responses_before;
    power_on();
    configure(3'(1 + seed % 7));
    spread_pools();
    mix(30, 20, 2);
    output_stalls(0);
    homes.intervene_pm = 8;
    traffic(1'b1);
    cycles(1500);

    // The socket link takes no request for a long time; responses go on.
    // Senders offer a request only where the slice showed room for it, so
    // a waiting request never blocks a response behind it on the pins.
    drv[CH_MESH].safe_requests = 1'b1;
    drv[CH_LINK].safe_requests = 1'b1;
    mon[CH_LINK].hold_low[0] = 1'b1;
    responses_before = out_response_beats;
    longest_response_wait = 0;
    cycles(3000);
    if (out_response_beats - responses_before == 0)
      tb_error($sformatf("only %0d response beats left the slice while link_out took no requests",
                         out_response_beats - responses_before));
    if (longest_response_wait > 64)
      tb_error($sformatf("a response waited %0d cycles at an input while link_out took no requests",
                         longest_response_wait));
    mon[CH_LINK].hold_low[0] = 1'b0;
    cycles(1500);
    traffic(1'b0);
    wait_quiet(20000, "drain after the stall");
    check_counters("after the stall");
    sweep();
  endtask

  // ==========================================================================
  // Workload: figures, then sustained traffic on every port
  // ==========================================================================
  bit background_on = 1'b0;

  task cfg_background();
    bit [31:0] v;
    bit [31:0] nacks = 0;
    while (background_on) begin
      cfg_read(REG_NACK, v);
      if (v[15:0] < nacks)
        tb_error("NACK_COUNT went down");
      nacks = v[15:0];
      cfg_read(REG_STATUS, v);
      if (!v[0] || v[13:8] > v[21:16])
        tb_error($sformatf("STATUS reads %h", v));
      cfg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      cfg_write(REG_IRQ_ENABLE, 32'h1F);
      cycles(urange(4, 40));
    end
  endtask

  task time_request(caching_agent a, bit [39:0] x, int kind, output int latency);
    wait_quiet(2000, "idle before timing");
    latency_in    = 0;
    latency_out   = 0;
    latency_armed = 1'b1;
    if (kind == OP_READ)
      a.read(x);
    else
      a.write(x);
    wait_quiet(2000, "timed request");
    latency_armed = 1'b0;
    latency = int'(latency_out - latency_in);
    if (latency_in == 0 || latency_out == 0 || latency > 10)
      tb_error($sformatf("hit on %h: first packet %0d cycles after acceptance", x, latency));
  endtask

  task measure_latency(output int latency);
    bit [39:0] x = home_line(1, 90);
    bit [39:0] y = remote_line(0, 1, 90);
    int rlc_hit;
    int dir_read;
    op(clusters[1], x, OP_READ, "latency set-up");
    op(clusters[2], y, OP_READ, "latency set-up");
    time_request(clusters[1], x, OP_WRITE, latency);
    time_request(clusters[3], y, OP_READ, rlc_hit);
    time_request(clusters[4], x, OP_READ, dir_read);
    $display("hit latency: directory upgrade %0d, RLC read %0d, directory read %0d", latency, rlc_hit,
             dir_read);
  endtask

  // Both request inputs offer upgrades back to back, every output is ready
  // and no response reaches an input. Each upgrade comes from the sole
  // sharer of a home line, so it is answered with ACK at once and needs no
  // transient entry.
  task measure_request_rate(output int rate);
    bit [39:0] mesh_lines[$];
    bit [39:0] link_lines[$];
    share_alone(mesh_lines, 1'b0, 3000, 100);
    share_alone(link_lines, 1'b1, 3100, 100);
    upgrade_burst(mesh_lines, link_lines, "request rate");
    rate = int'((100 * issue_answers) / (answer_last - answer_first + 1));
    $display("request rate: %0d requests issued in %0d cycles, %0d taken at the inputs in %0d cycles",
             issue_answers, answer_last - answer_first + 1, issue_requests, taken_last - taken_first + 1);
    give_back(mesh_lines, 1'b0);
    give_back(link_lines, 1'b1);
  endtask

  task line_phase(int port, string name);
    if (!memory.hold)
      wait_quiet(8000, {name, " set-up"});
    line_port  = port;
    line_flits = 0;
  endtask

  task line_result(string name, output int rate);
    wait_quiet(20000, name);
    line_port = -1;
    rate = line_flits == 0 ? 0 : int'((100 * line_flits) / (line_last - line_first + 1));
    $display("line rate %s: %0d flits in %0d cycles", name, line_flits, line_last - line_first + 1);
  endtask

  task measure_line_rates(output int lowest);
    int        rate[6];
    int        n = sb.entries - 4 > 24 ? 24 : sb.entries - 4;
    bit [39:0] lines[$];
    output_stalls(0);

    // mesh_in and link_in: owners write back, back to back
    for (int i = 0; i < 24; i++)
      lines.push_back(home_line(30 + i, 104 + i / 8));
    foreach (lines[i])
      op(clusters[i % 16], lines[i], OP_WRITE, "line-rate set-up");
    line_phase(0, "mesh_in");
    foreach (lines[i])
      clusters[i % 16].evict(lines[i]);
    line_result("mesh_in", rate[0]);
    foreach (lines[i])
      op(sock(i), lines[i], OP_WRITE, "line-rate set-up");
    line_phase(1, "link_in");
    foreach (lines[i])
      sock(i).evict(lines[i]);
    line_result("link_in", rate[1]);

    // mem_out: write-backs from both sides at once
    foreach (lines[i])
      if (i % 2)
        op(clusters[i % 16], lines[i], OP_WRITE, "line-rate set-up");
      else
        op(sock(i), lines[i], OP_WRITE, "line-rate set-up");
    line_phase(5, "mem_out");
    foreach (lines[i])
      if (i % 2)
        clusters[i % 16].evict(lines[i]);
      else
        sock(i).evict(lines[i]);
    line_result("mem_out", rate[5]);

    // mem_in and link_out: read data held at memory, then released at once
    memory.hold = 1'b1;
    for (int i = 0; i < n; i++)
      clusters[i % 16].read(home_line(60 + i, 64 + i));
    while (memory.reads.size() < n)
      wait_clk();
    line_phase(2, "mem_in");
    memory.release_all();
    line_result("mem_in", rate[2]);
    memory.hold = 1'b1;
    for (int i = 0; i < n; i++)
      sock(i).read(home_line(90 + i, 64 + i));
    while (memory.reads.size() < n)
      wait_clk();
    line_phase(4, "link_out");
    memory.release_all();
    line_result("link_out", rate[4]);

    // mesh_out: RLC read hits, every cluster on two lines
    op(clusters[0], remote_line(0, 20, 102), OP_READ, "line-rate set-up");
    op(clusters[0], remote_line(1, 21, 102), OP_READ, "line-rate set-up");
    line_phase(3, "mesh_out");
    for (int i = 0; i < 32; i++)
      clusters[i % 16].request(remote_line(i / 16, 20 + i / 16, 102), CMD_RD);
    line_result("mesh_out", rate[3]);

    lowest = rate[0];
    for (int k = 1; k < 6; k++)
      if (rate[k] < lowest)
        lowest = rate[k];
  endtask

  // ==========================================================================
  // Input line rate and the mixed workload
  // ==========================================================================
  // Each input in turn takes lines back to back while every output is
  // ready and nothing else moves. One line every two cycles is required.
  task input_line_rates();
    bit [39:0] lines[$];
    int        reads = sb.entries - 4 > 24 ? 24 : sb.entries - 4;
    output_stalls(0);
    for (int i = 0; i < 32; i++)
      lines.push_back(home_line(1700 + i, 112 + i % 8));

    // mesh_in and link_in: write-backs of owned lines
    foreach (lines[i])
      clusters[i % 16].write(lines[i]);
    wait_quiet(8000, "input line rate set-up");
    line_phase(0, "mesh_in");
    foreach (lines[i])
      clusters[i % 16].evict(lines[i]);
    input_rate_check("mesh_in");
    foreach (lines[i])
      sock(i).write(lines[i]);
    wait_quiet(8000, "input line rate set-up");
    line_phase(1, "link_in");
    foreach (lines[i])
      sock(i).evict(lines[i]);
    input_rate_check("link_in");

    // mem_in: read data of reads held at memory
    memory.hold = 1'b1;
    for (int i = 0; i < reads; i++)
      clusters[i % 16].read(home_line(1740 + i, 112 + i % 8));
    while (memory.reads.size() < reads)
      wait_clk();
    line_phase(2, "mem_in");
    memory.release_all();
    input_rate_check("mem_in");
  endtask

  task input_rate_check(string name);
    int     rate;
    longint span;
    line_result(name, rate);
    span = line_last - line_first + 1;
    if (line_flits == 0 || line_flits < span)
      tb_error($sformatf("%s takes %0d flits in %0d cycles (%0d%%), one line every two cycles is 100%%", name,
                         line_flits, span, rate));
  endtask

  // Lines for the mixed workload, with owners set up in bulk
  bit [39:0] mixed_reads[$];
  bit [39:0] mixed_hits[$];
  bit [39:0] mixed_cluster_wb[$];
  bit [39:0] mixed_socket_wb[$];
  bit [39:0] mixed_cluster_intv[$];
  bit [39:0] mixed_socket_intv[$];
  longint    read_start[string];
  longint    round_trip_sum;
  longint    round_trip_count;
  longint    mixed_taken[string];

  // A read is known by its channel, line and requester fields
  function string read_key(int chan, header_t h);
    return chan == CH_MESH ? $sformatf("%h/c%0d/%0d", h.addr, h.req_cluster, h.req_tag)
                           : $sformatf("%h/s%0d/%0d", h.addr, h.req_socket, h.req_tag);
  endfunction

  task own_lines(ref bit [39:0] lines[$], input bit by_socket, input string what);
    foreach (lines[i]) begin
      if (by_socket)
        sock(i).write(lines[i]);
      else
        clusters[i % 16].write(lines[i]);
      if (i % 16 == 15)
        wait_quiet(8000, what);
    end
    wait_quiet(8000, what);
  endtask

  // A reader that holds a shared copy drops it first, silently, so that
  // every read reaches the slice
  function bit mixed_read(caching_agent a, bit [39:0] x);
    int queued;
    queued = drv[a.chan].queue[0].size();
    if (a.busy(x))
      return 1'b0;
    if (a.state_of(x) == C_S)
      a.evict(x);
    a.read(x);
    return drv[a.chan].queue[0].size() > queued;
  endfunction

  // The next request of a fixed sequence for one input. Clusters offer
  // H M W H M I H W and sockets M W M I M W M I, with H a hit in the RLC,
  // M a read that misses to memory, W a write-back and I a read of a line
  // that a cluster owns, which the slice serves by intervention.
  function bit mixed_next(bit socket_side, int slot, int turn);
    string order = socket_side ? "MWMIMWMI" : "HMWHMIHW";
    caching_agent a;
    bit [39:0]    x;
    case (order[slot % 8])
      "H": begin
        a = clusters[turn % 16];
        return mixed_read(a, mixed_hits[turn % mixed_hits.size()]);
      end
      "M": begin
        a = socket_side ? sock(turn) : clusters[(turn + 3) % 16];
        return mixed_read(a, mixed_reads[turn % mixed_reads.size()]);
      end
      "W": begin
        if (socket_side) begin
          if (mixed_socket_wb.size() == 0)
            return 1'b0;
          x = mixed_socket_wb.pop_front();
          a = sockets[socket_owner(x)];
        end else begin
          if (mixed_cluster_wb.size() == 0)
            return 1'b0;
          x = mixed_cluster_wb.pop_front();
          a = clusters[owner_of(x)];
        end
        a.evict(x);
        return 1'b1;
      end
      default: begin
        if (socket_side) begin
          if (mixed_socket_intv.size() == 0)
            return 1'b0;
          x = mixed_socket_intv[0];
          a = sock(turn);
        end else begin
          if (mixed_cluster_intv.size() == 0)
            return 1'b0;
          x = mixed_cluster_intv[0];
          a = clusters[(owner_of(x) + 1 + turn % 15) % 16];
        end
        if (!mixed_read(a, x))
          return 1'b0;
        if (socket_side)
          void'(mixed_socket_intv.pop_front());
        else
          void'(mixed_cluster_intv.pop_front());
        return 1'b1;
      end
    endcase
  endfunction

  // Owners of the set-up lines, found from the agents' own copies
  function int owner_of(bit [39:0] x);
    for (int c = 0; c < 16; c++)
      if (clusters[c].state_of(x) == C_E)
        return c;
    return 0;
  endfunction

  function int socket_owner(bit [39:0] x);
    for (int s = 0; s < 8; s++)
      if (sockets[s].state_of(x) == C_E)
        return s;
    return 0;
  endfunction

  function string mixed_kind(pkt_t p);
    if (p.h.cmd != CMD_RD)
      return cmd_name(p.h.cmd);
    if (!is_home(p.h.addr))
      return "hit";
    foreach (mixed_reads[i])
      if (mixed_reads[i] == p.h.addr)
        return "memory read";
    return "intervention";
  endfunction

  function void mixed_measure();
    if (rate_window)
      for (int k = 0; k < 3; k++)
        if (drv[k].header_moved) begin
          string kind;
          kind = mixed_kind(taken_packet(k));
          mixed_taken[kind] = mixed_taken.exists(kind) ? mixed_taken[kind] + 1 : 1;
        end
    for (int k = 0; k < 2; k++) begin
      if (drv[k].header_moved && taken_packet(k).h.cmd == CMD_RD)
        read_start[read_key(k, taken_packet(k).h)] = now_cycle;
      if (mon[k].beat0_moved && mon[k].first_beat.h.cmd == CMD_DATA && !mon[k].first_beat.h.nack) begin
        header_t h;
        string   key;
        h   = mon[k].first_beat.h;
        key = read_key(k, h);
        if (read_start.exists(key)) begin
          foreach (mixed_reads[i])
            if (mixed_reads[i] == h.addr) begin
              round_trip_sum += now_cycle - read_start[key];
              round_trip_count++;
            end
          read_start.delete(key);
        end
      end
    end
  endfunction

  // Sustained mixed traffic on mesh_in and link_in with every output
  // ready. The figures are the headers taken at the three inputs per
  // cycle, as for the hit-only rate, and the mean cycles from a memory
  // read's acceptance to the first beat of its DATA.
  task mixed_workload(output int rate, output int round_trip);
    int     slot[2];
    int     turn = 0;
    longint start;
    longint stop;
    longint nacks_before = 0;
    longint nacks_in_window = 0;
    bit     dry = 1'b0;
    output_stalls(0);
    for (int i = 0; i < 24; i++)
      mixed_reads.push_back(home_line(1800 + i, 8 + i % 12));
    mixed_hits = '{remote_line(0, 1830, 12), remote_line(1, 1831, 13)};
    for (int i = 0; i < 64; i++) begin
      mixed_cluster_wb.push_back(home_line(1900 + i, 26 + i % 20));
      mixed_socket_wb.push_back(home_line(2000 + i, 26 + i % 20));
      mixed_socket_intv.push_back(home_line(2100 + i, 46 + i % 18));
    end
    for (int i = 0; i < 32; i++)
      mixed_cluster_intv.push_back(home_line(2200 + i, 46 + i % 18));
    op(clusters[0], mixed_hits[0], OP_READ, "mixed workload set-up");
    op(clusters[0], mixed_hits[1], OP_READ, "mixed workload set-up");
    own_lines(mixed_cluster_wb, 1'b0, "mixed workload set-up");
    own_lines(mixed_socket_wb, 1'b1, "mixed workload set-up");
    own_lines(mixed_socket_intv, 1'b0, "mixed workload set-up");
    own_lines(mixed_cluster_intv, 1'b0, "mixed workload set-up");

    read_start.delete();
    mixed_taken.delete();
    round_trip_sum   = 0;
    round_trip_count = 0;
    window_cycles    = 0;
    window_headers   = 0;
    slot = '{0, 0};
    start = now_cycle + 50;
    stop  = now_cycle + 450;
    while (now_cycle < stop && !dry) begin
      for (int side = 0; side < 2; side++) begin
        int chan = side ? CH_LINK : CH_MESH;
        int tries = 0;
        while (drv[chan].queue[0].size() < 4 && tries < 8 && !dry) begin
          if (mixed_next(side, slot[side], turn))
            slot[side]++;
          else if (order_needs_pool(side, slot[side]))
            dry = 1'b1;
          turn++;
          tries++;
        end
      end
      if (now_cycle == start) begin
        rate_window = 1'b1;
        nacks_before = sb.nacks;
      end
      if (rate_window)
        nacks_in_window = sb.nacks - nacks_before;
      wait_clk();
      mixed_measure();
    end
    rate_window = 1'b0;
    if (dry)
      $display("mixed workload: a pool of owned lines ran out at cycle %0d", now_cycle);
    while (!(agents_idle() && sb.quiet()) && now_cycle < stop + 8000) begin
      wait_clk();
      mixed_measure();
    end
    wait_quiet(8000, "mixed workload");
    rate = int'((100 * window_headers) / (window_cycles == 0 ? 1 : window_cycles));
    round_trip = round_trip_count == 0 ? 0 : int'(round_trip_sum / round_trip_count);
    $display("mixed workload: %0d headers in %0d cycles, %0d memory reads timed", window_headers,
             window_cycles, round_trip_count);
    foreach (mixed_taken[kind])
      $display("mixed workload: %0d %s taken", mixed_taken[kind], kind);
    $display("mixed workload: %0d NACKs sent in the window", nacks_in_window);
    if (window_cycles < 200)
      tb_error($sformatf("mixed workload: the window lasted only %0d cycles", window_cycles));
    if (round_trip_count == 0)
      tb_error("mixed workload: no memory read completed");
  endtask

  function bit order_needs_pool(int side, int slot);
    string order = side ? "MWMIMWMI" : "HMWHMIHW";
    if (order[slot % 8] == "W")
      return side ? mixed_socket_wb.size() == 0 : mixed_cluster_wb.size() == 0;
    if (order[slot % 8] == "I")
      return side ? mixed_socket_intv.size() == 0 : mixed_cluster_intv.size() == 0;
    return 1'b0;
  endfunction

  task test_workload();
    int latency;
    int request_rate;
    int line_rate;
    int mixed_rate;
    int round_trip;
    power_on();
    configure(3'd5);
    measure_latency(latency);
    measure_request_rate(request_rate);
    measure_line_rates(line_rate);
    $display("FIGURE request_rate_pct %0d", request_rate);
    $display("FIGURE line_rate_pct %0d", line_rate);
    $display("FIGURE hit_latency_cycles %0d", latency);
    request_issue_rate();
    input_line_rates();
    mixed_workload(mixed_rate, round_trip);
    $display("FIGURE mixed_request_rate_pct %0d", mixed_rate);
    $display("FIGURE memory_round_trip_cycles %0d", round_trip);

    spread_pools();
    mix(30, 20, 3);
    background_on = 1'b1;
    fork
      cfg_background();
    join_none
    random_traffic(4000, 30, 40, 6);
    background_on = 1'b0;
    cycles(100);
    check_counters("after traffic");
  endtask

  // ==========================================================================
  // Line data order, line slots and write-backs right behind a lock
  // ==========================================================================
  task test_hazards();
    string only;
    power_on();
    configure(3'(1 + seed % 7));
    if ($value$plusargs("case=%s", only)) begin
      if (only == "misses_at_each_distance")
        misses_at_each_distance();
      if (only == "lock_seen_at_each_distance")
        lock_seen_at_each_distance();
      if (only == "rlc_writebacks_held_at_link")
        rlc_writebacks_held_at_link();
      return;
    end
    rlc_fill_read_order();
    response_line_reserved();
    line_slot_reuse();
    owner_writeback_behind_request();
    owner_writeback_behind_eviction();
    rlc_miss_behind_lock();
    rlc_miss_behind_invalidation();
    check_counters("end");

    // The steps of the blocked and ECC programs follow in the same run
    output_request_refused();
    link_backlog();
    link_classes_in_turn();
    mesh_classes_in_turn();
    multicasts_into_held_outputs();
    rlc_writebacks_held_at_link();
    check_counters("after blocked outputs");
    ecc_steps();
    answers_ahead_of_snoop();
    check_counters("after answers ahead of their snoop");

    // Cases of the pipeline model
    misses_at_each_distance();
    lock_seen_at_each_distance();
    check_counters("after the pipeline cases");
  endtask

  // Two fills and a write-back keep the RLC data banks busy while a cluster
  // reads the second fill's line right behind its fill. The read must return
  // the filled line and never the older contents of its way, so that way
  // first holds another line, which the home then invalidates.
  task rlc_fill_read_order();
    for (int k = 0; k < 12; k++) begin
      int        write_back_at = k % 4;
      int        read_at       = write_back_at + 2 + k / 4;
      bit [39:0] y = remote_line(0, 1000 + k, 80 + k);
      bit [39:0] z = remote_line(1, 1020 + k, 100 + k);
      bit [39:0] x = remote_line(2, 1040 + k, 60 + k);
      bit [39:0] w = remote_line(3, 1060 + k, 60 + k);
      longint    limit;

      // Stale line in the way that x will take, and an owner of z
      op(clusters[6], w, OP_READ, "line ahead of the fill");
      homes.intervene(w, CMD_INV);
      wait_quiet(4000, "way emptied by the home");
      op(clusters[7], z, OP_WRITE, "RLC owner");

      // Both fills wait at link_in, and the write-back at mesh_in
      drv[CH_LINK].paused[1] = 1'b1;
      clusters[8].read(y);
      clusters[9].read(x);
      limit = now_cycle + 400;
      while (drv[CH_LINK].queue[1].size() < 2 && now_cycle < limit)
        wait_clk();
      if (drv[CH_LINK].queue[1].size() < 2)
        tb_error("RLC fill order: the home never answered both reads");
      drv[CH_MESH].paused[0] = 1'b1;
      clusters[7].evict(z);

      // Fills back to back, the write-back and the read at the given offsets
      drv[CH_LINK].paused[1] = 1'b0;
      for (int t = 0; t <= read_at; t++) begin
        if (t == write_back_at)
          drv[CH_MESH].paused[0] = 1'b0;
        if (t == read_at)
          clusters[10].read(x);
        wait_clk();
      end
      wait_quiet(4000, "RLC read right behind its fill");
      if (clusters[10].state_of(x) != C_S)
        tb_error($sformatf("RLC fill order %0d/%0d: the read of %h never completed", write_back_at,
                           read_at, x));
      op(clusters[11], x, OP_READ, "read of a filled line");
      op(clusters[12], y, OP_READ, "read of a filled line");
      op(clusters[13], z, OP_READ, "read of a written-back line");
    end
  endtask

  // Write-backs held at mem_out fill the request lines of mesh_in. An IDATA
  // that answers a socket's read must still find a line, and its data must
  // reach the socket while memory writes stay held. The clusters offer a
  // request only where mesh_in shows room, so that the sixth write-back
  // does not stand on the pins in front of the IDATA.
  task response_line_reserved();
    bit [39:0] w[6];
    bit [39:0] y = home_line(1120, 33);
    longint    limit;
    longint    taken;
    for (int i = 0; i < 6; i++) begin
      w[i] = home_line(1100 + i, 20 + i);
      op(clusters[i], w[i], OP_WRITE, "line slot owner");
    end
    op(clusters[8], y, OP_WRITE, "owner of the intervened line");
    drv[CH_MESH].safe_requests = 1'b1;
    mon[CH_MEM].hold_low[0] = 1'b1;
    taken = drv[CH_MESH].headers;
    for (int i = 0; i < 6; i++)
      clusters[i].evict(w[i]);
    cycles(100);
    if (drv[CH_MESH].headers - taken != 5)
      tb_error($sformatf("mesh_in took %0d of six write-backs with memory writes held, it has request lines for 5",
                         drv[CH_MESH].headers - taken));
    sock(0).read(y);
    limit = now_cycle + 600;
    while (sock(0).state_of(y) != C_S && now_cycle < limit)
      wait_clk();
    if (sock(0).state_of(y) != C_S)
      tb_error("IDATA to mesh_in found no line with write-backs held: the socket's read did not complete in 600 cycles");
    mon[CH_MEM].hold_low[0] = 1'b0;
    drv[CH_MESH].safe_requests = 1'b0;
    wait_quiet(4000, "write-backs and an IDATA with memory writes held");
    expect_home(y, S_GV, 16'h0100, sbit(0), "socket read of an owned line");
  endtask

  // An RLC write-back takes the first line of mesh_in and leaves it while
  // home write-backs held at mem_out keep the next four. The freed line is
  // counted again, so a fifth home write-back still gets in.
  task line_slot_reuse();
    bit [39:0] r = remote_line(0, 1450, 45);
    bit [39:0] w[6];
    longint    taken;
    op(clusters[6], r, OP_WRITE, "RLC owner");
    for (int i = 0; i < 6; i++) begin
      w[i] = home_line(1460 + i, 46 + i);
      op(clusters[i], w[i], OP_WRITE, "line slot owner");
    end
    mon[CH_MEM].hold_low[0] = 1'b1;
    taken = drv[CH_MESH].headers;
    clusters[6].evict(r);
    for (int i = 0; i < 6; i++)
      clusters[i].evict(w[i]);
    cycles(100);
    if (drv[CH_MESH].headers - taken != 6)
      tb_error($sformatf("mesh_in took %0d of an RLC write-back and six home write-backs with memory writes held, it has request lines for 6",
                         drv[CH_MESH].headers - taken));
    mon[CH_MEM].hold_low[0] = 1'b0;
    wait_quiet(4000, "write-backs behind an RLC write-back");
  endtask

  // The owner's write-back reaches the pipeline right behind a request that
  // locks its line, at each spacing and from either input. It is taken
  // under the lock, so memory must see the write-back's MWR as the model
  // predicts, and the requester the latest data.
  task owner_writeback_behind_request();
    for (int k = 0; k < 16; k++) begin
      bit [39:0]    x      = home_line(1400 + k, 44 + k % 4);
      caching_agent owner  = clusters[k % 6];
      caching_agent reader = k % 2 ? sock(k % 7) : clusters[8 + k % 8];
      op(owner, x, OP_WRITE, "owner");
      if (k % 4 < 2)
        reader.read(x);
      else
        reader.write(x);
      cycles(k / 4);
      owner.evict(x);
      wait_quiet(4000, "owner write-back right behind a request");
      if (k % 4 < 2 && memory.version(x) != hist.current(x))
        tb_error($sformatf("owner write-back behind a read: memory holds version %0d of %h, latest is %0d",
                           memory.version(x), x, hist.current(x)));
    end
  endtask

  // The same for the owner of a victim: a miss evicts a dirty line of a
  // full set, and the owner's write-back follows the miss at each spacing
  task owner_writeback_behind_eviction();
    for (int k = 0; k < 8; k++) begin
      bit [39:0]    e[$];
      caching_agent reader = k % 2 ? sock(k % 7) : clusters[12];
      for (int t = 0; t < 9; t++)
        e.push_back(home_line(1500 + 10 * k + t, 100 + k));
      op(clusters[1], e[0], OP_WRITE, "owner of the victim way");
      for (int t = 1; t < 8; t++)
        op(clusters[2 + t], e[t], OP_READ, "fill a set");
      reader.read(e[8]);
      cycles(k / 2);
      clusters[1].evict(e[0]);
      wait_quiet(4000, "victim owner's write-back right behind the miss");
      if (memory.version(e[0]) != hist.current(e[0]))
        tb_error($sformatf("victim write-back behind the miss: memory holds version %0d of %h, latest is %0d",
                           memory.version(e[0]), e[0], hist.current(e[0])));
    end
  endtask

  // A write-back that the RLC passes on to the home, or an intervention from
  // a home, for a line that the RLC does not hold, and a cluster's miss to
  // the same set right behind it, at each spacing. The first line is locked
  // in the transient table alone, and the miss must still get a way.
  task rlc_miss_behind_lock();
    for (int k = 0; k < 12; k++) begin
      bit [39:0] n = remote_line(k, 1600 + k, 110 + k);
      bit [39:0] m = remote_line(k + 1, 1620 + k, 110 + k);
      if (k % 3 == 0)
        clusters[11].request(n, CMD_WB);
      else
        homes.intervene(n, k % 3 == 1 ? CMD_INTS : CMD_INV);
      cycles(k / 3);
      clusters[12].write(m);
      wait_quiet(4000, "RLC miss right behind a locked line it does not hold");
      expect_rlc(m, S_LI, 16'h1000, "RLC miss right behind a locked line");
      op(clusters[13], m, OP_READ, "read after a miss behind a locked line");
    end
  endtask

  // An INV from the home leaves an RLC way GI with no sharers but locked
  // until its sharers answer, and a cluster's miss to the same set follows
  // it at each spacing. The locked way is not free, and the use bit names
  // it, so the miss must evict the set's other line whatever the order.
  task rlc_miss_behind_invalidation();
    for (int k = 0; k < 6; k++) begin
      bit [39:0] a = remote_line(k, 1700 + k, 10 + k);
      bit [39:0] b = remote_line(k + 1, 1710 + k, 10 + k);
      bit [39:0] c = remote_line(k + 2, 1720 + k, 10 + k);
      op(clusters[1], a, OP_READ, "sharer of the invalidated line");
      op(clusters[2], b, OP_READ, "sharer of the victim line");
      op(clusters[4], a, OP_READ, "hit that sets the use bit");
      homes.intervene(a, CMD_INV);
      cycles(k % 3);
      clusters[3].read(c);
      wait_quiet(4000, "RLC miss right behind an invalidation");
      if (clusters[2].state_of(b) != C_I)
        tb_error($sformatf("RLC miss %0d cycles behind an INV: %h kept its sharer, the miss took the locked way",
                           k % 3, b));
      expect_rlc(c, S_GV, 16'h0008, "RLC miss right behind an invalidation");
    end
  endtask

  // mesh_out refuses the INV at its first offer and then takes no request
  // until the reads behind it are answered. Their DATA must still leave,
  // since a ready that is low for one class never holds back the other class.
  // Once ready[0] stays high, the INV is the first request to move.
  task output_request_refused();
    bit [39:0] x = home_line(1130, 34);
    longint    limit;
    longint    responses;
    longint    reads;
    header_t   refused_h;
    op(clusters[1], x, OP_READ, "sharer");
    op(clusters[2], x, OP_READ, "sharer");

    // INV on the pins and refused. ready[0] is high at one edge in four, so
    // a request offered after such an edge is refused at the next one on any
    // seed. A random stall would refuse it only half of the time.
    mon[CH_MESH].hold_low[0] = 1'b1;
    clusters[3].write(x);
    limit = now_cycle + 400;
    while (!(mon[CH_MESH].refused && !mon[CH_MESH].refused_cls) && now_cycle < limit) begin
      mon[CH_MESH].hold_low[0] = now_cycle % 4 != 0;
      wait_clk();
    end
    mon[CH_MESH].hold_low[0] = 1'b1;
    refused_h = mon[CH_MESH].refused_h;
    if (!(mon[CH_MESH].refused && !mon[CH_MESH].refused_cls))
      tb_error("refused request: no request was offered on mesh_out");
    else if (refused_h.cmd != CMD_INV)
      tb_error($sformatf("refused request: %s offered on mesh_out, the INV was due", cmd_name(refused_h.cmd)));

    // Responses pass it
    responses = mon[CH_MESH].beats[1];
    reads     = mon[CH_MEM].beats[0];
    for (int i = 0; i < 4; i++)
      clusters[4 + i].read(home_line(1140 + i, 35 + i));
    cycles(300);
    if (mon[CH_MESH].beats[1] - responses < 8)
      tb_error($sformatf("mesh_out moved %0d response beats in 300 cycles behind a refused %s, 4 DATA were due (%0d MRD sent)",
                         mon[CH_MESH].beats[1] - responses, cmd_name(refused_h.cmd),
                         mon[CH_MEM].beats[0] - reads));

    // Released, the INV goes ahead of every later request
    mon[CH_MESH].hold_low[0] = 1'b0;
    limit = now_cycle + 400;
    while (!(mon[CH_MESH].beat0_moved && !mon[CH_MESH].first_beat.h.cls) && now_cycle < limit)
      wait_clk();
    if (!(mon[CH_MESH].beat0_moved && !mon[CH_MESH].first_beat.h.cls))
      tb_error("refused request: no request moved on mesh_out once ready[0] rose");
    else if (mon[CH_MESH].first_beat.h != refused_h)
      tb_error($sformatf("refused request: %s moved on mesh_out ahead of the refused %s",
                         cmd_name(mon[CH_MESH].first_beat.h.cmd), cmd_name(refused_h.cmd)));
    wait_quiet(4000, "refused request released");
    expect_home(x, S_LI, 16'h0008, 0, "RDX behind a refused invalidation");
  endtask

  // ==========================================================================
  // Responses and interventions behind blocked requests
  // ==========================================================================
  task test_blocked();
    power_on();
    configure(3'(1 + seed % 7));
    output_request_refused();
    link_backlog();
    link_classes_in_turn();
    mesh_classes_in_turn();
    check_counters("end");
  endtask

  // link_out holds four RDs to remote homes and four ACKs to sockets while
  // it takes nothing. Once it takes both classes again, the two classes
  // must leave in turn. The first two packets may be a response that took a
  // refused request's place and that request. In the second round both
  // readies rise and fall together in alternate cycles, so the output loads
  // each packet while idle in a cycle in which the offered class is not
  // ready, and the turn must still pass from a request to a response.
  task link_classes_in_turn();
    for (int round = 0; round < 2; round++) begin
      bit [39:0] h[4];
      bit [39:0] r[4];
      bit        order[$];
      int        changes = 0;
      longint    limit;
      for (int i = 0; i < 4; i++) begin
        h[i] = home_line(1900 + 20 * round + i, 60 + 4 * round + i);
        r[i] = remote_line(i, 1910 + 20 * round + i, 60 + 4 * round + i);
        op(sock(i), h[i], OP_READ, "socket sharer");
      end
      mon[CH_LINK].hold_low[0] = 1'b1;
      mon[CH_LINK].hold_low[1] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        clusters[1 + i].read(r[i]);
        sock(i).write(h[i]);
      end
      cycles(100);
      mon[CH_LINK].hold_low[0] = 1'b0;
      mon[CH_LINK].hold_low[1] = 1'b0;
      limit = now_cycle + 200;
      while (order.size() < 8 && now_cycle < limit) begin
        wait_clk();
        if (mon[CH_LINK].beat0_moved)
          order.push_back(mon[CH_LINK].first_beat.h.cls);
        if (round == 1) begin
          mon[CH_LINK].hold_low[0] = !mon[CH_LINK].hold_low[0];
          mon[CH_LINK].hold_low[1] = mon[CH_LINK].hold_low[0];
        end
      end
      mon[CH_LINK].hold_low[0] = 1'b0;
      mon[CH_LINK].hold_low[1] = 1'b0;
      for (int i = 3; i < order.size(); i++)
        if (order[i] != order[i - 1])
          changes++;
      if (order.size() < 8 || changes < 5)
        tb_error($sformatf("link_out sent %0d packets with %0d changes of class after the third, the classes alternate while both wait (%s, %p)",
                           order.size(), changes, round == 0 ? "ready held high" : "ready high in alternate cycles", order));
      wait_quiet(4000, "link_out classes in turn");
    end
  endtask

  // mesh_out holds four INVs to pairs of cluster sharers, sent for sockets'
  // RDXs, and four responses to clusters (ACK to an upgrade, NACK to a read
  // of a line that an RDX has locked, DATA, ACK to a write-back) while it
  // takes nothing. It is then released as in the two rounds of
  // link_classes_in_turn. The first packet may be of either class, because
  // the turn goes on from the last packet sent before the hold, and every
  // later one must change class.
  task mesh_classes_in_turn();
    string pace[2] = '{"ready held high", "ready high in alternate cycles"};
    for (int round = 0; round < 2; round++) begin
      bit [39:0] x[4];
      bit [39:0] y[4];
      bit        order[$];
      int        changes = 0;
      longint    limit;
      for (int i = 0; i < 4; i++) begin
        x[i] = home_line(4400 + 20 * round + i, 90 + i);
        y[i] = home_line(4410 + 20 * round + i, 90 + i);
        op(clusters[1 + i], x[i], OP_READ, "first cluster sharer");
        op(clusters[5 + i], x[i], OP_READ, "second cluster sharer");
      end
      op(clusters[9], y[0], OP_READ, "sole cluster sharer");
      op(clusters[12], y[3], OP_WRITE, "cluster owner");
      mon[CH_MESH].hold_low[0] = 1'b1;
      mon[CH_MESH].hold_low[1] = 1'b1;
      for (int i = 0; i < 4; i++)
        sock(i).write(x[i]);

      // The reads of x[1] must find it locked
      cycles(20);
      clusters[9].write(y[0]);
      clusters[10].read(x[1]);
      clusters[11].read(y[2]);
      clusters[12].evict(y[3]);
      cycles(100);

      mon[CH_MESH].hold_low[0] = 1'b0;
      mon[CH_MESH].hold_low[1] = 1'b0;
      limit = now_cycle + 200;
      while (order.size() < 8 && now_cycle < limit) begin
        wait_clk();
        if (mon[CH_MESH].beat0_moved)
          order.push_back(mon[CH_MESH].first_beat.h.cls);
        if (round == 1) begin
          mon[CH_MESH].hold_low[0] = !mon[CH_MESH].hold_low[0];
          mon[CH_MESH].hold_low[1] = mon[CH_MESH].hold_low[0];
        end
      end
      mon[CH_MESH].hold_low[0] = 1'b0;
      mon[CH_MESH].hold_low[1] = 1'b0;
      for (int i = 1; i < order.size(); i++)
        if (order[i] != order[i - 1])
          changes++;
      if (order.size() < 8 || changes < 7)
        tb_error($sformatf("mesh_out sent %0d packets with %0d changes of class after the first, the classes alternate while both wait (%s, %p)",
                           order.size(), changes, pace[round], order));
      wait_quiet(4000, "mesh_out classes in turn");
    end
  endtask

  // link_out takes no request, as when the other socket's request input is
  // full of requests that wait for this one. Socket reads of socket-owned
  // lines then wait for room on link_out. An INTS from a home that arrives
  // behind them must still be served: its answer is a response, and an agent
  // accepts interventions however many of its own requests are waiting.
  task link_backlog();
    bit [39:0] r[2];
    bit [39:0] h[12];
    longint    limit;
    for (int i = 0; i < 2; i++) begin
      r[i] = remote_line(i, 1200 + i, 40 + i);
      op(clusters[i], r[i], OP_WRITE, "cluster owner of a remote line");
    end
    for (int i = 0; i < 12; i++) begin
      h[i] = home_line(1210 + i, 50 + i);
      op(sock(i % 7), h[i], OP_WRITE, "socket owner of a home line");
    end

    for (int round = 0; round < 2; round++) begin
      bit [4:0] command = round == 0 ? CMD_INTS : CMD_INV;
      longint   taken;
      mon[CH_LINK].hold_low[0] = 1'b1;
      taken = drv[CH_LINK].headers;
      for (int i = 0; i < 12; i++)
        if (round == 0)
          sock((i + 1) % 7).read(h[i]);
        else
          sock((i + 2) % 7).write(h[i]);
      cycles(100);
      homes.intervene(r[round], command);
      limit = now_cycle + 1000;
      while (homes.line(r[round]).busy && now_cycle < limit)
        wait_clk();
      if (homes.line(r[round]).busy)
        tb_error($sformatf("%s from a home unanswered after 1000 cycles while link_out takes no requests (link_in took %0d of 12 socket requests, the %s %s)",
                           cmd_name(command), drv[CH_LINK].headers - taken, cmd_name(command),
                           drv[CH_LINK].queue[0].size() == 0 ? "waits on the pins" : "waits behind them"));
      mon[CH_LINK].hold_low[0] = 1'b0;
      wait_quiet(8000, "socket reads and an intervention after link_out resumes");
    end
  endtask

  // RLC victims in LV are written back while link_out holds ready[0] low,
  // so each WB's first beat waits at the pins while its second flit is
  // copied aside. Later WBs of RLC data must still carry their own lines and
  // must not wait for flits that were already sent.
  task rlc_writebacks_held_at_link();
    bit [39:0] x;
    bit [39:0] y;
    bit [39:0] z;
    longint    limit;
    longint    request_beats;
    for (int round = 0; round < 3; round++) begin
      x = remote_line(round, 4200 + 4 * round, 96 + round);
      y = remote_line(round + 1, 4201 + 4 * round, 96 + round);
      z = remote_line(round + 2, 4202 + 4 * round, 96 + round);
      op(clusters[1 + round], x, OP_WRITE, "RLC owner");
      op(clusters[1 + round], x, OP_EVICT, "RLC line left LV");
      op(clusters[5 + round], y, OP_WRITE, "owner of the other way");
      expect_rlc(x, S_LV, 16'h0000, "LV victim held at link_out");

      // The RD leaves first, then the victim's WB waits at the pins
      request_beats = mon[CH_LINK].beats[0];
      clusters[9 + round].read(z);
      limit = now_cycle + 400;
      while (mon[CH_LINK].beats[0] == request_beats && now_cycle < limit)
        wait_clk();
      mon[CH_LINK].hold_low[0] = 1'b1;
      cycles(150);
      mon[CH_LINK].hold_low[0] = 1'b0;
      limit = now_cycle + 4000;
      while (!(agents_idle() && sb.quiet()) && now_cycle < limit)
        wait_clk();
      wait_quiet(100, $sformatf("LV victim written back behind a held link_out, round %0d", round));
      if (mon[CH_LINK].beats[0] - request_beats < 3)
        tb_error($sformatf("LV victim %h: link_out moved %0d request beats, a WB line and an RD were due",
                           x, mon[CH_LINK].beats[0] - request_beats));
      expect_rlc(x, S_NOTIN, 0, "LV victim held at link_out");
      op(clusters[13], x, OP_READ, "read of a victim written back behind a held link_out");
    end
  endtask

  // No output takes anything while sockets keep sending upgrades of home
  // lines that they share with two clusters, each of which sends an INV to
  // both clusters. Once the transient table is full the rest are refused,
  // and their NACKs wait on link_out too. Every output queue fills, so a
  // request taken without room for its packets would lose one of them.
  task multicasts_into_held_outputs();
    bit [39:0] lines[$];
    longint    taken;
    for (int i = 0; i < 40; i++) begin
      bit [39:0] x = home_line(2400 + i, 70 + i % 20);
      lines.push_back(x);
      op(sock(i % 7), x, OP_READ, "socket sharer");
      op(clusters[1 + i % 3], x, OP_READ, "first cluster sharer");
      op(clusters[4 + i % 3], x, OP_READ, "second cluster sharer");
    end
    for (int k = 0; k < 3; k++) begin
      mon[k].hold_low[0] = 1'b1;
      mon[k].hold_low[1] = 1'b1;
    end
    taken = drv[CH_LINK].headers;
    foreach (lines[i])
      sock(i % 7).write(lines[i]);
    cycles(600);
    $display("held outputs: link_in took %0d of 40 socket requests in 600 cycles", drv[CH_LINK].headers - taken);

    // No INV can leave, so every upgrade taken keeps its transient entry or
    // waits as a NACK in link_out's 14 response headers or on its pins
    if (drv[CH_LINK].headers - taken > sb.entries + 15)
      tb_error($sformatf("held outputs: link_in took %0d upgrades, more than %0d transient entries and 15 NACKs",
                         drv[CH_LINK].headers - taken, sb.entries));
    for (int k = 0; k < 3; k++) begin
      mon[k].hold_low[0] = 1'b0;
      mon[k].hold_low[1] = 1'b0;
    end
    wait_quiet(8000, "multicasts into held outputs");
    foreach (lines[i])
      expect_home(lines[i], S_GI, 16'h0000, sbit(i % 7), "upgrade behind held outputs");
  endtask

  // ==========================================================================
  // Cases of the pipeline model
  // ==========================================================================
  task probe_answered(caching_agent a, string what);
    longint limit = now_cycle + 2000;
    while (a.probes.size() != 0 && now_cycle < limit)
      wait_clk();
    if (a.probes.size() != 0)
      tb_error($sformatf("%s: never answered", what));
  endtask

  // Cycles between two requests pushed on one input, so that they reach
  // the slice d cycles apart. The two of d = 1 go out back to back.
  function int gap(int d);
    return d == 1 ? 0 : d;
  endfunction

  // Two misses to one empty set, issued one to four cycles apart. The
  // second must take another way, so that an exclusive read of each line
  // afterwards invalidates that line's own reader.
  task misses_at_each_distance();
    for (int d = 1; d <= 4; d++) begin
      bit [39:0] a = home_line(3000 + d, 121 + d);
      bit [39:0] b = home_line(3010 + d, 121 + d);
      string     what = $sformatf("two misses to one set %0d cycles apart", d);
      clusters[1].read(a);
      cycles(gap(d));
      clusters[2].read(b);
      wait_quiet(4000, what);
      op(clusters[3], a, OP_WRITE, what);
      op(clusters[4], b, OP_WRITE, what);
      if (clusters[1].state_of(a) != C_I || clusters[2].state_of(b) != C_I)
        tb_error($sformatf("%s: a reader kept its copy after the exclusive read (%0d, %0d)", what,
                           clusters[1].state_of(a), clusters[2].state_of(b)));
      expect_home(a, S_LI, 16'h0008, 0, what);
      expect_home(b, S_LI, 16'h0010, 0, what);
    end
  endtask

  // A read of a line that a read one to three cycles ahead has just locked
  // is refused. A read one to three cycles behind the answer that unlocks
  // a line is served.
  task lock_seen_at_each_distance();
    for (int d = 1; d <= 3; d++) begin
      bit [39:0] a = home_line(3020 + d, 126);
      string     what = $sformatf("read %0d cycles behind a read of the same line", d);
      clusters[5].read(a);
      cycles(gap(d));
      clusters[6].probe(a, CMD_RD);
      probe_answered(clusters[6], what);
      if (!clusters[6].probe_answer.h.nack)
        tb_error($sformatf("%s: served while the line was locked", what));
      wait_quiet(4000, what);
    end
    for (int d = 1; d <= 3; d++) begin
      bit [39:0] a = home_line(3030 + d, 127);
      string     what = $sformatf("read %0d cycles behind the answer that unlocks its line", d);
      longint    limit = now_cycle + 400;
      memory.hold = 1'b1;
      clusters[7].read(a);
      while (memory.reads.size() == 0 && now_cycle < limit)
        wait_clk();
      memory.release_all();
      while (!drv[CH_MEM].valid && now_cycle < limit)
        wait_clk();
      cycles(d - 1);
      clusters[8].probe(a, CMD_RD);
      probe_answered(clusters[8], what);
      if (clusters[8].probe_answer.h.nack)
        tb_error($sformatf("%s: refused", what));
      wait_quiet(4000, what);
    end
  endtask

  // ==========================================================================
  // Ports: request issue, output packets across a core reset, AXI reset
  // ==========================================================================
  function caching_agent sharer(bit by_socket, int i);
    return by_socket ? sock(i) : clusters[i % 16];
  endfunction

  // Home lines with one agent each as sole sharer, read twelve at a time so
  // that the transient table never refuses one
  task share_alone(ref bit [39:0] lines[$], input bit by_socket, input int first_tag, input int count);
    for (int i = 0; i < count; i++) begin
      lines.push_back(home_line(first_tag + i, i % 128));
      sharer(by_socket, i).read(lines[i]);
      if (i % 12 == 11 || i == count - 1)
        wait_quiet(4000, "sole sharers");
    end
  endtask

  task give_back(ref bit [39:0] lines[$], input bit by_socket);
    foreach (lines[i])
      sharer(by_socket, i).evict(lines[i]);
    wait_quiet(8000, "write-backs after a burst");
  endtask

  function void open_burst(bit mesh, bit link);
    output_stalls(0);
    clear_issue();
    offering[CH_MESH] = mesh;
    offering[CH_LINK] = link;
    issue_window   = 1'b1;
    offers_checked = 1'b1;
  endfunction

  // Offers are checked until the first input runs out of requests
  task close_burst(int total, string what);
    longint limit = now_cycle + 4 * total + 200;
    while (issue_answers < total && now_cycle < limit) begin
      wait_clk();
      for (int k = CH_MESH; k <= CH_LINK; k++)
        if (offering[k] && drv[k].queue[0].size() == 0)
          offers_checked = 1'b0;
    end
    issue_window   = 1'b0;
    offers_checked = 1'b0;
    if (issue_answers != total)
      tb_error($sformatf("%s: %0d of %0d requests answered", what, issue_answers, total));
    if (offer_gaps != 0)
      tb_error($sformatf("%s: a request input offered nothing in %0d cycles", what, offer_gaps));
    if (response_offers != 0)
      tb_error($sformatf("%s: a response was offered at an input in %0d cycles", what, response_offers));
  endtask

  task upgrade_burst(ref bit [39:0] mesh_lines[$], ref bit [39:0] link_lines[$], input string what);
    wait_quiet(4000, {what, " set-up"});
    open_burst(mesh_lines.size() != 0, link_lines.size() != 0);
    foreach (mesh_lines[i])
      clusters[i % 16].write(mesh_lines[i]);
    foreach (link_lines[i])
      sock(i).write(link_lines[i]);
    close_burst(mesh_lines.size() + link_lines.size(), what);
    wait_quiet(4000, what);
  endtask

  // One request taken in every cycle: upgrades answered at once on mesh_in
  // alone and on both request inputs, then requests refused with NACK
  task request_issue_rate();
    bit [39:0] mesh_lines[$];
    bit [39:0] link_lines[$];
    bit [39:0] none[$];
    bit [39:0] x = home_line(3900, 77);
    bit [39:0] y = home_line(3901, 78);
    longint    spread;
    longint    limit;

    // 64 upgrades on mesh_in
    share_alone(mesh_lines, 1'b0, 3300, 64);
    upgrade_burst(mesh_lines, none, "mesh_in upgrades");
    spread = taken_last - taken_first + 1;
    $display("mesh_in upgrades: %0d taken in %0d cycles", issue_requests, spread);
    if (spread > issue_requests)
      tb_error($sformatf("mesh_in took %0d upgrades in %0d cycles, one per cycle expected", issue_requests,
                         spread));
    give_back(mesh_lines, 1'b0);

    // 120 upgrades on each request input
    mesh_lines.delete();
    share_alone(mesh_lines, 1'b0, 3400, 120);
    share_alone(link_lines, 1'b1, 3600, 120);
    upgrade_burst(mesh_lines, link_lines, "mesh_in and link_in upgrades");
    spread = answer_last - answer_first + 1;
    $display("mesh_in and link_in upgrades: %0d issued in %0d cycles, %0d taken in %0d cycles", issue_answers,
             spread, issue_requests, taken_last - taken_first + 1);
    if (spread > issue_answers)
      tb_error($sformatf("%0d upgrades on mesh_in and link_in issued in %0d cycles, one per cycle expected",
                         issue_answers, spread));
    give_back(mesh_lines, 1'b0);
    give_back(link_lines, 1'b1);

    // Reads held at memory lock one line for each input, and 64 reads of
    // each line are refused
    wait_quiet(4000, "refused requests set-up");
    memory.hold = 1'b1;
    clusters[0].read(x);
    sock(0).read(y);
    limit = now_cycle + 200;
    while (memory.reads.size() < 2 && now_cycle < limit)
      wait_clk();
    open_burst(1'b1, 1'b1);
    for (int i = 0; i < 64; i++) begin
      clusters[1 + i % 15].probe(x, CMD_RD);
      sock(1 + i % 6).probe(y, CMD_RD);
    end
    close_burst(128, "refused requests");
    memory.release_all();
    wait_quiet(4000, "refused requests");
    spread = answer_last - answer_first + 1;
    $display("refused requests: %0d issued in %0d cycles", issue_answers, spread);
    if (spread > issue_answers)
      tb_error($sformatf("%0d requests refused with NACK issued in %0d cycles, one per cycle expected",
                         issue_answers, spread));
  endtask

  // A core reset alone in the middle of a packet. Agents are flushed with
  // the core, the memory offers its held beat 1 once the reset has reached
  // the core, and the slice is configured again.
  task core_reset_pulse();
    bit [2:0] sid = socket_id;
    core_reset_start();
    forward_inputs = 1'b0;
    for (int k = 0; k < 3; k++)
      mon[k].reset();
    flush_agents();
    core_reset_end(8);
    drv[CH_MEM].hold_beat1 = 1'b0;
    sb.reset();
    restore_history();
    forward_inputs = 1'b1;
    wait_init();
    configure(sid);
  endtask

  // Receivers that hold their readies through a core reset
  int held_beats;

  task release_receivers(int hold);
    for (int k = 0; k < 3; k++) begin
      if (mon[k].mid_packet && hold >= 6)
        held_beats++;
      mon[k].hold_low[0] = 1'b0;
      mon[k].hold_low[1] = 1'b0;
      mon[k].hold_beat1  = 1'b0;
    end

    // A line written to memory across the reset must arrive before memory's
    // history is restored, or the write looks newer than any store
    for (int t = 0; t < 4 && (mon[0].mid_packet || mon[1].mid_packet || mon[2].mid_packet); t++)
      wait_clk();
  endtask

  // rst_n falls while every receiver holds its readies low, a beat 1 that
  // it owes included, for 3 to 10 cycles. The hold ends on either side of
  // the edge at which the reset takes effect, or in initialization. An open
  // packet's beat 1 must stay offered until it moves, and only once.
  task core_reset_held(int hold);
    bit [2:0] sid = socket_id;
    core_reset_start();
    forward_inputs = 1'b0;
    for (int k = 0; k < 3; k++) begin
      mon[k].reset();
      mon[k].hold_low[0] = 1'b1;
      mon[k].hold_low[1] = 1'b1;
      mon[k].hold_beat1  = 1'b1;
    end
    flush_agents();
    if (hold < 8) begin
      cycles(hold);
      release_receivers(hold);
      core_reset_end(8 - hold);
    end else begin
      core_reset_end(8);
      cycles(hold - 8);
      release_receivers(hold);
    end
    drv[CH_MEM].hold_beat1 = 1'b0;
    sb.reset();
    restore_history();
    forward_inputs = 1'b1;
    wait_init();
    configure(sid);
  endtask

  // The line of an output packet comes in with its beat 1 held back by the
  // sender for 40 cycles. rst_n falls a set number of cycles after the
  // output packet's beat 0 has moved.
  task reset_behind_beat0(int in_chan, int out_chan, bit [4:0] cmd, bit [39:0] x, int delay, string what);
    longint limit = now_cycle + 400;
    longint held_at = 0;
    while (!(mon[out_chan].beat0_moved && mon[out_chan].first_beat.h.cmd == cmd
             && mon[out_chan].first_beat.h.addr == x) && now_cycle < limit) begin
      wait_clk();
      if (held_at == 0 && drv[in_chan].busy && drv[in_chan].beat)
        held_at = now_cycle;
      if (held_at != 0 && now_cycle >= held_at + 40)
        drv[in_chan].hold_beat1 = 1'b0;
    end
    if (now_cycle >= limit) begin
      tb_error({what, ": no beat 0 on ", chan_name(out_chan), "_out"});
      drv[in_chan].hold_beat1 = 1'b0;
      return;
    end
    $display("%s: %s beat 0 on %s_out at cycle %0d, %0d cycles after the input's beat 0, rst_n falls %0d cycles later",
             what, cmd_name(cmd), chan_name(out_chan), now_cycle, now_cycle - held_at, delay);
    cycles(delay);
    core_reset_pulse();
  endtask

  // An RLC miss evicts an LV line without sharers, whose WB goes out on
  // link_out, while write-backs stream MWR on mem_out and RLC hits stream
  // DATA on mesh_out. rst_n falls a set number of cycles after the miss is
  // taken. The reset reaches the core only in one phase of cfg_clk, so the
  // miss is sent in either phase to have the reset meet each output at a
  // beat 0 and at a beat 1.
  task reset_in_streams(int phase, int offset, int hold = 0);
    bit [39:0] victim = remote_line(0, 4100, 50);
    bit [39:0] owned  = remote_line(1, 4101, 50);
    bit [39:0] miss   = remote_line(2, 4102, 50);
    bit [39:0] hits[2];
    bit [39:0] lines[$];
    longint    limit;
    hits = '{remote_line(3, 4103, 51), remote_line(4, 4104, 52)};
    for (int i = 0; i < 6; i++)
      lines.push_back(home_line(4110 + i, 53 + i));
    op(clusters[1], victim, OP_WRITE, "stream set-up");
    op(clusters[1], victim, OP_EVICT, "stream set-up");
    op(clusters[2], owned, OP_WRITE, "stream set-up");
    op(clusters[0], hits[0], OP_READ, "stream set-up");
    op(clusters[0], hits[1], OP_READ, "stream set-up");
    foreach (lines[i])
      clusters[4 + i].write(lines[i]);
    wait_quiet(4000, "stream set-up");

    wait_cfg_clk();
    cycles(phase);
    clusters[3].read(miss);
    foreach (lines[i]) begin
      clusters[4 + i].evict(lines[i]);
      clusters[10 + i].request(hits[i % 2], CMD_RD);
    end
    limit = now_cycle + 200;
    while (!(drv[CH_MESH].header_moved && taken_packet(CH_MESH).h.addr == miss) && now_cycle < limit)
      wait_clk();
    cycles(offset);
    if (hold > 0)
      core_reset_held(hold);
    else
      core_reset_pulse();
  endtask

  task packets_across_core_reset();
    bit [39:0] x = home_line(4000, 40);
    bit [39:0] y = home_line(4001, 41);
    bit [39:0] z = home_line(4002, 42);
    traffic(1'b0);
    output_stalls(0);
    homes.nack_pm      = 0;
    homes.intervene_pm = 0;
    wait_quiet(4000, "before the packets across a core reset");

    // DATA to a socket and DATAX to a cluster, with MDATA beat 1 held
    drv[CH_MEM].hold_beat1 = 1'b1;
    sock(0).read(x);
    reset_behind_beat0(CH_MEM, CH_LINK, CMD_DATA, x, 4, "socket read");
    drv[CH_MEM].hold_beat1 = 1'b1;
    clusters[2].write(y);
    reset_behind_beat0(CH_MEM, CH_MESH, CMD_DATAX, y, 16, "cluster exclusive read");

    // MWR of a write-back whose beat 1 is held on mesh_in
    op(clusters[3], z, OP_WRITE, "write-back set-up");
    drv[CH_MESH].hold_beat1 = 1'b1;
    clusters[3].evict(z);
    reset_behind_beat0(CH_MESH, CH_MEM, CMD_MWR, z, 2, "write-back");

    for (int phase = 0; phase < 2; phase++)
      for (int offset = 3; offset < 9; offset++)
        reset_in_streams(phase, offset);

    // The same streams, with the receivers holding their readies
    held_beats = 0;
    for (int phase = 0; phase < 2; phase++)
      for (int hold = 3; hold < 11; hold++)
        reset_in_streams(phase, 10 + (hold + phase) % 8, hold);
    if (held_beats == 0)
      tb_error("no receiver held a beat 1 past the edge at which the core reset takes effect");
    $display("receivers held %0d beat 1 past the core reset", held_beats);
    wait_quiet(4000, "after the packets across a core reset");
    check_counters("after the packets across a core reset");
  endtask

  // A write or a read is taken at a cfg_clk edge, and cfg_rst_n falls with
  // the master's reset before the next edge and stays low for three and
  // then two cfg_clk cycles. cfg_edge and the master check the valids.
  task cfg_reset_after_handshake();
    bit [31:0] data;
    bit [1:0]  resp;
    axi.skew_pm  = 0;
    axi.stall_pm = 0;
    for (int low_edges = 3; low_edges >= 2; low_edges--)
      for (int write = 1; write >= 0; write--) begin
        string  what = $sformatf("configuration %s taken before a %0d-cycle configuration reset",
                                 write ? "write" : "read", low_edges);
        longint limit = now_cycle + 400;
        if (write)
          void'(axi.submit(1'b1, REG_IRQ_ENABLE, 32'h1F, 4'hF));
        else
          void'(axi.submit(1'b0, REG_ID, '0, '0));
        do
          wait_cfg_clk();
        while (!(axi.busy && axi.address_taken && (axi.data_taken || !axi.cur.write)) && now_cycle < limit);
        if (now_cycle >= limit) begin
          tb_error({what, ": never taken"});
          return;
        end

        @(negedge vif.clk);
        vif.cfg_rst_n = 1'b0;
        repeat (low_edges)
          wait_cfg_clk();
        @(negedge vif.clk);
        vif.cfg_rst_n = 1'b1;

        // An access in the first cycle after the reset
        cfg_access(1'b0, REG_IRQ_ENABLE, '0, '0, data, resp);
        if (resp != 2'b00 || data[4:0] != 5'h1F)
          tb_error($sformatf("%s: the next read gives %h, response %0d", what, data, resp));
        cycles(20);
      end
    axi.skew_pm  = 300;
    axi.stall_pm = 200;
  endtask

  // ==========================================================================
  // Counterexamples of the protocol models
  // ==========================================================================
  longint seen_at[string];

  // The packet whose first beat moved into the slice at the last edge. A
  // packet of one beat is already done, and the driver may hold the next.
  function pkt_t taken_packet(int chan);
    return drv[chan].done ? drv[chan].completed : drv[chan].cur;
  endfunction

  // Records the first cycle at which each watched packet moved, under a
  // name of its own. A packet from the slice counts at its last beat, one
  // to the slice at its first.
  function void watch(string name, bit out, int chan, bit [4:0] cmd, bit [39:0] x);
    bit hit;
    if (out)
      hit = mon[chan].done && !mon[chan].completed.h.nack && mon[chan].completed.h.cmd == cmd
            && mon[chan].completed.h.addr == x;
    else
      hit = drv[chan].header_moved && taken_packet(chan).h.cmd == cmd && taken_packet(chan).h.addr == x;
    if (hit && !seen_at.exists(name))
      seen_at[name] = now_cycle;
  endfunction

  function longint seen(string name);
    return seen_at.exists(name) ? seen_at[name] : 0;
  endfunction

  // Takes the queued answer of one agent out of a paused input
  function bit withhold_answer(int chan, int agent, bit [39:0] x, output pkt_t p);
    pkt_t rest[$];
    bit   found = 1'b0;
    foreach (drv[chan].queue[1][i]) begin
      pkt_t q;
      q = drv[chan].queue[1][i];
      if (!found && q.h.addr == x && (chan == CH_MESH ? q.h.src_cluster == agent : q.h.src_socket == agent)) begin
        p     = q;
        found = 1'b1;
      end else begin
        rest.push_back(q);
      end
    end
    drv[chan].queue[1] = rest;
    return found;
  endfunction

  // A write-back that stays in the mesh. The quiet test does not wait for
  // it until it is sent on.
  function pkt_t keep_in_mesh(caching_agent a);
    pkt_t p;
    if (drv[a.chan].queue[0].size() == 0) begin
      tb_error($sformatf("%s: no write-back waits to be kept in the mesh", a.name()));
      return p;
    end
    p = drv[a.chan].queue[0][drv[a.chan].queue[0].size() - 1];
    drv[a.chan].queue[0].delete(drv[a.chan].queue[0].size() - 1);
    a.outstanding--;
    return p;
  endfunction

  function void send_on(caching_agent a, pkt_t p);
    a.outstanding++;
    drv[a.chan].push(p);
  endfunction

  // The steps that pass on a correct slice go first, since a failing step
  // leaves the model behind the slice. +case=NAME runs one step alone,
  // without the directed steps ahead of it.
  task model_cases();
    string only = "";
    void'($value$plusargs("case=%s", only));
    if (only == "" || only == "stale_wb_from_notin")
      stale_wb_from_notin();
    if (only == "" || only == "intervention_overtakes_grant")
      intervention_overtakes_grant();
    if (only == "" || only == "stale_idata_after_owner_wb")
      stale_idata_after_owner_wb();
    if (only == "" || only == "rlc_victim_written_back_early")
      rlc_victim_written_back_early();
    if (only == "" || only == "early_datax_from_stale_copy")
      early_datax_from_stale_copy();
    if (only == "" || only == "requester_wb_under_lock")
      requester_wb_under_lock();
  endtask

  // The owner socket writes back under the home's intervention and then
  // answers it with IDATA from an older copy, as an RLC does whose earlier
  // cluster owner still held its write-back copy. The requester must get
  // the written-back line and memory must keep it.
  task stale_idata_after_owner_wb();
    bit [39:0]    x     = home_line(1800, 57);
    caching_agent owner = sock(2);
    int unsigned  older;
    longint       limit;
    op(clusters[1], x, OP_WRITE, "first version of the line");
    op(clusters[1], x, OP_EVICT, "first version of the line");
    older = hist.current(x);
    op(owner, x, OP_WRITE, "socket owner");
    expect_home(x, S_GI, 0, sbit(2), "socket owner");

    // INTS waits on link_out while the owner's write-back is taken
    mon[CH_LINK].hold_low[0] = 1'b1;
    clusters[2].read(x);
    cycles(40);
    drv[CH_LINK].paused[1] = 1'b1;
    owner.evict(x);
    cycles(60);
    mon[CH_LINK].hold_low[0] = 1'b0;

    // The owner, holding nothing now, answers IACK: it goes out as IDATA
    // of the older version
    limit = now_cycle + 200;
    while (drv[CH_LINK].queue[1].size() == 0 && now_cycle < limit)
      wait_clk();
    if (drv[CH_LINK].queue[1].size() == 0) begin
      tb_error("stale IDATA after the owner's WB: the INTS never reached the owner socket");
    end else begin
      drv[CH_LINK].queue[1][0].h.cmd      = CMD_IDATA;
      drv[CH_LINK].queue[1][0].h.has_data = 1'b1;
      drv[CH_LINK].queue[1][0].data       = line_value(x, older);
    end
    drv[CH_LINK].paused[1] = 1'b0;
    wait_quiet(4000, "stale IDATA after the owner's WB");
    if (clusters[2].state_of(x) != C_S)
      tb_error($sformatf("stale IDATA after the owner's WB: the read of %h never completed", x));
    if (memory.version(x) != hist.current(x))
      tb_error($sformatf("stale IDATA after the owner's WB: memory holds version %0d of %h, the WB wrote %0d",
                         memory.version(x), x, hist.current(x)));
  endtask

  // An LV line with one local sharer, whose IACK is held at mesh_in, meets
  // a miss in a set whose other way is owned. The line's WB may leave only
  // after that IACK is in.
  task rlc_victim_written_back_early();
    bit [39:0] x = remote_line(0, 1810, 58);
    bit [39:0] y = remote_line(1, 1811, 58);
    bit [39:0] z = remote_line(2, 1812, 58);
    bit        early;
    longint    limit;
    op(clusters[1], x, OP_WRITE, "RLC owner");
    op(clusters[1], x, OP_EVICT, "RLC line left LV");
    op(clusters[2], x, OP_READ, "sharer of an LV line");
    op(clusters[3], y, OP_WRITE, "owner of the other way");
    expect_rlc(x, S_LV, 16'h0004, "LV victim");

    seen_at.delete();
    drv[CH_MESH].paused[1] = 1'b1;
    clusters[4].read(z);
    for (int t = 0; t < 200; t++) begin
      watch("wb", 1'b1, CH_LINK, CMD_WB, x);
      wait_clk();
    end
    early = seen("wb") != 0;
    if (early)
      tb_error($sformatf("LV victim %h written back at cycle %0d while its sharer's IACK waits at mesh_in",
                         x, seen("wb")));
    drv[CH_MESH].paused[1] = 1'b0;
    limit = now_cycle + 4000;
    while (now_cycle < limit && !(agents_idle() && sb.quiet())) begin
      wait_clk();
      watch("wb", 1'b1, CH_LINK, CMD_WB, x);
      watch("iack", 1'b0, CH_MESH, CMD_IACK, x);
    end
    wait_quiet(100, "LV victim with a held IACK");
    if (seen("iack") == 0)
      tb_error($sformatf("LV victim %h: its sharer was never invalidated", x));
    else if (seen("wb") == 0)
      tb_error($sformatf("LV victim %h: never written back", x));
    else if (!early && seen("wb") <= seen("iack"))
      tb_error($sformatf("LV victim %h written back at cycle %0d, its sharer's IACK came in at %0d", x,
                         seen("wb"), seen("iack")));
    expect_rlc(x, S_NOTIN, 0, "LV victim");
    op(clusters[5], x, OP_READ, "read of a written-back victim");
  endtask

  // A cluster answers an invalidation with IDATA from the copy it is still
  // writing back, while another sharer's IACK is held. The DATAX to the
  // socket must wait for that IACK and carry the line that memory returns.
  task early_datax_from_stale_copy();
    bit [39:0] x = home_line(1830, 60);
    pkt_t      write_back;
    pkt_t      iack;
    bit        held;
    bit        early;
    longint    limit;
    op(clusters[8], x, OP_READ, "sharer");
    op(clusters[8], x, OP_WRITE, "upgrade by the sole sharer");

    // The write-back stays in the mesh while the line is read from its copy
    clusters[8].evict(x);
    write_back = keep_in_mesh(clusters[8]);
    op(clusters[9], x, OP_READ, "read from a write-back copy");
    expect_home(x, S_LV, 16'h0300, 0, "read from a write-back copy");

    seen_at.delete();
    drv[CH_MESH].paused[1] = 1'b1;
    sock(3).write(x);
    limit = now_cycle + 300;
    while (drv[CH_MESH].queue[1].size() < 2 && now_cycle < limit)
      wait_clk();
    held = withhold_answer(CH_MESH, 9, x, iack);
    if (!held)
      tb_error("DATAX from a stale copy: the second sharer never answered the INV");
    drv[CH_MESH].paused[1] = 1'b0;
    for (int t = 0; t < 200; t++) begin
      watch("datax", 1'b1, CH_LINK, CMD_DATAX, x);
      wait_clk();
    end
    early = seen("datax") != 0;
    if (early)
      tb_error($sformatf("DATAX for %h left at cycle %0d while a sharer's IACK was held", x, seen("datax")));
    if (held)
      drv[CH_MESH].push(iack);
    limit = now_cycle + 4000;
    while (now_cycle < limit && sock(3).state_of(x) != C_E) begin
      wait_clk();
      watch("datax", 1'b1, CH_LINK, CMD_DATAX, x);
      watch("iack", 1'b0, CH_MESH, CMD_IACK, x);
      watch("mrd", 1'b1, CH_MEM, CMD_MRD, x);
    end
    if (!early && (seen("datax") == 0 || seen("mrd") == 0 || seen("datax") < seen("iack") || seen("datax") < seen("mrd")))
      tb_error($sformatf("DATAX for %h at cycle %0d, IACK in at %0d, MRD at %0d: the line must come from memory after the last answer",
                         x, seen("datax"), seen("iack"), seen("mrd")));
    send_on(clusters[8], write_back);
    wait_quiet(4000, "DATAX from a stale copy");
    expect_home(x, S_GI, 0, sbit(3), "DATAX from a stale copy");
  endtask

  // The owner's write-back reaches the home under an exclusive read, and
  // the owner then answers the INV with IDATA from its write-back copy. No
  // DATAX may leave before that answer, and it must carry the written line.
  task requester_wb_under_lock();
    bit [39:0] x = home_line(1840, 61);
    bit        early;
    longint    limit;
    op(clusters[6], x, OP_WRITE, "owner");
    mon[CH_MESH].hold_low[0] = 1'b1;
    mon[CH_MESH].hold_low[1] = 1'b1;
    clusters[7].write(x);
    cycles(40);
    clusters[6].evict(x);
    cycles(60);

    // The INV reaches the owner ahead of its ACK, so it answers IDATA
    seen_at.delete();
    drv[CH_MESH].paused[1] = 1'b1;
    mon[CH_MESH].hold_low[0] = 1'b0;
    limit = now_cycle + 200;
    while (drv[CH_MESH].queue[1].size() == 0 && now_cycle < limit)
      wait_clk();
    mon[CH_MESH].hold_low[1] = 1'b0;
    for (int t = 0; t < 150; t++) begin
      watch("datax", 1'b1, CH_MESH, CMD_DATAX, x);
      wait_clk();
    end
    early = seen("datax") != 0;
    if (early)
      tb_error($sformatf("DATAX for %h left at cycle %0d before the owner's answer", x, seen("datax")));
    drv[CH_MESH].paused[1] = 1'b0;
    limit = now_cycle + 4000;
    while (now_cycle < limit && clusters[7].state_of(x) != C_E) begin
      wait_clk();
      watch("datax", 1'b1, CH_MESH, CMD_DATAX, x);
      watch("idata", 1'b0, CH_MESH, CMD_IDATA, x);
      watch("mrd", 1'b1, CH_MEM, CMD_MRD, x);
    end
    wait_quiet(4000, "requester's data with the owner's WB under the lock");
    if (clusters[7].state_of(x) != C_E)
      tb_error($sformatf("owner WB under an exclusive read: the RDX of %h never completed", x));
    else if (!early && (seen("mrd") == 0 || seen("mrd") < seen("idata") || seen("datax") < seen("mrd")))
      tb_error($sformatf("owner WB under an exclusive read: DATAX at cycle %0d, owner's IDATA in at %0d, MRD at %0d: the line must be read from memory after the last answer",
                         seen("datax"), seen("idata"), seen("mrd")));
    expect_home(x, S_LI, 16'h0080, 0, "owner WB under an exclusive read");
  endtask

  // A cluster's old write-back for a remote line arrives once the RLC has
  // evicted the line. It is acknowledged and goes no further.
  task stale_wb_from_notin();
    bit [39:0] x = remote_line(3, 1850, 62);
    bit [39:0] y = remote_line(4, 1851, 62);
    bit [39:0] z = remote_line(5, 1852, 62);
    pkt_t      write_back;
    op(clusters[10], x, OP_WRITE, "first RLC owner");
    clusters[10].evict(x);
    write_back = keep_in_mesh(clusters[10]);
    op(clusters[11], x, OP_WRITE, "second RLC owner");
    op(clusters[11], x, OP_EVICT, "RLC line left LV");
    homes.intervene(x, CMD_INTS);
    wait_quiet(4000, "home reads the line");
    op(clusters[12], y, OP_READ, "line in the other way");
    op(clusters[13], z, OP_READ, "miss evicting the line");
    expect_rlc(x, S_NOTIN, 0, "evicted line");

    seen_at.delete();
    send_on(clusters[10], write_back);
    for (int t = 0; t < 300; t++) begin
      watch("wb", 1'b1, CH_LINK, CMD_WB, x);
      watch("ack", 1'b1, CH_MESH, CMD_ACK, x);
      wait_clk();
    end
    wait_quiet(4000, "old write-back of an evicted line");
    if (seen("wb") != 0)
      tb_error($sformatf("old write-back of %h forwarded to its home at cycle %0d", x, seen("wb")));
    if (seen("ack") == 0)
      tb_error($sformatf("old write-back of %h never acknowledged", x));
  endtask

  // The recall of an RLC line overtakes the exclusive grant on mesh_out.
  // The owner answers once the grant is in, with the line it then wrote.
  task intervention_overtakes_grant();
    bit [39:0] x = remote_line(0, 1860, 63);
    bit [39:0] y = remote_line(1, 1861, 63);
    bit [39:0] z = remote_line(2, 1862, 63);
    mon[CH_MESH].hold_low[1] = 1'b1;
    clusters[1].write(x);
    cycles(100);
    clusters[2].write(y);
    cycles(100);
    clusters[3].probe(z, CMD_RD);
    cycles(100);
    mon[CH_MESH].hold_low[1] = 1'b0;
    wait_quiet(4000, "recall ahead of the grant");
    if (!clusters[3].probe_answer.h.nack)
      tb_error("recall ahead of the grant: a miss to a set of two owned lines was not refused");
    if (clusters[1].state_of(x) == C_E)
      expect_rlc(y, S_LV, 16'h0004, "recall ahead of the grant");
    else
      expect_rlc(x, S_LV, 16'h0002, "recall ahead of the grant");
    op(clusters[4], x, OP_READ, "read after a recall ahead of the grant");
    op(clusters[5], y, OP_READ, "read after a recall ahead of the grant");
  endtask

  // ==========================================================================
  // Coherence protocol: stale copies, early data and sets without a way
  // ==========================================================================
  pkt_t caught[string];

  // Records the first matching packet out, or in, under a name of its own,
  // with the cycle in seen_at
  function void catch_packet(string name, bit out, int chan, bit [4:0] cmd, bit [39:0] x);
    pkt_t p;
    bit   hit;
    if (out) begin
      p   = mon[chan].completed;
      hit = mon[chan].done;
    end else begin
      p   = taken_packet(chan);
      hit = drv[chan].header_moved;
    end
    if (hit && !p.h.nack && p.h.cmd == cmd && p.h.addr == x && !seen_at.exists(name)) begin
      seen_at[name] = now_cycle;
      caught[name]  = p;
    end
  endfunction

  task wait_state(caching_agent a, bit [39:0] x, int st, int limit, string what);
    longint deadline = now_cycle + limit;
    while (now_cycle < deadline && !(a.state_of(x) == st && !a.busy(x)))
      wait_clk();
    if (!(a.state_of(x) == st && !a.busy(x)))
      tb_error($sformatf("%s: %s never reached state %0d on %h in %0d cycles", what, a.name(), st, x, limit));
    cycles(10);
  endtask

  // The write-back's MWR reaches memory while its ACK is held
  task wait_memory(bit [39:0] x, string what);
    longint deadline = now_cycle + 1000;
    while (now_cycle < deadline && memory.version(x) != hist.current(x))
      wait_clk();
    if (memory.version(x) != hist.current(x))
      tb_error($sformatf("%s: memory holds version %0d of %h, latest is %0d", what, memory.version(x), x,
                         hist.current(x)));
    cycles(10);
  endtask

  // Answers of a line that wait at a paused input, taken out for every
  // agent of a mask
  function int withhold_answers(int chan, bit [15:0] agents, bit [39:0] x, ref pkt_t kept[$]);
    for (int k = 0; k < 16; k++) begin
      pkt_t p;
      if (agents[k] && withhold_answer(chan, k, x, p))
        kept.push_back(p);
    end
    return kept.size();
  endfunction

  task wait_answers(int chan, int n, bit [39:0] x, string what);
    longint deadline = now_cycle + 400;
    int     found = 0;
    while (now_cycle < deadline && found < n) begin
      wait_clk();
      found = 0;
      foreach (drv[chan].queue[1][i])
        if (drv[chan].queue[1][i].h.addr == x)
          found++;
    end
    if (found < n)
      tb_error($sformatf("%s: %0d answers for %h wait at %s_in, expected %0d", what, found, x,
                         chan_name(chan), n));
  endtask

  // Entry of line x written with a two-bit error by its owner's write-back,
  // which leaves it I, and retired by the discarded write-back that reads
  // the set next. No line loses data.
  task retire_home_way(bit [39:0] x, bit [39:0] other, int bit_a);
    op(clusters[15], x, OP_WRITE, "line of the way to retire");
    inject(1'b0, 1'b1, bit_a, bit_a + 33);
    op(clusters[15], x, OP_EVICT, "write of the corrupted entry");
    clusters[14].request(other, CMD_WB);
    wait_quiet(4000, "read that retires the way");
    expect_error(1'b0, 1'b1, x, "directory way retired");
  endtask

  // The same for an RLC way, written by a read hit that adds a sharer
  task retire_rlc_way(bit [39:0] x, bit [39:0] other, int bit_a);
    op(clusters[13], x, OP_READ, "line of the RLC way to retire");
    inject(1'b1, 1'b1, bit_a, bit_a + 33);
    op(clusters[12], x, OP_READ, "write of the corrupted RLC entry");
    clusters[14].request(other, CMD_WB);
    wait_quiet(4000, "read that retires the RLC way");
    expect_error(1'b1, 1'b1, x, "RLC way retired");
  endtask

  // Both ways of an RLC set retired. Two lines are left LV with their data
  // only in the RLC, and the home's INV writes each entry with a two-bit
  // error and takes the line back first. The INV of the second line and a
  // discarded WB of a third read the errors.
  task retire_rlc_set(int set, int tag, int bit_a, string what);
    bit [39:0] x[2];
    for (int w = 0; w < 2; w++) begin
      x[w] = remote_line(w, tag + w, set);
      op(clusters[1 + w], x[w], OP_WRITE, what);
      op(clusters[1 + w], x[w], OP_EVICT, what);
    end
    for (int w = 0; w < 2; w++) begin
      inject(1'b1, 1'b1, bit_a + w, bit_a + 33 + w);
      homes.intervene(x[w], CMD_INV);
      wait_quiet(4000, what);
    end
    clusters[14].request(remote_line(4, tag + 4, set), CMD_WB);
    wait_quiet(4000, what);
    expect_error(1'b1, 1'b1, x[1], what);
  endtask

  // +case=NAME runs one step alone
  task protocol_cases();
    string only = "";
    void'($value$plusargs("case=%s", only));

    // Causes raised by earlier steps would stand in the first error check
    cfg_write(REG_IRQ_STATUS, 32'h1F);
    foreach (sb.hyps[i])
      sb.hyps[i].m.irq_seen = '0;

    if (only == "" || only == "stale_copy_at_inexact_home")
      stale_copy_at_inexact_home();
    if (only == "" || only == "stale_copy_at_inexact_rlc")
      stale_copy_at_inexact_rlc();
    if (only == "" || only == "inexact_data_after_last_answer")
      inexact_data_after_last_answer();
    if (only == "" || only == "notin_answer_after_last_answer")
      notin_answer_after_last_answer();
    if (only == "" || only == "refused_rdx_keeps_mask")
      refused_rdx_keeps_mask();
    if (only == "" || only == "rlc_set_without_way")
      rlc_set_without_way();
    if (only == "" || only == "home_set_without_way")
      home_set_without_way();
    if (only == "" || only == "inexact_traffic")
      inexact_traffic(only != "");
    if (only == "" || only == "rlc_exclusive_without_way")
      rlc_exclusive_without_way(only != "");
    if (only == "" || only == "third_exclusive_without_way")
      third_exclusive_without_way(only != "");
    if (only == "" || only == "late_wb_at_inexact_entry")
      late_wb_at_inexact_entry();
    if (only == "" || only == "late_wb_at_set_without_way")
      late_wb_at_set_without_way();
    if (only == "" || only == "kept_copy_at_set_without_way")
      kept_copy_at_set_without_way();
    if (only == "" || only == "owner_wb_behind_recall")
      owner_wb_behind_recall();
    if (only == "" || only == "wayless_read_behind_eviction")
      wayless_read_behind_eviction();
    if (only == "" || only == "exclusive_read_beside_wayless_reads")
      exclusive_read_beside_wayless_reads();

    // Run alone only
    if (only == "parked_line_under_open_read")
      parked_line_under_open_read();
    if (only == "parked_line_under_open_invalidation")
      parked_line_under_open_invalidation();
  endtask

  // RLC set 112 with way 1 retired. Cluster 3's RDX of the LV line A in way
  // 0 waits for the IACK of the sharer, cluster 2, and its locked entry is
  // written with a two-bit error, so the set has no usable way. Cluster 4's
  // RDX of Y is then served without a way in slot 0, and the home's DATAX
  // of Y waits in RLC data way 0. Cluster 3's DATAX of A must carry A.
  task parked_line_under_open_read();
    bit [39:0]   a    = remote_line(0, 2500, 112);
    bit [39:0]   y    = remote_line(2, 2502, 112);
    int unsigned kept;
    string       what = "line parked under an open read";

    op(clusters[1], a, OP_WRITE, what);
    retire_rlc_way(remote_line(1, 2501, 112), remote_line(3, 2503, 112), 19);
    op(clusters[1], a, OP_EVICT, what);
    op(clusters[2], a, OP_READ, what);
    expect_rlc(a, S_LV, 16'h0004, what);
    kept = hist.current(a);

    seen_at.delete();
    drv[CH_MESH].paused[1] = 1'b1;
    inject(1'b1, 1'b1, 21, 54);
    clusters[3].write(a);
    cycles(60);
    clusters[4].write(y);
    for (int t = 0; t < 200; t++) begin
      wait_clk();
      catch_packet("rdx", 1'b1, CH_LINK, CMD_RDX, y);
      catch_packet("home datax", 1'b0, CH_LINK, CMD_DATAX, y);
    end
    drv[CH_MESH].paused[1] = 1'b0;
    for (int t = 0; t < 1000 && !seen_at.exists("datax"); t++) begin
      wait_clk();
      catch_packet("datax", 1'b1, CH_MESH, CMD_DATAX, a);
    end
    $display("- %s: RDX of Y at %0d, home DATAX of Y in at %0d, DATAX of A at %0d", what, seen("rdx"),
             seen("home datax"), seen("datax"));
    if (!seen_at.exists("datax"))
      tb_error($sformatf("%s: no DATAX of %h", what, a));
    else if (caught["datax"].data != line_value(a, kept))
      tb_error($sformatf("%s: DATAX of %h carries version %0d of line %h, expected version %0d of %h", what, a,
                         line_version(caught["datax"].data), caught["datax"].data[63:32], kept, a[31:0]));
  endtask

  // The same at RLC set 113 for the home's INV of A, whose IDATA is read
  // from RLC data way 0 once the sharer's IACK is in. It must carry A.
  task parked_line_under_open_invalidation();
    bit [39:0]   a    = remote_line(0, 2510, 113);
    bit [39:0]   y    = remote_line(2, 2512, 113);
    int unsigned kept;
    string       what = "line parked under an open invalidation";

    op(clusters[1], a, OP_WRITE, what);
    retire_rlc_way(remote_line(1, 2511, 113), remote_line(3, 2513, 113), 22);
    op(clusters[1], a, OP_EVICT, what);
    op(clusters[2], a, OP_READ, what);
    expect_rlc(a, S_LV, 16'h0004, what);
    kept = hist.current(a);

    seen_at.delete();
    drv[CH_MESH].paused[1] = 1'b1;
    inject(1'b1, 1'b1, 24, 55);
    homes.intervene(a, CMD_INV);
    cycles(60);
    clusters[4].write(y);
    cycles(200);
    drv[CH_MESH].paused[1] = 1'b0;
    for (int t = 0; t < 1000 && !seen_at.exists("idata"); t++) begin
      wait_clk();
      catch_packet("idata", 1'b1, CH_LINK, CMD_IDATA, a);
    end
    if (!seen_at.exists("idata"))
      tb_error($sformatf("%s: no IDATA of %h to its home", what, a));
    else if (caught["idata"].data != line_value(a, kept))
      tb_error($sformatf("%s: IDATA of %h carries version %0d of line %h, expected version %0d of %h", what, a,
                         line_version(caught["idata"].data), caught["idata"].data[63:32], kept, a[31:0]));
  endtask

  // A socket takes a line through an inexact entry and writes it back, and
  // the write-back's ACK waits on link_out. Cluster 1 then reads the line from memory, stores and writes
  // it back, and another line takes the free way. An exclusive read through
  // a new inexact entry finds the socket's write-back copy, which is older
  // than memory, and must get memory's line.
  task stale_copy_at_inexact_home();
    bit [39:0]    z     = home_line(2200, 13);
    bit [39:0]    c     = home_line(2201, 13);
    caching_agent owner = sock(1);
    int unsigned  copy;
    int unsigned  newer;
    string        what  = "stale copy at an inexact home entry";
    retire_home_way(home_line(2202, 13), home_line(2203, 13), 6);

    // Socket owner, write-back taken, ACK held
    op(owner, z, OP_WRITE, what);
    expect_home(z, S_GI, 16'h0000, sbit(1), what);
    mon[CH_LINK].hold_low[1] = 1'b1;
    owner.evict(z);
    wait_memory(z, what);
    copy = hist.current(z);

    // Cluster 1 hits the way in I, stores and writes back
    clusters[1].write(z);
    wait_state(clusters[1], z, C_E, 1000, what);
    clusters[1].evict(z);
    wait_state(clusters[1], z, C_I, 1000, what);
    wait_memory(z, what);
    newer = hist.current(z);

    // Another line takes the way
    clusters[2].read(c);
    wait_state(clusters[2], c, C_S, 1000, what);

    // Exclusive read through a new inexact entry
    seen_at.delete();
    clusters[0].write(z);
    for (int t = 0; t < 600 && !seen_at.exists("datax"); t++) begin
      wait_clk();
      catch_packet("datax", 1'b1, CH_MESH, CMD_DATAX, z);
      catch_packet("idata", 1'b0, CH_LINK, CMD_IDATA, z);
    end
    if (!seen_at.exists("idata"))
      tb_error($sformatf("%s: %s never answered from its write-back copy", what, owner.name()));
    else if (line_version(caught["idata"].data) != copy)
      tb_error($sformatf("%s: the write-back copy is version %0d, the step expects %0d", what,
                         line_version(caught["idata"].data), copy));
    if (!seen_at.exists("datax"))
      tb_error($sformatf("%s: no DATAX for %h", what, z));
    else if (line_version(caught["datax"].data) != newer)
      tb_error($sformatf("%s: DATAX for %h at cycle %0d carries version %0d, memory holds %0d", what, z,
                         seen_at["datax"], line_version(caught["datax"].data), newer));
    mon[CH_LINK].hold_low[1] = 1'b0;
    wait_quiet(4000, what);
    expect_home(z, S_LI, 16'h0001, 8'h00, what);
    op(clusters[0], z, OP_EVICT, what);
    if (memory.version(z) != hist.current(z))
      tb_error($sformatf("%s: memory holds version %0d of %h, latest is %0d", what, memory.version(z), z,
                         hist.current(z)));
  endtask

  // The same at the RLC. Cluster 1's write-back of X is taken and its ACK
  // waits on mesh_out. The home takes X back and writes it, another line
  // takes the free way, and cluster 3's exclusive read of X allocates an
  // inexact entry. Cluster 1 answers its INV from the write-back copy, and
  // cluster 3 must get the home's line, whether the home's DATAX comes in
  // before or after that IDATA.
  task stale_copy_at_inexact_rlc();
    retire_rlc_way(remote_line(2, 2212, 94), remote_line(3, 2213, 94), 8);
    for (int home_first = 0; home_first < 2; home_first++)
      stale_copy_at_rlc_once(home_first);
  endtask

  task stale_copy_at_rlc_once(bit home_first);
    bit [39:0]   x    = remote_line(0, 2210 + 2 * home_first, 94);
    bit [39:0]   y    = remote_line(1, 2211 + 2 * home_first, 94);
    int          keep = homes.write_pm;
    int unsigned copy;
    string       what = "stale copy at an inexact RLC entry, IDATA first";

    if (home_first)
      what = "stale copy at an inexact RLC entry, home's DATAX first";

    // Owner through an inexact entry, write-back taken, ACK held
    op(clusters[1], x, OP_WRITE, what);
    expect_rlc(x, S_LI, 16'h0002, what);
    mon[CH_MESH].hold_low[1] = 1'b1;
    seen_at.delete();
    clusters[1].evict(x);
    for (int t = 0; t < 200 && !seen_at.exists("wb"); t++) begin
      wait_clk();
      catch_packet("wb", 1'b0, CH_MESH, CMD_WB, x);
    end
    cycles(30);
    copy = hist.current(x);

    // The home takes the line back and writes a new version
    homes.write_pm = 1000;
    homes.intervene(x, CMD_INV);
    for (int t = 0; t < 400 && homes.line(x).busy; t++)
      wait_clk();
    homes.write_pm = keep;
    if (homes.line(x).busy || homes.line(x).mem == copy)
      tb_error($sformatf("%s: the home holds version %0d of %h after its INV", what, homes.line(x).mem, x));
    cycles(20);

    // Another line takes the way, then the exclusive read of X evicts it
    clusters[2].read(y);
    cycles(100);
    seen_at.delete();
    drv[CH_MESH].paused[1] = home_first;
    clusters[3].write(x);
    for (int t = 0; t < 300; t++) begin
      wait_clk();
      catch_packet("idata", 1'b0, CH_MESH, CMD_IDATA, x);
      catch_packet("home", 1'b0, CH_LINK, CMD_DATAX, x);
      if (seen_at.exists("home"))
        drv[CH_MESH].paused[1] = 1'b0;
    end
    drv[CH_MESH].paused[1] = 1'b0;
    if (!seen_at.exists("idata"))
      tb_error($sformatf("%s: cluster 1 never answered from its write-back copy", what));
    if (!seen_at.exists("home"))
      tb_error($sformatf("%s: the home's DATAX never came in", what));
    mon[CH_MESH].hold_low[1] = 1'b0;
    for (int t = 0; t < 300 && !seen_at.exists("datax"); t++) begin
      wait_clk();
      catch_packet("datax", 1'b1, CH_MESH, CMD_DATAX, x);
    end
    if (!seen_at.exists("datax"))
      tb_error($sformatf("%s: no DATAX for %h", what, x));
    else if (seen_at.exists("home") && caught["datax"].data != caught["home"].data)
      tb_error($sformatf("%s: DATAX for %h at cycle %0d carries version %0d, the home's DATAX %0d", what,
                         x, seen_at["datax"], line_version(caught["datax"].data),
                         line_version(caught["home"].data)));
    wait_quiet(4000, what);
    expect_rlc(x, S_LI, 16'h0008, what);

    // The way is left free
    op(clusters[3], x, OP_EVICT, what);
    homes.intervene(x, CMD_INV);
    wait_quiet(4000, what);
  endtask

  // A socket's write-back of a line of an inexact entry is taken and its
  // ACK waits on link_out, so the socket answers cluster 0's exclusive read
  // with IDATA from its copy while cluster 3 holds its IACK. No DATAX may
  // leave before that IACK, and the store that cluster 0 makes with the
  // data and writes back must reach a later reader.
  task inexact_data_after_last_answer();
    bit [39:0]    z     = home_line(2220, 92);
    bit [39:0]    d     = home_line(2221, 92);
    caching_agent owner = sock(1);
    pkt_t         iack;
    bit           held;
    bit           early;
    bit           written = 1'b0;
    string        what  = "inexact entry, data after the last answer";
    retire_home_way(home_line(2222, 92), home_line(2223, 92), 10);

    // Socket owner, write-back taken, ACK held; another line takes the way
    op(owner, z, OP_WRITE, what);
    mon[CH_LINK].hold_low[1] = 1'b1;
    owner.evict(z);
    wait_memory(z, what);
    clusters[2].read(d);
    wait_state(clusters[2], d, C_S, 1000, what);

    // Cluster 3's IACK held for 300 cycles
    seen_at.delete();
    drv[CH_MESH].paused[1] = 1'b1;
    clusters[0].write(z);
    wait_answers(CH_MESH, 15, z, what);
    held = withhold_answer(CH_MESH, 3, z, iack);
    drv[CH_MESH].paused[1] = 1'b0;
    for (int t = 0; t < 300; t++) begin
      wait_clk();
      catch_packet("datax", 1'b1, CH_MESH, CMD_DATAX, z);
      if (!written && clusters[0].state_of(z) == C_E && !clusters[0].busy(z)) begin
        clusters[0].evict(z);
        written = 1'b1;
      end
    end
    early = seen_at.exists("datax");
    if (early)
      tb_error($sformatf("%s: DATAX for %h left at cycle %0d while cluster 3's IACK was held", what, z,
                         seen_at["datax"]));
    if (held)
      drv[CH_MESH].push(iack);
    else
      tb_error($sformatf("%s: cluster 3 never answered the INV", what));
    for (int t = 0; t < 600 && !written; t++) begin
      wait_clk();
      catch_packet("iack", 1'b0, CH_MESH, CMD_IACK, z);
      catch_packet("datax", 1'b1, CH_MESH, CMD_DATAX, z);
      if (clusters[0].state_of(z) == C_E && !clusters[0].busy(z)) begin
        clusters[0].evict(z);
        written = 1'b1;
      end
    end
    if (!written || !seen_at.exists("datax"))
      tb_error($sformatf("%s: the exclusive read of %h never completed", what, z));
    else if (!early && seen_at.exists("iack") && seen_at["datax"] <= seen_at["iack"])
      tb_error($sformatf("%s: DATAX for %h at cycle %0d, the last IACK came in at %0d", what, z,
                         seen_at["datax"], seen_at["iack"]));
    wait_state(clusters[0], z, C_I, 1000, what);
    mon[CH_LINK].hold_low[1] = 1'b0;
    wait_quiet(4000, what);

    // The store must reach a reader and memory
    op(clusters[4], z, OP_READ, what);
    if (memory.version(z) != hist.current(z))
      tb_error($sformatf("%s: memory holds version %0d of %h, cluster 0 stored %0d", what,
                         memory.version(z), z, hist.current(z)));
  endtask

  // Cluster 0's write-back of X is taken and its ACK waits on mesh_out.
  // A miss evicts X, which leaves it NOTIN, and the home's INV goes to all
  // 16 clusters. Cluster 0 answers IDATA from its copy while the other 15
  // answers wait 40 cycles. The answer to the home must wait for them.
  task notin_answer_after_last_answer();
    bit [39:0] x = remote_line(0, 2230, 97);
    bit [39:0] w = remote_line(1, 2231, 97);
    bit [39:0] y = remote_line(2, 2232, 97);
    pkt_t      rest[$];
    longint    last_in = 0;
    string     what = "NOTIN answer after the last answer";

    // X is the only line of the set that a miss may evict
    op(clusters[5], w, OP_WRITE, what);
    op(clusters[0], x, OP_WRITE, what);
    mon[CH_MESH].hold_low[1] = 1'b1;
    seen_at.delete();
    clusters[0].evict(x);
    for (int t = 0; t < 200 && !seen_at.exists("wb"); t++) begin
      wait_clk();
      catch_packet("wb", 1'b0, CH_MESH, CMD_WB, x);
    end
    cycles(30);
    clusters[2].read(y);
    for (int t = 0; t < 400 && !(homes.ours(x) == C_I && homes.idle()); t++)
      wait_clk();
    cycles(40);
    if (homes.ours(x) != C_I)
      tb_error($sformatf("%s: %h was never written back to its home", what, x));

    // INV to all 16 clusters, cluster 0's IDATA first
    seen_at.delete();
    drv[CH_MESH].paused[1] = 1'b1;
    homes.intervene(x, CMD_INV);
    wait_answers(CH_MESH, 16, x, what);
    void'(withhold_answers(CH_MESH, 16'hFFFE, x, rest));
    mon[CH_MESH].hold_low[1] = 1'b0;
    drv[CH_MESH].paused[1]   = 1'b0;
    for (int t = 0; t < 40; t++) begin
      wait_clk();
      catch_packet("idata_in", 1'b0, CH_MESH, CMD_IDATA, x);
      catch_packet("answer", 1'b1, CH_LINK, CMD_IDATA, x);
      catch_packet("answer", 1'b1, CH_LINK, CMD_IACK, x);
    end
    if (!seen_at.exists("idata_in"))
      tb_error($sformatf("%s: cluster 0 did not answer from its write-back copy", what));
    if (seen_at.exists("answer"))
      tb_error($sformatf("%s: %s %h to its home at cycle %0d with %0d answers still out", what,
                         cmd_name(caught["answer"].h.cmd), x, seen_at["answer"], rest.size()));
    foreach (rest[i])
      drv[CH_MESH].push(rest[i]);
    for (int t = 0; t < 400 && !seen_at.exists("answer"); t++) begin
      wait_clk();
      if (drv[CH_MESH].header_moved && taken_packet(CH_MESH).h.addr == x && taken_packet(CH_MESH).h.cls)
        last_in = now_cycle;
      catch_packet("answer", 1'b1, CH_LINK, CMD_IDATA, x);
      catch_packet("answer", 1'b1, CH_LINK, CMD_IACK, x);
    end
    if (!seen_at.exists("answer"))
      tb_error($sformatf("%s: no answer for %h to its home", what, x));
    else if (seen_at["answer"] <= last_in)
      tb_error($sformatf("%s: %s %h to its home at cycle %0d, the last answer came in at %0d", what,
                         cmd_name(caught["answer"].h.cmd), x, seen_at["answer"], last_in));
    wait_quiet(4000, what);
    expect_rlc(x, S_NOTIN, 16'h0000, what);
  endtask

  // The home refuses cluster 0's exclusive read of X, whose inexact entry
  // has sent INV to the other 15 clusters. X stays GI with its full mask,
  // so an INV from the home goes to all 16 clusters, counted, before the
  // IACK: first an INV sent after the NACK, then one that the RLC holds
  // while the refused read is open.
  task refused_rdx_keeps_mask();
    retire_rlc_way(remote_line(0, 2261, 93), remote_line(1, 2262, 93), 12);
    for (int held = 0; held < 2; held++)
      refused_rdx_once(held);
  endtask

  task refused_rdx_once(bit held);
    bit [39:0] x       = remote_line(5, 2260 + 10 * held, 93);
    int        answers = 0;
    longint    last_in = 0;
    string     what    = "refused RDX keeps the mask, INV after the NACK";

    if (held)
      what = "refused RDX keeps the mask, INV held";
    seen_at.delete();
    homes.force_next(x, FORCE_NACK);
    if (held) begin
      homes.keep_replies(x);
      clusters[0].probe(x, CMD_RDX);
      cycles(40);
      homes.intervene(x, CMD_INV);
      cycles(40);
      homes.release_replies(x);
    end else begin
      probe(clusters[0], x, CMD_RDX, 1'b1, what);
      wait_quiet(4000, what);
      expect_rlc(x, S_GI, 16'hFFFF, what);
      homes.intervene(x, CMD_INV);
    end

    // The 16 answers to the INV that the RLC sends for the home
    for (int t = 0; t < 400 && !seen_at.exists("iack"); t++) begin
      wait_clk();
      if (mon[CH_MESH].done && mon[CH_MESH].completed.h.cmd == CMD_INV && mon[CH_MESH].completed.h.addr == x
          && mon[CH_MESH].completed.h.count == 6'd16 && !seen_at.exists("inv")) begin
        seen_at["inv"] = now_cycle;
        caught["inv"]  = mon[CH_MESH].completed;
      end
      catch_packet("iack", 1'b1, CH_LINK, CMD_IACK, x);
      if (seen_at.exists("inv") && drv[CH_MESH].header_moved && taken_packet(CH_MESH).h.addr == x
          && taken_packet(CH_MESH).h.cls) begin
        answers++;
        last_in = now_cycle;
      end
    end
    if (!seen_at.exists("inv"))
      tb_error($sformatf("%s: IACK %h to its home at cycle %0d, and no INV to all 16 clusters", what, x,
                         seen_at.exists("iack") ? seen_at["iack"] : 0));
    else if (caught["inv"].h.dest != 16'hFFFF)
      tb_error($sformatf("%s: INV %h to clusters %h with count 16", what, x, caught["inv"].h.dest));
    else if (!seen_at.exists("iack") || answers != 16 || seen_at["iack"] <= last_in)
      tb_error($sformatf("%s: IACK %h to its home at cycle %0d after %0d of 16 answers, the last at %0d",
                         what, x, seen_at.exists("iack") ? seen_at["iack"] : 0, answers, last_in));
    wait_quiet(4000, what);
    if (held && !clusters[0].probe_answer.h.nack)
      tb_error($sformatf("%s: the refused RDX was answered by %s", what, pkt_str(clusters[0].probe_answer)));
    expect_rlc(x, S_GI, 16'h0000, what);
  endtask

  // Random traffic over lines of the sets with a retired way, where every
  // miss allocates an inexact entry and many evict one, then a sweep that
  // takes every line exclusive and writes it back. Alone, the run retires
  // the ways that the steps above would have.
  task inexact_traffic(bit alone);
    if (alone) begin
      retire_home_way(home_line(2202, 13), home_line(2203, 13), 6);
      retire_home_way(home_line(2222, 92), home_line(2223, 92), 10);
      retire_rlc_way(remote_line(0, 2261, 93), remote_line(1, 2262, 93), 12);
      retire_rlc_way(remote_line(2, 2212, 94), remote_line(3, 2213, 94), 8);
    end
    home_lines.delete();
    remote_lines.delete();
    for (int t = 0; t < 9; t++) begin
      home_lines.push_back(home_line(2300 + t, 13));
      home_lines.push_back(home_line(2310 + t, 92));
    end
    for (int t = 0; t < 3; t++) begin
      remote_lines.push_back(remote_line(t, 2320 + t, 93));
      remote_lines.push_back(remote_line(t + 3, 2330 + t, 94));
    end
    use_pools();
    sb.set_strict(1'b0);
    mix(30, 20, 2);
    random_traffic(3000, 100, 60, 10);
    sweep();
    sb.set_strict(1'b1);
  endtask

  // Both ways of an RLC set are retired. A read of a remote line of the
  // set, sent again after every NACK, must be served within 3,000 cycles.
  task rlc_set_without_way();
    bit [39:0] r = remote_line(2, 2242, 95);
    string     what = "RLC set without a usable way";

    retire_rlc_set(95, 2240, 14, what);
    served_within(clusters[3], r, OP_READ, C_S, what);
    op(clusters[5], r, OP_READ, what);
    read_overtaken_by_invalidation(remote_line(5, 2245, 95), what);
  endtask

  // The home's INV overtakes its DATA for a read served without a way. The
  // RLC holds the INV, passes the DATA on, and then sends the INV to all 16
  // clusters, counted, before its IACK.
  task read_overtaken_by_invalidation(bit [39:0] x, string what);
    int     answers = 0;
    longint last_in = 0;
    seen_at.delete();
    homes.keep_replies(x);
    clusters[6].read(x);
    cycles(40);
    homes.intervene(x, CMD_INV);
    cycles(40);
    homes.release_replies(x);
    for (int t = 0; t < 400 && !seen_at.exists("iack"); t++) begin
      wait_clk();
      catch_packet("data", 1'b1, CH_MESH, CMD_DATA, x);
      catch_packet("inv", 1'b1, CH_MESH, CMD_INV, x);
      catch_packet("iack", 1'b1, CH_LINK, CMD_IACK, x);
      if (seen_at.exists("inv") && drv[CH_MESH].header_moved && taken_packet(CH_MESH).h.addr == x
          && taken_packet(CH_MESH).h.cls) begin
        answers++;
        last_in = now_cycle;
      end
    end
    if (!seen_at.exists("data") || !seen_at.exists("inv") || !seen_at.exists("iack"))
      tb_error($sformatf("%s, INV ahead of the DATA: DATA at cycle %0d, INV at %0d, IACK at %0d", what,
                         seen("data"), seen("inv"), seen("iack")));
    else if (caught["inv"].h.dest != 16'hFFFF || caught["inv"].h.count != 6'd16)
      tb_error($sformatf("%s, INV ahead of the DATA: INV %h to clusters %h with count %0d", what, x,
                         caught["inv"].h.dest, caught["inv"].h.count));
    else if (answers != 16 || seen_at["iack"] <= last_in)
      tb_error($sformatf("%s, INV ahead of the DATA: IACK %h at cycle %0d after %0d of 16 answers, the last at %0d",
                         what, x, seen_at["iack"], answers, last_in));
    wait_quiet(4000, what);
    expect_rlc(x, S_NOTIN, 16'h0000, what);
  endtask

  // An access sent again after every NACK must end within 3,000 cycles, in
  // state st. An exclusive copy granted at a set without a usable way is
  // returned within its transaction, so its writer ends in I.
  // Nothing after a request that is never served can be judged, so the run
  // ends there.
  task served_within(caching_agent a, bit [39:0] x, int kind, int st, string what);
    longint nacks    = sb.nacks;
    longint deadline = now_cycle + 3000;
    longint accesses = a.accesses;
    string  request  = kind == OP_READ ? "RD" : "RDX";
    if (kind == OP_READ)
      a.read(x);
    else
      a.write(x);
    while (now_cycle < deadline && !(a.accesses > accesses && a.state_of(x) == st && a.idle()))
      wait_clk();
    if (a.accesses == accesses || a.state_of(x) != st)
      finish_run($sformatf("%s: %s of %h by %s not served in 3000 cycles, %0d NACKs", what, request, x,
                           a.name(), sb.nacks - nacks));
    wait_quiet(4000, what);
  endtask

  // All eight ways of a directory set hold two-bit errors, each written by
  // its owner's write-back. A read and an exclusive read of home lines of
  // the set must each be served within 3,000 cycles. The writer's copy
  // returns with its answer to the INV, so the line written through the
  // set reaches memory and later readers.
  task home_set_without_way();
    bit [39:0] l[8];
    bit [39:0] r = home_line(2260, 96);
    bit [39:0] e = home_line(2261, 96);
    string     what = "directory set without a usable way";

    for (int w = 0; w < 8; w++) begin
      l[w] = home_line(2250 + w, 96);
      op(clusters[w], l[w], OP_WRITE, what);
    end
    for (int w = 0; w < 8; w++) begin
      inject(1'b0, 1'b1, 20 + w, 50 + w);
      op(clusters[w], l[w], OP_EVICT, what);
    end

    // The first read that sees every way unusable
    served_within(clusters[8], r, OP_READ, C_S, what);
    expect_error(1'b0, 1'b1, l[0], what);
    served_within(clusters[9], e, OP_WRITE, C_I, what);
    if (memory.version(e) != hist.current(e))
      tb_error($sformatf("%s: memory holds version %0d of %h, cluster 9 stored %0d", what, memory.version(e),
                         e, hist.current(e)));

    // A read and an exclusive read at once, one from a socket
    begin
      bit [39:0] r2       = home_line(2263, 96);
      bit [39:0] e2       = home_line(2264, 96);
      longint    deadline = now_cycle + 3000;
      longint    reads    = clusters[13].accesses;
      longint    writes   = sock(3).accesses;
      clusters[13].read(r2);
      sock(3).write(e2);
      while (now_cycle < deadline && !(clusters[13].accesses > reads && sock(3).accesses > writes
                                       && clusters[13].idle() && sock(3).idle()))
        wait_clk();
      if (clusters[13].state_of(r2) != C_S || sock(3).accesses == writes || sock(3).state_of(e2) != C_I)
        finish_run($sformatf("%s: a RD and a socket's RDX at once not served in 3000 cycles", what));
      wait_quiet(4000, what);
    end

    // The writers' lines reach readers from memory
    op(sock(2), r, OP_READ, what);
    op(clusters[10], e, OP_READ, what);
    op(clusters[11], e, OP_WRITE, what);
    op(clusters[12], e, OP_READ, what);
    op(clusters[12], home_line(2264, 96), OP_READ, what);
    if (memory.version(e) != hist.current(e))
      tb_error($sformatf("%s: memory holds version %0d of %h, latest is %0d", what, memory.version(e), e,
                         hist.current(e)));
  endtask

  // Cluster 4's exclusive read of a remote line of the set without a usable
  // way asks every cluster, cluster 4 included, and the home. Cluster 4
  // holds its answer until the DATAX, stores, and its IDATA goes to the
  // home as a WB, which leaves the line NOTIN.
  task rlc_exclusive_without_way(bit alone);
    bit [39:0]   e    = remote_line(3, 2243, 95);
    int unsigned home_line_version;
    string       what = "RLC set without a usable way";

    if (alone)
      rlc_set_without_way();
    home_line_version = homes.line(e).mem;
    seen_at.delete();
    fork
      served_within(clusters[4], e, OP_WRITE, C_I, what);
      for (int t = 0; t < 3000 && !seen_at.exists("ack"); t++) begin
        wait_clk();
        catch_packet("inv", 1'b1, CH_MESH, CMD_INV, e);
        catch_packet("datax", 1'b1, CH_MESH, CMD_DATAX, e);
        catch_packet("wb", 1'b1, CH_LINK, CMD_WB, e);
        catch_packet("ack", 1'b0, CH_LINK, CMD_ACK, e);
      end
    join
    if (!seen_at.exists("inv") || caught["inv"].h.dest != 16'hFFFF || caught["inv"].h.count != 6'd16)
      tb_error($sformatf("%s: RDX of %h without an INV to all 16 clusters (%s)", what, e,
                         seen_at.exists("inv") ? pkt_str(caught["inv"]) : "none"));
    if (!seen_at.exists("datax") || line_version(caught["datax"].data) != home_line_version)
      tb_error($sformatf("%s: DATAX of %h at cycle %0d, expected the home's version %0d", what, e, seen("datax"),
                         home_line_version));
    if (!seen_at.exists("wb") || seen("wb") < seen("datax"))
      tb_error($sformatf("%s: WB of %h to its home at cycle %0d, DATAX at %0d", what, e, seen("wb"),
                         seen("datax")));
    wait_quiet(4000, what);
    if (homes.line(e).mem != hist.current(e))
      tb_error($sformatf("%s: the home holds version %0d of %h, cluster 4 stored %0d", what, homes.line(e).mem,
                         e, hist.current(e)));
    expect_rlc(e, S_NOTIN, 16'h0000, what);
    op(clusters[5], e, OP_READ, what);
  endtask

  // Clusters 6 and 7 take both slots of the RLC's exclusive reads without a
  // way in set 95, and their homes keep the DATAX back. Cluster 8's RDX of
  // a third line of the set must be refused with NACK, sent again, and
  // served only after cluster 6's read has queued its WB. Every store must
  // reach its home.
  task third_exclusive_without_way(bit alone);
    bit [39:0]    x[3];
    caching_agent writer[3];
    longint       accesses[3];
    longint       deadline;
    int           refusals = 0;
    string        what = "third exclusive read without a way";

    if (alone)
      rlc_set_without_way();
    for (int i = 0; i < 3; i++) begin
      x[i]        = remote_line(1 + i, 2246 + i, 95);
      writer[i]   = clusters[6 + i];
      accesses[i] = writer[i].accesses;
    end

    // Two reads hold the slots
    seen_at.delete();
    homes.keep_replies(x[0]);
    homes.keep_replies(x[1]);
    writer[0].write(x[0]);
    writer[1].write(x[1]);
    for (int t = 0; t < 400 && !(seen_at.exists("rdx0") && seen_at.exists("rdx1")); t++) begin
      wait_clk();
      catch_packet("rdx0", 1'b1, CH_LINK, CMD_RDX, x[0]);
      catch_packet("rdx1", 1'b1, CH_LINK, CMD_RDX, x[1]);
    end
    if (!seen_at.exists("rdx0") || !seen_at.exists("rdx1"))
      finish_run($sformatf("%s: RDX to the home at cycles %0d and %0d", what, seen("rdx0"), seen("rdx1")));

    // The third is refused while both are open
    writer[2].write(x[2]);
    for (int t = 0; t < 300; t++) begin
      wait_clk();
      catch_packet("rdx2", 1'b1, CH_LINK, CMD_RDX, x[2]);
      if (mon[CH_MESH].done && mon[CH_MESH].completed.h.nack && mon[CH_MESH].completed.h.addr == x[2])
        refusals++;
    end
    if (refusals == 0 || seen_at.exists("rdx2"))
      tb_error($sformatf("%s: RDX of %h with both slots taken: %0d NACKs, RDX to the home at cycle %0d", what,
                         x[2], refusals, seen("rdx2")));

    // Cluster 6's read ends, and the third takes its slot
    homes.release_replies(x[0]);
    for (int t = 0; t < 1000 && !seen_at.exists("rdx2"); t++) begin
      wait_clk();
      catch_packet("wb0", 1'b1, CH_LINK, CMD_WB, x[0]);
      catch_packet("rdx2", 1'b1, CH_LINK, CMD_RDX, x[2]);
    end
    if (!seen_at.exists("wb0") || !seen_at.exists("rdx2") || seen("rdx2") < seen("wb0"))
      tb_error($sformatf("%s: WB of %h at cycle %0d, RDX of %h at %0d", what, x[0], seen("wb0"), x[2],
                         seen("rdx2")));
    homes.release_replies(x[1]);

    // Every writer ends without a copy, and every home holds its store
    deadline = now_cycle + 3000;
    while (now_cycle < deadline && !(writer[0].accesses > accesses[0] && writer[0].idle()
                                     && writer[1].accesses > accesses[1] && writer[1].idle()
                                     && writer[2].accesses > accesses[2] && writer[2].idle()))
      wait_clk();
    for (int i = 0; i < 3; i++)
      if (writer[i].accesses == accesses[i] || writer[i].state_of(x[i]) != C_I)
        finish_run($sformatf("%s: RDX of %h by %s not served in 3000 cycles", what, x[i], writer[i].name()));
    wait_quiet(4000, what);
    for (int i = 0; i < 3; i++) begin
      if (homes.line(x[i]).mem != hist.current(x[i]))
        tb_error($sformatf("%s: the home holds version %0d of %h, %s stored %0d", what, homes.line(x[i]).mem,
                           x[i], writer[i].name(), hist.current(x[i])));
      expect_rlc(x[i], S_NOTIN, 16'h0000, what);
    end
  endtask

  // RLC set 100 has no usable way, and both ways of set 68 hold LV lines
  // with no local sharer. The sets differ in set bit 5 alone. Cluster 9's
  // read of a new line of set 68 evicts the older LV line, whose WB reads
  // its way, and cluster 10's RDX of a line of set 100 follows the read by
  // 0 to 6 cycles on mesh_in, so that one round allocates the victim's
  // entry while the RDX is at the transient table's set compare. No line of
  // set 100 is locked, so the RDX must be served without a NACK, and its
  // store must reach the home.
  task wayless_read_behind_eviction();
    bit [39:0] held[$];
    string     what = "exclusive read without a way behind an eviction in another set";

    retire_rlc_set(100, 2600, 16, what);

    // Set 68 full of LV lines
    for (int w = 0; w < 2; w++) begin
      bit [39:0] v = remote_line(w, 2602 + w, 68);
      op(clusters[1 + w], v, OP_WRITE, what);
      op(clusters[1 + w], v, OP_EVICT, what);
      held.push_back(v);
    end

    for (int gap = 0; gap < 7; gap++) begin
      bit [39:0] m        = remote_line(2, 2610 + gap, 68);
      bit [39:0] y        = remote_line(3, 2620 + gap, 100);
      bit [39:0] victim   = held[0];
      longint    accesses = clusters[10].accesses;
      longint    refused  = 0;

      foreach (held[i])
        expect_rlc(held[i], S_LV, 16'h0000, what);
      seen_at.delete();
      clusters[9].read(m);
      cycles(gap);
      clusters[10].write(y);
      for (int t = 0; t < 3000 && !(clusters[10].accesses > accesses && clusters[10].idle()); t++) begin
        wait_clk();
        catch_packet("rdx", 1'b1, CH_LINK, CMD_RDX, y);
        catch_packet("victim wb", 1'b1, CH_LINK, CMD_WB, victim);
        catch_packet("victim inv", 1'b1, CH_MESH, CMD_INV, victim);
        if (mon[CH_MESH].done && mon[CH_MESH].completed.h.nack && mon[CH_MESH].completed.h.addr == y
            && refused == 0)
          refused = now_cycle;
      end
      $display("- %s, gap %0d: victim's WB at cycle %0d, RDX of Y at %0d", what, gap, seen("victim wb"),
               seen("rdx"));
      if (!seen_at.exists("victim wb") || seen_at.exists("victim inv"))
        tb_error($sformatf("%s, gap %0d: the read of %h did not write back the LV line %h (WB at cycle %0d, INV at %0d)",
                           what, gap, m, victim, seen("victim wb"), seen("victim inv")));
      if (refused != 0)
        tb_error($sformatf("%s, gap %0d: RDX of %h refused at cycle %0d, with no line of set 100 locked",
                           what, gap, y, refused));
      if (clusters[10].accesses == accesses || clusters[10].state_of(y) != C_I)
        finish_run($sformatf("%s, gap %0d: RDX of %h not served in 3000 cycles", what, gap, y));
      wait_quiet(4000, what);
      if (homes.line(y).mem != hist.current(y))
        tb_error($sformatf("%s, gap %0d: the home holds version %0d of %h, cluster 10 stored %0d", what, gap,
                           homes.line(y).mem, y, hist.current(y)));
      expect_rlc(y, S_NOTIN, 16'h0000, what);
      expect_rlc(victim, S_NOTIN, 16'h0000, what);

      // The new line is left LV with no sharer. Its write is the set's last use, so the other line goes next.
      op(clusters[9], m, OP_WRITE, what);
      op(clusters[9], m, OP_EVICT, what);
      void'(held.pop_front());
      held.push_back(m);
    end
  endtask

  // RLC set 113 has no usable way. Clusters 0 to 7 each read a remote line
  // of the set and read it again as soon as its DATA is in, so reads served
  // without a way stay open throughout. Cluster 12's RDX of another line of
  // the set is sent among them. No read holds a way of the set, both slots
  // are free, and the transient table and link_out have room, so the RDX
  // must be served while the reads go on, without a NACK.
  task exclusive_read_beside_wayless_reads();
    bit [39:0]   r[8];
    bit [39:0]   e        = remote_line(4, 2720, 113);
    int          beside[8];
    int          reads    = 0;
    int          refusals = 0;
    longint      accesses = clusters[12].accesses;
    longint      first_send;
    longint      last_send;
    int unsigned home_version;
    string       what     = "exclusive read beside reads without a way";

    retire_rlc_set(113, 2700, 18, what);
    homes.lat_lo          = 20;
    homes.lat_hi          = 40;
    clusters[12].retry_lo = 2;
    home_version          = homes.line(e).mem;
    seen_at.delete();
    for (int c = 0; c < 8; c++) begin
      r[c]      = remote_line(c, 2710 + c, 113);
      beside[c] = 0;
      clusters[c].read(r[c]);
    end

    // Reads for 700 cycles, the RDX from the 100th, then until its WB
    for (int t = 0; t < 4000 && !(t >= 700 && seen_at.exists("wb")); t++) begin
      wait_clk();
      if (t == 100) begin
        clusters[12].write(e);
        first_send = now_cycle;
      end
      if (t < 700) begin
        last_send = now_cycle;
        for (int c = 0; c < 8; c++)
          if (!clusters[c].busy(r[c])) begin
            clusters[c].evict(r[c]);
            clusters[c].read(r[c]);
          end
      end
      if (mon[CH_MESH].done) begin
        pkt_t p = mon[CH_MESH].completed;
        if (p.h.nack && p.h.addr == e && !seen_at.exists("datax"))
          refusals++;
        for (int c = 0; c < 8; c++)
          if (!p.h.nack && p.h.cmd == CMD_DATA && p.h.addr == r[c]) begin
            reads++;
            if (p.data != line_value(r[c], homes.line(r[c]).mem))
              tb_error($sformatf("%s: DATA of %h carries version %0d, the home holds %0d", what, r[c],
                                 line_version(p.data), homes.line(r[c]).mem));
            if (seen_at.exists("datax") && t < 700)
              beside[c]++;
          end
      end
      catch_packet("datax", 1'b1, CH_MESH, CMD_DATAX, e);
      catch_packet("wb", 1'b1, CH_LINK, CMD_WB, e);
    end
    homes.lat_lo          = 4;
    homes.lat_hi          = 16;
    clusters[12].retry_lo = 4;
    $display("- %s: RDX sent at cycle %0d, DATAX at %0d after %0d NACKs, %0d reads served, the last sent at %0d",
             what, first_send, seen("datax"), refusals, reads, last_send);

    // The RDX needs about 100 cycles (home 40, 16 answers, issue behind 8 reads), and 200 cover that twice
    if (!seen_at.exists("datax") || seen("datax") > first_send + 200 || refusals != 0) begin
      tb_error($sformatf("%s: RDX of %h sent at cycle %0d, DATAX at %0d after %0d NACKs, reads sent until %0d",
                         what, e, first_send, seen("datax"), refusals, last_send));
    end else begin
      if (line_version(caught["datax"].data) != home_version)
        tb_error($sformatf("%s: DATAX of %h carries version %0d, expected the home's version %0d", what, e,
                           line_version(caught["datax"].data), home_version));
      foreach (beside[c])
        if (beside[c] == 0)
          tb_error($sformatf("%s: no read of cluster %0d served after the DATAX at cycle %0d", what, c,
                             seen("datax")));
    end
    if (!seen_at.exists("datax") || clusters[12].accesses == accesses)
      finish_run($sformatf("%s: RDX of %h not served in 4000 cycles", what, e));
    if (!seen_at.exists("wb") || seen("wb") < seen("datax"))
      tb_error($sformatf("%s: WB of %h to its home at cycle %0d, DATAX at %0d", what, e, seen("wb"),
                         seen("datax")));

    // Every read served, every line NOTIN, and the store at the home
    wait_quiet(4000, what);
    for (int c = 0; c < 8; c++) begin
      if (clusters[c].state_of(r[c]) != C_S)
        tb_error($sformatf("%s: the last RD of %h by cluster %0d was not served", what, r[c], c));
      expect_rlc(r[c], S_NOTIN, 16'h0000, what);
    end
    if (clusters[12].state_of(e) != C_I)
      tb_error($sformatf("%s: cluster 12 still holds %h", what, e));
    if (homes.line(e).mem != hist.current(e))
      tb_error($sformatf("%s: the home holds version %0d of %h, cluster 12 stored %0d", what, homes.line(e).mem,
                         e, hist.current(e)));
    expect_rlc(e, S_NOTIN, 16'h0000, what);
  endtask

  // Cluster 0 owns Z and stores, and its write-back of Z stays in the mesh.
  // Cluster 1 takes Z from cluster 0's copy, stores and writes back, with
  // an error stored by that write where asked for.
  task late_wb_taken_over(bit [39:0] z, int bit_a, output pkt_t write_back, output int unsigned older,
                          input string what);
    op(clusters[0], z, OP_WRITE, what);
    expect_home(z, S_LI, 16'h0001, 8'h00, what);
    clusters[0].evict(z);
    write_back = keep_in_mesh(clusters[0]);
    older = hist.current(z);
    op(clusters[1], z, OP_WRITE, what);
    if (bit_a >= 0)
      inject(1'b0, 1'b1, bit_a, bit_a + 33);
    op(clusters[1], z, OP_EVICT, what);
    if (memory.version(z) != hist.current(z) || hist.current(z) == older)
      tb_error($sformatf("%s: memory holds version %0d of %h after cluster 1's write-back, latest is %0d", what,
                         memory.version(z), z, hist.current(z)));
  endtask

  // Cluster 0's write-back arrives at a line that no entry names it the
  // owner of. It is acknowledged, memory keeps the newer line, and a reader
  // gets that line.
  task late_wb_arrives(bit [39:0] z, pkt_t write_back, int unsigned older, string what);
    int unsigned newer = hist.current(z);
    seen_at.delete();
    send_on(clusters[0], write_back);
    for (int t = 0; t < 200; t++) begin
      wait_clk();
      catch_packet("ack", 1'b1, CH_MESH, CMD_ACK, z);
      catch_packet("mwr", 1'b1, CH_MEM, CMD_MWR, z);
    end
    if (!seen_at.exists("ack") || caught["ack"].h.dest != 16'h0001)
      tb_error($sformatf("%s: cluster 0's write-back of %h not acknowledged", what, z));
    if (seen_at.exists("mwr"))
      tb_error($sformatf("%s: MWR of %h with version %0d at cycle %0d, memory held %0d", what, z,
                         line_version(caught["mwr"].data), seen_at["mwr"], newer));
    wait_quiet(4000, what);
    op(clusters[4], z, OP_READ, what);
    if (memory.version(z) != newer || clusters[4].line(z).ver != newer)
      tb_error($sformatf("%s: memory holds version %0d of %h and cluster 4 read %0d, cluster 1 stored %0d",
                         what, memory.version(z), z, clusters[4].line(z).ver, newer));
  endtask

  // Directory set 98 with a retired way. Z's way goes to another line, and
  // a read gives Z an inexact entry before cluster 0's write-back arrives.
  task late_wb_at_inexact_entry();
    bit [39:0]   z    = home_line(2400, 98);
    pkt_t        write_back;
    int unsigned older;
    string       what = "late write-back at an inexact entry";
    retire_home_way(home_line(2402, 98), home_line(2403, 98), 16);
    late_wb_taken_over(z, -1, write_back, older, what);
    op(clusters[2], home_line(2401, 98), OP_READ, what);
    op(clusters[3], z, OP_READ, what);
    expect_home(z, S_GV, 16'hFFFF, 8'hFF & ~(8'(1) << socket_id), what);
    late_wb_arrives(z, write_back, older, what);
  endtask

  // The same at directory set 99, where every way then takes a two-bit
  // error before cluster 0's write-back arrives
  task late_wb_at_set_without_way();
    bit [39:0]   z    = home_line(2410, 99);
    bit [39:0]   l[8];
    pkt_t        write_back;
    int unsigned older;
    string       what = "late write-back at a set without a usable way";
    retire_home_way(home_line(2418, 99), home_line(2419, 99), 17);
    for (int w = 2; w < 8; w++)
      l[w] = home_line(2410 + w, 99);
    late_wb_taken_over(z, 18, write_back, older, what);
    for (int w = 2; w < 8; w++)
      op(clusters[6 + w], l[w], OP_WRITE, what);
    for (int w = 2; w < 8; w++) begin
      inject(1'b0, 1'b1, 18 + w, 51 + w);
      op(clusters[6 + w], l[w], OP_EVICT, what);
    end
    late_wb_arrives(z, write_back, older, what);
    expect_error(1'b0, 1'b1, z, what);
  endtask

  // Socket 4 owns Z at directory set 104 and writes it back, and its ACK
  // waits on link_out. Cluster 1 hits Z's way in I, stores and writes back,
  // and every way of the set takes a two-bit error. Cluster 2's exclusive
  // read is then served without a way, and socket 4 answers its INV from
  // the kept copy. Memory keeps cluster 1's line, which cluster 2 gets, and
  // then cluster 2's store.
  task kept_copy_at_set_without_way();
    bit [39:0]    z     = home_line(2420, 104);
    bit [39:0]    l[8];
    caching_agent owner = sock(6);
    int unsigned  older;
    int unsigned  newer;
    int unsigned  stale = 0;
    longint       accesses;
    string        what  = "kept copy at a set without a usable way";

    op(owner, z, OP_WRITE, what);
    expect_home(z, S_GI, 16'h0000, sbit(6), what);
    for (int w = 1; w < 8; w++) begin
      l[w] = home_line(2420 + w, 104);
      op(clusters[7 + w], l[w], OP_WRITE, what);
    end
    mon[CH_LINK].hold_low[1] = 1'b1;
    owner.evict(z);
    wait_memory(z, what);
    older = hist.current(z);

    // Cluster 1 hits Z's way, then every way takes a two-bit error. The
    // slice is not quiet while the ACK waits, so each step waits for its
    // agent.
    clusters[1].write(z);
    wait_state(clusters[1], z, C_E, 1000, what);
    inject(1'b0, 1'b1, 24, 57);
    clusters[1].evict(z);
    wait_state(clusters[1], z, C_I, 1000, what);
    newer = hist.current(z);
    for (int w = 1; w < 8; w++) begin
      inject(1'b0, 1'b1, 24 + w, 57 - w);
      clusters[7 + w].evict(l[w]);
      wait_state(clusters[7 + w], l[w], C_I, 1000, what);
    end
    if (memory.version(z) != newer)
      tb_error($sformatf("%s: memory holds version %0d of %h, cluster 1 stored %0d", what, memory.version(z), z,
                         newer));

    // Exclusive read without a way, with socket 4's copy in its answer
    seen_at.delete();
    accesses = clusters[2].accesses;
    clusters[2].write(z);
    for (int t = 0; t < 600 && !(clusters[2].accesses > accesses && clusters[2].idle()); t++) begin
      wait_clk();
      catch_packet("inv", 1'b1, CH_MESH, CMD_INV, z);
      catch_packet("idata", 1'b0, CH_LINK, CMD_IDATA, z);
      catch_packet("datax", 1'b1, CH_MESH, CMD_DATAX, z);
      if (mon[CH_MEM].done && mon[CH_MEM].completed.h.cmd == CMD_MWR && mon[CH_MEM].completed.h.addr == z
          && line_version(mon[CH_MEM].completed.data) < newer)
        stale = line_version(mon[CH_MEM].completed.data);
    end
    if (!seen_at.exists("idata") || line_version(caught["idata"].data) != older)
      tb_error($sformatf("%s: %s never answered from its kept copy", what, owner.name()));
    if (!seen_at.exists("inv") || caught["inv"].h.dest != 16'hFFFF)
      tb_error($sformatf("%s: INV of %h to clusters %h, expected every cluster, cluster 2 included", what, z,
                         seen_at.exists("inv") ? caught["inv"].h.dest : 16'h0));
    if (stale != 0)
      tb_error($sformatf("%s: MWR of %h with version %0d, memory held %0d", what, z, stale, newer));
    if (!seen_at.exists("datax") || line_version(caught["datax"].data) != newer)
      tb_error($sformatf("%s: DATAX of %h to cluster 2 at cycle %0d carries version %0d, memory held %0d", what,
                         z, seen("datax"), seen_at.exists("datax") ? line_version(caught["datax"].data) : 0, newer));
    mon[CH_LINK].hold_low[1] = 1'b0;
    wait_quiet(4000, what);
    if (memory.version(z) != hist.current(z) || hist.current(z) == newer)
      tb_error($sformatf("%s: memory holds version %0d of %h, cluster 2 stored %0d", what, memory.version(z), z,
                         hist.current(z)));
    op(clusters[5], z, OP_READ, what);
  endtask

  // RLC set 34. Cluster 15 owns X and stores, cluster 0's RDX of A waits
  // for the home, and as the home's DATAX of A comes in, cluster 1's RD of
  // Y calls X back and cluster 15's WB of X enters the pipeline one cycle
  // behind it. The INTS waits behind mesh_out's low ready[0], so cluster 15
  // answers it with IACK after its ACK. The WB's line must be kept, and
  // the home must get it.
  task owner_wb_behind_recall();
    bit [39:0] x    = remote_line(6, 2430, 34);
    bit [39:0] a    = remote_line(1, 2431, 34);
    bit [39:0] y    = remote_line(2, 2432, 34);
    string     what = "owner write-back behind a call-back";

    op(clusters[15], x, OP_WRITE, what);
    expect_rlc(x, S_LI, 16'h8000, what);
    homes.keep_replies(a);
    clusters[0].write(a);
    cycles(60);

    // The home's DATAX, the RD behind it and the WB one cycle later. The
    // DATAX is a response and issues first, and a header reaches the
    // arbiter with its first beat, so with nothing else waiting the RD and
    // the WB issue from S1 in consecutive cycles.
    seen_at.delete();
    homes.release_replies(a);
    for (int t = 0; t < 100 && !seen_at.exists("datax_in"); t++) begin
      catch_packet("datax_in", 1'b0, CH_LINK, CMD_DATAX, a);
      if (!seen_at.exists("datax_in"))
        wait_clk();
    end
    clusters[1].read(y);
    wait_clk();
    clusters[15].evict(x);
    mon[CH_MESH].hold_low[0] = 1'b1;
    for (int t = 0; t < 60; t++) begin
      wait_clk();
      catch_packet("ack", 1'b1, CH_MESH, CMD_ACK, x);
      catch_packet("ints", 1'b1, CH_MESH, CMD_INTS, x);
    end
    mon[CH_MESH].hold_low[0] = 1'b0;
    if (!seen_at.exists("ack"))
      tb_error($sformatf("%s: the WB of %h was not acknowledged while mesh_out held its requests", what, x));
    wait_quiet(4000, what);

    // The home takes the line back
    homes.intervene(x, CMD_INV);
    wait_quiet(4000, what);
    if (homes.line(x).mem != hist.current(x))
      tb_error($sformatf("%s: the home holds version %0d of %h, cluster 15 stored %0d", what, homes.line(x).mem,
                         x, hist.current(x)));
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  function new(virtual archerfish_tb_if vif);
    super.new(vif);
  endfunction

  task run(string name);
    $display("test %s seed %0d period %.4f ns", name, seed, period_ns);
    case (name)
      "workload":     test_workload();
      "random":       test_random();
      "collide":      test_collide();
      "directed":     test_directed();
      "pressure":     test_pressure();
      "ecc":          test_ecc();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "stall":        test_stall();
      "hazards":      test_hazards();
      "blocked":      test_blocked();
      "scrub_bypass": test_scrub_bypass();
      default:        tb_error($sformatf("no test named %s", name));
    endcase
    finish_run("");
  endtask

endclass
