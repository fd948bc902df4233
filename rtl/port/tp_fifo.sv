// ----------------------------------------------------------------------
// tp_fifo.sv  Crossing FIFO, Gray pointers and sideband
// ----------------------------------------------------------------------

module tp_fifo
  import aspidiske_pkg::*;
(
  // Core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tool_rst_core_n,
  input  logic                 core_rst_data_n,
  input  logic                 core_rst_held_n,
  input  logic                 scan_en,

  input  logic                 wr_valid,
  input  logic [WORD_BITS-1:0] wr_data,
  input  logic [2:0]           wr_keep,
  input  logic                 wr_last,
  input  logic                 wr_user,
  input  logic                 wr_end,
  input  logic [LQ_W-1:0]      wr_queue,
  output logic                 wr_ready,

  output logic                 port_ready,
  output logic                 lost_busy,
  output logic                 txc_valid,
  output logic                 lost_valid,
  output logic [LQ_W-1:0]      event_queue,
  output logic [BYTES_W-1:0]   event_bytes,
  output logic                 event_last,

  // Tool side
  input  logic                 tool_clk,
  input  logic                 tool_rst_n,
  input  logic                 core_rst_tool_data_n,

  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word_data,
  output logic [2:0]           word_keep,
  output logic                 word_last,
  output logic                 word_user,
  input  logic                 word_ready,
  input  logic                 beat_done,
  output logic                 close,
  input  logic                 closed
);

  localparam int DEPTH  = 64;
  localparam int ADDR_W = $clog2(DEPTH);

  typedef logic [ADDR_W:0] ptr_t;

  typedef struct packed {
    logic [2:0]      keep;
    logic            last;
    logic            user;
    logic            cell_end;
    logic [LQ_W-1:0] queue_id;
  } side_t;

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t gray);
    ptr_t value;
    value[ADDR_W] = gray[ADDR_W];
    for (int b = ADDR_W - 1; b >= 0; b--) begin
      value[b] = value[b+1] ^ gray[b];
    end
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  ptr_t write_gray;
  ptr_t write_gray_tool;
  ptr_t read_gray;
  ptr_t read_gray_core;
  logic align_req;
  logic align_req_tool;
  logic align_ack;
  logic align_ack_core;

  sync_bits #(.WIDTH(ADDR_W + 1)) u_write_sync (
    .clk (tool_clk),
    .d   (write_gray),
    .q   (write_gray_tool)
  );

  sync_bits #(.WIDTH(ADDR_W + 1)) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk (tool_clk),
    .d   (align_req),
    .q   (align_req_tool)
  );

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk (core_clk),
    .d   (align_ack),
    .q   (align_ack_core)
  );

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------

  ptr_t                 write_ptr;
  ptr_t                 fetch_ptr;
  logic                 fetch;
  logic [WORD_BITS-1:0] read_data;
  side_t                wr_side;
  side_t                side_word [DEPTH];
  logic                 write_clk;
  logic                 read_clk;

  // Macro clocks
  clock_gate u_write_clock_gate (
    .clk         (core_clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk         (tool_clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fifo_ram u_ram (
    .wclk  (write_clk),
    .wen   (wr_valid),
    .waddr (write_ptr[ADDR_W-1:0]),
    .wdata (wr_data),
    .rclk  (read_clk),
    .ren   (fetch),
    .raddr (fetch_ptr[ADDR_W-1:0]),
    .rdata (read_data)
  );

  assign wr_side = '{keep: wr_keep, last: wr_last, user: wr_user, cell_end: wr_end, queue_id: wr_queue};

  // Sideband words sit in core_clk flops. The tool side reads them only
  // behind the synchronized write pointer, so they are stable when read.
  for (genvar w = 0; w < DEPTH; w++) begin : g_side
    logic  word_clk;
    side_t stored;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (wr_valid && write_ptr[ADDR_W-1:0] == ADDR_W'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= wr_side;
    end

    assign side_word[w] = stored;
  end

  // ==================================================================
  // Core side
  // ==================================================================

  // ------------------------------------------------------------------
  // Realignment state
  // ------------------------------------------------------------------

  // align_req is set from a tool reset or a core reset and holds writes
  // off until the tool side has parked its pointers at zero. These flops
  // and the pointers below are outside the core reset, which only starts
  // a realignment, so the tool side never sees a pointer jump while it
  // reads. Where the core reset is data to them rather than their clear,
  // they read its copy that asserts on an edge, so that all of them see it
  // on the same edge. The realignment ends without regard to the tool
  // reset, which holds align_req set while it lasts.

  logic            tool_ready;
  ptr_t            report_ptr;
  ptr_t            read_ptr_core;
  ptr_t            report_target;
  logic            report_step;
  logic            leave_stop;
  logic [2:0]      report_keep;
  logic            report_last;
  logic            report_end;
  logic [LQ_W-1:0] report_queue;

  assign leave_stop = align_req && align_ack_core
                   && report_ptr == write_ptr && !wr_valid;

  always_ff @(posedge core_clk) begin
    if (!tool_rst_core_n) begin
      align_req  <= 1'b1;
      tool_ready <= 1'b0;
    end else if (align_req) begin
      align_req  <= !leave_stop;
    end else if (tool_ready) begin
      align_req  <= !core_rst_data_n;
      tool_ready <= core_rst_data_n;
    end else begin
      tool_ready <= core_rst_data_n && !align_ack_core && read_gray_core == '0;
    end
  end

  // ------------------------------------------------------------------
  // Write pointer
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if ((!core_rst_n && !tool_rst_core_n) || leave_stop) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (wr_valid) begin
      write_ptr  <= write_ptr + ptr_t'(1);
      write_gray <= to_gray(write_ptr + ptr_t'(1));
    end
  end

  ptr_t              level;
  logic [ADDR_W+1:0] committed;

  assign level      = write_ptr - report_ptr;
  assign committed  = {1'b0, level} + (ADDR_W+2)'(wr_valid);
  assign port_ready = tool_ready && core_rst_held_n;
  assign wr_ready   = port_ready && committed < (ADDR_W+2)'(DEPTH);

  // ------------------------------------------------------------------
  // Frame events
  // ------------------------------------------------------------------

  // The report pointer follows the accepted-beat pointer of the tool side
  // and reports each cell end it passes. Out of run it walks to the write
  // pointer instead and reports those cells as lost. Space is counted
  // from the report pointer, so a word's sideband stays until reported.

  always_ff @(posedge core_clk) begin
    read_ptr_core <= from_gray(read_gray_core);
  end

  assign report_target = tool_ready ? read_ptr_core : write_ptr;
  assign report_step   = report_ptr != report_target;
  assign report_keep   = side_word[report_ptr[ADDR_W-1:0]].keep;
  assign report_last   = side_word[report_ptr[ADDR_W-1:0]].last;
  assign report_end    = side_word[report_ptr[ADDR_W-1:0]].cell_end;
  assign report_queue  = side_word[report_ptr[ADDR_W-1:0]].queue_id;
  assign lost_busy     = (report_step && !tool_ready) || !core_rst_held_n;

  logic [1:0] cell_words;
  logic [3:0] last_bytes;

  assign last_bytes = report_keep == 3'd0 ? 4'd8 : {1'b0, report_keep};

  always_ff @(posedge core_clk) begin
    if ((!core_rst_n && !tool_rst_core_n) || leave_stop) begin
      report_ptr <= '0;
      cell_words <= '0;
    end else if (!core_rst_data_n) begin
      report_ptr <= write_ptr;
    end else if (report_step) begin
      report_ptr <= report_ptr + ptr_t'(1);
      cell_words <= report_end ? 2'd0 : cell_words + 2'd1;
    end
  end

  // The events report words from before a core reset until report_ptr
  // and tool_ready have taken core_rst_data_n, so they are held off
  // until then, or the cleared counters would count those words.
  always_ff @(posedge core_clk) begin
    if (!core_rst_held_n) begin
      txc_valid  <= 1'b0;
      lost_valid <= 1'b0;
    end else begin
      txc_valid  <= report_step && report_end && tool_ready;
      lost_valid <= report_step && report_end && !tool_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    event_queue <= report_queue;
    event_bytes <= {1'b0, cell_words, 3'b000} + BYTES_W'(last_bytes);
    event_last  <= report_last;
  end

  // ==================================================================
  // Tool side
  // ==================================================================

  // ------------------------------------------------------------------
  // Realignment state
  // ------------------------------------------------------------------

  // A tool reset parks the tool side at once. Leaving the park needs the
  // request withdrawn and the write pointer seen at zero, because the
  // core side zeroes it and drops the request on the same edge. A core
  // reset stops fetching and starts the close one or two edges after it
  // asserts, through the copy that asserts on an edge, ahead of the
  // realignment request that follows it through the synchronizers.

  logic running;
  ptr_t write_ptr_tool;
  ptr_t read_ptr;

  assign running        = !align_ack && !close && core_rst_tool_data_n;
  assign write_ptr_tool = from_gray(write_gray_tool);

  always_ff @(posedge tool_clk) begin
    if (!tool_rst_n) begin
      align_ack <= 1'b1;
      close     <= 1'b0;
    end else if (align_ack) begin
      align_ack <= align_req_tool || write_gray_tool != '0;
    end else if (close) begin
      align_ack <= closed;
      close     <= !closed;
    end else begin
      close     <= align_req_tool || !core_rst_tool_data_n;
    end
  end

  // ------------------------------------------------------------------
  // Fetch and skid
  // ------------------------------------------------------------------

  // A macro read returns its word in the next cycle, which either goes
  // straight to the stream register or waits in the skid register. At
  // most one word is held here, so a fetch is issued only when that word
  // leaves on this edge.

  typedef struct packed {
    logic [2:0] keep;
    logic       last;
    logic       user;
  } beat_side_t;

  logic                 in_flight;
  beat_side_t           flight_side;
  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_data;
  beat_side_t           skid_side;
  beat_side_t           word_side;

  assign word_valid = running && (skid_valid || in_flight);
  assign fetch      = running && fetch_ptr != write_ptr_tool && (word_ready || !word_valid);
  assign word_data  = skid_valid ? skid_data : read_data;
  assign word_side  = skid_valid ? skid_side : flight_side;
  assign word_keep  = word_side.keep;
  assign word_last  = word_side.last;
  assign word_user  = word_side.user;

  always_ff @(posedge tool_clk) begin
    if (!tool_rst_n || !running) begin
      fetch_ptr  <= '0;
      read_ptr   <= '0;
      read_gray  <= '0;
      in_flight  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      fetch_ptr  <= fetch_ptr + ptr_t'(fetch);
      read_ptr   <= read_ptr + ptr_t'(beat_done);
      read_gray  <= to_gray(read_ptr + ptr_t'(beat_done));
      in_flight  <= fetch;
      skid_valid <= word_valid && !word_ready;
    end
  end

  always_ff @(posedge tool_clk) begin
    if (fetch) begin
      flight_side.keep <= side_word[fetch_ptr[ADDR_W-1:0]].keep;
      flight_side.last <= side_word[fetch_ptr[ADDR_W-1:0]].last;
      flight_side.user <= side_word[fetch_ptr[ADDR_W-1:0]].user;
    end
  end

  always_ff @(posedge tool_clk) begin
    if (in_flight && !word_ready) begin
      skid_data <= read_data;
      skid_side <= flight_side;
    end
  end

endmodule
