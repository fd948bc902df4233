// ----------------------------------------------------------------------
// asp_free_lists.sv  Per-bank free lists with prefetch
// ----------------------------------------------------------------------

module asp_free_lists
  import aspidiske_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Allocation, I3
  input  logic               alloc_valid,
  input  logic               avoid_valid,
  input  logic [BANK_W-1:0]  avoid_bank,
  output logic               pop_valid,
  output cell_ptr_t          pop_ptr,

  // Freed cell, R4
  input  logic               push_valid,
  input  cell_ptr_t          push_ptr,

  // Status
  output logic [COUNT_W-1:0] free_count,
  output logic               free_ready
);

  localparam int PREFETCH = 3;
  localparam int MACROS   = BANKS / 2;
  localparam int DEPTH_W  = INDEX_W + 1;
  localparam int SLOT_W   = 3;

  localparam logic [DEPTH_W-1:0] FULL_DEPTH = DEPTH_W'(BANK_CELLS);

  // ------------------------------------------------------------------
  // Per-bank state
  // ------------------------------------------------------------------

  // Each bank's list is a stack of depth cells. The prefetch holds its top
  // and the macro holds slots 0 to depth-1. Slots below the watermark were
  // never written and hold their own index, so no initialization is needed.
  logic [BANKS-1:0][1:0]         count;
  logic [BANKS-1:0]              pending;
  logic [BANKS-1:0]              pending_virgin;
  logic [BANKS-1:0][DEPTH_W-1:0] depth;
  logic [BANKS-1:0][DEPTH_W-1:0] watermark;
  logic [INDEX_W-1:0]            prefetch [BANKS][PREFETCH];

  logic [BANKS-1:0]              available;
  logic [BANKS-1:0]              warm;
  logic [BANKS-1:0]              want_port;
  logic [BANKS-1:0]              port_grant;
  logic [BANKS-1:0]              spill;
  logic [BANKS-1:0]              pop_here;
  logic [BANKS-1:0][INDEX_W-1:0] top_index;
  logic [MACROS-1:0][63:0]       macro_rdata;
  logic [INDEX_W-1:0]            fetched [MACROS];

  // ------------------------------------------------------------------
  // Bank choice, I3
  // ------------------------------------------------------------------

  logic [BANK_W-1:0] best_bank;
  logic [BANKS-1:0]  allowed;
  logic [BANKS-1:0]  rotated;
  logic [BANK_W-1:0] rotated_first;
  logic              rotated_found;
  logic [BANK_W-1:0] chosen_bank;

  always_comb begin
    allowed = available;
    if (avoid_valid) begin
      allowed[avoid_bank] = 1'b0;
    end
  end

  // Fallback in rotating order after the best bank
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      rotated[i] = allowed[BANK_W'(i + 1) + best_bank];
    end
  end

  always_comb begin
    rotated_first = '0;
    rotated_found = 1'b0;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        rotated_first = BANK_W'(i);
        rotated_found = 1'b1;
      end
    end
  end

  assign chosen_bank = allowed[best_bank] ? best_bank : best_bank + rotated_first + BANK_W'(1);
  assign pop_valid   = alloc_valid && (allowed[best_bank] || rotated_found);
  assign pop_ptr     = '{bank: chosen_bank, index: top_index[chosen_bank]};

  for (genvar b = 0; b < BANKS; b++) begin : g_pop
    assign pop_here[b] = pop_valid && chosen_bank == BANK_W'(b);
  end

  // Most free bank, one cycle behind
  logic [BANK_W-1:0]  pair_bank  [4];
  logic [DEPTH_W-1:0] pair_depth [4];
  logic [BANK_W-1:0]  quad_bank  [2];
  logic [DEPTH_W-1:0] quad_depth [2];

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_bank[i]  = depth[2*i+1] > depth[2*i] ? BANK_W'(2*i+1) : BANK_W'(2*i);
    assign pair_depth[i] = depth[2*i+1] > depth[2*i] ? depth[2*i+1] : depth[2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad_bank[i]  = pair_depth[2*i+1] > pair_depth[2*i] ? pair_bank[2*i+1] : pair_bank[2*i];
    assign quad_depth[i] = pair_depth[2*i+1] > pair_depth[2*i] ? pair_depth[2*i+1] : pair_depth[2*i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_bank <= '0;
    end else begin
      best_bank <= quad_depth[1] > quad_depth[0] ? quad_bank[1] : quad_bank[0];
    end
  end

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic [1:0]         occupancy;
    logic               push_here;
    logic               push_keep;
    logic               fill_want;
    logic               virgin;
    logic               fill_issue;
    logic               stack_change;
    logic               prefetch_change;
    logic               stack_clk;
    logic               prefetch_clk;
    logic [1:0]         base;
    logic [1:0]         fill_slot;
    logic [INDEX_W-1:0] arrival;
    logic [INDEX_W-1:0] shifted [PREFETCH];
    logic [INDEX_W-1:0] entry   [PREFETCH];
    logic [DEPTH_W-1:0] depth_reg;
    logic [DEPTH_W-1:0] watermark_reg;

    // Occupancy counts a fill in flight, so it never exceeds the prefetch
    assign occupancy = count[b] + 2'(pending[b]);
    assign push_here = push_valid && push_ptr.bank == BANK_W'(b);
    assign push_keep = push_here && occupancy != 2'(PREFETCH);
    assign spill[b]  = push_here && occupancy == 2'(PREFETCH);

    assign available[b] = count[b] != 2'd0;
    assign warm[b]      = occupancy == 2'(PREFETCH);
    assign top_index[b] = prefetch[b][0];

    // Refill from the stack top
    // The fill decision ignores this cycle's pop, so a refill read and a
    // spill of one bank never meet on one edge.
    assign fill_want    = depth[b] != '0 && 3'(occupancy) + 3'(push_keep) < 3'(PREFETCH);
    assign virgin       = depth[b] == watermark[b];
    assign want_port[b] = fill_want && !virgin;
    assign fill_issue   = fill_want && (virgin || port_grant[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[b] <= 1'b0;
        count[b]   <= 2'd0;
      end else begin
        pending[b] <= fill_issue;
        count[b]   <= count[b] - 2'(pop_here[b]) + 2'(push_keep) + 2'(pending[b]);
      end
    end

    always_ff @(posedge clk) begin
      pending_virgin[b] <= virgin;
    end

    // Stack depth and watermark
    assign stack_change = !rst_n || fill_issue || spill[b];

    clock_gate u_stack_gate (
      .clk         (clk),
      .enable      (stack_change),
      .test_enable (scan_en),
      .gated_clk   (stack_clk)
    );

    always_ff @(posedge stack_clk) begin
      if (!rst_n) begin
        depth_reg     <= FULL_DEPTH;
        watermark_reg <= FULL_DEPTH;
      end else if (fill_issue) begin
        depth_reg <= depth_reg - DEPTH_W'(1);
        if (virgin) begin
          watermark_reg <= depth_reg - DEPTH_W'(1);
        end
      end else if (spill[b]) begin
        depth_reg <= depth_reg + DEPTH_W'(1);
      end
    end

    assign depth[b]     = depth_reg;
    assign watermark[b] = watermark_reg;

    // Fill data, one cycle after the issue; depth then names its slot
    assign arrival = pending_virgin[b] ? depth[b][INDEX_W-1:0] : fetched[b / 2];

    // Prefetch: pop from entry 0, then the push and the fill behind the rest
    assign base      = count[b] - 2'(pop_here[b]);
    assign fill_slot = base + 2'(push_keep);

    for (genvar i = 0; i < PREFETCH; i++) begin : g_shift
      if (i < PREFETCH - 1) begin : g_inner
        assign shifted[i] = pop_here[b] ? prefetch[b][i+1] : prefetch[b][i];
      end else begin : g_last
        assign shifted[i] = prefetch[b][i];
      end
    end

    assign prefetch_change = pop_here[b] || push_keep || pending[b];

    clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (prefetch_change),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      for (int i = 0; i < PREFETCH; i++) begin
        if (push_keep && base == 2'(i)) begin
          entry[i] <= push_ptr.index;
        end else if (pending[b] && fill_slot == 2'(i)) begin
          entry[i] <= arrival;
        end else begin
          entry[i] <= shifted[i];
        end
      end
    end

    for (genvar i = 0; i < PREFETCH; i++) begin : g_entry
      assign prefetch[b][i] = entry[i];
    end

  end

  // ------------------------------------------------------------------
  // Macros, two banks each
  // ------------------------------------------------------------------

  for (genvar k = 0; k < MACROS; k++) begin : g_macro

    logic               read_odd;
    logic               write_odd;
    logic               ren;
    logic               wen;
    logic [INDEX_W-1:0] read_depth;
    logic [INDEX_W-SLOT_W-1:0] read_line;
    logic [INDEX_W-1:0] write_slot;
    logic [5:0]         raddr;
    logic [5:0]         waddr;
    logic [63:0]        wdata;
    logic [63:0]        wmask;
    logic               fetch_odd;
    logic [SLOT_W-1:0]  fetch_lane;
    logic               read_clk;
    logic               write_clk;

    // Even bank first on the read port
    assign port_grant[2*k]   = want_port[2*k];
    assign port_grant[2*k+1] = want_port[2*k+1] && !want_port[2*k];

    assign read_odd   = port_grant[2*k+1];
    assign ren        = port_grant[2*k] || port_grant[2*k+1];
    assign read_depth = read_odd ? depth[2*k+1][INDEX_W-1:0] : depth[2*k][INDEX_W-1:0];
    assign read_line  = read_depth[INDEX_W-1:SLOT_W] - (INDEX_W-SLOT_W)'(read_depth[SLOT_W-1:0] == '0);
    assign raddr      = {read_odd, read_line};

    assign write_odd  = spill[2*k+1];
    assign wen        = spill[2*k] || spill[2*k+1];
    assign write_slot = write_odd ? depth[2*k+1][INDEX_W-1:0] : depth[2*k][INDEX_W-1:0];
    assign waddr      = {write_odd, write_slot[INDEX_W-1:SLOT_W]};
    assign wdata      = {8{push_ptr.index}};

    for (genvar s = 0; s < 8; s++) begin : g_lane
      assign wmask[INDEX_W*s +: INDEX_W] = {INDEX_W{write_slot[SLOT_W-1:0] == SLOT_W'(s)}};
    end

    // Read data lane, from the bank whose refill is in flight
    assign fetch_odd  = pending[2*k+1] && !pending_virgin[2*k+1];
    assign fetch_lane = fetch_odd ? depth[2*k+1][SLOT_W-1:0] : depth[2*k][SLOT_W-1:0];
    assign fetched[k] = macro_rdata[k][INDEX_W * fetch_lane +: INDEX_W];

    // Macro clocks
    clock_gate u_read_clock_gate (
      .clk         (clk),
      .enable      (ren),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    clock_gate u_write_clock_gate (
      .clk         (clk),
      .enable      (wen),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    free_ram u_free_ram (
      .rclk  (read_clk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (macro_rdata[k]),
      .wclk  (write_clk),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata),
      .wmask (wmask)
    );

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(ren && wen && raddr == waddr));
      end
    end

  end

  // ------------------------------------------------------------------
  // Free count and ready
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(CELLS);
      free_ready <= 1'b0;
    end else begin
      free_count <= free_count - COUNT_W'(pop_valid) + COUNT_W'(push_valid);
      free_ready <= free_ready || &warm;
    end
  end

endmodule
