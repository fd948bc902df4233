// ----------------------------------------------------------------------
// asp_llm_tb.sv  Unit testbench of the linked-list manager
// ----------------------------------------------------------------------

module asp_llm_tb;
  import aspidiske_pkg::*;

  // ------------------------------------------------------------------
  // Clock, reset and DUT
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                  adm_valid = 1'b0;
  logic [Q_W-1:0]        adm_queue = '0;
  cell_meta_t            adm_meta = '0;
  logic                  wr_valid;
  cell_ptr_t             wr_ptr;
  logic                  grant_valid = 1'b0;
  logic [Q_W-1:0]        grant_queue = '0;
  logic                  deq_valid;
  logic [Q_W-1:0]        deq_queue;
  cell_ptr_t             deq_ptr;
  cell_meta_t            deq_meta;
  logic [QUEUES-1:0]     q_nonempty;
  logic                  free_ready;
  logic [COUNT_W-1:0]    free_count;
  logic                  lnk_valid;
  logic [Q_W-1:0]        lnk_queue;
  logic                  lnk_sop;

  asp_llm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .adm_valid   (adm_valid),
    .adm_queue   (adm_queue),
    .adm_meta    (adm_meta),
    .wr_valid    (wr_valid),
    .wr_ptr      (wr_ptr),
    .grant_valid (grant_valid),
    .grant_queue (grant_queue),
    .deq_valid   (deq_valid),
    .deq_queue   (deq_queue),
    .deq_ptr     (deq_ptr),
    .deq_meta    (deq_meta),
    .q_nonempty  (q_nonempty),
    .free_ready  (free_ready),
    .free_count  (free_count),
    .lnk_valid   (lnk_valid),
    .lnk_queue   (lnk_queue),
    .lnk_sop     (lnk_sop)
  );

  // ------------------------------------------------------------------
  // Link store alone, on a few shared words
  // ------------------------------------------------------------------

  logic       store_rd_valid = 1'b0;
  cell_ptr_t  store_rd_ptr = '0;
  cell_ptr_t  store_rd_next;
  cell_meta_t store_rd_meta;
  logic       store_wr_valid = 1'b0;
  cell_ptr_t  store_wr_ptr = '0;
  cell_ptr_t  store_wr_next = '0;
  cell_meta_t store_wr_meta = '0;

  asp_link_store u_store (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .rd_valid (store_rd_valid),
    .rd_ptr   (store_rd_ptr),
    .rd_next  (store_rd_next),
    .rd_meta  (store_rd_meta),
    .wr_valid (store_wr_valid),
    .wr_ptr   (store_wr_ptr),
    .wr_next  (store_wr_next),
    .wr_meta  (store_wr_meta)
  );

  // ------------------------------------------------------------------
  // Internal events counted for coverage
  // ------------------------------------------------------------------

  logic [BANKS-1:0] held_write;
  logic [BANKS-1:0] buffered_read;
  logic [BANKS-1:0] spilled;
  logic [BANKS-1:0] refilled;
  logic [BANKS-1:0] held_write_store;
  logic [BANKS-1:0] joined_write_store;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    assign held_write[b]         = dut.u_link_store.g_bank[b].buffer_load;
    assign buffered_read[b]      = dut.u_link_store.g_bank[b].bypass && dut.u_link_store.read_bank == BANK_W'(b);
    assign spilled[b]            = dut.u_free_lists.spill[b];
    assign refilled[b]           = dut.u_free_lists.port_grant[b];
    assign held_write_store[b]   = u_store.g_bank[b].buffer_load;
    assign joined_write_store[b] = u_store.g_bank[b].write_joins && u_store.g_bank[b].buffer_load;
  end

  // ------------------------------------------------------------------
  // Reference state
  // ------------------------------------------------------------------

  typedef struct {
    cell_ptr_t  ptr;
    cell_meta_t meta;
    int         linked_at;
    int         granted_at;
  } entry_t;

  entry_t    queue_list [QUEUES][$];
  bit        cell_busy  [CELLS];
  int        cell_free_from [CELLS];
  int        bank_free  [BANKS];
  int        model_free;
  int        release_at [int][$];
  int        link_sop   [$];
  int        link_queue [$];

  int        cycle;
  int        errors;
  int        last_grant;

  // Directed schedule, keyed by cycle
  int        plan_adm   [int];
  int        plan_grant [int];
  int        reserved_queue;

  // Figures
  int        cells_in;
  int        cells_out;
  int        chases;
  int        races [-3:3];
  int        holds;
  int        bypasses;
  int        spills;
  int        refills;
  int        fallbacks;
  int        min_free_seen;
  int        ready_delay [$];

  // Traffic knobs
  int        adm_percent;
  int        grant_percent;
  int        repeat_percent;
  int        queue_span;
  int        low_water;
  bit        skew_reads;
  bit        traffic_on;
  bit        first_ready;

  function automatic int cell_id(cell_ptr_t ptr);
    return int'(ptr.bank) * BANK_CELLS + int'(ptr.index);
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void model_reset();
    for (int q = 0; q < QUEUES; q++) begin
      queue_list[q].delete();
    end
    for (int c = 0; c < CELLS; c++) begin
      cell_busy[c]      = 1'b0;
      cell_free_from[c] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = BANK_CELLS;
    end
    model_free = CELLS;
    release_at.delete();
    link_sop.delete();
    link_queue.delete();
    plan_adm.delete();
    plan_grant.delete();
    last_grant = -1;
  endfunction

  // Cells of q that may be granted for R1 in cycle `when`
  function automatic int grantable(int q, int when);
    for (int i = 0; i < queue_list[q].size(); i++) begin
      if (queue_list[q][i].granted_at < 0) begin
        return (queue_list[q][i].linked_at <= when - 1) ? 1 : 0;
      end
    end
    return 0;
  endfunction

  function automatic void mark_grant(int q, int when);
    for (int i = 0; i < queue_list[q].size(); i++) begin
      if (queue_list[q][i].granted_at < 0) begin
        queue_list[q][i].granted_at = when;
        return;
      end
    end
    fail($sformatf("grant of queue %0d without a cell", q));
  endfunction

  function automatic int head_bank(int q);
    for (int i = 0; i < queue_list[q].size(); i++) begin
      if (queue_list[q][i].granted_at < 0) begin
        return int'(queue_list[q][i].ptr.bank);
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Checks, sampled in the middle of each cycle
  // ------------------------------------------------------------------

  task automatic check_cycle();
    int q;
    int c;
    bit expect_nonempty;

    // Cells pushed back to the free lists at the last edge
    if (release_at.exists(cycle)) begin
      for (int i = 0; i < release_at[cycle].size(); i++) begin
        c = release_at[cycle][i];
        model_free++;
        bank_free[c / BANK_CELLS]++;
      end
      release_at.delete(cycle);
    end

    if (int'(free_count) != model_free) begin
      fail($sformatf("free_count %0d, expected %0d", free_count, model_free));
    end

    // R1 result, one cycle after the grant
    if (deq_valid) begin
      q = int'(deq_queue);
      cells_out++;
      if (queue_list[q].size() == 0) begin
        fail($sformatf("dequeue from empty queue %0d", q));
      end else begin
        entry_t head = queue_list[q].pop_front();
        if (head.ptr != deq_ptr || head.meta != deq_meta || head.granted_at != cycle - 1) begin
          fail($sformatf("queue %0d dequeued cell %0d meta %h, expected cell %0d meta %h",
                         q, cell_id(deq_ptr), deq_meta, cell_id(head.ptr), head.meta));
        end
        c = cell_id(deq_ptr);
        if (!cell_busy[c]) begin
          fail($sformatf("cell %0d dequeued while free", c));
        end
        cell_busy[c] = 1'b0;
        cell_free_from[c] = cycle + 3;
        release_at[cycle + 3].push_back(c);
      end
    end

    // I3 allocation
    if (adm_valid) begin
      if (!wr_valid) begin
        fail($sformatf("no bank for a cell with %0d free", model_free));
      end
      if (model_free < min_free_seen) begin
        min_free_seen = model_free;
      end
    end
    if (wr_valid) begin
      c = cell_id(wr_ptr);
      if (!adm_valid) begin
        fail("write without an admitted cell");
      end
      if (cell_busy[c] || cell_free_from[c] > cycle) begin
        fail($sformatf("cell %0d allocated while owned", c));
      end
      if (deq_valid && wr_ptr.bank == deq_ptr.bank) begin
        fail($sformatf("bank %0d written and read on one edge", wr_ptr.bank));
      end
      if (wr_ptr.bank != BANK_W'(dut.u_free_lists.best_bank)) begin
        fallbacks++;
      end
      cell_busy[c] = 1'b1;
      model_free--;
      bank_free[wr_ptr.bank]--;
      cells_in++;
      queue_list[adm_queue].push_back('{ptr: wr_ptr, meta: adm_meta, linked_at: cycle + 1, granted_at: -1});
      link_queue.push_back(int'(adm_queue));
      link_sop.push_back(int'(adm_meta.sop));
    end

    // I4 registers
    if (lnk_valid) begin
      if (link_queue.size() == 0) begin
        fail("link without a cell");
      end else begin
        int lq = link_queue.pop_front();
        int ls = link_sop.pop_front();
        if (int'(lnk_queue) != lq || int'(lnk_sop) != ls) begin
          fail($sformatf("link of queue %0d sop %0d, expected %0d %0d", lnk_queue, lnk_sop, lq, ls));
        end
      end
    end

    // Queue state seen by the arbiter
    for (int k = 0; k < QUEUES; k++) begin
      expect_nonempty = 1'b0;
      for (int i = 0; i < queue_list[k].size(); i++) begin
        if (queue_list[k][i].linked_at <= cycle - 1) begin
          expect_nonempty = 1'b1;
        end
      end
      if (q_nonempty[k] != expect_nonempty) begin
        fail($sformatf("q_nonempty[%0d] is %0d", k, q_nonempty[k]));
      end
    end

    // Coverage
    if (grant_valid && deq_valid && grant_queue == deq_queue) begin
      chases++;
    end
    holds    += $countones(held_write);
    bypasses += $countones(buffered_read);
    spills   += $countones(spilled);
    refills  += $countones(refilled);
  endtask

  // ------------------------------------------------------------------
  // Stimulus for the next cycle
  // ------------------------------------------------------------------

  logic           next_adm_valid;
  logic [Q_W-1:0] next_adm_queue;
  cell_meta_t     next_adm_meta;
  logic           next_grant_valid;
  logic [Q_W-1:0] next_grant_queue;

  task automatic plan_cycle();
    int next;
    int free_next;
    bit ready_next;
    int q;
    int best;
    int candidates [$];

    next = cycle + 1;
    next_adm_valid   = 1'b0;
    next_grant_valid = 1'b0;
    next_adm_queue   = '0;
    next_grant_queue = '0;
    next_adm_meta    = cell_meta_t'($urandom);

    // Free cells at the next I3, as admission sees them
    free_next = model_free - (wr_valid ? 1 : 0);
    if (release_at.exists(next)) begin
      free_next += release_at[next].size();
    end

    // Admission, first in the cycle that free_ready rises
    ready_next = free_ready || &dut.u_free_lists.warm;
    if (first_ready && ready_next) begin
      next_adm_valid = 1'b1;
      next_adm_queue = '0;
      first_ready    = 1'b0;
    end else if (!ready_next) begin
      next_adm_valid = 1'b0;
    end else if (plan_adm.exists(next)) begin
      next_adm_valid = 1'b1;
      next_adm_queue = Q_W'(plan_adm[next]);
    end else if (traffic_on && free_next >= RESERVE_CELLS + 1 + low_water &&
                 $urandom_range(99) < adm_percent) begin
      do begin
        q = $urandom_range(queue_span - 1);
      end while (q == reserved_queue);
      next_adm_valid = 1'b1;
      next_adm_queue = Q_W'(q);
    end
    if (next_adm_valid && free_next < RESERVE_CELLS + 1) begin
      fail("plan admits below the reserve");
    end

    // Grant
    if (!ready_next) begin
      next_grant_valid = 1'b0;
    end else if (plan_grant.exists(next)) begin
      q = plan_grant[next];
      if (!grantable(q, next)) begin
        fail($sformatf("planned grant of queue %0d not legal", q));
      end else begin
        next_grant_valid = 1'b1;
        next_grant_queue = Q_W'(q);
      end
    end else if (traffic_on && $urandom_range(99) < grant_percent) begin
      for (int k = 0; k < QUEUES; k++) begin
        if (k != reserved_queue && grantable(k, next)) begin
          candidates.push_back(k);
        end
      end
      if (last_grant >= 0 && last_grant != reserved_queue && grantable(last_grant, next) &&
          $urandom_range(99) < repeat_percent) begin
        q = last_grant;
      end else if (candidates.size() != 0 && skew_reads) begin
        // Read from the bank with the most free cells to push the
        // allocator onto its fallback
        best = 0;
        for (int b = 1; b < BANKS; b++) begin
          if (bank_free[b] > bank_free[best]) begin
            best = b;
          end
        end
        q = candidates[$urandom_range(candidates.size() - 1)];
        foreach (candidates[i]) begin
          if (head_bank(candidates[i]) == best) begin
            q = candidates[i];
          end
        end
      end else if (candidates.size() != 0) begin
        q = candidates[$urandom_range(candidates.size() - 1)];
      end else begin
        q = -1;
      end
      if (q >= 0) begin
        next_grant_valid = 1'b1;
        next_grant_queue = Q_W'(q);
      end
    end

    if (next_grant_valid) begin
      mark_grant(int'(next_grant_queue), next);
      last_grant = int'(next_grant_queue);
    end else begin
      last_grant = -1;
    end
  endtask

  // ------------------------------------------------------------------
  // Cycle loop
  // ------------------------------------------------------------------

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      check_cycle();
      plan_cycle();
      // Inputs change just after the edge, as register outputs do
      @(posedge clk);
      #1;
      adm_valid   = next_adm_valid;
      adm_queue   = next_adm_queue;
      adm_meta    = next_adm_meta;
      grant_valid = next_grant_valid;
      grant_queue = next_grant_queue;
      cycle++;
    end
  endtask

  task automatic reset_and_wait();
    int waited;
    @(posedge clk);
    #1;
    adm_valid   = 1'b0;
    grant_valid = 1'b0;
    rst_n       = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    model_reset();
    first_ready = 1'b1;
    waited = 0;
    do begin
      run_cycles(1);
      waited++;
    end while (!free_ready);
    ready_delay.push_back(waited);
  endtask

  // Wait until queue q is empty in the reference
  task automatic drain_queue(int q);
    int guard;
    guard = 0;
    while (queue_list[q].size() != 0 && guard < 200) begin
      if (grantable(q, cycle + 1) && !plan_grant.exists(cycle + 1)) begin
        plan_grant[cycle + 1] = q;
      end
      run_cycles(1);
      guard++;
    end
    run_cycles(4);
  endtask

  // ------------------------------------------------------------------
  // One-cell queue races
  // ------------------------------------------------------------------

  // X is alone in q (or follows W, which is granted just before it so that
  // X comes from the link data). Y is linked at the end of I4 in cycle
  // d + offset, where X is at R1 in cycle d.
  task automatic race(int q, int offset, bit through_chase);
    int start;
    int d;
    int y_i3;

    drain_queue(q);
    start = cycle + 2;
    d = start + 8;
    if (through_chase) begin
      plan_adm[start - 1]  = q;
      plan_grant[d - 1]    = q;
    end
    plan_adm[start] = q;
    plan_grant[d]   = q;
    y_i3 = d + offset - 1;
    plan_adm[y_i3] = q;

    // Y right behind X where it is already linked, else when legal
    if (offset <= 0) begin
      plan_grant[d + 1] = q;
    end else begin
      plan_grant[y_i3 + 2] = q;
    end
    races[offset]++;
    run_cycles(d + offset + 6 - cycle);
  endtask

  // ------------------------------------------------------------------
  // Link store: a read returns the entry as written up to its own edge
  // ------------------------------------------------------------------

  task automatic store_test(int count);
    logic [31:0] stored [8];
    bit          known  [8];
    int          pending_cell;
    int          checked_cell;
    logic [31:0] expected;
    int          pick;
    int          store_joins;
    int          store_holds;

    pending_cell = -1;
    checked_cell = -1;
    expected     = '0;
    store_joins  = 0;
    store_holds  = 0;
    for (int i = 0; i < 8; i++) begin
      known[i] = 1'b0;
    end

    repeat (count) begin
      @(negedge clk);

      // Data of the previous cycle's read
      if (checked_cell >= 0 && {store_rd_meta, store_rd_next} != expected[PTR_W + $bits(cell_meta_t) - 1:0]) begin
        fail($sformatf("link store entry %0d read %h, expected %h", checked_cell,
                       {store_rd_meta, store_rd_next}, expected));
      end
      store_joins += $countones(joined_write_store);
      store_holds += $countones(held_write_store);

      @(posedge clk);
      #1;
      cycle++;

      // Expected data includes a write on the read's own edge
      checked_cell = (pending_cell >= 0 && known[pending_cell]) ? pending_cell : -1;
      if (checked_cell >= 0) begin
        expected = stored[checked_cell];
      end

      // Cells 0 to 3 of banks 0 and 1: two words in each bank
      store_rd_valid = $urandom_range(99) < 85;
      pick = $urandom_range(7);
      store_rd_ptr = '{bank: BANK_W'(pick / 4), index: INDEX_W'(pick % 4)};
      pending_cell = store_rd_valid ? pick : -1;

      store_wr_valid = $urandom_range(99) < 85;
      pick = $urandom_range(7);
      store_wr_ptr  = '{bank: BANK_W'(pick / 4), index: INDEX_W'(pick % 4)};
      store_wr_next = cell_ptr_t'($urandom);
      store_wr_meta = cell_meta_t'($urandom);
      if (store_wr_valid) begin
        stored[pick] = 32'({store_wr_meta, store_wr_next});
        known[pick]  = 1'b1;
      end
    end

    @(posedge clk);
    #1;
    store_rd_valid = 1'b0;
    store_wr_valid = 1'b0;
    $display("link store alone: %0d cycles, held writes %0d, writes joining the buffer %0d",
             count, store_holds, store_joins);
    if (store_holds == 0 || store_joins == 0) begin
      fail("link store merge not reached");
    end
  endtask

  // ------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors         = 0;
    cycle          = 0;
    cells_in       = 0;
    cells_out      = 0;
    chases         = 0;
    holds          = 0;
    bypasses       = 0;
    spills         = 0;
    refills        = 0;
    fallbacks      = 0;
    min_free_seen  = CELLS;
    reserved_queue = -1;
    skew_reads     = 1'b0;
    low_water      = 0;
    traffic_on     = 1'b0;
    first_ready    = 1'b0;
    for (int k = -3; k <= 3; k++) begin
      races[k] = 0;
    end

    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    store_test(5000);

    reset_and_wait();

    // Random traffic over every queue
    traffic_on     = 1'b1;
    adm_percent    = 90;
    grant_percent  = 80;
    repeat_percent = 40;
    queue_span     = QUEUES;
    run_cycles(4000);

    // Few queues, so that the two entries of a link word meet
    queue_span     = 3;
    repeat_percent = 50;
    run_cycles(4000);

    // One-cell races at every offset, with other traffic around them
    queue_span     = 8;
    reserved_queue = QUEUES - 1;
    adm_percent    = 60;
    grant_percent  = 60;
    for (int pass = 0; pass < 4; pass++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        race(QUEUES - 1, offset, pass[0]);
      end
    end
    reserved_queue = -1;

    // Fill to the reserve, then hold there while reading the bank with
    // the most free cells
    queue_span     = QUEUES;
    adm_percent    = 100;
    grant_percent  = 10;
    run_cycles(2500);
    adm_percent    = 95;
    grant_percent  = 95;
    skew_reads     = 1'b1;
    run_cycles(6000);
    skew_reads     = 1'b0;

    // Core reset in mid-traffic, then an admission in the first ready cycle
    reset_and_wait();
    adm_percent    = 90;
    grant_percent  = 80;
    run_cycles(3000);

    // Drain and check that every cell came back
    traffic_on = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      drain_queue(q);
    end
    run_cycles(8);
    if (model_free != CELLS || int'(free_count) != CELLS) begin
      fail($sformatf("free_count %0d after drain", free_count));
    end

    $display("cycles %0d, cells enqueued %0d, dequeued %0d", cycle, cells_in, cells_out);
    $display("free_ready after reset: %0d and %0d cycles", ready_delay[0], ready_delay[1]);
    $display("chases %0d, held link writes %0d, buffered reads %0d", chases, holds, bypasses);
    $display("races by offset -3..3: %0d %0d %0d %0d %0d %0d %0d",
             races[-3], races[-2], races[-1], races[0], races[1], races[2], races[3]);
    $display("free-list spills %0d, refill reads %0d, fallback banks %0d, lowest free at I3 %0d",
             spills, refills, fallbacks, min_free_seen);

    if (holds == 0 || bypasses == 0 || chases == 0 || spills == 0 || refills == 0 ||
        min_free_seen > RESERVE_CELLS + 8) begin
      fail("a case was not reached");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
