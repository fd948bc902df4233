// ----------------------------------------------------------------------
// tp_gearbox.sv  256-to-64 gearbox into the crossing FIFO
// ----------------------------------------------------------------------

module tp_gearbox
  import aspidiske_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tool_rst_n,

  // Head cell of the input buffer
  input  logic                 head_valid,
  input  logic [CELL_BITS-1:0] head_data,
  input  logic [LQ_W-1:0]      head_queue,
  input  logic [BYTES_W-1:0]   head_bytes,
  input  logic                 head_eop,
  input  logic                 head_trunc,
  output logic                 head_pop,
  output logic                 head_take,

  // FIFO write, registered
  input  logic                 wr_ready,
  output logic                 wr_valid,
  output logic [WORD_BITS-1:0] wr_data,
  output logic [2:0]           wr_keep,
  output logic                 wr_last,
  output logic                 wr_user,
  output logic                 wr_end,
  output logic [LQ_W-1:0]      wr_queue
);

  localparam int WORDS  = CELL_BITS / WORD_BITS;
  localparam int WORD_W = $clog2(WORDS);

  logic [WORD_W-1:0] word;
  logic [WORD_W-1:0] final_word;
  logic              at_end;
  logic              issue;

  // A packet's last cell carries ceil(bytes / 8) words. A byte count of
  // 0 stands for 32 and wraps to the fourth word here.
  assign final_word = head_eop ? WORD_W'((head_bytes - BYTES_W'(1)) >> 3) : WORD_W'(WORDS - 1);
  assign at_end     = word == final_word;
  assign issue      = head_valid && wr_ready;
  assign head_pop   = issue && at_end;
  assign head_take  = issue;

  always_ff @(posedge clk) begin
    if (!rst_n || !tool_rst_n) begin
      word <= '0;
    end else if (issue) begin
      word <= at_end ? '0 : word + WORD_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    wr_data  <= head_data[word*WORD_BITS +: WORD_BITS];
    wr_keep  <= at_end ? head_bytes[2:0] : 3'd0;
    wr_last  <= at_end && head_eop;
    wr_user  <= at_end && head_eop && head_trunc;
    wr_end   <= at_end;
    wr_queue <= head_queue;
  end

endmodule
