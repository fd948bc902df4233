// ----------------------------------------------------------------------
// tp_shaper.sv  Token bucket shaper
// ----------------------------------------------------------------------

module tp_shaper
  import aspidiske_pkg::*;
(
  input  logic               clk,
  input  logic               shape_enable,
  input  logic [15:0]        rate,
  input  logic [15:0]        burst,
  // Cell charge, 1 to 32 bytes
  input  logic               charge_valid,
  input  logic [BYTES_W-1:0] charge_bytes,
  output logic               open
);

  // ------------------------------------------------------------------
  // Bucket range
  // ------------------------------------------------------------------

  // A request needs a bucket that is not negative, and at most two packets
  // are open, so no more than two packets of the longest admissible length
  // can be charged once the bucket was last seen non-negative.
  localparam int MAX_PACKET_BYTES = (CELLS - RESERVE_CELLS) * CELL_BYTES;
  localparam int FRACTION_W       = 8;
  localparam int LEVEL_W          = FRACTION_W + 1 + $clog2(2 * MAX_PACKET_BYTES);

  logic signed [LEVEL_W-1:0] level;
  logic signed [LEVEL_W-1:0] cap;
  logic signed [LEVEL_W-1:0] headroom;
  logic signed [LEVEL_W-1:0] charge;
  logic signed [LEVEL_W-1:0] refilled;
  logic signed [LEVEL_W-1:0] capped;
  logic                      full;

  assign cap    = LEVEL_W'({burst, {FRACTION_W{1'b0}}});
  assign charge = charge_valid ? LEVEL_W'({charge_bytes, {FRACTION_W{1'b0}}}) : '0;

  // The cap test compares the old level with cap - rate, so it runs beside
  // the adders instead of after them.
  assign headroom = cap - LEVEL_W'(rate);
  assign full     = (level >= headroom);
  assign refilled = level + LEVEL_W'(rate) - charge;
  assign capped   = cap - charge;

  // ------------------------------------------------------------------
  // Bucket
  // ------------------------------------------------------------------

  // Held full while shaping is off, so the bucket needs no reset and
  // starts full when shaping is turned on.
  always_ff @(posedge clk) begin
    if (!shape_enable) begin
      level <= cap;
    end else begin
      level <= full ? capped : refilled;
    end
  end

  assign open = !shape_enable || !level[LEVEL_W-1];

endmodule
