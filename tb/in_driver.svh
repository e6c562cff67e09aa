// ============================================================================
// in_driver.svh
// Sender on one input channel of the slice
// ============================================================================
class in_driver;

  int         chan;
  pkt_t       queue[2][$];

  // Beat on the pins
  bit         valid;
  bit         cls;
  header_t    header;
  bit [255:0] flit;

  // Packet in progress
  pkt_t       cur;
  bit         busy;
  bit         beat;
  bit         orphan;
  bit         passed_on;
  longint     beat0_time;

  // Behaviour
  int         gap_pm;
  bit         safe_requests;
  bit         replace_requests;
  bit         paused[2];
  longint     start_at[2];
  bit         hold_beat1;
  bit         last_request_moved;

  // Results of the last edge
  bit         done;
  int         discarded;
  pkt_t       completed;
  bit         header_moved;
  bit         flit_moved;
  bit         request_refused;
  longint     headers;
  longint     flits;
  longint     replaced;

  function new(int chan);
    this.chan = chan;
    flush_all();
    gap_pm           = 0;
    safe_requests    = 1'b0;
    replace_requests = 1'b1;
    headers          = 0;
    flits            = 0;
    replaced         = 0;
  endfunction

  function void flush_all();
    queue[0].delete();
    queue[1].delete();
    busy               = 1'b0;
    valid              = 1'b0;
    cls                = 1'b0;
    header             = '0;
    flit               = '0;
    beat               = 1'b0;
    orphan             = 1'b0;
    passed_on          = 1'b0;
    paused[0]          = 1'b0;
    paused[1]          = 1'b0;
    start_at[0]        = 0;
    start_at[1]        = 0;
    hold_beat1         = 1'b0;
    last_request_moved = 1'b0;
    request_refused    = 1'b0;
    done               = 1'b0;
    discarded          = PKT_NORMAL;
  endfunction

  function void push(pkt_t p);
    p.chan = chan;
    queue[p.special == PKT_WRONG_CLS ? !p.h.cls : p.h.cls].push_back(p);
  endfunction

  function bit idle();
    return !busy && queue[0].size() == 0 && queue[1].size() == 0;
  endfunction

  // Drop what waits in one class. A beat on the pins stays, since a sender
  // may not take back a beat it offers.
  function void drop_class(int k);
    queue[k].delete();
  endfunction

  // Called at every rising edge with the ready that the slice drove before it
  function void edge_sample(bit [1:0] ready);
    done               = 1'b0;
    discarded          = PKT_NORMAL;
    header_moved       = 1'b0;
    flit_moved         = 1'b0;
    last_request_moved = 1'b0;
    request_refused    = valid && !cls && !beat && !ready[0];
    if (valid && ready[cls]) begin
      flit_moved = 1'b1;
      flits++;
      if (!cls)
        last_request_moved = 1'b1;
      if (!beat) begin
        header_moved = 1'b1;
        headers++;
        beat0_time   = now_cycle;
      end
      if (cur.special != PKT_NORMAL) begin
        busy      = 1'b0;
        discarded = cur.special;
      end else if (cur.h.has_data && !beat) begin
        beat = 1'b1;
        // With beat 1 held back, the slice may answer the packet before
        // beat 1 moves, so the packet is passed on with its beat 0
        if (hold_beat1) begin
          done        = 1'b1;
          passed_on   = 1'b1;
          completed   = cur;
          completed.t = beat0_time;
        end
      end else begin
        busy      = 1'b0;
        done      = !orphan && !passed_on;
        discarded = orphan ? PKT_LONE_BEAT : PKT_NORMAL;
        completed = cur;
        completed.t = beat0_time;
        orphan    = 1'b0;
        passed_on = 1'b0;
      end
    end
  endfunction

  // Choose the beat for the next cycle. A refused request that starts a
  // packet gives way to a waiting response and goes first among the
  // requests later.
  function void drive(bit [1:0] ready);
    if (busy && request_refused && replace_requests && cur.special == PKT_NORMAL && queue[1].size() != 0
        && !paused[1] && now_cycle >= start_at[1] && queue[1][0].special == PKT_NORMAL) begin
      queue[0].push_front(cur);
      cur = queue[1].pop_front();
      replaced++;
    end
    if (!busy && !chance(gap_pm)) begin
      if (queue[1].size() != 0 && !paused[1] && now_cycle >= start_at[1]) begin
        cur  = queue[1].pop_front();
        busy = 1'b1;
        beat = 1'b0;
      end else if (queue[0].size() != 0 && !paused[0] && now_cycle >= start_at[0]
                   && (!safe_requests || (ready[0] && !last_request_moved))) begin
        cur  = queue[0].pop_front();
        busy = 1'b1;
        beat = 1'b0;
      end
    end
    // A sender may offer beat 1 later than the cycle after beat 0, once its
    // data is present
    valid = busy && !(beat && hold_beat1);
    if (busy) begin
      cls         = cur.special == PKT_WRONG_CLS ? !cur.h.cls : cur.h.cls;
      header      = cur.h;
      header.beat = beat || cur.special == PKT_LONE_BEAT;
      flit        = header.beat ? cur.data[511:256] : cur.data[255:0];
    end else begin
      cls    = 1'b0;
      header = '0;
      flit   = '0;
    end
  endfunction

  // After a core reset the slice has lost beat 0 of a packet in progress, and
  // takes beat 1 alone as a stray beat.
  function void mark_orphan();
    if (busy && beat)
      orphan = 1'b1;
  endfunction

endclass
