// ----------------------------------------------------------------------
// tp_sched.sv  Enqueue tracking, DRR and packet requests
// ----------------------------------------------------------------------

module tp_sched
  import aspidiske_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Notifications, pin registers
  input  logic                                   enq_valid,
  input  logic [LQ_W-1:0]                        enq_queue,
  input  logic                                   enq_sop,

  // Cells arriving at the input buffer, 1 to 32 bytes
  input  logic                                   arr_valid,
  input  logic [LQ_W-1:0]                        arr_queue,
  input  logic [BYTES_W-1:0]                     arr_bytes,
  input  logic                                   arr_eop,

  // Request gating
  input  logic                                   tool_ready,
  input  logic                                   port_open,
  input  logic [QUEUES_PER_PORT-1:0]             queue_open,
  input  logic [QUEUES_PER_PORT-1:0][15:0]       quantum,

  // Packet requests
  output logic                                   deq_req_valid,
  output logic [LQ_W-1:0]                        deq_req_queue,

  // Status
  output logic [1:0]                             open_requests,
  output logic [QUEUES_PER_PORT-1:0][COUNT_W-1:0] pending_cells,
  output logic [QUEUES_PER_PORT-1:0][COUNT_W-1:0] pending_packets
);

  // ------------------------------------------------------------------
  // Deficit range
  // ------------------------------------------------------------------

  // A queue is requested only with a positive deficit and at most two
  // packets are open, so the deficit never falls below minus two packets
  // of the longest admissible length. A gain never takes it above one
  // quantum.
  localparam int MAX_PACKET_BYTES = (CELLS - RESERVE_CELLS) * CELL_BYTES;
  localparam int DEFICIT_SPAN     = (2 * MAX_PACKET_BYTES > 65536) ? 2 * MAX_PACKET_BYTES : 65536;
  localparam int DEFICIT_W        = 1 + $clog2(DEFICIT_SPAN);

  localparam int MAX_OPEN = 2;

  // ------------------------------------------------------------------
  // Per-queue events
  // ------------------------------------------------------------------

  logic [QUEUES_PER_PORT-1:0] enq_hit;
  logic [QUEUES_PER_PORT-1:0] sop_hit;
  logic [QUEUES_PER_PORT-1:0] arr_hit;
  logic [QUEUES_PER_PORT-1:0] req_hit;
  logic [QUEUES_PER_PORT-1:0] gain;
  logic [QUEUES_PER_PORT-1:0] clear;

  logic [QUEUES_PER_PORT-1:0] turn;
  logic [QUEUES_PER_PORT-1:0] next_turn;
  logic [QUEUES_PER_PORT-1:0] has_packet;
  logic [QUEUES_PER_PORT-1:0] eligible;
  logic [QUEUES_PER_PORT-1:0] deficit_positive;

  logic [QUEUES_PER_PORT-1:0] deficit_nonzero;

  logic request;
  logic advance;
  logic close;
  logic settled;

  always_comb begin
    for (int i = 0; i < QUEUES_PER_PORT; i++) begin
      enq_hit[i] = enq_valid && (enq_queue == LQ_W'(i));
      sop_hit[i] = enq_hit[i] && enq_sop;
      arr_hit[i] = arr_valid && (arr_queue == LQ_W'(i));
    end
  end

  // A queue's deficit is cleared when the round leaves it empty, and
  // also when its turn stays while it has no packet and no request of the
  // port is open, so that a lone queue which empties keeps no credit.
  // While a request is open its cells may still be arriving, and their
  // charge is kept.
  assign settled = open_requests == '0;
  assign req_hit = request ? turn : '0;
  assign gain    = advance ? next_turn : '0;
  assign clear   = advance ? (turn & ~has_packet)
                 : settled ? (turn & ~has_packet & deficit_nonzero) : '0;

  // ------------------------------------------------------------------
  // Pending cells and packets
  // ------------------------------------------------------------------

  for (genvar i = 0; i < QUEUES_PER_PORT; i++) begin : g_pending
    logic [COUNT_W-1:0] cells;
    logic [COUNT_W-1:0] packets;
    logic               cells_clk;
    logic               packets_clk;

    clock_gate u_cells_gate (
      .clk         (clk),
      .enable      (!rst_n || enq_hit[i] || arr_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (cells_clk)
    );

    clock_gate u_packets_gate (
      .clk         (clk),
      .enable      (!rst_n || sop_hit[i] || req_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (packets_clk)
    );

    always_ff @(posedge cells_clk) begin
      if (!rst_n) begin
        cells <= '0;
      end else begin
        cells <= cells + COUNT_W'(enq_hit[i]) - COUNT_W'(arr_hit[i]);
      end
    end

    always_ff @(posedge packets_clk) begin
      if (!rst_n) begin
        packets <= '0;
      end else begin
        packets <= packets + COUNT_W'(sop_hit[i]) - COUNT_W'(req_hit[i]);
      end
    end

    assign pending_cells[i]   = cells;
    assign pending_packets[i] = packets;
    assign has_packet[i]      = |packets;
  end

  assign eligible = has_packet & queue_open;

  // ------------------------------------------------------------------
  // Deficits
  // ------------------------------------------------------------------

  for (genvar i = 0; i < QUEUES_PER_PORT; i++) begin : g_deficit
    logic signed [DEFICIT_W-1:0] deficit;
    logic signed [DEFICIT_W-1:0] base;
    logic signed [DEFICIT_W-1:0] gained;
    logic signed [DEFICIT_W-1:0] charged;
    logic                        deficit_clk;

    // Credit left over from a turn cut short by the shaper is dropped at
    // the next gain, which keeps the deficit within one quantum.
    assign base    = (clear[i] || (gain[i] && !deficit[DEFICIT_W-1])) ? '0 : deficit;
    assign gained  = gain[i] ? DEFICIT_W'(quantum[i]) : '0;
    assign charged = arr_hit[i] ? DEFICIT_W'(arr_bytes) : '0;

    clock_gate u_deficit_gate (
      .clk         (clk),
      .enable      (!rst_n || gain[i] || clear[i] || arr_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (deficit_clk)
    );

    always_ff @(posedge deficit_clk) begin
      if (!rst_n) begin
        deficit <= '0;
      end else begin
        deficit <= base + gained - charged;
      end
    end

    assign deficit_positive[i] = !deficit[DEFICIT_W-1] && (|deficit);
    assign deficit_nonzero[i]  = |deficit;
  end

  // ------------------------------------------------------------------
  // Round robin
  // ------------------------------------------------------------------

  // The search starts after the current queue and wraps round to it, so a
  // lone backlogged queue gains a fresh quantum when its deficit runs out.
  function automatic logic [QUEUES_PER_PORT-1:0] above(input logic [QUEUES_PER_PORT-1:0] bits);
    logic [QUEUES_PER_PORT-1:0] result;
    result[0] = 1'b0;
    for (int i = 1; i < QUEUES_PER_PORT; i++) begin
      result[i] = result[i-1] || bits[i-1];
    end
    return result;
  endfunction

  logic [QUEUES_PER_PORT-1:0] later;

  assign later     = eligible & above(turn);
  assign next_turn = (|later) ? (later & ~above(later)) : (eligible & ~above(eligible));

  // ------------------------------------------------------------------
  // Request decision
  // ------------------------------------------------------------------

  logic current_ready;

  assign current_ready = |(turn & eligible & deficit_positive);
  assign request       = current_ready && tool_ready && port_open && (open_requests != 2'(MAX_OPEN));
  assign advance       = !current_ready && (|eligible);
  assign close         = arr_valid && arr_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= QUEUES_PER_PORT'(1);
    end else if (advance) begin
      turn <= next_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_requests <= '0;
    end else begin
      open_requests <= open_requests + 2'(request) - 2'(close);
    end
  end

  // ------------------------------------------------------------------
  // Arrival rules
  // ------------------------------------------------------------------

  // An end of packet closes an open request, and a cell follows its notification
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!close || (open_requests != 2'd0));
      assert (!arr_valid || (pending_cells[arr_queue] != '0));
    end
  end

  // ------------------------------------------------------------------
  // Request pin registers
  // ------------------------------------------------------------------

  logic [LQ_W-1:0] turn_index;

  always_comb begin
    turn_index = '0;
    for (int i = 0; i < QUEUES_PER_PORT; i++) begin
      if (turn[i]) begin
        turn_index = turn_index | LQ_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_req_valid <= 1'b0;
      deq_req_queue <= '0;
    end else begin
      deq_req_valid <= request;
      deq_req_queue <= turn_index;
    end
  end

endmodule
