// ============================================================================
// tb_env.svh
// Agents, scoreboard and per-cycle work of the testbench
// ============================================================================
class tb_env;

  virtual archerfish_tb_if vif;
  real     period_ns = 1.0714;

  // ==========================================================================
  // Testbench objects
  // ==========================================================================
  line_history          hist;
  archerfish_scoreboard sb;
  in_driver             drv[3];
  out_monitor           mon[3];
  caching_agent         clusters[16];
  caching_agent         sockets[8];
  remote_home           homes;
  memory_agent          memory;
  axi_master            axi;

  bit          live         = 1'b0;
  int          seed         = 1;
  longint      max_cycles   = 200000;
  int          reset_edges  = 0;
  longint      release_cycle = 0;
  bit          initializing = 1'b0;
  longint      init_done_cycle = 0;
  bit          forward_inputs = 1'b1;
  longint      response_wait[3];
  longint      longest_response_wait = 0;
  longint      out_response_beats    = 0;
  longint      first_accept[3];
  bit          across_reset[3];
  bit          init_ended;
  bit          powering_up  = 1'b1;

  event        clk_done;
  event        cfg_clk_done;

  int          cfg_reset_edges   = 0;
  int          cfg_release_edges = 0;
  bit          irq_must_return   = 1'b0;

  bit [39:0]   home_lines[$];
  bit [39:0]   remote_lines[$];

  // Measurements from the pins
  bit          latency_armed  = 1'b0;
  longint      latency_in     = 0;
  longint      latency_out    = 0;
  bit          rate_window    = 1'b0;
  longint      window_cycles  = 0;
  longint      window_headers = 0;
  int          line_port      = -1;
  longint      line_first     = 0;
  longint      line_last      = 0;
  longint      line_flits     = 0;

  // Request issue: requests taken at the inputs, and the answers that show
  // their issue from S1
  bit          issue_window    = 1'b0;
  bit          offers_checked  = 1'b0;
  bit          offering[3];
  longint      issue_requests  = 0;
  longint      taken_first     = 0;
  longint      taken_last      = 0;
  longint      issue_answers   = 0;
  longint      answer_first    = 0;
  longint      answer_last     = 0;
  longint      offer_gaps      = 0;
  longint      response_offers = 0;

  function new(virtual archerfish_tb_if vif);
    this.vif = vif;
    hist   = new();
    sb     = new();
    for (int k = 0; k < 3; k++) begin
      drv[k] = new(k);
      mon[k] = new(k);
      response_wait[k] = 0;
      first_accept[k]  = 0;
      across_reset[k]  = 1'b0;
    end
    for (int c = 0; c < 16; c++)
      clusters[c] = new(c, drv[CH_MESH], hist);
    for (int s = 0; s < 8; s++)
      sockets[s] = new(SOCKET_AGENT + s, drv[CH_LINK], hist);
    homes  = new(drv[CH_LINK], hist);
    memory = new(drv[CH_MEM], hist);
    axi    = new();
  endfunction

  // ==========================================================================
  // Every core cycle
  // ==========================================================================
  function void route(pkt_t p);
    if (trace_on)
      tb_note($sformatf("out %s", pkt_str(p)));
    sb.observed(p);
    case (p.chan)
      CH_MESH: begin
        for (int c = 0; c < 16; c++)
          if (p.h.dest[c])
            clusters[c].receive(p);
      end
      CH_LINK: begin
        bit to_home = p.h.cls ? (p.h.cmd == CMD_IDATA || p.h.cmd == CMD_IACK
                                 || (p.h.nack && (p.h.cmd == CMD_INTS || p.h.cmd == CMD_INV)))
                              : (p.h.cmd != CMD_INTS && p.h.cmd != CMD_INV);
        if (to_home) begin
          homes.receive(p);
        end else begin
          for (int s = 0; s < 8; s++)
            if (p.h.dest[s] && s != socket_id)
              sockets[s].receive(p);
        end
      end
      default: memory.receive(p);
    endcase
  endfunction

  function bit any_input_ready();
    return vif.mesh_in_ready !== 2'b00 || vif.link_in_ready !== 2'b00 || vif.mem_in_ready !== 2'b00;
  endfunction

  // While the core is in reset or initializing, no beat may move either way,
  // but for the beat 1 of a packet whose beat 0 has moved
  function void check_reset_window();
    bit open_valid[3];
    init_ended = 1'b0;
    if (!vif.rst_n) begin
      reset_edges++;
      initializing = 1'b1;
      for (int k = 0; k < 3; k++) begin
        if (!vif.cfg_rst_n)
          mon[k].drop_open();
        if (mon[k].mid_packet)
          across_reset[k] = 1'b1;
      end
    end

    // The reset reaches the core within five edges after it falls
    if (!initializing || reset_edges < 6)
      return;
    open_valid[CH_MESH] = vif.mesh_out_valid === 1'b1;
    open_valid[CH_LINK] = vif.link_out_valid === 1'b1;
    open_valid[CH_MEM]  = vif.mem_out_valid === 1'b1;
    for (int k = 0; k < 3; k++)
      if (open_valid[k] && !mon[k].mid_packet)
        tb_error($sformatf("%s_out is valid during reset or initialization with no packet open", chan_name(k)));
    if (vif.rst_n && any_input_ready()) begin
      initializing    = 1'b0;
      powering_up     = 1'b0;
      init_ended      = 1'b1;
      init_done_cycle = now_cycle;
      if (now_cycle - release_cycle < 128)
        tb_error($sformatf("inputs ready %0d cycles after reset, before the 128-cycle initialization",
                           now_cycle - release_cycle));
    end
  endfunction

  // A packet that a core reset met after its beat 0 moved has lost its
  // receiver agent, so it is only checked whole. The memory is not reset
  // and performs a write.
  function void finish_across_reset(int k);
    pkt_t p = mon[k].completed;
    if (trace_on)
      tb_note($sformatf("out across the core reset %s", pkt_str(p)));
    if (p.h.has_data && !line_intact(p.h.addr, p.data))
      tb_error($sformatf("%s_out: %s completed across the core reset with a line that is not its own",
                         chan_name(k), pkt_str(p)));
    if (k == CH_MEM && p.h.cmd == CMD_MWR)
      memory.receive(p);
  endfunction

  // A request that is answered at once sends one response header a fixed
  // number of cycles after it issues from S1, while its output queue is
  // empty, so the answers count the issues and keep their spacing
  function void count_issue();
    for (int k = 0; k < 3; k++) begin
      if (drv[k].header_moved && !drv[k].cls) begin
        if (issue_requests == 0)
          taken_first = now_cycle;
        taken_last = now_cycle;
        issue_requests++;
      end
      if (drv[k].valid && drv[k].cls)
        response_offers++;
      if (mon[k].beat0_moved && mon[k].first_beat.h.cls) begin
        if (issue_answers == 0)
          answer_first = now_cycle;
        answer_last = now_cycle;
        issue_answers++;
      end
      if (offers_checked && offering[k] && issue_requests != 0 && !(drv[k].valid && !drv[k].cls))
        offer_gaps++;
    end
  endfunction

  function void clear_issue();
    issue_requests  = 0;
    taken_first     = 0;
    taken_last      = 0;
    issue_answers   = 0;
    answer_first    = 0;
    answer_last     = 0;
    offer_gaps      = 0;
    response_offers = 0;
    for (int k = 0; k < 3; k++)
      offering[k] = 1'b0;
  endfunction

  function void measure();
    bit moved;
    if (latency_armed) begin
      if (latency_in == 0 && drv[CH_MESH].header_moved && !drv[CH_MESH].cls)
        latency_in = now_cycle;
      else if (latency_in != 0 && latency_out == 0
               && (mon[CH_MESH].beat0_moved || mon[CH_LINK].beat0_moved || mon[CH_MEM].beat0_moved))
        latency_out = now_cycle;
    end
    if (rate_window) begin
      window_cycles++;
      for (int k = 0; k < 3; k++)
        if (drv[k].header_moved)
          window_headers++;
    end
    if (issue_window)
      count_issue();
    if (line_port >= 0) begin
      if (line_port < 3)
        moved = drv[line_port].flit_moved && drv[line_port].cur.h.has_data;
      else
        moved = mon[line_port - 3].data_flit_moved;
      if (moved) begin
        if (line_flits == 0)
          line_first = now_cycle;
        line_last = now_cycle;
        line_flits++;
      end
    end
  endfunction

  function void cycle_work();
    bit [1:0] in_ready[3];
    in_ready[CH_MESH] = vif.mesh_in_ready;
    in_ready[CH_LINK] = vif.link_in_ready;
    in_ready[CH_MEM]  = vif.mem_in_ready;

    check_reset_window();

    // Packets from the slice, through a core reset alone too. Nothing is
    // judged before the reset at power-on has acted.
    for (int k = 0; k < 3; k++)
      mon[k].in_reset = initializing;
    if (live && !powering_up) begin
      mon[CH_MESH].edge_sample(vif.mesh_out_valid, vif.mesh_out_class, header_t'(vif.mesh_out_header), vif.mesh_out_flit);
      mon[CH_LINK].edge_sample(vif.link_out_valid, vif.link_out_class, header_t'(vif.link_out_header), vif.link_out_flit);
      mon[CH_MEM].edge_sample(vif.mem_out_valid, vif.mem_out_class, header_t'(vif.mem_out_header), vif.mem_out_flit);
      for (int k = 0; k < 3; k++) begin
        if (mon[k].beat0_moved && initializing)
          across_reset[k] = 1'b1;
        if (mon[k].flit_moved && mon[k].beat0_moved && mon[k].first_beat.h.cls && !initializing)
          out_response_beats++;
        if (mon[k].done) begin
          if (across_reset[k])
            finish_across_reset(k);
          else
            route(mon[k].completed);
          across_reset[k] = 1'b0;
        end
        if (init_ended && mon[k].mid_packet) begin
          tb_error($sformatf("%s_out: beat 1 of %s did not follow it across the core reset", chan_name(k),
                             pkt_str(mon[k].first_beat)));
          mon[k].drop_open();
          across_reset[k] = 1'b0;
        end
      end
    end

    // Packets to the slice
    for (int k = 0; k < 3; k++) begin
      if (live && !initializing && vif.rst_n && drv[k].busy && drv[k].beat && !in_ready[k][drv[k].cls])
        tb_error($sformatf("%s_in: ready[%0d] low between the beats of %s", chan_name(k), drv[k].cls,
                           pkt_str(drv[k].cur)));
      drv[k].edge_sample(in_ready[k]);
      if (drv[k].header_moved && first_accept[k] == 0)
        first_accept[k] = now_cycle;
      if (drv[k].done && forward_inputs) begin
        if (trace_on)
          tb_note($sformatf("in  %s", pkt_str(drv[k].completed)));
        sb.accepted(drv[k].completed);
      end
      if (drv[k].discarded != PKT_NORMAL && forward_inputs)
        sb.discarded(drv[k].discarded != PKT_LONE_BEAT);
      if (drv[k].valid && drv[k].cls && !drv[k].flit_moved) begin
        response_wait[k]++;
        if (response_wait[k] > longest_response_wait)
          longest_response_wait = response_wait[k];
      end else begin
        response_wait[k] = 0;
      end
    end
    sb.tick();
    measure();

    // Agents
    for (int c = 0; c < 16; c++)
      clusters[c].step();
    for (int s = 0; s < 8; s++)
      if (s != socket_id)
        sockets[s].step();
    homes.step();
    memory.step();

    for (int k = 0; k < 3; k++) begin
      drv[k].drive(in_ready[k]);
      mon[k].drive();
    end
  endfunction

  // ==========================================================================
  // Every configuration clock edge
  // ==========================================================================
  function void cfg_edge();
    bit response_valid = vif.cfg_bvalid === 1'b1 || vif.cfg_rvalid === 1'b1;
    if (!vif.cfg_rst_n) begin
      cfg_reset_edges++;
      cfg_release_edges = 0;
      if (response_valid)
        tb_error($sformatf("cfg_bvalid %b, cfg_rvalid %b at cfg_clk edge %0d of the configuration reset",
                           vif.cfg_bvalid, vif.cfg_rvalid, cfg_reset_edges));
      // The readies fall behind the two-stage synchronizer
      if (cfg_reset_edges >= 3 && (vif.cfg_awready === 1'b1 || vif.cfg_wready === 1'b1
          || vif.cfg_arready === 1'b1))
        tb_error("the configuration port takes an address or data during its reset");
      axi.reset();
      return;
    end
    cfg_reset_edges = 0;
    cfg_release_edges++;
    if (cfg_release_edges <= 2 && response_valid && live)
      tb_error($sformatf("cfg_bvalid %b, cfg_rvalid %b at cfg_clk edge %0d after the configuration reset",
                         vif.cfg_bvalid, vif.cfg_rvalid, cfg_release_edges));
    if (irq_must_return && cfg_release_edges == 3) begin
      if (vif.cfg_irq !== 1'b1)
        tb_error("cfg_irq does not show the pending cause after the configuration reset");
      irq_must_return = 1'b0;
    end
    if (initializing && reset_edges >= 5 && (vif.cfg_awready === 1'b1 || vif.cfg_arready === 1'b1))
      tb_error("the configuration port takes an address during core reset or initialization");
    axi.edge_sample(vif.cfg_awready, vif.cfg_wready, vif.cfg_bvalid, vif.cfg_bresp, vif.cfg_arready,
                    vif.cfg_rvalid, vif.cfg_rdata, vif.cfg_rresp);
    axi.drive();
  endfunction

  // ==========================================================================
  // Configuration accesses
  // ==========================================================================
  task cfg_access(bit write, bit [11:0] addr, bit [31:0] wdata, bit [3:0] strb,
                  output bit [31:0] rdata, output bit [1:0] resp);
    int     id = axi.submit(write, addr, wdata, strb);
    longint limit = now_cycle + 2000;
    while (!axi.done(id) && now_cycle < limit)
      wait_cfg_clk();
    if (!axi.done(id)) begin
      tb_error($sformatf("configuration %s of %h never completed", write ? "write" : "read", addr));
      rdata = '0;
      resp  = 2'b11;
      return;
    end
    rdata = axi.results[id].rdata;
    resp  = axi.results[id].resp;
    axi.results.delete(id);
  endtask

  task cfg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [31:0] rdata;
    bit [1:0]  resp;
    cfg_access(1'b1, addr, data, strb, rdata, resp);
    if (resp != 2'b00)
      tb_error($sformatf("configuration write of %h answered %0d", addr, resp));
  endtask

  task cfg_read(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    cfg_access(1'b0, addr, '0, '0, data, resp);
    if (resp != 2'b00)
      tb_error($sformatf("configuration read of %h answered %0d", addr, resp));
  endtask

  task cfg_expect(bit [11:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) != (value & mask))
      tb_error($sformatf("%s reads %h, expected %h under mask %h", what, data, value, mask));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  function void finish_run(string why);
    if (why != "")
      tb_error(why);
    for (int k = 0; k < 3; k++)
      if (mon[k].held)
        tb_error($sformatf("%s_out: the replaced %s was never sent", chan_name(k), cmd_name(mon[k].held_h.cmd)));
    $display("cycles %0d, packets out %0d, NACKs %0d, hypotheses at most %0d, extra writes %0d",
             now_cycle, sb.outputs, sb.nacks, sb.most_hyps, sb.extra_writes);
    $display("requests replaced by a response: mesh_out %0d, link_out %0d, mesh_in %0d, link_in %0d",
             mon[CH_MESH].replaced, mon[CH_LINK].replaced, drv[CH_MESH].replaced, drv[CH_LINK].replaced);
    $display("scoreboard: %0d copies, %.2f hypotheses on average", sb_hypothesis::clones,
             real'(sb.hyp_cycles) / real'(now_cycle));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  // The test thread resumes only after the edge's sampling and driving, so
  // its work lands in the same place whatever order the simulator runs the
  // processes of one time step in
  task wait_clk();
    @(clk_done);
  endtask

  task wait_cfg_clk();
    @(cfg_clk_done);
  endtask

  task cycles(int n);
    repeat (n)
      wait_clk();
  endtask

  function bit agents_idle();
    for (int c = 0; c < 16; c++)
      if (!clusters[c].idle())
        return 1'b0;
    for (int s = 0; s < 8; s++)
      if (s != socket_id && !sockets[s].idle())
        return 1'b0;
    for (int k = 0; k < 3; k++)
      if (!drv[k].idle() || mon[k].mid_packet || mon[k].held)
        return 1'b0;
    return homes.idle() && memory.idle();
  endfunction

  task wait_quiet(int limit = 20000, string what = "drain");
    longint deadline = now_cycle + limit;
    while (now_cycle < deadline && !(agents_idle() && sb.quiet()))
      wait_clk();
    // Nothing after a hang can be judged, and a failing run must stay
    // within the bench's time, so the run ends here
    if (!(agents_idle() && sb.quiet()))
      finish_run($sformatf("%s: the slice did not go quiet in %0d cycles%s", what, limit, sb.leftovers()));
    cycles(2);
  endtask

  function void traffic(bit on);
    for (int c = 0; c < 16; c++)
      clusters[c].enabled = on;
    for (int s = 0; s < 8; s++)
      sockets[s].enabled = on && s != socket_id;
    homes.enabled = on;
  endfunction

  function void output_stalls(int per_mille);
    for (int k = 0; k < 3; k++) begin
      mon[k].stall_pm[0] = per_mille;
      mon[k].stall_pm[1] = per_mille;
    end
  endfunction

  // ==========================================================================
  // Reset and set-up
  // ==========================================================================
  task core_reset_start();
    // Asynchronous assertion, away from a clock edge
    #(period_ns * 0.3);
    vif.rst_n = 1'b0;
    reset_edges  = 0;
    initializing = 1'b1;
  endtask

  task core_reset_end(int low_cycles);
    cycles(low_cycles);
    @(negedge vif.clk);
    vif.rst_n = 1'b1;
    release_cycle = now_cycle;
  endtask

  task wait_init();
    longint limit = now_cycle + 1000;
    while (initializing && now_cycle < limit)
      wait_clk();
    if (initializing)
      tb_error("the slice never became ready after reset");
  endtask

  task power_on();
    vif.rst_n     = 1'b0;
    vif.cfg_rst_n = 1'b0;
    initializing = 1'b1;
    powering_up  = 1'b1;
    cycles(3);
    live = 1'b1;
    cycles(7);
    @(negedge vif.clk);
    vif.rst_n     = 1'b1;
    vif.cfg_rst_n = 1'b1;
    release_cycle = now_cycle;
    wait_init();
  endtask

  task configure(bit [2:0] sid);
    bit [31:0] status;
    int        entries;
    socket_id = sid;
    cfg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    cfg_read(REG_STATUS, status);
    if (!status[0])
      tb_error("STATUS.INIT_DONE is clear after initialization");
    entries = status[21:16];
    if (entries < 16 || entries > 48)
      tb_error($sformatf("STATUS.TRANSIENT_ENTRIES is %0d", entries));
    if (entries < 16)
      entries = 16;
    sb.set_entries(entries);
    cfg_write(REG_CONTROL, {29'h0, sid});
    cfg_expect(REG_CONTROL, 32'h7, {29'h0, sid}, "CONTROL");
    cfg_write(REG_IRQ_ENABLE, 32'h1F);
  endtask

  // Counters of the slice against the model, with the slice quiet
  task check_counters(string when);
    archerfish_ref m = sb.model();
    cfg_expect(REG_STATUS, 32'h3F01, 32'h0001, {when, ": STATUS with nothing open"});
    cfg_expect(REG_NACK, 32'hFFFF, sb.nacks > 65535 ? 65535 : 32'(sb.nacks), {when, ": NACK_COUNT"});
    cfg_expect(REG_PROTOCOL, 32'hFFFF, m.protocol_count, {when, ": PROTOCOL_COUNT"});
    cfg_expect(REG_STRAY, 32'hFFFF, m.stray_count, {when, ": STRAY_COUNT"});
    cfg_expect(REG_CORRECTED, 32'hFFFF, m.corrected_count, {when, ": CORRECTED_COUNT"});
    cfg_expect(REG_UNCORRECT, 32'hFFFF, m.uncorrectable_count, {when, ": UNCORRECTABLE_COUNT"});
  endtask

endclass
