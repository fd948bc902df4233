// ----------------------------------------------------------------------
// asp_apb_bridge.sv  APB4 slave and crossing to the core register bus
// ----------------------------------------------------------------------

module asp_apb_bridge
  import aspidiske_pkg::*;
(
  // APB side
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  scan_mode,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // Core side
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_rst_sync_n,
  output logic                  reg_req,
  output logic                  reg_write,
  output logic [APB_ADDR_W-1:0] reg_addr,
  output logic [31:0]           reg_wdata,
  output logic [3:0]            reg_strb,
  input  logic                  reg_ack,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_err
);

endmodule
