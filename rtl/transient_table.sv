// ============================================================================
// transient_table.sv
// Locked-line table with address match
// ============================================================================
module transient_table #(
  parameter int ENTRIES      = 32,
  parameter int PAYLOAD_BITS = 32,
  parameter int SET_LSB      = 4,
  parameter int SET_BITS     = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Lookup, S2
  input  logic                    lookup_valid,
  input  logic [39:0]             lookup_addr,

  // Lookup result, S4; free entries, S5
  output logic                    match,
  output logic [5:0]              match_index,
  output logic [PAYLOAD_BITS-1:0] match_payload,
  output logic                    set_reader,
  output logic [5:0]              free_count,
  output logic [5:0]              free_index0,
  output logic [5:0]              free_index1,

  // Updates, S6
  input  logic                    alloc0_valid,
  input  logic [5:0]              alloc0_index,
  input  logic [39:0]             alloc0_addr,
  input  logic [PAYLOAD_BITS-1:0] alloc0_payload,
  input  logic                    alloc0_reader,
  input  logic                    alloc1_valid,
  input  logic [5:0]              alloc1_index,
  input  logic [39:0]             alloc1_addr,
  input  logic [PAYLOAD_BITS-1:0] alloc1_payload,
  input  logic                    alloc1_reader,
  input  logic                    write_valid,
  input  logic [5:0]              write_index,
  input  logic [PAYLOAD_BITS-1:0] write_payload,
  input  logic                    release_valid,
  input  logic [5:0]              release_index,

  output logic [5:0]              used_count
);

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [ENTRIES-1:0]                    entry_valid;
  logic [ENTRIES-1:0][39:0]              entry_addr;
  logic [ENTRIES-1:0][PAYLOAD_BITS-1:0]  entry_payload;
  logic [ENTRIES-1:0]                    entry_reader;

  logic [ENTRIES-1:0]                    alloc0_select;
  logic [ENTRIES-1:0]                    alloc1_select;
  logic [ENTRIES-1:0]                    write_select;
  logic [ENTRIES-1:0]                    release_select;
  logic [ENTRIES-1:0]                    valid_next;
  logic [ENTRIES-1:0][PAYLOAD_BITS-1:0]  payload_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc0_select[i]  = alloc0_valid & (alloc0_index == 6'(i));
      alloc1_select[i]  = alloc1_valid & (alloc1_index == 6'(i));
      write_select[i]   = write_valid & (write_index == 6'(i));
      release_select[i] = release_valid & (release_index == 6'(i));
    end
  end

  // Update ports go to distinct entries, so at most one select is high
  // for each entry.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      valid_next[i] = (entry_valid[i] & ~release_select[i]) | alloc0_select[i] | alloc1_select[i];
      if (alloc0_select[i]) begin
        payload_next[i] = alloc0_payload;
      end else if (alloc1_select[i]) begin
        payload_next[i] = alloc1_payload;
      end else if (write_select[i]) begin
        payload_next[i] = write_payload;
      end else begin
        payload_next[i] = entry_payload[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // Address and payload need no reset: a lookup only sees them through
  // a valid bit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc0_select[i]) begin
        entry_addr[i]   <= alloc0_addr;
        entry_reader[i] <= alloc0_reader;
      end else if (alloc1_select[i]) begin
        entry_addr[i]   <= alloc1_addr;
        entry_reader[i] <= alloc1_reader;
      end
      if (alloc0_select[i] | alloc1_select[i] | write_select[i]) begin
        entry_payload[i] <= payload_next[i];
      end
    end
  end

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================
  // S3 compares against the table as it stands after the updates of the
  // lookup's S2 cycle. The updates of the next two cycles are merged one per
  // stage: at S3 into the hit vector, at S4 into the index and payload that
  // leave the table. The update made in the lookup's S5 cycle belongs to the
  // request just ahead, and the pipeline forwards it itself from its own
  // registers, so that no address compare sits in front of its decoder.

  // --------------------------------------------------------------------------
  // S2: address register
  // --------------------------------------------------------------------------
  logic        s3_valid;
  logic [39:0] s3_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      s3_addr <= lookup_addr;
    end
  end

  // --------------------------------------------------------------------------
  // S3: compare every entry, merge the updates of this cycle
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] s3_hit;
  logic               s3_alloc0_hit;
  logic               s3_alloc1_hit;

  assign s3_alloc0_hit = alloc0_valid & (alloc0_addr == s3_addr);
  assign s3_alloc1_hit = alloc1_valid & (alloc1_addr == s3_addr);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      s3_hit[i] = (entry_valid[i] & ~release_select[i] & (entry_addr[i] == s3_addr))
                | (alloc0_select[i] & s3_alloc0_hit)
                | (alloc1_select[i] & s3_alloc1_hit);
    end
  end

  // Set match for the RLC exclusive read without a way, reduced to one bit
  // here. An entry released in the next two cycles still counts, which
  // refuses that read a little longer than it must.
  logic [SET_BITS-1:0] s3_set;
  logic [ENTRIES-1:0]  s3_set_hit;
  logic                s3_set_reader;

  assign s3_set = s3_addr[SET_LSB +: SET_BITS];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      s3_set_hit[i] = entry_valid[i] & ~release_select[i] & entry_reader[i]
                    & (entry_addr[i][SET_LSB +: SET_BITS] == s3_set);
    end
  end

  assign s3_set_reader = (|s3_set_hit)
                       | (alloc0_valid & alloc0_reader & (alloc0_addr[SET_LSB +: SET_BITS] == s3_set))
                       | (alloc1_valid & alloc1_reader & (alloc1_addr[SET_LSB +: SET_BITS] == s3_set));

  logic               s4_valid;
  logic [39:0]        s4_addr;
  logic [ENTRIES-1:0] s4_hit;
  logic               s4_set_reader;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid      <= 1'b0;
      s4_hit        <= '0;
      s4_set_reader <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      s4_hit        <= s3_valid ? s3_hit : '0;
      s4_set_reader <= s3_valid & s3_set_reader;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_addr <= s3_addr;
    end
  end

  // --------------------------------------------------------------------------
  // S4: encode, select the payload, merge the updates of this cycle
  // --------------------------------------------------------------------------
  // The payload is taken from the entry flops, and this cycle's allocation
  // or write replaces it afterwards. Selecting from the table's next state
  // instead would put the update decode in front of the wide select.
  logic [ENTRIES-1:0]      s4_kept;
  logic                    s4_kept_written;
  logic [5:0]              s4_kept_index;
  logic [PAYLOAD_BITS-1:0] s4_kept_payload;
  logic                    s4_alloc0_hit;
  logic                    s4_alloc1_hit;
  logic [5:0]              s4_index;
  logic [PAYLOAD_BITS-1:0] s4_payload;

  assign s4_kept         = s4_hit & ~release_select;
  assign s4_kept_written = |(s4_kept & write_select);
  assign s4_alloc0_hit   = alloc0_valid & (alloc0_addr == s4_addr);
  assign s4_alloc1_hit   = alloc1_valid & (alloc1_addr == s4_addr);

  // One-hot to index, and an AND-OR payload select
  always_comb begin
    s4_kept_index   = '0;
    s4_kept_payload = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      s4_kept_index   = s4_kept_index | (s4_kept[i] ? 6'(i) : 6'd0);
      s4_kept_payload = s4_kept_payload | (entry_payload[i] & {PAYLOAD_BITS{s4_kept[i]}});
    end
  end

  always_comb begin
    if (s4_alloc0_hit) begin
      s4_index   = alloc0_index;
      s4_payload = alloc0_payload;
    end else if (s4_alloc1_hit) begin
      s4_index   = alloc1_index;
      s4_payload = alloc1_payload;
    end else if (s4_kept_written) begin
      s4_index   = s4_kept_index;
      s4_payload = write_payload;
    end else begin
      s4_index   = s4_kept_index;
      s4_payload = s4_kept_payload;
    end
  end

  assign match         = s4_valid & (s4_alloc0_hit | s4_alloc1_hit | (|s4_kept));

  assign set_reader = s4_set_reader
                    | (s4_valid & alloc0_valid & alloc0_reader & (alloc0_addr[SET_LSB +: SET_BITS] == s4_addr[SET_LSB +: SET_BITS]))
                    | (s4_valid & alloc1_valid & alloc1_reader & (alloc1_addr[SET_LSB +: SET_BITS] == s4_addr[SET_LSB +: SET_BITS]));
  assign match_index   = s4_index;
  assign match_payload = s4_payload;

  // ==========================================================================
  // Free entries
  // ==========================================================================
  // The free set is taken after this cycle's S6 updates, so an entry that is
  // released now can be allocated by the request at S5.
  logic [ENTRIES-1:0] free_vector;

  assign free_vector = ~valid_next;

  // Prefix flags over the free vector: any_below[i] and many_below[i] tell
  // whether at least one or at least two entries below i are free. The
  // scan doubles its span each level to keep the depth logarithmic.
  localparam int LEVELS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] any_scan  [LEVELS+1];
  logic [ENTRIES-1:0] many_scan [LEVELS+1];
  logic [ENTRIES-1:0] any_below;
  logic [ENTRIES-1:0] many_below;

  assign any_scan[0]  = free_vector;
  assign many_scan[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_scan
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      if (i >= SPAN) begin : g_combine
        assign any_scan[level + 1][i]  = any_scan[level][i] | any_scan[level][i - SPAN];
        assign many_scan[level + 1][i] = many_scan[level][i] | many_scan[level][i - SPAN]
                                       | (any_scan[level][i] & any_scan[level][i - SPAN]);
      end else begin : g_pass
        assign any_scan[level + 1][i]  = any_scan[level][i];
        assign many_scan[level + 1][i] = many_scan[level][i];
      end
    end
  end

  assign any_below  = {any_scan[LEVELS][ENTRIES-2:0], 1'b0};
  assign many_below = {many_scan[LEVELS][ENTRIES-2:0], 1'b0};

  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;

  assign first_free  = free_vector & ~any_below;
  assign second_free = free_vector & any_below & ~many_below;

  always_comb begin
    free_index0 = '0;
    free_index1 = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_index0 = free_index0 | (first_free[i] ? 6'(i) : 6'd0);
      free_index1 = free_index1 | (second_free[i] ? 6'(i) : 6'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  logic [5:0] used_next;

  assign used_next  = used_count + 6'(alloc0_valid) + 6'(alloc1_valid) - 6'(release_valid);
  assign free_count = 6'(ENTRIES) - used_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= '0;
    end else begin
      used_count <= used_next;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [63:0] valid_wide;
  logic        alloc0_live;
  logic        alloc1_live;
  logic write_live;
  logic release_live;

  assign valid_wide   = 64'(entry_valid);
  assign alloc0_live  = rst_n & alloc0_valid;
  assign alloc1_live  = rst_n & alloc1_valid;
  assign write_live   = rst_n & write_valid;
  assign release_live = rst_n & release_valid;

  always_ff @(posedge clk) begin
    if (alloc0_live) begin
      assert (32'(alloc0_index) < ENTRIES && !valid_wide[alloc0_index])
        else $error("transient_table: allocation of entry %0d, which is in use", alloc0_index);
    end
    if (alloc1_live) begin
      assert (32'(alloc1_index) < ENTRIES && !valid_wide[alloc1_index])
        else $error("transient_table: allocation of entry %0d, which is in use", alloc1_index);
    end
    if (alloc0_live && alloc1_live) begin
      assert (alloc0_index != alloc1_index && alloc0_addr != alloc1_addr)
        else $error("transient_table: both allocations name entry %0d or one address", alloc0_index);
    end
    if (release_live) begin
      assert (32'(release_index) < ENTRIES && valid_wide[release_index])
        else $error("transient_table: release of entry %0d, which is free", release_index);
    end
    if (write_live) begin
      assert (32'(write_index) < ENTRIES && valid_wide[write_index])
        else $error("transient_table: write of entry %0d, which is free", write_index);
    end
    if (write_live && release_live) begin
      assert (write_index != release_index)
        else $error("transient_table: write and release of entry %0d in one cycle", write_index);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && !release_select[i]) begin
        assert (!(alloc0_live && entry_addr[i] == alloc0_addr) && !(alloc1_live && entry_addr[i] == alloc1_addr))
          else $error("transient_table: address locked twice, entry %0d", i);
      end
    end
    if (rst_n) begin
      assert (32'(used_count) == 32'($countones(entry_valid)))
        else $error("transient_table: used count %0d disagrees with the valid bits", used_count);
    end
  end

endmodule
