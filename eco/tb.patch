--- a/tb/asp_ref_model.sv
+++ b/tb/asp_ref_model.sv
@@ -201,6 +201,11 @@
     longint      drop_bytes[QUEUES];
     longint      admit_drops;
 
+    // Lowest free count since the last MIN_FREE read. A cell is taken at
+    // admission and comes back no earlier than its dequeue, so the value is
+    // exact over any watch whose cells all arrived while no port drained.
+    longint      free_watch;
+
     // Cells that may have moved from the transmit to the drop counters
     cell_end_t   recent_ends[PORTS][$];
     cell_end_t   either_way[QUEUES][$];
@@ -265,6 +270,7 @@
       max_cells   = MAX_CELLS_RESET;
       resume_mark = RESUME_MARK_RESET;
       admit_drops = 0;
+      free_watch  = CELLS;
       foreach (exponent[q]) begin
         exponent[q]      = 0;
         admitted_low[q]  = 0;
@@ -452,6 +458,7 @@
           admitted_low[q]  += packet.stored;
           admitted_high[q] += packet.stored;
           queued[q].push_back(packet);
+          note_free();
           if (flow_enable) begin
             flag[packet.hash] = packet.trunc ? FLAG_SET : FLAG_CLEAR;
           end
@@ -470,6 +477,25 @@
       endcase
     endfunction
 
+    // --------------------------------------------------------------
+    // Free-cell low watermark
+    // --------------------------------------------------------------
+
+    function void note_free();
+      longint free = free_low();
+      if (free < free_watch) begin
+        free_watch = free;
+      end
+    endfunction
+
+    // A MIN_FREE read taken now returns the low of its watch, and the next
+    // watch starts from the present count
+    function longint take_min_free();
+      longint low = free_watch;
+      free_watch = free_low();
+      return low;
+    endfunction
+
     // An undecided packet seen at its port was kept
     function void resolve_kept(asp_packet packet);
       packet.verdict = VERDICT_KEEP;
--- a/tb/aspidiske_tb.sv
+++ b/tb/aspidiske_tb.sv
@@ -147,6 +147,9 @@
   // packet (interface document, section 6)
   localparam int RESTART_WRITE_CYCLES = 13;
 
+  // Release 1.1 register
+  localparam logic [11:0] REG_MIN_FREE = 12'h018;
+
   asp_model    model;
   logic        checks_on     = 0;
   int          bench_errors  = 0;
@@ -455,6 +458,90 @@
     end
   endtask
 
+  // Reads of one address, back to back when idle is 0, so that psel stays
+  // high. Read k can carry a one-cell packet, transferred on core edge
+  // wanted[k] of its access: 1 is the first core edge after the apb_clk
+  // edge that starts the access phase, 0 the last one before it.
+  localparam int NO_CELL = -1000;
+
+  task automatic read_chain(int address, int wanted[$], int queue, int idle,
+                            output logic [31:0] values[$], output longint offsets[$]);
+    asp_packet cells [] = new[wanted.size()];
+    longint    access_cycle [$];
+
+    values.delete();
+    offsets.delete();
+    @(posedge apb_clk);
+    foreach (wanted[k]) begin
+      int waits = 0;
+
+      // The cell is driven two edges ahead of its transfer. Edges are
+      // counted by time, because an apb_clk cycle holds 11 or 12 of them.
+      if (wanted[k] != NO_CELL) begin
+        fork
+          automatic int      index = k;
+          automatic realtime start = $realtime + (idle + 1) * apb_period;
+          automatic realtime first;
+          automatic realtime period;
+          begin
+            @(posedge core_clk);
+            first = $realtime;
+            @(posedge core_clk);
+            period = $realtime - first;
+            while ($ceil(($realtime - start) / period) < wanted[index] - 2) begin
+              @(posedge core_clk);
+            end
+            #0.1;
+            cells[index] = send(queue, 1);
+          end
+        join_none
+      end
+
+      if (idle > 0) begin
+        apb_psel    <= 0;
+        apb_penable <= 0;
+        repeat (idle) @(posedge apb_clk);
+      end
+      apb_psel    <= 1;
+      apb_penable <= 0;
+      apb_pwrite  <= 0;
+      apb_paddr   <= APB_ADDR_W'(address);
+      apb_pwdata  <= 32'($urandom);
+      apb_pstrb   <= 4'h0;
+      @(posedge apb_clk);
+      access_cycle.push_back(cycle);
+      apb_penable <= 1;
+      do begin
+        @(posedge apb_clk);
+        waits++;
+      end while (!apb_pready && waits < 200);
+      values.push_back(apb_prdata);
+      if (!apb_pready) begin
+        fail($sformatf("read %0d of %h in a chain never ended", k, address));
+      end else if (apb_pslverr) begin
+        fail($sformatf("read %0d of %h in a chain ended with pslverr", k, address));
+      end else if (waits < 3 || waits > 12) begin
+        fail($sformatf("read %0d of %h in a chain took %0d cycles in the access phase", k, address, waits));
+      end
+    end
+    apb_psel    <= 0;
+    apb_penable <= 0;
+    apb_paddr   <= APB_ADDR_W'($urandom);
+
+    wait_sent();
+    foreach (wanted[k]) begin
+      if (cells[k] == null) begin
+        offsets.push_back(NO_CELL);
+      end else begin
+        offsets.push_back(cells[k].first_cycle - access_cycle[k]);
+        if (offsets[k] != wanted[k]) begin
+          fail($sformatf("cell of chain read %0d transferred on core edge %0d of the access, not %0d",
+                         k, offsets[k], wanted[k]));
+        end
+      end
+    end
+  endtask
+
   function automatic int port_address(int p, int offset);
     return ((p + 1) << 12) | offset;
   endfunction
