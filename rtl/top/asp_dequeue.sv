// ----------------------------------------------------------------------
// asp_dequeue.sv  Dequeue arbiter, packet requests and credits
// ----------------------------------------------------------------------

module asp_dequeue
  import aspidiske_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Requests and credits from the ports
  input  logic [PORTS-1:0]          req_valid,
  input  logic [PORTS-1:0][LQ_W-1:0] req_queue,
  input  logic [PORTS-1:0]          credit,

  // Queue state and dequeued cell, R1 registers
  input  logic [QUEUES-1:0]         q_nonempty,
  input  logic                      deq_valid,
  input  logic [Q_W-1:0]            deq_queue,
  input  cell_meta_t                deq_meta,

  // Grant, G registers
  output logic                      grant_valid,
  output logic [Q_W-1:0]            grant_queue
);

endmodule
