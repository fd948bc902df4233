// ----------------------------------------------------------------------
// asp_flow_table.sv  Flow drop flags with same-hash bypass
// ----------------------------------------------------------------------

module asp_flow_table
  import aspidiske_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,

  // Lookup, I1
  input  logic [HASH_W-1:0] read_hash,
  output logic              read_flag,

  // Update, I3 registers
  input  logic              write_valid,
  input  logic [HASH_W-1:0] write_hash,
  input  logic              write_flag
);

  localparam int COLUMNS  = 32;
  localparam int COLUMN_W = $clog2(COLUMNS);
  localparam int ROWS     = FLOWS / COLUMNS;
  localparam int ROW_W    = HASH_W - COLUMN_W;

  logic [COLUMNS-1:0] flags [ROWS];
  logic [COLUMNS-1:0] read_row;
  logic               write_hit;

  // ------------------------------------------------------------------
  // Lookup
  // ------------------------------------------------------------------

  assign read_row  = flags[read_hash[HASH_W-1:COLUMN_W]];
  assign write_hit = write_valid & (write_hash == read_hash);

  // A write lands on the same edge that registers this lookup, so it is
  // forwarded to keep the flag current for a packet right behind it.
  assign read_flag = write_hit ? write_flag : read_row[read_hash[COLUMN_W-1:0]];

  // ------------------------------------------------------------------
  // Rows of 32 flags, one clock gate each
  // ------------------------------------------------------------------

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic               row_write;
    logic               row_clk;
    logic [COLUMNS-1:0] row_flags;

    assign row_write = write_valid & (write_hash[HASH_W-1:COLUMN_W] == ROW_W'(row));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | clear | row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Clear wins over a write on the same edge
    always_ff @(posedge row_clk) begin
      if (!rst_n || clear) begin
        row_flags <= '0;
      end else if (row_write) begin
        row_flags[write_hash[COLUMN_W-1:0]] <= write_flag;
      end
    end

    assign flags[row] = row_flags;
  end

endmodule
