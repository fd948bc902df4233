// ----------------------------------------------------------------------
// asp_macro_clock_tb.sv  Unit testbench of the gated macro clocks
// ----------------------------------------------------------------------

module asp_macro_clock_tb;
  import aspidiske_pkg::*;

  // Delays are in picoseconds
  localparam int PERIOD   = 888;
  localparam int DRIVE    = 100;
  localparam int IDLE     = 20;
  localparam int WATCHDOG = 2000;

  // ------------------------------------------------------------------
  // Clock, reset and DUTs
  // ------------------------------------------------------------------

  logic clk     = 1'b0;
  logic rst_n   = 1'b0;
  logic scan_en = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic [CELL_BITS-1:0] adm_data  = '0;
  logic                 wr_valid  = 1'b0;
  cell_ptr_t            wr_ptr    = '0;
  logic                 deq_valid = 1'b0;
  logic [Q_W-1:0]       deq_queue = '0;
  cell_ptr_t            deq_ptr   = '0;
  cell_meta_t           deq_meta  = '0;
  logic [PORTS-1:0]     cell_valid;
  logic [CELL_BITS-1:0] cell_data;
  logic [LQ_W-1:0]      cell_queue;
  cell_meta_t           cell_meta;

  asp_cell_buffer u_cell_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .adm_data   (adm_data),
    .wr_valid   (wr_valid),
    .wr_ptr     (wr_ptr),
    .deq_valid  (deq_valid),
    .deq_queue  (deq_queue),
    .deq_ptr    (deq_ptr),
    .deq_meta   (deq_meta),
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_queue (cell_queue),
    .cell_meta  (cell_meta)
  );

  logic       link_rd_valid = 1'b0;
  cell_ptr_t  link_rd_ptr   = '0;
  cell_ptr_t  link_rd_next;
  cell_meta_t link_rd_meta;
  logic       link_wr_valid = 1'b0;
  cell_ptr_t  link_wr_ptr   = '0;
  cell_ptr_t  link_wr_next  = '0;
  cell_meta_t link_wr_meta  = '0;

  asp_link_store u_link_store (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (link_rd_valid),
    .rd_ptr   (link_rd_ptr),
    .rd_next  (link_rd_next),
    .rd_meta  (link_rd_meta),
    .wr_valid (link_wr_valid),
    .wr_ptr   (link_wr_ptr),
    .wr_next  (link_wr_next),
    .wr_meta  (link_wr_meta)
  );

  // ------------------------------------------------------------------
  // Edges seen at the macro clock pins
  // ------------------------------------------------------------------

  int bank_edges       [BANKS];
  int link_read_edges  [BANKS];
  int link_write_edges [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_count
    int bank_count  = 0;
    int read_count  = 0;
    int write_count = 0;

    always @(posedge u_cell_buffer.g_bank[b].u_bank.clk) begin
      bank_count = bank_count + 1;
    end

    always @(posedge u_link_store.g_bank[b].u_link_ram.rclk) begin
      read_count = read_count + 1;
    end

    always @(posedge u_link_store.g_bank[b].u_link_ram.wclk) begin
      write_count = write_count + 1;
    end

    assign bank_edges[b]       = bank_count;
    assign link_read_edges[b]  = read_count;
    assign link_write_edges[b] = write_count;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int errors = 0;
  int bank_start       [BANKS];
  int link_read_start  [BANKS];
  int link_write_start [BANKS];

  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #DRIVE;
  endtask

  task automatic mark();
    for (int b = 0; b < BANKS; b++) begin
      bank_start[b]       = bank_edges[b];
      link_read_start[b]  = link_read_edges[b];
      link_write_start[b] = link_write_edges[b];
    end
  endtask

  task automatic expect_edges(string step, string pin, int bank, int got, int want);
    if (got != want) begin
      $display("ERROR %s: %s of bank %0d had %0d edges, expected %0d", step, pin, bank, got, want);
      errors++;
    end
  endtask

  // Edges since the last mark, one expected count a pin group
  task automatic check(string step, int bank_want [BANKS], int read_want [BANKS],
                       int write_want [BANKS]);
    for (int b = 0; b < BANKS; b++) begin
      expect_edges(step, "bank clk", b, bank_edges[b] - bank_start[b], bank_want[b]);
      expect_edges(step, "link rclk", b, link_read_edges[b] - link_read_start[b], read_want[b]);
      expect_edges(step, "link wclk", b, link_write_edges[b] - link_write_start[b], write_want[b]);
    end
  endtask

  function automatic void one_hot(output int counts [BANKS], input int bank, input int value);
    for (int b = 0; b < BANKS; b++) begin
      counts[b] = (b == bank) ? value : 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  int                   none   [BANKS];
  int                   single [BANKS];
  int                   every  [BANKS];
  logic [CELL_BITS-1:0] pattern;
  int                   wait_count;

  initial begin
    one_hot(none, -1, 0);

    // Reset
    cycles(4);
    rst_n = 1'b1;
    cycles(2);

    // Idle
    mark();
    cycles(IDLE);
    check("idle", none, none, none);

    // Bank write and read back
    pattern = {8{32'hC3A5_0F96}} ^ CELL_BITS'(64'h0123_4567_89AB_CDEF);
    mark();
    wr_valid = 1'b1;
    wr_ptr   = '{bank: 3'd5, index: 8'h21};
    adm_data = pattern;
    cycles(1);
    wr_valid = 1'b0;
    adm_data = '0;
    cycles(IDLE);
    one_hot(single, 5, 1);
    check("bank write", single, none, none);

    mark();
    deq_valid = 1'b1;
    deq_queue = Q_W'(2 * QUEUES_PER_PORT + 1);
    deq_ptr   = '{bank: 3'd5, index: 8'h21};
    cycles(1);
    deq_valid = 1'b0;
    wait_count = 0;
    while (cell_valid == '0 && wait_count < IDLE) begin
      cycles(1);
      wait_count++;
    end
    if (cell_valid != PORTS'(1 << 2) || cell_data != pattern) begin
      $display("ERROR bank read: cell_valid %b, data %s", cell_valid,
               cell_data == pattern ? "as written" : "wrong");
      errors++;
    end
    cycles(IDLE);
    check("bank read", single, none, none);

    // Link read opens its own macro's read clock only
    mark();
    link_rd_valid = 1'b1;
    link_rd_ptr   = '{bank: 3'd2, index: 8'h40};
    cycles(1);
    link_rd_valid = 1'b0;
    cycles(IDLE);
    one_hot(single, 2, 1);
    check("link read", none, single, none);

    // Link write and read back
    mark();
    link_wr_valid = 1'b1;
    link_wr_ptr   = '{bank: 3'd6, index: 8'h10};
    link_wr_next  = '{bank: 3'd1, index: 8'h9C};
    link_wr_meta  = '{bytes: 6'd17, sop: 1'b0, eop: 1'b1, trunc: 1'b0};
    cycles(1);
    link_wr_valid = 1'b0;
    cycles(IDLE);
    one_hot(single, 6, 1);
    check("link write", none, none, single);

    link_rd_valid = 1'b1;
    link_rd_ptr   = '{bank: 3'd6, index: 8'h10};
    cycles(1);
    link_rd_valid = 1'b0;
    if (link_rd_next != link_wr_next || link_rd_meta != link_wr_meta) begin
      $display("ERROR link read back: next %h meta %h", link_rd_next, link_rd_meta);
      errors++;
    end

    // Test enable opens every gate
    cycles(IDLE);
    mark();
    scan_en = 1'b1;
    cycles(IDLE);
    scan_en = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      every[b] = IDLE;
    end
    check("scan_en", every, every, every);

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
