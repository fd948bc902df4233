// ----------------------------------------------------------------------
// asp_link_store.sv  Link macros with one-word write buffers
// ----------------------------------------------------------------------

module asp_link_store
  import aspidiske_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read, at the end of this cycle
  input  logic        rd_valid,
  input  cell_ptr_t   rd_ptr,

  // Entry of the previous cycle's read
  output cell_ptr_t   rd_next,
  output cell_meta_t  rd_meta,

  // Write, at the end of this cycle
  input  logic        wr_valid,
  input  cell_ptr_t   wr_ptr,
  input  cell_ptr_t   wr_next,
  input  cell_meta_t  wr_meta
);

  localparam int WORD_W  = INDEX_W - 1;
  localparam int ENTRY_W = PTR_W + $bits(cell_meta_t);
  localparam int SPARE_W = 32 - ENTRY_W;

  // ------------------------------------------------------------------
  // Read address, registered for the data cycle
  // ------------------------------------------------------------------

  logic [BANK_W-1:0] read_bank;
  logic [WORD_W-1:0] read_word;
  logic              read_half;

  always_ff @(posedge clk) begin
    read_bank <= rd_ptr.bank;
    read_word <= rd_ptr.index[INDEX_W-1:1];
    read_half <= rd_ptr.index[0];
  end

  // ------------------------------------------------------------------
  // Write and read words
  // ------------------------------------------------------------------

  logic [WORD_W-1:0]  write_word;
  logic [WORD_W-1:0]  fetch_word;
  logic [1:0]         write_half;
  logic [ENTRY_W-1:0] write_entry;
  logic [ENTRY_W-1:0] bank_entry [BANKS];

  assign write_word  = wr_ptr.index[INDEX_W-1:1];
  assign fetch_word  = rd_ptr.index[INDEX_W-1:1];
  assign write_half  = wr_ptr.index[0] ? 2'b10 : 2'b01;
  assign write_entry = {wr_meta, wr_next};

  // ------------------------------------------------------------------
  // One macro per bank
  // ------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic               read_here;
    logic               write_here;
    logic               write_hits_read;
    logic               buffer_hits_read;
    logic               write_joins;
    logic               port_direct;
    logic               port_buffer;
    logic               port_wen;
    logic [WORD_W-1:0]  port_addr;
    logic [63:0]        port_data;
    logic [1:0]         port_half;
    logic [63:0]        port_mask;
    logic [ENTRY_W-1:0] merged_entry [2];
    logic [1:0]         merged_half;
    logic               buffer_load;
    logic               buffer_valid;
    logic [WORD_W-1:0]  buffer_word;
    logic [ENTRY_W-1:0] buffer_entry [2];
    logic [1:0]         buffer_half;
    logic [1:0]         half_load;
    logic [1:0]         half_clk;
    logic               bypass;
    logic [63:0]        macro_rdata;
    logic               read_clock_enable;
    logic               write_clock_enable;
    logic               read_clk;
    logic               write_clk;
    logic [ENTRY_W-1:0] macro_entry  [2];
    logic [SPARE_W-1:0] unused_spare [2];

    assign read_here        = rd_valid && rd_ptr.bank == BANK_W'(b);
    assign write_here       = wr_valid && wr_ptr.bank == BANK_W'(b);
    assign write_joins      = write_here && buffer_valid && buffer_word == write_word;
    assign write_hits_read  = write_here && read_here && fetch_word == write_word;
    assign buffer_hits_read = buffer_valid && read_here && fetch_word == buffer_word;

    // Buffer with this cycle's write folded in
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign merged_half[h]  = buffer_half[h] || (write_joins && write_half[h]);
      assign merged_entry[h] = (write_joins && write_half[h]) ? write_entry : buffer_entry[h];

      assign port_data[32*h +: 32] = {{SPARE_W{1'b0}}, port_direct ? write_entry : merged_entry[h]};
      assign port_mask[32*h +: 32] = {32{port_half[h]}};

      assign {unused_spare[h], macro_entry[h]} = macro_rdata[32*h +: 32];
    end

    // Write port
    // A write whose word is read on this edge goes to the buffer, and the
    // buffer goes out on the first edge whose read misses its word.
    assign port_direct = write_here && !write_joins && !write_hits_read;
    assign port_buffer = buffer_valid && !buffer_hits_read && !port_direct;
    assign port_wen    = port_direct || port_buffer;
    assign port_addr   = port_direct ? write_word : buffer_word;
    assign port_half   = port_direct ? write_half : merged_half;

    // Buffer
    assign buffer_load = write_hits_read;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid <= 1'b0;
      end else begin
        buffer_valid <= buffer_load || (buffer_valid && !port_buffer);
      end
    end

    always_ff @(posedge clk) begin
      if (buffer_load) begin
        buffer_word <= write_word;
        buffer_half <= write_joins ? merged_half : write_half;
      end
    end

    // Only the written half loads. The other half keeps its entry for a
    // merge, or is stale and masked off by buffer_half.
    for (genvar h = 0; h < 2; h++) begin : g_store
      assign half_load[h] = buffer_load && write_half[h];

      // The gate opens for every write of this half, so that the pointer
      // chase, which decides buffer_load, never reaches the gate enable.
      clock_gate u_half_gate (
        .clk         (clk),
        .enable      (write_here && write_half[h]),
        .test_enable (scan_en),
        .gated_clk   (half_clk[h])
      );

      logic [ENTRY_W-1:0] stored;

      always_ff @(posedge half_clk[h]) begin
        if (half_load[h]) begin
          stored <= write_entry;
        end
      end

      assign buffer_entry[h] = stored;
    end

    // read_here follows the previous read's data, so the read gate's
    // enable closes the pointer chase 65 to 90 ps before the macro's own
    // read enable. The write gate opens on any write or held entry of this
    // bank, so that the chase, which decides port_wen, stays off its
    // enable. The macro's wen pin still selects the access.
    assign read_clock_enable  = read_here;
    assign write_clock_enable = write_here || buffer_valid;

    clock_gate u_read_clock_gate (
      .clk         (clk),
      .enable      (read_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    clock_gate u_write_clock_gate (
      .clk         (clk),
      .enable      (write_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    // Macro
    link_ram u_link_ram (
      .rclk  (read_clk),
      .ren   (read_here),
      .raddr (fetch_word),
      .rdata (macro_rdata),
      .wclk  (write_clk),
      .wen   (port_wen),
      .waddr (port_addr),
      .wdata (port_data),
      .wmask (port_mask)
    );

    // Buffered entries replace the macro's. The buffer is read after the
    // edge of the macro read, so an entry written on that same edge (an
    // enqueue behind the cell being dequeued) is returned as well.
    assign bypass = buffer_valid && buffer_word == read_word && buffer_half[read_half];

    assign bank_entry[b] = bypass ? buffer_entry[read_half] : macro_entry[read_half];

    // Same-word access check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(port_wen && read_here && port_addr == fetch_word));
      end
    end

  end

  // ------------------------------------------------------------------
  // Read entry
  // ------------------------------------------------------------------

  assign {rd_meta, rd_next} = bank_entry[read_bank];

endmodule
