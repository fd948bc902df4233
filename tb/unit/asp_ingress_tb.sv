// ----------------------------------------------------------------------
// asp_ingress_tb.sv  Unit bench of the ingress and admission
// ----------------------------------------------------------------------

module asp_ingress_tb;
  import aspidiske_pkg::*;

  // Delays are in picoseconds, the simulator's default time unit
  localparam int PERIOD   = 888;
  localparam int DRIVE    = 100;
  localparam int WATCHDOG = 60000;

  localparam int ANY  = 0;
  localparam int KEEP = 1;
  localparam int DROP = 2;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic                          clk = 1'b0;
  logic                          core_rst_n = 1'b0;
  logic                          rst_n;
  logic                          ing_valid = 1'b0;
  logic                          ing_ready;
  logic [CELL_BITS-1:0]          ing_data = '0;
  logic                          ing_sop = 1'b0;
  logic                          ing_eop = 1'b0;
  logic [BYTES_W-1:0]            ing_bytes = '0;
  logic [Q_W-1:0]                ing_queue = '0;
  logic [HASH_W-1:0]             ing_hash = '0;
  logic                          flow_enable = 1'b1;
  logic                          flow_clear = 1'b0;
  logic [COUNT_W-1:0]            max_cells = MAX_CELLS_RESET;
  logic [COUNT_W-1:0]            resume_mark = RESUME_MARK_RESET;
  logic [QUEUES-1:0][3:0]        queue_exp = '0;
  logic                          free_ready;
  logic [COUNT_W-1:0]            free_count;
  logic                          deq_valid = 1'b0;
  logic [Q_W-1:0]                deq_queue = '0;
  logic                          adm_valid;
  logic [Q_W-1:0]                adm_queue;
  cell_meta_t                    adm_meta;
  logic [CELL_BITS-1:0]          adm_data;
  logic                          drop_valid;
  logic [Q_W-1:0]                drop_queue;
  logic [BYTES_W-1:0]            drop_bytes;
  logic                          drop_packet;
  logic [QUEUES-1:0][COUNT_W-1:0] queue_len;
  logic [31:0]                   admit_drops;

  always #(PERIOD / 2) clk = ~clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  asp_ingress dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_sop     (ing_sop),
    .ing_eop     (ing_eop),
    .ing_bytes   (ing_bytes),
    .ing_queue   (ing_queue),
    .ing_hash    (ing_hash),
    .flow_enable (flow_enable),
    .flow_clear  (flow_clear),
    .max_cells   (max_cells),
    .resume_mark (resume_mark),
    .queue_exp   (queue_exp),
    .free_ready  (free_ready),
    .free_count  (free_count),
    .deq_valid   (deq_valid),
    .deq_queue   (deq_queue),
    .adm_valid   (adm_valid),
    .adm_queue   (adm_queue),
    .adm_meta    (adm_meta),
    .adm_data    (adm_data),
    .drop_valid  (drop_valid),
    .drop_queue  (drop_queue),
    .drop_bytes  (drop_bytes),
    .drop_packet (drop_packet),
    .queue_len   (queue_len),
    .admit_drops (admit_drops)
  );

  // ------------------------------------------------------------------
  // Free-list stand-in
  // ------------------------------------------------------------------

  // Pops the admitted cell one cycle after adm_valid and pushes on every
  // dequeue, as the linked-list manager does. A load sets the count.
  logic [2:0]         ready_delay;
  logic               free_load = 1'b0;
  logic [COUNT_W-1:0] free_base = 12'd2000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= '0;
      free_ready  <= 1'b0;
      free_count  <= free_base;
    end else begin
      if (ready_delay != 3'd7) begin
        ready_delay <= ready_delay + 1'b1;
      end
      free_ready <= (ready_delay == 3'd7);
      if (free_load) begin
        free_count <= free_base;
      end else begin
        free_count <= free_count - COUNT_W'(adm_valid) + COUNT_W'(deq_valid);
      end
    end
  end

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  typedef struct {
    int                   decide_edge;
    bit                   first;
    bit                   eop;
    int                   bytes;
    int                   queue;
    int                   hash;
    logic [CELL_BITS-1:0] data;
    int                   expected;
  } cell_t;

  typedef struct {
    int                   due;
    int                   queue;
    int                   bytes;
    bit                   sop;
    bit                   eop;
    bit                   trunc;
    bit                   packet;
    logic [CELL_BITS-1:0] data;
  } event_t;

  int     edge_count;
  int     errors;
  cell_t  in_flight[$];
  event_t expect_adm[$];
  event_t expect_drop[$];
  int     admit_due[$];

  int     model_len [QUEUES];
  bit     model_flag [FLOWS];
  int     model_admit;
  bit     model_first;
  int     free_now;
  int     free_before;
  bit     kept_last;
  bit     kept_before;

  bit     packet_keep;
  int     packet_count;
  int     packet_max;
  int     take_queue;
  int     take_hash;

  int     previous_max;
  int     previous_exp [QUEUES];
  bit     previous_enable;

  int     pending_expect;
  int     count_kept;
  int     count_dropped;
  int     count_cut;
  int     count_threshold;
  int     count_reserve;
  int     count_flag;
  int     count_resume;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic int threshold_of(int free, int exponent);
    if (exponent >= 0) begin
      return free * (1 << exponent);
    end
    return free / (1 << -exponent);
  endfunction

  function automatic int signed_exp(logic [3:0] value);
    return int'($signed(value));
  endfunction

  task automatic fail(string text);
    $display("ERROR %0d: %s", edge_count, text);
    errors++;
  endtask

  function automatic void model_reset();
    in_flight.delete();
    expect_adm.delete();
    expect_drop.delete();
    admit_due.delete();
    foreach (model_len[n]) begin
      model_len[n] = 0;
    end
    foreach (model_flag[h]) begin
      model_flag[h] = 1'b0;
    end
    model_admit  = 0;
    model_first  = 1'b1;
    free_now     = int'(free_base);
    free_before  = int'(free_base);
    kept_last    = 1'b0;
    kept_before  = 1'b0;
    packet_keep  = 1'b0;
  endfunction

  // Outputs after edge k
  task automatic check_outputs();
    if (expect_adm.size() > 0 && expect_adm[0].due == edge_count) begin
      event_t want = expect_adm.pop_front();
      if (!adm_valid) begin
        fail($sformatf("missing admission, queue %0d", want.queue));
      end else if (adm_queue != Q_W'(want.queue) || adm_meta.bytes != BYTES_W'(want.bytes) ||
                   adm_meta.sop != want.sop || adm_meta.eop != want.eop ||
                   adm_meta.trunc != want.trunc || adm_data != want.data) begin
        fail($sformatf("admission q %0d/%0d bytes %0d/%0d sop %0b/%0b eop %0b/%0b trunc %0b/%0b",
                       adm_queue, want.queue, adm_meta.bytes, want.bytes, adm_meta.sop, want.sop,
                       adm_meta.eop, want.eop, adm_meta.trunc, want.trunc));
      end
    end else if (adm_valid) begin
      fail($sformatf("unexpected admission, queue %0d", adm_queue));
    end

    if (expect_drop.size() > 0 && expect_drop[0].due == edge_count) begin
      event_t want = expect_drop.pop_front();
      if (!drop_valid) begin
        fail($sformatf("missing drop, queue %0d", want.queue));
      end else if (drop_queue != Q_W'(want.queue) || drop_bytes != BYTES_W'(want.bytes) ||
                   drop_packet != want.packet) begin
        fail($sformatf("drop q %0d/%0d bytes %0d/%0d packet %0b/%0b", drop_queue, want.queue,
                       drop_bytes, want.bytes, drop_packet, want.packet));
      end
    end else if (drop_valid) begin
      fail($sformatf("unexpected drop, queue %0d", drop_queue));
    end

    while (admit_due.size() > 0 && admit_due[0] <= edge_count) begin
      void'(admit_due.pop_front());
      model_admit++;
    end
    if (admit_drops != 32'(model_admit)) begin
      fail($sformatf("ADMIT_DROPS %0d, expected %0d", admit_drops, model_admit));
    end

    foreach (model_len[n]) begin
      if (queue_len[n] != COUNT_W'(model_len[n])) begin
        fail($sformatf("QUEUE_LEN[%0d] %0d, expected %0d", n, queue_len[n], model_len[n]));
      end
    end

    if (!rst_n && ing_ready) begin
      fail("ing_ready high in reset");
    end
  endtask

  // Decision of a cell at edge k+1
  task automatic decide(cell_t entry, output bit kept, output bit write, output bit value);
    bit cut;
    write = 1'b0;
    value = 1'b0;

    if (entry.first) begin
      int  length    = model_len[entry.queue];
      int  free      = free_before - int'(kept_before) - int'(kept_last);
      bit  flag      = previous_enable && model_flag[entry.hash];
      bit  resume    = length < int'(resume_mark);
      bit  threshold = length < threshold_of(free, previous_exp[entry.queue]);
      int  maximum   = (previous_max == 0) ? 1 : previous_max;
      bit  reserve   = free >= maximum + RESERVE_CELLS;

      packet_keep  = (!flag || resume) && threshold && reserve;
      packet_count = 0;
      packet_max   = maximum;

      if (packet_keep && flag) begin
        count_resume++;
      end else if (!packet_keep) begin
        if (!reserve) begin
          count_reserve++;
        end else if (!threshold) begin
          count_threshold++;
        end else begin
          count_flag++;
        end
      end

      if (entry.expected == KEEP && !packet_keep) begin
        fail($sformatf("test expects hash %0d to be kept", entry.hash));
      end
      if (entry.expected == DROP && packet_keep) begin
        fail($sformatf("test expects hash %0d to be dropped", entry.hash));
      end
    end

    packet_count++;
    kept = packet_keep;
    cut  = kept && packet_count == packet_max && !entry.eop;

    if (kept) begin
      expect_adm.push_back('{due: edge_count + 1, queue: entry.queue, bytes: entry.bytes,
                             sop: entry.first, eop: entry.eop || cut, trunc: cut, packet: 1'b0,
                             data: entry.data});
      model_len[entry.queue]++;
      count_kept++;
    end else begin
      expect_drop.push_back('{due: edge_count + 2, queue: entry.queue, bytes: entry.bytes,
                              sop: 1'b0, eop: 1'b0, trunc: 1'b0, packet: entry.first,
                              data: '0});
      if (entry.first) begin
        admit_due.push_back(edge_count + 2);
      end
      count_dropped++;
    end

    if (cut) begin
      count_cut++;
      packet_keep = 1'b0;
    end

    if (flow_enable && (entry.first || cut)) begin
      write = 1'b1;
      value = !kept || cut;
    end
  endtask

  // Monitor between edge k and edge k+1. Outputs of edge k are checked,
  // then the events of edge k+1 are applied in the order the pipeline
  // sees them. A FLOW_CLEAR is modelled for lookups after it, so tests
  // keep the ingress idle in the cycle of the pulse.
  always @(negedge clk) begin
    cell_t decided;
    bit    kept;
    bit    write;
    bit    value;

    check_outputs();

    if (!rst_n) begin
      model_reset();
    end else begin
      kept  = 1'b0;
      write = 1'b0;
      value = 1'b0;
      if (in_flight.size() > 0 && in_flight[0].decide_edge == edge_count + 1) begin
        decided = in_flight.pop_front();
        decide(decided, kept, write, value);
      end

      if (flow_clear) begin
        foreach (model_flag[h]) begin
          model_flag[h] = 1'b0;
        end
      end
      if (write) begin
        model_flag[decided.hash] = value;
      end

      if (deq_valid) begin
        model_len[deq_queue]--;
      end

      free_before = free_now;
      free_now    = free_load ? int'(free_base) : free_now - int'(kept_last) + int'(deq_valid);
      kept_before = kept_last;
      kept_last   = kept;
    end

    if (ing_valid && ing_ready) begin
      cell_t entry;
      entry.decide_edge = edge_count + 3;
      entry.first       = model_first;
      entry.eop         = ing_eop;
      entry.bytes       = (ing_bytes == 0) ? CELL_BYTES : int'(ing_bytes);
      entry.data        = ing_data;
      entry.expected    = model_first ? pending_expect : ANY;
      if (model_first) begin
        take_queue = int'(ing_queue);
        take_hash  = int'(ing_hash);
      end
      entry.queue = take_queue;
      entry.hash  = take_hash;
      model_first = ing_eop;
      in_flight.push_back(entry);
    end

    previous_max    = int'(max_cells);
    previous_enable = flow_enable;
    foreach (previous_exp[n]) begin
      previous_exp[n] = signed_exp(queue_exp[n]);
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #DRIVE;
  endtask

  task automatic send_cell(bit first, bit last, int bytes, int queue, int hash);
    ing_valid = 1'b1;
    ing_sop   = first;
    ing_eop   = last;
    ing_bytes = BYTES_W'(bytes);
    ing_queue = first ? Q_W'(queue) : Q_W'($urandom);
    ing_hash  = first ? HASH_W'(hash) : HASH_W'($urandom);
    ing_data  = {8{$urandom}};
    @(negedge clk);
    while (!ing_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #DRIVE;
    ing_valid = 1'b0;
  endtask

  // Cells before the last carry 32 bytes, written as 0 or 32
  task automatic send_packet(int queue, int hash, int cells, int last_bytes, int expected = ANY);
    pending_expect = expected;
    for (int c = 0; c < cells; c++) begin
      int bytes = (c == cells - 1) ? last_bytes : (($urandom % 2 == 0) ? 0 : 32);
      send_cell(c == 0, c == cells - 1, bytes, queue, hash);
    end
  endtask

  task automatic settle();
    cycles(6);
  endtask

  task automatic dequeue(int queue);
    deq_valid = 1'b1;
    deq_queue = Q_W'(queue);
    cycles(1);
    deq_valid = 1'b0;
  endtask

  task automatic drain();
    settle();
    foreach (model_len[n]) begin
      while (model_len[n] > 0) begin
        dequeue(n);
      end
    end
    settle();
  endtask

  task automatic load_free(int value);
    settle();
    free_base = COUNT_W'(value);
    free_load = 1'b1;
    cycles(1);
    free_load = 1'b0;
  endtask

  task automatic expect_count(string name, int got, int want);
    if (got != want) begin
      fail($sformatf("%s: %0d, expected %0d", name, got, want));
    end
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_admission();
    int kept = count_kept;
    load_free(2000);
    send_packet(0, 10, 1, 17, KEEP);
    send_packet(31, 11, 3, 0, KEEP);
    send_packet(7, 12, 5, 1, KEEP);
    cycles(2);
    send_packet(7, 13, 2, 32, KEEP);
    send_packet(16, 14, 4, 9, KEEP);
    settle();
    expect_count("cells kept in admission test", count_kept - kept, 15);
    drain();
  endtask

  // Single-cell packets into queue 5 until the threshold stops them. Each
  // kept cell adds one to the length and takes one from the free count.
  task automatic test_threshold(int exponent, int kept_cells);
    int kept = count_kept;
    int dropped = count_threshold;
    flow_enable   = 1'b0;
    max_cells     = 12'd1;
    queue_exp[5]  = 4'(exponent);
    load_free(2000);
    for (int n = 0; n < kept_cells + 3; n++) begin
      send_packet(5, n, 1, 32);
    end
    settle();
    expect_count($sformatf("cells kept at exponent %0d", exponent), count_kept - kept, kept_cells);
    expect_count($sformatf("threshold drops at exponent %0d", exponent), count_threshold - dropped, 3);
    drain();
    queue_exp[5] = 4'd0;
    flow_enable  = 1'b1;
    max_cells    = MAX_CELLS_RESET;
  endtask

  // Free cells at exactly the reserve plus one, three first cells back to back
  task automatic test_reserve();
    int dropped = count_reserve;
    max_cells = 12'd4;
    load_free(4 + RESERVE_CELLS + 1);
    send_packet(1, 100, 1, 32, KEEP);
    send_packet(2, 101, 1, 32, KEEP);
    send_packet(3, 102, 1, 32, DROP);
    settle();
    expect_count("reserve drops", count_reserve - dropped, 1);

    // A kept packet completes below the reserve
    load_free(4 + RESERVE_CELLS);
    send_packet(1, 103, 4, 5, KEEP);
    send_packet(2, 104, 1, 32, DROP);
    settle();
    drain();
    max_cells = MAX_CELLS_RESET;
  endtask

  // MAX_CELLS raised from 4 to 12 after the first cell of a 9-cell packet
  task automatic test_truncation();
    int cuts = count_cut;
    int kept = count_kept;
    int dropped = count_dropped;
    resume_mark = '0;
    max_cells   = 12'd4;
    load_free(2000);
    fork
      send_packet(3, 341, 9, 20, KEEP);
      begin
        cycles(2);
        max_cells = 12'd12;
      end
    join
    send_packet(4, 341, 2, 32, DROP);
    settle();
    expect_count("cuts at the sampled maximum", count_cut - cuts, 1);
    expect_count("cells kept of the cut packet", count_kept - kept, 4);
    expect_count("cells dropped after the cut", count_dropped - dropped, 7);

    send_packet(4, 342, 9, 3, KEEP);
    max_cells = 12'd3;
    send_packet(5, 343, 3, 8, KEEP);
    max_cells = 12'd0;
    send_packet(6, 344, 3, 8, KEEP);
    max_cells = 12'd1;
    send_packet(6, 345, 1, 8, KEEP);
    settle();
    expect_count("cuts in the whole test", count_cut - cuts, 2);
    drain();
    max_cells   = MAX_CELLS_RESET;
    resume_mark = RESUME_MARK_RESET;
  endtask

  // Queue 9 at exponent -8 holds 7 cells, so its threshold is 7 and the
  // next packet there is dropped. The packet right behind it has the same
  // hash and goes to an empty queue, and must be dropped by the flag.
  task automatic test_back_to_back();
    int dropped = count_flag;
    resume_mark  = '0;
    max_cells    = 12'd3;
    queue_exp[9] = 4'b1000;
    load_free(2000);
    for (int n = 0; n < 7; n++) begin
      send_packet(9, 500 + n, 1, 32, KEEP);
    end
    settle();

    for (int cells = 1; cells <= 3; cells++) begin
      send_packet(9, 600 + cells, cells, 32, DROP);
      send_packet(10, 600 + cells, 1, 32, DROP);
      settle();
    end

    // Flag set by a truncation, seen by a packet right behind
    send_packet(11, 700, 4, 32, KEEP);
    send_packet(12, 700, 1, 32, DROP);
    settle();
    expect_count("flag drops back to back", count_flag - dropped, 4);

    // Flag cleared by the resume mark, seen by a packet right behind
    // that goes to a queue above the mark
    resume_mark = 12'd2;
    send_packet(13, 700, 1, 32, KEEP);
    send_packet(11, 700, 1, 32, KEEP);
    settle();

    // A dequeue in the I2 cycle does not count for the decision, one in
    // the I1 cycle does
    fork
      send_packet(9, 800, 1, 32, DROP);
      begin
        cycles(2);
        dequeue(9);
      end
    join
    settle();
    send_packet(9, 801, 1, 32, KEEP);
    settle();
    fork
      send_packet(9, 802, 1, 32, KEEP);
      begin
        cycles(1);
        dequeue(9);
      end
    join
    settle();
    drain();
    queue_exp[9] = 4'd0;
    max_cells    = MAX_CELLS_RESET;
  endtask

  // Hashes 601 to 603 and 700 are flagged from the test before
  task automatic test_flow_clear();
    resume_mark = '0;
    send_packet(14, 602, 1, 32, DROP);
    settle();
    flow_clear = 1'b1;
    fork
      send_packet(14, 601, 1, 32, KEEP);
      begin
        cycles(1);
        flow_clear = 1'b0;
      end
    join
    send_packet(15, 602, 1, 32, KEEP);
    send_packet(15, 603, 1, 32, KEEP);
    settle();
    drain();
    resume_mark = RESUME_MARK_RESET;
  endtask

  // With FLOW_ENABLE low a flagged flow passes, a drop sets no flag and
  // a kept packet clears none
  task automatic test_flow_enable();
    resume_mark  = '0;
    queue_exp[9] = 4'b1000;
    load_free(2000);
    for (int n = 0; n < 7; n++) begin
      send_packet(9, 900 + n, 1, 32, KEEP);
    end
    send_packet(9, 910, 1, 32, DROP);
    settle();
    flow_enable = 1'b0;
    settle();
    send_packet(10, 910, 1, 32, KEEP);
    send_packet(9, 911, 1, 32, DROP);
    settle();
    flow_enable = 1'b1;
    settle();
    send_packet(10, 911, 1, 32, KEEP);
    send_packet(10, 910, 1, 32, DROP);
    settle();
    drain();
    queue_exp[9] = 4'd0;
    resume_mark  = RESUME_MARK_RESET;
  endtask

  // Random packets, hashes and dequeues against the model
  task automatic test_random(int packets);
    resume_mark = 12'd6;
    max_cells   = 12'd6;
    foreach (queue_exp[n]) begin
      queue_exp[n] = 4'(int'($urandom % 6) - 3);
    end
    load_free(700);
    fork
      begin
        for (int p = 0; p < packets; p++) begin
          send_packet(int'($urandom % QUEUES), int'($urandom % 8), 1 + int'($urandom % 8),
                      1 + int'($urandom % 32));
          if ($urandom % 4 == 0) begin
            cycles(1);
          end
        end
      end
      begin
        repeat (packets * 3) begin
          int queue = int'($urandom % QUEUES);
          if (model_len[queue] > 1 && $urandom % 2 == 0) begin
            dequeue(queue);
          end else begin
            cycles(1);
          end
        end
      end
    join
    drain();
    queue_exp   = '0;
    resume_mark = RESUME_MARK_RESET;
    max_cells   = MAX_CELLS_RESET;
  endtask

  // Reset asserted inside a cycle, in the middle of a packet
  task automatic test_reset();
    load_free(2000);
    send_packet(20, 20, 2, 32, KEEP);
    send_cell(1'b1, 1'b0, 32, 21, 21);
    send_cell(1'b0, 1'b0, 32, 21, 21);
    ing_valid = 1'b1;
    ing_sop   = 1'b0;
    #(200);
    if (!ing_ready) begin
      fail("ing_ready low before the reset");
    end
    core_rst_n = 1'b0;
    #1;
    if (ing_ready) begin
      fail("ing_ready still high after the reset pin fell");
    end
    ing_valid = 1'b0;
    cycles(3);
    core_rst_n = 1'b1;

    // The first cell waits for ready and is taken in its first cycle
    send_packet(22, 22, 2, 11, KEEP);
    settle();
    expect_count("QUEUE_LEN[20] after reset", int'(queue_len[20]), 0);
    expect_count("QUEUE_LEN[22] after reset", int'(queue_len[22]), 2);
    drain();
  endtask

  initial begin
    model_reset();
    cycles(4);
    core_rst_n = 1'b1;
    cycles(1);
    if (ing_ready) begin
      fail("ing_ready high before the free lists are ready");
    end

    test_admission();
    test_threshold(2, 1600);
    test_threshold(1, 1334);
    test_threshold(0, 1000);
    test_threshold(-1, 667);
    test_threshold(-3, 222);
    test_threshold(-8, 7);
    test_reserve();
    test_truncation();
    test_back_to_back();
    test_flow_clear();
    test_flow_enable();
    test_random(400);
    test_reset();

    if (expect_adm.size() != 0 || expect_drop.size() != 0) begin
      fail("expected outputs left over");
    end
    $display("cells kept %0d, dropped %0d, cut %0d, resumed %0d", count_kept, count_dropped,
             count_cut, count_resume);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) begin
      @(posedge clk);
    end
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
