// ============================================================================
// tb_transient_table.sv
// Transient table against a cycle-level reference model
// ============================================================================
module tb_transient_table;

  parameter int ENTRIES      = 32;
  parameter int PAYLOAD_BITS = 24;
  parameter int RANDOM_STEPS = 20000;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                    clk;
  logic                    rst_n;
  logic                    lookup_valid;
  logic [39:0]             lookup_addr;
  logic                    match;
  logic [5:0]              match_index;
  logic [PAYLOAD_BITS-1:0] match_payload;
  logic                    set_reader;
  logic [5:0]              free_count;
  logic [5:0]              free_index0;
  logic [5:0]              free_index1;
  logic                    alloc0_valid;
  logic [5:0]              alloc0_index;
  logic [39:0]             alloc0_addr;
  logic [PAYLOAD_BITS-1:0] alloc0_payload;
  logic                    alloc0_reader;
  logic                    alloc1_valid;
  logic [5:0]              alloc1_index;
  logic [39:0]             alloc1_addr;
  logic [PAYLOAD_BITS-1:0] alloc1_payload;
  logic                    alloc1_reader;
  logic                    write_valid;
  logic [5:0]              write_index;
  logic [PAYLOAD_BITS-1:0] write_payload;
  logic                    release_valid;
  logic [5:0]              release_index;
  logic [5:0]              used_count;

  transient_table #(
    .ENTRIES      (ENTRIES),
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_table (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // model_* hold the table after every update presented so far; next_*
  // add the updates on the ports in the current cycle.
  bit                    model_valid   [ENTRIES];
  bit [39:0]             model_addr    [ENTRIES];
  bit [PAYLOAD_BITS-1:0] model_payload [ENTRIES];
  bit                    next_valid    [ENTRIES];
  bit [39:0]             next_addr     [ENTRIES];
  bit [PAYLOAD_BITS-1:0] next_payload  [ENTRIES];
  bit                    model_reader  [ENTRIES];
  bit                    next_reader   [ENTRIES];

  function automatic void compute_next();
    next_valid   = model_valid;
    next_addr    = model_addr;
    next_payload = model_payload;
    next_reader  = model_reader;
    if (release_valid) begin
      next_valid[int'(release_index)] = 1'b0;
    end
    if (write_valid) begin
      next_payload[int'(write_index)] = write_payload;
    end
    if (alloc0_valid) begin
      next_valid[int'(alloc0_index)]   = 1'b1;
      next_addr[int'(alloc0_index)]    = alloc0_addr;
      next_payload[int'(alloc0_index)] = alloc0_payload;
      next_reader[int'(alloc0_index)]  = alloc0_reader;
    end
    if (alloc1_valid) begin
      next_valid[int'(alloc1_index)]   = 1'b1;
      next_addr[int'(alloc1_index)]    = alloc1_addr;
      next_payload[int'(alloc1_index)] = alloc1_payload;
      next_reader[int'(alloc1_index)]  = alloc1_reader;
    end
  endfunction

  // Lookup in the next state: -1 when no entry holds the address
  function automatic int find_next(input bit [39:0] addr);
    for (int i = 0; i < ENTRIES; i++) begin
      if (next_valid[i] && next_addr[i] == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Set match: a reader of the set after this cycle's updates must be seen,
  // and one released in this cycle may still be
  function automatic bit reader_next(input bit [39:0] addr);
    for (int i = 0; i < ENTRIES; i++) begin
      if (next_valid[i] && next_reader[i] && next_addr[i][10:4] == addr[10:4]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reader_model(input bit [39:0] addr);
    for (int i = 0; i < ENTRIES; i++) begin
      if (model_valid[i] && model_reader[i] && model_addr[i][10:4] == addr[10:4]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Result word used to see which stage changed the answer
  function automatic bit [63:0] result_next(input bit [39:0] addr);
    int index;
    index = find_next(addr);
    if (index < 0) begin
      return 64'h0;
    end
    return {1'b1, 7'(index), 56'(next_payload[index])};
  endfunction

  // ==========================================================================
  // Lookup tracking
  // ==========================================================================
  // Stage k of the lookup record holds the result seen against the table
  // after the updates of that cycle; stage 2 is the S4 answer.
  typedef struct {
    bit        valid;
    bit [39:0] addr;
    bit [63:0] result [4];
  } lookup_record_t;

  lookup_record_t pipe [4];

  int errors;
  int checked_lookups;
  int checked_matches;
  int checked_readers;
  int forward_count [2:3];
  int full_cycles;
  int free_release_cycles;

  task automatic fail(input string what);
    errors++;
    if (errors < 30) begin
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // One clock cycle: check the outputs against the model with the updates
  // on the ports, then advance the model at the clock edge.
  task automatic step();
    int expected_free;
    int lowest [2];
    int found;
    int index;

    @(negedge clk);
    compute_next();

    // The lookup entering S2 now and those in flight
    pipe[0].valid = lookup_valid;
    pipe[0].addr  = lookup_addr;
    for (int s = 0; s < 4; s++) begin
      if (pipe[s].valid) begin
        pipe[s].result[s] = result_next(pipe[s].addr);
      end
    end

    // S4 answer
    if (pipe[2].valid) begin
      checked_lookups++;
      index = find_next(pipe[2].addr);
      if (index < 0) begin
        if (match) begin
          fail($sformatf("addr %h matched entry %0d, expected no match", pipe[2].addr, match_index));
        end
      end else begin
        checked_matches++;
        if (!match || match_index != 6'(index) || match_payload != next_payload[index]) begin
          fail($sformatf("addr %h: match %0b index %0d payload %h, expected entry %0d payload %h",
                         pipe[2].addr, match, match_index, match_payload, index, next_payload[index]));
        end
      end
      if (reader_next(pipe[2].addr)) begin
        checked_readers++;
        if (!set_reader) begin
          fail($sformatf("addr %h: set_reader low, a reader of set %0d is held", pipe[2].addr, pipe[2].addr[10:4]));
        end
      end else if (set_reader && !reader_model(pipe[2].addr)) begin
        fail($sformatf("addr %h: set_reader high, no reader of set %0d", pipe[2].addr, pipe[2].addr[10:4]));
      end
      for (int d = 2; d <= 3; d++) begin
        if (pipe[2].result[4 - d] != pipe[2].result[3 - d]) begin
          forward_count[d]++;
        end
      end
    end else if (match) begin
      fail("match without a lookup");
    end

    // Free entries after this cycle's updates
    expected_free = 0;
    found         = 0;
    lowest[0]     = 0;
    lowest[1]     = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!next_valid[i]) begin
        if (found < 2) begin
          lowest[found] = i;
        end
        found++;
        expected_free++;
      end
    end
    if (free_count != 6'(expected_free)) begin
      fail($sformatf("free_count %0d, expected %0d", free_count, expected_free));
    end
    if (expected_free >= 1 && free_index0 != 6'(lowest[0])) begin
      fail($sformatf("free_index0 %0d, expected %0d", free_index0, lowest[0]));
    end
    if (expected_free >= 2 && free_index1 != 6'(lowest[1])) begin
      fail($sformatf("free_index1 %0d, expected %0d", free_index1, lowest[1]));
    end
    if (expected_free == 0) begin
      full_cycles++;
    end
    if (release_valid && expected_free <= 2) begin
      free_release_cycles++;
    end

    @(posedge clk);
    #1;
    model_valid   = next_valid;
    model_addr    = next_addr;
    model_payload = next_payload;
    model_reader  = next_reader;
    for (int s = 3; s > 0; s--) begin
      pipe[s] = pipe[s - 1];
    end
    pipe[0].valid = 1'b0;

    if (used_count != 6'(count_model())) begin
      fail($sformatf("used_count %0d, expected %0d", used_count, count_model()));
    end
    idle();
  endtask

  function automatic int count_model();
    int count;
    count = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      count += int'(model_valid[i]);
    end
    return count;
  endfunction

  task automatic idle();
    lookup_valid   = 1'b0;
    lookup_addr    = '0;
    alloc0_valid   = 1'b0;
    alloc0_index   = '0;
    alloc0_addr    = '0;
    alloc0_payload = '0;
    alloc1_valid   = 1'b0;
    alloc1_index   = '0;
    alloc1_addr    = '0;
    alloc1_payload = '0;
    alloc0_reader  = 1'b0;
    alloc1_reader  = 1'b0;
    write_valid    = 1'b0;
    write_index    = '0;
    write_payload  = '0;
    release_valid  = 1'b0;
    release_index  = '0;
  endtask

  task automatic lookup(input bit [39:0] addr);
    lookup_valid = 1'b1;
    lookup_addr  = addr;
  endtask

  task automatic alloc0(input int index, input bit [39:0] addr, input bit [PAYLOAD_BITS-1:0] payload);
    alloc0_valid   = 1'b1;
    alloc0_index   = 6'(index);
    alloc0_addr    = addr;
    alloc0_payload = payload;
    alloc0_reader  = 1'($urandom_range(0, 1));
  endtask

  task automatic alloc1(input int index, input bit [39:0] addr, input bit [PAYLOAD_BITS-1:0] payload);
    alloc1_valid   = 1'b1;
    alloc1_index   = 6'(index);
    alloc1_addr    = addr;
    alloc1_payload = payload;
    alloc1_reader  = 1'($urandom_range(0, 1));
  endtask

  task automatic write(input int index, input bit [PAYLOAD_BITS-1:0] payload);
    write_valid   = 1'b1;
    write_index   = 6'(index);
    write_payload = payload;
  endtask

  task automatic release_entry(input int index);
    release_valid = 1'b1;
    release_index = 6'(index);
  endtask

  // Directed check of the S4 answer of the lookup issued two steps ago
  task automatic expect_answer(input bit expected_match, input int index, input bit [PAYLOAD_BITS-1:0] payload,
                               input string what);
    #1;
    if (match != expected_match || (expected_match && (match_index != 6'(index) || match_payload != payload))) begin
      fail($sformatf("%s: match %0b index %0d payload %h", what, match, match_index, match_payload));
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================
  localparam bit [39:0] ADDR_A = 40'hA5_1234_5678;
  localparam bit [39:0] ADDR_B = 40'h5A_8765_4321;

  // The update is made `distance` requests ahead of the lookup, that is
  // `distance - 2` cycles before the lookup reaches S4.
  task automatic forward_case(input int distance);
    int    wait_steps;
    string what;

    // Allocation forwarded at this distance
    lookup(ADDR_A);
    wait_steps = 4 - distance;
    for (int k = 0; k < wait_steps; k++) begin
      step();
    end
    alloc0(5, ADDR_A, 24'h00A000 + 24'(distance));
    what = $sformatf("allocation at distance %0d", distance);
    for (int k = wait_steps; k < 2; k++) begin
      step();
    end
    expect_answer(1'b1, 5, 24'h00A000 + 24'(distance), what);
    step();

    // Payload write forwarded at this distance
    lookup(ADDR_A);
    for (int k = 0; k < wait_steps; k++) begin
      step();
    end
    write(5, 24'h00B000 + 24'(distance));
    for (int k = wait_steps; k < 2; k++) begin
      step();
    end
    expect_answer(1'b1, 5, 24'h00B000 + 24'(distance), $sformatf("write at distance %0d", distance));
    step();

    // Release forwarded at this distance
    lookup(ADDR_A);
    for (int k = 0; k < wait_steps; k++) begin
      step();
    end
    release_entry(5);
    for (int k = wait_steps; k < 2; k++) begin
      step();
    end
    expect_answer(1'b0, 0, '0, $sformatf("release at distance %0d", distance));
    step();
  endtask

  task automatic directed();
    // Allocate, look up, release
    alloc0(0, ADDR_A, 24'h000111);
    alloc1(1, ADDR_B, 24'h000222);
    step();
    lookup(ADDR_A);
    step();
    lookup(ADDR_B);
    step();
    lookup(ADDR_A ^ 40'h80_0000_0000);
    expect_answer(1'b1, 0, 24'h000111, "lookup after allocation, entry 0");
    step();
    expect_answer(1'b1, 1, 24'h000222, "lookup after allocation, entry 1");
    step();
    expect_answer(1'b0, 0, '0, "lookup of an address differing in bit 39");
    release_entry(0);
    step();
    release_entry(1);
    step();

    // Forwarding of each update kind at distances 2 and 3. The update of
    // distance 1 is forwarded by the pipeline.
    for (int distance = 2; distance <= 3; distance++) begin
      forward_case(distance);
    end

    // Allocation and release of one address in one cycle, other entries
    alloc0(7, ADDR_B, 24'h000777);
    step();
    lookup(ADDR_B);
    step();
    step();
    release_entry(7);
    alloc1(9, ADDR_B, 24'h000999);
    expect_answer(1'b1, 9, 24'h000999, "release and new allocation in the same cycle");
    step();
    release_entry(9);
    step();

    // Fill the table, then free one entry
    for (int i = 0; i < ENTRIES; i += 2) begin
      alloc0(i, 40'h10_0000_0000 + 40'(i), 24'(i));
      alloc1(i + 1, 40'h10_0000_0000 + 40'(i + 1), 24'(i + 1));
      step();
    end
    step();
    if (free_count != 0) begin
      fail($sformatf("full table shows free_count %0d", free_count));
    end
    lookup(40'h10_0000_0000 + 40'(ENTRIES - 1));
    step();
    step();
    release_entry(ENTRIES / 2);
    #1;
    if (free_count != 1 || free_index0 != 6'(ENTRIES / 2)) begin
      fail($sformatf("release in a full table: free_count %0d free_index0 %0d", free_count, free_index0));
    end
    expect_answer(1'b1, ENTRIES - 1, 24'(ENTRIES - 1), "lookup in a full table");
    step();
    for (int i = 0; i < ENTRIES; i++) begin
      if (i != ENTRIES / 2) begin
        release_entry(i);
        step();
      end
    end
    step();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  // Addresses differ from one base in one bit each, so every compare bit
  // decides some lookups.
  bit [39:0] pool [48];

  task automatic random_traffic(input int steps, input bit bad_allocation);
    int free_list [$];
    int used_list [$];
    int pick;
    int a0;
    int a1;
    int wr;
    int rel;
    bit [39:0] address0;
    bit [39:0] address1;

    for (int k = 0; k < steps; k++) begin
      free_list.delete();
      used_list.delete();
      for (int i = 0; i < ENTRIES; i++) begin
        if (model_valid[i]) begin
          used_list.push_back(i);
        end else begin
          free_list.push_back(i);
        end
      end

      if ($urandom_range(0, 3) != 0) begin
        lookup(pool[$urandom_range(0, 47)]);
      end

      rel = -1;
      wr  = -1;
      if (used_list.size() > 0 && $urandom_range(0, 2) == 0) begin
        rel = used_list[$urandom_range(0, used_list.size() - 1)];
        release_entry(rel);
      end
      if (used_list.size() > 0 && $urandom_range(0, 2) == 0) begin
        pick = used_list[$urandom_range(0, used_list.size() - 1)];
        if (pick != rel) begin
          wr = pick;
          write(wr, 24'($urandom()));
        end
      end

      a0 = -1;
      a1 = -1;
      if (free_list.size() > 0 && $urandom_range(0, 1) == 0) begin
        address0 = fresh_address(rel, 40'h0, 1'b0);
        if (address0 != '1) begin
          a0 = free_list[$urandom_range(0, free_list.size() - 1)];
          alloc0(a0, address0, 24'($urandom()));
        end
      end
      if (free_list.size() > 1 && $urandom_range(0, 3) == 0) begin
        address1 = fresh_address(rel, address0, a0 >= 0);
        if (address1 != '1) begin
          do begin
            a1 = free_list[$urandom_range(0, free_list.size() - 1)];
          end while (a1 == a0);
          alloc1(a1, address1, 24'($urandom()));
        end
      end

      // A deliberate allocation of an entry in use, to see the assertion fire
      if (bad_allocation && k == steps / 2 && used_list.size() > 0) begin
        alloc0(used_list[0], 40'hFF_FFFF_0000, 24'h0);
      end
      step();
    end
  endtask

  // An address of the pool that no entry holds after this cycle's release;
  // all ones when none is left.
  function automatic bit [39:0] fresh_address(input int rel, input bit [39:0] other, input bit other_valid);
    bit [39:0] candidate;
    bit        taken;
    for (int tries = 0; tries < 16; tries++) begin
      candidate = pool[$urandom_range(0, 47)];
      taken     = other_valid && candidate == other;
      for (int i = 0; i < ENTRIES; i++) begin
        if (model_valid[i] && i != rel && model_addr[i] == candidate) begin
          taken = 1'b1;
        end
      end
      if (!taken) begin
        return candidate;
      end
    end
    return '1;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    bit bad_allocation;
    bit [39:0] base;

    bad_allocation = $test$plusargs("bad_allocation");
    errors         = 0;
    base           = {8'h3C, 32'h9E37_79B9};
    for (int i = 0; i < 40; i++) begin
      pool[i] = base ^ (40'(1) << i);
    end
    pool[40] = base;
    for (int i = 41; i < 48; i++) begin
      pool[i] = {8'($urandom()), 32'($urandom())};
    end
    for (int i = 0; i < ENTRIES; i++) begin
      model_valid[i]  = 1'b0;
      model_reader[i] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      pipe[s].valid = 1'b0;
    end

    idle();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    directed();
    random_traffic(RANDOM_STEPS, bad_allocation);
    repeat (4) step();

    $display("transient_table: ENTRIES %0d, %0d lookups, %0d matches, %0d set readers, forwards at distance 2/3: %0d/%0d, full cycles %0d, releases near full %0d",
             ENTRIES, checked_lookups, checked_matches, checked_readers, forward_count[2], forward_count[3],
             full_cycles, free_release_cycles);
    for (int d = 2; d <= 3; d++) begin
      if (forward_count[d] < 10) begin
        fail($sformatf("too few forwards at distance %0d", d));
      end
    end
    if (checked_readers < 10) begin
      fail("too few lookups in a set with a reader");
    end
    if (full_cycles < 10) begin
      fail("table rarely full");
    end
    if (errors != 0) begin
      $fatal(1, "transient_table test failed with %0d errors", errors);
    end
    $display("PASS tb_transient_table");
    $finish;
  end

endmodule
