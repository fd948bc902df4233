// ----------------------------------------------------------------------
// xprop_unreset.sv  Partition stand-in with an unreset acknowledge
// ----------------------------------------------------------------------
// expect: reg_ack

module tool_port
  import aspidiske_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  tool_clk,
  input  logic                  tool_rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORT_CHAINS-1:0] scan_in,
  output logic [SCAN_PORT_CHAINS-1:0] scan_out,
  input  logic                  enq_valid,
  input  logic [LQ_W-1:0]       enq_queue,
  input  logic                  enq_sop,
  input  logic                  drop_valid,
  input  logic [LQ_W-1:0]       drop_queue,
  input  logic [BYTES_W-1:0]    drop_bytes,
  input  logic                  drop_packet,
  output logic                  deq_req_valid,
  output logic [LQ_W-1:0]       deq_req_queue,
  output logic                  deq_credit,
  input  logic                  cell_valid,
  input  logic [CELL_BITS-1:0]  cell_data,
  input  logic [LQ_W-1:0]       cell_queue,
  input  logic [BYTES_W-1:0]    cell_bytes,
  input  logic                  cell_sop,
  input  logic                  cell_eop,
  input  logic                  cell_trunc,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_strb,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err,
  output logic [WORD_BITS-1:0]  tx_tdata,
  output logic [KEEP_W-1:0]     tx_tkeep,
  output logic                  tx_tlast,
  output logic                  tx_tuser,
  output logic                  tx_tvalid,
  input  logic                  tx_tready
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deq_req_valid <= 1'b0;
      deq_credit    <= 1'b0;
      reg_err       <= 1'b0;
    end else begin
      deq_req_valid <= enq_valid;
      deq_credit    <= cell_valid;
      reg_err       <= 1'b0;
    end
  end

  // The fault: the acknowledge follows a register that no reset clears.
  logic ack_pending;

  always_ff @(posedge core_clk) begin
    ack_pending <= ack_pending || reg_req;
    reg_ack     <= ack_pending;
  end

  always_ff @(posedge tool_clk) begin
    if (!tool_rst_n) begin
      tx_tvalid <= 1'b0;
      tx_tlast  <= 1'b0;
      tx_tuser  <= 1'b0;
    end else begin
      tx_tvalid <= 1'b0;
      tx_tlast  <= 1'b0;
      tx_tuser  <= 1'b0;
    end
  end

  assign scan_out      = scan_in;
  assign deq_req_queue = enq_queue;
  assign reg_rdata     = reg_wdata;
  assign tx_tdata      = '0;
  assign tx_tkeep      = '0;

endmodule
