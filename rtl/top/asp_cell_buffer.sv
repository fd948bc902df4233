// ----------------------------------------------------------------------
// asp_cell_buffer.sv  Cell buffer banks, write steering, read tree
// ----------------------------------------------------------------------

module asp_cell_buffer
  import aspidiske_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Write, I2 data and I3 pointer
  input  logic [CELL_BITS-1:0]  adm_data,
  input  logic                  wr_valid,
  input  cell_ptr_t             wr_ptr,

  // Read, R1 registers
  input  logic                  deq_valid,
  input  logic [Q_W-1:0]        deq_queue,
  input  cell_ptr_t             deq_ptr,
  input  cell_meta_t            deq_meta,

  // Cell towards the ports, R5 registers
  output logic [PORTS-1:0]      cell_valid,
  output logic [CELL_BITS-1:0]  cell_data,
  output logic [LQ_W-1:0]       cell_queue,
  output cell_meta_t            cell_meta
);

endmodule
