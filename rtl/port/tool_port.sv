// ----------------------------------------------------------------------
// tool_port.sv  Tool port partition
// ----------------------------------------------------------------------

module tool_port
  import aspidiske_pkg::*;
(
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  tool_clk,
  input  logic                  tool_rst_n,

  // Test
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORT_CHAINS-1:0] scan_in,
  output logic [SCAN_PORT_CHAINS-1:0] scan_out,

  // Enqueue and drop notifications, core_clk
  input  logic                  enq_valid,
  input  logic [LQ_W-1:0]       enq_queue,
  input  logic                  enq_sop,
  input  logic                  drop_valid,
  input  logic [LQ_W-1:0]       drop_queue,
  input  logic [BYTES_W-1:0]    drop_bytes,
  input  logic                  drop_packet,

  // Packet requests and credits, core_clk
  output logic                  deq_req_valid,
  output logic [LQ_W-1:0]       deq_req_queue,
  output logic                  deq_credit,

  // Cells, core_clk
  input  logic                  cell_valid,
  input  logic [CELL_BITS-1:0]  cell_data,
  input  logic [LQ_W-1:0]       cell_queue,
  input  logic [BYTES_W-1:0]    cell_bytes,
  input  logic                  cell_sop,
  input  logic                  cell_eop,
  input  logic                  cell_trunc,

  // Register bus, core_clk
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_strb,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err,

  // AXI4-Stream master, tool_clk
  output logic [WORD_BITS-1:0]  tx_tdata,
  output logic [KEEP_W-1:0]     tx_tkeep,
  output logic                  tx_tlast,
  output logic                  tx_tuser,
  output logic                  tx_tvalid,
  input  logic                  tx_tready
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // The core side of the crossing FIFO also follows the tool reset, so
  // tool_rst_n gets a second synchronizer on core_clk.

  logic core_rst_sync_n;
  logic tool_rst_sync_n;
  logic tool_rst_core_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_tool_reset (
    .clk       (tool_clk),
    .rst_n_in  (tool_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tool_rst_sync_n)
  );

  reset_sync u_tool_reset_core (
    .clk       (core_clk),
    .rst_n_in  (tool_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tool_rst_core_n)
  );

  // The tool side closes its frame after a core reset, so core_rst_n also
  // gets a synchronizer on tool_clk.
  logic core_rst_tool_n;

  reset_sync u_core_reset_tool (
    .clk       (tool_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_tool_n)
  );

  // The synchronized resets assert with their pins, at any phase of the
  // clock. Registers that take a reset as data, rather than being cleared
  // by it, read these copies, which assert on an edge, so that no single
  // edge can catch the reset in some of them and not in others.
  logic core_rst_data_n;
  logic core_rst_tool_data_n;

  reset_data u_core_reset_data (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .rst_n_out (core_rst_data_n)
  );

  reset_data u_core_reset_tool_data (
    .clk       (tool_clk),
    .rst_n_in  (core_rst_tool_n),
    .rst_n_out (core_rst_tool_data_n)
  );

  // Events and flow control that read the FIFO's realignment state must
  // not run before that state has taken core_rst_data_n, which can fall
  // two or three edges after the synchronized reset. They are held by a
  // second synchronizer behind it, low from the pin's fall until two
  // edges after core_rst_sync_n rises, however core_rst_data_n caught it.
  logic core_rst_held_n;

  reset_sync u_core_reset_held (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_held_n)
  );

  // Chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // ------------------------------------------------------------------
  // Input buffer
  // ------------------------------------------------------------------

  logic                 arr_valid;
  logic [LQ_W-1:0]      arr_queue;
  logic [BYTES_W-1:0]   arr_bytes;
  logic                 arr_eop;
  logic                 head_valid;
  logic [CELL_BITS-1:0] head_data;
  logic [LQ_W-1:0]      head_queue;
  logic [BYTES_W-1:0]   head_bytes;
  logic                 head_eop;
  logic                 head_trunc;
  logic                 head_pop;
  logic                 head_take;
  logic                 lost_busy;
  logic                 discard_valid;
  logic [LQ_W-1:0]      discard_queue;
  logic [BYTES_W-1:0]   discard_bytes;
  logic                 discard_packet;

  tp_inbuf u_inbuf (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .tool_rst_n  (tool_rst_core_n),
    .scan_en     (scan_en),
    .cell_valid  (cell_valid),
    .cell_data   (cell_data),
    .cell_queue  (cell_queue),
    .cell_bytes  (cell_bytes),
    .cell_sop    (cell_sop),
    .cell_eop    (cell_eop),
    .cell_trunc  (cell_trunc),
    .deq_credit  (deq_credit),
    .arr_valid   (arr_valid),
    .arr_queue   (arr_queue),
    .arr_bytes   (arr_bytes),
    .arr_eop     (arr_eop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_queue  (head_queue),
    .head_bytes  (head_bytes),
    .head_eop    (head_eop),
    .head_trunc  (head_trunc),
    .head_pop    (head_pop),
    .head_take   (head_take),
    .lost_busy   (lost_busy),
    .lost_valid  (discard_valid),
    .lost_queue  (discard_queue),
    .lost_bytes  (discard_bytes),
    .lost_packet (discard_packet)
  );

  // ------------------------------------------------------------------
  // Gearbox
  // ------------------------------------------------------------------

  logic                 wr_ready;
  logic                 wr_valid;
  logic [WORD_BITS-1:0] wr_data;
  logic [2:0]           wr_keep;
  logic                 wr_last;
  logic                 wr_user;
  logic                 wr_end;
  logic [LQ_W-1:0]      wr_queue;

  tp_gearbox u_gearbox (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .tool_rst_n (tool_rst_core_n),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_queue (head_queue),
    .head_bytes (head_bytes),
    .head_eop   (head_eop),
    .head_trunc (head_trunc),
    .head_pop   (head_pop),
    .head_take  (head_take),
    .wr_ready   (wr_ready),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_keep    (wr_keep),
    .wr_last    (wr_last),
    .wr_user    (wr_user),
    .wr_end     (wr_end),
    .wr_queue   (wr_queue)
  );

  // ------------------------------------------------------------------
  // Crossing FIFO
  // ------------------------------------------------------------------

  logic                 tool_ready;
  logic                 txc_valid;
  logic                 walk_lost_valid;
  logic [LQ_W-1:0]      event_queue;
  logic [BYTES_W-1:0]   event_bytes;
  logic                 event_last;
  logic                 word_valid;
  logic [WORD_BITS-1:0] word_data;
  logic [2:0]           word_keep;
  logic                 word_last;
  logic                 word_user;
  logic                 word_ready;
  logic                 beat_done;
  logic                 close;
  logic                 closed;

  tp_fifo u_fifo (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .tool_rst_core_n      (tool_rst_core_n),
    .core_rst_data_n      (core_rst_data_n),
    .core_rst_held_n      (core_rst_held_n),
    .scan_en              (scan_en),
    .wr_valid             (wr_valid),
    .wr_data              (wr_data),
    .wr_keep              (wr_keep),
    .wr_last              (wr_last),
    .wr_user              (wr_user),
    .wr_end               (wr_end),
    .wr_queue             (wr_queue),
    .wr_ready             (wr_ready),
    .port_ready           (tool_ready),
    .lost_busy            (lost_busy),
    .txc_valid            (txc_valid),
    .lost_valid           (walk_lost_valid),
    .event_queue          (event_queue),
    .event_bytes          (event_bytes),
    .event_last           (event_last),
    .tool_clk             (tool_clk),
    .tool_rst_n           (tool_rst_sync_n),
    .core_rst_tool_data_n (core_rst_tool_data_n),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_keep            (word_keep),
    .word_last            (word_last),
    .word_user            (word_user),
    .word_ready           (word_ready),
    .beat_done            (beat_done),
    .close                (close),
    .closed               (closed)
  );

  // ------------------------------------------------------------------
  // AXI4-Stream master
  // ------------------------------------------------------------------

  tp_axis u_axis (
    .clk        (tool_clk),
    .rst_n      (tool_rst_sync_n),
    .rst_pin_n  (tool_rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_keep  (word_keep),
    .word_last  (word_last),
    .word_user  (word_user),
    .word_ready (word_ready),
    .beat_done  (beat_done),
    .close      (close),
    .closed     (closed),
    .tx_tdata   (tx_tdata),
    .tx_tkeep   (tx_tkeep),
    .tx_tlast   (tx_tlast),
    .tx_tuser   (tx_tuser),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (tx_tready)
  );

  // ------------------------------------------------------------------
  // Frame events and control
  // ------------------------------------------------------------------

  // The FIFO walk and the input buffer discards never report in the
  // same cycle, because discards wait on lost_busy.

  logic                 lost_valid;
  logic [LQ_W-1:0]      lost_queue;
  logic [BYTES_W-1:0]   lost_bytes;
  logic                 lost_packet;

  assign lost_valid  = discard_valid || walk_lost_valid;
  assign lost_queue  = discard_valid ? discard_queue : event_queue;
  assign lost_bytes  = discard_valid ? discard_bytes : event_bytes;
  assign lost_packet = discard_valid ? discard_packet : event_last;

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      one_lost_source : assert (!(discard_valid && walk_lost_valid));
    end
  end

  tp_control u_control (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_sop       (enq_sop),
    .drop_valid    (drop_valid),
    .drop_queue    (drop_queue),
    .drop_bytes    (drop_bytes),
    .drop_packet   (drop_packet),
    .deq_req_valid (deq_req_valid),
    .deq_req_queue (deq_req_queue),
    .arr_valid     (arr_valid),
    .arr_queue     (arr_queue),
    .arr_bytes     (arr_bytes),
    .arr_eop       (arr_eop),
    .tool_ready    (tool_ready),
    .txc_valid     (txc_valid),
    .txc_queue     (event_queue),
    .txc_bytes     (event_bytes),
    .txc_last      (event_last),
    .lost_valid    (lost_valid),
    .lost_queue    (lost_queue),
    .lost_bytes    (lost_bytes),
    .lost_packet   (lost_packet),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

endmodule
