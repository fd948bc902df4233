// ----------------------------------------------------------------------
// tp_control_tb.sv  Unit testbench of the port control unit
// ----------------------------------------------------------------------

module tp_control_tb;

  import aspidiske_pkg::*;

  localparam int Q = QUEUES_PER_PORT;

  // Fewest cycles from a request, or from a cell notification, to a cell
  localparam int SERVE_LATENCY = 8;

  // ------------------------------------------------------------------
  // Register offsets
  // ------------------------------------------------------------------

  localparam int PORT_CONTROL  = 'h000;
  localparam int PORT_STATUS   = 'h004;
  localparam int PORT_RATE     = 'h008;
  localparam int PORT_BURST    = 'h00C;
  localparam int Q_QUANTUM     = 'h100;
  localparam int Q_RATE        = 'h104;
  localparam int Q_BURST       = 'h108;
  localparam int Q_PENDING     = 'h10C;
  localparam int TX_PACKETS    = 'h400;
  localparam int TX_BYTES_LO   = 'h404;
  localparam int TX_BYTES_HI   = 'h408;
  localparam int DROP_PACKETS  = 'h40C;
  localparam int DROP_BYTES_LO = 'h410;
  localparam int DROP_BYTES_HI = 'h414;

  function automatic int queue_reg(int offset, int queue);
    return offset + 16 * queue;
  endfunction

  function automatic int counter_reg(int offset, int queue);
    return offset + 32 * queue;
  endfunction

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  enq_valid = 1'b0;
  logic [LQ_W-1:0]       enq_queue = '0;
  logic                  enq_sop = 1'b0;
  logic                  drop_valid = 1'b0;
  logic [LQ_W-1:0]       drop_queue = '0;
  logic [BYTES_W-1:0]    drop_bytes = '0;
  logic                  drop_packet = 1'b0;
  logic                  deq_req_valid;
  logic [LQ_W-1:0]       deq_req_queue;
  logic                  arr_valid = 1'b0;
  logic [LQ_W-1:0]       arr_queue = '0;
  logic [BYTES_W-1:0]    arr_bytes = '0;
  logic                  arr_eop = 1'b0;
  logic                  tool_ready = 1'b1;
  logic                  txc_valid = 1'b0;
  logic [LQ_W-1:0]       txc_queue = '0;
  logic [BYTES_W-1:0]    txc_bytes = '0;
  logic                  txc_last = 1'b0;
  logic                  lost_valid = 1'b0;
  logic [LQ_W-1:0]       lost_queue = '0;
  logic [BYTES_W-1:0]    lost_bytes = '0;
  logic                  lost_packet = 1'b0;
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic [3:0]            reg_strb = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  reg_err;

  always #444 clk = ~clk;

  tp_control dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_sop       (enq_sop),
    .drop_valid    (drop_valid),
    .drop_queue    (drop_queue),
    .drop_bytes    (drop_bytes),
    .drop_packet   (drop_packet),
    .deq_req_valid (deq_req_valid),
    .deq_req_queue (deq_req_queue),
    .arr_valid     (arr_valid),
    .arr_queue     (arr_queue),
    .arr_bytes     (arr_bytes),
    .arr_eop       (arr_eop),
    .tool_ready    (tool_ready),
    .txc_valid     (txc_valid),
    .txc_queue     (txc_queue),
    .txc_bytes     (txc_bytes),
    .txc_last      (txc_last),
    .lost_valid    (lost_valid),
    .lost_queue    (lost_queue),
    .lost_bytes    (lost_bytes),
    .lost_packet   (lost_packet),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  // ------------------------------------------------------------------
  // Checking
  // ------------------------------------------------------------------

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_equal(string what, longint actual, longint expected);
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // Top-level model: requests and cell service
  // ------------------------------------------------------------------

  // Packets are notified into these lists and leave them when served
  int     packet_cells [Q][$];
  int     packet_last  [Q][$];
  int     started      [Q];
  int     requests     [Q];
  longint served_bytes [Q];
  int     served_packets [Q];
  int     request_log   [$];
  int     request_queue [$];
  int     request_cycle [$];
  int     open_count = 0;
  int     max_open = 0;
  bit     serve_enable = 1'b1;
  int     cell_gap = 4;
  int     notify_cycle [Q][$];
  logic   ready_seen = 1'b1;

  always @(posedge clk) ready_seen <= tool_ready;

  always @(negedge clk) begin
    if (rst_n && deq_req_valid) begin
      int queue;
      queue = int'(deq_req_queue);
      if (!ready_seen) begin
        fail("request while tool_ready was low");
      end
      if (started[queue] == 0) begin
        fail($sformatf("request for queue %0d without a started packet", queue));
      end else begin
        started[queue]--;
      end
      requests[queue]++;
      request_log.push_back(queue);
      request_queue.push_back(queue);
      request_cycle.push_back(cycle);
      open_count++;
      if (open_count > max_open) begin
        max_open = open_count;
      end
      if (open_count > 2) begin
        fail("more than two requests open");
      end
    end
  end

  initial begin : server
    bit busy;
    int queue;
    int left;
    int wait_cycles;
    busy = 1'b0;
    queue = 0;
    left = 0;
    wait_cycles = 0;
    forever begin
      @(negedge clk);
      arr_valid = 1'b0;
      arr_eop   = 1'b0;
      if (!busy && serve_enable && request_queue.size() > 0
          && cycle - request_cycle[0] >= SERVE_LATENCY) begin
        busy = 1'b1;
        queue = request_queue[0];
        left = packet_cells[queue][0];
        wait_cycles = 0;
      end
      if (busy && wait_cycles > 0) begin
        wait_cycles--;
      end else if (busy && serve_enable && notify_cycle[queue].size() > 0
                   && cycle - notify_cycle[queue][0] >= SERVE_LATENCY) begin
        int bytes;
        bytes = (left == 1) ? packet_last[queue][0] : CELL_BYTES;
        arr_valid = 1'b1;
        arr_queue = LQ_W'(queue);
        arr_bytes = BYTES_W'(bytes % CELL_BYTES);
        arr_eop   = (left == 1);
        served_bytes[queue] += longint'(bytes);
        void'(notify_cycle[queue].pop_front());
        left--;
        wait_cycles = cell_gap - 1;
        if (left == 0) begin
          void'(packet_cells[queue].pop_front());
          void'(packet_last[queue].pop_front());
          void'(request_queue.pop_front());
          void'(request_cycle.pop_front());
          served_packets[queue]++;
          open_count--;
          busy = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------------

  task automatic enqueue_packet(int queue, int cells, int last_bytes);
    packet_cells[queue].push_back(cells);
    packet_last[queue].push_back(last_bytes);
    for (int c = 0; c < cells; c++) begin
      @(negedge clk);
      enq_valid = 1'b1;
      enq_queue = LQ_W'(queue);
      enq_sop   = (c == 0);
      notify_cycle[queue].push_back(cycle);
      if (c == 0) begin
        started[queue]++;
      end
    end
    @(negedge clk);
    enq_valid = 1'b0;
    enq_sop   = 1'b0;
  endtask

  task automatic reg_access(bit write, int address, logic [31:0] wdata, logic [3:0] strb,
                            output logic [31:0] rdata, output logic err);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = REG_ADDR_W'(address);
    reg_wdata = wdata;
    reg_strb  = strb;
    @(negedge clk);
    reg_req   = 1'b0;
    reg_wdata = $urandom;
    if (reg_ack) begin
      fail("reg_ack one cycle after reg_req");
    end
    @(negedge clk);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack two cycles after reg_req at 0x%03h", address));
    end
    rdata = reg_rdata;
    err   = reg_err;
    @(negedge clk);
    if (reg_ack || reg_rdata != 0) begin
      fail("reg_ack or reg_rdata not cleared after the response");
    end
  endtask

  task automatic reg_read(int address, output logic [31:0] rdata);
    logic err;
    reg_access(1'b0, address, '0, '0, rdata, err);
    if (err) begin
      fail($sformatf("reg_err on read of 0x%03h", address));
    end
  endtask

  task automatic reg_check(int address, logic [31:0] expected);
    logic [31:0] rdata;
    reg_read(address, rdata);
    expect_equal($sformatf("register 0x%03h", address), longint'(rdata), longint'(expected));
  endtask

  task automatic reg_write_strobed(int address, logic [31:0] wdata, logic [3:0] strb);
    logic [31:0] rdata;
    logic err;
    reg_access(1'b1, address, wdata, strb, rdata, err);
    if (err) begin
      fail($sformatf("reg_err on write of 0x%03h", address));
    end
  endtask

  task automatic reg_write_word(int address, logic [31:0] wdata);
    reg_write_strobed(address, wdata, 4'hF);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((open_count > 0 || request_queue.size() > 0 || pending_packets() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail("queues did not drain");
    end
    repeat (4) @(negedge clk);
  endtask

  function automatic int pending_packets();
    int total;
    total = 0;
    for (int i = 0; i < Q; i++) begin
      total += packet_cells[i].size();
    end
    return total;
  endfunction

  task automatic clear_statistics();
    for (int i = 0; i < Q; i++) begin
      served_bytes[i]   = 0;
      served_packets[i] = 0;
      requests[i]       = 0;
    end
    max_open = open_count;
  endtask

  // ------------------------------------------------------------------
  // Register access and errors
  // ------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] rdata;
    logic err;
    int unmapped [$];
    $display("test registers");

    reg_check(PORT_CONTROL, 32'h0);
    reg_check(PORT_STATUS, 32'h1);
    reg_check(PORT_RATE, 32'h0300);
    reg_check(PORT_BURST, 32'h4000);
    for (int i = 0; i < Q; i++) begin
      reg_check(queue_reg(Q_QUANTUM, i), 32'(QUANTUM_RESET));
      reg_check(queue_reg(Q_RATE, i), 32'h0300);
      reg_check(queue_reg(Q_BURST, i), 32'h4000);
      reg_check(queue_reg(Q_PENDING, i), 32'h0);
      reg_check(counter_reg(TX_PACKETS, i), 32'h0);
      reg_check(counter_reg(DROP_BYTES_LO, i), 32'h0);
    end

    // Byte strobes
    reg_write_strobed(PORT_RATE, 32'hFFFF_12AB, 4'b0001);
    reg_check(PORT_RATE, 32'h03AB);
    reg_write_strobed(PORT_RATE, 32'hFFFF_5634, 4'b0010);
    reg_check(PORT_RATE, 32'h56AB);
    reg_write_strobed(PORT_BURST, 32'h0000_7788, 4'b1100);
    reg_check(PORT_BURST, 32'h4000);
    reg_write_strobed(PORT_CONTROL, 32'h3, 4'b1110);
    reg_check(PORT_CONTROL, 32'h0);
    reg_write_word(PORT_CONTROL, 32'hFFFF_FFFE);
    reg_check(PORT_CONTROL, 32'h2);
    reg_write_word(PORT_CONTROL, 32'h0);

    // Every queue word is decoded apart from the others
    for (int i = 0; i < Q; i++) begin
      reg_write_word(queue_reg(Q_QUANTUM, i), 32'h1000 + i);
      reg_write_word(queue_reg(Q_RATE, i), 32'h2000 + i);
      reg_write_word(queue_reg(Q_BURST, i), 32'h3000 + i);
    end
    reg_write_word(PORT_RATE, 32'h0300);
    reg_write_word(PORT_BURST, 32'h4100);
    for (int i = 0; i < Q; i++) begin
      reg_check(queue_reg(Q_QUANTUM, i), 32'h1000 + i);
      reg_check(queue_reg(Q_RATE, i), 32'h2000 + i);
      reg_check(queue_reg(Q_BURST, i), 32'h3000 + i);
    end
    reg_check(PORT_BURST, 32'h4100);

    // Read-only words ignore writes without an error
    reg_write_word(PORT_STATUS, 32'hFFFF_FFFF);
    reg_write_word(queue_reg(Q_PENDING, 1), 32'hFFFF_FFFF);
    reg_write_word(counter_reg(TX_BYTES_LO, 1), 32'hFFFF_FFFF);
    reg_check(PORT_STATUS, 32'h1);
    reg_check(queue_reg(Q_PENDING, 1), 32'h0);
    reg_check(counter_reg(TX_BYTES_LO, 1), 32'h0);

    // Unmapped offsets
    unmapped = '{'h010, 'h0FC, 'h0F0, 'h100 + 16 * Q, 'h1FC, 'h200, 'h3FC,
                 'h418, 'h41C, 'h400 + 32 * Q - 4, 'h400 + 32 * Q, 'h7FC, 'h800, 'hC04, 'hFFC};
    foreach (unmapped[k]) begin
      reg_access(1'b0, unmapped[k], '0, '0, rdata, err);
      if (!err || rdata != 0) begin
        fail($sformatf("read of unmapped 0x%03h: err %0b data 0x%08h", unmapped[k], err, rdata));
      end
      reg_access(1'b1, unmapped[k], 32'hFFFF_FFFF, 4'hF, rdata, err);
      if (!err) begin
        fail($sformatf("write of unmapped 0x%03h without reg_err", unmapped[k]));
      end
    end
    reg_access(1'b0, counter_reg(DROP_BYTES_HI, Q - 1), '0, '0, rdata, err);
    if (err) begin
      fail("reg_err on the last mapped counter word");
    end

    // Low bits of the byte address are ignored
    reg_check(PORT_BURST + 3, 32'h4100);

    for (int i = 0; i < Q; i++) begin
      reg_write_word(queue_reg(Q_QUANTUM, i), 32'(QUANTUM_RESET));
      reg_write_word(queue_reg(Q_RATE, i), 32'h0300);
      reg_write_word(queue_reg(Q_BURST, i), 32'h4000);
    end
    reg_write_word(PORT_BURST, 32'h4000);
  endtask

  // ------------------------------------------------------------------
  // Notifications and pending counts
  // ------------------------------------------------------------------

  task automatic test_pending();
    int queue;
    queue = Q - 2;
    $display("test pending");
    serve_enable = 1'b0;
    tool_ready = 1'b0;
    enqueue_packet(queue, 3, 17);
    enqueue_packet(queue, 2, 32);
    enqueue_packet(1, 1, 5);
    repeat (20) @(negedge clk);
    expect_equal("requests while tool_ready low", longint'(open_count), 0);
    reg_check(PORT_STATUS, 32'h0);
    reg_check(queue_reg(Q_PENDING, queue), {4'd0, 12'd2, 4'd0, 12'd5});
    reg_check(queue_reg(Q_PENDING, 1), {4'd0, 12'd1, 4'd0, 12'd1});

    // Both slots fill, the third packet waits
    tool_ready = 1'b1;
    repeat (30) @(negedge clk);
    expect_equal("open requests", longint'(open_count), 2);
    reg_check(PORT_STATUS, 32'h5);
    begin
      logic [31:0] first;
      logic [31:0] second;
      reg_read(queue_reg(Q_PENDING, queue), first);
      reg_read(queue_reg(Q_PENDING, 1), second);
      expect_equal("packets still started", longint'(first[27:16]) + longint'(second[27:16]), 1);
      expect_equal("cells notified", longint'(first[11:0]) + longint'(second[11:0]), 6);
    end

    // Tool side drops out: open requests complete, nothing new opens
    tool_ready = 1'b0;
    serve_enable = 1'b1;
    repeat (80) @(negedge clk);
    expect_equal("open after tool_ready fell", longint'(open_count), 0);
    expect_equal("packets left", longint'(pending_packets()), 1);
    tool_ready = 1'b1;
    wait_drained(200);
    reg_check(queue_reg(Q_PENDING, queue), 32'h0);
    reg_check(queue_reg(Q_PENDING, 1), 32'h0);
    reg_check(PORT_STATUS, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // A queue with cells but no started packet
  // ------------------------------------------------------------------

  task automatic test_started_only();
    int queue_a;
    int queue_b;
    queue_a = 2;
    queue_b = Q - 1;
    $display("test started packets only");
    clear_statistics();

    // The last cells of A's packet are notified after B's packets, so A
    // still has cells on the way while it has nothing left to request.
    fork
      begin
        packet_cells[queue_a].push_back(3);
        packet_last[queue_a].push_back(32);
        @(negedge clk);
        enq_valid = 1'b1;
        enq_queue = LQ_W'(queue_a);
        enq_sop   = 1'b1;
        started[queue_a]++;
        notify_cycle[queue_a].push_back(cycle);
        @(negedge clk);
        enq_valid = 1'b0;
        enq_sop   = 1'b0;
        for (int p = 0; p < 10; p++) begin
          enqueue_packet(queue_b, 1 + p % 2, 9);
        end
        repeat (2) begin
          @(negedge clk);
          enq_valid = 1'b1;
          enq_queue = LQ_W'(queue_a);
          notify_cycle[queue_a].push_back(cycle);
        end
        @(negedge clk);
        enq_valid = 1'b0;
      end
    join
    wait_drained(600);
    expect_equal("requests of A", longint'(requests[queue_a]), 1);
    expect_equal("packets of B served", longint'(served_packets[queue_b]), 10);
  endtask

  // ------------------------------------------------------------------
  // DRR over mixed packet lengths
  // ------------------------------------------------------------------

  task automatic test_fairness();
    int queues [3];
    int quanta [3];
    longint window [3];
    $display("test fairness");
    queues = '{0, 1, 3};
    quanta = '{256, 256, 512};
    foreach (queues[k]) begin
      reg_write_word(queue_reg(Q_QUANTUM, queues[k]), quanta[k]);
    end

    serve_enable = 1'b0;
    for (int p = 0; p < 240; p++) begin
      enqueue_packet(queues[0], 1, 32);
      if (p % 3 == 0) begin
        enqueue_packet(queues[1], 3, 20);
      end
      if (p % 2 == 0) begin
        enqueue_packet(queues[2], 5, 1);
      end
    end
    clear_statistics();
    serve_enable = 1'b1;

    while (packet_cells[queues[0]].size() > 4 && packet_cells[queues[1]].size() > 4
           && packet_cells[queues[2]].size() > 4) begin
      @(negedge clk);
    end
    foreach (queues[k]) begin
      window[k] = served_bytes[queues[k]];
      $display("  queue %0d quantum %0d: %0d bytes in %0d packets", queues[k], quanta[k],
               window[k], served_packets[queues[k]]);
    end

    if (window[0] < 2000 || window[1] * 10 < window[0] * 9 || window[1] * 10 > window[0] * 11) begin
      fail("equal quanta did not give equal bytes");
    end
    if (window[2] * 10 < window[0] * 18 || window[2] * 10 > window[0] * 22) begin
      fail("a double quantum did not give double bytes");
    end

    wait_drained(8000);
    foreach (queues[k]) begin
      reg_write_word(queue_reg(Q_QUANTUM, queues[k]), 32'(QUANTUM_RESET));
    end
  endtask

  // ------------------------------------------------------------------
  // Deficit rules
  // ------------------------------------------------------------------

  // A queue left in debt by a long packet, and then empty when the round
  // moves on, starts its next turn from zero.
  task automatic test_deficit_reset();
    int queue_a;
    int queue_b;
    int ahead;
    queue_a = 2;
    queue_b = 5;
    $display("test deficit reset");
    reg_write_word(queue_reg(Q_QUANTUM, queue_a), 256);
    reg_write_word(queue_reg(Q_QUANTUM, queue_b), 256);
    enqueue_packet(queue_a, 20, 32);
    wait_drained(400);

    request_log.delete();
    for (int p = 0; p < 40; p++) begin
      enqueue_packet(queue_b, 1, 32);
      if (p == 6) begin
        enqueue_packet(queue_a, 1, 32);
      end
    end
    wait_drained(1000);

    ahead = 0;
    foreach (request_log[k]) begin
      if (request_log[k] == queue_a) begin
        break;
      end
      ahead++;
    end
    $display("  %0d requests of the other queue came first", ahead);
    if (ahead > 12) begin
      fail("debt of an emptied queue was carried into its next turn");
    end
  endtask

  // Credit left when the shaper cuts a turn short does not pile up
  task automatic test_shaped_turn();
    int queue_a;
    int queue_b;
    int switch_point;
    int run;
    int longest;
    queue_a = 4;
    queue_b = 5;
    $display("test shaped turns");
    reg_write_word(queue_reg(Q_QUANTUM, queue_a), 256);
    reg_write_word(queue_reg(Q_RATE, queue_a), 32'h0080);
    reg_write_word(queue_reg(Q_BURST, queue_a), 64);
    reg_write_word(queue_reg(Q_RATE, queue_b), 32'hFFFF);
    reg_write_word(PORT_CONTROL, 32'h2);

    request_log.delete();
    for (int p = 0; p < 250; p++) begin
      enqueue_packet(queue_b, 1, 32);
      if (p < 60) begin
        enqueue_packet(queue_a, 1, 32);
      end
    end
    reg_write_word(PORT_CONTROL, 32'h0);
    switch_point = request_log.size();
    wait_drained(4000);

    run = 0;
    longest = 0;
    for (int k = switch_point; k < request_log.size(); k++) begin
      run = (request_log[k] == queue_a) ? run + 1 : 0;
      if (run > longest) begin
        longest = run;
      end
    end
    $display("  longest run of the shaped queue afterwards: %0d", longest);
    if (longest == 0 || longest > 14) begin
      fail("credit from shaped turns piled up");
    end
    reg_write_word(queue_reg(Q_RATE, queue_a), 32'h0300);
    reg_write_word(queue_reg(Q_BURST, queue_a), 32'h4000);
    reg_write_word(queue_reg(Q_RATE, queue_b), 32'h0300);
    reg_write_word(queue_reg(Q_QUANTUM, queue_a), 32'(QUANTUM_RESET));
  endtask

  // ------------------------------------------------------------------
  // Shapers
  // ------------------------------------------------------------------

  task automatic test_shapers();
    int queue;
    longint start_bytes;
    longint served;
    queue = 1;
    $display("test shapers");
    cell_gap = 1;

    // Queue shaper at a quarter byte per cycle, 64-byte bucket
    reg_write_word(queue_reg(Q_RATE, queue), 32'h0040);
    reg_write_word(queue_reg(Q_BURST, queue), 32'd64);
    reg_write_word(PORT_CONTROL, 32'h2);

    // An idle bucket fills to its burst size and no further
    repeat (1500) @(negedge clk);
    start_bytes = served_bytes[queue];
    for (int p = 0; p < 20; p++) begin
      enqueue_packet(queue, 1, 32);
    end
    repeat (160) @(negedge clk);
    served = served_bytes[queue] - start_bytes;
    $display("  burst after idle: %0d bytes in 200 cycles", served);
    if (served < 64 || served > 256) begin
      fail("queue bucket not limited to its burst size");
    end

    for (int p = 0; p < 60; p++) begin
      enqueue_packet(queue, 1, 32);
      enqueue_packet(0, 1, 32);
    end
    repeat (200) @(negedge clk);
    start_bytes = served_bytes[queue];
    repeat (4000) @(negedge clk);
    served = served_bytes[queue] - start_bytes;
    $display("  queue shaper: %0d bytes in 4000 cycles", served);
    if (served < 900 || served > 1100) begin
      fail("queue shaper rate");
    end
    expect_equal("unshaped queue drained", longint'(packet_cells[0].size()), 0);

    // Port shaper at half a byte per cycle over two queues
    reg_write_word(PORT_RATE, 32'h0080);
    reg_write_word(PORT_BURST, 32'd64);
    reg_write_word(PORT_CONTROL, 32'h1);
    for (int p = 0; p < 40; p++) begin
      enqueue_packet(2, 1, 32);
    end
    repeat (200) @(negedge clk);
    start_bytes = served_bytes[queue] + served_bytes[2];
    repeat (2000) @(negedge clk);
    served = served_bytes[queue] + served_bytes[2] - start_bytes;
    $display("  port shaper: %0d bytes in 2000 cycles", served);
    if (served < 900 || served > 1100) begin
      fail("port shaper rate");
    end

    reg_write_word(PORT_CONTROL, 32'h0);
    wait_drained(2000);
    reg_write_word(queue_reg(Q_RATE, queue), 32'h0300);
    reg_write_word(queue_reg(Q_BURST, queue), 32'h4000);
    reg_write_word(PORT_RATE, 32'h0300);
    reg_write_word(PORT_BURST, 32'h4000);
    cell_gap = 4;
  endtask

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  longint model_tx_packets [Q];
  longint model_tx_bytes   [Q];
  longint model_drop_packets [Q];
  longint model_drop_bytes [Q];

  function automatic longint full_cell(int bytes);
    int full;
    full = (bytes == 0) ? CELL_BYTES : bytes;
    return longint'(full);
  endfunction

  // One cycle of events; a queue of -1 leaves that source idle
  task automatic count_events(int tx_queue, int tx_bytes, bit last,
                              int drop_q, int drop_b, bit drop_p,
                              int lost_q, int lost_b, bit lost_p);
    @(negedge clk);
    txc_valid   = (tx_queue >= 0);
    txc_queue   = LQ_W'(tx_queue);
    txc_bytes   = BYTES_W'(tx_bytes);
    txc_last    = last;
    drop_valid  = (drop_q >= 0);
    drop_queue  = LQ_W'(drop_q);
    drop_bytes  = BYTES_W'(drop_b);
    drop_packet = drop_p;
    lost_valid  = (lost_q >= 0);
    lost_queue  = LQ_W'(lost_q);
    lost_bytes  = BYTES_W'(lost_b);
    lost_packet = lost_p;
    if (tx_queue >= 0) begin
      model_tx_bytes[tx_queue] += full_cell(tx_bytes);
      model_tx_packets[tx_queue] += last;
    end
    if (drop_q >= 0) begin
      model_drop_bytes[drop_q] += full_cell(drop_b);
      model_drop_packets[drop_q] += drop_p;
    end
    if (lost_q >= 0) begin
      model_drop_bytes[lost_q] += full_cell(lost_b);
      model_drop_packets[lost_q] += lost_p;
    end
  endtask

  task automatic idle_events();
    @(negedge clk);
    txc_valid  = 1'b0;
    drop_valid = 1'b0;
    lost_valid = 1'b0;
  endtask

  task automatic check_counters();
    // Drop notifications pass a pin register first
    repeat (2) @(negedge clk);
    for (int i = 0; i < Q; i++) begin
      logic [31:0] low;
      logic [31:0] high;
      reg_check(counter_reg(TX_PACKETS, i), 32'(model_tx_packets[i]));
      reg_read(counter_reg(TX_BYTES_LO, i), low);
      reg_read(counter_reg(TX_BYTES_HI, i), high);
      expect_equal($sformatf("TX_BYTES of queue %0d", i), longint'({high[15:0], low}), model_tx_bytes[i]);
      reg_check(counter_reg(DROP_PACKETS, i), 32'(model_drop_packets[i]));
      reg_read(counter_reg(DROP_BYTES_LO, i), low);
      reg_read(counter_reg(DROP_BYTES_HI, i), high);
      expect_equal($sformatf("DROP_BYTES of queue %0d", i), longint'({high[15:0], low}), model_drop_bytes[i]);
    end
  endtask

  task automatic test_counters();
    logic [31:0] rdata;
    logic err;
    $display("test counters");

    // All three sources on one queue, then on three queues, then pairs
    count_events(3, 32, 1'b0, 3, 0, 1'b1, 3, 7, 1'b1);
    count_events(3, 0, 1'b1, 3, 12, 1'b0, 3, 0, 1'b0);
    count_events(0, 9, 1'b1, 1, 32, 1'b1, 2, 3, 1'b1);
    count_events(Q - 1, 1, 1'b1, Q - 1, 5, 1'b1, 0, 11, 1'b0);
    count_events(-1, 0, 1'b0, 2, 31, 1'b0, 2, 30, 1'b1);
    count_events(2, 4, 1'b0, -1, 0, 1'b0, 1, 6, 1'b0);
    for (int k = 0; k < 200; k++) begin
      int a;
      int b;
      int c;
      a = $urandom_range(0, Q - 1);
      b = $urandom_range(0, Q - 1);
      c = $urandom_range(0, Q - 1);
      count_events(($urandom % 4 == 0) ? -1 : a, $urandom_range(0, 32), 1'($urandom),
                   ($urandom % 3 == 0) ? -1 : b, $urandom_range(0, 32), 1'($urandom),
                   ($urandom % 2 == 0) ? -1 : c, $urandom_range(0, 32), 1'($urandom));
    end
    idle_events();
    check_counters();

    // A read sampled on the edge of an update returns the old value
    reg_req   = 1'b0;
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = REG_ADDR_W'(counter_reg(TX_PACKETS, 1));
    @(negedge clk);
    reg_req   = 1'b0;
    txc_valid = 1'b1;
    txc_queue = LQ_W'(1);
    txc_bytes = BYTES_W'(8);
    txc_last  = 1'b1;
    @(negedge clk);
    txc_valid = 1'b0;
    expect_equal("TX_PACKETS read during its update", longint'(reg_rdata),
                 model_tx_packets[1]);
    model_tx_packets[1] += 1;
    model_tx_bytes[1] += 8;
    @(negedge clk);
    reg_check(counter_reg(TX_PACKETS, 1), 32'(model_tx_packets[1]));

    // Carry into bit 32 and the HI capture. The counters are preset, since
    // 2^32 bytes would take over 10^8 cycles.
    @(negedge clk);
    dut.u_counters.g_queue[2].tx_bytes = 48'h1234_FFFF_FFF0;
    dut.u_counters.g_queue[1].dropped_bytes = 48'h0ABC_FFFF_FFFF;
    model_tx_bytes[2] = 64'h1234_FFFF_FFF0;
    model_drop_bytes[1] = 64'h0ABC_FFFF_FFFF;
    count_events(2, 0, 1'b0, 1, 1, 1'b0, -1, 0, 1'b0);
    idle_events();
    reg_read(counter_reg(TX_BYTES_LO, 2), rdata);
    expect_equal("TX_BYTES_LO after the carry", longint'(rdata), 64'h10);
    count_events(2, 0, 1'b0, -1, 0, 1'b0, -1, 0, 1'b0);
    idle_events();
    reg_read(counter_reg(DROP_BYTES_LO, 1), rdata);
    expect_equal("DROP_BYTES_LO after the carry", longint'(rdata), 64'h0);
    reg_read(counter_reg(TX_BYTES_HI, 2), rdata);
    expect_equal("TX_BYTES_HI held from the LO read", longint'(rdata), 64'h1235);
    reg_read(counter_reg(DROP_BYTES_HI, 1), rdata);
    expect_equal("DROP_BYTES_HI held from the LO read", longint'(rdata), 64'h0ABD);
    reg_access(1'b0, counter_reg(TX_BYTES_HI, 0), '0, '0, rdata, err);
    expect_equal("TX_BYTES_HI read through another queue", longint'(rdata), 64'h1235);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({deq_req_valid, deq_req_queue, reg_ack, reg_err, reg_rdata})) begin
      fail("outputs unknown after reset");
    end else if (deq_req_valid || reg_ack || reg_err || reg_rdata != 0) begin
      fail("outputs active after reset");
    end

    test_registers();
    test_pending();
    test_started_only();
    test_fairness();
    test_deficit_reset();
    test_shaped_turn();
    test_shapers();
    test_counters();

    expect_equal("most requests open at once", longint'(max_open), 2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
