// ============================================================================
// memory_agent.svh
// DDR5 channel controller behind the memory port
// ============================================================================
class memory_agent;

  in_driver    drv;
  line_history hist;

  int unsigned mem[bit [39:0]];
  timed_pkt_t  reads[$];
  int          lat_lo;
  int          lat_hi;
  bit          hold;
  longint      last_at;
  longint      writes;

  function new(in_driver drv, line_history hist);
    this.drv  = drv;
    this.hist = hist;
    lat_lo  = 8;
    lat_hi  = 12;
    hold    = 1'b0;
    last_at = 0;
    writes  = 0;
  endfunction

  function int unsigned version(bit [39:0] a);
    if (!mem.exists(a))
      return 0;
    return mem[a];
  endfunction

  function bit idle();
    return reads.size() == 0;
  endfunction

  // Requests to one line are performed in the order received, so a read
  // takes the line as it is when the read arrives.
  function void receive(pkt_t p);
    bit [39:0]   a = p.h.addr;
    int unsigned v;
    if (p.h.cmd == CMD_MRD) begin
      timed_pkt_t r;
      r.p            = p;
      r.p.h.cmd      = CMD_MDATA;
      r.p.h.cls      = 1'b1;
      r.p.h.has_data = 1'b1;
      r.p.h.beat     = 1'b0;
      r.p.data       = line_value(a, version(a));
      r.at           = now_cycle + urange(lat_lo, lat_hi);
      if (r.at < last_at)
        r.at = last_at;
      last_at = r.at;
      reads.push_back(r);
    end else if (p.h.cmd == CMD_MWR) begin
      v = line_version(p.data);
      writes++;
      if (!line_intact(a, p.data))
        tb_error($sformatf("memory got a corrupt line: %s", pkt_str(p)));
      else if (v < version(a))
        tb_error($sformatf("memory write of %h goes back from version %0d to %0d", a, version(a), v));
      else if (v > hist.current(a))
        tb_error($sformatf("memory write of %h has version %0d, never written", a, v));
      else
        mem[a] = v;
    end
  endfunction

  function void step();
    while (!hold && reads.size() != 0 && reads[0].at <= now_cycle) begin
      drv.push(reads[0].p);
      reads.delete(0);
    end
  endfunction

  // Read data that answers no read
  function pkt_t stray(bit [39:0] a);
    pkt_t p;
    p.h            = '0;
    p.h.cmd        = CMD_MDATA;
    p.h.cls        = 1'b1;
    p.h.has_data   = 1'b1;
    p.h.addr       = a;
    p.h.req_socket = socket_id;
    p.h.src_socket = socket_id;
    p.data         = line_value(a, version(a));
    p.chan         = CH_MEM;
    p.t            = now_cycle;
    p.special      = PKT_NORMAL;
    return p;
  endfunction

  // Every read still held goes out at once, back to back
  function void release_all();
    hold = 1'b0;
    foreach (reads[i])
      reads[i].at = now_cycle;
  endfunction

endclass
