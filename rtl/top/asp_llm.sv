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

  // ------------------------------------------------------------------
  // Free lists, pop in I3 and push in R4
  // ------------------------------------------------------------------

  logic      release_valid [2];
  cell_ptr_t release_ptr   [2];

  asp_free_lists u_free_lists (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .alloc_valid (adm_valid),
    .avoid_valid (deq_valid),
    .avoid_bank  (deq_ptr.bank),
    .pop_valid   (wr_valid),
    .pop_ptr     (wr_ptr),
    .push_valid  (release_valid[1]),
    .push_ptr    (release_ptr[1]),
    .free_count  (free_count),
    .free_ready  (free_ready)
  );

  // Freed cell waits for its bank read at the end of R3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid[0] <= 1'b0;
      release_valid[1] <= 1'b0;
    end else begin
      release_valid[0] <= deq_valid;
      release_valid[1] <= release_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    release_ptr[0] <= deq_ptr;
    release_ptr[1] <= release_ptr[0];
  end

  // ------------------------------------------------------------------
  // I4 registers
  // ------------------------------------------------------------------

  logic           enq_valid;
  logic [Q_W-1:0] enq_queue;
  cell_ptr_t      enq_ptr;
  cell_meta_t     enq_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq_queue <= adm_queue;
    enq_ptr   <= wr_ptr;
    enq_meta  <= adm_meta;
  end

  // ------------------------------------------------------------------
  // Queue state
  // ------------------------------------------------------------------

  cell_ptr_t  head_ptr  [QUEUES];
  cell_meta_t head_meta [QUEUES];
  cell_ptr_t  tail_ptr  [QUEUES];

  // ------------------------------------------------------------------
  // I4: link behind the tail, or load the head of an empty queue
  // ------------------------------------------------------------------

  logic enq_link;
  logic enq_first;

  assign enq_link  = enq_valid && q_nonempty[enq_queue];
  assign enq_first = enq_valid && !q_nonempty[enq_queue];

  // ------------------------------------------------------------------
  // R1: head or chased pointer to the link read
  // ------------------------------------------------------------------

  logic       chase;
  logic       enq_same;
  logic       deq_last;
  logic       head_last;
  cell_ptr_t  link_next;
  cell_meta_t link_meta;
  cell_ptr_t  head_now;
  cell_meta_t head_now_meta;

  // The link data of the previous dequeue is the head when the same queue
  // is granted again. Only this mux lies between the link read data and
  // the next read address.
  assign chase         = deq_valid && grant_queue == deq_queue;
  assign head_now      = chase ? link_next : head_ptr[grant_queue];
  assign head_now_meta = chase ? link_meta : head_meta[grant_queue];

  // A queue down to one cell has its head equal to its tail, so no length
  // is kept. Emptiness is judged after this cycle's link.
  assign enq_same  = enq_valid && enq_queue == grant_queue;
  assign head_last = head_now == tail_ptr[grant_queue] && !enq_same;

  asp_link_store u_link_store (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (grant_valid),
    .rd_ptr   (head_now),
    .rd_next  (link_next),
    .rd_meta  (link_meta),
    .wr_valid (enq_link),
    .wr_ptr   (tail_ptr[enq_queue]),
    .wr_next  (enq_ptr),
    .wr_meta  (enq_meta)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
    end else begin
      deq_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    deq_queue <= grant_queue;
    deq_ptr   <= head_now;
    deq_meta  <= head_now_meta;
    deq_last  <= head_last;
  end

  // ------------------------------------------------------------------
  // Per-queue updates
  // ------------------------------------------------------------------

  logic head_advance;

  // R2: the link data becomes the next head
  assign head_advance = deq_valid && !deq_last;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue

    logic       advance_here;
    logic       first_here;
    logic       enq_here;
    logic       empties;
    logic       head_clk;
    logic       tail_clk;
    cell_ptr_t  head_ptr_reg;
    cell_meta_t head_meta_reg;
    cell_ptr_t  tail_ptr_reg;

    assign advance_here = head_advance && deq_queue == Q_W'(q);
    assign first_here   = enq_first && enq_queue == Q_W'(q);
    assign enq_here     = enq_valid && enq_queue == Q_W'(q);
    assign empties      = grant_valid && grant_queue == Q_W'(q) && head_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q_nonempty[q] <= 1'b0;
      end else begin
        q_nonempty[q] <= enq_here || (q_nonempty[q] && !empties);
      end
    end

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (advance_here || first_here),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_ptr_reg  <= advance_here ? link_next : enq_ptr;
      head_meta_reg <= advance_here ? link_meta : enq_meta;
    end

    assign head_ptr[q]  = head_ptr_reg;
    assign head_meta[q] = head_meta_reg;

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (enq_here),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_ptr_reg <= enq_ptr;
    end

    assign tail_ptr[q] = tail_ptr_reg;

  end

  // ------------------------------------------------------------------
  // I4 registers towards the ports
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_valid <= 1'b0;
    end else begin
      lnk_valid <= enq_valid;
    end
  end

  always_ff @(posedge clk) begin
    lnk_queue <= enq_queue;
    lnk_sop   <= enq_meta.sop;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!grant_valid || q_nonempty[grant_queue]);
      assert (!adm_valid || wr_valid);
      assert (!(wr_valid && deq_valid && wr_ptr.bank == deq_ptr.bank));
    end
  end

endmodule
