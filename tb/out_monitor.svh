// ============================================================================
// out_monitor.svh
// Receiver and format checker on one output channel
// ============================================================================
class out_monitor;

  int         chan;
  bit [1:0]   ready;
  int         stall_pm[2];
  bit         hold_low[2];
  bit         hold_beat1;
  bit         in_reset;

  pkt_t       first_beat;
  bit         mid_packet;

  bit         done;
  pkt_t       completed;
  bit         flit_moved;
  bit         data_flit_moved;
  bit         beat0_moved;
  longint     flits;
  longint     beats[2];

  // Beat refused at the last edge
  bit         refused;
  bit         refused_cls;
  header_t    refused_h;
  bit [255:0] refused_flit;

  // Request that a response replaced, still owed on the pins
  bit         held;
  header_t    held_h;
  bit [255:0] held_flit;
  longint     replaced;

  function new(int chan);
    this.chan   = chan;
    stall_pm[0] = 0;
    stall_pm[1] = 0;
    hold_low[0] = 1'b0;
    hold_low[1] = 1'b0;
    hold_beat1  = 1'b0;
    in_reset    = 1'b0;
    ready       = 2'b11;
    flits       = 0;
    beats[0]    = 0;
    beats[1]    = 0;
    replaced    = 0;
    drop_open();
  endfunction

  // Core reset. The receiver is not reset, so a packet whose beat 0 it took
  // stays open until its beat 1 moves. A beat that had not moved may be
  // withdrawn.
  function void reset();
    done       = 1'b0;
    refused    = 1'b0;
    held       = 1'b0;
  endfunction

  // Both resets together, where the receiver is reset as well
  function void drop_open();
    reset();
    mid_packet = 1'b0;
  endfunction

  function bit legal_cmd(header_t h);
    bit [4:0] c = h.cmd;
    if (h.nack)
      return h.cls && (chan == CH_MESH ? (c == CMD_RD || c == CMD_RDX || c == CMD_UPG || c == CMD_WB)
                                       : chan == CH_LINK && c >= CMD_RD && c <= CMD_INV);
    case (chan)
      CH_MESH: return h.cls ? (c == CMD_DATA || c == CMD_DATAX || c == CMD_ACK)
                            : (c == CMD_INTS || c == CMD_INV);
      CH_LINK: return h.cls ? (c == CMD_DATA || c == CMD_DATAX || c == CMD_ACK || c == CMD_IDATA
                               || c == CMD_IACK)
                            : (c >= CMD_RD && c <= CMD_INV);
      default: return !h.cls && (c == CMD_MRD || c == CMD_MWR);
    endcase
  endfunction

  function void check_header(bit cls, header_t h, bit [255:0] flit);
    string where = $sformatf("%s_out %s", chan_name(chan), cmd_name(h.cmd));
    bit [15:0] dest_ok;
    if (h.cls != cls)
      tb_error($sformatf("%s: header class %0d on a class %0d beat", where, h.cls, cls));
    if (!legal_cmd(h))
      tb_error($sformatf("%s: command not allowed here (nack %0d class %0d)", where, h.nack, h.cls));
    if (h.has_data != (cmd_data(h.cmd) && !h.nack))
      tb_error($sformatf("%s: data bit %0d disagrees with the command", where, h.has_data));
    if (h.reserved != 0)
      tb_error($sformatf("%s: reserved bits %0h", where, h.reserved));
    if (h.src_socket != socket_id)
      tb_error($sformatf("%s: source socket %0d", where, h.src_socket));
    if (h.cmd == CMD_INTS || h.cmd == CMD_INV) begin
      if (h.count < $countones(h.dest) || h.count > 23)
        tb_error($sformatf("%s: count %0d for destination %h", where, h.count, h.dest));
    end else if (h.count != 0) begin
      tb_error($sformatf("%s: count %0d in a packet that carries none", where, h.count));
    end
    case (chan)
      CH_MESH: dest_ok = h.dest != 0 ? 16'hFFFF : 16'h0;
      CH_LINK: dest_ok = h.dest != 0 ? 16'h00FF & ~(16'(1) << socket_id) : 16'h0;
      default: dest_ok = 16'h0;
    endcase
    if ((h.dest & ~dest_ok) != 0 || (chan != CH_MEM && h.dest == 0))
      tb_error($sformatf("%s: destination %h", where, h.dest));
    if (chan != CH_MESH && h.src_cluster != 0)
      tb_error($sformatf("%s: source cluster %0d", where, h.src_cluster));
    if (!h.has_data && (h.beat || flit != 0))
      tb_error($sformatf("%s: packet without data has beat %0d and a nonzero flit", where, h.beat));
  endfunction

  // Called at every rising edge with what the slice drove before it
  function void edge_sample(bit valid, bit cls, header_t h, bit [255:0] flit);
    done            = 1'b0;
    flit_moved      = 1'b0;
    data_flit_moved = 1'b0;
    beat0_moved     = 1'b0;

    // A refused beat stays on the pins unchanged, except that a request
    // beat that starts a packet may give way to a response that starts one.
    // A core reset withdraws it.
    if (refused && (valid !== 1'b1 || cls !== refused_cls || h !== refused_h || flit !== refused_flit)) begin
      if (in_reset && valid !== 1'b1 && !refused_h.beat) begin
        held = 1'b0;
      end else if (valid === 1'b1 && !refused_cls && !refused_h.beat && cls === 1'b1 && !h.beat) begin
        if (held && (refused_h != held_h || refused_flit != held_flit))
          tb_error($sformatf("%s_out: %s replaced while the replaced %s is still owed", chan_name(chan),
                             cmd_name(refused_h.cmd), cmd_name(held_h.cmd)));
        held      = 1'b1;
        held_h    = refused_h;
        held_flit = refused_flit;
        replaced++;
      end else begin
        tb_error($sformatf("%s_out: a refused beat changed before it moved (class %0d %s beat %0d, now valid %b class %0d %s beat %0d)",
                           chan_name(chan), refused_cls, cmd_name(refused_h.cmd), refused_h.beat, valid, cls,
                           cmd_name(h.cmd), h.beat));
      end
    end

    // Beat 1 follows its beat 0 with nothing offered in between
    if (mid_packet && valid === 1'b1 && (cls != first_beat.h.cls || h.cmd != first_beat.h.cmd || !h.beat))
      tb_error($sformatf("%s_out: %s offered between the beats of %s", chan_name(chan), cmd_name(h.cmd),
                         pkt_str(first_beat)));

    // The replaced request is the next request offered, unchanged
    if (held && !mid_packet && valid === 1'b1 && !cls) begin
      if (h != held_h || flit != held_flit)
        tb_error($sformatf("%s_out: %s offered ahead of the replaced %s", chan_name(chan), cmd_name(h.cmd),
                           cmd_name(held_h.cmd)));
      else if (ready[0])
        held = 1'b0;
    end

    refused      = valid && !ready[cls];
    refused_cls  = cls;
    refused_h    = h;
    refused_flit = flit;

    if (!(valid && ready[cls]))
      return;
    flit_moved = 1'b1;
    flits++;
    beats[cls]++;
    if (mid_packet) begin
      header_t expect_h = first_beat.h;
      expect_h.beat = 1'b1;
      data_flit_moved = 1'b1;
      if (cls != first_beat.h.cls || h != expect_h)
        tb_error($sformatf("%s_out: beat 1 does not match its beat 0 (%s)", chan_name(chan),
                           pkt_str(first_beat)));
      completed = first_beat;
      completed.data[511:256] = flit;
      mid_packet = 1'b0;
      done = 1'b1;
      return;
    end
    check_header(cls, h, flit);
    beat0_moved = 1'b1;
    if (h.beat)
      tb_error($sformatf("%s_out: beat 1 without beat 0", chan_name(chan)));
    first_beat.h    = h;
    first_beat.chan = chan;
    first_beat.t    = now_cycle;
    first_beat.special = PKT_NORMAL;
    first_beat.data = '0;
    first_beat.data[255:0] = flit;
    if (h.has_data) begin
      mid_packet      = 1'b1;
      data_flit_moved = 1'b1;
    end else begin
      completed = first_beat;
      done = 1'b1;
    end
  endfunction

  function void drive();
    for (int k = 0; k < 2; k++)
      ready[k] = !hold_low[k] && !chance(stall_pm[k]);

    // A receiver that took beat 0 has room for beat 1. Only a receiver
    // that the slice's core reset meets may hold it back.
    if (mid_packet && !hold_beat1)
      ready[first_beat.h.cls] = 1'b1;
  endfunction

endclass
