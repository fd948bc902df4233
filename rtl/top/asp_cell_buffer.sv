// ----------------------------------------------------------------------
// asp_cell_buffer.sv  Cell buffer banks, write steering, read tree
// ----------------------------------------------------------------------

module asp_cell_buffer
  import aspidiske_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Write, I2 data and I3 pointer
  input  logic [CELL_BITS-1:0]  adm_data,
  input  logic                  wr_valid,
  input  cell_ptr_t             wr_ptr,

  // Read, R1 registers
  input  logic                  deq_valid,
  input  logic [Q_W-1:0]        deq_queue,
  input  cell_ptr_t             deq_ptr,
  input  cell_meta_t            deq_meta,

  // Cell towards the ports, R5 registers
  output logic [PORTS-1:0]      cell_valid,
  output logic [CELL_BITS-1:0]  cell_data,
  output logic [LQ_W-1:0]       cell_queue,
  output cell_meta_t            cell_meta
);

  // --------------------------------------------------------------------
  // Bank row registers, end of I3 and R2
  // --------------------------------------------------------------------

  logic [BANKS-1:0]                write_select;
  logic [BANKS-1:0]                read_select;
  logic [BANKS-1:0]                bank_ce;
  logic [BANKS-1:0]                bank_we;
  logic [BANKS-1:0][INDEX_W-1:0]   bank_addr;
  logic [BANKS-1:0][CELL_BITS-1:0] bank_wdata;
  logic [BANKS-1:0][CELL_BITS-1:0] bank_rdata;
  logic [BANKS-1:0]                bank_read_r3;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_select[b] = wr_valid && (wr_ptr.bank == BANK_W'(b));
      read_select[b]  = deq_valid && (deq_ptr.bank == BANK_W'(b));
    end
  end

  // The write bank is chosen against the read that shares its edge
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_select & read_select) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce      <= '0;
      bank_we      <= '0;
      bank_read_r3 <= '0;
    end else begin
      bank_ce      <= write_select | read_select;
      bank_we      <= write_select;
      bank_read_r3 <= bank_ce & ~bank_we;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic address_load;
    logic address_clk;
    logic write_clk;
    logic bank_clk;

    // Address, held while idle because the macro reads it only under ce
    assign address_load = write_select[b] | read_select[b];

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_addr[b] <= write_select[b] ? wr_ptr.index : deq_ptr.index;
    end

    // Write data, one copy beside each bank
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_select[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      bank_wdata[b] <= adm_data;
    end

    // Macro clock
    clock_gate u_bank_clock_gate (
      .clk         (clk),
      .enable      (bank_ce[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    bank_ram u_bank (
      .clk   (bank_clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------
  // Read tree, R4 at the centre
  // --------------------------------------------------------------------

  logic                 valid_r3;
  logic [CELL_BITS-1:0] tree_data;
  logic [CELL_BITS-1:0] data_r4;
  logic                 tree_clk;
  logic                 output_clk;

  assign valid_r3 = |bank_read_r3;

  // Banks not read this cycle drive stale data or X, which the AND with a
  // low select removes
  always_comb begin
    tree_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      tree_data = tree_data | (bank_rdata[b] & {CELL_BITS{bank_read_r3[b]}});
    end
  end

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (valid_r3),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    data_r4 <= tree_data;
  end

  // --------------------------------------------------------------------
  // Cell tag pipeline, R2 to R5
  // --------------------------------------------------------------------

  logic             valid_r4;
  logic [Q_W-1:0]   queue_r2;
  logic [Q_W-1:0]   queue_r3;
  logic [Q_W-1:0]   queue_r4;
  cell_meta_t       meta_r2;
  cell_meta_t       meta_r3;
  cell_meta_t       meta_r4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r4   <= 1'b0;
      cell_valid <= '0;
    end else begin
      valid_r4 <= valid_r3;
      for (int p = 0; p < PORTS; p++) begin
        cell_valid[p] <= valid_r4 && (queue_r4[Q_W-1:LQ_W] == (Q_W-LQ_W)'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_r2   <= deq_queue;
    queue_r3   <= queue_r2;
    queue_r4   <= queue_r3;
    meta_r2    <= deq_meta;
    meta_r3    <= meta_r2;
    meta_r4    <= meta_r3;
    cell_queue <= queue_r4[LQ_W-1:0];
    cell_meta  <= meta_r4;
  end

  // --------------------------------------------------------------------
  // Cell data near the ports, R5
  // --------------------------------------------------------------------

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_r4),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cell_data <= data_r4;
  end

endmodule
