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

  // Thresholds saturate at 4,096, above any queue length
  localparam int THRESHOLD_W = COUNT_W + 1;
  localparam int SHIFT_W     = COUNT_W + 15;
  localparam int SCALED_W    = SHIFT_W - 8;

  // free * 2^e is taken as (free << (e + 8)) >> 8. Flipping the sign bit
  // gives e + 8, so one left shifter serves both signs with no negation.
  function automatic logic [THRESHOLD_W-1:0] threshold_of(
    input logic [COUNT_W-1:0] free,
    input logic [3:0]         exponent
  );
    logic [SCALED_W-1:0] scaled;
    scaled = SCALED_W'((SHIFT_W'(free) << {~exponent[3], exponent[2:0]}) >> 8);
    if (|scaled[SCALED_W-1:COUNT_W]) begin
      return {1'b1, {COUNT_W{1'b0}}};
    end
    return {1'b0, scaled[COUNT_W-1:0]};
  endfunction

  // ------------------------------------------------------------------
  // I0: pin registers and packet framing
  // ------------------------------------------------------------------

  logic                 ready_q;
  logic                 take;
  logic                 expect_first;
  logic                 i0_valid;
  logic                 i0_first;
  logic                 i0_eop;
  logic [BYTES_W-1:0]   i0_bytes;
  logic [CELL_BITS-1:0] i0_data;
  logic                 i0_data_clk;
  logic [Q_W-1:0]       i0_queue;
  logic [HASH_W-1:0]    i0_hash;

  // The raw reset pin drops ready at once, so no cell is taken on the
  // first edge of a reset while the synchronized reset clears I0. The
  // synchronized reset, which falls with the pin and rises two edges
  // after it, keeps ready low after a pulse that spans no edge, until
  // an edge has cleared ready_q.
  assign ing_ready = ready_q & core_rst_n & rst_n;
  assign take      = ing_valid & ing_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      expect_first <= 1'b1;
      i0_valid     <= 1'b0;
    end else begin
      ready_q  <= free_ready;
      i0_valid <= take;
      if (take) begin
        expect_first <= ing_eop;
      end
    end
  end

  // Cell fields load every cycle and are read only under i0_valid
  always_ff @(posedge clk) begin
    i0_first <= expect_first;
    i0_eop   <= ing_eop;
    i0_bytes <= ing_bytes;
  end

  // The data gate opens on ing_valid alone. ing_ready carries the raw
  // reset pin, which must not reach a clock gate.
  clock_gate u_i0_data_gate (
    .clk         (clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (i0_data_clk)
  );

  always_ff @(posedge i0_data_clk) begin
    i0_data <= ing_data;
  end

  // Queue and hash of the packet, from its first cell only. The load
  // leaves out the reset gates of ing_ready, which are no data of these
  // registers: a first cell offered in reset loads them, and is read
  // only under i0_valid, which the reset clears.
  always_ff @(posedge clk) begin
    if (ing_valid && ready_q && expect_first) begin
      i0_queue <= ing_queue;
      i0_hash  <= ing_hash;
    end
  end

  // Framing follows ing_eop, and ing_sop is only checked
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (ing_sop == expect_first);
    end
  end

  // ------------------------------------------------------------------
  // I1: lookups and precomputed compare inputs
  // ------------------------------------------------------------------

  logic                   flag_write;
  logic [HASH_W-1:0]      flag_hash;
  logic                   flag_value;
  logic                   table_flag;

  logic [COUNT_W-1:0]     length_now;
  logic [3:0]             exponent;
  logic                   dequeue_same;
  logic [COUNT_W-1:0]     free_now;
  logic [COUNT_W-1:0]     free_less;
  logic [COUNT_W-1:0]     max_effective;
  logic [THRESHOLD_W-1:0] reserve_need;
  logic [COUNT_W-1:0]     cells_remaining;
  logic [COUNT_W-1:0]     cells_left;

  logic                   i1_valid;
  logic                   i1_first;
  logic                   i1_eop;
  logic [BYTES_W-1:0]     i1_bytes;
  logic [CELL_BITS-1:0]   i1_data;
  logic                   i1_data_clk;
  logic [Q_W-1:0]         i1_queue;
  logic [HASH_W-1:0]      i1_hash;
  logic                   i1_at_max;
  logic                   i1_flag;
  logic                   i1_same_queue;
  logic                   i1_same_hash;
  logic [COUNT_W-1:0]     i1_length;
  logic [COUNT_W-1:0]     i1_length_plus;
  logic [THRESHOLD_W-1:0] i1_threshold;
  logic [THRESHOLD_W-1:0] i1_threshold_less;
  logic                   i1_reserve;
  logic                   i1_reserve_less;

  asp_flow_table u_flow_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (flow_clear),
    .read_hash   (i0_hash),
    .read_flag   (table_flag),
    .write_valid (flag_write),
    .write_hash  (flag_hash),
    .write_flag  (flag_value)
  );

  // Queue state
  assign length_now   = queue_len[i0_queue];
  assign exponent     = queue_exp[i0_queue];
  assign dequeue_same = deq_valid & (deq_queue == i0_queue);

  // Free cells less the one in the adm registers
  assign free_now  = free_count - COUNT_W'(adm_valid);
  assign free_less = free_now - 1'b1;

  // Reserve and truncation point, sampled on the first cell
  assign max_effective   = (max_cells == '0) ? COUNT_W'(1) : max_cells;
  assign reserve_need    = THRESHOLD_W'(max_effective) + THRESHOLD_W'(RESERVE_CELLS);
  assign cells_remaining = i0_first ? max_effective : cells_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= i0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (i0_valid) begin
      cells_left <= cells_remaining - 1'b1;
    end
  end

  // Cell data
  clock_gate u_i1_data_gate (
    .clk         (clk),
    .enable      (i0_valid),
    .test_enable (scan_en),
    .gated_clk   (i1_data_clk)
  );

  always_ff @(posedge i1_data_clk) begin
    i1_data <= i0_data;
  end

  // Lengths and thresholds come in two versions, with and without the
  // cell now in I2, whose decision is not known until the next cycle.
  // The length already counts a dequeue of this queue in this cycle.
  always_ff @(posedge clk) begin
    i1_first          <= i0_first;
    i1_eop            <= i0_eop;
    i1_bytes          <= (i0_bytes == '0) ? BYTES_W'(CELL_BYTES) : i0_bytes;
    i1_queue          <= i0_queue;
    i1_hash           <= i0_hash;
    i1_at_max         <= (cells_remaining == COUNT_W'(1));
    i1_flag           <= flow_enable & table_flag;
    i1_same_queue     <= (i0_queue == i1_queue);
    i1_same_hash      <= (i0_hash == i1_hash);
    i1_length         <= dequeue_same ? length_now - 1'b1 : length_now;
    i1_length_plus    <= dequeue_same ? length_now : length_now + 1'b1;
    i1_threshold      <= threshold_of(free_now, exponent);
    i1_threshold_less <= threshold_of(free_less, exponent);
    i1_reserve        <= (THRESHOLD_W'(free_now) >= reserve_need);
    i1_reserve_less   <= (THRESHOLD_W'(free_now) > reserve_need);
  end

  // ------------------------------------------------------------------
  // I2: keep decision and queue lengths
  // ------------------------------------------------------------------

  logic                   ahead_same_queue;
  logic                   resume_alone;
  logic                   resume_same;
  logic                   threshold_alone;
  logic                   threshold_behind;
  logic                   threshold_same;
  logic                   below_resume;
  logic                   below_threshold;
  logic                   reserve_ok;
  logic                   flag;
  logic                   keep_first;
  logic                   packet_keep;
  logic                   keep;
  logic                   cut;
  logic                   i2_valid;
  logic                   adm_data_clk;

  // The cell one ahead is in the adm registers now. Its length update,
  // free-list pop and flag write all landed after this cell's lookups.
  // Every case is compared in parallel and adm_valid selects single bits,
  // which keeps it off the front of the admission loop.
  assign ahead_same_queue = adm_valid & i1_same_queue;

  assign resume_alone     = i1_length < resume_mark;
  assign resume_same      = i1_length_plus < resume_mark;
  assign threshold_alone  = THRESHOLD_W'(i1_length) < i1_threshold;
  assign threshold_behind = THRESHOLD_W'(i1_length) < i1_threshold_less;
  assign threshold_same   = THRESHOLD_W'(i1_length_plus) < i1_threshold_less;

  assign below_resume    = ahead_same_queue ? resume_same : resume_alone;
  assign below_threshold = ahead_same_queue ? threshold_same :
                           adm_valid        ? threshold_behind :
                                              threshold_alone;
  assign reserve_ok      = adm_valid ? i1_reserve_less : i1_reserve;
  assign flag            = (i1_same_hash & flag_write) ? flag_value : i1_flag;

  // Decision on the first cell, which later cells follow
  assign keep_first = (!flag | below_resume) & below_threshold & reserve_ok;
  assign keep       = i1_first ? keep_first : packet_keep;
  assign cut        = keep & i1_at_max & !i1_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_keep <= 1'b0;
      adm_valid   <= 1'b0;
      i2_valid    <= 1'b0;
      flag_write  <= 1'b0;
    end else begin
      adm_valid  <= i1_valid & keep;
      i2_valid   <= i1_valid;
      flag_write <= flow_enable & i1_valid & (i1_first | cut);
      if (i1_valid) begin
        packet_keep <= keep & !cut;
      end
    end
  end

  always_ff @(posedge clk) begin
    adm_queue      <= i1_queue;
    adm_meta.bytes <= i1_bytes;
    adm_meta.sop   <= i1_first;
    adm_meta.eop   <= i1_eop | cut;
    adm_meta.trunc <= cut;
    flag_hash      <= i1_hash;
    flag_value     <= !keep | cut;
  end

  // Cell data
  clock_gate u_adm_data_gate (
    .clk         (clk),
    .enable      (i1_valid),
    .test_enable (scan_en),
    .gated_clk   (adm_data_clk)
  );

  always_ff @(posedge adm_data_clk) begin
    adm_data <= i1_data;
  end

  // Admission loop: each queue counts itself up on a kept cell and down
  // on a dequeue, so the decision only selects the next value.
  for (genvar n = 0; n < QUEUES; n++) begin : g_queue
    logic               present;
    logic               grow;
    logic               shrink;
    logic               length_clk;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_grown;
    logic [COUNT_W-1:0] count_held;

    // Both outcomes are formed from the dequeue alone, so the decision
    // only drives the last multiplexer.
    assign shrink      = deq_valid & (deq_queue == Q_W'(n));
    assign count_grown = shrink ? count : count + 1'b1;
    assign count_held  = shrink ? count - 1'b1 : count;
    assign present     = i1_valid & (i1_queue == Q_W'(n));
    assign grow        = present & keep;

    // The gate opens for any cell of this queue in I2, kept or not, so
    // the decision does not reach the gate enable. A dropped cell loads
    // the held count.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | present | shrink),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= grow ? count_grown : count_held;
      end
    end

    assign queue_len[n] = count;
  end

  // ------------------------------------------------------------------
  // I3: drop notification and counter
  // ------------------------------------------------------------------

  logic packet_dropped;

  assign packet_dropped = i2_valid & adm_meta.sop & !adm_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid  <= 1'b0;
      admit_drops <= '0;
    end else begin
      drop_valid <= i2_valid & !adm_valid;
      if (packet_dropped) begin
        admit_drops <= admit_drops + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    drop_queue  <= adm_queue;
    drop_bytes  <= adm_meta.bytes;
    drop_packet <= packet_dropped;
  end

endmodule
