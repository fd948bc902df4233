// ----------------------------------------------------------------------
// asp_regs.sv  Top-level registers and port register fan-out
// ----------------------------------------------------------------------

module asp_regs
  import aspidiske_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Register bus from the bridge
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [APB_ADDR_W-1:0]      reg_addr,
  input  logic [31:0]                reg_wdata,
  input  logic [3:0]                 reg_strb,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_err,

  // Port register buses
  output logic [PORTS-1:0]           port_req,
  output logic                       port_write,
  output logic [REG_ADDR_W-1:0]      port_addr,
  output logic [31:0]                port_wdata,
  output logic [3:0]                 port_strb,
  input  logic [PORTS-1:0]           port_ack,
  input  logic [PORTS-1:0][31:0]     port_rdata,
  input  logic [PORTS-1:0]           port_err,

  // Configuration
  output logic                       flow_enable,
  output logic                       flow_clear,
  output logic [COUNT_W-1:0]         max_cells,
  output logic [COUNT_W-1:0]         resume_mark,
  output logic [QUEUES-1:0][3:0]     queue_exp,

  // Status
  input  logic                       free_ready,
  input  logic [COUNT_W-1:0]         free_count,
  input  logic [QUEUES-1:0][COUNT_W-1:0] queue_len,
  input  logic [31:0]                admit_drops
);

endmodule
