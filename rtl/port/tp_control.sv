// ----------------------------------------------------------------------
// tp_control.sv  Port scheduler, shapers, counters and registers
// ----------------------------------------------------------------------

module tp_control
  import aspidiske_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Notifications from the top, partition pins
  input  logic                  enq_valid,
  input  logic [LQ_W-1:0]       enq_queue,
  input  logic                  enq_sop,
  input  logic                  drop_valid,
  input  logic [LQ_W-1:0]       drop_queue,
  input  logic [BYTES_W-1:0]    drop_bytes,
  input  logic                  drop_packet,

  // Packet requests, registered at the partition pins
  output logic                  deq_req_valid,
  output logic [LQ_W-1:0]       deq_req_queue,

  // Cells arriving at the input buffer, R6 registers
  input  logic                  arr_valid,
  input  logic [LQ_W-1:0]       arr_queue,
  input  logic [BYTES_W-1:0]    arr_bytes,
  input  logic                  arr_eop,

  // Tool side state and frame events, core_clk
  input  logic                  tool_ready,
  input  logic                  txc_valid,
  input  logic [LQ_W-1:0]       txc_queue,
  input  logic [BYTES_W-1:0]    txc_bytes,
  input  logic                  txc_last,
  input  logic                  lost_valid,
  input  logic [LQ_W-1:0]       lost_queue,
  input  logic [BYTES_W-1:0]    lost_bytes,
  input  logic                  lost_packet,

  // Register bus, partition pins
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_strb,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err
);

endmodule