@@ -645,6 +732,7 @@
       "latency":     test_latency();
       "random":      test_random();
       "tool_release": test_tool_release();
+      "min_free":    test_min_free();
       default:       fail($sformatf("no test named %s", test_name));
     endcase
   endtask
@@ -1236,6 +1324,7 @@
   task automatic test_core_reset();
     int          locals[$] = '{0, 1, 2};
     logic [31:0] data;
+    asp_packet   long_packet;
 
     start_run();
 
@@ -1311,21 +1400,43 @@
     check_flow_rows(VERDICT_KEEP, "flow flagged before the core reset");
     set_resume_mark(RESUME_MARK_RESET);
 
-    // Traffic again, then a second reset with port 2's FIFO full
+    // Traffic again, then a second reset with port 2's FIFO full, a long
+    // packet at the ingress and a MIN_FREE read in flight
     ready_mode[2] = READY_LOW;
     random_traffic(60, 6, locals, 2);
     repeat (350) @(posedge core_clk);
+    long_packet = send(1, 64);
+    wait (ing_packet == long_packet && ing_cell > 0);
     fork
-      core_reset_pulse(20.0);
       begin
-        repeat (3) @(posedge tool_clk[2]);
-        ready_mode[2] = READY_HIGH;
+        apb_read(int'(REG_MIN_FREE), data, 1);
+        if (core_rst_n) begin
+          fail("the MIN_FREE read did not overlap the core reset");
+        end
+
+        // First apb_clk cycle after the release
+        wait (core_rst_n);
+        apb_read(int'(REG_MIN_FREE), data, 1);
+      end
+      begin
+        repeat (3) @(posedge apb_clk);
+        fork
+          core_reset_pulse(20.0);
+          begin
+            repeat (3) @(posedge tool_clk[2]);
+            ready_mode[2] = READY_HIGH;
+          end
+        join
       end
     join
     repeat (60) @(posedge core_clk);
     for (int p = 0; p < PORTS; p++) begin
       model.check_closed(p);
     end
+
+    // Both cells of the packet held through the reset are taken before
+    // either can leave, so they set the first low
+    check_read(int'(REG_MIN_FREE), 32'(model.take_min_free()), "first MIN_FREE read after a core reset");
     random_traffic(30, 5, locals);
     drain_and_check();
   endtask
@@ -1335,7 +1446,7 @@
   // ==================================================================
 
   // An access cut by apb_rst_n after the given number of apb_clk edges
-  task automatic cut_access(bit write, int address, logic [31:0] wdata, int edges);
+  task automatic cut_access(bit write, int address, logic [31:0] wdata, int edges, real after_ns = 2.3);
     @(posedge apb_clk);
     apb_psel    <= 1;
     apb_penable <= 0;
@@ -1350,7 +1461,7 @@
         break;
       end
     end
-    #2.3;
+    #(after_ns);
     apb_rst_n   = 0;
     apb_psel    <= 0;
     apb_penable <= 0;
@@ -1532,8 +1643,9 @@
     return 32'(p * 8192 + w * 263 + 11);
   endfunction
 
-  // Offsets that hold no register
-  localparam int TOP_UNMAPPED [10] = '{'h018, 'h0FC, 'h100 + 4 * QUEUES, 'h1FC, 'h200 + 4 * QUEUES, 'h2FC,
+  // Offsets that hold no register. MIN_FREE took 0x018 in release 1.1,
+  // where a read there no longer fails, so 0x01C stands in for it.
+  localparam int TOP_UNMAPPED [10] = '{'h01C, 'h0FC, 'h100 + 4 * QUEUES, 'h1FC, 'h200 + 4 * QUEUES, 'h2FC,
                                        'h300, 'h3FC, 'h800, 'hFFC};
   localparam int PORT_UNMAPPED [14] = '{'h010, 'h0FC, 'h100 + 16 * QUEUES_PER_PORT, 'h10C + 16 * QUEUES_PER_PORT,
                                         'h1FC, 'h200, 'h3FC, 'h418, 'h41C + 32 * (QUEUES_PER_PORT - 1),
@@ -1555,6 +1667,7 @@
     check_read(int'(REG_MAX_CELLS), 32'(MAX_CELLS_RESET), "MAX_CELLS");
     check_read(int'(REG_RESUME_MARK), 32'(RESUME_MARK_RESET), "RESUME_MARK");
     check_read(int'(REG_ADMIT_DROPS), 0, "ADMIT_DROPS");
+    check_read(int'(REG_MIN_FREE), 32'(CELLS), "MIN_FREE");
     for (int q = 0; q < QUEUES; q += 3) begin
       check_read(int'(REG_QUEUE_CFG) + 4 * q, 0, $sformatf("QUEUE_CFG %0d", q));
       check_read(int'(REG_QUEUE_LEN) + 4 * q, 0, $sformatf("QUEUE_LEN %0d", q));
@@ -1596,9 +1709,11 @@
     apb_write(int'(REG_ID), 0);
     apb_write(int'(REG_STATUS), 32'hFFFF_FFFF);
     apb_write(int'(REG_QUEUE_LEN) + 8, 32'hFFFF_FFFF);
+    apb_write(int'(REG_MIN_FREE), 32'h0000_0000);
     check_read(int'(REG_ID), ID_VALUE, "ID after a write");
     check_read(int'(REG_STATUS), 32'h0001_0800, "STATUS after a write");
     check_read(int'(REG_QUEUE_LEN) + 8, 0, "QUEUE_LEN after a write");
+    check_read(int'(REG_MIN_FREE), 32'(CELLS), "MIN_FREE after a write");
 
     for (int p = 0; p < PORTS; p++) begin
       int q = p * QUEUES_PER_PORT + (p + 5) % QUEUES_PER_PORT;
@@ -1977,6 +2092,389 @@
     end
     drain_and_check();
   endtask
+
+  // ==================================================================
+  // min_free
+  // ==================================================================
+
+  localparam int SWEEP_CELLS   = 12;
+  localparam int SWEEP_FIRST   = -6;
+  localparam int DIP_CELLS     = 16;
+  localparam int DIP_FIRST     = -14;
+  localparam int FILL_PACKETS  = 100;
+  localparam int FILL_MAX      = 1024;
+  localparam int CLIMB_PACKETS = 96;
+
+  function automatic longint free_of(logic [31:0] status);
+    return longint'(status[COUNT_W-1:0]);
+  endfunction
+
+  function automatic string cell_text(longint offset);
+    if (offset == NO_CELL) begin
+      return "no cell";
+    end
+    return $sformatf("cell at core edge %0d of the access", offset);
+  endfunction
+
+  task automatic wait_free_above(longint mark, output longint free);
+    logic [31:0] data;
+    longint      start = cycle;
+    do begin
+      apb_read(int'(REG_STATUS), data);
+      free = free_of(data);
+    end while (free <= mark && cycle - start < 20000);
+    if (free <= mark) begin
+      fail($sformatf("free count stayed at %0d, not above %0d", free, mark));
+    end
+  endtask
+
+  // MIN_FREE read cut by apb_rst_n, then one set up in the first apb_clk
+  // cycle after the release, between two STATUS reads. With two edges the
+  // core side has taken the cut read when the reset asserts.
+  task automatic cut_min_free(int edges, real after_ns,
+                              output longint status_before, output longint value, output longint status_after);
+    logic [31:0] data;
+    apb_read(int'(REG_STATUS), data);
+    status_before = free_of(data);
+    cut_access(0, int'(REG_MIN_FREE), 0, edges, after_ns);
+    apb_read(int'(REG_MIN_FREE), data);
+    value = longint'(data);
+    apb_read(int'(REG_STATUS), data);
+    status_after = free_of(data);
+    void'(model.take_min_free());
+    void'(model.take_min_free());
+  endtask
+
+  // MIN_FREE read whose master keeps psel and penable high through an APB
+  // reset, between two STATUS reads. The reset asserts after the core side
+  // has taken the read and before pready, so the bridge takes it again.
+  task automatic held_min_free(output longint status_before, output longint value, output longint status_after);
+    logic [31:0] data;
+    int          waits = 0;
+
+    apb_read(int'(REG_STATUS), data);
+    status_before = free_of(data);
+
+    @(posedge apb_clk);
+    apb_psel    <= 1;
+    apb_penable <= 0;
+    apb_pwrite  <= 0;
+    apb_paddr   <= APB_ADDR_W'(REG_MIN_FREE);
+    apb_pstrb   <= 4'h0;
+    @(posedge apb_clk);
+    apb_penable <= 1;
+    @(posedge apb_clk);
+    #2.3;
+    if (apb_pready) begin
+      fail("held MIN_FREE read ended before the APB reset");
+    end
+    apb_rst_n = 0;
+    repeat (3) @(posedge apb_clk);
+    #1.1;
+    apb_rst_n = 1;
+
+    do begin
+      @(posedge apb_clk);
+      waits++;
+    end while (!apb_pready && waits < 40);
+    value = longint'(apb_prdata);
+    if (!apb_pready) begin
+      fail("MIN_FREE read held through an APB reset never ended");
+    end else if (apb_pslverr) begin
+      fail("MIN_FREE read held through an APB reset ended with pslverr");
+    end
+    apb_psel    <= 0;
+    apb_penable <= 0;
+    apb_paddr   <= APB_ADDR_W'($urandom);
+
+    apb_read(int'(REG_STATUS), data);
+    status_after = free_of(data);
+    void'(model.take_min_free());
+    void'(model.take_min_free());
+  endtask
+
+  // Read with a pulse on apb_rst_n inside the cycle in which pready is
+  // high. The pulse falls fall_ns and rises fall_ns + low_ns after the
+  // edge that raised pready.
+  task automatic pulsed_read(int address, real fall_ns, real low_ns,
+                             output logic [31:0] data, output logic ready, output logic error);
+    int waits = 0;
+
+    @(posedge apb_clk);
+    apb_psel    <= 1;
+    apb_penable <= 0;
+    apb_pwrite  <= 0;
+    apb_paddr   <= APB_ADDR_W'(address);
+    apb_pstrb   <= 4'h0;
+    @(posedge apb_clk);
+    apb_penable <= 1;
+    do begin
+      @(posedge apb_clk);
+      #0.5;
+      waits++;
+    end while (!apb_pready && waits < 20);
+    if (!apb_pready) begin
+      fail($sformatf("read of %h for an APB reset pulse never raised pready", address));
+    end
+
+    #(fall_ns - 0.5);
+    apb_rst_n = 0;
+    #(low_ns);
+    apb_rst_n = 1;
+    @(posedge apb_clk);
+    data  = apb_prdata;
+    ready = apb_pready;
+    error = apb_pslverr;
+    apb_psel    <= 0;
+    apb_penable <= 0;
+    apb_paddr   <= APB_ADDR_W'($urandom);
+  endtask
+
+  task automatic test_min_free();
+    int          cell_edges[$];
+    logic [31:0] values[$];
+    longint      offsets[$];
+    logic [31:0] data;
+    longint      free;
+    longint      first_low;
+    longint      expected;
+    longint      last_seen     = -1000;
+    longint      first_unseen  = 1000;
+    bit          edge_read     = 0;
+    longint      dip_first     = 1000;
+    longint      dip_last      = -1000;
+    asp_packet   fill[$];
+    longint      fill_start;
+    int          fill_drops    = 0;
+    longint      low;
+    longint      status_before;
+    longint      value;
+    longint      status_after;
+    logic        ready;
+    logic        error;
+
+    // Ports frozen until the fill has drained, so that cells only arrive
+    start_run('1);
+    check_read(int'(REG_MIN_FREE), 32'(model.take_min_free()), "MIN_FREE after reset");
+
+    // Core cycle of a read
+    // STATUS reads back to back, each with a cell taken at a swept core
+    // edge of its access. The last edge whose cell a read still sees puts
+    // that cell's new low in the read's own cycle.
+    for (int k = 0; k < SWEEP_CELLS; k++) begin
+      cell_edges.push_back(SWEEP_FIRST + k);
+    end
+    free = model.free_low();
+    read_chain(int'(REG_STATUS), cell_edges, 0, 0, values, offsets);
+    foreach (values[k]) begin
+      longint seen = free - k - free_of(values[k]);
+      if (seen == 1) begin
+        last_seen = (offsets[k] > last_seen) ? offsets[k] : last_seen;
+      end else if (seen == 0) begin
+        first_unseen = (offsets[k] < first_unseen) ? offsets[k] : first_unseen;
+      end else begin
+        fail($sformatf("STATUS read %0d in a chain gave %0d free cells, expected %0d or %0d",
+                       k, free_of(values[k]), free - k, free - k - 1));
+      end
+    end
+    if (first_unseen != last_seen + 1) begin
+      fail($sformatf("STATUS saw cells up to core edge %0d of its access but missed one at edge %0d",
+                     last_seen, first_unseen));
+    end
+    $display("BENCH STATUS sees a cell taken up to core edge %0d of the access", last_seen);
+
+    // New low on the read's edge
+    // MIN_FREE reads back to back: one to end the watch, the swept cells,
+    // then two with no change of count. A read sees only cells of edges
+    // before last_seen, and the next read the rest.
+    cell_edges.push_front(NO_CELL);
+    cell_edges.push_back(NO_CELL);
+    cell_edges.push_back(NO_CELL);
+    free      = model.free_low();
+    first_low = model.take_min_free();
+    read_chain(int'(REG_MIN_FREE), cell_edges, QUEUES_PER_PORT, 0, values, offsets);
+    void'(model.take_min_free());
+    foreach (values[k]) begin
+      if (k == 0) begin
+        expected = first_low;
+      end else if (k <= SWEEP_CELLS) begin
+        expected   = free - (k - 1) - ((offsets[k] < last_seen) ? 1 : 0);
+        edge_read |= (offsets[k] == last_seen);
+      end else begin
+        expected = free - SWEEP_CELLS;
+      end
+      if (values[k] !== 32'(expected)) begin
+        fail($sformatf("MIN_FREE read %0d back to back, %s (new low at edge %0d): %0d, expected %0d",
+                       k, cell_text(offsets[k]), last_seen, values[k], expected));
+      end
+    end
+    if (!edge_read) begin
+      fail("no MIN_FREE read fell on the edge of a new low");
+    end
+
+    // Fill to the admission reserve
+    // A MIN_FREE read cut by an APB reset during the burst, where the count
+    // only falls: the read after it lies between the STATUS reads around it
+    set_max_cells(FILL_MAX);
+    fill_start = cells_sent;
+    for (int i = 0; i < FILL_PACKETS; i++) begin
+      fill.push_back(send((i % PORTS) * QUEUES_PER_PORT + 2 + (i / PORTS) % 2, 8));
+    end
+    wait (cells_sent >= fill_start + 64);
+    cut_min_free(2, 2.3, status_before, value, status_after);
+    $display("BENCH MIN_FREE after an APB reset in the fill: %0d, STATUS %0d before and %0d after",
+             value, status_before, status_after);
+    if (value > status_before || value < status_after) begin
+      fail($sformatf("MIN_FREE read after an APB reset in a fill gave %0d, outside the STATUS reads %0d and %0d",
+                     value, status_before, status_after));
+    end
+    wait_sent();
+    foreach (fill[i]) begin
+      fill_drops += (fill[i].verdict == VERDICT_DROP);
+    end
+    low = model.free_low();
+    if (fill_drops == 0 || low >= FILL_MAX + RESERVE_CELLS) begin
+      fail($sformatf("fill stopped at %0d free cells with %0d packets dropped, short of the reserve", low, fill_drops));
+    end
+    if (status_after <= low) begin
+      fail("the fill reached its low before the read after the APB reset");
+    end
+    $display("BENCH fill to the reserve left %0d free cells, %0d packets dropped", low, fill_drops);
+
+    // APB reset pulse between two edges
+    // The pulse only drops pready for its width, so the read at the fill's
+    // low still ends on the next edge with its data.
+    pulsed_read(int'(REG_MIN_FREE), 2.5, 4.0, data, ready, error);
+    expected = model.take_min_free();
+    if (ready !== 1'b1) begin
+      fail("MIN_FREE read did not end on the edge after an APB reset pulse inside its last cycle");
+    end else if (error !== 1'b0 || data !== 32'(expected)) begin
+      fail($sformatf("MIN_FREE read across an APB reset pulse gave %0d with pslverr %0d, expected %0d",
+                     data, error, expected));
+    end
+    $display("BENCH MIN_FREE read across an APB reset pulse: %0d, expected %0d", data, expected);
+
+    // Drain, writes while the count climbs
+    for (int p = 0; p < PORTS; p++) begin
+      model.frozen[p] = 0;
+      tool_rst_n[p]   = 1;
+    end
+    wait_free_above(low + 32, free);
+    apb_write(int'(REG_MIN_FREE), 32'h0000_0000);
+    apb_write(int'(REG_MIN_FREE), 32'hFFFF_FFFF, 4'h3);
+    wait_quiet();
+    model.settle();
+    check_read(int'(REG_MIN_FREE), 32'(model.take_min_free()), "MIN_FREE over a fill to the reserve and its drain");
+    check_read(int'(REG_MIN_FREE), 32'(model.take_min_free()), "MIN_FREE after the drain");
+
+    // Lone cells into an idle port
+    // Each cell leaves a fixed time after it is taken, and STATUS reads
+    // find the core edges between which its dip is seen
+    cell_edges.delete();
+    for (int k = 0; k < DIP_CELLS; k++) begin
+      cell_edges.push_back(DIP_FIRST + k);
+    end
+    read_chain(int'(REG_STATUS), cell_edges, 0, 1, values, offsets);
+    foreach (values[k]) begin
+      if (free_of(values[k]) == CELLS - 1) begin
+        dip_first = (offsets[k] < dip_first) ? offsets[k] : dip_first;
+        dip_last  = (offsets[k] > dip_last) ? offsets[k] : dip_last;
+      end else if (free_of(values[k]) != CELLS) begin
+        fail($sformatf("STATUS read %0d with one cell in an idle buffer gave %0d free cells", k, free_of(values[k])));
+      end
+    end
+    foreach (values[k]) begin
+      if ((offsets[k] >= dip_first && offsets[k] <= dip_last) != (free_of(values[k]) == CELLS - 1)) begin
+        fail($sformatf("STATUS saw a cell's dip from core edge %0d to %0d of its access, but not at edge %0d",
+                       dip_first, dip_last, offsets[k]));
+      end
+    end
+    if (dip_last != last_seen || dip_first <= DIP_FIRST) begin
+      fail($sformatf("STATUS saw a cell's dip from core edge %0d to %0d of its access, expected an end at %0d",
+                     dip_first, dip_last, last_seen));
+    end
+    $display("BENCH STATUS sees a lone cell from core edge %0d to %0d of the access", dip_first, dip_last);
+
+    // Watch restart inside a dip
+    // A read with no cell follows each swept one. A MIN_FREE read in the
+    // dip starts the next watch from it, so the next read returns the dip
+    // even though the count has risen by then. The first read ends the
+    // watch over the STATUS reads' cells.
+    cell_edges.delete();
+    cell_edges.push_back(NO_CELL);
+    for (int k = 0; k < DIP_CELLS; k++) begin
+      cell_edges.push_back(DIP_FIRST + k);
+      cell_edges.push_back(NO_CELL);
+    end
+    read_chain(int'(REG_MIN_FREE), cell_edges, 0, 1, values, offsets);
+    foreach (values[k]) begin
+      if (k == 0) begin
+        expected = CELLS - 1;
+      end else if (offsets[k] != NO_CELL) begin
+        expected = CELLS - ((offsets[k] < dip_last) ? 1 : 0);
+      end else begin
+        expected = CELLS - ((offsets[k - 1] >= dip_first) ? 1 : 0);
+      end
+      if (values[k] !== 32'(expected)) begin
+        fail($sformatf("MIN_FREE read %0d, %s, %s before (dip seen from edge %0d to %0d): %0d, expected %0d",
+                       k, cell_text(offsets[k]), (k > 0) ? cell_text(offsets[k - 1]) : "no read",
+                       dip_first, dip_last, values[k], expected));
+      end
+    end
+    wait_quiet();
+    void'(model.take_min_free());
+
+    // APB resets while the count climbs
+    // A burst into running ports, then three MIN_FREE reads cut or held
+    // through an APB reset on the way back up. Each discarded response
+    // ends the watch its read was taken in, so the next take returns no
+    // less than the STATUS read before it.
+    set_max_cells(MAX_CELLS_RESET);
+    for (int i = 0; i < CLIMB_PACKETS; i++) begin
+      void'(send((i % PORTS) * QUEUES_PER_PORT + 4 + (i / PORTS) % 2, 8));
+    end
+    wait_sent();
+    apb_read(int'(REG_STATUS), data);
+    low = free_of(data);
+    wait_free_above(low + 8, free);
+    cut_min_free(2, 2.3, status_before, value, status_after);
+    $display("BENCH MIN_FREE after an APB reset in the drain: %0d, STATUS %0d before and %0d after, low %0d",
+             value, status_before, status_after, low);
+    if (value < status_before || value > status_after) begin
+      fail($sformatf("MIN_FREE read after an APB reset in a drain gave %0d, outside the STATUS reads %0d and %0d",
+                     value, status_before, status_after));
+    end
+
+    // Read sent but not yet taken
+    // The reset asserts one core period after the edge that sends the
+    // read, and the core side takes a request on the fourth core edge
+    // after that edge, so the read is taken with apb_rst_n low.
+    cut_min_free(1, core_period, status_before, value, status_after);
+    $display("BENCH MIN_FREE after an APB reset before the core side took the read: %0d, STATUS %0d before and %0d after",
+             value, status_before, status_after);
+    if (value < status_before || value > status_after) begin
+      fail($sformatf("MIN_FREE read after an APB reset ahead of the core-side take gave %0d, outside the STATUS reads %0d and %0d",
+                     value, status_before, status_after));
+    end
+
+    // psel held through the reset
+    held_min_free(status_before, value, status_after);
+    $display("BENCH MIN_FREE held through an APB reset: %0d, STATUS %0d before and %0d after",
+             value, status_before, status_after);
+    if (value < status_before || value > status_after) begin
+      fail($sformatf("MIN_FREE read held through an APB reset gave %0d, outside the STATUS reads %0d and %0d",
+                     value, status_before, status_after));
+    end
+    if (status_after >= CELLS) begin
+      fail("the drain ended before the last read after an APB reset");
+    end
+    wait_quiet();
+    apb_read(int'(REG_MIN_FREE), data);
+    if (data < value || data > status_after) begin
+      fail($sformatf("MIN_FREE read after the drain gave %0d, outside %0d and %0d", data, value, status_after));
+    end
+    drain_and_check();
+  endtask
 
   // ------------------------------------------------------------------
   // Main
