// ----------------------------------------------------------------------
// tp_counters.sv  Per-queue transmit and drop counters
// ----------------------------------------------------------------------

module tp_counters
  import aspidiske_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Byte counts below are 1 to 32
  input  logic                              txc_valid,
  input  logic [LQ_W-1:0]                   txc_queue,
  input  logic [BYTES_W-1:0]                txc_bytes,
  input  logic                              txc_last,
  input  logic                              drop_valid,
  input  logic [LQ_W-1:0]                   drop_queue,
  input  logic [BYTES_W-1:0]                drop_bytes,
  input  logic                              drop_packet,
  input  logic                              lost_valid,
  input  logic [LQ_W-1:0]                   lost_queue,
  input  logic [BYTES_W-1:0]                lost_bytes,
  input  logic                              lost_packet,

  output logic [QUEUES_PER_PORT-1:0][31:0]  tx_packet_count,
  output logic [QUEUES_PER_PORT-1:0][47:0]  tx_byte_count,
  output logic [QUEUES_PER_PORT-1:0][31:0]  drop_packet_count,
  output logic [QUEUES_PER_PORT-1:0][47:0]  drop_byte_count
);

  // Every queue has its own adders, so a transmit, a drop and a loss in
  // one cycle all land on that edge, on one queue or on several.
  for (genvar i = 0; i < QUEUES_PER_PORT; i++) begin : g_queue

    // ----------------------------------------------------------------
    // Events of this queue
    // ----------------------------------------------------------------

    logic               tx_hit;
    logic               drop_hit;
    logic               lost_hit;
    logic [1:0]         packet_step;
    logic [BYTES_W:0]   byte_step;

    assign tx_hit   = txc_valid && (txc_queue == LQ_W'(i));
    assign drop_hit = drop_valid && (drop_queue == LQ_W'(i));
    assign lost_hit = lost_valid && (lost_queue == LQ_W'(i));

    assign packet_step = 2'(drop_hit && drop_packet) + 2'(lost_hit && lost_packet);
    assign byte_step   = (drop_hit ? (BYTES_W+1)'(drop_bytes) : '0)
                       + (lost_hit ? (BYTES_W+1)'(lost_bytes) : '0);

    // ----------------------------------------------------------------
    // Transmit
    // ----------------------------------------------------------------

    logic [31:0] tx_packets;
    logic [47:0] tx_bytes;
    logic        tx_packets_clk;
    logic        tx_bytes_clk;

    clock_gate u_tx_packets_gate (
      .clk         (clk),
      .enable      (!rst_n || (tx_hit && txc_last)),
      .test_enable (scan_en),
      .gated_clk   (tx_packets_clk)
    );

    clock_gate u_tx_bytes_gate (
      .clk         (clk),
      .enable      (!rst_n || tx_hit),
      .test_enable (scan_en),
      .gated_clk   (tx_bytes_clk)
    );

    always_ff @(posedge tx_packets_clk) begin
      if (!rst_n) begin
        tx_packets <= '0;
      end else begin
        tx_packets <= tx_packets + 32'd1;
      end
    end

    always_ff @(posedge tx_bytes_clk) begin
      if (!rst_n) begin
        tx_bytes <= '0;
      end else begin
        tx_bytes <= tx_bytes + 48'(txc_bytes);
      end
    end

    // ----------------------------------------------------------------
    // Drop
    // ----------------------------------------------------------------

    logic [31:0] dropped_packets;
    logic [47:0] dropped_bytes;
    logic        drop_packets_clk;
    logic        drop_bytes_clk;

    clock_gate u_drop_packets_gate (
      .clk         (clk),
      .enable      (!rst_n || (|packet_step)),
      .test_enable (scan_en),
      .gated_clk   (drop_packets_clk)
    );

    clock_gate u_drop_bytes_gate (
      .clk         (clk),
      .enable      (!rst_n || drop_hit || lost_hit),
      .test_enable (scan_en),
      .gated_clk   (drop_bytes_clk)
    );

    always_ff @(posedge drop_packets_clk) begin
      if (!rst_n) begin
        dropped_packets <= '0;
      end else begin
        dropped_packets <= dropped_packets + 32'(packet_step);
      end
    end

    always_ff @(posedge drop_bytes_clk) begin
      if (!rst_n) begin
        dropped_bytes <= '0;
      end else begin
        dropped_bytes <= dropped_bytes + 48'(byte_step);
      end
    end

    assign tx_packet_count[i]   = tx_packets;
    assign tx_byte_count[i]     = tx_bytes;
    assign drop_packet_count[i] = dropped_packets;
    assign drop_byte_count[i]   = dropped_bytes;
  end

endmodule
