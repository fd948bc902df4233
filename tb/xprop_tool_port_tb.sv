// ----------------------------------------------------------------------
// xprop_tool_port_tb.sv  Partition control outputs known after reset
// ----------------------------------------------------------------------

module xprop_tool_port_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import aspidiske_pkg::*;

  localparam int CORE_HALF = 444;
  localparam int TOOL_HALF = 1280;

  // ------------------------------------------------------------------
  // Clocks and device
  // ------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic tool_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(TOOL_HALF) tool_clk = ~tool_clk;

  // Power on: every reset asserted, every register unknown
  logic core_rst_n = 1'b0;
  logic tool_rst_n = 1'b0;

  logic [SCAN_PORT_CHAINS-1:0] scan_out;
  logic                  deq_req_valid;
  logic [LQ_W-1:0]       deq_req_queue;
  logic                  deq_credit;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  reg_err;
  logic [WORD_BITS-1:0]  tx_tdata;
  logic [KEEP_W-1:0]     tx_tkeep;
  logic                  tx_tlast;
  logic                  tx_tuser;
  logic                  tx_tvalid;

  // Valids and requests are idle, and every data input stays unknown,
  // so a control output that depends on data shows up as X.
  tool_port dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tool_clk      (tool_clk),
    .tool_rst_n    (tool_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .enq_valid     (1'b0),
    .enq_queue     ('x),
    .enq_sop       (1'bx),
    .drop_valid    (1'b0),
    .drop_queue    ('x),
    .drop_bytes    ('x),
    .drop_packet   (1'bx),
    .deq_req_valid (deq_req_valid),
    .deq_req_queue (deq_req_queue),
    .deq_credit    (deq_credit),
    .cell_valid    (1'b0),
    .cell_data     ('x),
    .cell_queue    ('x),
    .cell_bytes    ('x),
    .cell_sop      (1'bx),
    .cell_eop      (1'bx),
    .cell_trunc    (1'bx),
    .reg_req       (1'b0),
    .reg_write     (1'bx),
    .reg_addr      ('x),
    .reg_wdata     ('x),
    .reg_strb      ('x),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tuser      (tx_tuser),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (1'b1)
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
    expect_known(step, "deq_req_valid", deq_req_valid);
    expect_known(step, "deq_credit", deq_credit);
    expect_known(step, "reg_ack", reg_ack);
    expect_known(step, "reg_err", reg_err);
  endtask

  task automatic tool_outputs(string step);
    expect_known(step, "tx_tvalid", tx_tvalid);
    expect_known(step, "tx_tlast", tx_tlast);
    expect_known(step, "tx_tuser", tx_tuser);
  endtask

  task automatic all_outputs(string step);
    core_outputs(step);
    tool_outputs(step);
  endtask

  // ------------------------------------------------------------------
  // Power-on reset, then each domain's reset alone
  // ------------------------------------------------------------------

  initial begin
    repeat (8) @(posedge tool_clk);
    core_rst_n = 1'b1;
    tool_rst_n = 1'b1;
    repeat (16) @(posedge tool_clk);
    #1;
    all_outputs("power_on");

    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (16) @(posedge tool_clk);
    #1;
    all_outputs("core_reset");

    tool_rst_n = 1'b0;
    repeat (8) @(posedge tool_clk);
    tool_rst_n = 1'b1;
    repeat (16) @(posedge tool_clk);
    #1;
    all_outputs("tool_reset");

    repeat (64) @(posedge core_clk);
    #1;
    all_outputs("idle");

    $display("XPROP DONE failures %0d", failures);
    $finish;
  end

endmodule
