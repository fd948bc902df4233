// ----------------------------------------------------------------------
// tp_inbuf.sv  Cell input register and 4-cell input buffer
// ----------------------------------------------------------------------

module tp_inbuf
  import aspidiske_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tool_rst_n,
  input  logic                 scan_en,

  // Cells, partition pins
  input  logic                 cell_valid,
  input  logic [CELL_BITS-1:0] cell_data,
  input  logic [LQ_W-1:0]      cell_queue,
  input  logic [BYTES_W-1:0]   cell_bytes,
  input  logic                 cell_sop,
  input  logic                 cell_eop,
  input  logic                 cell_trunc,

  // Credit return, partition pin
  output logic                 deq_credit,

  // Arrivals, R6 registers
  output logic                 arr_valid,
  output logic [LQ_W-1:0]      arr_queue,
  output logic [BYTES_W-1:0]   arr_bytes,
  output logic                 arr_eop,

  // Head cell to the gearbox
  output logic                 head_valid,
  output logic [CELL_BITS-1:0] head_data,
  output logic [LQ_W-1:0]      head_queue,
  output logic [BYTES_W-1:0]   head_bytes,
  output logic                 head_eop,
  output logic                 head_trunc,
  input  logic                 head_pop,
  input  logic                 head_take,

  // Cells discarded after a tool reset
  input  logic                 lost_busy,
  output logic                 lost_valid,
  output logic [LQ_W-1:0]      lost_queue,
  output logic [BYTES_W-1:0]   lost_bytes,
  output logic                 lost_packet
);

  localparam int SLOTS  = PORT_CREDITS;
  localparam int SLOT_W = $clog2(SLOTS);

  typedef struct packed {
    logic [CELL_BITS-1:0] data;
    logic [LQ_W-1:0]      queue_id;
    logic [BYTES_W-1:0]   bytes;
    logic                 sop;
    logic                 eop;
    logic                 trunc;
  } cell_t;

  // ------------------------------------------------------------------
  // R6 input register
  // ------------------------------------------------------------------

  logic  r6_valid;
  cell_t r6_cell;
  logic  r6_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= cell_valid;
    end
  end

  clock_gate u_r6_gate (
    .clk         (clk),
    .enable      (cell_valid),
    .test_enable (scan_en),
    .gated_clk   (r6_clk)
  );

  always_ff @(posedge r6_clk) begin
    r6_cell.data     <= cell_data;
    r6_cell.queue_id <= cell_queue;
    r6_cell.bytes    <= cell_bytes;
    r6_cell.sop      <= cell_sop;
    r6_cell.eop      <= cell_eop;
    r6_cell.trunc    <= cell_trunc;
  end

  assign arr_valid = r6_valid;
  assign arr_queue = r6_cell.queue_id;
  assign arr_bytes = r6_cell.bytes;
  assign arr_eop   = r6_cell.eop;

  // ------------------------------------------------------------------
  // Buffer slots
  // ------------------------------------------------------------------

  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W:0]   count;
  cell_t             slot_cell [SLOTS];
  cell_t             head;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic  slot_clk;
    cell_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (r6_valid && write_slot == SLOT_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= r6_cell;
    end

    assign slot_cell[s] = stored;
  end

  assign head = slot_cell[read_slot];

  // ------------------------------------------------------------------
  // Flush after a tool reset
  // ------------------------------------------------------------------

  // From a tool reset on, head cells are discarded up to the next packet
  // start that the gearbox has not begun to write into the FIFO. That
  // cell is held at the head, neither popped nor credited, while the tool
  // reset lasts, and the flush ends there once it is released. Discards
  // wait while the FIFO reports its own lost cells, since both share one
  // event port.

  logic flush;
  logic occupied;
  logic started;
  logic keep_head;
  logic discard;
  logic resume;
  logic pop;

  assign occupied  = count != '0;
  assign keep_head = head.sop && !started;
  assign resume    = flush && occupied && keep_head && tool_rst_n;
  assign discard   = flush && occupied && !keep_head && !lost_busy;
  assign pop       = head_pop || discard;

  // The head cell is partly written once the gearbox has taken a word of
  // it, until it leaves the buffer
  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      started <= 1'b0;
    end else if (head_take) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (!tool_rst_n) begin
      flush <= 1'b1;
    end else if (resume) begin
      flush <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Slot pointers and credits
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      count      <= '0;
      deq_credit <= 1'b0;
    end else begin
      write_slot <= write_slot + SLOT_W'(r6_valid);
      read_slot  <= read_slot + SLOT_W'(pop);
      count      <= count + (SLOT_W+1)'(r6_valid) - (SLOT_W+1)'(pop);
      deq_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      credit_kept : assert (!(r6_valid && count == (SLOT_W+1)'(SLOTS)));
    end
  end

  assign head_valid = occupied && !flush;
  assign head_data  = head.data;
  assign head_queue = head.queue_id;
  assign head_bytes = head.bytes;
  assign head_eop   = head.eop;
  assign head_trunc = head.trunc;

  // ------------------------------------------------------------------
  // Lost cell events
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= discard;
    end
  end

  always_ff @(posedge clk) begin
    lost_queue  <= head.queue_id;
    lost_bytes  <= head.bytes;
    lost_packet <= head.eop;
  end

endmodule
