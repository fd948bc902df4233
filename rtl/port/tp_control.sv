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

  // ------------------------------------------------------------------
  // Notification pin registers
  // ------------------------------------------------------------------

  logic               enq_valid_q;
  logic [LQ_W-1:0]    enq_queue_q;
  logic               enq_sop_q;
  logic               drop_valid_q;
  logic [LQ_W-1:0]    drop_queue_q;
  logic [BYTES_W-1:0] drop_bytes_q;
  logic               drop_packet_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid_q  <= 1'b0;
      drop_valid_q <= 1'b0;
    end else begin
      enq_valid_q  <= enq_valid;
      drop_valid_q <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq_queue_q   <= enq_queue;
    enq_sop_q     <= enq_sop;
    drop_queue_q  <= drop_queue;
    drop_bytes_q  <= drop_bytes;
    drop_packet_q <= drop_packet;
  end

  // ------------------------------------------------------------------
  // Byte counts
  // ------------------------------------------------------------------

  // A byte count of 0 stands for a full cell of 32
  function automatic logic [BYTES_W-1:0] cell_size(input logic [BYTES_W-1:0] bytes);
    return (bytes == '0) ? BYTES_W'(CELL_BYTES) : bytes;
  endfunction

  logic [BYTES_W-1:0] arr_amount;

  assign arr_amount = cell_size(arr_bytes);

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  // Word addresses ignore bits [1:0], and no field lies above bit 15
  logic unused_reg_bits;

  assign unused_reg_bits = &{1'b0, reg_addr[1:0], reg_wdata[31:16], reg_strb[3:2]};

  logic                                    port_shape;
  logic                                    queue_shape;
  logic [15:0]                             port_rate;
  logic [15:0]                             port_burst;
  logic [QUEUES_PER_PORT-1:0][15:0]        quantum;
  logic [QUEUES_PER_PORT-1:0][15:0]        queue_rate;
  logic [QUEUES_PER_PORT-1:0][15:0]        queue_burst;
  logic [1:0]                              open_requests;
  logic [QUEUES_PER_PORT-1:0][COUNT_W-1:0] pending_cells;
  logic [QUEUES_PER_PORT-1:0][COUNT_W-1:0] pending_packets;
  logic [QUEUES_PER_PORT-1:0][31:0]        tx_packet_count;
  logic [QUEUES_PER_PORT-1:0][47:0]        tx_byte_count;
  logic [QUEUES_PER_PORT-1:0][31:0]        drop_packet_count;
  logic [QUEUES_PER_PORT-1:0][47:0]        drop_byte_count;

  tp_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr[REG_ADDR_W-1:2]),
    .reg_wdata         (reg_wdata[15:0]),
    .reg_strb          (reg_strb[1:0]),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .port_shape        (port_shape),
    .queue_shape       (queue_shape),
    .port_rate         (port_rate),
    .port_burst        (port_burst),
    .quantum           (quantum),
    .queue_rate        (queue_rate),
    .queue_burst       (queue_burst),
    .tool_ready        (tool_ready),
    .open_requests     (open_requests),
    .pending_cells     (pending_cells),
    .pending_packets   (pending_packets),
    .tx_packet_count   (tx_packet_count),
    .tx_byte_count     (tx_byte_count),
    .drop_packet_count (drop_packet_count),
    .drop_byte_count   (drop_byte_count)
  );

  // ------------------------------------------------------------------
  // Shapers
  // ------------------------------------------------------------------

  logic                       port_open;
  logic [QUEUES_PER_PORT-1:0] queue_open;

  tp_shaper u_port_shaper (
    .clk          (clk),
    .shape_enable (port_shape),
    .rate         (port_rate),
    .burst        (port_burst),
    .charge_valid (arr_valid),
    .charge_bytes (arr_amount),
    .open         (port_open)
  );

  for (genvar i = 0; i < QUEUES_PER_PORT; i++) begin : g_shaper
    tp_shaper u_shaper (
      .clk          (clk),
      .shape_enable (queue_shape),
      .rate         (queue_rate[i]),
      .burst        (queue_burst[i]),
      .charge_valid (arr_valid && (arr_queue == LQ_W'(i))),
      .charge_bytes (arr_amount),
      .open         (queue_open[i])
    );
  end

  // ------------------------------------------------------------------
  // Scheduler
  // ------------------------------------------------------------------

  tp_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enq_valid       (enq_valid_q),
    .enq_queue       (enq_queue_q),
    .enq_sop         (enq_sop_q),
    .arr_valid       (arr_valid),
    .arr_queue       (arr_queue),
    .arr_bytes       (arr_amount),
    .arr_eop         (arr_eop),
    .tool_ready      (tool_ready),
    .port_open       (port_open),
    .queue_open      (queue_open),
    .quantum         (quantum),
    .deq_req_valid   (deq_req_valid),
    .deq_req_queue   (deq_req_queue),
    .open_requests   (open_requests),
    .pending_cells   (pending_cells),
    .pending_packets (pending_packets)
  );

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  tp_counters u_counters (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .txc_valid         (txc_valid),
    .txc_queue         (txc_queue),
    .txc_bytes         (cell_size(txc_bytes)),
    .txc_last          (txc_last),
    .drop_valid        (drop_valid_q),
    .drop_queue        (drop_queue_q),
    .drop_bytes        (cell_size(drop_bytes_q)),
    .drop_packet       (drop_packet_q),
    .lost_valid        (lost_valid),
    .lost_queue        (lost_queue),
    .lost_bytes        (cell_size(lost_bytes)),
    .lost_packet       (lost_packet),
    .tx_packet_count   (tx_packet_count),
    .tx_byte_count     (tx_byte_count),
    .drop_packet_count (drop_packet_count),
    .drop_byte_count   (drop_byte_count)
  );

endmodule
