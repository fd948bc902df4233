// ----------------------------------------------------------------------
// tool_port.sv  Tool port partition
// ----------------------------------------------------------------------

module tool_port
  import aspidiske_pkg::*;
(
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  tool_clk,
  input  logic                  tool_rst_n,

  // Test
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORT_CHAINS-1:0] scan_in,
  output logic [SCAN_PORT_CHAINS-1:0] scan_out,

  // Enqueue and drop notifications, core_clk
  input  logic                  enq_valid,
  input  logic [LQ_W-1:0]       enq_queue,
  input  logic                  enq_sop,
  input  logic                  drop_valid,
  input  logic [LQ_W-1:0]       drop_queue,
  input  logic [BYTES_W-1:0]    drop_bytes,
  input  logic                  drop_packet,

  // Packet requests and credits, core_clk
  output logic                  deq_req_valid,
  output logic [LQ_W-1:0]       deq_req_queue,
  output logic                  deq_credit,

  // Cells, core_clk
  input  logic                  cell_valid,
  input  logic [CELL_BITS-1:0]  cell_data,
  input  logic [LQ_W-1:0]       cell_queue,
  input  logic [BYTES_W-1:0]    cell_bytes,
  input  logic                  cell_sop,
  input  logic                  cell_eop,
  input  logic                  cell_trunc,

  // Register bus, core_clk
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_strb,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err,

  // AXI4-Stream master, tool_clk
  output logic [WORD_BITS-1:0]  tx_tdata,
  output logic [KEEP_W-1:0]     tx_tkeep,
  output logic                  tx_tlast,
  output logic                  tx_tuser,
  output logic                  tx_tvalid,
  input  logic                  tx_tready
);

endmodule
