// ============================================================================
// archerfish_tb_if.sv
// Pins of the slice as the testbench sees them
// ============================================================================
interface archerfish_tb_if;

  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mesh_in_valid;
  logic         mesh_in_class;
  logic [1:0]   mesh_in_ready;
  logic [95:0]  mesh_in_header;
  logic [255:0] mesh_in_flit;
  logic         mesh_out_valid;
  logic         mesh_out_class;
  logic [1:0]   mesh_out_ready;
  logic [95:0]  mesh_out_header;
  logic [255:0] mesh_out_flit;
  logic         link_in_valid;
  logic         link_in_class;
  logic [1:0]   link_in_ready;
  logic [95:0]  link_in_header;
  logic [255:0] link_in_flit;
  logic         link_out_valid;
  logic         link_out_class;
  logic [1:0]   link_out_ready;
  logic [95:0]  link_out_header;
  logic [255:0] link_out_flit;
  logic         mem_in_valid;
  logic         mem_in_class;
  logic [1:0]   mem_in_ready;
  logic [95:0]  mem_in_header;
  logic [255:0] mem_in_flit;
  logic         mem_out_valid;
  logic         mem_out_class;
  logic [1:0]   mem_out_ready;
  logic [95:0]  mem_out_header;
  logic [255:0] mem_out_flit;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic [2:0]   cfg_awprot;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic [2:0]   cfg_arprot;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

endinterface
