// ----------------------------------------------------------------------
// aspidiske_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------

module aspidiske_tb;

  import aspidiske_pkg::*;
  import asp_ref_model::*;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  string   test_name   = "workload";
  real     core_period = 0.8888;
  real     apb_period  = 10.0;
  real     tool_period [PORTS] = '{default: 2.56};
  real     tool_phase  [PORTS] = '{default: 0.0};
  int      seed        = 0;
  real     limit_ns    = 60000.0;

  // ------------------------------------------------------------------
  // Design ports
  // ------------------------------------------------------------------

  logic                   core_clk   = 0;
  logic                   apb_clk    = 0;
  logic                   tool_clk   [PORTS] = '{default: 1'b0};
  logic                   core_rst_n = 1;
  logic                   apb_rst_n  = 1;
  logic                   tool_rst_n [PORTS] = '{default: 1'b1};

  // Resets fall 1 ps in, before the first clock edge, so that the edge
  // clears the synchronizers whatever state their flops start in
  initial begin
    #0.001;
    core_rst_n = 0;
    apb_rst_n  = 0;
    tool_rst_n = '{default: 1'b0};
  end

  logic                   scan_mode  = 0;
  logic                   scan_en    = 0;
  logic [SCAN_TOP_CHAINS-1:0] scan_in = '0;
  logic [SCAN_TOP_CHAINS-1:0] scan_out;

  logic                   ing_valid  = 0;
  logic                   ing_ready;
  logic [CELL_BITS-1:0]   ing_data   = '0;
  logic                   ing_sop    = 0;
  logic                   ing_eop    = 0;
  logic [BYTES_W-1:0]     ing_bytes  = '0;
  logic [Q_W-1:0]         ing_queue  = '0;
  logic [HASH_W-1:0]      ing_hash   = '0;

  logic [WORD_BITS-1:0]   tx_tdata   [PORTS];
  logic [KEEP_W-1:0]      tx_tkeep   [PORTS];
  logic                   tx_tlast   [PORTS];
  logic                   tx_tuser   [PORTS];
  logic                   tx_tvalid  [PORTS];
  logic                   tx_tready  [PORTS] = '{default: 1'b0};

  logic                   apb_psel    = 0;
  logic                   apb_penable = 0;
  logic                   apb_pwrite  = 0;
  logic [APB_ADDR_W-1:0]  apb_paddr   = '0;
  logic [31:0]            apb_pwdata  = '0;
  logic [3:0]             apb_pstrb   = '0;
  logic [2:0]             apb_pprot   = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  aspidiske dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .tool_clk0   (tool_clk[0]),
    .tool_clk1   (tool_clk[1]),
    .tool_clk2   (tool_clk[2]),
    .tool_clk3   (tool_clk[3]),
    .tool_rst_n0 (tool_rst_n[0]),
    .tool_rst_n1 (tool_rst_n[1]),
    .tool_rst_n2 (tool_rst_n[2]),
    .tool_rst_n3 (tool_rst_n[3]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_sop     (ing_sop),
    .ing_eop     (ing_eop),
    .ing_bytes   (ing_bytes),
    .ing_queue   (ing_queue),
    .ing_hash    (ing_hash),
    .tx0_tdata   (tx_tdata[0]),
    .tx0_tkeep   (tx_tkeep[0]),
    .tx0_tlast   (tx_tlast[0]),
    .tx0_tuser   (tx_tuser[0]),
    .tx0_tvalid  (tx_tvalid[0]),
    .tx0_tready  (tx_tready[0]),
    .tx1_tdata   (tx_tdata[1]),
    .tx1_tkeep   (tx_tkeep[1]),
    .tx1_tlast   (tx_tlast[1]),
    .tx1_tuser   (tx_tuser[1]),
    .tx1_tvalid  (tx_tvalid[1]),
    .tx1_tready  (tx_tready[1]),
    .tx2_tdata   (tx_tdata[2]),
    .tx2_tkeep   (tx_tkeep[2]),
    .tx2_tlast   (tx_tlast[2]),
    .tx2_tuser   (tx_tuser[2]),
    .tx2_tvalid  (tx_tvalid[2]),
    .tx2_tready  (tx_tready[2]),
    .tx3_tdata   (tx_tdata[3]),
    .tx3_tkeep   (tx_tkeep[3]),
    .tx3_tlast   (tx_tlast[3]),
    .tx3_tuser   (tx_tuser[3]),
    .tx3_tvalid  (tx_tvalid[3]),
    .tx3_tready  (tx_tready[3]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  // ing_ready rises in the fifth core cycle after the release, counted
  // from the reset synchronizer's output, which follows the pin by two
  // core edges. It is therefore high from the seventh edge after the pin
  // rises, and the bench, which samples before each edge, sees it at the
  // eighth.
  localparam int READY_EDGE = 7;

  // Core cycles from the port's ready to the first FIFO word of a waiting
  // packet (interface document, section 6)
  localparam int RESTART_WRITE_CYCLES = 13;

  // Words of a port's crossing FIFO
  localparam int FIFO_WORDS = 64;

  // Release 1.1 register
  localparam logic [11:0] REG_MIN_FREE = 12'h018;

  asp_model    model;
  logic        checks_on     = 0;
  int          bench_errors  = 0;
  longint      cycle         = 0;
  bit          ready_seen    = 0;
  longint      ready_cycle   = 0;
  longint      release_cycle = 0;
  int          next_hash     = 0;
  bit          used_queue    [QUEUES] = '{default: 1'b0};

  function automatic void fail(string text);
    bench_errors++;
    $display("BENCH FAIL: %s (at %0.1f ns)", text, $realtime);
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_apb_clock();
    forever begin
      #(apb_period / 2.0);
      apb_clk = ~apb_clk;
    end
  endtask

  task automatic run_tool_clock(int p);
    #(tool_phase[p]);
    forever begin
      #(tool_period[p] / 2.0);
      tool_clk[p] = ~tool_clk[p];
    end
  endtask

  // ------------------------------------------------------------------
  // Ingress driver
  // ------------------------------------------------------------------

  asp_packet   send_list[$];
  asp_packet   ing_packet    = null;
  int          ing_cell      = 0;
  int          ing_wait      = 0;
  longint      cells_sent    = 0;

  function automatic asp_packet send(int queue, int cells, int last_bytes = 32, int hash = -1,
                                     int gap_before = 0, int cell_gap = 0, bit optional = 0);
    asp_packet packet;
    if (hash < 0) begin
      hash      = next_hash;
      next_hash = (next_hash + 1) % FLOWS;
    end
    packet            = model.make_packet(queue, cells, last_bytes, hash);
    packet.gap_before = gap_before;
    packet.cell_gap   = cell_gap;
    packet.optional   = optional;

    // Zero stands for 32 and is used on some cells
    for (int c = 0; c < cells; c++) begin
      if (packet.cell_bytes(c) == 32 && $urandom_range(3) == 0) begin
        packet.bytes_field[c] = 6'd0;
      end
    end
    used_queue[queue] = 1;
    send_list.push_back(packet);
    return packet;
  endfunction

  function automatic void take_cell();
    if (ing_cell == 0) begin
      ing_packet.first_cycle = cycle;
      ing_packet.first_time  = $realtime;
      model.admit(ing_packet);
    end
    cells_sent++;
    ing_cell++;
    if (ing_cell == ing_packet.cells) begin
      ing_packet = null;
      ing_cell   = 0;
    end else begin
      ing_wait = ing_packet.cell_gap;
    end
  endfunction

  function automatic void drive_cell();
    if (ing_valid && !ing_ready) begin
      return;
    end
    if (ing_packet == null && send_list.size() > 0) begin
      ing_packet = send_list.pop_front();
      ing_cell   = 0;
      ing_wait   = ing_packet.gap_before;
    end
    if (ing_packet != null && ing_wait == 0) begin
      ing_valid <= 1;
      ing_data  <= ing_packet.cell_of(ing_cell);
      ing_sop   <= (ing_cell == 0);
      ing_eop   <= (ing_cell == ing_packet.cells - 1);
      ing_bytes <= ing_packet.bytes_field[ing_cell];
      ing_queue <= Q_W'(ing_packet.queue);
      ing_hash  <= HASH_W'(ing_packet.hash);
    end else begin
      ing_valid <= 0;
      ing_data  <= {8{32'($urandom)}};
      ing_sop   <= 1'($urandom);
      ing_eop   <= 1'($urandom);
      if (ing_wait > 0) begin
        ing_wait--;
      end
    end
  endfunction

  realtime     core_edge_time = 0;

  always @(posedge core_clk) begin
    cycle++;
    core_edge_time = $realtime;
    if (checks_on) begin
      if (!core_rst_n) begin
        assert (!ing_ready)
          else $error("ing_ready high while core_rst_n is low");
      end else if (ready_seen) begin
        if (!ing_ready) begin
          fail("ing_ready fell outside a core reset");
        end
      end else if (ing_ready) begin
        ready_seen  = 1;
        ready_cycle = cycle;
        if (ready_cycle - release_cycle != READY_EDGE + 1) begin
          fail($sformatf("ing_ready rose at core edge %0d after core_rst_n rose, expected edge %0d",
                         ready_cycle - release_cycle - 1, READY_EDGE));
        end
      end
      if (ing_valid && ing_ready) begin
        take_cell();
      end
      drive_cell();
    end
  end

  always @(posedge core_rst_n) begin
    release_cycle = cycle;
  end

  // ing_ready must fall in the same instant as the reset
  always @(negedge core_rst_n) begin
    ready_seen = 0;
    if (checks_on) begin
      #0.001;
      assert (!ing_ready)
        else $error("ing_ready still high after core_rst_n fell");
    end
  end

  task automatic wait_sent();
    wait (send_list.size() == 0 && ing_packet == null);
    @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Tool ports: tready and beat monitors
  // ------------------------------------------------------------------

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  int          ready_mode    [PORTS] = '{default: READY_HIGH};
  int          ready_percent [PORTS] = '{default: 100};
  longint      beats         [PORTS] = '{default: 0};
  realtime     last_beat     = 0;
  bit          record_beats  = 0;
  realtime     beat_times    [PORTS][$];

  function automatic void accept_beat(int p);
    beats[p]++;
    last_beat = $realtime;
    if (record_beats) begin
      beat_times[p].push_back($realtime);
    end
    if (model.verbose) begin
      $display("BENCH beat port %0d %h %h %0d %0d at %0.2f", p, tx_tdata[p], tx_tkeep[p], tx_tlast[p], tx_tuser[p], $realtime);
    end
    void'(model.beat(p, tx_tdata[p], tx_tkeep[p], tx_tlast[p], tx_tuser[p], $realtime));
  endfunction

  for (genvar gp = 0; gp < PORTS; gp++) begin : g_port

    always @(posedge tool_clk[gp]) begin
      if (checks_on && tool_rst_n[gp] && tx_tvalid[gp] && tx_tready[gp]) begin
        accept_beat(gp);
      end
      case (ready_mode[gp])
        READY_LOW:  tx_tready[gp] <= 0;
        READY_HIGH: tx_tready[gp] <= 1;
        default:    tx_tready[gp] <= ($urandom_range(99) < ready_percent[gp]);
      endcase
    end

    asp_tb_axis_check #(
      .PORT (gp)
    ) u_axis_check (
      .enable (checks_on),
      .clk    (tool_clk[gp]),
      .rst_n  (tool_rst_n[gp]),
      .tdata  (tx_tdata[gp]),
      .tkeep  (tx_tkeep[gp]),
      .tlast  (tx_tlast[gp]),
      .tuser  (tx_tuser[gp]),
      .tvalid (tx_tvalid[gp]),
      .tready (tx_tready[gp])
    );

  end

  // Every port idle for a while, and nothing left to send
  task automatic wait_quiet(int idle_cycles = 400);
    wait_sent();
    forever begin
      repeat (50) @(posedge core_clk);
      if ($realtime - last_beat > idle_cycles * core_period) begin
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  bit          apb_aborted = 0;

  always @(posedge apb_clk) begin
    if (checks_on && !apb_rst_n) begin
      assert (!apb_pready)
        else $error("apb_pready high while apb_rst_n is low");
    end
  end

  always @(negedge apb_rst_n) begin
    if (checks_on) begin
      #0.001;
      assert (!apb_pready)
        else $error("apb_pready still high after apb_rst_n fell");
    end
  end

  task automatic apb_access(bit write, int address, logic [31:0] wdata, logic [3:0] strobes,
                            output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(posedge apb_clk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= write;
    apb_paddr   <= APB_ADDR_W'(address);
    apb_pwdata  <= write ? wdata : 32'($urandom);
    apb_pstrb   <= write ? strobes : 4'h0;
    apb_pprot   <= 3'($urandom);
    @(posedge apb_clk);
    apb_penable <= 1;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (!apb_pready && waits < 200);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 0;
    apb_penable <= 0;
    apb_pwrite  <= 1'($urandom);
    apb_paddr   <= APB_ADDR_W'($urandom);
    if (!apb_pready) begin
      fail($sformatf("APB access to %h never ended", address));
    end else if (apb_period > 9.9 && (waits < 3 || waits > 12)) begin
      fail($sformatf("APB access to %h took %0d cycles in the access phase", address, waits));
    end
  endtask

  task automatic apb_write(int address, logic [31:0] data, logic [3:0] strobes = 4'hF, bit expect_error = 0);
    logic [31:0] rdata;
    logic        error;
    apb_access(1, address, data, strobes, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic apb_read(int address, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    apb_access(0, address, 32'h0, 4'h0, data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    end
    if (expect_error && data !== 32'h0) begin
      fail($sformatf("APB read of %h failed with data %h, expected 0", address, data));
    end
  endtask

  task automatic check_read(int address, logic [31:0] expected, string name, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data & mask, expected & mask));
    end
  endtask

  // Reads of one address, back to back when idle is 0, so that psel stays
  // high. Read k can carry a one-cell packet, transferred on core edge
  // wanted[k] of its access: 1 is the first core edge after the apb_clk
  // edge that starts the access phase, 0 the last one before it.
  localparam int NO_CELL = -1000;

  task automatic read_chain(int address, int wanted[$], int queue, int idle,
                            output logic [31:0] values[$], output longint offsets[$]);
    asp_packet cells [] = new[wanted.size()];
    longint    access_cycle [$];

    values.delete();
    offsets.delete();
    @(posedge apb_clk);
    foreach (wanted[k]) begin
      int waits = 0;

      // The cell is driven two edges ahead of its transfer. Edges are
      // counted by time, because an apb_clk cycle holds 11 or 12 of them.
      if (wanted[k] != NO_CELL) begin
        fork
          automatic int      index = k;
          automatic realtime start = $realtime + (idle + 1) * apb_period;
          automatic realtime first;
          automatic realtime period;
          begin
            @(posedge core_clk);
            first = $realtime;
            @(posedge core_clk);
            period = $realtime - first;
            while ($ceil(($realtime - start) / period) < wanted[index] - 2) begin
              @(posedge core_clk);
            end
            #0.1;
            cells[index] = send(queue, 1);
          end
        join_none
      end

      if (idle > 0) begin
        apb_psel    <= 0;
        apb_penable <= 0;
        repeat (idle) @(posedge apb_clk);
      end
      apb_psel    <= 1;
      apb_penable <= 0;
      apb_pwrite  <= 0;
      apb_paddr   <= APB_ADDR_W'(address);
      apb_pwdata  <= 32'($urandom);
      apb_pstrb   <= 4'h0;
      @(posedge apb_clk);
      access_cycle.push_back(cycle);
      apb_penable <= 1;
      do begin
        @(posedge apb_clk);
        waits++;
      end while (!apb_pready && waits < 200);
      values.push_back(apb_prdata);
      if (!apb_pready) begin
        fail($sformatf("read %0d of %h in a chain never ended", k, address));
      end else if (apb_pslverr) begin
        fail($sformatf("read %0d of %h in a chain ended with pslverr", k, address));
      end else if (waits < 3 || waits > 12) begin
        fail($sformatf("read %0d of %h in a chain took %0d cycles in the access phase", k, address, waits));
      end
    end
    apb_psel    <= 0;
    apb_penable <= 0;
    apb_paddr   <= APB_ADDR_W'($urandom);

    wait_sent();
    foreach (wanted[k]) begin
      if (cells[k] == null) begin
        offsets.push_back(NO_CELL);
      end else begin
        offsets.push_back(cells[k].first_cycle - access_cycle[k]);
        if (offsets[k] != wanted[k]) begin
          fail($sformatf("cell of chain read %0d transferred on core edge %0d of the access, not %0d",
                         k, offsets[k], wanted[k]));
        end
      end
    end
  endtask

  function automatic int port_address(int p, int offset);
    return ((p + 1) << 12) | offset;
  endfunction

  function automatic int queue_counter(int q, int word);
    return port_address(q / QUEUES_PER_PORT, int'(PREG_COUNTERS) + 32 * (q % QUEUES_PER_PORT) + 4 * word);
  endfunction

  function automatic int queue_register(int q, int word);
    return port_address(q / QUEUES_PER_PORT, int'(PREG_QUEUE) + 16 * (q % QUEUES_PER_PORT) + 4 * word);
  endfunction

  // Configuration writes that the model follows
  task automatic set_control(bit flow_enable, bit flow_clear = 0);
    apb_write(int'(REG_CONTROL), {30'h0, flow_clear, flow_enable});
    model.flow_enable = flow_enable;
    if (flow_clear) begin
      foreach (model.flag[h]) begin
        model.flag[h] = FLAG_CLEAR;
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic set_max_cells(int value);
    apb_write(int'(REG_MAX_CELLS), value);
    model.max_cells = value;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic set_resume_mark(int value);
    apb_write(int'(REG_RESUME_MARK), value);
    model.resume_mark = value;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic set_exponent(int q, int e);
    apb_write(int'(REG_QUEUE_CFG) + 4 * q, 32'(e) & 32'hF);
    model.exponent[q] = e;
    repeat (4) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Checks against the model
  // ------------------------------------------------------------------

  // Cells in a tool reset's counting window may sit in either counter
  task automatic check_queue_counters(int q);
    logic [31:0] word [6];
    longint      seen_tx_bytes;
    longint      seen_drop_bytes;
    int          moved;
    for (int i = 0; i < 6; i++) begin
      apb_read(queue_counter(q, i), word[i]);
    end
    if (word[2][31:16] != 0 || word[5][31:16] != 0) begin
      fail($sformatf("queue %0d: byte counter high words %h and %h have bits above 15", q, word[2], word[5]));
    end
    seen_tx_bytes   = {word[2][15:0], word[1]};
    seen_drop_bytes = {word[5][15:0], word[4]};
    if (!model.counters_match(q, word[0], seen_tx_bytes, word[3], seen_drop_bytes, moved)) begin
      fail($sformatf("queue %0d counters: tx %0d packets %0d bytes, drop %0d packets %0d bytes; expected %0d, %0d, %0d, %0d with %0d cells in a counting window",
                     q, word[0], seen_tx_bytes, word[3], seen_drop_bytes, model.tx_packets[q], model.tx_bytes[q],
                     model.drop_packets[q], model.drop_bytes[q], model.either_way[q].size()));
    end else if (moved > 0) begin
      $display("BENCH queue %0d: %0d of %0d cells in a counting window were counted as dropped", q, moved,
               model.either_way[q].size());
    end
  endtask

  // Everything has left: queue lengths, free cells, pending counts
  task automatic check_idle_state();
    longint free = CELLS;
    check_read(int'(REG_ADMIT_DROPS), 32'(model.admit_drops), "ADMIT_DROPS");
    check_read(int'(REG_STATUS), 32'h0001_0000 | 32'(free), "STATUS", 32'h0001_0FFF);
    foreach (used_queue[q]) begin
      if (used_queue[q]) begin
        check_read(int'(REG_QUEUE_LEN) + 4 * q, 0, $sformatf("QUEUE_LEN %0d", q));
        check_read(queue_register(q, 3), 0, $sformatf("Q_PENDING %0d", q));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      check_read(port_address(p, int'(PREG_STATUS)), 32'h1, $sformatf("PORT_STATUS %0d", p), 32'h7);
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // All domains from time zero; frozen ports keep their tool reset
  task automatic start_run(bit [PORTS-1:0] frozen = '0);
    foreach (frozen[p]) begin
      model.frozen[p] = frozen[p];
    end
    #30.0;
    apb_rst_n = 1;
    #0.37;
    for (int p = 0; p < PORTS; p++) begin
      if (!frozen[p]) begin
        tool_rst_n[p] = 1;
      end
    end
    #0.21;
    core_rst_n = 1;
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    longint start = cycle;
    while (!ready_seen) begin
      @(posedge core_clk);
      if (cycle - start > 4000) begin
        fail("ing_ready did not rise after the core reset");
        finish_run();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------

  task automatic finish_run();
    int errors = bench_errors + model.errors;
    $display("BENCH summary: %0d packets kept, %0d dropped, %0d lost, %0d frames checked, %0d cycles",
             model.kept_packets, model.dropped_packets, model.lost_packets, model.frames_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Drain, account for what never came out, and compare the counters
  task automatic drain_and_check();
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_HIGH;
    end
    wait_quiet();
    model.settle();
    check_idle_state();
    foreach (used_queue[q]) begin
      if (used_queue[q]) begin
        check_queue_counters(q);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Clock phases and periods by run; core_clk comes from +period_ns
  function automatic void configure_clocks();
    case (test_name)
      "workload": begin
        // Tool clocks in phase, so that the four ports leave their reset
        // in the same core cycle and the read figure sees all of them.
        limit_ns = 20000.0;
      end
      "tool_reset", "random": begin
        tool_period = '{2.56, 2.5652, 2.5549, 2.5611};
        tool_phase  = '{0.0, 0.913, 1.721, 0.402};
        limit_ns    = 100000.0;
      end
      "registers": begin
        tool_phase = '{0.0, 0.641, 1.283, 1.927};
        limit_ns   = 100000.0;
      end
      default: begin
        tool_phase = '{0.0, 0.641, 1.283, 1.927};
      end
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "admission":   test_admission();
      "drr_shaping": test_drr_shaping();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "tool_reset":  test_tool_reset();
      "collisions":  test_collisions();
      "registers":   test_registers();
      "latency":     test_latency();
      "random":      test_random();
      "tool_release": test_tool_release();
      "min_free":    test_min_free();
      default:       fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // ==================================================================
  // workload
  // ==================================================================

  task automatic test_workload();
    asp_packet  preload[$];
    asp_packet  probes[$];
    asp_packet  packet;
    longint     burst_first;
    longint     burst_last;
    longint     release_cycle;
    realtime    feed_start;
    longint     kept_cells = 0;
    longint     kept_probe_cycles[$];
    real        write_gbps;
    real        read_gbps;
    real        tool_min_gbps = 1.0e9;
    int         window = 1024;

    // Ports stay in their tool reset, so nothing leaves during the burst
    start_run('1);
    set_control(0);
    set_max_cells(CELLS - 2 * RESERVE_CELLS);

    // Burst of 256 cells, eight-cell packets over two queues per port
    for (int i = 0; i < 32; i++) begin
      preload.push_back(send((i % PORTS) * QUEUES_PER_PORT + (i / PORTS) % 2, 8));
    end

    // One-cell probes, one a cycle. The burst has left exactly the reserve
    // free, so each probe is kept only when a dequeue has freed a cell, and
    // the kept probes trace the dequeue rate.
    for (int i = 0; i < 260; i++) begin
      probes.push_back(send((i % PORTS) * QUEUES_PER_PORT + 2, 1, $urandom_range(1, 32), -1, 0, 0, 1));
    end

    wait (cells_sent == 256 + 24);
    for (int p = 0; p < PORTS; p++) begin
      model.frozen[p] = 0;
    end
    @(posedge tool_clk[0]);
    #0.5;
    release_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      tool_rst_n[p] = 1;
    end
    wait_sent();

    // Sustained load just above the four ports' drain rate
    set_max_cells(64);
    feed_start   = $realtime;
    record_beats = 1;
    for (int i = 0; i < 300; i++) begin
      void'(send((i % PORTS) * QUEUES_PER_PORT + 3 + (i / PORTS) % 4, 4, $urandom_range(1, 32), -1, 7));
    end

    wait_quiet();
    model.settle();

    // Write figure: the burst, if every packet of it was kept and sent
    burst_first = preload[0].first_cycle;
    burst_last  = preload[31].first_cycle + 7;
    foreach (preload[i]) begin
      if (preload[i].verdict == VERDICT_KEEP && preload[i].cells_out == preload[i].stored) begin
        kept_cells += preload[i].stored;
      end else begin
        fail($sformatf("burst %s was not kept whole", preload[i].describe()));
      end
    end
    write_gbps = 288.0 * kept_cells / (burst_last - burst_first + 1);

    // Read figure: kept probes after the tool resets end
    foreach (probes[i]) begin
      if (probes[i].verdict == VERDICT_KEEP && probes[i].first_cycle > release_cycle) begin
        kept_probe_cycles.push_back(probes[i].first_cycle);
      end
    end
    if (kept_probe_cycles.size() < 65) begin
      fail($sformatf("only %0d probes kept after the ports started", kept_probe_cycles.size()));
      read_gbps = 0.0;
    end else begin
      read_gbps = 288.0 * 64 / (kept_probe_cycles[63] - kept_probe_cycles[0] + 1);
    end

    // Tool figure: 1,024 beats per port from 200 ns into the sustained load
    for (int p = 0; p < PORTS; p++) begin
      int first = 0;
      real rate;
      while (first < beat_times[p].size() && beat_times[p][first] < feed_start + 200.0) begin
        first++;
      end
      if (first + window >= beat_times[p].size()) begin
        fail($sformatf("port %0d: only %0d beats after the load started", p, beat_times[p].size() - first));
        tool_min_gbps = 0.0;
      end else begin
        rate = 64.0 * window / (beat_times[p][first + window] - beat_times[p][first]);
        $display("BENCH port %0d delivered %0.2f Gb/s over %0d beats", p, rate, window);
        if (rate < tool_min_gbps) begin
          tool_min_gbps = rate;
        end
      end
    end

    check_read(int'(REG_ADMIT_DROPS), 32'(model.admit_drops), "ADMIT_DROPS");
    check_read(int'(REG_STATUS), 32'h0001_0800, "STATUS", 32'h0001_0FFF);
    for (int p = 0; p < PORTS; p++) begin
      int q = p * QUEUES_PER_PORT + 2;
      check_read(queue_counter(q, 0), 32'(model.tx_packets[q]),   $sformatf("queue %0d TX_PACKETS", q));
      check_read(queue_counter(q, 3), 32'(model.drop_packets[q]), $sformatf("queue %0d DROP_PACKETS", q));
    end

    $display("FIGURE write_gbps %0.1f", write_gbps);
    $display("FIGURE read_gbps %0.1f", read_gbps);
    $display("FIGURE tool_min_gbps %0.2f", tool_min_gbps);
  endtask

  // ==================================================================
  // admission
  // ==================================================================

  // The model decides each packet; these confirm that a step built the case it names
  asp_packet   planned[$];
  int          planned_verdict[$];
  string       planned_case[$];

  function automatic void expect_verdict(asp_packet packet, int verdict, string what);
    planned.push_back(packet);
    planned_verdict.push_back(verdict);
    planned_case.push_back(what);
  endfunction

  task automatic check_planned();
    wait_sent();
    foreach (planned[i]) begin
      if (planned[i].verdict != planned_verdict[i]) begin
        fail($sformatf("%s: %s has verdict %0d, the case needs %0d", planned_case[i], planned[i].describe(),
                       planned[i].verdict, planned_verdict[i]));
      end
    end
    planned.delete();
    planned_verdict.delete();
    planned_case.delete();
  endtask

  // One-cell packets of new flows, one a cycle, are dropped in a full
  // queue while FLOW_CLEAR is written. The same flows then go to a queue
  // above the resume mark. Flows flagged before the clear edge must be
  // kept and flows flagged after it dropped, so the design may keep only
  // a leading run of them, which QUEUE_LEN measures.
  task automatic flow_clear_race(int full_queue, int probe_queue);
    localparam int FLOWS_IN_RACE = 96;
    int          hashes[$];
    asp_packet   probes[$];
    logic [31:0] data;
    int          kept;
    int          length_before;

    expect_verdict(send(probe_queue, 4), VERDICT_KEEP, "probe queue above the resume mark");
    check_planned();
    for (int i = 0; i < FLOWS_IN_RACE; i++) begin
      hashes.push_back(next_hash);
      expect_verdict(send(full_queue, 1, 32, next_hash), VERDICT_DROP, "flow dropped during FLOW_CLEAR");
      next_hash++;
    end
    wait (cells_sent > 0 && send_list.size() < FLOWS_IN_RACE - 8);
    apb_write(int'(REG_CONTROL), 32'h3);
    check_planned();
    repeat (4) @(posedge core_clk);
    foreach (model.flag[h]) begin
      model.flag[h] = FLAG_CLEAR;
    end
    foreach (hashes[i]) begin
      model.flag[hashes[i]] = FLAG_UNKNOWN;
    end

    length_before = int'(model.queue_length(probe_queue));
    foreach (hashes[i]) begin
      probes.push_back(send(probe_queue, 1, 32, hashes[i], 0, 0, 1));
    end
    wait_sent();
    repeat (8) @(posedge core_clk);
    apb_read(int'(REG_QUEUE_LEN) + 4 * probe_queue, data);
    kept = int'(data) - length_before;
    $display("BENCH FLOW_CLEAR landed after %0d of %0d flows", kept, FLOWS_IN_RACE);
    if (kept <= 0 || kept >= FLOWS_IN_RACE) begin
      fail($sformatf("FLOW_CLEAR did not land inside the stream (%0d of %0d flows cleared)", kept, FLOWS_IN_RACE));
      kept = (kept < 0) ? 0 : (kept > FLOWS_IN_RACE) ? FLOWS_IN_RACE : kept;
    end
    foreach (probes[i]) begin
      if (probes[i].verdict == VERDICT_UNKNOWN) begin
        model.decide(probes[i], i < kept);
      end else if (probes[i].verdict != ((i < kept) ? VERDICT_KEEP : VERDICT_DROP)) begin
        fail($sformatf("%s: flow %0d of the FLOW_CLEAR stream decided against the clear", probes[i].describe(), i));
      end
    end
  endtask

  // Flows in rows of the flag table that sequential hashes do not reach
  localparam int SPREAD_HASHES [4] = '{1023, 777, 540, 301};

  task automatic test_admission();
    localparam int QT = 3 * QUEUES_PER_PORT;
    asp_packet  packets[$];
    asp_packet  packet;
    asp_packet  cut;
    int         flagged[$];
    int         hash;
    int         other;
    logic [31:0] data;
    longint     length;
    longint     free;
    int         limit;

    // Port 3 stays in its tool reset, so its queues only grow
    start_run(4'b1000);

    // Threshold: free cells shifted right by 6
    set_exponent(QT, -6);
    for (int i = 0; i < 12; i++) begin
      packets.push_back(send(QT, 4));
    end
    wait_sent();
    foreach (packets[i]) begin
      if (packets[i].verdict == VERDICT_DROP) begin
        flagged.push_back(packets[i].hash);
      end
    end
    if (flagged.size() < 4) begin
      fail("threshold step dropped too few packets");
      finish_run();
    end
    check_read(int'(REG_QUEUE_LEN) + 4 * QT, 32'(model.queue_length(QT)), "QUEUE_LEN after threshold");
    check_read(int'(REG_ADMIT_DROPS), 32'(model.admit_drops), "ADMIT_DROPS after threshold");

    // Resume mark: a flagged flow is kept while its queue is short
    set_resume_mark(130);
    expect_verdict(send(QT + 1, 2, 32, flagged[0]), VERDICT_KEEP, "flagged flow below the resume mark");
    expect_verdict(send(QT + 1, 2, 32, flagged[0]), VERDICT_KEEP, "cleared flow");
    check_planned();
    set_resume_mark(3);
    expect_verdict(send(QT + 1, 1, 17, flagged[1]), VERDICT_DROP, "flagged flow above the resume mark");
    expect_verdict(send(QT + 2, 1, 9, flagged[1]), VERDICT_KEEP, "flagged flow into a short queue");
    expect_verdict(send(QT + 1, 1, 30, flagged[1]), VERDICT_KEEP, "flow cleared by the short queue");
    check_planned();

    // Back-to-back packets of one flow: the second must see the flag that
    // the first sets, at no gap and at gaps of one to three cycles
    set_exponent(QT + 3, -8);
    expect_verdict(send(QT + 3, 8), VERDICT_KEEP, "queue with a low threshold");
    for (int gap = 0; gap < 4; gap++) begin
      hash = next_hash;
      next_hash++;
      expect_verdict(send(QT + 3, 1, 32, hash, 6), VERDICT_DROP, "first packet over the threshold");
      expect_verdict(send(QT + 1, 1, 32, hash, gap), VERDICT_DROP, "second packet of a flow just flagged");
    end
    for (int gap = 0; gap < 2; gap++) begin
      expect_verdict(send(QT + 2, 1, 5, flagged[2 + gap], 6), VERDICT_KEEP, "flagged flow into a short queue");
      expect_verdict(send(QT + 1, 1, 6, flagged[2 + gap], gap), VERDICT_KEEP, "second packet of a flow just cleared");
    end
    check_planned();

    // First cells of one queue back to back at its threshold, with the
    // packet ahead kept and with it dropped by its flag
    set_exponent(QT + 5, -8);
    hash = next_hash;
    next_hash++;
    expect_verdict(send(QT + 3, 1, 32, hash), VERDICT_DROP, "flow flagged for the threshold case");
    check_planned();
    limit = int'(model.threshold(model.free_low(), -8));
    if (limit < 4 || model.threshold(model.free_high(), -8) != limit) begin
      fail($sformatf("threshold of %0d cells for the back-to-back case", limit));
    end
    for (int i = 0; i < limit - 1; i++) begin
      expect_verdict(send(QT + 5, 1), VERDICT_KEEP, "first cells below the threshold");
    end
    expect_verdict(send(QT + 5, 1, 32, hash), VERDICT_DROP, "flagged packet ahead of a clean one");
    expect_verdict(send(QT + 5, 1), VERDICT_KEEP, "last cell below the threshold, the one ahead dropped");
    expect_verdict(send(QT + 5, 1), VERDICT_DROP, "first cell at the threshold, the one ahead kept");
    expect_verdict(send(QT + 5, 1), VERDICT_DROP, "first cell over the threshold");
    check_planned();
    set_exponent(QT + 5, 0);

    // FLOW_CLEAR clears every flag, in any row of the table
    foreach (SPREAD_HASHES[i]) begin
      expect_verdict(send(QT + 3, 1, 32, SPREAD_HASHES[i]), VERDICT_DROP, "flow flagged in a high row");
    end
    check_planned();
    flagged.delete();
    foreach (model.flag[h]) begin
      if (model.flag[h] == FLAG_SET) begin
        flagged.push_back(h);
      end
    end
    if (flagged.size() < 4) begin
      fail($sformatf("only %0d flows flagged before FLOW_CLEAR", flagged.size()));
    end
    set_control(1, 1);
    check_read(int'(REG_CONTROL), 32'h1, "CONTROL after FLOW_CLEAR");
    foreach (flagged[i]) begin
      expect_verdict(send(QT + 1, 1, 32, flagged[i]), VERDICT_KEEP, "flow after FLOW_CLEAR");
    end
    hash = next_hash;
    next_hash++;
    expect_verdict(send(QT + 3, 1, 32, hash), VERDICT_DROP, "flow flagged before FLOW_ENABLE falls");
    check_planned();
    set_control(0);
    expect_verdict(send(QT + 1, 1, 32, hash), VERDICT_KEEP, "flagged flow with FLOW_ENABLE low");
    other = next_hash;
    next_hash++;
    expect_verdict(send(QT + 3, 1, 32, other), VERDICT_DROP, "drop with FLOW_ENABLE low");
    check_planned();
    set_control(1);
    expect_verdict(send(QT + 1, 1, 32, other), VERDICT_KEEP, "flow dropped while FLOW_ENABLE was low");
    expect_verdict(send(QT + 1, 1, 32, hash), VERDICT_DROP, "flag kept while FLOW_ENABLE was low");
    check_planned();

    // FLOW_CLEAR without its byte strobe does nothing; with FLOW_ENABLE
    // written low in the same access it still clears
    apb_write(int'(REG_CONTROL), 32'h3, 4'hE);
    repeat (4) @(posedge core_clk);
    expect_verdict(send(QT + 1, 1, 32, hash), VERDICT_DROP, "FLOW_CLEAR without its byte strobe");
    check_planned();
    set_control(0, 1);
    check_read(int'(REG_CONTROL), 32'h0, "CONTROL after FLOW_CLEAR with FLOW_ENABLE low");
    set_control(1);
    expect_verdict(send(QT + 1, 1, 32, hash), VERDICT_KEEP, "flow cleared as FLOW_ENABLE fell");
    check_planned();

    // FLOW_CLEAR lands on one edge in a stream of dropped flows
    flow_clear_race(QT + 3, QT + 7);

    // Reserve: the free count against MAX_CELLS + 256
    free = model.free_low();
    set_max_cells(int'(free) - RESERVE_CELLS - 3);
    for (int i = 0; i < 6; i++) begin
      expect_verdict(send(QT + 4, 1, 32, -1, i % 2), (i < 4) ? VERDICT_KEEP : VERDICT_DROP, "reserve");
    end
    check_planned();
    set_max_cells(1793);
    expect_verdict(send(QT + 4, 1), VERDICT_DROP, "MAX_CELLS above 1,792");
    check_planned();
    set_max_cells(0);
    packet = send(QT + 5, 3, 11);
    expect_verdict(packet, VERDICT_KEEP, "MAX_CELLS of 0");
    check_planned();
    if (!packet.trunc || packet.stored != 1) begin
      fail("MAX_CELLS of 0 is not taken as 1");
    end

    // Truncation at MAX_CELLS, and a packet exactly that long
    set_max_cells(4);
    cut = send(QT + 5, 7, 13);
    expect_verdict(cut, VERDICT_KEEP, "long packet");
    expect_verdict(send(QT + 5, 4, 5), VERDICT_KEEP, "packet of MAX_CELLS");
    expect_verdict(send(QT + 5, 1, 32, cut.hash), VERDICT_DROP, "flow flagged by its truncation");
    expect_verdict(send(QT + 6, 1, 32, cut.hash), VERDICT_KEEP, "truncated flow into a short queue");
    check_planned();

    // MAX_CELLS raised from 48 to 320 during a 320-cell packet, with the
    // port held: the packet is cut at 48 and the next one is not cut
    ready_mode[2] = READY_LOW;
    set_max_cells(48);
    cut = send(2 * QUEUES_PER_PORT + 1, 320, 32, -1, 0, 0);
    packet = send(2 * QUEUES_PER_PORT + 1, 20, 19);
    wait (cells_sent > 0 && ing_packet == cut && ing_cell > 40);
    apb_write(int'(REG_MAX_CELLS), 320);
    if (ing_packet != cut) begin
      fail("the MAX_CELLS write ended after the long packet");
    end
    model.max_cells = 320;
    wait_sent();
    if (cut.stored != 48 || !cut.trunc || packet.trunc) begin
      fail("MAX_CELLS was not sampled at the first cell");
    end
    repeat (300) @(posedge core_clk);

    // Buffer consistent: free cells and queue lengths add up
    apb_read(int'(REG_QUEUE_LEN) + 4 * (2 * QUEUES_PER_PORT + 1), data);
    length = data;
    if (length > 68 || length < 68 - PORT_HOLD_CELLS) begin
      fail($sformatf("queue %0d holds %0d cells with its port held", 2 * QUEUES_PER_PORT + 1, length));
    end
    free = CELLS - length;
    for (int l = 0; l < QUEUES_PER_PORT; l++) begin
      free -= model.queue_length(QT + l);
      check_read(int'(REG_QUEUE_LEN) + 4 * (QT + l), 32'(model.queue_length(QT + l)), $sformatf("QUEUE_LEN %0d", QT + l));
    end
    check_read(int'(REG_STATUS), 32'h0001_0000 | 32'(free), "STATUS with port 2 held", 32'h0001_0FFF);
    check_read(int'(REG_ADMIT_DROPS), 32'(model.admit_drops), "ADMIT_DROPS");
    check_read(queue_register(QT, 3), {4'h0, 12'(model.queued[QT].size()), 4'h0, 12'(model.queue_length(QT))},
               "Q_PENDING with port 3 in reset");

    // Release port 3 and drain
    ready_mode[2] = READY_HIGH;
    model.frozen[3] = 0;
    tool_rst_n[3] = 1;
    set_max_cells(MAX_CELLS_RESET);
    drain_and_check();
  endtask

  // ==================================================================
  // drr_shaping
  // ==================================================================

  task automatic test_drr_shaping();
    asp_packet  queue_a[$];
    asp_packet  queue_b[$];
    asp_packet  shaped[$];
    asp_packet  port_shaped[$];
    asp_packet  single;
    asp_packet  burst[$];
    int         served_a = 0;
    realtime    starts[$];
    real        rate;
    realtime    span;

    // Port 0 stays in reset while its two queues fill
    start_run(4'b0001);

    // Port 0: quanta of 64 and 448 bytes
    apb_write(queue_register(0, 0), 64);
    apb_write(queue_register(1, 0), 448);

    // Port 1: queue shapers, local queue 0 at 0.75 bytes a cycle
    apb_write(queue_register(QUEUES_PER_PORT, 1), 32'h00C0);
    apb_write(queue_register(QUEUES_PER_PORT, 2), 64);
    apb_write(port_address(1, int'(PREG_CONTROL)), 32'h2);

    // Port 2: port shaper at one byte a cycle
    apb_write(port_address(2, int'(PREG_RATE)), 32'h0100);
    apb_write(port_address(2, int'(PREG_BURST)), 64);
    apb_write(port_address(2, int'(PREG_CONTROL)), 32'h1);
    repeat (20) @(posedge core_clk);

    for (int i = 0; i < 16; i++) begin
      queue_a.push_back(send(0, 2));
      queue_b.push_back(send(1, 2));
    end

    // Pending counts with every field bit in use, read while port 0 waits
    for (int i = 0; i < 3; i++) begin
      void'(send(2, 85));
    end
    for (int i = 0; i < 12; i++) begin
      void'(send(3, 1));
    end
    wait_sent();
    repeat (20) @(posedge core_clk);
    for (int q = 0; q < 4; q++) begin
      check_read(queue_register(q, 3), {4'h0, 12'(model.queued[q].size()), 4'h0, 12'(model.queue_length(q))},
                 $sformatf("Q_PENDING %0d with port 0 in reset", q));
    end
    check_read(port_address(0, int'(PREG_STATUS)), 32'h0, "PORT_STATUS with port 0 in reset", 32'h7);
    model.frozen[0] = 0;
    tool_rst_n[0] = 1;

    for (int i = 0; i < 16; i++) begin
      shaped.push_back(send(QUEUES_PER_PORT, 2));
      if (i < 12) begin
        void'(send(QUEUES_PER_PORT + 1, 2));
      end
      port_shaped.push_back(send(2 * QUEUES_PER_PORT + i % 2, 2));
    end

    // Port 3: one 3-cell packet in queue A, then ten in queue B
    single = send(3 * QUEUES_PER_PORT, 3);
    for (int i = 0; i < 10; i++) begin
      burst.push_back(send(3 * QUEUES_PER_PORT + 1, 2));
    end
    wait_quiet();
    model.settle();

    // DRR: queue B takes seven packets a turn to queue A's one, so A has
    // one or two turns while B sends twelve
    foreach (queue_a[i]) begin
      if (queue_a[i].last_beat_time < queue_b[11].last_beat_time) begin
        served_a++;
      end
    end
    if (served_a < 1 || served_a > 2) begin
      fail($sformatf("DRR served %0d packets of the 64-byte quantum against 12 of the 448-byte one", served_a));
    end

    // Queue shaper: bytes over time from the second frame on
    span = shaped[15].first_beat_time - shaped[2].first_beat_time;
    rate = 832.0 * core_period / span;
    $display("BENCH queue shaper rate %0.3f bytes a cycle, set 0.75", rate);
    if (rate < 0.6 || rate > 0.9) begin
      fail($sformatf("queue shaper gave %0.3f bytes a cycle against 0.75", rate));
    end

    // Port shaper: the port serves its two queues in any order, so the
    // frames are taken in time order
    foreach (port_shaped[i]) begin
      starts.push_back(port_shaped[i].first_beat_time);
    end
    starts.sort();
    span = starts[15] - starts[2];
    rate = 832.0 * core_period / span;
    $display("BENCH port shaper rate %0.3f bytes a cycle, set 1.0", rate);
    if (rate < 0.85 || rate > 1.2) begin
      fail($sformatf("port shaper gave %0.3f bytes a cycle against 1.0", rate));
    end

    // Queue B follows queue A's packet without a gap
    span = burst[9].last_beat_time - single.last_beat_time;
    if (span > (80 + 16) * tool_period[3]) begin
      fail($sformatf("port 3 took %0.1f ns for 80 beats after the lone packet", span));
    end

    lone_queue_deficit(2 * QUEUES_PER_PORT + 6);

    check_idle_state();
    foreach (used_queue[q]) begin
      if (used_queue[q]) begin
        check_queue_counters(q);
      end
    end
  endtask

  // A lone queue on an idle, unshaped port sends three packets on the
  // reset quantum and empties with most of it left. The deficit must be
  // cleared then, so with a quantum of 0 the queue is stopped and six more
  // packets wait. The reset quantum then lets them go.
  task automatic lone_queue_deficit(int q);
    int          p = q / QUEUES_PER_PORT;
    asp_packet   offered[$];
    int          sent = 0;

    apb_write(port_address(p, int'(PREG_CONTROL)), 0);
    for (int i = 0; i < 3; i++) begin
      void'(send(q, 2));
    end
    wait_quiet(100);

    apb_write(queue_register(q, 0), 0);
    repeat (4) @(posedge core_clk);
    for (int i = 0; i < 6; i++) begin
      offered.push_back(send(q, 1));
    end
    wait_sent();
    repeat (600) @(posedge core_clk);
    foreach (offered[i]) begin
      if (offered[i].first_beat_time > 0) begin
        sent++;
      end
    end
    if (sent > 0) begin
      fail($sformatf("queue %0d sent %0d of six packets with a quantum of 0 after it emptied with credit left",
                     q, sent));
    end
    check_read(queue_register(q, 3), {4'h0, 12'(model.queued[q].size()), 4'h0, 12'(model.queue_length(q))},
               $sformatf("Q_PENDING %0d with a quantum of 0", q));

    apb_write(queue_register(q, 0), 32'(QUANTUM_RESET));
    wait_quiet(100);
    model.settle();
    foreach (offered[i]) begin
      if (offered[i].last_beat_time == 0) begin
        fail($sformatf("%s not sent after the quantum of queue %0d was restored", offered[i].describe(), q));
      end
    end
  endtask

  // ==================================================================
  // Traffic helpers
  // ==================================================================

  // Random packets to the given local queues of every port
  task automatic random_traffic(int packets, int max_cells, int locals[$], int max_gap = 0);
    for (int i = 0; i < packets; i++) begin
      int p = $urandom_range(PORTS - 1);
      int l = locals[$urandom_range(locals.size() - 1)];
      void'(send(p * QUEUES_PER_PORT + l, $urandom_range(1, max_cells), $urandom_range(1, 32), -1,
                 $urandom_range(max_gap)));
    end
  endtask

  // ==================================================================
  // core_reset
  // ==================================================================

  // Core reset pulses that span no core_clk edge at either grade, and
  // the apb_clk cycles after a core reset in which an access still fails
  localparam real SHORT_RESET_NS [2] = '{0.02, 0.75};
  localparam real SHORT_FALL_NS  [2] = '{0.4, 0.05};
  localparam int  APB_FAIL_CYCLES    = 4;

  task automatic core_reset_pulse(real hold_ns, real fall_ns = 0.3);
    bit         presented [PORTS];
    asp_packet  first;

    @(posedge core_clk);
    #(fall_ns);
    foreach (presented[p]) begin
      presented[p] = tx_tvalid[p];
    end
    core_rst_n = 0;
    if (model.verbose) begin
      $display("BENCH core reset at %0.2f", $realtime);
    end
    model.core_reset(presented);

    // The cell offered through the reset is the first one taken after it
    send_list.delete();
    ing_packet = null;
    first = send(4, 2, 21);
    ing_packet = send_list.pop_front();
    ing_cell   = 0;
    ing_wait   = 0;
    ing_valid  = 1;
    ing_data   = first.cell_of(0);
    ing_sop    = 1;
    ing_eop    = 0;
    ing_bytes  = first.bytes_field[0];
    ing_queue  = Q_W'(first.queue);
    ing_hash   = HASH_W'(first.hash);

    #(hold_ns);
    core_rst_n = 1;
    wait_core_ready();
    if (first.first_cycle != ready_cycle) begin
      fail("the cell held through the core reset was not taken in the first ready cycle");
    end
  endtask

  // One flow in each 32-flag row of the table, through queue 3
  task automatic check_flow_rows(int verdict, string what);
    for (int row = 0; row < FLOWS / 32; row++) begin
      expect_verdict(send(3, 1, 32, 32 * row + (7 * row + 5) % 32), verdict, what);
    end
    check_planned();
  endtask

  task automatic test_core_reset();
    int          locals[$] = '{0, 1, 2};
    logic [31:0] data;
    longint      low;
    asp_packet   long_packet;

    start_run();

    // Every row of the flow table is clear after reset, then flagged. A
    // RESUME_MARK of 0 makes a flagged flow drop in any queue, and a
    // MAX_CELLS above 1,792 drops every packet.
    set_resume_mark(0);
    check_flow_rows(VERDICT_KEEP, "flow after reset");
    set_max_cells(1793);
    check_flow_rows(VERDICT_DROP, "packet that flags its flow");
    set_max_cells(MAX_CELLS_RESET);
    check_flow_rows(VERDICT_DROP, "flagged flow");

    // Registers away from their reset values
    apb_write(int'(REG_CONTROL), 0);
    apb_write(int'(REG_MAX_CELLS), 100);
    apb_write(int'(REG_RESUME_MARK), 10);
    apb_write(int'(REG_QUEUE_CFG) + 4 * 5, 3);
    apb_write(port_address(1, int'(PREG_CONTROL)), 3);
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < CONFIG_WORDS; w++) begin
        apb_write(port_address(p, config_offset(w)), config_value(p, w));
      end
    end
    model.flow_enable = 0;
    model.max_cells   = 100;
    model.resume_mark = 10;
    model.exponent[5] = 3;
    apb_write(port_address(1, int'(PREG_CONTROL)), 0);

    // Traffic, with port 1 held so that its tvalid waits through the reset
    ready_mode[2]    = READY_RANDOM;
    ready_percent[2] = 60;
    random_traffic(120, 8, locals, 2);
    repeat (250) @(posedge core_clk);
    ready_mode[1] = READY_LOW;
    repeat (60) @(posedge core_clk);
    wait (ing_packet != null && ing_cell > 0);

    fork
      core_reset_pulse(150.0);
      begin
        // Accesses while the core domain is in reset fail and do nothing
        repeat (3) @(posedge apb_clk);
        apb_read(int'(REG_ID), data, 1);
        apb_write(int'(REG_MAX_CELLS), 7, 4'hF, 1);
      end
      begin
        repeat (6) @(posedge tool_clk[1]);
        ready_mode[1] = READY_HIGH;
      end
    join
    repeat (40) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      model.check_closed(p);
    end

    // Every register is back at its reset value
    check_read(int'(REG_CONTROL), 32'h1, "CONTROL after core reset");
    check_read(int'(REG_MAX_CELLS), 32'(MAX_CELLS_RESET), "MAX_CELLS after core reset");
    check_read(int'(REG_RESUME_MARK), 32'(RESUME_MARK_RESET), "RESUME_MARK after core reset");
    check_read(int'(REG_QUEUE_CFG) + 4 * 5, 0, "QUEUE_CFG 5 after core reset");
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < CONFIG_WORDS; w++) begin
        check_read(port_address(p, config_offset(w)), config_reset(w),
                   $sformatf("port %0d configuration word at %h after core reset", p, config_offset(w)));
      end
    end
    check_read(int'(REG_ADMIT_DROPS), 0, "ADMIT_DROPS after core reset");

    // The core reset cleared every flow flag
    set_resume_mark(0);
    check_flow_rows(VERDICT_KEEP, "flow flagged before the core reset");
    set_resume_mark(RESUME_MARK_RESET);

    // Traffic again, then a second reset with port 2's FIFO full, a long
    // packet at the ingress and a MIN_FREE read in flight. The reset falls
    // just after the read's first access edge, before the core side can
    // take the read, and lasts past its end.
    ready_mode[2] = READY_LOW;
    random_traffic(60, 6, locals, 2);
    repeat (350) @(posedge core_clk);
    long_packet = send(1, 64);
    wait (ing_packet == long_packet && ing_cell > 0);
    fork
      begin
        apb_read(int'(REG_MIN_FREE), data, 1);
        if (core_rst_n) begin
          fail("the MIN_FREE read did not overlap the core reset");
        end

        // Last apb_clk cycle after the release in which an access fails
        wait (core_rst_n);
        read_after_core_reset(APB_FAIL_CYCLES, 1, data);
      end
      begin
        repeat (2) @(posedge apb_clk);
        fork
          core_reset_pulse(40.0);
          begin
            repeat (3) @(posedge tool_clk[2]);
            ready_mode[2] = READY_HIGH;
          end
        join
      end
    join
    repeat (60) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      model.check_closed(p);
    end

    // Both cells of the packet held through the reset are taken before
    // either can leave, so they set the first low
    check_read(int'(REG_MIN_FREE), 32'(model.take_min_free()), "first MIN_FREE read after a core reset");

    // Pulses that span no core edge, with the held cell offered on the
    // first edge after the rise and the ports idle. The first access taken
    // after the second pulse is set up in the cycle after the last that
    // fails.
    for (int k = 0; k < 2; k++) begin
      random_traffic(20, 5, locals);
      wait_quiet(100);
      fork
        core_reset_pulse(SHORT_RESET_NS[k], SHORT_FALL_NS[k]);
        if (k == 1) begin
          @(posedge core_rst_n);
          read_after_core_reset(APB_FAIL_CYCLES + 1, 0, data);
          low = model.take_min_free();
          if (data !== 32'(low)) begin
            fail($sformatf("MIN_FREE read in apb_clk cycle %0d after a core reset gave %0d, expected %0d",
                           APB_FAIL_CYCLES + 1, data, low));
          end
        end
      join
      repeat (60) @(posedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        model.check_closed(p);
      end
    end

    // Pulses that span no core edge, up to three core cycles after a
    // frame's last beat on an idle port
    foreach (FRAME_END_DELAYS[k]) begin
      wait_quiet(100);
      frame_end_reset(FRAME_END_DELAYS[k]);
    end

    random_traffic(30, 5, locals);
    drain_and_check();
  endtask

  // Core cycles from the tool edge that accepts the frame's last beat to
  // the fall of core_rst_n
  localparam real FRAME_END_DELAYS [10] = '{0.1, 0.4, 0.7, 1.0, 1.3, 1.6, 1.9, 2.2, 2.5, 2.8};
  localparam int  FRAME_END_QUEUE      = 2 * QUEUES_PER_PORT + 6;

  // One 90-byte frame leaves queue 22, and core_rst_n pulses between two
  // core edges, delay_cycles after the frame's last beat. Its acceptance
  // can reach the counters after the pulse, and every counter word of the
  // queue must still read 0.
  task automatic frame_end_reset(real delay_cycles);
    localparam string COUNTER_NAMES [6] = '{"TX_PACKETS", "TX_BYTES_LO", "TX_BYTES_HI",
                                            "DROP_PACKETS", "DROP_BYTES_LO", "DROP_BYTES_HI"};
    int          p = FRAME_END_QUEUE / QUEUES_PER_PORT;
    asp_packet   packet;
    bit          presented [PORTS];
    realtime     end_time;
    realtime     gap;
    longint      fall_cycle;
    logic [31:0] data;

    packet = send(FRAME_END_QUEUE, 3, 26);

    // Outputs change after the edge, so these are the values it samples
    do begin
      @(posedge tool_clk[p]);
    end while (!(tx_tvalid[p] && tx_tready[p] && tx_tlast[p]));
    end_time = $realtime;

    // Fall, then rise halfway to the next core edge. A fall within a tenth
    // of a cycle of an edge races it, so it moves a quarter cycle later.
    #(delay_cycles * core_period);
    gap = core_edge_time + core_period - $realtime;
    if (gap < 0.1 * core_period || gap > 0.9 * core_period) begin
      #(0.25 * core_period);
    end
    foreach (presented[i]) begin
      presented[i] = tx_tvalid[i];
    end
    fall_cycle = cycle;
    gap        = core_edge_time + core_period - $realtime;
    core_rst_n = 0;
    model.core_reset(presented);
    #(gap / 2.0);
    core_rst_n = 1;
    if (cycle != fall_cycle || gap < 0.01) begin
      fail($sformatf("core reset %0.1f core cycles after a frame end did not fall and rise between two core edges",
                     delay_cycles));
    end
    if (packet.last_beat_time != end_time) begin
      fail($sformatf("%s did not end on the tool edge before the core reset", packet.describe()));
    end

    // First accesses that the bridge takes after the release
    repeat (APB_FAIL_CYCLES - 1) @(posedge apb_clk);
    foreach (COUNTER_NAMES[w]) begin
      apb_read(queue_counter(FRAME_END_QUEUE, w), data);
      if (data !== 32'h0) begin
        fail($sformatf("queue %0d %s reads %0d after a core reset %0.1f core cycles after its frame's last beat, expected 0",
                       FRAME_END_QUEUE, COUNTER_NAMES[w], data, delay_cycles));
      end
    end

    wait_core_ready();
    repeat (60) @(posedge core_clk);
    for (int i = 0; i < PORTS; i++) begin
      model.check_closed(i);
    end
  endtask

  // A MIN_FREE read set up in the given apb_clk cycle after core_rst_n
  // rises, counting the cycle of the rise as the first
  task automatic read_after_core_reset(int apb_cycle, bit expect_error, output logic [31:0] data);
    repeat (apb_cycle - 2) @(posedge apb_clk);
    apb_read(int'(REG_MIN_FREE), data, expect_error);
  endtask

  // ==================================================================
  // apb_reset
  // ==================================================================

  // An access cut by apb_rst_n after the given number of apb_clk edges
  task automatic cut_access(bit write, int address, logic [31:0] wdata, int edges, real after_ns = 2.3);
    @(posedge apb_clk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= write;
    apb_paddr   <= APB_ADDR_W'(address);
    apb_pwdata  <= wdata;
    apb_pstrb   <= 4'hF;
    for (int i = 0; i < edges; i++) begin
      @(posedge apb_clk);
      apb_penable <= 1;
      if (apb_pready) begin
        break;
      end
    end
    #(after_ns);
    apb_rst_n   = 0;
    apb_psel    <= 0;
    apb_penable <= 0;
    repeat (3) @(posedge apb_clk);
    #1.1;
    apb_rst_n = 1;
  endtask

  task automatic test_apb_reset();
    int          locals[$] = '{0, 1};
    logic [31:0] data;
    int          value;

    start_run();
    random_traffic(200, 6, locals, 8);

    for (int edges = 0; edges < 6; edges++) begin
      // Cut write, then a read in the first cycle after the reset
      value = 200 + edges;
      cut_access(1, int'(REG_MAX_CELLS), value, edges);
      apb_read(int'(REG_RESUME_MARK), data);
      if (data !== 32'(model.resume_mark)) begin
        fail($sformatf("first read after an APB reset returned %h", data));
      end
      apb_read(int'(REG_MAX_CELLS), data);
      if (data !== 32'(value) && data !== 32'(model.max_cells)) begin
        fail($sformatf("MAX_CELLS reads %0d after a cut write of %0d over %0d", data, value, model.max_cells));
      end
      model.max_cells = data;

      // Cut read: its response must not reach the next access
      cut_access(0, int'(REG_ID), 0, edges);
      check_read(int'(REG_RESUME_MARK), 32'(model.resume_mark), "RESUME_MARK after a cut read");
      check_read(port_address(edges % PORTS, int'(PREG_RATE)), 32'h0300, "PORT_RATE after a cut read");
    end

    check_read(int'(REG_ID), ID_VALUE, "ID");
    drain_and_check();
  endtask

  // ==================================================================
  // tool_reset
  // ==================================================================

  task automatic test_tool_reset();
    int locals[$] = '{1, 6};

    start_run();
    ready_mode[3]    = READY_RANDOM;
    ready_percent[3] = 80;
    random_traffic(300, 6, locals, 8);

    for (int p = 0; p < PORTS; p++) begin
      repeat (300) @(posedge core_clk);

      // Port 2 waits with its FIFO full of frames
      if (p == 2) begin
        ready_mode[2] = READY_LOW;
        repeat (150) @(posedge core_clk);
      end
      wait (tx_tvalid[p] || p == 2);
      @(posedge tool_clk[p]);
      #0.7;
      tool_rst_n[p] = 0;
      if (model.verbose) begin
        $display("BENCH tool reset %0d at %0.2f", p, $realtime);
      end
      model.tool_reset(p, $realtime);
      repeat (6) @(posedge tool_clk[p]);
      ready_mode[p] = READY_HIGH;
      #0.9;
      tool_rst_n[p] = 1;
    end

    // Resets two cells into a 40-cell frame, whose rest is then still in
    // the input buffer or not yet dequeued. Port 0 takes one on each of
    // its queues.
    for (int k = 0; k < 5; k++) begin
      int         p;
      asp_packet  long_packet;
      longint     start;
      p           = (k < 2) ? 0 : k - 1;
      long_packet = send(p * QUEUES_PER_PORT + locals[k % 2], 40, 17);
      start       = cycle;
      while (!(model.current[p] == long_packet && model.current_cell[p] >= 2) && cycle - start < 20000) begin
        @(posedge tool_clk[p]);
      end
      if (model.current[p] != long_packet) begin
        fail($sformatf("%s did not start on port %0d", long_packet.describe(), p));
        break;
      end
      @(posedge tool_clk[p]);
      #0.7;
      tool_rst_n[p] = 0;
      model.tool_reset(p, $realtime);
      repeat (6) @(posedge tool_clk[p]);
      #0.9;
      tool_rst_n[p] = 1;
    end

    // A long tool reset on a port that serves every queue
    held_flush(1, 400, 1500.0);
    drain_and_check();
    check_unused_counters();
  endtask

  // Port p holds 14 to 24 packets in each queue, with quanta of 64 bytes,
  // and is reset for hold_ns after some cycles of service. Only the frame
  // in progress, the frames in the FIFO and the rest of the packet being
  // written into it may be lost, so the lost words, less those of one
  // packet, fit in the FIFO. Requests open at the reset are read during
  // it, since none opens while the tool side is in reset, and at most one
  // of them can have reached the FIFO. The others must be sent after the
  // restart.
  task automatic held_flush(int p, int service, real hold_ns);
    asp_packet   packets[$];
    asp_packet   cut;
    int          requested [QUEUES_PER_PORT];
    int          taken [QUEUES_PER_PORT] = '{default: 0};
    logic [31:0] data;
    int          open_requests;
    int          sent_after = 0;
    int          lost_words;
    int          largest;
    realtime     fall_time;

    // Queues fill while the port is held in reset
    wait_quiet();
    tool_rst_n[p] = 0;
    model.tool_reset(p, $realtime);
    model.frozen[p] = 1;
    for (int l = 0; l < QUEUES_PER_PORT; l++) begin
      apb_write(queue_register(p * QUEUES_PER_PORT + l, 0), 64);
    end
    for (int l = 0; l < QUEUES_PER_PORT; l++) begin
      int count = $urandom_range(14, 24);
      for (int i = 0; i < count; i++) begin
        packets.push_back(send(p * QUEUES_PER_PORT + l, $urandom_range(1, 8), $urandom_range(1, 32)));
      end
    end
    wait_sent();
    repeat (20) @(posedge core_clk);
    model.frozen[p] = 0;
    tool_rst_n[p]   = 1;

    // Reset in service
    repeat (service) @(posedge core_clk);
    @(posedge tool_clk[p]);
    #0.7;
    cut = model.current[p];
    model.reset_losses[p].delete();
    tool_rst_n[p] = 0;
    fall_time     = $realtime;
    model.tool_reset(p, $realtime);

    apb_read(port_address(p, int'(PREG_STATUS)), data);
    open_requests = data[2:1];
    foreach (requested[l]) begin
      apb_read(queue_register(p * QUEUES_PER_PORT + l, 3), data);
      requested[l] = -int'(data[27:16]);
    end
    foreach (packets[i]) begin
      if (packets[i].verdict == VERDICT_KEEP) begin
        requested[packets[i].local_queue]++;
      end
    end
    #(hold_ns - ($realtime - fall_time));
    tool_rst_n[p] = 1;
    wait_quiet();
    model.settle();

    // Lost words against the FIFO
    lost_words = 0;
    largest    = 0;
    foreach (model.reset_losses[p][i]) begin
      int words = (model.reset_losses[p][i] == cut) ? model.cut_words[p] : model.reset_losses[p][i].words();
      lost_words += words;
      largest     = (words > largest) ? words : largest;
    end
    $display("BENCH port %0d: held tool reset lost %0d frames, %0d words, with %0d requests open",
             p, model.reset_losses[p].size(), lost_words, open_requests);
    if (lost_words - largest > FIFO_WORDS) begin
      fail($sformatf("port %0d: %0d words of %0d frames lost to a held tool reset, less the largest, exceed the FIFO's %0d",
                     p, lost_words - largest, model.reset_losses[p].size(), FIFO_WORDS));
    end

    // Requested packets sent after the restart
    foreach (packets[i]) begin
      int l = packets[i].local_queue;
      if (packets[i].verdict == VERDICT_KEEP) begin
        if (taken[l] < requested[l] && packets[i].first_beat_time > fall_time) begin
          sent_after++;
        end
        taken[l]++;
      end
    end
    if (sent_after < open_requests - 1) begin
      fail($sformatf("port %0d: %0d packets requested before a held tool reset were sent after it, with %0d requests open",
                     p, sent_after, open_requests));
    end
  endtask

  // Counters of queues a run never used stay at zero
  task automatic check_unused_counters();
    foreach (used_queue[q]) begin
      if (!used_queue[q]) begin
        check_read(queue_counter(q, 0), 0, $sformatf("unused queue %0d TX_PACKETS", q));
        check_read(queue_counter(q, 1), 0, $sformatf("unused queue %0d TX_BYTES_LO", q));
        check_read(queue_counter(q, 3), 0, $sformatf("unused queue %0d DROP_PACKETS", q));
        check_read(queue_counter(q, 4), 0, $sformatf("unused queue %0d DROP_BYTES_LO", q));
      end
    end
  endtask

  // ==================================================================
  // collisions
  // ==================================================================

  task automatic test_collisions();
    int locals[$] = '{5, 6};

    start_run();

    // One-cell queue: the next cell arrives at every offset from the
    // dequeue of the only cell, on each port in turn
    for (int offset = 0; offset < 16; offset++) begin
      for (int cells = 1; cells <= 2; cells++) begin
        int q = (offset % PORTS) * QUEUES_PER_PORT + 4;
        void'(send(q, cells, 32, -1, 12));
        void'(send(q, 1 + offset % 3, 32, -1, offset));
      end
    end
    wait_sent();

    // A deep queue on port 0, drained back to back under full ingress
    // load, while random one- and two-cell packets of two queues per port
    // keep link words and banks shared between queues
    ready_mode[0] = READY_LOW;
    for (int i = 0; i < 12; i++) begin
      void'(send(7, 8));
    end
    wait_sent();
    repeat (100) @(posedge core_clk);
    ready_mode[0] = READY_HIGH;
    for (int p = 1; p < PORTS; p++) begin
      ready_mode[p]    = READY_RANDOM;
      ready_percent[p] = 90;
    end
    random_traffic(300, 2, locals);
    drain_and_check();
  endtask

  // ==================================================================
  // registers
  // ==================================================================

  // Port rate and burst, then quantum, rate and burst of each queue
  localparam int CONFIG_WORDS = 2 + 3 * QUEUES_PER_PORT;

  function automatic int config_offset(int w);
    if (w < 2) begin
      return int'(PREG_RATE) + 4 * w;
    end
    return int'(PREG_QUEUE) + 16 * ((w - 2) / 3) + 4 * ((w - 2) % 3);
  endfunction

  function automatic logic [31:0] config_reset(int w);
    if (w == 0 || (w - 2) % 3 == 1 && w >= 2) begin
      return 32'h0300;
    end
    if (w == 1 || (w - 2) % 3 == 2 && w >= 2) begin
      return 32'h4000;
    end
    return 32'(QUANTUM_RESET);
  endfunction

  function automatic logic [31:0] config_value(int p, int w);
    return 32'(p * 8192 + w * 263 + 11);
  endfunction

  // Offsets that hold no register. MIN_FREE took 0x018 in release 1.1,
  // where a read there no longer fails, so 0x01C stands in for it.
  localparam int TOP_UNMAPPED [10] = '{'h01C, 'h0FC, 'h100 + 4 * QUEUES, 'h1FC, 'h200 + 4 * QUEUES, 'h2FC,
                                       'h300, 'h3FC, 'h800, 'hFFC};
  localparam int PORT_UNMAPPED [14] = '{'h010, 'h0FC, 'h100 + 16 * QUEUES_PER_PORT, 'h10C + 16 * QUEUES_PER_PORT,
                                        'h1FC, 'h200, 'h3FC, 'h418, 'h41C + 32 * (QUEUES_PER_PORT - 1),
                                        'h400 + 32 * QUEUES_PER_PORT, 'h7FC, 'h800, 'hC00, 'hFFC};

  // Ingress to first beat of a lone cell: 24 core cycles of pipeline and
  // request path plus six tool cycles of crossing, rounded up
  localparam real LATENCY_LIMIT_NS = 40.0;

  task automatic test_registers();
    logic [31:0] data;

    start_run();

    // Reset values
    check_read(int'(REG_ID), ID_VALUE, "ID");
    check_read(int'(REG_CONTROL), 32'h1, "CONTROL");
    check_read(int'(REG_STATUS), 32'h0001_0800, "STATUS");
    check_read(int'(REG_MAX_CELLS), 32'(MAX_CELLS_RESET), "MAX_CELLS");
    check_read(int'(REG_RESUME_MARK), 32'(RESUME_MARK_RESET), "RESUME_MARK");
    check_read(int'(REG_ADMIT_DROPS), 0, "ADMIT_DROPS");
    check_read(int'(REG_MIN_FREE), 32'(CELLS), "MIN_FREE");
    for (int q = 0; q < QUEUES; q += 3) begin
      check_read(int'(REG_QUEUE_CFG) + 4 * q, 0, $sformatf("QUEUE_CFG %0d", q));
      check_read(int'(REG_QUEUE_LEN) + 4 * q, 0, $sformatf("QUEUE_LEN %0d", q));
    end
    for (int p = 0; p < PORTS; p++) begin
      int q = p * QUEUES_PER_PORT + (p * 3) % QUEUES_PER_PORT;
      check_read(port_address(p, int'(PREG_CONTROL)), 0, "PORT_CONTROL");
      check_read(port_address(p, int'(PREG_STATUS)), 32'h1, "PORT_STATUS");
      check_read(port_address(p, int'(PREG_RATE)), 32'h0300, "PORT_RATE");
      check_read(port_address(p, int'(PREG_BURST)), 32'h4000, "PORT_BURST");
      check_read(queue_register(q, 0), 32'(QUANTUM_RESET), "Q_QUANTUM");
      check_read(queue_register(q, 1), 32'h0300, "Q_RATE");
      check_read(queue_register(q, 2), 32'h4000, "Q_BURST");
      check_read(queue_register(q, 3), 0, "Q_PENDING");
      for (int word = 0; word < 6; word++) begin
        check_read(queue_counter(q, word), 0, $sformatf("queue %0d counter word %0d", q, word));
      end
    end

    // Writes, byte strobes and read-only fields
    apb_write(int'(REG_MAX_CELLS), 32'hFFFF_F5A5, 4'h1);
    check_read(int'(REG_MAX_CELLS), 32'h0000_01A5, "MAX_CELLS after a strobed write");
    apb_write(int'(REG_MAX_CELLS), 32'h0000_0E3C, 4'h2);
    check_read(int'(REG_MAX_CELLS), 32'h0000_0EA5, "MAX_CELLS after an upper-byte write");
    apb_write(int'(REG_MAX_CELLS), 32'hFFFF_FFFF);
    check_read(int'(REG_MAX_CELLS), 32'h0000_0FFF, "MAX_CELLS reserved bits");
    apb_write(int'(REG_MAX_CELLS), 32'(MAX_CELLS_RESET));
    apb_write(int'(REG_RESUME_MARK), 32'h0000_0ABC);
    check_read(int'(REG_RESUME_MARK), 32'h0000_0ABC, "RESUME_MARK");
    apb_write(int'(REG_RESUME_MARK), 32'(RESUME_MARK_RESET));
    apb_write(int'(REG_CONTROL), 32'hFFFF_FFFE);
    check_read(int'(REG_CONTROL), 32'h0, "CONTROL with FLOW_ENABLE cleared");
    apb_write(int'(REG_CONTROL), 32'h1);
    for (int q = 1; q < QUEUES; q += 5) begin
      apb_write(int'(REG_QUEUE_CFG) + 4 * q, 32'hFFFF_FFF0 | 32'(q % 16));
      check_read(int'(REG_QUEUE_CFG) + 4 * q, 32'(q % 16), $sformatf("QUEUE_CFG %0d", q));
      apb_write(int'(REG_QUEUE_CFG) + 4 * q, 0);
    end
    apb_write(int'(REG_ID), 0);
    apb_write(int'(REG_STATUS), 32'hFFFF_FFFF);
    apb_write(int'(REG_QUEUE_LEN) + 8, 32'hFFFF_FFFF);
    apb_write(int'(REG_MIN_FREE), 32'h0000_0000);
    check_read(int'(REG_ID), ID_VALUE, "ID after a write");
    check_read(int'(REG_STATUS), 32'h0001_0800, "STATUS after a write");
    check_read(int'(REG_QUEUE_LEN) + 8, 0, "QUEUE_LEN after a write");
    check_read(int'(REG_MIN_FREE), 32'(CELLS), "MIN_FREE after a write");

    for (int p = 0; p < PORTS; p++) begin
      int q = p * QUEUES_PER_PORT + (p + 5) % QUEUES_PER_PORT;
      apb_write(port_address(p, int'(PREG_CONTROL)), 32'hFFFF_FFFC | 32'(p));
      check_read(port_address(p, int'(PREG_CONTROL)), 32'(p), "PORT_CONTROL");
      apb_write(port_address(p, int'(PREG_CONTROL)), 0);
      apb_write(port_address(p, int'(PREG_RATE)), 32'hABCD_1357 + p, 4'h3);
      check_read(port_address(p, int'(PREG_RATE)), 32'h1357 + p, "PORT_RATE");
      apb_write(port_address(p, int'(PREG_RATE)), 32'h0300);
      apb_write(port_address(p, int'(PREG_BURST)), 32'h0000_2468 + p, 4'h2);
      check_read(port_address(p, int'(PREG_BURST)), 32'h0000_2400, "PORT_BURST after an upper-byte write");
      apb_write(port_address(p, int'(PREG_BURST)), 32'h4000);
      apb_write(queue_register(q, 0), 32'h1111_0000 | 32'(1000 + p));
      apb_write(queue_register(q, 1), 32'h2222_0000 | 32'(2000 + p));
      apb_write(queue_register(q, 2), 32'h3333_0000 | 32'(3000 + p));
      apb_write(queue_register(q, 3), 32'hFFFF_FFFF);
      check_read(queue_register(q, 0), 32'(1000 + p), "Q_QUANTUM");
      check_read(queue_register(q, 1), 32'(2000 + p), "Q_RATE");
      check_read(queue_register(q, 2), 32'(3000 + p), "Q_BURST");
      check_read(queue_register(q, 3), 0, "Q_PENDING after a write");
      apb_write(queue_register(q, 0), 32'(QUANTUM_RESET));
      apb_write(queue_register(q, 1), 32'h0300);
      apb_write(queue_register(q, 2), 32'h4000);
    end

    // Byte strobes on CONTROL and QUEUE_CFG
    apb_write(int'(REG_CONTROL), 32'h0, 4'hE);
    check_read(int'(REG_CONTROL), 32'h1, "CONTROL after a write without byte 0");
    apb_write(int'(REG_QUEUE_CFG) + 4 * 9, 32'h5, 4'hE);
    check_read(int'(REG_QUEUE_CFG) + 4 * 9, 32'h0, "QUEUE_CFG 9 after a write without byte 0");

    // Unmapped addresses fail with read data 0, and writes to them change
    // nothing that an alias in the decode would reach
    foreach (TOP_UNMAPPED[i]) begin
      apb_read(TOP_UNMAPPED[i], data, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (PORT_UNMAPPED[i]) begin
        if ((i + p) % 2 == 0) begin
          apb_read(port_address(p, PORT_UNMAPPED[i]), data, 1);
        end
      end
    end
    apb_read(16'h5000, data, 1);
    apb_read(16'hF004, data, 1);
    apb_write(16'h6000, 32'hFFFF_FFFF, 4'hF, 1);
    apb_write(16'h001C, 32'hFFFF_FFFF, 4'hF, 1);
    apb_write(int'(REG_QUEUE_CFG) + 4 * QUEUES, 32'h7, 4'hF, 1);
    apb_write(int'(REG_QUEUE_LEN) + 4 * QUEUES, 32'h7, 4'hF, 1);
    check_read(int'(REG_QUEUE_CFG), 32'h0, "QUEUE_CFG 0 after a write past the last queue");

    // Every rate, burst and quantum word of every port is read at its reset
    // value, gets its own value, then unmapped writes, then all are read back
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < CONFIG_WORDS; w++) begin
        check_read(port_address(p, config_offset(w)), config_reset(w),
                   $sformatf("port %0d configuration word at %h after reset", p, config_offset(w)));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < CONFIG_WORDS; w++) begin
        apb_write(port_address(p, config_offset(w)), config_value(p, w));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_address(p, 12'h010), 32'h3, 4'hF, 1);
      apb_write(port_address(p, 12'h100 + 16 * QUEUES_PER_PORT), 32'h1234, 4'hF, 1);
      apb_write(port_address(p, 12'h104 + 16 * QUEUES_PER_PORT), 32'h1234, 4'hF, 1);
      apb_write(port_address(p, 12'h008 + 12'h200), 32'h1234, 4'hF, 1);
      check_read(port_address(p, int'(PREG_CONTROL)), 32'h0, "PORT_CONTROL after unmapped writes");
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < CONFIG_WORDS; w++) begin
        check_read(port_address(p, config_offset(w)), config_value(p, w),
                   $sformatf("port %0d configuration word at %h", p, config_offset(w)));
      end
    end

    wait_quiet();
    model.settle();
    foreach (used_queue[q]) begin
      if (used_queue[q]) begin
        check_queue_counters(q);
      end
    end
    check_idle_state();
  endtask

  // ==================================================================
  // latency
  // ==================================================================

  task automatic test_latency();
    realtime     latency_min = 1.0e9;
    realtime     latency_max = 0.0;
    asp_packet   packet;

    start_run();
    // Latency: lone cells into idle ports, at varied phases
    for (int i = 0; i < 16; i++) begin
      packet = send((i % PORTS) * QUEUES_PER_PORT + i % QUEUES_PER_PORT, 1, 8 + i, -1, i);
      wait_sent();
      repeat (70) @(posedge core_clk);
      if (packet.cells_out != 1) begin
        fail($sformatf("%s not out 60 ns after it was taken", packet.describe()));
      end else begin
        realtime latency = packet.first_beat_time - packet.first_time;
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end
    $display("BENCH latency from ingress to first beat: %0.2f to %0.2f ns", latency_min, latency_max);
    if (latency_min < 12 * core_period || latency_max > LATENCY_LIMIT_NS) begin
      fail($sformatf("latency %0.2f to %0.2f ns, outside %0.2f to %0.1f ns",
                     latency_min, latency_max, 12 * core_period, LATENCY_LIMIT_NS));
    end
    drain_and_check();
  endtask

  // ==================================================================
  // random
  // ==================================================================

  // Frames of a shaped flow have all ended
  task automatic wait_frames(asp_packet frames[$]);
    foreach (frames[i]) begin
      while (frames[i].last_beat_time == 0) begin
        @(posedge core_clk);
      end
    end
  endtask

  // Bytes a core cycle from the start of frame 2 to the start of the
  // last. Two requests can be open before a charge lands, so a bucket lets
  // up to two 64-byte frames through ahead of its rate.
  function automatic real frame_rate(asp_packet frames[$]);
    realtime starts[$];
    foreach (frames[i]) begin
      starts.push_back(frames[i].first_beat_time);
    end
    starts.sort();
    return 64.0 * (starts.size() - 3) * core_period / (starts[starts.size() - 1] - starts[2]);
  endfunction

  // Every queue shaper, then every port shaper, limits its traffic to its
  // rate. Each bucket is first left to fill for 3,000 cycles, so a bucket
  // that is not held to its 64-byte size lets a run of packets through.
  task automatic shaper_rates();
    localparam int QUEUE_PACKETS = 12;
    localparam int PORT_PACKETS  = 16;
    asp_packet  frames [QUEUES][$];
    asp_packet  port_frames [PORTS][$];
    real        rate;
    real        lowest  = 1.0e9;
    real        highest = 0.0;

    for (int q = 0; q < QUEUES; q++) begin
      apb_write(queue_register(q, 1), 32'h0033);
      apb_write(queue_register(q, 2), 64);
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_address(p, int'(PREG_CONTROL)), 32'h2);
    end
    repeat (3000) @(posedge core_clk);
    for (int i = 0; i < QUEUE_PACKETS; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        frames[q].push_back(send(q, 2));
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      wait_frames(frames[q]);
      rate    = frame_rate(frames[q]);
      lowest  = (rate < lowest) ? rate : lowest;
      highest = (rate > highest) ? rate : highest;
      if (rate < 0.15 || rate > 0.27) begin
        fail($sformatf("queue %0d shaper gave %0.3f bytes a cycle against 0.199", q, rate));
      end
    end

    $display("BENCH queue shapers gave %0.3f to %0.3f bytes a cycle, set 0.199", lowest, highest);
    lowest  = 1.0e9;
    highest = 0.0;

    for (int q = 0; q < QUEUES; q++) begin
      apb_write(queue_register(q, 1), 32'h0300);
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_address(p, int'(PREG_RATE)), 32'h0100);
      apb_write(port_address(p, int'(PREG_BURST)), 64);
      apb_write(port_address(p, int'(PREG_CONTROL)), 32'h1);
    end
    repeat (3000) @(posedge core_clk);
    for (int i = 0; i < PORT_PACKETS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        port_frames[p].push_back(send(p * QUEUES_PER_PORT + i % QUEUES_PER_PORT, 2));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_frames(port_frames[p]);
      rate    = frame_rate(port_frames[p]);
      lowest  = (rate < lowest) ? rate : lowest;
      highest = (rate > highest) ? rate : highest;
      if (rate < 0.8 || rate > 1.25) begin
        fail($sformatf("port %0d shaper gave %0.3f bytes a cycle against 1.0", p, rate));
      end
    end
    $display("BENCH port shapers gave %0.3f to %0.3f bytes a cycle, set 1.0", lowest, highest);
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_address(p, int'(PREG_RATE)), 32'h0300);
    end
  endtask

  task automatic test_random();
    int locals[$];
    for (int l = 0; l < QUEUES_PER_PORT; l++) begin
      locals.push_back(l);
    end

    start_run();
    set_exponent(3, 1);
    set_exponent(12, -1);

    shaper_rates();

    // Shapers stay on at rates above the tool rate, so that every bucket's
    // open signal is in use without holding traffic back
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_address(p, int'(PREG_CONTROL)), 32'h3);
      ready_mode[p]    = READY_RANDOM;
      ready_percent[p] = 70 + 10 * p;
    end
    random_traffic(120, 10, locals, 10);
    drain_and_check();
  endtask

  // ==================================================================
  // tool_release
  // ==================================================================

  // Clock edges after a tool reset, for the restart sequence of section 6
  // of the interface document
  bit          edge_log_on = 0;
  realtime     core_edges [$];
  realtime     tool_edges [PORTS][$];

  always @(posedge core_clk) begin
    if (edge_log_on) begin
      core_edges.push_back($realtime);
    end
  end

  for (genvar gp = 0; gp < PORTS; gp++) begin : g_edge_log
    always @(posedge tool_clk[gp]) begin
      if (edge_log_on) begin
        tool_edges[gp].push_back($realtime);
      end
    end
  end

  // The n-th edge of a list strictly after a time
  function automatic realtime edge_after(realtime edges [$], realtime after, int n);
    foreach (edges[i]) begin
      if (edges[i] > after) begin
        n--;
        if (n == 0) begin
          return edges[i];
        end
      end
    end
    return -1.0;
  endfunction

  // Time of the first beat that the restart sequence gives after a tool
  // reset from fall_time to rise_time, with a packet waiting and the FIFO
  // pointers at zero. Pointers left elsewhere only delay it.
  function automatic realtime restart_beat(int p, realtime fall_time, realtime rise_time);
    realtime   raised;
    realtime   withdraw;
    realtime   parked;
    realtime   leave;
    realtime   ready;
    realtime   written;

    withdraw = edge_after(core_edges, rise_time, 3);
    parked   = edge_after(core_edges, edge_after(tool_edges[p], fall_time, 1), 3);
    if (parked > withdraw) begin
      withdraw = parked;
    end

    // The tool side leaves its park two edges after an edge that sees the
    // request low. A pulse short enough can raise and drop the request
    // between two tool edges, and then the tool side's own reset sets the
    // time.
    raised = edge_after(core_edges, fall_time, 1);
    leave  = -1.0;
    for (int n = 3; n <= tool_edges[p].size() && leave < 0.0; n++) begin
      realtime sampled = edge_after(tool_edges[p], rise_time, n - 2);
      if (!(sampled > raised && sampled < withdraw)) begin
        leave = edge_after(tool_edges[p], rise_time, n);
      end
    end
    ready   = edge_after(core_edges, leave, 3);
    written = edge_after(core_edges, ready, RESTART_WRITE_CYCLES);
    return edge_after(tool_edges[p], written, 5);
  endfunction

  // Tool edges after rise_time up to and including a time
  function automatic int tool_edges_to(int p, realtime rise_time, realtime last_time);
    int count = 0;
    foreach (tool_edges[p][i]) begin
      if (tool_edges[p][i] > rise_time && tool_edges[p][i] <= last_time) begin
        count++;
      end
    end
    return count;
  endfunction

  // Pulses tool_rst_n[p], with or without a one-cell packet waiting in
  // queue q. The packet's first beat must come on exactly the tool edge
  // that the restart sequence gives, with tvalid low on every edge before.
  task automatic release_case(int p, int q, real fall_delay, real low_ns, bit with_packet);
    realtime   fall_time;
    realtime   rise_time;
    realtime   beat;
    int        expected = -1;
    int        seen     = -1;

    if (with_packet) begin
      void'(send(q, 1));
      wait_sent();
    end
    core_edges.delete();
    tool_edges[p].delete();
    edge_log_on = 1;

    @(posedge tool_clk[p]);
    #(fall_delay);
    tool_rst_n[p] = 0;
    fall_time = $realtime;
    model.tool_reset(p, $realtime);
    #(low_ns);
    tool_rst_n[p] = 1;
    rise_time = $realtime;

    for (int edge_count = 1; edge_count <= 40; edge_count++) begin
      @(posedge tool_clk[p]);
      if (tx_tvalid[p] && seen < 0) begin
        seen = edge_count;
      end
    end
    edge_log_on = 0;

    beat = restart_beat(p, fall_time, rise_time);
    if (beat >= 0.0) begin
      expected = tool_edges_to(p, rise_time, beat);
    end

    if (!with_packet) begin
      if (seen > 0) begin
        fail($sformatf("port %0d: beat at tool edge %0d after a reset with nothing queued", p, seen));
      end
    end else if (beat < 0.0) begin
      fail($sformatf("port %0d: restart sequence runs past the logged edges", p));
    end else if (seen != expected) begin
      fail($sformatf("port %0d: first beat at tool edge %0d after tool_rst_n rose (%0.3f ns low), expected edge %0d",
                     p, seen, low_ns, expected));
    end else if (model.verbose) begin
      $display("BENCH port %0d: first beat at tool edge %0d after the release", p, seen);
    end
    repeat (60) @(posedge core_clk);
  endtask

  // A pulse that spans no tool edge while port p sends a 16-cell frame
  // with tready high. tvalid must stay low on every edge until the
  // restart sequence can give a beat, and the first frame after the
  // restart is the packet sent at the rise, from its first beat. The
  // frame's words in the FIFO delay the restart, so only its earliest
  // edge is known.
  task automatic cut_frame_case(int p, int q, real fall_delay, real low_ns);
    asp_packet long_packet;
    asp_packet next;
    realtime   fall_time;
    realtime   rise_time;
    realtime   beat;
    realtime   seen_time = -1.0;
    int        earliest;
    int        seen      = -1;

    long_packet = send(q, 16);
    while (!(model.current[p] == long_packet && model.current_cell[p] >= 4)) begin
      @(posedge tool_clk[p]);
    end
    core_edges.delete();
    tool_edges[p].delete();
    edge_log_on = 1;

    @(posedge tool_clk[p]);
    #(fall_delay);
    tool_rst_n[p] = 0;
    fall_time = $realtime;
    model.tool_reset(p, $realtime);
    #(low_ns);
    tool_rst_n[p] = 1;
    rise_time = $realtime;
    next = send(q + 1, 2);

    for (int edge_count = 1; edge_count <= 80; edge_count++) begin
      @(posedge tool_clk[p]);
      if (tx_tvalid[p] && seen < 0) begin
        seen      = edge_count;
        seen_time = $realtime;
      end
    end
    edge_log_on = 0;

    beat     = restart_beat(p, fall_time, rise_time);
    earliest = tool_edges_to(p, rise_time, beat);
    if (seen < 0) begin
      fail($sformatf("port %0d: no beat within 80 tool edges of a reset pulse in a frame", p));
    end else if (beat < 0.0 || seen < earliest) begin
      fail($sformatf("port %0d: tvalid high at tool edge %0d after a %0.3f ns reset pulse in a frame, before the restart (edge %0d at the earliest)",
                     p, seen, low_ns, earliest));
    end
    repeat (200) @(posedge core_clk);
    if (next.first_beat_time != seen_time) begin
      fail($sformatf("port %0d: the first frame after a reset pulse in a frame is not %s from its first beat",
                     p, next.describe()));
    end
    repeat (60) @(posedge core_clk);
  endtask

  localparam real CUT_FALL_NS [3] = '{0.15, 0.3, 0.45};
  localparam real CUT_LOW_NS  [3] = '{0.05, 1.0, 2.0};

  task automatic test_tool_release();
    start_run();
    for (int p = 0; p < PORTS; p++) begin
      int q = p * QUEUES_PER_PORT + 5;
      for (int k = 0; k < 3; k++) begin
        // Held over many edges, at three release phases
        release_case(p, q, 0.3, 20.0 + 0.83 * k, 1);

        // Pulses that span no tool edge, the first with nothing waiting so
        // that the FIFO pointers are left at zero
        release_case(p, q, 0.2 + 0.8 * k, 0.5 - 0.06 * k, 0);
        release_case(p, q, 0.2 + 0.8 * k, 0.5 - 0.06 * k, 1);
      end

      // A pulse over one tool edge
      release_case(p, q, 1.15, 4.2, 1);
    end

    // Pulses inside a frame, 150 to 450 ps after a tool edge and 50 to
    // 2,000 ps long
    for (int k = 0; k < 3; k++) begin
      cut_frame_case(1, QUEUES_PER_PORT + 2, CUT_FALL_NS[k], CUT_LOW_NS[k]);
    end
    drain_and_check();
  endtask

  // ==================================================================
  // min_free
  // ==================================================================

  localparam int SWEEP_CELLS   = 12;
  localparam int SWEEP_FIRST   = -6;
  localparam int DIP_CELLS     = 16;
  localparam int DIP_FIRST     = -14;
  localparam int FILL_PACKETS  = 100;
  localparam int FILL_MAX      = 1024;
  localparam int CLIMB_PACKETS = 96;

  function automatic longint free_of(logic [31:0] status);
    return longint'(status[COUNT_W-1:0]);
  endfunction

  function automatic string cell_text(longint offset);
    if (offset == NO_CELL) begin
      return "no cell";
    end
    return $sformatf("cell at core edge %0d of the access", offset);
  endfunction

  task automatic wait_free_above(longint mark, output longint free);
    logic [31:0] data;
    longint      start = cycle;
    do begin
      apb_read(int'(REG_STATUS), data);
      free = free_of(data);
    end while (free <= mark && cycle - start < 20000);
    if (free <= mark) begin
      fail($sformatf("free count stayed at %0d, not above %0d", free, mark));
    end
  endtask

  // MIN_FREE read cut by apb_rst_n, then one set up in the first apb_clk
  // cycle after the release, between two STATUS reads. With two edges the
  // core side has taken the cut read when the reset asserts.
  task automatic cut_min_free(int edges, real after_ns,
                              output longint status_before, output longint value, output longint status_after);
    logic [31:0] data;
    apb_read(int'(REG_STATUS), data);
    status_before = free_of(data);
    cut_access(0, int'(REG_MIN_FREE), 0, edges, after_ns);
    apb_read(int'(REG_MIN_FREE), data);
    value = longint'(data);
    apb_read(int'(REG_STATUS), data);
    status_after = free_of(data);
    void'(model.take_min_free());
    void'(model.take_min_free());
  endtask

  // MIN_FREE read whose master keeps psel and penable high through an APB
  // reset, between two STATUS reads. The reset asserts after the core side
  // has taken the read and before pready, so the bridge takes it again.
  task automatic held_min_free(output longint status_before, output longint value, output longint status_after);
    logic [31:0] data;
    int          waits = 0;

    apb_read(int'(REG_STATUS), data);
    status_before = free_of(data);

    @(posedge apb_clk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= 0;
    apb_paddr   <= APB_ADDR_W'(REG_MIN_FREE);
    apb_pstrb   <= 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1;
    @(posedge apb_clk);
    #2.3;
    if (apb_pready) begin
      fail("held MIN_FREE read ended before the APB reset");
    end
    apb_rst_n = 0;
    repeat (3) @(posedge apb_clk);
    #1.1;
    apb_rst_n = 1;

    do begin
      @(posedge apb_clk);
      waits++;
    end while (!apb_pready && waits < 40);
    value = longint'(apb_prdata);
    if (!apb_pready) begin
      fail("MIN_FREE read held through an APB reset never ended");
    end else if (apb_pslverr) begin
      fail("MIN_FREE read held through an APB reset ended with pslverr");
    end
    apb_psel    <= 0;
    apb_penable <= 0;
    apb_paddr   <= APB_ADDR_W'($urandom);

    apb_read(int'(REG_STATUS), data);
    status_after = free_of(data);
    void'(model.take_min_free());
    void'(model.take_min_free());
  endtask

  // Read with a pulse on apb_rst_n inside the cycle in which pready is
  // high. The pulse falls fall_ns and rises fall_ns + low_ns after the
  // edge that raised pready.
  task automatic pulsed_read(int address, real fall_ns, real low_ns,
                             output logic [31:0] data, output logic ready, output logic error);
    int waits = 0;

    @(posedge apb_clk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= 0;
    apb_paddr   <= APB_ADDR_W'(address);
    apb_pstrb   <= 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1;
    do begin
      @(posedge apb_clk);
      #0.5;
      waits++;
    end while (!apb_pready && waits < 20);
    if (!apb_pready) begin
      fail($sformatf("read of %h for an APB reset pulse never raised pready", address));
    end

    #(fall_ns - 0.5);
    apb_rst_n = 0;
    #(low_ns);
    apb_rst_n = 1;
    @(posedge apb_clk);
    data  = apb_prdata;
    ready = apb_pready;
    error = apb_pslverr;
    apb_psel    <= 0;
    apb_penable <= 0;
    apb_paddr   <= APB_ADDR_W'($urandom);
  endtask

  task automatic test_min_free();
    int          cell_edges[$];
    logic [31:0] values[$];
    longint      offsets[$];
    logic [31:0] data;
    longint      free;
    longint      first_low;
    longint      expected;
    longint      last_seen     = -1000;
    longint      first_unseen  = 1000;
    bit          edge_read     = 0;
    longint      dip_first     = 1000;
    longint      dip_last      = -1000;
    asp_packet   fill[$];
    longint      fill_start;
    int          fill_drops    = 0;
    longint      low;
    longint      status_before;
    longint      value;
    longint      status_after;
    logic        ready;
    logic        error;

    // Ports frozen until the fill has drained, so that cells only arrive
    start_run('1);
    check_read(int'(REG_MIN_FREE), 32'(model.take_min_free()), "MIN_FREE after reset");

    // Core cycle of a read
    // STATUS reads back to back, each with a cell taken at a swept core
    // edge of its access. The last edge whose cell a read still sees puts
    // that cell's new low in the read's own cycle.
    for (int k = 0; k < SWEEP_CELLS; k++) begin
      cell_edges.push_back(SWEEP_FIRST + k);
    end
    free = model.free_low();
    read_chain(int'(REG_STATUS), cell_edges, 0, 0, values, offsets);
    foreach (values[k]) begin
      longint seen = free - k - free_of(values[k]);
      if (seen == 1) begin
        last_seen = (offsets[k] > last_seen) ? offsets[k] : last_seen;
      end else if (seen == 0) begin
        first_unseen = (offsets[k] < first_unseen) ? offsets[k] : first_unseen;
      end else begin
        fail($sformatf("STATUS read %0d in a chain gave %0d free cells, expected %0d or %0d",
                       k, free_of(values[k]), free - k, free - k - 1));
      end
    end
    if (first_unseen != last_seen + 1) begin
      fail($sformatf("STATUS saw cells up to core edge %0d of its access but missed one at edge %0d",
                     last_seen, first_unseen));
    end
    $display("BENCH STATUS sees a cell taken up to core edge %0d of the access", last_seen);

    // New low on the read's edge
    // MIN_FREE reads back to back: one to end the watch, the swept cells,
    // then two with no change of count. A read sees only cells of edges
    // before last_seen, and the next read the rest.
    cell_edges.push_front(NO_CELL);
    cell_edges.push_back(NO_CELL);
    cell_edges.push_back(NO_CELL);
    free      = model.free_low();
    first_low = model.take_min_free();
    read_chain(int'(REG_MIN_FREE), cell_edges, QUEUES_PER_PORT, 0, values, offsets);
    void'(model.take_min_free());
    foreach (values[k]) begin
      if (k == 0) begin
        expected = first_low;
      end else if (k <= SWEEP_CELLS) begin
        expected   = free - (k - 1) - ((offsets[k] < last_seen) ? 1 : 0);
        edge_read |= (offsets[k] == last_seen);
      end else begin
        expected = free - SWEEP_CELLS;
      end
      if (values[k] !== 32'(expected)) begin
        fail($sformatf("MIN_FREE read %0d back to back, %s (new low at edge %0d): %0d, expected %0d",
                       k, cell_text(offsets[k]), last_seen, values[k], expected));
      end
    end
    if (!edge_read) begin
      fail("no MIN_FREE read fell on the edge of a new low");
    end

    // Fill to the admission reserve
    // A MIN_FREE read cut by an APB reset during the burst, where the count
    // only falls: the read after it lies between the STATUS reads around it
    set_max_cells(FILL_MAX);
    fill_start = cells_sent;
    for (int i = 0; i < FILL_PACKETS; i++) begin
      fill.push_back(send((i % PORTS) * QUEUES_PER_PORT + 2 + (i / PORTS) % 2, 8));
    end
    wait (cells_sent >= fill_start + 64);
    cut_min_free(2, 2.3, status_before, value, status_after);
    $display("BENCH MIN_FREE after an APB reset in the fill: %0d, STATUS %0d before and %0d after",
             value, status_before, status_after);
    if (value > status_before || value < status_after) begin
      fail($sformatf("MIN_FREE read after an APB reset in a fill gave %0d, outside the STATUS reads %0d and %0d",
                     value, status_before, status_after));
    end
    wait_sent();
    foreach (fill[i]) begin
      fill_drops += (fill[i].verdict == VERDICT_DROP);
    end
    low = model.free_low();
    if (fill_drops == 0 || low >= FILL_MAX + RESERVE_CELLS) begin
      fail($sformatf("fill stopped at %0d free cells with %0d packets dropped, short of the reserve", low, fill_drops));
    end
    if (status_after <= low) begin
      fail("the fill reached its low before the read after the APB reset");
    end
    $display("BENCH fill to the reserve left %0d free cells, %0d packets dropped", low, fill_drops);

    // APB reset pulse between two edges
    // The pulse only drops pready for its width, so the read at the fill's
    // low still ends on the next edge with its data.
    pulsed_read(int'(REG_MIN_FREE), 2.5, 4.0, data, ready, error);
    expected = model.take_min_free();
    if (ready !== 1'b1) begin
      fail("MIN_FREE read did not end on the edge after an APB reset pulse inside its last cycle");
    end else if (error !== 1'b0 || data !== 32'(expected)) begin
      fail($sformatf("MIN_FREE read across an APB reset pulse gave %0d with pslverr %0d, expected %0d",
                     data, error, expected));
    end
    $display("BENCH MIN_FREE read across an APB reset pulse: %0d, expected %0d", data, expected);

    // Drain, writes while the count climbs
    for (int p = 0; p < PORTS; p++) begin
      model.frozen[p] = 0;
      tool_rst_n[p]   = 1;
    end
    wait_free_above(low + 32, free);
    apb_write(int'(REG_MIN_FREE), 32'h0000_0000);
    apb_write(int'(REG_MIN_FREE), 32'hFFFF_FFFF, 4'h3);
    wait_quiet();
    model.settle();
    check_read(int'(REG_MIN_FREE), 32'(model.take_min_free()), "MIN_FREE over a fill to the reserve and its drain");
    check_read(int'(REG_MIN_FREE), 32'(model.take_min_free()), "MIN_FREE after the drain");

    // Lone cells into an idle port
    // Each cell leaves a fixed time after it is taken, and STATUS reads
    // find the core edges between which its dip is seen
    cell_edges.delete();
    for (int k = 0; k < DIP_CELLS; k++) begin
      cell_edges.push_back(DIP_FIRST + k);
    end
    read_chain(int'(REG_STATUS), cell_edges, 0, 1, values, offsets);
    foreach (values[k]) begin
      if (free_of(values[k]) == CELLS - 1) begin
        dip_first = (offsets[k] < dip_first) ? offsets[k] : dip_first;
        dip_last  = (offsets[k] > dip_last) ? offsets[k] : dip_last;
      end else if (free_of(values[k]) != CELLS) begin
        fail($sformatf("STATUS read %0d with one cell in an idle buffer gave %0d free cells", k, free_of(values[k])));
      end
    end
    foreach (values[k]) begin
      if ((offsets[k] >= dip_first && offsets[k] <= dip_last) != (free_of(values[k]) == CELLS - 1)) begin
        fail($sformatf("STATUS saw a cell's dip from core edge %0d to %0d of its access, but not at edge %0d",
                       dip_first, dip_last, offsets[k]));
      end
    end
    if (dip_last != last_seen || dip_first <= DIP_FIRST) begin
      fail($sformatf("STATUS saw a cell's dip from core edge %0d to %0d of its access, expected an end at %0d",
                     dip_first, dip_last, last_seen));
    end
    $display("BENCH STATUS sees a lone cell from core edge %0d to %0d of the access", dip_first, dip_last);

    // Watch restart inside a dip
    // A read with no cell follows each swept one. A MIN_FREE read in the
    // dip starts the next watch from it, so the next read returns the dip
    // even though the count has risen by then. The first read ends the
    // watch over the STATUS reads' cells.
    cell_edges.delete();
    cell_edges.push_back(NO_CELL);
    for (int k = 0; k < DIP_CELLS; k++) begin
      cell_edges.push_back(DIP_FIRST + k);
      cell_edges.push_back(NO_CELL);
    end
    read_chain(int'(REG_MIN_FREE), cell_edges, 0, 1, values, offsets);
    foreach (values[k]) begin
      if (k == 0) begin
        expected = CELLS - 1;
      end else if (offsets[k] != NO_CELL) begin
        expected = CELLS - ((offsets[k] < dip_last) ? 1 : 0);
      end else begin
        expected = CELLS - ((offsets[k - 1] >= dip_first) ? 1 : 0);
      end
      if (values[k] !== 32'(expected)) begin
        fail($sformatf("MIN_FREE read %0d, %s, %s before (dip seen from edge %0d to %0d): %0d, expected %0d",
                       k, cell_text(offsets[k]), (k > 0) ? cell_text(offsets[k - 1]) : "no read",
                       dip_first, dip_last, values[k], expected));
      end
    end
    wait_quiet();
    void'(model.take_min_free());

    // APB resets while the count climbs
    // A burst into running ports, then three MIN_FREE reads cut or held
    // through an APB reset on the way back up. Each discarded response
    // ends the watch its read was taken in, so the next take returns no
    // less than the STATUS read before it.
    set_max_cells(MAX_CELLS_RESET);
    for (int i = 0; i < CLIMB_PACKETS; i++) begin
      void'(send((i % PORTS) * QUEUES_PER_PORT + 4 + (i / PORTS) % 2, 8));
    end
    wait_sent();
    apb_read(int'(REG_STATUS), data);
    low = free_of(data);
    wait_free_above(low + 8, free);
    cut_min_free(2, 2.3, status_before, value, status_after);
    $display("BENCH MIN_FREE after an APB reset in the drain: %0d, STATUS %0d before and %0d after, low %0d",
             value, status_before, status_after, low);
    if (value < status_before || value > status_after) begin
      fail($sformatf("MIN_FREE read after an APB reset in a drain gave %0d, outside the STATUS reads %0d and %0d",
                     value, status_before, status_after));
    end

    // Read sent but not yet taken
    // The reset asserts one core period after the edge that sends the
    // read, and the core side takes a request on the fourth core edge
    // after that edge, so the read is taken with apb_rst_n low.
    cut_min_free(1, core_period, status_before, value, status_after);
    $display("BENCH MIN_FREE after an APB reset before the core side took the read: %0d, STATUS %0d before and %0d after",
             value, status_before, status_after);
    if (value < status_before || value > status_after) begin
      fail($sformatf("MIN_FREE read after an APB reset ahead of the core-side take gave %0d, outside the STATUS reads %0d and %0d",
                     value, status_before, status_after));
    end

    // psel held through the reset
    held_min_free(status_before, value, status_after);
    $display("BENCH MIN_FREE held through an APB reset: %0d, STATUS %0d before and %0d after",
             value, status_before, status_after);
    if (value < status_before || value > status_after) begin
      fail($sformatf("MIN_FREE read held through an APB reset gave %0d, outside the STATUS reads %0d and %0d",
                     value, status_before, status_after));
    end
    if (status_after >= CELLS) begin
      fail("the drain ended before the last read after an APB reset");
    end
    wait_quiet();
    apb_read(int'(REG_MIN_FREE), data);
    if (data < value || data > status_after) begin
      fail($sformatf("MIN_FREE read after the drain gave %0d, outside %0d and %0d", data, value, status_after));
    end
    drain_and_check();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model = new();
    model.verbose     = $test$plusargs("verbose");
    model.core_period = core_period;
    configure_clocks();

    fork
      run_core_clock();
      run_apb_clock();
    join_none
    for (int i = 0; i < PORTS; i++) begin
      fork
        automatic int p = i;
        run_tool_clock(p);
      join_none
    end
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    #0.001;
    checks_on = 1;
    run_test();
    finish_run();
  end

endmodule
