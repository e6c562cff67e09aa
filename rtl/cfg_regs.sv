// ============================================================================
// cfg_regs.sv
// Configuration registers and event counters
// ============================================================================
module cfg_regs
  import archerfish_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst_n,

  // Access from the AXI4-Lite slave, launched in cfg_clk
  input  logic                request_toggle,
  input  logic                request_write,
  input  logic [11:0]         request_addr,
  // Bits that no register holds are left unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         request_wdata,
  input  logic [3:0]          request_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                ack_toggle,
  output logic [31:0]         ack_rdata,
  output logic                irq_pending,

  // Pipeline controls
  output logic [2:0]          socket_id,
  output ecc_inject_t         ecc_inject,
  input  logic                inject_done,

  // Events and status
  input  logic                ecc_event_valid,
  input  ecc_report_t         ecc_report,
  input  retired_t            retired [RETIRED_REGS],
  input  logic                retire_full_event,
  input  logic                stray_response_event,
  input  logic [PORTS-1:0]    stray_beat_event,
  input  logic                protocol_event_pipe,
  input  logic [PORTS-1:0]    protocol_event_port,
  input  logic                nack_event,
  input  logic [5:0]          transient_used,
  input  logic                init_done
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID                  = 12'h000;
  localparam logic [11:0] ADDR_CONTROL             = 12'h004;
  localparam logic [11:0] ADDR_STATUS              = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS          = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE          = 12'h014;
  localparam logic [11:0] ADDR_ECC_INJECT          = 12'h020;
  localparam logic [11:0] ADDR_ERROR_LOG           = 12'h024;
  localparam logic [11:0] ADDR_CORRECTED_COUNT     = 12'h030;
  localparam logic [11:0] ADDR_UNCORRECTABLE_COUNT = 12'h034;
  localparam logic [11:0] ADDR_STRAY_COUNT         = 12'h038;
  localparam logic [11:0] ADDR_PROTOCOL_COUNT      = 12'h03C;
  localparam logic [11:0] ADDR_NACK_COUNT          = 12'h040;
  localparam logic [11:0] ADDR_RETIRED_0           = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4146_0100;

  // IRQ_STATUS bits
  localparam int IRQ_CORRECTED     = 0;
  localparam int IRQ_UNCORRECTABLE = 1;
  localparam int IRQ_STRAY         = 2;
  localparam int IRQ_PROTOCOL      = 3;
  localparam int IRQ_RETIRE_FULL   = 4;

  // ==========================================================================
  // Access handshake
  // ==========================================================================
  // A new access is a request toggle that differs from the last one seen.
  // Both toggles return to 0 on a core reset; the slave holds its own at 0
  // for as long as it sees the core in reset, so no access starts from it.
  logic request_seen;
  logic access;
  logic write_access;

  // Every decode compares the whole address, so an unaligned offset
  // matches no register.
  assign access       = request_toggle != request_seen;
  assign write_access = access & request_write;

  function automatic logic write_to(input logic [11:0] offset);
    return write_access & (request_addr == offset);
  endfunction

  // ==========================================================================
  // Writable registers
  // ==========================================================================
  logic [2:0]  control_socket;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic        inject_arm;
  logic        inject_array;
  logic        inject_double;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;

  // --------------------------------------------------------------------------
  // Interrupt causes
  // --------------------------------------------------------------------------
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_set[IRQ_CORRECTED]     = ecc_event_valid & ~ecc_report.uncorrectable;
  assign irq_set[IRQ_UNCORRECTABLE] = ecc_event_valid & ecc_report.uncorrectable;
  assign irq_set[IRQ_STRAY]         = stray_response_event | (|stray_beat_event);
  assign irq_set[IRQ_PROTOCOL]      = protocol_event_pipe | (|protocol_event_port);
  assign irq_set[IRQ_RETIRE_FULL]   = retire_full_event;

  assign irq_clear = (write_to(ADDR_IRQ_STATUS) & request_wstrb[0]) ? request_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_socket <= '0;
      irq_status     <= '0;
      irq_enable     <= '0;
      irq_pending    <= 1'b0;
    end else begin
      if (write_to(ADDR_CONTROL) & request_wstrb[0]) begin
        control_socket <= request_wdata[2:0];
      end

      // A cause that recurs in the cycle of its clear stays set
      irq_status <= (irq_status & ~irq_clear) | irq_set;

      if (write_to(ADDR_IRQ_ENABLE) & request_wstrb[0]) begin
        irq_enable <= request_wdata[4:0];
      end

      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // ECC injection
  // --------------------------------------------------------------------------
  // A write of ARM in the cycle of inject_done wins, so a new request made
  // as the old one is applied is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm    <= 1'b0;
      inject_array  <= 1'b0;
      inject_double <= 1'b0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
    end else begin
      if (write_to(ADDR_ECC_INJECT) & request_wstrb[0]) begin
        inject_arm      <= request_wdata[0];
        inject_array    <= request_wdata[1];
        inject_double   <= request_wdata[2];
        inject_bit_a[3:0] <= request_wdata[7:4];
      end else if (inject_done) begin
        inject_arm <= 1'b0;
      end
      if (write_to(ADDR_ECC_INJECT) & request_wstrb[1]) begin
        inject_bit_a[5:4] <= request_wdata[9:8];
        inject_bit_b[3:0] <= request_wdata[15:12];
      end
      if (write_to(ADDR_ECC_INJECT) & request_wstrb[2]) begin
        inject_bit_b[5:4] <= request_wdata[17:16];
      end
    end
  end

  assign socket_id             = control_socket;
  assign ecc_inject.arm        = inject_arm;
  assign ecc_inject.array      = inject_array;
  assign ecc_inject.double_bit = inject_double;
  assign ecc_inject.bit_a      = inject_bit_a;
  assign ecc_inject.bit_b      = inject_bit_b;

  // ==========================================================================
  // Error log and counters
  // ==========================================================================
  logic [22:0] error_log;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_log <= '0;
    end else if (ecc_event_valid) begin
      error_log <= {ecc_report.syndrome, 3'b000, ecc_report.set, ecc_report.way,
                    ecc_report.array, ecc_report.uncorrectable, 1'b1};
    end
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [2:0] ones(input logic [PORTS:0] events);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i <= PORTS; i++) begin
      count = count + 3'(events[i]);
    end
    return count;
  endfunction

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] stray_count;
  logic [15:0] protocol_count;
  logic [15:0] nack_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      stray_count         <= '0;
      protocol_count      <= '0;
      nack_count          <= '0;
    end else begin
      corrected_count     <= saturating_add(corrected_count, {2'b00, irq_set[IRQ_CORRECTED]});
      uncorrectable_count <= saturating_add(uncorrectable_count, {2'b00, irq_set[IRQ_UNCORRECTABLE]});
      stray_count         <= saturating_add(stray_count, ones({stray_response_event, stray_beat_event}));
      protocol_count      <= saturating_add(protocol_count, ones({protocol_event_pipe, protocol_event_port}));
      nack_count          <= saturating_add(nack_count, {2'b00, nack_event});
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_ID:                  read_value = ID_VALUE;
      ADDR_CONTROL:             read_value = {29'd0, control_socket};
      ADDR_STATUS:              read_value = {10'd0, 6'(ENTRIES), 2'd0, transient_used, 7'd0, init_done};
      ADDR_IRQ_STATUS:          read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE:          read_value = {27'd0, irq_enable};
      ADDR_ECC_INJECT:          read_value = {14'd0, inject_bit_b, 2'd0, inject_bit_a, 1'b0, inject_double,
                                              inject_array, inject_arm};
      ADDR_ERROR_LOG:           read_value = {9'd0, error_log};
      ADDR_CORRECTED_COUNT:     read_value = {16'd0, corrected_count};
      ADDR_UNCORRECTABLE_COUNT: read_value = {16'd0, uncorrectable_count};
      ADDR_STRAY_COUNT:         read_value = {16'd0, stray_count};
      ADDR_PROTOCOL_COUNT:      read_value = {16'd0, protocol_count};
      ADDR_NACK_COUNT:          read_value = {16'd0, nack_count};
      default: begin
        for (int k = 0; k < RETIRED_REGS; k++) begin
          if (request_addr == ADDR_RETIRED_0 + 12'(4 * k)) begin
            read_value = {20'd0, retired[k].set, retired[k].way, retired[k].array, retired[k].valid};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
      ack_rdata    <= '0;
    end else if (access) begin
      request_seen <= request_toggle;
      ack_toggle   <= request_toggle;
      ack_rdata    <= request_write ? 32'd0 : read_value;
    end
  end

endmodule
