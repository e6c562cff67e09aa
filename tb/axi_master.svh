// ============================================================================
// axi_master.svh
// AXI4-Lite master on the configuration port
// ============================================================================

typedef struct {
  int        id;
  bit        write;
  bit [11:0] addr;
  bit [31:0] data;
  bit [3:0]  strb;
  bit [31:0] rdata;
  bit [1:0]  resp;
  longint    t_start;
  longint    t_offer;
  longint    t_done;
} axi_op_t;

class axi_master;

  // Pins
  bit        awvalid;
  bit [11:0] awaddr;
  bit        wvalid;
  bit [31:0] wdata;
  bit [3:0]  wstrb;
  bit        bready;
  bit        arvalid;
  bit [11:0] araddr;
  bit        rready;

  axi_op_t   queue[$];
  axi_op_t   results[int];
  axi_op_t   cur;
  bit        busy;
  bit        address_taken;
  bit        data_taken;
  int        late_address;
  int        late_data;
  int        next_id;
  int        skew_pm;
  int        stall_pm;
  longint    edges;

  function new();
    next_id  = 1;
    skew_pm  = 300;
    stall_pm = 200;
    edges    = 0;
    reset();
  endfunction

  // Master reset, together with the configuration reset
  function void reset();
    queue.delete();
    busy          = 1'b0;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    late_address  = 0;
    late_data     = 0;
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  endfunction

  function int submit(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    axi_op_t op;
    op.id      = next_id++;
    op.write   = write;
    op.addr    = addr;
    op.data    = data;
    op.strb    = strb;
    op.rdata   = '0;
    op.resp    = '0;
    op.t_start = 0;
    op.t_offer = 0;
    op.t_done  = 0;
    queue.push_back(op);
    return op.id;
  endfunction

  function bit done(int id);
    return results.exists(id);
  endfunction

  function bit idle();
    return !busy && queue.size() == 0;
  endfunction

  // Called at every rising edge of cfg_clk with what the slave drove before it
  function void edge_sample(bit awready, bit wready, bit bvalid, bit [1:0] bresp, bit arready,
                            bit rvalid, bit [31:0] rdata, bit [1:0] rresp);
    edges++;

    // A response answers an access whose handshakes are at earlier edges
    if (bvalid && !(busy && cur.write && address_taken && data_taken))
      tb_error("cfg_bvalid is high while no write has its address and data taken");
    if (rvalid && !(busy && !cur.write && address_taken))
      tb_error("cfg_rvalid is high while no read has its address taken");

    if (busy && cur.write) begin
      if (awvalid && awready) begin
        awvalid       = 1'b0;
        address_taken = 1'b1;
      end
      if (wvalid && wready) begin
        wvalid     = 1'b0;
        data_taken = 1'b1;
      end
      if (bvalid && cur.t_offer == 0) begin
        cur.t_offer = now_cycle;
        cur.resp    = bresp;
      end
      if (bvalid && bresp != cur.resp)
        tb_error($sformatf("configuration write %0d: BRESP changed while BVALID was high", cur.id));
      if (bready && bvalid) begin
        cur.resp   = bresp;
        cur.t_done = now_cycle;
        results[cur.id] = cur;
        busy   = 1'b0;
        bready = 1'b0;
      end
    end else if (busy) begin
      if (arvalid && arready) begin
        arvalid       = 1'b0;
        address_taken = 1'b1;
      end
      if (rvalid && cur.t_offer == 0) begin
        cur.t_offer = now_cycle;
        cur.resp    = rresp;
        cur.rdata   = rdata;
      end
      if (rvalid && (rresp != cur.resp || rdata != cur.rdata))
        tb_error($sformatf("configuration read %0d: RRESP or RDATA changed while RVALID was high", cur.id));
      if (rready && rvalid) begin
        cur.rdata  = rdata;
        cur.resp   = rresp;
        cur.t_done = now_cycle;
        results[cur.id] = cur;
        busy   = 1'b0;
        rready = 1'b0;
      end
    end
  endfunction

  function void drive();
    if (busy && cur.write) begin
      if (late_address != 0) begin
        late_address--;
        awvalid = (late_address == 0);
      end
      if (late_data != 0) begin
        late_data--;
        wvalid = (late_data == 0);
      end
      bready = !chance(stall_pm);
    end else if (busy) begin
      rready = !chance(stall_pm);
    end
    if (!busy && queue.size() != 0) begin
      cur  = queue.pop_front();
      busy = 1'b1;
      address_taken = 1'b0;
      data_taken    = 1'b0;
      cur.t_start = now_cycle;
      if (cur.write) begin
        // Address and data may come in either order, the late one up to
        // six edges after the other, so that the first is often taken alone
        late_address = chance(skew_pm / 2) ? 1 + int'(random_word() % 6) : 0;
        late_data    = (late_address == 0 && chance(skew_pm / 2)) ? 1 + int'(random_word() % 6) : 0;
        awaddr  = cur.addr;
        wdata   = cur.data;
        wstrb   = cur.strb;
        awvalid = (late_address == 0);
        wvalid  = (late_data == 0);
        bready  = 1'b1;
      end else begin
        araddr  = cur.addr;
        arvalid = 1'b1;
        rready  = 1'b1;
      end
    end
  endfunction

endclass
