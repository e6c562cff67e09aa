// ============================================================================
// dir_pipeline.sv
// Directory and RLC tag pipeline, stages S2 to S7
// ============================================================================
module dir_pipeline
  import archerfish_pkg::*;
  import action_pkg::*;
  import transient_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               reset_epoch,

  // Arbiter
  input  logic                     s1_valid,
  input  issue_t                   s1_issue,
  output logic                     init_done,
  output logic                     trim_valid,
  output reservation_t             trim,
  output logic [1:0]               link_held,

  // Egress ports and RLC data
  output logic [1:0]               push_valid [PORTS],
  output packet_t                  push       [PORTS][2],
  output logic                     fill_valid,
  output fill_t                    fill,
  output logic                     retire_valid,
  output logic [1:0]               retire_port,
  output logic [SLOT_BITS-1:0]     retire_slot,

  // Transient table
  output logic                     lookup_valid,
  output logic [ADDR_BITS-1:0]     lookup_addr,
  input  logic                     match,
  input  logic [5:0]               match_index,
  input  logic [PAYLOAD_BITS-1:0]  match_payload,
  input  logic                     set_reader,
  input  logic [5:0]               free_count,
  input  logic [5:0]               free_index0,
  input  logic [5:0]               free_index1,
  input  logic [5:0]               used_count,
  output logic                     intervention_room,
  output logic                     alloc0_valid,
  output logic [5:0]               alloc0_index,
  output logic [ADDR_BITS-1:0]     alloc0_addr,
  output logic [PAYLOAD_BITS-1:0]  alloc0_payload,
  output logic                     alloc0_reader,
  output logic                     alloc1_valid,
  output logic [5:0]               alloc1_index,
  output logic [ADDR_BITS-1:0]     alloc1_addr,
  output logic [PAYLOAD_BITS-1:0]  alloc1_payload,
  output logic                     alloc1_reader,
  output logic                     write_valid,
  output logic [5:0]               write_index,
  output logic [PAYLOAD_BITS-1:0]  write_payload,
  output logic                     release_valid,
  output logic [5:0]               release_index,

  // Configuration registers
  input  logic [2:0]               socket_id,
  input  ecc_inject_t              ecc_inject,
  output logic                     inject_done,
  output logic                     ecc_event_valid,
  output ecc_report_t              ecc_report,
  output retired_t                 retired [RETIRED_REGS],
  output logic                     retire_full_event,
  output logic                     stray_response_event,
  output logic                     protocol_event_pipe,
  output logic                     nack_event,
  output logic [5:0]               transient_used
);

  localparam int WAYS = DIR_WAYS + RLC_WAYS;

  // Entries that S5 decodes side by side: the hit found at S4, the
  // distance-1 write, and a fresh entry for a miss
  localparam int CANDIDATES       = 3;
  localparam int CANDIDATE_HIT    = 0;
  localparam int CANDIDATE_NEAR   = 1;
  localparam int CANDIDATE_FRESH  = 2;

  // Transient entries that requests leave to interventions
  localparam int PROBE_RESERVE = 2;

  function automatic logic [3:0] one_hot_index(input logic [CLUSTERS-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < CLUSTERS; bit_index++) begin
      index = index | (bits[bit_index] ? 4'(bit_index) : 4'd0);
    end
    return index;
  endfunction

  // Facts of one way for the request that reads it, found at S4 so that
  // S5 only selects them
  typedef struct packed {
    line_state_t state;
    logic        sharer;          // requester in the masks
    logic        owner;           // requester is the exact owner
    logic        others;          // holders other than the requester
    logic        socket_others;   // ... of them on other sockets
    logic        socket_holders;  // holders on other sockets
    logic        holders;         // evicting the line waits for answers
    logic [5:0]  mask_count;      // holders in both masks
    logic [5:0]  target_count;    // holders other than the requester
    logic [4:0]  cluster_count;   // holders in the cluster mask
    logic [3:0]  socket_count;    // holders in the socket mask
  } way_info_t;

  // Holders of an entry by mask, with their sum and the sum less one
  typedef struct packed {
    logic [4:0] clusters;
    logic [3:0] sockets;
    logic [5:0] total;
    logic [5:0] total_less;
  } mask_counts_t;

  function automatic mask_counts_t entry_counts(input logic [4:0] clusters, input logic [3:0] sockets,
                                                input logic [5:0] total);
    mask_counts_t counts;
    counts.clusters   = clusters;
    counts.sockets    = sockets;
    counts.total      = total;
    counts.total_less = total - 6'd1;
    return counts;
  endfunction

  function automatic way_info_t way_info(input dir_entry_t entry, input logic tag_array,
                                         input logic [CLUSTERS-1:0] clusters,
                                         input logic [SOCKETS-1:0] sockets);
    way_info_t info;
    logic      cluster_hit;
    logic      socket_hit;
    cluster_hit         = |(entry.cluster_mask & clusters);
    socket_hit          = |(entry.socket_mask & sockets);
    info.state          = entry_state(entry, tag_array);
    info.sharer         = cluster_hit | socket_hit;
    info.owner          = ~entry.inexact & (((info.state == STATE_LI) & cluster_hit)
                                            | (~tag_array & (info.state == STATE_GI) & socket_hit));
    info.others         = |(entry.cluster_mask & ~clusters) | |(entry.socket_mask & ~sockets);
    info.socket_others  = |(entry.socket_mask & ~sockets);
    info.socket_holders = |entry.socket_mask;
    info.holders        = |entry.cluster_mask | |entry.socket_mask | (tag_array & (info.state == STATE_LV));

    // The requester is one bit of one mask, so its own holding is the sharer bit
    info.cluster_count  = 5'(count_bits({entry.cluster_mask, SOCKETS'(0)}));
    info.socket_count   = 4'(count_bits({CLUSTERS'(0), entry.socket_mask}));
    info.mask_count     = 6'(info.cluster_count) + 6'(info.socket_count);
    info.target_count   = info.mask_count - 6'(info.sharer);
    return info;
  endfunction

  // Holders after a mask merge, from those before it. This follows the
  // mask cases of the entry update exactly. The sums are found from the
  // counts before the merge, so that the update only selects them.
  function automatic mask_counts_t update_counts(input mask_counts_t counts, input dir_entry_t entry,
                                                 input update_t update, input logic link,
                                                 input logic [3:0] req_cluster, input logic [2:0] req_socket,
                                                 input logic requester_shared, input logic start_inexact);
    mask_counts_t next;
    logic         cluster_old;
    logic         cluster_new;
    logic         socket_new;
    logic [5:0]   sockets_only;
    logic [5:0]   sockets_more;
    logic [5:0]   sockets_less;
    cluster_old  = ~link & entry.cluster_mask[req_cluster];
    cluster_new  = ~link & ~entry.cluster_mask[req_cluster];
    socket_new   = link & ~entry.socket_mask[req_socket];
    sockets_only = 6'(counts.sockets);
    sockets_more = 6'(counts.sockets) + 6'd1;
    sockets_less = 6'(counts.sockets) - 6'd1;
    next         = counts;
    case (update)
      UPDATE_READ: begin
        next.clusters   = counts.clusters + 5'(cluster_new);
        next.sockets    = counts.sockets + 4'(socket_new);
        next.total      = (cluster_new | socket_new) ? (counts.total + 6'd1) : counts.total;
        next.total_less = (cluster_new | socket_new) ? counts.total : counts.total_less;
      end
      UPDATE_ADD_CLUSTER, UPDATE_SHARED_LOCAL: begin
        next.clusters   = counts.clusters + 5'(cluster_new);
        next.total      = cluster_new ? (counts.total + 6'd1) : counts.total;
        next.total_less = cluster_new ? counts.total : counts.total_less;
      end
      UPDATE_SHARED_GLOBAL: begin
        if (entry.inexact) begin
          next.clusters   = counts.clusters + 5'(cluster_new);
          next.total      = cluster_new ? (counts.total + 6'd1) : counts.total;
          next.total_less = cluster_new ? counts.total : counts.total_less;
        end else begin
          next.clusters   = {4'd0, ~link};
          next.total      = link ? sockets_only : sockets_more;
          next.total_less = link ? sockets_less : sockets_only;
        end
      end
      UPDATE_EXCLUSIVE: begin
        next.clusters   = {4'd0, ~link};
        next.sockets    = 4'(link);
        next.total      = 6'd1;
        next.total_less = 6'd0;
      end
      UPDATE_INVALID: begin
        next.clusters   = '0;
        next.sockets    = '0;
        next.total      = 6'd0;
        next.total_less = '1;
      end
      UPDATE_WRITEBACK, UPDATE_PROBE_INVALID: begin
        next.clusters   = '0;
        next.total      = sockets_only;
        next.total_less = sockets_less;
      end
      UPDATE_NACK_READ: begin
        if (~requester_shared & cluster_old) begin
          next.clusters   = counts.clusters - 5'd1;
          next.total      = counts.total_less;
          next.total_less = counts.total - 6'd2;
        end
      end
      UPDATE_NACK_EXCLUSIVE: begin
        if (start_inexact) begin
          next.clusters   = 5'(CLUSTERS);
          next.total      = sockets_only + 6'(CLUSTERS);
          next.total_less = sockets_only + 6'(CLUSTERS - 1);
        end else begin
          next.clusters   = (requester_shared & ~link) ? 5'd1 : 5'd0;
          next.total      = (requester_shared & ~link) ? sockets_more : sockets_only;
          next.total_less = (requester_shared & ~link) ? sockets_only : sockets_less;
        end
      end
      default: begin
        next = counts;
      end
    endcase
    return next;
  endfunction

  // Facts of an open transaction that the state decoder reads
  typedef struct packed {
    logic count_zero;
    logic last;
    logic last_but_one;
    logic wb_owner;
    logic answer_owner;
  } open_facts_t;

  function automatic open_facts_t open_facts(input transient_payload_t payload, input logic link,
                                             input logic [3:0] requester_id, input logic [3:0] sender_id);
    open_facts_t facts;
    facts.count_zero   = (payload.count == '0);
    facts.last         = (payload.count == 6'd1);
    facts.last_but_one = (payload.count == 6'd2);
    facts.wb_owner     = payload.owner_valid & (payload.owner_link == link) & (payload.owner_id == requester_id);
    facts.answer_owner = payload.owner_valid & (payload.owner_link == link) & (payload.owner_id == sender_id);
    return facts;
  endfunction

  // Entry update and lock of the transaction that a request would start,
  // before locks and free entries are checked. These are the starts of the
  // state decoder grouped by their update. They are taken straight from
  // the command and the facts of the line, which keeps the next entry a
  // few gates deep rather than behind the decoded start.
  function automatic logic [4:0] start_update(input logic response, input logic [31:0] command, input logic home,
                                              input logic hit, input line_state_t state, input logic inexact,
                                              input logic sharer, input logic owner, input logic others);
    update_t update;
    logic    lock;
    logic    inv;
    logic    valid_state;
    logic    exclusive;
    probe_t  choice;
    inv         = command[CMD_INV];
    valid_state = (state == STATE_LV) | (state == STATE_GV);
    exclusive   = command[CMD_RDX] | (command[CMD_UPG] & ~(sharer & valid_state & ~inexact));
    choice      = probe_choice(hit ? state : STATE_NOTIN, hit & inexact, inv, others);
    update      = UPDATE_KEEP;
    lock        = 1'b0;

    // Responses start nothing, interventions go by the probe choice
    if (response) begin
      update = UPDATE_KEEP;
    end else if (command[CMD_INTS] | command[CMD_INV]) begin
      update = probe_update(choice, inv, state);
      lock   = (choice == PROBE_LOCAL) | (choice == PROBE_OWNER) | (choice == PROBE_ALL);

    // Write-backs: only the exact owner's changes the entry
    end else if (command[CMD_WB]) begin
      if (hit & owner) begin
        update = home ? UPDATE_INVALID : UPDATE_WRITEBACK;
      end

    // Reads
    end else if (command[CMD_RD]) begin
      if (home) begin
        update = UPDATE_READ;
        lock   = 1'b1;
      end else if (valid_state) begin
        update = UPDATE_ADD_CLUSTER;
      end else if (state == STATE_LI) begin
        update = UPDATE_SHARED_LOCAL;
        lock   = 1'b1;
      end else begin
        update = UPDATE_SHARED_GLOBAL;
        lock   = 1'b1;
      end

    // Exclusive reads and upgrades. Only those that no holder answers go
    // without a lock.
    end else begin
      update = UPDATE_EXCLUSIVE;
      if (home) begin
        lock = exclusive | others;
      end else if (exclusive) begin
        lock = (state != STATE_LV) | others;
      end else begin
        lock = (state == STATE_GV) | others;
      end
    end
    return {update, lock};
  endfunction

  // Entry written by a request, a scrub or the initialization
  typedef struct packed {
    logic                valid;
    logic                array;
    logic [SET_BITS-1:0] set;
    logic [2:0]          way;
    dir_entry_t          entry;
  } array_write_t;

  // ==========================================================================
  // Initialization
  // ==========================================================================
  logic [SET_BITS-1:0] init_set;
  logic                init_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
      if (init_set == SET_BITS'(SETS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_write = rst_n & ~init_done;

  // ==========================================================================
  // S2: address registers
  // ==========================================================================
  logic                s2_valid;
  issue_t              s2_issue;
  logic                s2_home;
  logic [SET_BITS-1:0] s2_read_set [WAYS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & init_done;
    end
  end

  // One address register per macro keeps the read address local to it
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_issue <= s1_issue;
      s2_home  <= (addr_home(s1_issue.header.addr) == socket_id);
      for (int way = 0; way < WAYS; way++) begin
        s2_read_set[way] <= addr_set(s1_issue.header.addr);
      end
    end
  end

  assign lookup_valid = s2_valid;
  assign lookup_addr  = s2_issue.header.addr;

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic [CODE_BITS-1:0] read_data [WAYS];
  logic [WAYS-1:0]      way_write_enable;
  logic [SET_BITS-1:0]  write_addr;
  logic [CODE_BITS-1:0] dir_write_data;
  logic [CODE_BITS-1:0] rlc_write_data;

  sram_1r1w_128x64 u_dir_way0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[0]),
    .read_data    (read_data[0]),
    .write_enable (way_write_enable[0]),
    .write_addr   (write_addr),
    .write_data   (dir_write_data)
  );

  sram_1r1w_128x64 u_dir_way1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[1]),
    .read_data    (read_data[1]),
    .write_enable (way_write_enable[1]),
    .write_addr   (write_addr),
    .write_data   (dir_write_data)
  );

  sram_1r1w_128x64 u_dir_way2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[2]),
    .read_data    (read_data[2]),
    .write_enable (way_write_enable[2]),
    .write_addr   (write_addr),
    .write_data   (dir_write_data)
  );

  sram_1r1w_128x64 u_dir_way3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[3]),
    .read_data    (read_data[3]),
    .write_enable (way_write_enable[3]),
    .write_addr   (write_addr),
    .write_data   (dir_write_data)
  );

  sram_1r1w_128x64 u_dir_way4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[4]),
    .read_data    (read_data[4]),
    .write_enable (way_write_enable[4]),
    .write_addr   (write_addr),
    .write_data   (dir_write_data)
  );

  sram_1r1w_128x64 u_dir_way5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[5]),
    .read_data    (read_data[5]),
    .write_enable (way_write_enable[5]),
    .write_addr   (write_addr),
    .write_data   (dir_write_data)
  );

  sram_1r1w_128x64 u_dir_way6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[6]),
    .read_data    (read_data[6]),
    .write_enable (way_write_enable[6]),
    .write_addr   (write_addr),
    .write_data   (dir_write_data)
  );

  sram_1r1w_128x64 u_dir_way7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[7]),
    .read_data    (read_data[7]),
    .write_enable (way_write_enable[7]),
    .write_addr   (write_addr),
    .write_data   (dir_write_data)
  );

  sram_1r1w_128x64 u_rlc_tag0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[8]),
    .read_data    (read_data[8]),
    .write_enable (way_write_enable[8]),
    .write_addr   (write_addr),
    .write_data   (rlc_write_data)
  );

  sram_1r1w_128x64 u_rlc_tag1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s2_valid),
    .read_addr    (s2_read_set[9]),
    .read_data    (read_data[9]),
    .write_enable (way_write_enable[9]),
    .write_addr   (write_addr),
    .write_data   (rlc_write_data)
  );

  // ==========================================================================
  // S3: macro read and error correction
  // ==========================================================================
  logic   s3_valid;
  issue_t s3_issue;
  logic   s3_home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_issue <= s2_issue;
      s3_home  <= s2_home;
    end
  end

  // Error correction of the ten entries, beside the macros. The read data
  // arrive late in the cycle, so only the decode sits between the macro
  // pins and the S4 flops.
  logic [ENTRY_BITS-1:0] decoded_data [WAYS];
  logic [WAYS-1:0]       decoded_corrected;
  logic [WAYS-1:0]       decoded_uncorrectable;
  logic [6:0]            decoded_syndrome [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    secded_decode u_decode (
      .code          (read_data[way]),
      .data          (decoded_data[way]),
      .corrected     (decoded_corrected[way]),
      .uncorrectable (decoded_uncorrectable[way]),
      .syndrome      (decoded_syndrome[way])
    );
  end

  logic [WAYS-1:0] decoded_tag_match;
  dir_entry_t      decoded_read [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      decoded_read[way]      = (way >= DIR_WAYS) ? from_rlc(decoded_data[way]) : dir_entry_t'(decoded_data[way]);
      decoded_tag_match[way] = (decoded_read[way].tag == addr_tag(s3_issue.header.addr));
    end
  end

  // ==========================================================================
  // S4: bypass of distances 2 to 4, tag compare
  // ==========================================================================
  logic                  s4_valid;
  issue_t                s4_issue;
  logic                  s4_home;
  logic [ENTRY_BITS-1:0] s4_data [WAYS];
  logic [WAYS-1:0]       s4_data_corrected;
  logic [WAYS-1:0]       s4_data_uncorrectable;
  logic [6:0]            s4_syndrome [WAYS];
  logic [WAYS-1:0]       s4_data_tag_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_issue <= s3_issue;
      s4_home  <= s3_home;
      s4_data_corrected     <= decoded_corrected;
      s4_data_uncorrectable <= decoded_uncorrectable;
      s4_data_tag_match     <= decoded_tag_match;
      for (int way = 0; way < WAYS; way++) begin
        s4_data[way]     <= decoded_data[way];
        s4_syndrome[way] <= decoded_syndrome[way];
      end
    end
  end

  logic [SET_BITS-1:0] s4_set;
  logic [TAG_BITS-1:0] s4_tag;

  assign s4_set = addr_set(s4_issue.header.addr);
  assign s4_tag = addr_tag(s4_issue.header.addr);

  // Writes of the three requests ahead of the one at S5
  array_write_t s6_write;
  logic         s6_own_line;
  logic         s6_recall;
  logic         s6_write_valid_copy;
  logic         s6_write_array_copy;
  logic         s6_own_line_copy;
  logic         s6_recall_copy;
  logic         s6_scrub;
  mask_counts_t s6_write_counts;
  array_write_t s7_write;
  array_write_t s8_write;
  mask_counts_t s7_write_counts;
  mask_counts_t s8_write_counts;

  // Retired ways
  retired_t retired_list [RETIRED_REGS];

  logic [WAYS-1:0] s4_retired;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      s4_retired[way] = 1'b0;
      for (int index = 0; index < RETIRED_REGS; index++) begin
        if (retired_list[index].valid
            && retired_list[index].array == (way >= DIR_WAYS)
            && retired_list[index].set == s4_set
            && retired_list[index].way == 3'(way % DIR_WAYS)) begin
          s4_retired[way] = 1'b1;
        end
      end
    end
  end

  // Bypass: the three writes are compared once each, then selected per way
  logic [2:0] bypass_tag_match;
  logic [2:0] bypass_same_set [2];

  assign bypass_tag_match[0] = (s6_write.entry.tag == s4_tag);
  assign bypass_tag_match[1] = (s7_write.entry.tag == s4_tag);
  assign bypass_tag_match[2] = (s8_write.entry.tag == s4_tag);

  always_comb begin
    for (int array = 0; array < 2; array++) begin
      bypass_same_set[array][0] = s6_write.valid & (s6_write.array == 1'(array)) & (s6_write.set == s4_set);
      bypass_same_set[array][1] = s7_write.valid & (s7_write.array == 1'(array)) & (s7_write.set == s4_set);
      bypass_same_set[array][2] = s8_write.valid & (s8_write.array == 1'(array)) & (s8_write.set == s4_set);
    end
  end

  dir_entry_t [WAYS-1:0] decoded_entry;
  logic [2:0]            bypass_select [WAYS];
  dir_entry_t [WAYS-1:0] s4_entry;
  logic [WAYS-1:0]       s4_tag_match;
  logic [WAYS-1:0]       s4_corrected;
  logic [WAYS-1:0]       s4_uncorrectable;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic       tag_array;
      logic [2:0] way_index;
      tag_array                = (way >= DIR_WAYS);
      way_index                = 3'(way % DIR_WAYS);
      decoded_entry[way]       = tag_array ? from_rlc(s4_data[way]) : dir_entry_t'(s4_data[way]);
      bypass_select[way][0]    = bypass_same_set[tag_array][0] & (s6_write.way == way_index);
      bypass_select[way][1]    = bypass_same_set[tag_array][1] & (s7_write.way == way_index);
      bypass_select[way][2]    = bypass_same_set[tag_array][2] & (s8_write.way == way_index);
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (bypass_select[way][0]) begin
        s4_entry[way]     = s6_write.entry;
        s4_tag_match[way] = bypass_tag_match[0];
      end else if (bypass_select[way][1]) begin
        s4_entry[way]     = s7_write.entry;
        s4_tag_match[way] = bypass_tag_match[1];
      end else if (bypass_select[way][2]) begin
        s4_entry[way]     = s8_write.entry;
        s4_tag_match[way] = bypass_tag_match[2];
      end else begin
        s4_entry[way]     = decoded_entry[way];
        s4_tag_match[way] = s4_data_tag_match[way];
      end
      s4_corrected[way]     = ~(|bypass_select[way]) & ~s4_retired[way] & s4_data_corrected[way];
      s4_uncorrectable[way] = ~(|bypass_select[way]) & ~s4_retired[way] & s4_data_uncorrectable[way];
    end
  end

  // Way flags for the replacement choice
  logic [WAYS-1:0]     s4_empty;
  logic [RLC_WAYS-1:0] s4_owned;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (way < DIR_WAYS) begin
        s4_empty[way] = (entry_state(s4_entry[way], 1'b0) == STATE_I) & ~s4_entry[way].lock;
      end else begin
        s4_empty[way] = (entry_state(s4_entry[way], 1'b1) == STATE_GI) & ~s4_entry[way].lock
                      & (s4_entry[way].cluster_mask == '0);
      end
    end
    // An LV line with local sharers is called back like an LI line. Its
    // eviction would otherwise send the WB home on the last answer.
    for (int way = 0; way < RLC_WAYS; way++) begin
      s4_owned[way] = (entry_state(s4_entry[DIR_WAYS + way], 1'b1) == STATE_LI)
                    | ((entry_state(s4_entry[DIR_WAYS + way], 1'b1) == STATE_LV)
                       & (s4_entry[DIR_WAYS + way].cluster_mask != '0));
    end
  end

  // Requester and way facts
  logic                s4_link;
  logic [CLUSTERS-1:0] s4_clusters;
  logic [SOCKETS-1:0]  s4_sockets;
  way_info_t [WAYS-1:0] s4_info;

  assign s4_link     = (s4_issue.port == PORT_LINK);
  assign s4_clusters = s4_link ? '0 : (CLUSTERS'(1) << s4_issue.header.req_cluster);
  assign s4_sockets  = s4_link ? (SOCKETS'(1) << s4_issue.header.req_socket) : '0;

  // The facts of the decoded entries and of the three bypass writes are
  // found side by side and then selected, to keep the bit counts short.
  way_info_t [WAYS-1:0] decoded_info;
  way_info_t [2:0]      bypass_info;

  // The writes carry their own holder counts
  way_info_t    bypass_found  [3];
  mask_counts_t bypass_counts [3];

  assign bypass_found[0]  = way_info(s6_write.entry, s6_write.array, s4_clusters, s4_sockets);
  assign bypass_found[1]  = way_info(s7_write.entry, s7_write.array, s4_clusters, s4_sockets);
  assign bypass_found[2]  = way_info(s8_write.entry, s8_write.array, s4_clusters, s4_sockets);
  assign bypass_counts[0] = s6_write_counts;
  assign bypass_counts[1] = s7_write_counts;
  assign bypass_counts[2] = s8_write_counts;

  always_comb begin
    for (int distance = 0; distance < 3; distance++) begin
      bypass_info[distance]               = bypass_found[distance];
      bypass_info[distance].cluster_count = bypass_counts[distance].clusters;
      bypass_info[distance].socket_count  = bypass_counts[distance].sockets;
      bypass_info[distance].mask_count    = bypass_counts[distance].total;
      bypass_info[distance].target_count  = bypass_found[distance].sharer ? bypass_counts[distance].total_less
                                                                          : bypass_counts[distance].total;
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      decoded_info[way] = way_info(decoded_entry[way], way >= DIR_WAYS, s4_clusters, s4_sockets);
      if (bypass_select[way][0]) begin
        s4_info[way] = bypass_info[0];
      end else if (bypass_select[way][1]) begin
        s4_info[way] = bypass_info[1];
      end else if (bypass_select[way][2]) begin
        s4_info[way] = bypass_info[2];
      end else begin
        s4_info[way] = decoded_info[way];
      end
    end
  end

  // First usable hit of the array that serves the line. At S5 only the
  // distance-1 write can change it, so S5 picks between this and that write.
  logic [WAYS-1:0] s4_hits;
  logic [WAYS-1:0] s4_hit_select;
  dir_entry_t      s4_hit_entry;
  way_info_t       s4_hit_info;
  logic [2:0]      s4_hit_way;

  assign s4_hits = s4_tag_match & ~s4_uncorrectable & ~s4_retired
                 & (s4_home ? {{RLC_WAYS{1'b0}}, {DIR_WAYS{1'b1}}} : {{RLC_WAYS{1'b1}}, {DIR_WAYS{1'b0}}});
  assign s4_hit_select = s4_hits & (~s4_hits + 1'b1);

  always_comb begin
    s4_hit_entry = '0;
    s4_hit_info  = '0;
    s4_hit_way   = '0;
    for (int way = 0; way < WAYS; way++) begin
      s4_hit_entry = s4_hit_entry | (s4_hit_select[way] ? s4_entry[way] : '0);
      s4_hit_info  = s4_hit_info | (s4_hit_select[way] ? s4_info[way] : '0);
      s4_hit_way   = s4_hit_way | (s4_hit_select[way] ? 3'(way % DIR_WAYS) : 3'd0);
    end
    s4_hit_info.holders = 1'b0;
  end

  // Transient table result. The table answers at S4 with every update up
  // to the request two ahead; the update of the request just ahead is
  // forwarded at S5 from the pipeline's own S6 registers.
  logic [3:0]  s4_requester_id;
  logic [3:0]  s4_sender_id;
  open_facts_t s4_open_facts;
  logic        s4_same_line;

  assign s4_requester_id = s4_link ? {1'b0, s4_issue.header.req_socket} : s4_issue.header.req_cluster;
  assign s4_sender_id    = s4_link ? {1'b0, s4_issue.header.src_socket} : s4_issue.header.src_cluster;
  assign s4_open_facts   = open_facts(transient_payload_t'(match_payload), s4_link, s4_requester_id, s4_sender_id);

  // Replacement state
  logic [2:0]     round_robin [SETS];
  logic [SETS-1:0] use_bit;

  // ==========================================================================
  // S5 registers
  // ==========================================================================
  logic                  s5_valid;
  issue_t                s5_issue;
  logic                  s5_home;
  logic [CANDIDATES-1:0] s5_home_copy;
  logic                  s5_response;
  dir_entry_t [WAYS-1:0] s5_entry;
  logic [WAYS-1:0]       s5_corrected;
  logic [WAYS-1:0]       s5_uncorrectable;
  logic [WAYS-1:0]       s5_retired;
  logic [WAYS-1:0]       s5_empty;
  logic [RLC_WAYS-1:0]   s5_owned;
  way_info_t [WAYS-1:0]  s5_info;
  logic [WAYS-1:0]       s5_hit_select;
  dir_entry_t            s5_hit_entry;
  way_info_t             s5_hit_info;
  logic [2:0]            s5_hit_way;
  logic                  s5_near_set;
  logic                  s5_near_tag;
  logic                  s5_near_set_copy;
  logic                  s5_near_tag_copy;
  logic                  s5_near_set_state;
  logic [6:0]            s5_syndrome [WAYS];
  logic [31:0]           s5_command [CANDIDATES+1];
  logic                  s5_link;
  logic [CLUSTERS-1:0]   s5_clusters;
  logic [SOCKETS-1:0]    s5_sockets;
  logic [3:0]            s5_requester_id;
  logic [3:0]            s5_sender_id;
  logic                  s5_table_match;
  logic                  s5_table_reader;
  logic                  s5_near_set_reader;
  logic                  s5_stale_read;
  logic [5:0]            s5_table_index;
  transient_payload_t    s5_table_payload;
  open_facts_t           s5_table_facts;
  logic [2:0]            s5_round_robin;
  logic                  s5_use_bit;

  // The request at S5 writes in its own set and, unless it recalls or
  // scrubs, under its own tag. Comparing with it here keeps both compares
  // off the distance-1 bypass at S5.
  logic s4_near_set;
  logic s4_near_tag;

  assign s4_near_set = (s4_set == addr_set(s5_issue.header.addr));
  assign s4_near_tag = (s4_tag == addr_tag(s5_issue.header.addr));

  assign s4_same_line = (s4_issue.header.addr == s5_issue.header.addr);

  // Read data from an earlier reset epoch answers no open transaction, even
  // when a read sent after the reset has locked its line again
  logic s4_stale_read;

  assign s4_stale_read = (s4_issue.header.cmd == CMD_MDATA) & (s4_issue.header.req_tag[7:6] != reset_epoch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_issue         <= s4_issue;
      s5_home          <= s4_home;
      s5_home_copy     <= {CANDIDATES{s4_home}};
      s5_response      <= (s4_issue.header.cls == CLASS_RSP);
      s5_entry         <= s4_entry;
      s5_corrected     <= s4_corrected;
      s5_uncorrectable <= s4_uncorrectable;
      s5_retired       <= s4_retired;
      s5_empty         <= s4_empty;
      s5_owned         <= s4_owned;
      s5_info          <= s4_info;
      s5_hit_select    <= s4_hit_select;
      s5_hit_entry     <= s4_hit_entry;
      s5_hit_info      <= s4_hit_info;
      s5_hit_way       <= s4_hit_way;
      s5_near_set      <= s4_near_set;
      s5_near_tag      <= s4_near_tag;
      s5_near_set_copy <= s4_near_set;
      s5_near_tag_copy <= s4_near_tag;
      s5_near_set_state <= s4_near_set;
      s5_near_set_reader <= s4_near_set;
      s5_link          <= s4_link;
      for (int copy = 0; copy <= CANDIDATES; copy++) begin
        s5_command[copy] <= 32'd1 << s4_issue.header.cmd;
      end
      s5_clusters      <= s4_clusters;
      s5_sockets       <= s4_sockets;
      s5_requester_id  <= s4_requester_id;
      s5_sender_id     <= s4_sender_id;
      s5_table_match   <= match;
      s5_table_reader  <= set_reader;
      s5_stale_read    <= s4_stale_read;
      s5_table_index   <= match_index;
      s5_table_payload <= transient_payload_t'(match_payload);
      s5_table_facts   <= s4_open_facts;
      s5_round_robin   <= round_robin[s4_set];
      s5_use_bit       <= use_bit[s4_set];
      for (int way = 0; way < WAYS; way++) begin
        s5_syndrome[way] <= s4_syndrome[way];
      end
    end
  end

  // ==========================================================================
  // S5: bypass of distance 1, final hit, victim and ECC status
  // ==========================================================================
  header_t             header;
  logic [SET_BITS-1:0] s5_set;
  logic [TAG_BITS-1:0] s5_tag;
  logic                rlc;

  assign header = s5_issue.header;
  assign s5_set = addr_set(header.addr);
  assign s5_tag = addr_tag(header.addr);
  assign rlc    = ~s5_home;

  // Registered decisions of the request one ahead. Each is valid only after
  // a valid S5, whose set that request then held, so the registered set
  // compare of S4 stands in for a compare with its set here.
  logic                s6_retire_valid;
  logic                s6_retire_array;
  logic [SET_BITS-1:0] s6_retire_set;
  logic [2:0]          s6_retire_way;
  logic                s6_round_robin_valid;
  logic [SET_BITS-1:0] s6_round_robin_set;
  logic [2:0]          s6_round_robin_value;
  logic                s6_use_valid;
  logic [SET_BITS-1:0] s6_use_set;
  logic                s6_use_value;

  // The write one ahead
  logic       near_dir_set;
  logic       near_rlc_set;
  logic       near_empty_dir;
  logic       near_empty_rlc;
  logic       near_owned;

  assign near_dir_set   = s6_write.valid & ~s6_write.array & s5_near_set;
  assign near_rlc_set   = s6_write.valid & s6_write.array & s5_near_set;
  assign near_empty_dir = (entry_state(s6_write.entry, 1'b0) == STATE_I) & ~s6_write.entry.lock;
  assign near_empty_rlc = (entry_state(s6_write.entry, 1'b1) == STATE_GI) & ~s6_write.entry.lock
                        & (s6_write.entry.cluster_mask == '0);
  assign near_owned     = (entry_state(s6_write.entry, 1'b1) == STATE_LI)
                        | ((entry_state(s6_write.entry, 1'b1) == STATE_LV) & (s6_write.entry.cluster_mask != '0));

  logic                requester_link;
  logic [CLUSTERS-1:0] requester_clusters;
  logic [SOCKETS-1:0]  requester_sockets;
  way_info_t           near_dir_info;
  way_info_t           near_rlc_info;

  assign requester_link     = s5_link;
  assign requester_clusters = s5_clusters;
  assign requester_sockets  = s5_sockets;
  assign near_dir_info      = way_info(s6_write.entry, 1'b0, requester_clusters, requester_sockets);
  assign near_rlc_info      = way_info(s6_write.entry, 1'b1, requester_clusters, requester_sockets);

  dir_entry_t [WAYS-1:0] way_entry;
  logic [WAYS-1:0]       way_corrected;
  logic [WAYS-1:0]       way_uncorrectable;
  logic [WAYS-1:0]       way_retired;
  logic [WAYS-1:0]       near_way;
  logic [WAYS-1:0]       way_empty;
  logic [RLC_WAYS-1:0]   way_owned;
  logic [WAYS-1:0]       way_locked;
  way_info_t [WAYS-1:0]  way_facts;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic       array;
      logic [2:0] way_index;
      logic       near;
      array     = (way >= DIR_WAYS);
      way_index = 3'(way % DIR_WAYS);
      near      = (array ? near_rlc_set : near_dir_set) & (s6_write.way == way_index);
      near_way[way]          = near;
      way_entry[way]         = near ? s6_write.entry : s5_entry[way];
      way_corrected[way]     = ~near & s5_corrected[way];
      way_uncorrectable[way] = ~near & s5_uncorrectable[way];
      way_empty[way]         = near ? (array ? near_empty_rlc : near_empty_dir) : s5_empty[way];
      way_locked[way]        = way_entry[way].lock;
      way_facts[way]         = near ? (array ? near_rlc_info : near_dir_info) : s5_info[way];
      way_retired[way]       = s5_retired[way]
                             | (s6_retire_valid & (s6_retire_array == array)
                                & s5_near_set_state & (s6_retire_way == way_index));
    end
  end

  always_comb begin
    for (int way = 0; way < RLC_WAYS; way++) begin
      way_owned[way] = (near_rlc_set & (s6_write.way == 3'(way))) ? near_owned : s5_owned[way];
    end
  end

  logic [2:0] round_robin_now;
  logic       use_bit_now;

  assign round_robin_now = (s6_round_robin_valid & s5_near_set_state) ? s6_round_robin_value : s5_round_robin;
  assign use_bit_now     = (s6_use_valid & s5_near_set_state) ? s6_use_value : s5_use_bit;

  // --------------------------------------------------------------------------
  // Directory ways
  // --------------------------------------------------------------------------
  logic [DIR_WAYS-1:0] dir_usable;
  logic [DIR_WAYS-1:0] dir_free;
  logic [DIR_WAYS-1:0] dir_candidates;
  logic [DIR_WAYS-1:0] dir_candidates_above;
  logic [DIR_WAYS-1:0] dir_victim_select;

  assign dir_usable           = ~way_uncorrectable[DIR_WAYS-1:0] & ~way_retired[DIR_WAYS-1:0];
  assign dir_free             = way_empty[DIR_WAYS-1:0] & dir_usable;
  assign dir_candidates       = ~way_locked[DIR_WAYS-1:0] & dir_usable;
  assign dir_candidates_above = dir_candidates & (8'hff << round_robin_now);

  // Lowest empty way, else the first candidate from the pointer on
  always_comb begin
    if (|dir_free) begin
      dir_victim_select = dir_free & (~dir_free + 1'b1);
    end else if (|dir_candidates_above) begin
      dir_victim_select = dir_candidates_above & (~dir_candidates_above + 1'b1);
    end else begin
      dir_victim_select = dir_candidates & (~dir_candidates + 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // RLC ways
  // --------------------------------------------------------------------------
  logic [RLC_WAYS-1:0] rlc_usable;
  logic [RLC_WAYS-1:0] rlc_free;
  logic [RLC_WAYS-1:0] rlc_candidates;
  logic [RLC_WAYS-1:0] rlc_owners;
  logic [RLC_WAYS-1:0] rlc_victim_select;

  assign rlc_usable     = ~way_uncorrectable[WAYS-1:DIR_WAYS] & ~way_retired[WAYS-1:DIR_WAYS];
  assign rlc_free       = way_empty[WAYS-1:DIR_WAYS] & rlc_usable;
  assign rlc_candidates = ~way_locked[WAYS-1:DIR_WAYS] & ~way_owned & rlc_usable;
  assign rlc_owners     = ~way_locked[WAYS-1:DIR_WAYS] & way_owned & rlc_usable;

  // The use bit names the way used last, so the other way goes first
  always_comb begin
    if (|rlc_free) begin
      rlc_victim_select = {rlc_free[1] & ~rlc_free[0], rlc_free[0]};
    end else if (&rlc_candidates) begin
      rlc_victim_select = use_bit_now ? 2'b01 : 2'b10;
    end else if (|rlc_candidates) begin
      rlc_victim_select = rlc_candidates;
    end else if (&rlc_owners) begin
      rlc_victim_select = use_bit_now ? 2'b01 : 2'b10;
    end else begin
      rlc_victim_select = rlc_owners;
    end
  end

  // --------------------------------------------------------------------------
  // Target array
  // --------------------------------------------------------------------------
  logic       hit;
  logic [2:0] hit_way;
  dir_entry_t hit_entry;
  way_info_t  hit_info;
  logic [2:0] victim_way;
  dir_entry_t victim_entry;
  way_info_t  victim_info;
  logic       way_free;
  logic       way_evict;
  logic       way_recall;
  logic       set_retired;
  logic       no_way;

  // The distance-1 write either holds this line (a hit in its way) or
  // replaces the way that S4 found hit (a miss). Each is a few flops deep.
  // A scrub leaves the S4 hit standing, because it writes back the same
  // corrected entry that this request read. No write reaches that way
  // between the two reads.
  logic      near_target;
  logic      near_hit;
  logic      near_kept;
  logic      hit_stale;
  way_info_t near_info;

  // A recall writes the victim's own line back into its way, so a request
  // that S4 found hit in that way hits the recalled entry. The compare
  // uses registered ways only and sits beside the set compare.
  assign near_kept   = s6_recall & (|s5_hit_select) & (s5_hit_way == s6_write.way);
  assign near_target = s5_home ? near_dir_set : near_rlc_set;
  assign near_hit    = near_target & ((s6_own_line & s5_near_tag) | near_kept);

  // Second copy of the distance-1 hit, for the payload side
  logic near_target_copy;
  logic near_kept_copy;
  logic near_hit_copy;

  assign near_kept_copy   = s6_recall_copy & (|s5_hit_select) & (s5_hit_way == s6_write.way);
  assign near_target_copy = s6_write_valid_copy & (s6_write_array_copy == rlc) & s5_near_set_copy;
  assign near_hit_copy    = near_target_copy & ((s6_own_line_copy & s5_near_tag_copy) | near_kept_copy);
  assign hit_stale   = |(s5_hit_select & near_way) & ~s6_scrub;
  assign near_info   = s5_home ? near_dir_info : near_rlc_info;
  assign hit         = near_hit | ((|s5_hit_select) & ~hit_stale);
  assign hit_entry   = near_hit ? s6_write.entry : s5_hit_entry;
  assign hit_info    = near_hit ? near_info : s5_hit_info;
  assign hit_way     = near_hit ? s6_write.way : s5_hit_way;

  always_comb begin
    victim_way   = '0;
    victim_entry = '0;
    victim_info  = '0;
    if (s5_home) begin
      way_free    = |dir_free;
      way_evict   = ~(|dir_free) & (|dir_candidates);
      way_recall  = 1'b0;
      set_retired = |(way_retired[DIR_WAYS-1:0] | way_uncorrectable[DIR_WAYS-1:0]);
      no_way      = ~(|dir_usable);
      for (int way = 0; way < DIR_WAYS; way++) begin
        victim_way   = victim_way | (dir_victim_select[way] ? 3'(way) : 3'd0);
        victim_entry = victim_entry | (dir_victim_select[way] ? way_entry[way] : '0);
        victim_info  = victim_info | (dir_victim_select[way] ? way_facts[way] : '0);
      end
    end else begin
      way_free    = |rlc_free;
      way_evict   = ~(|rlc_free) & (|rlc_candidates);
      way_recall  = ~(|rlc_free) & ~(|rlc_candidates) & (|rlc_owners);
      set_retired = |(way_retired[WAYS-1:DIR_WAYS] | way_uncorrectable[WAYS-1:DIR_WAYS]);
      no_way      = ~(|rlc_usable);
      for (int way = 0; way < RLC_WAYS; way++) begin
        victim_way   = victim_way | (rlc_victim_select[way] ? 3'(way) : 3'd0);
        victim_entry = victim_entry | (rlc_victim_select[way] ? way_entry[DIR_WAYS + way] : '0);
        victim_info  = victim_info | (rlc_victim_select[way] ? way_facts[DIR_WAYS + way] : '0);
      end
    end
  end

  // Entry of a way that a miss allocates. In a set with a retired way the
  // lost entry may have held this line, so the new one starts inexact.
  dir_entry_t fresh_entry;

  always_comb begin
    fresh_entry     = '0;
    fresh_entry.tag = s5_tag;
    if (set_retired) begin
      fresh_entry.inexact      = 1'b1;
      fresh_entry.is_global       = 1'b1;
      fresh_entry.cluster_mask = '1;
      fresh_entry.socket_mask  = s5_home ? ~(SOCKETS'(1) << socket_id) : '0;
    end else begin
      fresh_entry.is_global = rlc;
    end
  end

  // Facts of a fresh entry: an inexact one holds every agent
  line_state_t fresh_state;
  logic [5:0]  fresh_target_count;

  always_comb begin
    if (set_retired) begin
      fresh_state        = STATE_GI;
      fresh_target_count = s5_home ? 6'(CLUSTERS + SOCKETS - 2)
                                   : (requester_link ? 6'(CLUSTERS) : 6'(CLUSTERS - 1));
    end else begin
      fresh_state        = s5_home ? STATE_I : STATE_GI;
      fresh_target_count = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Requester and holders
  // --------------------------------------------------------------------------
  dir_entry_t          entry;
  line_state_t         state;
  logic                owner;
  logic                others;
  logic [CLUSTERS-1:0] target_clusters;
  logic [SOCKETS-1:0]  target_sockets;
  logic [CLUSTERS-1:0] probe_clusters;
  logic                sharer;
  logic [2:0]          requester_socket;
  logic [5:0]          target_count;
  logic [5:0]          probe_count;
  logic [5:0]          victim_count;
  logic                victim_holders;
  logic                victim_writeback;

  assign entry            = hit ? hit_entry : fresh_entry;
  assign state            = hit ? hit_info.state : fresh_state;
  assign sharer           = hit ? hit_info.sharer : set_retired;
  assign owner            = hit & hit_info.owner;
  assign others           = hit ? hit_info.others : set_retired;
  assign target_clusters  = entry.cluster_mask & ~requester_clusters;
  assign target_sockets   = entry.socket_mask & ~requester_sockets;
  assign probe_clusters   = hit ? entry.cluster_mask : '1;
  assign requester_socket = requester_link ? header.req_socket : socket_id;
  // Answer counts of the hit and of every way come counted from S4. Those
  // of the distance-1 write are counted here from its register.
  logic [5:0] hit_target_count;
  logic [4:0] victim_cluster_count;

  logic [5:0] far_target_count;
  logic [5:0] near_target_count;
  logic [4:0] far_cluster_count;
  logic [4:0] near_cluster_count;
  logic [5:0] way_count [WAYS];
  logic [5:0] near_count;
  logic [5:0] victim_mask_count;

  assign far_target_count   = s5_hit_info.target_count;
  assign near_target_count  = near_dir_info.sharer ? s6_write_counts.total_less : s6_write_counts.total;
  assign far_cluster_count  = s5_hit_info.cluster_count;
  assign near_cluster_count = s6_write_counts.clusters;
  assign hit_target_count   = near_hit ? near_target_count : far_target_count;

  // Holders of every way, counted beside the victim choice. RLC entries
  // have an empty socket mask, so their count is that of the clusters.
  assign near_count = s6_write_counts.total;

  mask_counts_t way_counts [WAYS];
  mask_counts_t victim_counts;

  always_comb begin
    victim_mask_count = '0;
    victim_counts     = '0;
    for (int way = 0; way < WAYS; way++) begin
      logic chosen;
      way_count[way]  = s5_info[way].mask_count;
      way_counts[way] = near_way[way] ? s6_write_counts
                                      : entry_counts(s5_info[way].cluster_count, s5_info[way].socket_count,
                                                     s5_info[way].mask_count);
      if (way < DIR_WAYS) begin
        chosen = s5_home & dir_victim_select[way % DIR_WAYS];
      end else begin
        chosen = rlc & rlc_victim_select[way % RLC_WAYS];
      end
      if (chosen) begin
        victim_mask_count = victim_mask_count | (near_way[way] ? near_count : way_count[way]);
        victim_counts     = victim_counts | way_counts[way];
      end
    end
  end

  assign victim_cluster_count = victim_mask_count[4:0];
  assign target_count         = hit ? hit_target_count : fresh_target_count;
  assign probe_count          = hit ? hit_target_count : 6'(CLUSTERS);

  assign victim_writeback = rlc & (victim_info.state == STATE_LV);

  // Exact owner of the line at the start of a transaction: a WB under the
  // lock is taken from it alone
  logic       hit_owner_valid;
  logic       hit_owner_link;
  logic [3:0] hit_owner_id;
  logic       victim_owner_valid;
  logic       victim_owner_link;
  logic [3:0] victim_owner_id;

  assign hit_owner_valid    = hit & ~hit_entry.inexact
                            & ((hit_info.state == STATE_LI) | (s5_home & (hit_info.state == STATE_GI)));
  assign hit_owner_link     = (hit_info.state == STATE_GI);
  assign hit_owner_id       = hit_owner_link ? one_hot_index({8'd0, hit_entry.socket_mask})
                                             : one_hot_index(hit_entry.cluster_mask);
  assign victim_owner_valid = ~victim_entry.inexact
                            & ((victim_info.state == STATE_LI) | (s5_home & (victim_info.state == STATE_GI)));
  assign victim_owner_link  = (victim_info.state == STATE_GI);
  assign victim_owner_id    = victim_owner_link ? one_hot_index({8'd0, victim_entry.socket_mask})
                                                : one_hot_index(victim_entry.cluster_mask);
  assign victim_count     = victim_mask_count + 6'(victim_writeback);
  assign victim_holders   = victim_info.holders;

  // --------------------------------------------------------------------------
  // Open transaction
  // --------------------------------------------------------------------------
  // The selects are registered at the S5 edge of the request ahead, one
  // copy for the payload and one for the decoder facts and the index.
  logic [1:0]         forward_alloc0;
  logic [1:0]         forward_alloc1;
  logic [1:0]         forward_write;
  logic               forward_release;
  transient_payload_t open;
  open_facts_t        facts;
  logic               locked;
  logic [5:0]         open_index;
  logic [3:0]         requester_id;

  assign requester_id = s5_requester_id;

  always_comb begin
    if (forward_alloc0[0]) begin
      open = transient_payload_t'(alloc0_payload);
    end else if (forward_alloc1[0]) begin
      open = transient_payload_t'(alloc1_payload);
    end else if (forward_write[0]) begin
      open = transient_payload_t'(write_payload);
    end else begin
      open = s5_table_payload;
    end
  end

  always_comb begin
    if (forward_alloc0[1]) begin
      facts      = open_facts(transient_payload_t'(alloc0_payload), requester_link, requester_id, s5_sender_id);
      open_index = alloc0_index;
    end else if (forward_alloc1[1]) begin
      facts      = open_facts(transient_payload_t'(alloc1_payload), requester_link, requester_id, s5_sender_id);
      open_index = alloc1_index;
    end else if (forward_write[1]) begin
      facts      = open_facts(transient_payload_t'(write_payload), requester_link, requester_id, s5_sender_id);
      open_index = s5_table_index;
    end else begin
      facts      = s5_table_facts;
      open_index = s5_table_index;
    end
  end

  assign locked = (forward_alloc0[1] | forward_alloc1[1] | (s5_table_match & ~forward_release)) & ~s5_stale_read;

  // --------------------------------------------------------------------------
  // State decoder
  // --------------------------------------------------------------------------
  decode_in_t decode_in;
  action_t    action;
  logic [1:0] wayless_busy;

  always_comb begin
    decode_in               = '0;
    decode_in.valid         = s5_valid;
    decode_in.home          = s5_home;
    decode_in.port          = s5_issue.port;
    decode_in.cls           = header.cls;
    decode_in.command       = s5_command[CANDIDATES];
    decode_in.nack          = header.nack;
    decode_in.locked        = locked;
    decode_in.hit           = hit;
    decode_in.state         = state;
    decode_in.inexact       = entry.inexact;
    decode_in.sharer        = sharer;
    decode_in.owner         = owner;
    decode_in.others        = others;
    decode_in.way_free      = way_free;
    decode_in.way_evict     = way_evict;
    decode_in.way_recall    = way_recall;
    decode_in.no_way        = no_way;
    decode_in.evict_counted = way_evict & ~way_free & victim_holders;
    decode_in.free_one      = (free_count > 6'(PROBE_RESERVE));
    decode_in.free_two      = (free_count > 6'(PROBE_RESERVE + 1));
    decode_in.free_probe    = (free_count != '0);
    decode_in.link_room     = |s5_issue.reservation[2*Q_LINK_REQ +: 2];
    decode_in.wayless_full  = &wayless_busy;
    decode_in.set_reader    = s5_table_reader
                            | (s5_near_set_reader & ((alloc0_valid & alloc0_reader) | (alloc1_valid & alloc1_reader)));
    decode_in.socket_others = hit ? hit_info.socket_others : set_retired;
    decode_in.victim_remote = victim_info.socket_holders;
    decode_in.wb_owner      = facts.wb_owner;
    decode_in.kind          = open.kind;
    decode_in.count_zero    = facts.count_zero;
    decode_in.last          = facts.last;
    decode_in.last_but_one  = facts.last_but_one;
    decode_in.line_answer   = line_now;
    decode_in.held_valid    = open.held_valid;
  end

  state_decoder u_state_decoder (
    .in     (decode_in),
    .action (action)
  );

  // --------------------------------------------------------------------------
  // Next entry of each candidate
  // --------------------------------------------------------------------------
  // The entry that S5 writes is decoded for the three candidates at once,
  // and the distance-1 compare only selects among the results. This keeps
  // the bypass off the decoder and the mask merge.
  dir_entry_t            candidate_entry  [CANDIDATES];
  line_state_t           candidate_state  [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_hit;
  logic [CANDIDATES-1:0] candidate_sharer;
  logic [CANDIDATES-1:0] candidate_owner;
  logic [CANDIDATES-1:0] candidate_others;
  update_t               candidate_update [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_lock;
  dir_entry_t            candidate_next   [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_select;

  assign candidate_entry[CANDIDATE_HIT]   = s5_hit_entry;
  assign candidate_state[CANDIDATE_HIT]   = s5_hit_info.state;
  assign candidate_hit[CANDIDATE_HIT]     = 1'b1;
  assign candidate_sharer[CANDIDATE_HIT]  = s5_hit_info.sharer;
  assign candidate_owner[CANDIDATE_HIT]   = s5_hit_info.owner;
  assign candidate_others[CANDIDATE_HIT]  = s5_hit_info.others;

  assign candidate_entry[CANDIDATE_NEAR]  = s6_write.entry;
  assign candidate_state[CANDIDATE_NEAR]  = near_info.state;
  assign candidate_hit[CANDIDATE_NEAR]    = 1'b1;
  assign candidate_sharer[CANDIDATE_NEAR] = near_info.sharer;
  assign candidate_owner[CANDIDATE_NEAR]  = near_info.owner;
  assign candidate_others[CANDIDATE_NEAR] = near_info.others;

  assign candidate_entry[CANDIDATE_FRESH]  = fresh_entry;
  assign candidate_state[CANDIDATE_FRESH]  = fresh_state;
  assign candidate_hit[CANDIDATE_FRESH]    = 1'b0;
  assign candidate_sharer[CANDIDATE_FRESH] = set_retired;
  assign candidate_owner[CANDIDATE_FRESH]  = 1'b0;
  assign candidate_others[CANDIDATE_FRESH] = set_retired;

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    assign {candidate_update[candidate], candidate_lock[candidate]}
      = start_update(header.cls == CLASS_RSP, s5_command[candidate], s5_home_copy[candidate], candidate_hit[candidate],
                     candidate_state[candidate], candidate_entry[candidate].inexact, candidate_sharer[candidate],
                     candidate_owner[candidate], candidate_others[candidate]);

    dir_update u_update (
      .entry            (candidate_entry[candidate]),
      .update           (candidate_update[candidate]),
      .lock             (candidate_lock[candidate]),
      .requester_link   (requester_link),
      .req_cluster      (header.req_cluster),
      .req_socket       (header.req_socket),
      .start_global     (1'b0),
      .requester_shared (1'b0),
      .start_inexact    (1'b0),
      .next             (candidate_next[candidate])
    );
  end

  // Holders of each candidate after its update. An inexact fresh entry
  // holds every cluster and, at the home, every other socket.
  mask_counts_t fresh_counts;

  assign fresh_counts = s5_home ? entry_counts(5'(CLUSTERS), 4'(SOCKETS - 1), 6'(CLUSTERS + SOCKETS - 1))
                                : entry_counts(5'(CLUSTERS), 4'd0, 6'(CLUSTERS));
  mask_counts_t candidate_counts [CANDIDATES];
  mask_counts_t candidate_next_counts [CANDIDATES];

  assign candidate_counts[CANDIDATE_HIT]   = entry_counts(s5_hit_info.cluster_count, s5_hit_info.socket_count,
                                                          s5_hit_info.mask_count);
  assign candidate_counts[CANDIDATE_NEAR]  = s6_write_counts;
  assign candidate_counts[CANDIDATE_FRESH] = set_retired ? fresh_counts : entry_counts(5'd0, 4'd0, 6'd0);

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      candidate_next_counts[candidate] = update_counts(candidate_counts[candidate], candidate_entry[candidate],
                                                       candidate_update[candidate], requester_link,
                                                       header.req_cluster, header.req_socket, 1'b0, 1'b0);
    end
  end

  // Late select
  assign candidate_select[CANDIDATE_NEAR]  = near_hit;
  assign candidate_select[CANDIDATE_HIT]   = ~near_hit & (|s5_hit_select) & ~hit_stale;
  assign candidate_select[CANDIDATE_FRESH] = ~hit;

  dir_entry_t   updated_entry;
  mask_counts_t updated_counts;
  update_t      update;

  always_comb begin
    updated_entry  = '0;
    updated_counts = '0;
    update         = UPDATE_KEEP;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      updated_entry  = updated_entry | (candidate_select[candidate] ? candidate_next[candidate] : '0);
      updated_counts = updated_counts | (candidate_select[candidate] ? candidate_next_counts[candidate] : '0);
      update         = update_t'(update | (candidate_select[candidate] ? candidate_update[candidate] : UPDATE_KEEP));
    end
  end

  // ==========================================================================
  // S5: plan of the action
  // ==========================================================================
  logic data_now;
  logic idata_now;
  logic idata_line;
  logic line_now;
  logic home_nack;

  assign data_now  = (header.cmd == CMD_IDATA) | (header.cmd == CMD_DATA) | (header.cmd == CMD_DATAX)
                   | (header.cmd == CMD_MDATA);
  assign idata_now = (header.cmd == CMD_IDATA);

  // An IDATA carries the line only from the owner that the open
  // transaction names, before its WB. Any other is counted and dropped,
  // since it may come from a copy kept for a write-back older than memory.
  // An inexact entry and a set without a usable way are no exception.
  assign idata_line = idata_now & facts.answer_owner;
  assign line_now   = (data_now & ~idata_now) | idata_line;
  assign home_nack = header.nack | (open.home_reply == REPLY_NACK);

  // A miss in a set without a usable way is served without an entry
  logic wayless;

  assign wayless = ~hit & no_way;

  // An RLC exclusive read without a way takes one of two slots. The slot
  // names the RLC data way of its set that parks the home's line, and holds
  // one link_out request header from the start until the WB is queued, or
  // until the read ends without one. The WB is started by a response, which
  // must not wait for that room.
  logic       wayless_slot;
  logic       link_hold_start;
  logic       link_hold_end;

  assign wayless_slot = wayless_busy[0];
  assign link_held    = {&wayless_busy, ^wayless_busy};

  // A transaction of a remote line that holds a way of its set may read
  // that RLC data way at its end, and the way can be a slot's way once the
  // entry takes an uncorrectable error. So may an eviction whose write-back
  // reads its victim's way; it counts until it ends. A transaction served
  // without a way, an intervention at NOTIN and an exclusive read without
  // a way read no way of the set. A set with a reader refuses the read
  // without a way.
  transient_payload_t alloc0_open;
  transient_payload_t alloc1_open;
  logic               start_holds_way;
  logic               alloc0_holds_way;
  logic               alloc1_writeback;

  assign alloc0_open   = transient_payload_t'(alloc0_payload);
  assign alloc1_open   = transient_payload_t'(alloc1_payload);
  assign alloc0_reader = (alloc0_open.kind >= KIND_RLC_READ) & (alloc0_open.kind <= KIND_RLC_RECALL)
                       & alloc0_holds_way;
  assign alloc1_reader = (alloc1_open.kind == KIND_RLC_RECALL)
                       | ((alloc1_open.kind == KIND_RLC_EVICT) & alloc1_writeback);

  assign link_hold_start = (action == ACT_RLC_READX_HOME) & wayless;
  assign link_hold_end   = (action == ACT_ANSWER_WB)
                         | ((open.kind == KIND_RLC_WAYLESS) & (s5_issue.port == PORT_MESH)
                            & ((action == ACT_COMPLETE) | (action == ACT_COMPLETE_HELD)));

  packet_plan_t       plan;
  logic               request_write;
  logic [2:0]         write_way;
  transient_payload_t start_payload;
  transient_payload_t victim_payload;
  transient_payload_t next_payload;
  logic               start_alloc;
  logic               victim_alloc;
  logic               payload_write;
  logic               payload_release;
  logic               allocate;
  logic               pointer_step;
  logic               use_update;
  logic               use_value;
  logic               stray_now;
  logic               protocol_now;
  logic [5:0]         start_index;
  logic [5:0]         victim_index;

  // A miss writes the way it takes, a recall the way it calls back: both are the victim
  assign write_way     = hit ? hit_way : victim_way;
  assign start_index   = free_index0;
  assign victim_index  = start_alloc ? free_index1 : free_index0;

  // Entry that a transaction leaves when its last answer comes. It rests
  // on the open transaction and the incoming header alone, not on the
  // action, so that an intervention held meanwhile can be decided on it in
  // the same cycle.
  update_t     finish_update;
  dir_entry_t  finished_entry;
  line_state_t finished_state;
  logic [5:0]  finished_count;

  always_comb begin
    finish_update = UPDATE_KEEP;
    if (home_nack) begin
      if ((open.kind == KIND_RLC_READ) & ~data_now) begin
        finish_update = UPDATE_NACK_READ;
      end else if ((open.kind == KIND_RLC_READX) | (open.kind == KIND_RLC_UPGRADE)) begin
        finish_update = UPDATE_NACK_EXCLUSIVE;
      end
    end
  end

  dir_update u_finish (
    .entry            (hit_entry),
    .update           (finish_update),
    .lock             (1'b0),
    .requester_link   (open.requester_link),
    .req_cluster      (open.req_cluster),
    .req_socket       (open.req_socket),
    .start_global     (open.start_global),
    .requester_shared (open.requester_shared),
    .start_inexact    (open.start_inexact),
    .next             (finished_entry)
  );

  // A NACKed reader leaves the mask unless it was there before
  // Both counts are found before the distance-1 select, which fans out wide
  logic       far_reader_added;
  logic       near_reader_added;
  logic [5:0] far_finished_count;
  logic [5:0] near_finished_count;

  assign far_reader_added  = s5_hit_entry.cluster_mask[open.req_cluster] & ~open.requester_shared;
  assign near_reader_added = s6_write.entry.cluster_mask[open.req_cluster] & ~open.requester_shared;

  always_comb begin
    case (finish_update)
      UPDATE_NACK_READ: begin
        far_finished_count  = {1'b0, far_cluster_count} - 6'(far_reader_added);
        near_finished_count = {1'b0, near_cluster_count} - 6'(near_reader_added);
      end
      UPDATE_NACK_EXCLUSIVE: begin
        far_finished_count  = open.start_inexact ? 6'(CLUSTERS) : 6'(open.requester_shared);
        near_finished_count = open.start_inexact ? 6'(CLUSTERS) : 6'(open.requester_shared);
      end
      default: begin
        far_finished_count  = {1'b0, far_cluster_count};
        near_finished_count = {1'b0, near_cluster_count};
      end
    endcase
  end

  assign finished_count = near_hit_copy ? near_finished_count : far_finished_count;

  // Intervention held during the transaction, on the entry it leaves. A line
  // left without an entry is served as at NOTIN. Its entry is not written,
  // so only the packets take that choice, off the path of the written entry.
  probe_t     held_choice;
  probe_t     held_plan_choice;
  update_t    held_update;
  logic       held_lock;
  dir_entry_t held_entry;

  assign finished_state   = entry_state(finished_entry, rlc);
  assign held_choice      = probe_choice(finished_state, finished_entry.inexact, open.held_inv,
                                         |finished_entry.cluster_mask);
  assign held_plan_choice = hit ? held_choice : PROBE_ALL;
  assign held_update      = probe_update(held_choice, open.held_inv, finished_state);
  assign held_lock        = (held_choice == PROBE_LOCAL) | (held_choice == PROBE_OWNER) | (held_choice == PROBE_ALL);

  dir_update u_update_held (
    .entry            (finished_entry),
    .update           (held_update),
    .lock             (held_lock),
    .requester_link   (1'b1),
    .req_cluster      (open.held_cluster),
    .req_socket       (open.held_socket),
    .start_global     (1'b0),
    .requester_shared (1'b0),
    .start_inexact    (1'b0),
    .next             (held_entry)
  );

  // Holders of the finished and the held entries
  mask_counts_t hit_counts;
  mask_counts_t finished_counts;
  mask_counts_t held_counts;

  assign hit_counts      = near_hit ? s6_write_counts : candidate_counts[CANDIDATE_HIT];
  assign finished_counts = update_counts(hit_counts, hit_entry, finish_update, open.requester_link,
                                         open.req_cluster, open.req_socket, open.requester_shared,
                                         open.start_inexact);
  assign held_counts     = update_counts(finished_counts, finished_entry, held_update, 1'b1,
                                         open.held_cluster, open.held_socket, 1'b0, 1'b0);

  // A recalled line turns LV under lock in its own way. An LI line keeps
  // its owner, which INTS leaves a shared copy, and an LV line loses its
  // sharers to INV.
  logic         recall_shared;
  dir_entry_t   recall_entry;
  mask_counts_t recall_counts;

  assign recall_shared = (victim_info.state == STATE_LV);

  always_comb begin
    recall_entry              = victim_entry;
    recall_entry.valid        = 1'b1;
    recall_entry.is_global    = 1'b0;
    recall_entry.lock         = 1'b1;
    recall_entry.cluster_mask = recall_shared ? '0 : victim_entry.cluster_mask;
  end

  always_comb begin
    recall_counts = victim_counts;
    if (recall_shared) begin
      recall_counts.clusters   = '0;
      recall_counts.total      = '0;
      recall_counts.total_less = '1;
    end
  end

  logic [ADDR_BITS-1:0] victim_addr;
  logic                 s4_victim_line;

  assign victim_addr    = {victim_entry.tag, s5_set, header.addr[3:0]};
  assign s4_victim_line = (victim_addr == s4_issue.header.addr);

  always_comb begin
    plan            = '0;
    plan.action     = action;
    plan.port       = s5_issue.port;
    plan.slot       = s5_issue.slot;
    plan.has_data   = header.has_data;
    plan.addr       = header.addr;
    plan.victim_addr = victim_addr;

    plan.rsp_socket  = requester_socket;
    plan.rsp_cluster = header.req_cluster;
    plan.rsp_tag     = header.req_tag;
    plan.roles.requester_link = requester_link;

    plan.writer_socket  = requester_socket;
    plan.writer_cluster = header.req_cluster;
    plan.writer_tag     = header.req_tag;
    plan.roles.writer_link = requester_link;

    plan.probe_clusters = target_clusters;
    plan.probe_sockets  = target_sockets;
    plan.probe_socket   = requester_socket;
    plan.probe_cluster  = header.req_cluster;
    plan.probe_tag      = header.req_tag;

    plan.evict_cmd      = CMD_INV;
    plan.evict_clusters = victim_entry.cluster_mask;
    plan.evict_sockets  = victim_entry.socket_mask;
    plan.evict_way      = victim_way[0];
    plan.evict_tag      = {2'b00, victim_index};

    plan.own_cluster = header.req_cluster;
    plan.own_tag     = {2'b00, start_index};

    plan.answer_socket  = open.held_socket;
    plan.answer_cluster = open.held_cluster;
    plan.answer_tag     = open.held_tag;
    plan.data_way       = hit ? hit_way[0] : open.rlc_way;

    // Payloads of a transaction that starts here and of a victim
    start_payload                = '0;
    start_payload.request_upgrade = (header.cmd == CMD_UPG);
    start_payload.requester_link = requester_link;
    start_payload.req_socket     = requester_socket;
    start_payload.req_cluster    = header.req_cluster;
    start_payload.req_tag        = header.req_tag;
    start_payload.rlc_way        = hit ? hit_way[0] : victim_way[0];
    start_payload.owner_valid    = hit_owner_valid;
    start_payload.owner_link     = hit_owner_link;
    start_payload.owner_id       = hit_owner_id;

    victim_payload                = '0;
    victim_payload.kind           = s5_home ? KIND_HOME_EVICT : KIND_RLC_EVICT;
    victim_payload.requester_link = requester_link;
    victim_payload.req_socket     = requester_socket;
    victim_payload.req_cluster    = header.req_cluster;
    victim_payload.req_tag        = header.req_tag;
    victim_payload.count          = victim_count;
    victim_payload.exclusive      = 1'b1;
    victim_payload.rlc_way        = victim_way[0];
    victim_payload.owner_valid    = victim_owner_valid;
    victim_payload.owner_link     = victim_owner_link;
    victim_payload.owner_id       = victim_owner_id;

    request_write   = 1'b0;
    start_alloc     = 1'b0;
    victim_alloc    = 1'b0;
    payload_write   = 1'b0;
    payload_release = 1'b0;
    next_payload    = open;
    pointer_step    = 1'b0;
    use_update      = 1'b0;
    use_value       = write_way[0];
    stray_now       = 1'b0;
    protocol_now    = 1'b0;

    allocate = ~hit & ((action == ACT_HOME_READ_MEMORY) | (action == ACT_HOME_READ_PROBE)
                       | (action == ACT_HOME_READX_MEMORY) | (action == ACT_HOME_READX_PROBE)
                       | (action == ACT_RLC_READ_HOME) | (action == ACT_RLC_READX_HOME));

    case (action)
      // ----------------------------------------------------------------------
      // Refusals and discards
      // ----------------------------------------------------------------------
      ACT_DROP: begin
        protocol_now = 1'b1;
      end
      ACT_STRAY: begin
        stray_now = 1'b1;
      end
      ACT_NACK, ACT_NACK_PROTOCOL: begin
        plan.roles.requester = 1'b1;
        plan.rsp_cmd         = header.cmd;
        plan.rsp_nack        = 1'b1;
        protocol_now         = (action == ACT_NACK_PROTOCOL);
      end

      // ----------------------------------------------------------------------
      // Requests to home lines
      // ----------------------------------------------------------------------
      ACT_HOME_READ_MEMORY, ACT_HOME_READX_MEMORY: begin
        plan.roles.memory   = 1'b1;
        plan.memory_cmd     = CMD_MRD;
        request_write       = 1'b1;
        start_alloc         = 1'b1;
        start_payload.kind  = (action == ACT_HOME_READ_MEMORY) ? KIND_HOME_READ : KIND_HOME_READX;
        start_payload.count = 6'd1;
      end
      ACT_HOME_READ_PROBE, ACT_HOME_READX_PROBE, ACT_HOME_UPGRADE_INV: begin
        plan.roles.cluster_probe = |target_clusters;
        plan.roles.socket_probe  = |target_sockets;
        plan.probe_cmd           = (action == ACT_HOME_READ_PROBE) ? CMD_INTS : CMD_INV;
        request_write            = 1'b1;
        start_alloc              = 1'b1;
        start_payload.count      = target_count;
        start_payload.exclusive  = (action != ACT_HOME_READ_PROBE);
        case (action)
          ACT_HOME_READ_PROBE:  start_payload.kind = KIND_HOME_READ;
          ACT_HOME_READX_PROBE: start_payload.kind = KIND_HOME_READX;
          default:              start_payload.kind = KIND_HOME_UPGRADE;
        endcase
        // Without a way the requester is asked as well. It answers after its
        // DATAX, so the exclusive copy comes back within this transaction.
        if ((action == ACT_HOME_READX_PROBE) & wayless) begin
          plan.roles.cluster_probe = 1'b1;
          plan.roles.socket_probe  = 1'b1;
          plan.probe_clusters      = entry.cluster_mask;
          plan.probe_sockets       = entry.socket_mask;
          start_payload.kind       = KIND_HOME_WAYLESS;
          start_payload.count      = fresh_counts.total;
        end
      end
      ACT_HOME_UPGRADE_ACK: begin
        plan.roles.requester = 1'b1;
        plan.rsp_cmd         = CMD_ACK;
        request_write        = 1'b1;
      end
      ACT_HOME_WB_OWNER, ACT_HOME_WB_DISCARD: begin
        plan.roles.requester = 1'b1;
        plan.rsp_cmd         = CMD_ACK;
        plan.roles.memory    = (action == ACT_HOME_WB_OWNER);
        plan.memory_cmd      = CMD_MWR;
        request_write        = (action == ACT_HOME_WB_OWNER);
      end
      // The owner's line goes to memory, and the requester gets it from the
      // last answer or from a memory read behind this write
      ACT_HOME_WB_LOCKED: begin
        plan.roles.writer        = 1'b1;
        plan.roles.memory        = 1'b1;
        plan.memory_cmd          = CMD_MWR;
        plan.own_cluster         = open.req_cluster;
        plan.own_tag             = {2'b00, open_index};
        payload_write            = 1'b1;
        next_payload.owner_valid = 1'b0;
      end

      // ----------------------------------------------------------------------
      // Requests to remote lines
      // ----------------------------------------------------------------------
      ACT_RLC_READ_HIT, ACT_RLC_READX_HIT: begin
        plan.roles.requester = 1'b1;
        plan.rsp_cmd         = (action == ACT_RLC_READ_HIT) ? CMD_DATA : CMD_DATAX;
        plan.rsp_source      = DATA_RLC;
        request_write        = 1'b1;
        use_update           = 1'b1;
      end
      ACT_RLC_READ_PROBE: begin
        plan.roles.cluster_probe = 1'b1;
        plan.probe_cmd           = CMD_INTS;
        request_write            = 1'b1;
        start_alloc              = 1'b1;
        start_payload.kind       = KIND_RLC_READ;
        start_payload.count      = target_count;
        use_update               = 1'b1;
      end
      ACT_RLC_READ_HOME: begin
        plan.roles.home_request = 1'b1;
        plan.home_cmd           = CMD_RD;
        request_write           = 1'b1;
        start_alloc             = 1'b1;
        start_payload.kind      = KIND_RLC_READ;
        start_payload.count     = 6'd1;
        start_payload.requester_shared = sharer;
        use_update              = 1'b1;
      end
      ACT_RLC_READX_PROBE, ACT_RLC_UPGRADE_INV: begin
        plan.roles.cluster_probe       = 1'b1;
        plan.probe_cmd                 = CMD_INV;
        request_write                  = 1'b1;
        start_alloc                    = 1'b1;
        start_payload.kind             = (action == ACT_RLC_READX_PROBE) ? KIND_RLC_READX : KIND_RLC_UPGRADE;
        start_payload.count            = target_count;
        start_payload.exclusive        = 1'b1;
        start_payload.rlc_data         = (state == STATE_LV);
        start_payload.requester_shared = sharer;
        use_update                     = 1'b1;
      end
      ACT_RLC_READX_UPGRADE, ACT_RLC_READX_HOME: begin
        plan.roles.cluster_probe       = |target_clusters;
        plan.probe_cmd                 = CMD_INV;
        plan.roles.home_request        = 1'b1;
        plan.home_cmd                  = (action == ACT_RLC_READX_UPGRADE) ? CMD_UPG : CMD_RDX;
        request_write                  = 1'b1;
        start_alloc                    = 1'b1;
        start_payload.kind             = ((header.cmd == CMD_UPG) & sharer & ~entry.inexact
                                          & (action == ACT_RLC_READX_UPGRADE)) ? KIND_RLC_UPGRADE : KIND_RLC_READX;
        start_payload.count            = target_count + 6'd1;
        start_payload.exclusive        = 1'b1;
        start_payload.rlc_data         = (action == ACT_RLC_READX_UPGRADE);
        start_payload.start_global     = (action == ACT_RLC_READX_UPGRADE);
        start_payload.start_inexact    = entry.inexact & (action == ACT_RLC_READX_HOME);
        start_payload.requester_shared = sharer;
        use_update                     = 1'b1;
        if ((action == ACT_RLC_READX_HOME) & wayless) begin
          plan.roles.cluster_probe = 1'b1;
          plan.probe_clusters      = entry.cluster_mask;
          start_payload.kind       = KIND_RLC_WAYLESS;
          start_payload.count      = fresh_counts.total + 6'd1;
          start_payload.rlc_way    = wayless_slot;
        end
      end
      ACT_RLC_UPGRADE_ACK: begin
        plan.roles.requester = 1'b1;
        plan.rsp_cmd         = CMD_ACK;
        request_write        = 1'b1;
        use_update           = 1'b1;
      end
      ACT_RLC_WB_OWNER: begin
        plan.roles.requester = 1'b1;
        plan.rsp_cmd         = CMD_ACK;
        plan.roles.fill      = 1'b1;
        request_write        = 1'b1;
      end
      ACT_RLC_WB_DISCARD: begin
        plan.roles.requester = 1'b1;
        plan.rsp_cmd         = CMD_ACK;
      end
      // The owner's line is kept in the RLC data, which the last answer
      // sends on when it carries no line of its own
      ACT_RLC_WB_LOCKED: begin
        plan.roles.writer        = 1'b1;
        plan.roles.fill          = hit;
        payload_write            = hit;
        next_payload.rlc_data    = 1'b1;
        next_payload.owner_valid = 1'b0;
      end
      ACT_RLC_RECALL: begin
        plan.roles.requester      = 1'b1;
        plan.rsp_cmd              = header.cmd;
        plan.rsp_nack             = 1'b1;
        plan.roles.evict_clusters = 1'b1;
        plan.evict_cmd            = recall_shared ? CMD_INV : CMD_INTS;
        request_write             = 1'b1;
        victim_alloc              = 1'b1;
        victim_payload.kind       = KIND_RLC_RECALL;
        victim_payload.exclusive  = recall_shared;
        victim_payload.count      = {1'b0, victim_cluster_count};
      end

      // ----------------------------------------------------------------------
      // Interventions from the home
      // ----------------------------------------------------------------------
      ACT_PROBE_DATA, ACT_PROBE_ACK: begin
        plan.roles.requester = 1'b1;
        plan.rsp_home        = 1'b1;
        plan.rsp_cmd         = (action == ACT_PROBE_DATA) ? CMD_IDATA : CMD_IACK;
        plan.rsp_source      = (action == ACT_PROBE_DATA) ? DATA_RLC : DATA_NONE;
        request_write        = hit & (update != UPDATE_KEEP);
      end
      ACT_PROBE_LOCAL, ACT_PROBE_OWNER, ACT_PROBE_ALL: begin
        plan.roles.cluster_probe = 1'b1;
        plan.probe_cmd           = header.cmd;
        plan.probe_clusters      = probe_clusters;
        request_write            = hit;
        start_alloc              = 1'b1;
        start_payload.kind       = KIND_RLC_PROBE;
        start_payload.count      = probe_count;
        start_payload.exclusive  = (header.cmd == CMD_INV);
        start_payload.rlc_data   = (action == ACT_PROBE_LOCAL) & (state == STATE_LV);
      end
      ACT_PROBE_PROTOCOL: begin
        plan.roles.requester = 1'b1;
        plan.rsp_home        = 1'b1;
        plan.rsp_cmd         = CMD_IACK;
        protocol_now         = 1'b1;
      end
      ACT_PROBE_HOLD: begin
        payload_write             = 1'b1;
        next_payload.held_valid   = 1'b1;
        next_payload.held_inv     = (header.cmd == CMD_INV);
        next_payload.held_socket  = header.req_socket;
        next_payload.held_cluster = header.req_cluster;
        next_payload.held_tag     = header.req_tag;
      end

      // ----------------------------------------------------------------------
      // Answers
      // ----------------------------------------------------------------------
      ACT_ANSWER, ACT_COMPLETE, ACT_COMPLETE_MEMORY, ACT_COMPLETE_HELD, ACT_GRANT, ACT_ANSWER_WB: begin
        plan.rsp_socket           = open.req_socket;
        plan.rsp_cluster          = open.req_cluster;
        plan.rsp_tag              = open.req_tag;
        plan.roles.requester_link = open.requester_link;
        plan.rsp_source           = DATA_SLOT;
        plan.own_cluster          = open.req_cluster;
        plan.own_tag              = {2'b00, open_index};
        next_payload.count        = open.count - 6'd1;
        if (s5_home) begin
          // A line that an IDATA carries reaches memory, but for the last
          // answer of an exclusive read, which goes to the requester alone.
          // The requester's data leaves only with the last answer.
          plan.memory_cmd = CMD_MWR;
          case (action)
            ACT_ANSWER: begin
              plan.roles.memory = idata_line;
              payload_write     = 1'b1;
            end
            ACT_COMPLETE_MEMORY: begin
              plan.roles.memory           = 1'b1;
              plan.memory_cmd             = CMD_MRD;
              payload_write               = 1'b1;
              next_payload.count          = open.count;
            end
            // Memory data for a requester that must answer last: it is named
            // the owner, so its IDATA or WB carries the line
            ACT_GRANT: begin
              plan.roles.requester     = 1'b1;
              plan.rsp_cmd             = CMD_DATAX;
              payload_write            = 1'b1;
              next_payload.owner_valid = 1'b1;
              next_payload.owner_link  = open.requester_link;
              next_payload.owner_id    = open.requester_link ? {1'b0, open.req_socket} : open.req_cluster;
            end
            default: begin
              payload_release = 1'b1;
              request_write   = hit & (open.kind != KIND_HOME_EVICT);
              if (open.kind == KIND_HOME_UPGRADE) begin
                plan.roles.requester = 1'b1;
                plan.rsp_cmd         = CMD_ACK;
                plan.rsp_source      = DATA_NONE;
                plan.roles.memory    = idata_line;
              end else if ((open.kind == KIND_HOME_EVICT) | (open.kind == KIND_HOME_WAYLESS)) begin
                plan.roles.memory = idata_line;
              end else begin
                plan.roles.requester = 1'b1;
                plan.rsp_cmd         = (open.kind == KIND_HOME_READX) ? CMD_DATAX : CMD_DATA;
                plan.roles.memory    = idata_line & (open.kind == KIND_HOME_READ);
              end
            end
          endcase
        end else begin
          // The home's line for an exclusive read without a way waits in
          // the set's RLC data while local answers are still out
          plan.roles.fill = line_now & (hit | ((open.kind == KIND_RLC_WAYLESS) & (action == ACT_ANSWER)));
          if ((s5_issue.port == PORT_LINK) & (header.cmd != CMD_IDATA) & (header.cmd != CMD_IACK)) begin
            if (header.nack) begin
              next_payload.home_reply = REPLY_NACK;
            end else if (data_now & hit) begin
              next_payload.home_reply = REPLY_DATA;
              next_payload.rlc_data   = 1'b1;
            end else begin
              next_payload.home_reply = REPLY_ACK;
            end
          end
          case (action)
            ACT_ANSWER: begin
              payload_write = 1'b1;
            end
            // Every answer but the requester's is in, and it is named owner
            ACT_GRANT: begin
              plan.roles.requester     = 1'b1;
              payload_write            = 1'b1;
              next_payload.owner_valid = ~home_nack;
              next_payload.owner_link  = 1'b0;
              next_payload.owner_id    = open.req_cluster;
              if (home_nack) begin
                plan.rsp_cmd    = open.request_upgrade ? CMD_UPG : CMD_RDX;
                plan.rsp_nack   = 1'b1;
                plan.rsp_source = DATA_NONE;
              end else begin
                plan.rsp_cmd    = CMD_DATAX;
                plan.rsp_source = line_now ? DATA_SLOT : DATA_RLC;
              end
            end
            // The owner's line goes home on the held link_out header, and the
            // home's ACK ends the transaction
            ACT_ANSWER_WB: begin
              plan.roles.home_request  = 1'b1;
              plan.home_cmd            = CMD_WB;
              payload_write            = 1'b1;
              next_payload.count       = open.count;
              next_payload.owner_valid = 1'b0;
            end
            default: begin
              // Last answer: the response that the transaction owes
              request_write  = hit & (open.kind != KIND_RLC_EVICT);
              case (open.kind)
                KIND_RLC_READ: begin
                  plan.roles.requester = 1'b1;
                  if (line_now) begin
                    plan.rsp_cmd = CMD_DATA;
                  end else if (home_nack) begin
                    plan.rsp_cmd    = CMD_RD;
                    plan.rsp_nack   = 1'b1;
                    plan.rsp_source = DATA_NONE;
                  end else begin
                    plan.rsp_cmd    = CMD_DATA;
                    plan.rsp_source = DATA_RLC;
                  end
                end
                KIND_RLC_READX: begin
                  plan.roles.requester = 1'b1;
                  if (home_nack) begin
                    plan.rsp_cmd    = open.request_upgrade ? CMD_UPG : CMD_RDX;
                    plan.rsp_nack   = 1'b1;
                    plan.rsp_source = DATA_NONE;
                  end else begin
                    plan.rsp_cmd    = CMD_DATAX;
                    plan.rsp_source = line_now ? DATA_SLOT : DATA_RLC;
                  end
                end
                KIND_RLC_UPGRADE: begin
                  plan.roles.requester = 1'b1;
                  if (home_nack) begin
                    plan.rsp_cmd    = CMD_UPG;
                    plan.rsp_nack   = 1'b1;
                    plan.rsp_source = DATA_NONE;
                  end else if (line_now) begin
                    plan.rsp_cmd = CMD_DATAX;
                  end else if (open.home_reply == REPLY_DATA) begin
                    plan.rsp_cmd    = CMD_DATAX;
                    plan.rsp_source = DATA_RLC;
                  end else begin
                    plan.rsp_cmd    = CMD_ACK;
                    plan.rsp_source = DATA_NONE;
                  end
                end
                KIND_RLC_PROBE: begin
                  plan.roles.requester = 1'b1;
                  plan.rsp_home        = 1'b1;
                  if (line_now) begin
                    plan.rsp_cmd = CMD_IDATA;
                  end else if (open.rlc_data) begin
                    plan.rsp_cmd    = CMD_IDATA;
                    plan.rsp_source = DATA_RLC;
                  end else begin
                    plan.rsp_cmd    = CMD_IACK;
                    plan.rsp_source = DATA_NONE;
                  end
                end
                default: begin
                  plan.roles.requester = 1'b0;
                end
              endcase

              // An intervention that waited is carried out on the state
              // that the transaction leaves.
              if (action == ACT_COMPLETE_HELD) begin
                plan.answer_source = line_now ? DATA_SLOT : DATA_RLC;
                if (open.kind == KIND_RLC_EVICT) begin
                  plan.roles.home_answer = 1'b1;
                  plan.answer_cmd        = CMD_IACK;
                  plan.answer_source     = DATA_NONE;
                  payload_release        = 1'b1;
                end else begin
                  case (held_plan_choice)
                    PROBE_DATA: begin
                      plan.roles.home_answer = 1'b1;
                      plan.answer_cmd        = CMD_IDATA;
                      payload_release        = 1'b1;
                    end
                    PROBE_ACK: begin
                      plan.roles.home_answer = 1'b1;
                      plan.answer_cmd        = CMD_IACK;
                      plan.answer_source     = DATA_NONE;
                      payload_release        = 1'b1;
                    end
                    default: begin
                      plan.roles.cluster_probe    = 1'b1;
                      plan.probe_cmd              = open.held_inv ? CMD_INV : CMD_INTS;
                      plan.probe_clusters         = hit ? finished_entry.cluster_mask : '1;
                      plan.probe_socket           = open.held_socket;
                      plan.probe_cluster          = open.held_cluster;
                      plan.probe_tag              = open.held_tag;
                      payload_write               = 1'b1;
                      next_payload                = '0;
                      next_payload.kind           = KIND_RLC_PROBE;
                      next_payload.requester_link = 1'b1;
                      next_payload.req_socket     = open.held_socket;
                      next_payload.req_cluster    = open.held_cluster;
                      next_payload.req_tag        = open.held_tag;
                      next_payload.count          = hit ? finished_count : 6'(CLUSTERS);
                      next_payload.exclusive      = open.held_inv;
                      next_payload.rlc_data       = hit & (finished_state == STATE_LV);
                      next_payload.rlc_way        = open.rlc_way;
                      next_payload.owner_valid    = (held_plan_choice == PROBE_OWNER);
                      next_payload.owner_id       = one_hot_index(finished_entry.cluster_mask);
                    end
                  endcase
                end
              end else begin
                payload_release = 1'b1;
              end
            end
          endcase
        end
      end
      default: begin
        plan.roles = '0;
      end
    endcase

    // Victim of a miss
    if (allocate) begin
      use_value   = victim_way[0];
      if (way_evict) begin
        plan.roles.evict_clusters  = |victim_entry.cluster_mask;
        plan.roles.evict_sockets   = |victim_entry.socket_mask;
        plan.roles.evict_writeback = victim_writeback;
        victim_alloc               = victim_holders;
        pointer_step               = s5_home;
      end
    end

    // A set without a usable way is served without an entry
    if (~hit & no_way) begin
      request_write = 1'b0;
      use_update    = 1'b0;
    end
  end

  assign start_holds_way = hit | (allocate & ~no_way);

  // ==========================================================================
  // S5: error status, scrub, retirement, injection
  // ==========================================================================
  logic [DIR_WAYS-1:0] error_ways;
  logic [DIR_WAYS-1:0] error_select;
  logic [2:0]          error_way;
  logic                error_valid;
  logic                error_uncorrectable;
  logic [6:0]          error_syndrome;
  dir_entry_t          error_entry;
  mask_counts_t        error_counts;
  logic                scrub;

  always_comb begin
    if (s5_home) begin
      error_ways = (way_corrected[DIR_WAYS-1:0] | way_uncorrectable[DIR_WAYS-1:0]) & ~way_retired[DIR_WAYS-1:0];
    end else begin
      error_ways = {6'b0, (way_corrected[WAYS-1:DIR_WAYS] | way_uncorrectable[WAYS-1:DIR_WAYS])
                          & ~way_retired[WAYS-1:DIR_WAYS]};
    end
  end

  assign error_select = error_ways & (~error_ways + 1'b1);
  assign error_valid  = s5_valid & (|error_ways);

  always_comb begin
    error_way           = '0;
    error_uncorrectable = 1'b0;
    error_syndrome      = '0;
    error_entry         = '0;
    error_counts        = '0;
    for (int way = 0; way < DIR_WAYS; way++) begin
      if (error_select[way]) begin
        error_way           = 3'(way);
        error_uncorrectable = s5_home ? way_uncorrectable[way] : way_uncorrectable[DIR_WAYS + (way % RLC_WAYS)];
        error_syndrome      = s5_home ? s5_syndrome[way] : s5_syndrome[DIR_WAYS + (way % RLC_WAYS)];
        error_entry         = s5_home ? way_entry[way] : way_entry[DIR_WAYS + (way % RLC_WAYS)];
        error_counts        = s5_home ? way_counts[way] : way_counts[DIR_WAYS + (way % RLC_WAYS)];
      end
    end
  end

  // A corrected way goes back to its array when the request cannot write.
  // Every start writes its entry but a WB from other than the exact owner,
  // which is discarded. That is taken from the command and
  // the owner bit, not from the decoded starts, to keep the decoders off
  // the select of the written entry.
  logic may_write;

  assign may_write = s5_response ? (locked & facts.last) : (~s5_command[CANDIDATES][CMD_WB] | owner);
  assign scrub     = error_valid & ~error_uncorrectable & ~may_write;

  // Retirement into the first free register
  logic [RETIRED_REGS-1:0] retired_free;
  logic [RETIRED_REGS-1:0] retired_select;
  logic                    retire_now;

  always_comb begin
    for (int index = 0; index < RETIRED_REGS; index++) begin
      retired_free[index] = ~retired_list[index].valid;
    end
  end

  assign retired_select = retired_free & (~retired_free + 1'b1);
  assign retire_now     = error_valid & error_uncorrectable;

  // Injection: armed until one request write of the chosen array takes it
  logic inject_block;
  logic inject_now;

  assign inject_now = ecc_inject.arm & ~inject_block & s5_valid & request_write & (ecc_inject.array == rlc);

  // ==========================================================================
  // S5 to S6 registers
  // ==========================================================================
  dir_entry_t           final_entry;
  logic [CODE_BITS-1:0] s6_inject_pattern;
  logic                 s6_inject;
  logic [CODE_BITS-1:0] s6_inject_mask;
  packet_plan_t         s6_plan;
  reservation_t         s6_reservation;
  logic                 s6_plan_valid;
  logic                 s6_stray;
  logic                 s6_protocol;
  logic                 s6_link_hold;
  logic                 s6_link_release;
  logic                 s6_release_slot;

  // The entry and way to write are chosen without the action, which only
  // enables the write. A scrub waits for a request that cannot write.
  mask_counts_t final_counts;
  mask_counts_t write_counts;

  always_comb begin
    if (s5_response) begin
      final_entry  = open.held_valid ? held_entry : finished_entry;
      final_counts = open.held_valid ? held_counts : finished_counts;
    end else if (~hit & way_recall) begin
      final_entry  = recall_entry;
      final_counts = recall_counts;
    end else begin
      final_entry  = updated_entry;
      final_counts = updated_counts;
    end
  end

  // Holders of the written entry, kept beside it so that the request
  // behind does not count the distance-1 write
  assign write_counts = may_write ? final_counts : error_counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_write.valid       <= 1'b0;
      s6_write_valid_copy  <= 1'b0;
      s6_plan_valid        <= 1'b0;
      trim_valid           <= 1'b0;
      s6_stray             <= 1'b0;
      s6_protocol          <= 1'b0;
      s6_link_hold         <= 1'b0;
      s6_link_release      <= 1'b0;
      wayless_busy         <= '0;
      s6_retire_valid      <= 1'b0;
      s6_round_robin_valid <= 1'b0;
      s6_use_valid         <= 1'b0;
      alloc0_valid         <= 1'b0;
      alloc1_valid         <= 1'b0;
      write_valid          <= 1'b0;
      release_valid        <= 1'b0;
      ecc_event_valid      <= 1'b0;
      retire_full_event    <= 1'b0;
      inject_done          <= 1'b0;
      s6_inject            <= 1'b0;
      inject_block         <= 1'b0;
      forward_alloc0       <= '0;
      forward_alloc1       <= '0;
      forward_write        <= '0;
      forward_release      <= 1'b0;
    end else begin
      forward_alloc0       <= {2{s5_valid & start_alloc & s4_same_line}};
      forward_alloc1       <= {2{s5_valid & victim_alloc & s4_victim_line}};
      forward_write        <= {2{s5_valid & payload_write & s4_same_line}};
      forward_release      <= s5_valid & payload_release & s4_same_line;
      s6_write.valid       <= s5_valid & (request_write | scrub);
      s6_write_valid_copy  <= s5_valid & (request_write | scrub);
      s6_plan_valid        <= s5_valid & (action != ACT_IDLE);
      trim_valid           <= s5_valid;
      s6_stray             <= s5_valid & stray_now;
      s6_protocol          <= s5_valid & protocol_now;
      s6_link_hold         <= s5_valid & link_hold_start;
      s6_link_release      <= s5_valid & link_hold_end;
      wayless_busy         <= (wayless_busy & ~({2{s6_link_release}} & {s6_release_slot, ~s6_release_slot}))
                            | ({2{s5_valid & link_hold_start}} & {wayless_slot, ~wayless_slot});
      s6_retire_valid      <= retire_now & (|retired_free);
      s6_round_robin_valid <= s5_valid & pointer_step;
      s6_use_valid         <= s5_valid & use_update;
      alloc0_valid         <= s5_valid & start_alloc;
      alloc1_valid         <= s5_valid & victim_alloc;
      write_valid          <= s5_valid & payload_write;
      release_valid        <= s5_valid & payload_release;
      ecc_event_valid      <= error_valid;
      retire_full_event    <= retire_now & ~(|retired_free);
      inject_done          <= inject_now;
      s6_inject            <= inject_now;
      inject_block         <= ecc_inject.arm & (inject_block | inject_now);
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_own_line         <= request_write & (action != ACT_RLC_RECALL);
      s6_own_line_copy    <= request_write & (action != ACT_RLC_RECALL);
      s6_recall           <= request_write & (action == ACT_RLC_RECALL);
      s6_recall_copy      <= request_write & (action == ACT_RLC_RECALL);
      s6_scrub            <= scrub;
      s6_write.array      <= rlc;
      s6_write_array_copy <= rlc;
      s6_write.set   <= s5_set;
      s6_write.way   <= may_write ? write_way : error_way;
      s6_write.entry <= may_write ? final_entry : error_entry;
      s6_write_counts <= write_counts;
      s6_inject_pattern <= (CODE_BITS'(1) << ecc_inject.bit_a)
                         ^ (ecc_inject.double_bit ? (CODE_BITS'(1) << ecc_inject.bit_b) : '0);
      s6_plan        <= plan;
      s6_reservation <= s5_issue.reservation;

      s6_release_slot      <= open.rlc_way;
      s6_retire_array      <= rlc;
      s6_retire_set        <= s5_set;
      s6_retire_way        <= error_way;
      s6_round_robin_set   <= s5_set;
      s6_round_robin_value <= victim_way + 3'd1;
      s6_use_set           <= s5_set;
      s6_use_value         <= use_value;

      alloc0_index   <= start_index;
      alloc0_addr    <= header.addr;
      alloc0_payload <= PAYLOAD_BITS'(start_payload);
      alloc0_holds_way <= start_holds_way;
      alloc1_writeback <= victim_writeback;
      alloc1_index   <= victim_index;
      alloc1_addr    <= victim_addr;
      alloc1_payload <= PAYLOAD_BITS'(victim_payload);
      write_index    <= open_index;
      write_payload  <= PAYLOAD_BITS'(next_payload);
      release_index  <= open_index;

      ecc_report.uncorrectable <= error_uncorrectable;
      ecc_report.array         <= rlc;
      ecc_report.way           <= error_way;
      ecc_report.set           <= s5_set;
      ecc_report.syndrome      <= error_syndrome;
    end
  end

  // Replacement state and retired ways change at the S5 edge, so the
  // request behind reads them at S4 and forwards the update at S5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        round_robin[set] <= '0;
      end
      use_bit <= '0;
      for (int index = 0; index < RETIRED_REGS; index++) begin
        retired_list[index] <= '0;
      end
    end else begin
      if (s5_valid & pointer_step) begin
        round_robin[s5_set] <= victim_way + 3'd1;
      end
      if (s5_valid & use_update) begin
        use_bit[s5_set] <= use_value;
      end
      for (int index = 0; index < RETIRED_REGS; index++) begin
        if (retire_now & retired_select[index]) begin
          retired_list[index].valid <= 1'b1;
          retired_list[index].array <= rlc;
          retired_list[index].way   <= error_way;
          retired_list[index].set   <= s5_set;
        end
      end
    end
  end

  assign retired = retired_list;

  // ==========================================================================
  // S6: array write
  // ==========================================================================
  logic [CODE_BITS-1:0] write_code;
  logic [CODE_BITS-1:0] rlc_init_code;
  logic [ENTRY_BITS-1:0] write_raw;
  dir_entry_t            rlc_init_entry;

  assign write_raw = s6_write.array ? to_rlc(s6_write.entry) : ENTRY_BITS'(s6_write.entry);

  always_comb begin
    rlc_init_entry        = '0;
    rlc_init_entry.is_global = 1'b1;
  end

  secded_encode u_encode (
    .data (write_raw),
    .code (write_code)
  );

  secded_encode u_encode_init (
    .data (to_rlc(rlc_init_entry)),
    .code (rlc_init_code)
  );

  // The pattern is registered without the decision, which comes late at S5
  assign s6_inject_mask = s6_inject ? s6_inject_pattern : '0;

  assign write_addr     = init_write ? init_set : s6_write.set;
  assign dir_write_data = init_write ? '0 : (write_code ^ s6_inject_mask);
  assign rlc_write_data = init_write ? rlc_init_code : (write_code ^ s6_inject_mask);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_write_enable[way] = init_write
                            | (s6_write.valid & (s6_write.array == (way >= DIR_WAYS))
                               & (s6_write.way == 3'(way % DIR_WAYS)));
    end
  end

  // Write history for the bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_write.valid <= 1'b0;
      s8_write.valid <= 1'b0;
    end else begin
      s7_write.valid <= s6_write.valid;
      s8_write.valid <= s7_write.valid;
    end
  end

  always_ff @(posedge clk) begin
    s7_write.array <= s6_write.array;
    s7_write.set   <= s6_write.set;
    s7_write.way   <= s6_write.way;
    s7_write.entry <= s6_write.entry;
    s8_write.array <= s7_write.array;
    s8_write.set   <= s7_write.set;
    s8_write.way   <= s7_write.way;
    s8_write.entry <= s7_write.entry;
    s7_write_counts <= s6_write_counts;
    s8_write_counts <= s7_write_counts;
  end

  // ==========================================================================
  // S6 and S7: packets
  // ==========================================================================
  // Trim at S6: the reservation less the packets that the plan pushes at S7
  reservation_t used;

  assign used = role_reservation(s6_plan.roles);

  // The held link_out header stays out of the trim from the start of its
  // transaction and comes back with the WB's push or with the end
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      trim[2*queue +: 2] = s6_reservation[2*queue +: 2] - used[2*queue +: 2];
    end
    trim[2*Q_LINK_REQ +: 2] = trim[2*Q_LINK_REQ +: 2] - 2'(s6_link_hold) + 2'(s6_link_release);
  end

  packet_gen u_packet_gen (
    .clk          (clk),
    .rst_n        (rst_n),
    .plan_valid   (s6_plan_valid),
    .plan         (s6_plan),
    .socket_id    (socket_id),
    .reset_epoch  (reset_epoch),
    .push_valid   (push_valid),
    .push         (push),
    .fill_valid   (fill_valid),
    .fill         (fill),
    .retire_valid (retire_valid),
    .retire_port  (retire_port),
    .retire_slot  (retire_slot),
    .nack_event   (nack_event)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_response_event <= 1'b0;
      protocol_event_pipe  <= 1'b0;
    end else begin
      stray_response_event <= s6_stray;
      protocol_event_pipe  <= s6_protocol;
    end
  end

  assign transient_used = used_count;

  // Room for one intervention: the arbiter lets one into the pipeline at a
  // time, and requests never take the last entries, so an entry free here
  // is still free when the intervention reaches S5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intervention_room <= 1'b0;
    end else begin
      intervention_room <= (free_count != '0);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && s5_valid) begin
      assert (!request_write || may_write)
        else $error("dir_pipeline: action %0d writes an entry chosen for no write", action);
      assert (!((action == ACT_PROBE_PROTOCOL) && !locked))
        else $error("dir_pipeline: intervention without a free transient entry");
    end
    if (rst_n && s6_write.valid) begin
      assert (s6_write_counts.clusters == 5'(count_bits({s6_write.entry.cluster_mask, SOCKETS'(0)}))
              && s6_write_counts.sockets == 4'(count_bits({CLUSTERS'(0), s6_write.entry.socket_mask}))
              && s6_write_counts.total == count_bits({s6_write.entry.cluster_mask, s6_write.entry.socket_mask})
              && s6_write_counts.total_less == s6_write_counts.total - 6'd1)
        else $error("dir_pipeline: holder counts of the written entry do not match its masks");
    end
    if (rst_n && s5_valid) begin
      assert (!s6_retire_valid || (s5_near_set_state == (s6_retire_set == s5_set)))
        else $error("dir_pipeline: registered set compare differs from the retired set one ahead");
      assert (!s6_round_robin_valid || (s5_near_set_state == (s6_round_robin_set == s5_set)))
        else $error("dir_pipeline: registered set compare differs from the pointer set one ahead");
      assert (!s6_use_valid || (s5_near_set_state == (s6_use_set == s5_set)))
        else $error("dir_pipeline: registered set compare differs from the use bit set one ahead");
    end
    if (rst_n && s5_valid && s6_scrub && (|(s5_hit_select & near_way))) begin
      assert (s5_hit_entry == s6_write.entry)
        else $error("dir_pipeline: a scrub one ahead wrote another entry than the hit it leaves standing");
    end
    if (rst_n && trim_valid) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        assert (32'(used[2*queue +: 2]) + ((queue == Q_LINK_REQ) ? 32'(s6_link_hold) : 0)
                <= 32'(s6_reservation[2*queue +: 2]) + ((queue == Q_LINK_REQ) ? 32'(s6_link_release) : 0))
          else $error("dir_pipeline: action %0d uses %0d packets of queue %0d, reserved %0d",
                      s6_plan.action, used[2*queue +: 2], queue, s6_reservation[2*queue +: 2]);
      end
    end
  end

endmodule
