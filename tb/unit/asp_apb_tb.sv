// ----------------------------------------------------------------------
// asp_apb_tb.sv  Unit bench of the APB bridge and top registers
// ----------------------------------------------------------------------

module asp_apb_tb;
  import aspidiske_pkg::*;

  // --------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic apb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;
  logic core_rst_sync_n;

  always #0.4444 core_clk = !core_clk;
  always #5.0 apb_clk = !apb_clk;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  // --------------------------------------------------------------------
  // Bridge and registers
  // --------------------------------------------------------------------

  logic                          psel    = 1'b0;
  logic                          penable = 1'b0;
  logic                          pwrite  = 1'b0;
  logic [APB_ADDR_W-1:0]         paddr   = '0;
  logic [31:0]                   pwdata  = '0;
  logic [3:0]                    pstrb   = '0;
  logic [31:0]                   prdata;
  logic                          pready;
  logic                          pslverr;

  logic                          reg_req;
  logic                          reg_write;
  logic [APB_ADDR_W-1:0]         reg_addr;
  logic [31:0]                   reg_wdata;
  logic [3:0]                    reg_strb;
  logic                          reg_ack;
  logic [31:0]                   reg_rdata;
  logic                          reg_err;

  logic [PORTS-1:0]              port_req;
  logic                          port_write;
  logic [REG_ADDR_W-1:0]         port_addr;
  logic [31:0]                   port_wdata;
  logic [3:0]                    port_strb;
  logic [PORTS-1:0]              port_ack   = '0;
  logic [PORTS-1:0][31:0]        port_rdata = '0;
  logic [PORTS-1:0]              port_err   = '0;

  logic                          flow_enable;
  logic                          flow_clear;
  logic [COUNT_W-1:0]            max_cells;
  logic [COUNT_W-1:0]            resume_mark;
  logic [QUEUES-1:0][3:0]        queue_exp;
  logic [QUEUES-1:0][COUNT_W-1:0] queue_len;
  logic [COUNT_W-1:0]            free_count = COUNT_W'(1234);

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_len[q] = COUNT_W'(16 * q + 3);
    end
  end

  asp_apb_bridge dut (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_mode       (1'b0),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_pstrb       (pstrb),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_strb        (reg_strb),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err)
  );

  asp_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (1'b0),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .port_req    (port_req),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_wdata  (port_wdata),
    .port_strb   (port_strb),
    .port_ack    (port_ack),
    .port_rdata  (port_rdata),
    .port_err    (port_err),
    .flow_enable (flow_enable),
    .flow_clear  (flow_clear),
    .max_cells   (max_cells),
    .resume_mark (resume_mark),
    .queue_exp   (queue_exp),
    .free_ready  (1'b1),
    .free_count  (free_count),
    .queue_len   (queue_len),
    .admit_drops (32'hDEAD_0007)
  );

  // --------------------------------------------------------------------
  // Port register model
  // --------------------------------------------------------------------

  // A port answers two cycles after its request, or later when the bench
  // slows it down to keep a core access in flight across a reset. Between
  // answers its read data and error are garbage.
  int unsigned           port_delay = 2;
  int unsigned           port_requests;
  int unsigned           core_requests;
  int unsigned           flow_clears;
  int unsigned           countdown [PORTS];
  logic [REG_ADDR_W-1:0] held_addr [PORTS];

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      port_ack[p]   <= 1'b0;
      port_rdata[p] <= 32'hBAD0_0000;
      port_err[p]   <= 1'b1;
      if (!core_rst_sync_n) begin
        countdown[p] = 0;
      end else begin
        if (countdown[p] == 1) begin
          port_ack[p]   <= 1'b1;
          port_rdata[p] <= {4'(p), 16'h0, held_addr[p]};
          port_err[p]   <= (held_addr[p] == 12'hFFC);
        end
        if (countdown[p] != 0) begin
          countdown[p]--;
        end
        if (port_req[p]) begin
          countdown[p] = port_delay - 1;
          held_addr[p] = port_addr;
          port_requests++;
        end
      end
    end
  end

  typedef struct {
    logic                  write;
    logic [APB_ADDR_W-1:0] addr;
    logic [31:0]           wdata;
    logic [3:0]            strb;
  } bus_request_t;

  bus_request_t bus_log [$];

  always @(posedge core_clk) begin
    if (reg_req) begin
      core_requests++;
      bus_log.push_back('{write: reg_write, addr: reg_addr, wdata: reg_wdata, strb: reg_strb});
    end
    if (flow_clear) begin
      flow_clears++;
    end
  end

  // --------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------

  int unsigned errors;
  int unsigned accesses;
  int unsigned longest;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $time, message);
  endtask

  // Inputs change and outputs are sampled on the falling edge, so the
  // transfer completes on the rising edge after pready is seen.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic [3:0] strobes, output logic [31:0] rdata, output logic error);
    int unsigned cycles;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = strobes;
    @(negedge apb_clk);
    penable = 1'b1;
    cycles  = 1;
    while (!pready) begin
      @(negedge apb_clk);
      cycles++;
      if (cycles > 40) begin
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    if (cycles > longest) begin
      longest = cycles;
    end
    if (cycles < 3 || cycles > 12) begin
      fail($sformatf("access to %h took %0d cycles", address, cycles));
    end
    accesses++;
    @(negedge apb_clk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, address, data, strobes, rdata, error);
    if (error) begin
      fail($sformatf("write to %h failed", address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, address, '0, '0, rdata, error);
    if (rdata !== expected || error !== expected_error) begin
      fail($sformatf("read %h gave %h err %b, expected %h err %b",
                     address, rdata, error, expected, expected_error));
    end
  endtask

  task automatic expect_write_error(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, address, data, 4'hF, rdata, error);
    if (!error || rdata !== '0) begin
      fail($sformatf("write to %h gave err %b data %h, expected an error", address, error, rdata));
    end
  endtask

  // --------------------------------------------------------------------
  // Resets inside a capture window
  // --------------------------------------------------------------------

  // A reset falls 3 ps before an apb_clk edge, so every register sees it
  // on that edge in zero-delay simulation. A flop whose capture window the
  // reset falls in may still resolve to the value it would have taken
  // without the reset, so the chosen registers are forced to that value
  // after the edge and released before the next. Registers that take the
  // reset through a copy asserted on an edge already hold that value, and
  // the force is then skipped. Verilator restores the driven value on a
  // release where a continuous assignment reads the variable, so the
  // value is also written before the release.

  typedef enum {TOGGLE_MISSED, ADDRESS_CAUGHT} start_split_t;

  logic        kept_toggle;
  logic        kept_write;
  logic [31:0] kept_wdata;
  logic [3:0]  kept_strb;
  logic        kept_pslverr;
  int unsigned splits_forced;

  // MAX_CELLS is read, then QUEUE_CFG of queue 3 is written with 0 while
  // psel is held through an APB reset that falls on the write's start
  // edge. TOGGLE_MISSED lets the request toggle alone miss the reset,
  // ADDRESS_CAUGHT lets the held address alone see it.
  task automatic apb_reset_on_start(input start_split_t split, input string label);
    logic [31:0] value;
    logic        failed;
    int unsigned cycles;
    int unsigned reads;
    int unsigned writes;
    int unsigned errors_before;

    errors_before = errors;
    bus_log.delete();
    expect_read(16'h000C, 32'(MAX_CELLS_RESET), 1'b0);

    @(negedge apb_clk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = 16'h010C;
    pwdata  = 32'h0;
    pstrb   = 4'hF;

    #4.997;
    if (!dut.start) begin
      fail($sformatf("%s: no access starts on the chosen edge", label));
    end
    kept_toggle = !dut.request_toggle;
    kept_write  = pwrite;
    kept_wdata  = pwdata;
    kept_strb   = pstrb;
    apb_rst_n   = 1'b0;

    @(posedge apb_clk);
    #0.001;
    if (dut.request_toggle !== kept_toggle) begin
      force dut.request_toggle = kept_toggle;
      splits_forced++;
    end
    if (split == ADDRESS_CAUGHT) begin
      if (dut.hold_write !== kept_write) begin
        force dut.hold_write = kept_write;
        splits_forced++;
      end
      if (dut.hold_wdata !== kept_wdata) begin
        force dut.hold_wdata = kept_wdata;
        splits_forced++;
      end
      if (dut.hold_strb !== kept_strb) begin
        force dut.hold_strb = kept_strb;
        splits_forced++;
      end
    end
    #0.001;
    dut.request_toggle = kept_toggle;
    release dut.request_toggle;
    if (split == ADDRESS_CAUGHT) begin
      dut.hold_write = kept_write;
      dut.hold_wdata = kept_wdata;
      dut.hold_strb  = kept_strb;
      release dut.hold_write;
      release dut.hold_wdata;
      release dut.hold_strb;
    end

    // Access phase through the reset
    @(negedge apb_clk);
    penable = 1'b1;
    repeat (2) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    cycles = 0;
    while (!pready && cycles < 20) begin
      @(negedge apb_clk);
      cycles++;
    end
    if (!pready || pslverr) begin
      fail($sformatf("%s: write held through the APB reset ended with pready %b pslverr %b", label, pready,
                     pslverr));
    end
    @(negedge apb_clk);
    psel    = 1'b0;
    penable = 1'b0;

    // Register bus: the read once, the write once or, taken again after
    // the reset, twice (interface, section 3.4)
    reads  = 0;
    writes = 0;
    foreach (bus_log[i]) begin
      if (!bus_log[i].write && bus_log[i].addr == 16'h000C) begin
        reads++;
      end else if (bus_log[i].write && bus_log[i].addr == 16'h010C && bus_log[i].wdata == 32'h0
                   && bus_log[i].strb == 4'hF) begin
        writes++;
      end else begin
        fail($sformatf("%s: register bus %s of %h, data %h, strobes %b, belongs to no access", label,
                       bus_log[i].write ? "write" : "read", bus_log[i].addr, bus_log[i].wdata, bus_log[i].strb));
      end
    end
    if (reads != 1) begin
      fail($sformatf("%s: read of MAX_CELLS requested %0d times", label, reads));
    end
    if (writes < 1 || writes > 2) begin
      fail($sformatf("%s: write of QUEUE_CFG requested %0d times", label, writes));
    end

    access(1'b0, 16'h000C, '0, '0, value, failed);
    if (value != 32'(MAX_CELLS_RESET) || failed) begin
      fail($sformatf("%s: MAX_CELLS reads %0d after the APB reset, expected %0d", label, value, MAX_CELLS_RESET));
      write_ok(16'h000C, 32'(MAX_CELLS_RESET), 4'hF);
    end
    expect_read(16'h010C, 32'h0, 1'b0);

    $display("%s: %s", label, errors == errors_before ? "passed" : "failed");
  endtask

  // A slow port read waits on the core side when the core reset falls.
  // apb_pslverr alone misses the reset, while pready_q and apb_prdata see
  // it.
  task automatic core_reset_while_waiting(input string label);
    logic [31:0] value;
    logic        failed;
    int unsigned errors_before;

    errors_before = errors;
    port_delay    = 60;
    fork
      access(1'b0, 16'h1008, '0, '0, value, failed);
      begin
        wait (dut.busy);
        @(posedge apb_clk);
        #9.997;
        if (!(dut.aged && dut.request_toggle != dut.ack_sync)) begin
          fail($sformatf("%s: access not waiting on the core side", label));
        end
        kept_pslverr = dut.done && dut.error;
        core_rst_n   = 1'b0;

        @(posedge apb_clk);
        #0.001;
        if (dut.apb_pslverr !== kept_pslverr) begin
          force dut.apb_pslverr = kept_pslverr;
          splits_forced++;
        end
        #0.001;
        dut.apb_pslverr = kept_pslverr;
        release dut.apb_pslverr;

        repeat (2) @(negedge apb_clk);
        core_rst_n = 1'b1;
      end
    join
    if (!failed || value !== '0) begin
      fail($sformatf("%s: read not completed by the core ended with pslverr %b and data %h", label, failed,
                     value));
    end

    port_delay = 2;
    repeat (6) @(negedge apb_clk);
    expect_read(16'h1008, 32'h0000_0008, 1'b0);
    $display("%s: %s", label, errors == errors_before ? "passed" : "failed");
  endtask

  // --------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------

  logic [31:0] rdata;
  logic        error;
  int unsigned requests_before;

  initial begin
    #200;
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;

    // First access after both resets end
    expect_read(16'h0000, ID_VALUE, 1'b0);

    // Reset values
    expect_read(16'h0004, 32'h1, 1'b0);
    expect_read(16'h0008, 32'h0001_04D2, 1'b0);
    expect_read(16'h000C, 32'(MAX_CELLS_RESET), 1'b0);
    expect_read(16'h0010, 32'(RESUME_MARK_RESET), 1'b0);
    expect_read(16'h0014, 32'hDEAD_0007, 1'b0);
    expect_read(16'h0104, 32'h0, 1'b0);
    expect_read(16'h0208, 32'd35, 1'b0);
    expect_read(16'h027C, 32'd499, 1'b0);

    // Writes and byte strobes
    write_ok(16'h000C, 32'hFFFF_F5A5, 4'b0001);
    expect_read(16'h000C, 32'h0000_01A5, 1'b0);
    write_ok(16'h000C, 32'hFFFF_F3A5, 4'b0010);
    expect_read(16'h000C, 32'h0000_03A5, 1'b0);
    write_ok(16'h0010, 32'h0000_0ABC, 4'b1100);
    expect_read(16'h0010, 32'(RESUME_MARK_RESET), 1'b0);
    write_ok(16'h0010, 32'h0000_0ABC, 4'b1111);
    expect_read(16'h0010, 32'h0000_0ABC, 1'b0);
    write_ok(16'h0108, 32'h0000_000B, 4'b0001);
    write_ok(16'h017C, 32'h0000_0007, 4'b0001);
    write_ok(16'h0100, 32'h0000_0009, 4'b0010);
    expect_read(16'h0108, 32'hB, 1'b0);
    expect_read(16'h017C, 32'h7, 1'b0);
    expect_read(16'h0100, 32'h0, 1'b0);
    if (queue_exp[2] !== 4'hB || queue_exp[31] !== 4'h7 || max_cells !== 12'h3A5 || resume_mark !== 12'hABC) begin
      fail("configuration outputs do not follow the writes");
    end

    // Read-only registers ignore writes
    write_ok(16'h0000, 32'h0, 4'hF);
    write_ok(16'h0208, 32'h0, 4'hF);
    expect_read(16'h0000, ID_VALUE, 1'b0);

    // Flow controls
    write_ok(16'h0004, 32'h2, 4'b0001);
    expect_read(16'h0004, 32'h0, 1'b0);
    if (flow_clears != 1 || flow_enable !== 1'b0) begin
      fail($sformatf("flow clear gave %0d pulses, enable %b", flow_clears, flow_enable));
    end
    write_ok(16'h0004, 32'h3, 4'b0010);
    expect_read(16'h0004, 32'h0, 1'b0);
    write_ok(16'h0004, 32'h1, 4'b0001);
    expect_read(16'h0004, 32'h1, 1'b0);
    if (flow_clears != 1) begin
      fail("flow clear pulsed without its strobe");
    end

    // MIN_FREE (interface section 3.4): the count has been 1,234 since
    // the core reset ended, so the first watch holds 1,234
    expect_read(16'h0018, 32'd1234, 1'b0);
    // Read-clear: a low of 1,000 for a few cycles, then 1,500; the read
    // returns the low and the next watch starts from the count of its
    // own cycle
    @(negedge core_clk);
    free_count = 12'd1000;
    repeat (5) @(negedge core_clk);
    free_count = 12'd1500;
    expect_read(16'h0018, 32'd1000, 1'b0);
    expect_read(16'h001B, 32'd1500, 1'b0);
    // A write is ignored without an error and starts no new watch
    free_count = 12'd1300;
    repeat (3) @(negedge core_clk);
    free_count = 12'd1500;
    write_ok(16'h0018, 32'h0000_0FFF, 4'hF);
    expect_read(16'h0018, 32'd1300, 1'b0);
    // A read taken in the cycle of a new low: the low is not returned,
    // and the next watch starts from it
    fork
      expect_read(16'h0018, 32'd1500, 1'b0);
      begin
        @(negedge core_clk iff u_regs.min_free_read);
        free_count = 12'd700;
        @(negedge core_clk);
        free_count = 12'd1500;
      end
    join
    expect_read(16'h0018, 32'd700, 1'b0);

    // Unmapped addresses
    expect_read(16'h001C, 32'h0, 1'b1);
    expect_read(16'h0180, 32'h0, 1'b1);
    expect_read(16'h0300, 32'h0, 1'b1);
    expect_read(16'h5000, 32'h0, 1'b1);
    expect_write_error(16'hF00C, 32'h1);
    expect_read(16'h000C, 32'h0000_03A5, 1'b0);

    // Port blocks
    expect_read(16'h1010, 32'h0000_0010, 1'b0);
    expect_read(16'h4ABC, 32'h3000_0ABC, 1'b0);
    expect_read(16'h2FFC, 32'h0, 1'b1);
    write_ok(16'h3104, 32'h1234_5678, 4'b0110);
    if (port_write !== 1'b1 || port_addr !== 12'h104 || port_wdata !== 32'h1234_5678 || port_strb !== 4'b0110) begin
      fail("port bus does not carry the write");
    end
    if (port_requests != 4) begin
      fail($sformatf("%0d port requests, expected 4", port_requests));
    end

    // Access in the first cycle after the APB reset
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (3) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    expect_read(16'h0010, 32'h0000_0ABC, 1'b0);

    // APB reset in the cycle that shows pready: no transfer completes
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 16'h0000;
    @(negedge apb_clk);
    penable = 1'b1;
    while (!pready) begin
      @(negedge apb_clk);
    end
    apb_rst_n = 1'b0;
    #0.1;
    if (pready !== 1'b0) begin
      fail("pready did not fall at once with the APB reset");
    end
    psel    = 1'b0;
    penable = 1'b0;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    expect_read(16'h0004, 32'h1, 1'b0);

    // APB reset with a core access in flight: the core side finishes it
    // and the next access gets its own answer
    port_delay      = 60;
    requests_before = core_requests;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 16'h2044;
    @(negedge apb_clk);
    penable = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    #0.1;
    if (pready !== 1'b0) begin
      fail("pready did not fall with the APB reset");
    end
    psel    = 1'b0;
    penable = 1'b0;
    @(negedge apb_clk);
    apb_rst_n  = 1'b1;
    port_delay = 2;
    expect_read(16'h0000, ID_VALUE, 1'b0);
    expect_read(16'h2048, 32'h1000_0048, 1'b0);
    if (core_requests != requests_before + 3) begin
      fail($sformatf("%0d core requests across the APB reset, expected 3", core_requests - requests_before));
    end

    // Accesses while the core domain is in reset have no effect
    core_rst_n = 1'b0;
    expect_write_error(16'h000C, 32'h0000_0123);
    expect_read(16'h000C, 32'h0, 1'b1);
    repeat (2) @(negedge apb_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge apb_clk);
    expect_read(16'h000C, 32'(MAX_CELLS_RESET), 1'b0);

    // Access whose setup cycle is the last one of a core reset
    core_rst_n = 1'b0;
    repeat (2) @(negedge apb_clk);
    fork
      expect_write_error(16'h000C, 32'h0000_0055);
      begin
        #4.0;
        core_rst_n = 1'b1;
      end
    join
    repeat (2) @(negedge apb_clk);
    expect_read(16'h000C, 32'(MAX_CELLS_RESET), 1'b0);

    // Core reset during a slow port access
    port_delay = 30;
    fork
      begin
        access(1'b0, 16'h1008, '0, '0, rdata, error);
        if (!error || rdata !== '0) begin
          fail("access cut by a core reset did not end with an error");
        end
      end
      begin
        repeat (15) @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    port_delay = 2;
    repeat (4) @(negedge apb_clk);
    expect_read(16'h1008, 32'h0000_0008, 1'b0);

    // A short core reset just after the launch: the request from before it
    // must not be taken once the core side leaves reset. The core reset
    // clears the request toggle, so an extra read in the second round makes
    // the launch there a rising toggle.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        expect_read(16'h0000, ID_VALUE, 1'b0);
      end
      fork
        begin
          access(1'b1, 16'h000C, 32'h0000_0064, 4'hF, rdata, error);
          if (!error) begin
            fail("write cut by a short core reset did not end with an error");
          end
        end
        begin
          @(posedge apb_clk);
          #0.3;
          core_rst_n = 1'b0;
          #0.5;
          core_rst_n = 1'b1;
        end
      join
      repeat (4) @(negedge apb_clk);
      expect_read(16'h000C, 32'(MAX_CELLS_RESET), 1'b0);
    end
    write_ok(16'h000C, 32'h0000_0064, 4'hF);
    expect_read(16'h000C, 32'h0000_0064, 1'b0);

    // MIN_FREE reset value: 2,048 from the core reset while the count
    // stays there; the first read after it ends the watch
    free_count = 12'd2048;
    @(negedge apb_clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge apb_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge apb_clk);
    expect_read(16'h0018, 32'd2048, 1'b0);
    free_count = 12'd1234;
    expect_read(16'h0018, 32'd1234, 1'b0);

    // Resets inside a capture window
    apb_reset_on_start(TOGGLE_MISSED, "APB reset on a start edge, request_toggle");
    apb_reset_on_start(ADDRESS_CAUGHT, "APB reset on a start edge, hold_addr");
    core_reset_while_waiting("core reset while an access waits, apb_pslverr");
    $display("reset splits forced %0d", splits_forced);

    // Core reset between the core's answer and the end of the access. The
    // bridge sees the reset one or two apb_clk edges late, so the access
    // may end with the answer, but never with one that the reset changed:
    // an unmapped read fails, and a register read fails with data 0 or
    // returns the register.
    write_ok(16'h0010, 32'h0000_0ABC, 4'hF);
    for (int lead = 100; lead <= 4900; lead += 400) begin
      for (int mapped = 0; mapped < 2; mapped++) begin
        fork
          access(1'b0, mapped ? 16'h0010 : 16'h001C, '0, '0, rdata, error);
          begin
            wait (dut.busy);
            @(negedge apb_clk iff dut.done);
            #(5.0 - lead / 1000.0);
            core_rst_n = 1'b0;
            repeat (2) @(negedge apb_clk);
            core_rst_n = 1'b1;
          end
        join
        if (!mapped && (!error || rdata !== '0)) begin
          fail($sformatf("unmapped read with a core reset %0d ps before its end gave err %b data %h",
                         lead, error, rdata));
        end
        if (mapped && (error ? rdata !== '0 : rdata !== 32'h0000_0ABC)) begin
          fail($sformatf("read of RESUME_MARK with a core reset %0d ps before its end gave err %b data %h",
                         lead, error, rdata));
        end
        // The core reset set RESUME_MARK back to its reset value
        repeat (8) @(negedge apb_clk);
        write_ok(16'h0010, 32'h0000_0ABC, 4'hF);
      end
    end

    if (errors == 0) begin
      $display("%0d accesses checked, the longest took %0d cycles", accesses, longest);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
