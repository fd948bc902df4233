// ----------------------------------------------------------------------
// xprop_aspidiske_tb.sv  Top control outputs known after reset
// ----------------------------------------------------------------------

module xprop_aspidiske_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import aspidiske_pkg::*;

  localparam int CORE_HALF = 444;
  localparam int TOOL_HALF = 1280;
  localparam int APB_HALF  = 5000;

  // ------------------------------------------------------------------
  // Clocks and device
  // ------------------------------------------------------------------

  logic       core_clk = 1'b0;
  logic       apb_clk  = 1'b0;
  logic [3:0] tool_clk = '0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF)  apb_clk  = ~apb_clk;
  // Tool clocks run slightly apart, as the four MACs do.
  always #(TOOL_HALF)      tool_clk[0] = ~tool_clk[0];
  always #(TOOL_HALF + 7)  tool_clk[1] = ~tool_clk[1];
  always #(TOOL_HALF + 13) tool_clk[2] = ~tool_clk[2];
  always #(TOOL_HALF + 19) tool_clk[3] = ~tool_clk[3];

  // Power on: every reset asserted, every register unknown
  logic       core_rst_n = 1'b0;
  logic       apb_rst_n  = 1'b0;
  logic [3:0] tool_rst_n = '0;

  logic [SCAN_TOP_CHAINS-1:0] scan_out;
  logic                  ing_ready;
  logic [WORD_BITS-1:0]  tx_tdata [4];
  logic [KEEP_W-1:0]     tx_tkeep [4];
  logic [3:0]            tx_tlast;
  logic [3:0]            tx_tuser;
  logic [3:0]            tx_tvalid;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;

  // Valids and selects are idle, and every data input stays unknown.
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
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out),
    .ing_valid   (1'b0),
    .ing_ready   (ing_ready),
    .ing_data    ('x),
    .ing_sop     (1'bx),
    .ing_eop     (1'bx),
    .ing_bytes   ('x),
    .ing_queue   ('x),
    .ing_hash    ('x),
    .tx0_tdata   (tx_tdata[0]),
    .tx0_tkeep   (tx_tkeep[0]),
    .tx0_tlast   (tx_tlast[0]),
    .tx0_tuser   (tx_tuser[0]),
    .tx0_tvalid  (tx_tvalid[0]),
    .tx0_tready  (1'b1),
    .tx1_tdata   (tx_tdata[1]),
    .tx1_tkeep   (tx_tkeep[1]),
    .tx1_tlast   (tx_tlast[1]),
    .tx1_tuser   (tx_tuser[1]),
    .tx1_tvalid  (tx_tvalid[1]),
    .tx1_tready  (1'b1),
    .tx2_tdata   (tx_tdata[2]),
    .tx2_tkeep   (tx_tkeep[2]),
    .tx2_tlast   (tx_tlast[2]),
    .tx2_tuser   (tx_tuser[2]),
    .tx2_tvalid  (tx_tvalid[2]),
    .tx2_tready  (1'b1),
    .tx3_tdata   (tx_tdata[3]),
    .tx3_tkeep   (tx_tkeep[3]),
    .tx3_tlast   (tx_tlast[3]),
    .tx3_tuser   (tx_tuser[3]),
    .tx3_tvalid  (tx_tvalid[3]),
    .tx3_tready  (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'bx),
    .apb_paddr   ('x),
    .apb_pwdata  ('x),
    .apb_pstrb   ('x),
    .apb_pprot   ('x),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int failures = 0;

  task automatic expect_known(string step, string name, logic value);
    if ($isunknown(value)) begin
      $display("FAIL %s/%s is X", step, name);
      failures++;
    end else begin
      $display("PASS %s/%s is %b", step, name, value);
    end
  endtask

  task automatic core_outputs(string step);
    expect_known(step, "ing_ready", ing_ready);
  endtask

  task automatic apb_outputs(string step);
    expect_known(step, "apb_pready", apb_pready);
    expect_known(step, "apb_pslverr", apb_pslverr);
  endtask

  task automatic tool_outputs(string step, int port);
    expect_known(step, $sformatf("tx%0d_tvalid", port), tx_tvalid[port]);
    expect_known(step, $sformatf("tx%0d_tlast", port), tx_tlast[port]);
    expect_known(step, $sformatf("tx%0d_tuser", port), tx_tuser[port]);
  endtask

  task automatic all_outputs(string step);
    core_outputs(step);
    apb_outputs(step);
    for (int port = 0; port < 4; port++) begin
      tool_outputs(step, port);
    end
  endtask

  // ------------------------------------------------------------------
  // Power-on reset, then each domain's reset alone
  // ------------------------------------------------------------------
  // The free lists fill after a core reset, so the outputs are read
  // again once they have had time.

  initial begin
    repeat (4) @(posedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    tool_rst_n = '1;
    repeat (600) @(posedge core_clk);
    #1;
    all_outputs("power_on");

    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (600) @(posedge core_clk);
    #1;
    all_outputs("core_reset");

    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    #1;
    all_outputs("apb_reset");

    for (int port = 0; port < 4; port++) begin
      tool_rst_n[port] = 1'b0;
      repeat (8) @(posedge tool_clk[port]);
      tool_rst_n[port] = 1'b1;
      repeat (16) @(posedge tool_clk[port]);
      #1;
      all_outputs($sformatf("tool_reset%0d", port));
    end

    repeat (64) @(posedge core_clk);
    #1;
    all_outputs("idle");

    $display("XPROP DONE failures %0d", failures);
    $finish;
  end

endmodule
