// ----------------------------------------------------------------------
// aspidiske.sv  Egress shaping buffer, top level
// ----------------------------------------------------------------------

module aspidiske
  import aspidiske_pkg::*;
(
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   tool_clk0,
  input  logic                   tool_clk1,
  input  logic                   tool_clk2,
  input  logic                   tool_clk3,
  input  logic                   tool_rst_n0,
  input  logic                   tool_rst_n1,
  input  logic                   tool_rst_n2,
  input  logic                   tool_rst_n3,

  // Test
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_TOP_CHAINS-1:0] scan_in,
  output logic [SCAN_TOP_CHAINS-1:0] scan_out,

  // Ingress
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [CELL_BITS-1:0]   ing_data,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic [BYTES_W-1:0]     ing_bytes,
  input  logic [Q_W-1:0]         ing_queue,
  input  logic [HASH_W-1:0]      ing_hash,

  // Tool port 0
  output logic [WORD_BITS-1:0]   tx0_tdata,
  output logic [KEEP_W-1:0]      tx0_tkeep,
  output logic                   tx0_tlast,
  output logic                   tx0_tuser,
  output logic                   tx0_tvalid,
  input  logic                   tx0_tready,

  // Tool port 1
  output logic [WORD_BITS-1:0]   tx1_tdata,
  output logic [KEEP_W-1:0]      tx1_tkeep,
  output logic                   tx1_tlast,
  output logic                   tx1_tuser,
  output logic                   tx1_tvalid,
  input  logic                   tx1_tready,

  // Tool port 2
  output logic [WORD_BITS-1:0]   tx2_tdata,
  output logic [KEEP_W-1:0]      tx2_tkeep,
  output logic                   tx2_tlast,
  output logic                   tx2_tuser,
  output logic                   tx2_tvalid,
  input  logic                   tx2_tready,

  // Tool port 3
  output logic [WORD_BITS-1:0]   tx3_tdata,
  output logic [KEEP_W-1:0]      tx3_tkeep,
  output logic                   tx3_tlast,
  output logic                   tx3_tuser,
  output logic                   tx3_tvalid,
  input  logic                   tx3_tready,

  // APB4
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [APB_ADDR_W-1:0]  apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

endmodule
