// ----------------------------------------------------------------------
// tp_axis.sv  AXI4-Stream master and frame closing
// ----------------------------------------------------------------------

module tp_axis
  import aspidiske_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_pin_n,

  // Words from the crossing FIFO
  input  logic                 word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic [2:0]           word_keep,
  input  logic                 word_last,
  input  logic                 word_user,
  output logic                 word_ready,
  output logic                 beat_done,

  // Frame closing for a realignment
  input  logic                 close,
  output logic                 closed,

  // AXI4-Stream master
  output logic [WORD_BITS-1:0] tx_tdata,
  output logic [KEEP_W-1:0]    tx_tkeep,
  output logic                 tx_tlast,
  output logic                 tx_tuser,
  output logic                 tx_tvalid,
  input  logic                 tx_tready
);

  logic beat_valid;
  logic in_frame;
  logic accept;
  logic take;
  logic close_beat;

  assign accept     = beat_valid && tx_tready;
  assign word_ready = !beat_valid || tx_tready;
  assign take       = word_valid && word_ready;
  assign close_beat = close && !beat_valid && in_frame;
  assign closed     = close && !beat_valid && !in_frame;

  // Closing beats carry no bytes, so a beat with any tkeep bit is data
  assign beat_done  = accept && tx_tkeep != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      in_frame   <= 1'b0;
      tx_tkeep   <= '0;
      tx_tlast   <= 1'b0;
      tx_tuser   <= 1'b0;
    end else begin
      beat_valid <= take || close_beat || (beat_valid && !tx_tready);

      if (accept) begin
        in_frame <= !tx_tlast;
      end

      if (take) begin
        tx_tkeep <= KEEP_W'(8'hFF >> (3'd0 - word_keep));
        tx_tlast <= word_last;
        tx_tuser <= word_user;
      end else if (close_beat) begin
        tx_tkeep <= '0;
        tx_tlast <= 1'b1;
        tx_tuser <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tx_tdata <= word_data;
    end
  end

  // Drops with the raw reset pin, so that no beat completes on the
  // reset's first edge, and stays low with the synchronized reset, which
  // falls with the pin and rises two edges after it. After a pulse that
  // spans no edge the pin is high again before any edge has cleared
  // beat_valid, while the synchronized reset still holds it.
  assign tx_tvalid = beat_valid && rst_pin_n && rst_n;

endmodule
