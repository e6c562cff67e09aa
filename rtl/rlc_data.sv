// ============================================================================
// rlc_data.sv
// RLC data macros, bank schedule, fills and line reads
// ============================================================================
module rlc_data
  import archerfish_pkg::*;
#(
  parameter int FILL_DEPTH = PORTS * LINE_SLOTS,
  parameter int ORDER_BITS = $clog2(FILL_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Fills from the packet generator
  input  logic                  fill_valid,
  input  fill_t                 fill,

  // Line reads from the ingress ports for fills
  output logic [SLOT_BITS-1:0]  fill_read_slot,
  output logic                  fill_read_beat,
  input  logic [FLIT_BITS-1:0]  fill_read_data [PORTS],
  input  logic [LINE_SLOTS-1:0] line_ready [PORTS],
  output logic                  fill_done_valid,
  output logic [1:0]            fill_done_port,
  output logic [SLOT_BITS-1:0]  fill_done_slot,

  // Fill ordering against the egress queues
  output logic [ORDER_BITS-1:0] fill_pending,
  output logic                  fill_complete,
  output logic [7:0]            fill_head_index,
  input  logic [PORTS-1:0]      fill_hazard,

  // Line reads for the egress ports
  input  logic [PORTS-1:0]      read_request,
  input  logic [7:0]            read_index [PORTS],
  input  logic [ORDER_BITS-1:0] read_order [PORTS],
  output logic [PORTS-1:0]      read_grant,
  output logic [FLIT_BITS-1:0]  read_flit0,
  output logic [FLIT_BITS-1:0]  read_flit1
);

  localparam int HALF = FLIT_BITS / 2;

  // --------------------------------------------------------------------------
  // Fill queue
  // --------------------------------------------------------------------------
  fill_t                 fill_queue [FILL_DEPTH];
  logic [ORDER_BITS-1:0] fill_count;
  logic                  fill_start;
  logic                  fill_ready;

  // Second half of a fill or of a read, on bank 1 in the cycle after bank 0
  logic                  phase1_fill;
  fill_t                 phase1_fill_entry;
  logic                  phase1_read;
  logic [7:0]            phase1_read_index;

  logic [ORDER_BITS-1:0] count_after_pop;

  assign count_after_pop = fill_count - {{(ORDER_BITS-1){1'b0}}, fill_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else begin
      fill_count <= count_after_pop + {{(ORDER_BITS-1){1'b0}}, fill_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FILL_DEPTH; entry++) begin
      if (fill_valid && count_after_pop == ORDER_BITS'(entry)) begin
        fill_queue[entry] <= fill;
      end else if (fill_start && entry < FILL_DEPTH - 1) begin
        fill_queue[entry] <= fill_queue[entry+1];
      end
    end
  end

  // The fill in its second half completes this cycle, so the fills still
  // pending after this edge are exactly those in the queue
  assign fill_pending    = fill_count;
  assign fill_complete   = phase1_fill;
  assign fill_head_index = fill_queue[0].rlc_index;

  // The egress ports check the head fill one cycle ahead of its start. Fills
  // start at most every second cycle, so the check always names the head.
  // The head also waits for the second flit of its line to arrive.
  logic head_line_ready;

  always_comb begin
    head_line_ready = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (fill_queue[0].slot_port == 2'(port)) begin
        head_line_ready = line_ready[port][fill_queue[0].slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= (fill_count != '0) & !fill_start & !(|fill_hazard) & head_line_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Read requests: wait for older fills to the same line
  // --------------------------------------------------------------------------
  // A read requested in its push cycle does not count the fill in its second
  // half, and a queued read does, so the order alone cannot place that fill.
  // Every queued fill below the order is compared, which at worst holds a
  // read one cycle behind a younger fill of its line.
  logic [PORTS-1:0] read_clear;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_clear[port] = 1'b1;
      for (int entry = 0; entry < FILL_DEPTH; entry++) begin
        if (ORDER_BITS'(entry) < fill_count
            && ORDER_BITS'(entry) < read_order[port]
            && fill_queue[entry].rlc_index == read_index[port]) begin
          read_clear[port] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank 0 schedule: one line operation starts a cycle
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] read_want;
  logic [1:0]       last_reader;
  logic             read_start;
  logic [1:0]       reader;
  logic [1:0]       fill_wait;
  logic             fill_want;

  assign read_want = read_request & read_clear;
  assign fill_want = fill_ready & !phase1_fill & (fill_count != '0);

  always_comb begin
    reader = '0;
    for (int step = PORTS; step >= 1; step--) begin
      logic [1:0] port;
      port = 2'((32'(last_reader) + step) % PORTS);
      if (read_want[port]) begin
        reader = port;
      end
    end
  end

  // Reads go first, so that a stream of lines leaves without a gap. A fill
  // that has been passed over three times goes ahead of the reads.
  always_comb begin
    fill_start = fill_want & ((fill_wait == 2'd3) | !(|read_want));
    read_start = (|read_want) & !fill_start;
    read_grant = '0;
    if (read_start) begin
      read_grant[reader] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_reader <= 2'(PORTS - 1);
      fill_wait   <= '0;
      phase1_fill <= 1'b0;
      phase1_read <= 1'b0;
    end else begin
      if (read_start) begin
        last_reader <= reader;
      end
      if (fill_start) begin
        fill_wait <= '0;
      end else if (fill_want && fill_wait != 2'd3) begin
        fill_wait <= fill_wait + 1'b1;
      end
      phase1_fill <= fill_start;
      phase1_read <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      phase1_fill_entry <= fill_queue[0];
    end
    if (read_start) begin
      phase1_read_index <= read_index[reader];
    end
  end

  // --------------------------------------------------------------------------
  // Fill reads from the ingress line buffers
  // --------------------------------------------------------------------------
  logic [1:0]           fill_source_port;
  logic [FLIT_BITS-1:0] fill_flit;

  assign fill_source_port = phase1_fill ? phase1_fill_entry.slot_port : fill_queue[0].slot_port;
  assign fill_read_slot   = phase1_fill ? phase1_fill_entry.slot : fill_queue[0].slot;
  assign fill_read_beat   = phase1_fill;

  always_comb begin
    fill_flit = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (fill_source_port == 2'(port)) begin
        fill_flit = fill_read_data[port];
      end
    end
  end

  assign fill_done_valid = phase1_fill;
  assign fill_done_port  = phase1_fill_entry.slot_port;
  assign fill_done_slot  = phase1_fill_entry.slot;

  // --------------------------------------------------------------------------
  // Macros: bank 0 holds flit 0 (D0 low half, D2 high half), bank 1 flit 1
  // (D1 low half, D3 high half); the address is {set, way}
  // --------------------------------------------------------------------------
  logic                 bank0_enable;
  logic                 bank0_write;
  logic [7:0]           bank0_addr;
  logic                 bank1_enable;
  logic                 bank1_write;
  logic [7:0]           bank1_addr;
  logic [HALF-1:0]      data0_read;
  logic [HALF-1:0]      data1_read;
  logic [HALF-1:0]      data2_read;
  logic [HALF-1:0]      data3_read;

  assign bank0_enable = fill_start | read_start;
  assign bank0_write  = fill_start;
  assign bank0_addr   = fill_start ? fill_queue[0].rlc_index : read_index[reader];
  assign bank1_enable = phase1_fill | phase1_read;
  assign bank1_write  = phase1_fill;
  assign bank1_addr   = phase1_fill ? phase1_fill_entry.rlc_index : phase1_read_index;

  sram_sp_256x128 u_rlc_data0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank0_enable),
    .write_enable (bank0_write),
    .addr         (bank0_addr),
    .write_data   (fill_flit[HALF-1:0]),
    .read_data    (data0_read)
  );

  sram_sp_256x128 u_rlc_data1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank1_enable),
    .write_enable (bank1_write),
    .addr         (bank1_addr),
    .write_data   (fill_flit[HALF-1:0]),
    .read_data    (data1_read)
  );

  sram_sp_256x128 u_rlc_data2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank0_enable),
    .write_enable (bank0_write),
    .addr         (bank0_addr),
    .write_data   (fill_flit[FLIT_BITS-1:HALF]),
    .read_data    (data2_read)
  );

  sram_sp_256x128 u_rlc_data3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank1_enable),
    .write_enable (bank1_write),
    .addr         (bank1_addr),
    .write_data   (fill_flit[FLIT_BITS-1:HALF]),
    .read_data    (data3_read)
  );

  assign read_flit0 = {data2_read, data0_read};
  assign read_flit1 = {data3_read, data1_read};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_valid |-> (count_after_pop < ORDER_BITS'(FILL_DEPTH)));

  one_bank1_user : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(phase1_fill && phase1_read));

endmodule
