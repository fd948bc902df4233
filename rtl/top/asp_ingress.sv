// ----------------------------------------------------------------------
// asp_ingress.sv  Ingress pipeline and admission
// ----------------------------------------------------------------------

module asp_ingress
  import aspidiske_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  // Ingress ports
  input  logic                        ing_valid,
  output logic                        ing_ready,
  input  logic [CELL_BITS-1:0]        ing_data,
  input  logic                        ing_sop,
  input  logic                        ing_eop,
  input  logic [BYTES_W-1:0]          ing_bytes,
  input  logic [Q_W-1:0]              ing_queue,
  input  logic [HASH_W-1:0]           ing_hash,

  // Configuration
  input  logic                        flow_enable,
  input  logic                        flow_clear,
  input  logic [COUNT_W-1:0]          max_cells,
  input  logic [COUNT_W-1:0]          resume_mark,
  input  logic [QUEUES-1:0][3:0]      queue_exp,

  // Free lists and dequeues
  input  logic                        free_ready,
  input  logic [COUNT_W-1:0]          free_count,
  input  logic                        deq_valid,
  input  logic [Q_W-1:0]              deq_queue,

  // Admitted cell, I2 registers
  output logic                        adm_valid,
  output logic [Q_W-1:0]              adm_queue,
  output cell_meta_t                  adm_meta,
  output logic [CELL_BITS-1:0]        adm_data,

  // Drop notification, I3 registers
  output logic                        drop_valid,
  output logic [Q_W-1:0]              drop_queue,
  output logic [BYTES_W-1:0]          drop_bytes,
  output logic                        drop_packet,

  // Status
  output logic [QUEUES-1:0][COUNT_W-1:0] queue_len,
  output logic [31:0]                 admit_drops
);

endmodule
