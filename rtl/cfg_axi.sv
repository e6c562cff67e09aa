// ============================================================================
// cfg_axi.sv
// AXI4-Lite configuration slave in cfg_clk
// ============================================================================
module cfg_axi (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        response_rst_n,
  input  logic        core_rst_n,
  input  logic        core_ready,

  // AXI4-Lite slave
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  // Access to the registers in clk
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        irq_pending
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    ACCESS,
    RESPOND
  } state_t;

  state_t state;
  logic   bvalid_q;
  logic   rvalid_q;
  logic   aw_taken;
  logic   w_taken;
  logic   last_write;
  logic   abort;
  logic   core_ready_sampled;

  // ==========================================================================
  // Core state seen from cfg_clk
  // ==========================================================================
  // core_rst_n is rst_n synchronized in cfg_clk. It falls one clk edge
  // before the core's own copy, so the readies are low before the core
  // enters reset. core_ready covers the initialization that follows.
  logic core_ok;

  always_ff @(posedge cfg_clk) begin
    core_ready_sampled <= core_ready;
  end

  assign core_ok = core_rst_n & core_ready_sampled;

  // ==========================================================================
  // Handshakes
  // ==========================================================================
  assign cfg_awready = cfg_rst_n & core_ok & (state == WRITE) & ~aw_taken;
  assign cfg_wready  = cfg_rst_n & core_ok & (state == WRITE) & ~w_taken;
  assign cfg_arready = cfg_rst_n & core_ok & (state == READ);

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic write_complete;
  logic access_done;

  assign aw_handshake   = cfg_awvalid & cfg_awready;
  assign w_handshake    = cfg_wvalid & cfg_wready;
  assign ar_handshake   = cfg_arvalid & cfg_arready;
  assign write_complete = (aw_taken | aw_handshake) & (w_taken | w_handshake);
  assign access_done    = request_toggle == ack_toggle;

  // ==========================================================================
  // Transaction sequence
  // ==========================================================================
  // Both channels of a write are offered together once either valid is
  // seen. A read and a write offered together alternate.
  logic pick_write;

  assign pick_write = (cfg_awvalid | cfg_wvalid) & (~cfg_arvalid | ~last_write);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state      <= IDLE;
      aw_taken   <= 1'b0;
      w_taken    <= 1'b0;
      last_write <= 1'b0;
      abort      <= 1'b0;
      bvalid_q   <= 1'b0;
      cfg_bresp  <= RESP_OKAY;
      rvalid_q   <= 1'b0;
      cfg_rresp  <= RESP_OKAY;
      cfg_rdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          abort <= 1'b0;
          if (core_ok & pick_write) begin
            state      <= WRITE;
            last_write <= 1'b1;
          end else if (core_ok & cfg_arvalid) begin
            state      <= READ;
            last_write <= 1'b0;
          end
        end

        // A core reset after one half of a write was taken fails the write
        WRITE: begin
          if (aw_handshake) begin
            aw_taken <= 1'b1;
          end
          if (w_handshake) begin
            w_taken <= 1'b1;
          end
          if (~core_ok & (aw_taken | w_taken)) begin
            abort <= 1'b1;
          end
          if (write_complete) begin
            aw_taken <= 1'b0;
            w_taken  <= 1'b0;
            if (abort) begin
              state      <= RESPOND;
              bvalid_q   <= 1'b1;
              cfg_bresp  <= RESP_SLVERR;
            end else begin
              state <= ACCESS;
            end
          end
        end

        READ: begin
          if (ar_handshake) begin
            state <= ACCESS;
          end
        end

        // A core reset during the access fails it: the registers answer
        // from reset, so their data is not used.
        ACCESS: begin
          if (access_done) begin
            state <= RESPOND;
            if (request_write) begin
              bvalid_q   <= 1'b1;
              cfg_bresp  <= (abort | ~core_ok) ? RESP_SLVERR : RESP_OKAY;
            end else begin
              rvalid_q   <= 1'b1;
              cfg_rresp  <= (abort | ~core_ok) ? RESP_SLVERR : RESP_OKAY;
              cfg_rdata  <= (abort | ~core_ok) ? 32'd0 : ack_rdata;
            end
          end else if (~core_ok) begin
            abort <= 1'b1;
          end
        end

        RESPOND: begin
          if (cfg_bvalid & cfg_bready) begin
            bvalid_q <= 1'b0;
            state    <= IDLE;
          end
          if (cfg_rvalid & cfg_rready) begin
            rvalid_q <= 1'b0;
            state    <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response_rst_n falls with the reset port, without waiting for an edge,
  // while cfg_rst_n clears the state above from the third edge on. Both
  // rise at the same edge, when that state holds no response from before
  // the reset.
  assign cfg_bvalid = bvalid_q & response_rst_n;
  assign cfg_rvalid = rvalid_q & response_rst_n;

  // ==========================================================================
  // Request to the registers
  // ==========================================================================
  // The request toggle returns to 0 with the core reset, as the register
  // side's acknowledge does. During a configuration reset alone it follows
  // the acknowledge, so no access is started or left open.
  always_ff @(posedge cfg_clk) begin
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (!cfg_rst_n) begin
      request_toggle <= ack_toggle;
    end else if ((state == WRITE & write_complete & ~abort) | (state == READ & ar_handshake)) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      request_wstrb <= '0;
    end else begin
      if (aw_handshake) begin
        request_write <= 1'b1;
        request_addr  <= cfg_awaddr;
      end
      if (w_handshake) begin
        request_wdata <= cfg_wdata;
        request_wstrb <= cfg_wstrb;
      end
      if (ar_handshake) begin
        request_write <= 1'b0;
        request_addr  <= cfg_araddr;
      end
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================
  // The configuration reset leaves the interrupt alone: its causes live in
  // the core, and a core reset clears them.
  always_ff @(posedge cfg_clk) begin
    cfg_irq <= irq_pending;
  end

endmodule
