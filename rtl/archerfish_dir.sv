// ============================================================================
// archerfish_dir.sv
// Home-agent directory and remote-line cache slice
// ============================================================================
module archerfish_dir (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mesh_in_valid,
  input  logic         mesh_in_class,
  output logic [1:0]   mesh_in_ready,
  input  logic [95:0]  mesh_in_header,
  input  logic [255:0] mesh_in_flit,
  output logic         mesh_out_valid,
  output logic         mesh_out_class,
  input  logic [1:0]   mesh_out_ready,
  output logic [95:0]  mesh_out_header,
  output logic [255:0] mesh_out_flit,

  input  logic         link_in_valid,
  input  logic         link_in_class,
  output logic [1:0]   link_in_ready,
  input  logic [95:0]  link_in_header,
  input  logic [255:0] link_in_flit,
  output logic         link_out_valid,
  output logic         link_out_class,
  input  logic [1:0]   link_out_ready,
  output logic [95:0]  link_out_header,
  output logic [255:0] link_out_flit,

  input  logic         mem_in_valid,
  input  logic         mem_in_class,
  output logic [1:0]   mem_in_ready,
  input  logic [95:0]  mem_in_header,
  input  logic [255:0] mem_in_flit,
  output logic         mem_out_valid,
  output logic         mem_out_class,
  input  logic [1:0]   mem_out_ready,
  output logic [95:0]  mem_out_header,
  output logic [255:0] mem_out_flit,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic [2:0]   cfg_awprot,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  input  logic [2:0]   cfg_arprot,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq
);

  import archerfish_pkg::*;

  // Transient entries: the sizing parameter (16 to 48)
  localparam int TRANSIENT_ENTRIES = 16;
  localparam int PAYLOAD_BITS      = $bits(transient_pkg::transient_payload_t);
  localparam int READERS           = PORTS + 1;
  localparam int OCCUPANCY_BITS    = $clog2(EGRESS_DEPTH + 1);
  localparam int ORDER_BITS        = $clog2(PORTS * LINE_SLOTS + 1);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic core_rst_n_cfg;
  logic core_rst_n_retimed;
  logic config_rst_n;
  logic response_rst_n;

  // The core reset is synchronized in cfg_clk and retimed into clk, so that
  // the configuration slave drops its readies at least one clk edge before
  // the core enters reset. The two clocks are synchronous, so the retiming
  // flop needs no further stage.
  reset_sync u_core_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n_cfg)
  );

  always_ff @(posedge clk) begin
    core_rst_n_retimed <= core_rst_n_cfg;
  end

  assign core_rst_n = core_rst_n_retimed | test_mode;

  // Each input and output port takes its own copy of the retimed reset, so
  // that the gate holding its readies or valid low sits by its pins.
  logic [PORTS-1:0] ingress_rst_n_retimed;
  logic [PORTS-1:0] egress_rst_n_retimed;
  logic [PORTS-1:0] egress_full_rst_n_retimed;
  logic [PORTS-1:0] ingress_rst_n;
  logic [PORTS-1:0] egress_rst_n;
  logic [PORTS-1:0] egress_full_rst_n;

  always_ff @(posedge clk) begin
    ingress_rst_n_retimed     <= {PORTS{core_rst_n_cfg}};
    egress_rst_n_retimed      <= {PORTS{core_rst_n_cfg}};
    egress_full_rst_n_retimed <= {PORTS{core_rst_n_cfg | config_rst_n}};
  end

  assign ingress_rst_n     = ingress_rst_n_retimed | {PORTS{test_mode}};
  assign egress_rst_n      = egress_rst_n_retimed | {PORTS{test_mode}};
  assign egress_full_rst_n = egress_full_rst_n_retimed | {PORTS{test_mode}};

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (config_rst_n)
  );

  // A second synchronizer of cfg_rst_n is cleared at once when the port
  // falls, and forces the slave's response valids low without waiting for
  // cfg_clk. The registers of the slave keep the copy above, whose assertion
  // is sampled, so that a reset caught between two edges reaches none of
  // them half taken, nor the core through them.
  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_response_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (response_rst_n)
  );

  // Reset epoch of the memory reads
  // The epoch steps at the first cycle of every core reset and is kept
  // through it, so that read data for a read sent before the reset is told
  // from the answer to a read sent after it. Only a reset of both domains
  // clears it, because a core reset alone must not return to an epoch that
  // reads may still carry.
  logic       core_active_before;
  logic [1:0] reset_epoch;

  always_ff @(posedge clk) begin
    core_active_before <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n && !config_rst_n) begin
      reset_epoch <= '0;
    end else if (!core_rst_n && core_active_before) begin
      reset_epoch <= reset_epoch + 2'd1;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Nets between the units
  // ==========================================================================
  // Ingress to arbiter
  logic [1:0]                head_valid [PORTS];
  header_t                   head_header [PORTS][2];
  logic [SLOT_BITS-1:0]      head_slot [PORTS][2];
  logic [1:0]                head_pop [PORTS];
  logic [PORTS-1:0]          stray_beat_event;
  logic [PORTS-1:0]          protocol_event_port;

  // Line reads: readers 0 to 2 are the egress ports, reader 3 the RLC fill
  logic [SLOT_BITS-1:0]      reader_slot [READERS];
  logic                      reader_beat [READERS];
  logic [READERS-1:0]        reader_done;
  logic [1:0]                reader_done_port [READERS];
  logic [SLOT_BITS-1:0]      reader_done_slot [READERS];
  logic [FLIT_BITS-1:0]      line_data [PORTS][READERS];
  logic [FLIT_BITS-1:0]      egress_line_data [PORTS][PORTS];
  logic [FLIT_BITS-1:0]      fill_line_data [PORTS];
  logic [LINE_SLOTS-1:0]     line_ready [PORTS];

  // Arbiter and pipeline
  logic                      s1_valid;
  issue_t                    s1_issue;
  logic                      init_done;
  logic                      trim_valid;
  reservation_t              trim;
  logic [1:0]                link_held;

  // Packet generator
  logic [1:0]                push_valid [PORTS];
  packet_t                   push [PORTS][2];
  logic                      fill_valid;
  fill_t                     fill;
  logic                      retire_valid;
  logic [1:0]                retire_port;
  logic [SLOT_BITS-1:0]      retire_slot;
  logic [OCCUPANCY_BITS-1:0] occupancy [PORTS][2];

  // RLC data
  logic [PORTS-1:0]          rlc_request;
  logic [7:0]                rlc_index [PORTS];
  logic [ORDER_BITS-1:0]     rlc_order [PORTS];
  logic [PORTS-1:0]          rlc_grant;
  logic [FLIT_BITS-1:0]      rlc_flit0;
  logic [FLIT_BITS-1:0]      rlc_flit1;
  logic [ORDER_BITS-1:0]     fill_pending;
  logic                      fill_complete;
  logic [7:0]                fill_head_index;
  logic [PORTS-1:0]          fill_hazard;

  for (genvar port = 0; port < PORTS; port++) begin : g_line_data
    for (genvar egress = 0; egress < PORTS; egress++) begin : g_egress
      assign egress_line_data[egress][port] = line_data[port][egress];
    end
    assign fill_line_data[port] = line_data[port][PORTS];
  end

  // Transient table
  logic                      lookup_valid;
  logic [ADDR_BITS-1:0]      lookup_addr;
  logic                      match;
  logic [5:0]                match_index;
  logic [PAYLOAD_BITS-1:0]   match_payload;
  logic                      set_reader;
  logic [5:0]                free_count;
  logic [5:0]                free_index0;
  logic [5:0]                free_index1;
  logic                      alloc0_valid;
  logic [5:0]                alloc0_index;
  logic [ADDR_BITS-1:0]      alloc0_addr;
  logic [PAYLOAD_BITS-1:0]   alloc0_payload;
  logic                      alloc0_reader;
  logic                      alloc1_valid;
  logic [5:0]                alloc1_index;
  logic [ADDR_BITS-1:0]      alloc1_addr;
  logic [PAYLOAD_BITS-1:0]   alloc1_payload;
  logic                      alloc1_reader;
  logic                      write_valid;
  logic [5:0]                write_index;
  logic [PAYLOAD_BITS-1:0]   write_payload;
  logic                      release_valid;
  logic [5:0]                release_index;
  logic [5:0]                used_count;
  logic                      intervention_room;
  logic [5:0]                transient_used;

  // Configuration
  logic [2:0]                socket_id;
  ecc_inject_t               ecc_inject;
  logic                      inject_done;
  logic                      ecc_event_valid;
  ecc_report_t               ecc_report;
  retired_t                  retired [RETIRED_REGS];
  logic                      retire_full_event;
  logic                      stray_response_event;
  logic                      protocol_event_pipe;
  logic                      nack_event;
  logic                      core_ready;

  // Configuration access crossing, cfg_clk to clk and back
  logic                      request_toggle;
  logic [11:0]               request_addr;
  logic                      request_write;
  logic [31:0]               request_wdata;
  logic [3:0]                request_wstrb;
  logic                      ack_toggle;
  logic [31:0]               ack_rdata;
  logic                      irq_pending;

  // ==========================================================================
  // Ingress ports
  // ==========================================================================
  ingress_port #(
    .PORT (PORT_MESH)
  ) u_ingress_mesh (
    .clk            (clk),
    .rst_n          (ingress_rst_n[PORT_MESH]),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .in_valid       (mesh_in_valid),
    .in_class       (mesh_in_class),
    .in_ready       (mesh_in_ready),
    .in_header      (mesh_in_header),
    .in_flit        (mesh_in_flit),
    .head_valid     (head_valid[PORT_MESH]),
    .head_header    (head_header[PORT_MESH]),
    .head_slot      (head_slot[PORT_MESH]),
    .head_pop       (head_pop[PORT_MESH]),
    .read_slot      (reader_slot),
    .read_beat      (reader_beat),
    .read_data      (line_data[PORT_MESH]),
    .line_ready     (line_ready[PORT_MESH]),
    .push_valid     (push_valid),
    .push           (push),
    .fill_valid     (fill_valid),
    .fill_port      (fill.slot_port),
    .fill_slot      (fill.slot),
    .retire_valid   (retire_valid),
    .retire_port    (retire_port),
    .retire_slot    (retire_slot),
    .done_valid     (reader_done),
    .done_port      (reader_done_port),
    .done_slot      (reader_done_slot),
    .stray_event    (stray_beat_event[PORT_MESH]),
    .protocol_event (protocol_event_port[PORT_MESH])
  );

  ingress_port #(
    .PORT (PORT_LINK)
  ) u_ingress_link (
    .clk            (clk),
    .rst_n          (ingress_rst_n[PORT_LINK]),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .in_valid       (link_in_valid),
    .in_class       (link_in_class),
    .in_ready       (link_in_ready),
    .in_header      (link_in_header),
    .in_flit        (link_in_flit),
    .head_valid     (head_valid[PORT_LINK]),
    .head_header    (head_header[PORT_LINK]),
    .head_slot      (head_slot[PORT_LINK]),
    .head_pop       (head_pop[PORT_LINK]),
    .read_slot      (reader_slot),
    .read_beat      (reader_beat),
    .read_data      (line_data[PORT_LINK]),
    .line_ready     (line_ready[PORT_LINK]),
    .push_valid     (push_valid),
    .push           (push),
    .fill_valid     (fill_valid),
    .fill_port      (fill.slot_port),
    .fill_slot      (fill.slot),
    .retire_valid   (retire_valid),
    .retire_port    (retire_port),
    .retire_slot    (retire_slot),
    .done_valid     (reader_done),
    .done_port      (reader_done_port),
    .done_slot      (reader_done_slot),
    .stray_event    (stray_beat_event[PORT_LINK]),
    .protocol_event (protocol_event_port[PORT_LINK])
  );

  ingress_port #(
    .PORT (PORT_MEM)
  ) u_ingress_mem (
    .clk            (clk),
    .rst_n          (ingress_rst_n[PORT_MEM]),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .in_valid       (mem_in_valid),
    .in_class       (mem_in_class),
    .in_ready       (mem_in_ready),
    .in_header      (mem_in_header),
    .in_flit        (mem_in_flit),
    .head_valid     (head_valid[PORT_MEM]),
    .head_header    (head_header[PORT_MEM]),
    .head_slot      (head_slot[PORT_MEM]),
    .head_pop       (head_pop[PORT_MEM]),
    .read_slot      (reader_slot),
    .read_beat      (reader_beat),
    .read_data      (line_data[PORT_MEM]),
    .line_ready     (line_ready[PORT_MEM]),
    .push_valid     (push_valid),
    .push           (push),
    .fill_valid     (fill_valid),
    .fill_port      (fill.slot_port),
    .fill_slot      (fill.slot),
    .retire_valid   (retire_valid),
    .retire_port    (retire_port),
    .retire_slot    (retire_slot),
    .done_valid     (reader_done),
    .done_port      (reader_done_port),
    .done_slot      (reader_done_slot),
    .stray_event    (stray_beat_event[PORT_MEM]),
    .protocol_event (protocol_event_port[PORT_MEM])
  );

  // ==========================================================================
  // Arbiter, S1
  // ==========================================================================
  ingress_arbiter u_ingress_arbiter (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .head_valid          (head_valid),
    .head_header         (head_header),
    .head_slot           (head_slot),
    .head_pop            (head_pop),
    .occupancy           (occupancy),
    .push_valid          (push_valid),
    .push                (push),
    .trim_valid          (trim_valid),
    .trim                (trim),
    .link_held           (link_held),
    .intervention_room   (intervention_room),
    .s1_valid            (s1_valid),
    .s1_issue            (s1_issue)
  );

  // ==========================================================================
  // Directory pipeline and packet generator, S2 to S7
  // ==========================================================================
  dir_pipeline u_dir_pipeline (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .reset_epoch          (reset_epoch),
    .s1_valid             (s1_valid),
    .s1_issue             (s1_issue),
    .init_done            (init_done),
    .trim_valid           (trim_valid),
    .trim                 (trim),
    .link_held            (link_held),
    .push_valid           (push_valid),
    .push                 (push),
    .fill_valid           (fill_valid),
    .fill                 (fill),
    .retire_valid         (retire_valid),
    .retire_port          (retire_port),
    .retire_slot          (retire_slot),
    .lookup_valid         (lookup_valid),
    .lookup_addr          (lookup_addr),
    .match                (match),
    .match_index          (match_index),
    .match_payload        (match_payload),
    .set_reader           (set_reader),
    .free_count           (free_count),
    .free_index0          (free_index0),
    .free_index1          (free_index1),
    .used_count           (used_count),
    .intervention_room    (intervention_room),
    .alloc0_valid         (alloc0_valid),
    .alloc0_index         (alloc0_index),
    .alloc0_addr          (alloc0_addr),
    .alloc0_payload       (alloc0_payload),
    .alloc0_reader        (alloc0_reader),
    .alloc1_valid         (alloc1_valid),
    .alloc1_index         (alloc1_index),
    .alloc1_addr          (alloc1_addr),
    .alloc1_payload       (alloc1_payload),
    .alloc1_reader        (alloc1_reader),
    .write_valid          (write_valid),
    .write_index          (write_index),
    .write_payload        (write_payload),
    .release_valid        (release_valid),
    .release_index        (release_index),
    .socket_id            (socket_id),
    .ecc_inject           (ecc_inject),
    .inject_done          (inject_done),
    .ecc_event_valid      (ecc_event_valid),
    .ecc_report           (ecc_report),
    .retired              (retired),
    .retire_full_event    (retire_full_event),
    .stray_response_event (stray_response_event),
    .protocol_event_pipe  (protocol_event_pipe),
    .nack_event           (nack_event),
    .transient_used       (transient_used)
  );

  transient_table #(
    .ENTRIES      (TRANSIENT_ENTRIES),
    .PAYLOAD_BITS (PAYLOAD_BITS),
    .SET_LSB      (4),
    .SET_BITS     (SET_BITS)
  ) u_transient_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_addr    (lookup_addr),
    .match          (match),
    .match_index    (match_index),
    .match_payload  (match_payload),
    .set_reader     (set_reader),
    .free_count     (free_count),
    .free_index0    (free_index0),
    .free_index1    (free_index1),
    .alloc0_valid   (alloc0_valid),
    .alloc0_index   (alloc0_index),
    .alloc0_addr    (alloc0_addr),
    .alloc0_payload (alloc0_payload),
    .alloc0_reader  (alloc0_reader),
    .alloc1_valid   (alloc1_valid),
    .alloc1_index   (alloc1_index),
    .alloc1_addr    (alloc1_addr),
    .alloc1_payload (alloc1_payload),
    .alloc1_reader  (alloc1_reader),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_payload  (write_payload),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .used_count     (used_count)
  );

  // ==========================================================================
  // Egress ports, S8
  // ==========================================================================
  // Requests to the clusters are interventions, which carry no line
  egress_port #(
    .SOURCES        (4'b1111),
    .REQUEST_LINES  (1'b0),
    .REQUEST_DEPTH  (egress_depth(action_pkg::Q_MESH_REQ)),
    .RESPONSE_DEPTH (egress_depth(action_pkg::Q_MESH_RSP))
  ) u_egress_mesh (
    .clk             (clk),
    .rst_n           (egress_rst_n[PORT_MESH]),
    .full_rst_n      (egress_full_rst_n[PORT_MESH]),
    .scan_en         (scan_en),
    .push_valid      (push_valid[PORT_MESH]),
    .push            (push[PORT_MESH]),
    .occupancy       (occupancy[PORT_MESH]),
    .out_valid       (mesh_out_valid),
    .out_class       (mesh_out_class),
    .out_ready       (mesh_out_ready),
    .out_header      (mesh_out_header),
    .out_flit        (mesh_out_flit),
    .read_slot       (reader_slot[PORT_MESH]),
    .read_beat       (reader_beat[PORT_MESH]),
    .read_data       (egress_line_data[PORT_MESH]),
    .line_ready      (line_ready),
    .done_valid      (reader_done[PORT_MESH]),
    .done_port       (reader_done_port[PORT_MESH]),
    .done_slot       (reader_done_slot[PORT_MESH]),
    .rlc_request     (rlc_request[PORT_MESH]),
    .rlc_index       (rlc_index[PORT_MESH]),
    .rlc_order       (rlc_order[PORT_MESH]),
    .rlc_grant       (rlc_grant[PORT_MESH]),
    .rlc_flit0       (rlc_flit0),
    .rlc_flit1       (rlc_flit1),
    .fill_pending    (fill_pending),
    .fill_complete   (fill_complete),
    .fill_head_index (fill_head_index),
    .fill_hazard     (fill_hazard[PORT_MESH])
  );

  egress_port #(
    .SOURCES        (4'b1111),
    .REQUEST_DEPTH  (egress_depth(action_pkg::Q_LINK_REQ)),
    .RESPONSE_DEPTH (egress_depth(action_pkg::Q_LINK_RSP))
  ) u_egress_link (
    .clk             (clk),
    .rst_n           (egress_rst_n[PORT_LINK]),
    .full_rst_n      (egress_full_rst_n[PORT_LINK]),
    .scan_en         (scan_en),
    .push_valid      (push_valid[PORT_LINK]),
    .push            (push[PORT_LINK]),
    .occupancy       (occupancy[PORT_LINK]),
    .out_valid       (link_out_valid),
    .out_class       (link_out_class),
    .out_ready       (link_out_ready),
    .out_header      (link_out_header),
    .out_flit        (link_out_flit),
    .read_slot       (reader_slot[PORT_LINK]),
    .read_beat       (reader_beat[PORT_LINK]),
    .read_data       (egress_line_data[PORT_LINK]),
    .line_ready      (line_ready),
    .done_valid      (reader_done[PORT_LINK]),
    .done_port       (reader_done_port[PORT_LINK]),
    .done_slot       (reader_done_slot[PORT_LINK]),
    .rlc_request     (rlc_request[PORT_LINK]),
    .rlc_index       (rlc_index[PORT_LINK]),
    .rlc_order       (rlc_order[PORT_LINK]),
    .rlc_grant       (rlc_grant[PORT_LINK]),
    .rlc_flit0       (rlc_flit0),
    .rlc_flit1       (rlc_flit1),
    .fill_pending    (fill_pending),
    .fill_complete   (fill_complete),
    .fill_head_index (fill_head_index),
    .fill_hazard     (fill_hazard[PORT_LINK])
  );

  // Memory writes carry lines from the mesh and the link only, and the
  // memory port carries no responses
  egress_port #(
    .SOURCES        (4'b0011),
    .RESPONSES      (1'b0),
    .REQUEST_DEPTH  (egress_depth(action_pkg::Q_MEM_REQ)),
    .RESPONSE_DEPTH (egress_depth(action_pkg::Q_MEM_REQ + 1))
  ) u_egress_mem (
    .clk             (clk),
    .rst_n           (egress_rst_n[PORT_MEM]),
    .full_rst_n      (egress_full_rst_n[PORT_MEM]),
    .scan_en         (scan_en),
    .push_valid      (push_valid[PORT_MEM]),
    .push            (push[PORT_MEM]),
    .occupancy       (occupancy[PORT_MEM]),
    .out_valid       (mem_out_valid),
    .out_class       (mem_out_class),
    .out_ready       (mem_out_ready),
    .out_header      (mem_out_header),
    .out_flit        (mem_out_flit),
    .read_slot       (reader_slot[PORT_MEM]),
    .read_beat       (reader_beat[PORT_MEM]),
    .read_data       (egress_line_data[PORT_MEM]),
    .line_ready      (line_ready),
    .done_valid      (reader_done[PORT_MEM]),
    .done_port       (reader_done_port[PORT_MEM]),
    .done_slot       (reader_done_slot[PORT_MEM]),
    .rlc_request     (rlc_request[PORT_MEM]),
    .rlc_index       (rlc_index[PORT_MEM]),
    .rlc_order       (rlc_order[PORT_MEM]),
    .rlc_grant       (rlc_grant[PORT_MEM]),
    .rlc_flit0       (rlc_flit0),
    .rlc_flit1       (rlc_flit1),
    .fill_pending    (fill_pending),
    .fill_complete   (fill_complete),
    .fill_head_index (fill_head_index),
    .fill_hazard     (fill_hazard[PORT_MEM])
  );

  // ==========================================================================
  // RLC data
  // ==========================================================================
  rlc_data u_rlc_data (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill            (fill),
    .fill_read_slot  (reader_slot[PORTS]),
    .fill_read_beat  (reader_beat[PORTS]),
    .fill_read_data  (fill_line_data),
    .line_ready      (line_ready),
    .fill_done_valid (reader_done[PORTS]),
    .fill_done_port  (reader_done_port[PORTS]),
    .fill_done_slot  (reader_done_slot[PORTS]),
    .fill_pending    (fill_pending),
    .fill_complete   (fill_complete),
    .fill_head_index (fill_head_index),
    .fill_hazard     (fill_hazard),
    .read_request    (rlc_request),
    .read_index      (rlc_index),
    .read_order      (rlc_order),
    .read_grant      (rlc_grant),
    .read_flit0      (rlc_flit0),
    .read_flit1      (rlc_flit1)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  // The slave holds off new accesses while the core is in reset or
  // initializing
  assign core_ready = core_rst_n & init_done;

  cfg_axi u_cfg_axi (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (config_rst_n),
    .response_rst_n (response_rst_n),
    .core_rst_n     (core_rst_n_cfg),
    .core_ready     (core_ready),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq),
    .request_toggle (request_toggle),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .irq_pending    (irq_pending)
  );

  cfg_regs #(
    .ENTRIES (TRANSIENT_ENTRIES)
  ) u_cfg_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request_toggle       (request_toggle),
    .request_addr         (request_addr),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .request_wstrb        (request_wstrb),
    .ack_toggle           (ack_toggle),
    .ack_rdata            (ack_rdata),
    .irq_pending          (irq_pending),
    .socket_id            (socket_id),
    .ecc_inject           (ecc_inject),
    .inject_done          (inject_done),
    .ecc_event_valid      (ecc_event_valid),
    .ecc_report           (ecc_report),
    .retired              (retired),
    .retire_full_event    (retire_full_event),
    .stray_response_event (stray_response_event),
    .protocol_event_pipe  (protocol_event_pipe),
    .nack_event           (nack_event),
    .transient_used       (transient_used),
    .init_done            (init_done),
    .stray_beat_event     (stray_beat_event),
    .protocol_event_port  (protocol_event_port)
  );

endmodule
