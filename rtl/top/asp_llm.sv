// ----------------------------------------------------------------------
// asp_llm.sv  Linked-list manager
// ----------------------------------------------------------------------

module asp_llm
  import aspidiske_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Admitted cell, I2 registers
  input  logic                  adm_valid,
  input  logic [Q_W-1:0]        adm_queue,
  input  cell_meta_t            adm_meta,

  // Write steering, I3
  output logic                  wr_valid,
  output cell_ptr_t             wr_ptr,

  // Grant, G registers
  input  logic                  grant_valid,
  input  logic [Q_W-1:0]        grant_queue,

  // Dequeued cell, R1 registers
  output logic                  deq_valid,
  output logic [Q_W-1:0]        deq_queue,
  output cell_ptr_t             deq_ptr,
  output cell_meta_t            deq_meta,

  // Queue and free state
  output logic [QUEUES-1:0]     q_nonempty,
  output logic                  free_ready,
  output logic [COUNT_W-1:0]    free_count,

  // Linked cell, I4 registers
  output logic                  lnk_valid,
  output logic [Q_W-1:0]        lnk_queue,
  output logic                  lnk_sop
);

endmodule
