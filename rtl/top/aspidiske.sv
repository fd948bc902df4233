// ----------------------------------------------------------------------
// aspidiske.sv  Egress shaping buffer, top level
// ----------------------------------------------------------------------

module aspidiske
  import aspidiske_pkg::*;
(
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   tool_clk0,
  input  logic                   tool_clk1,
  input  logic                   tool_clk2,
  input  logic                   tool_clk3,
  input  logic                   tool_rst_n0,
  input  logic                   tool_rst_n1,
  input  logic                   tool_rst_n2,
  input  logic                   tool_rst_n3,

  // Test
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_TOP_CHAINS-1:0] scan_in,
  output logic [SCAN_TOP_CHAINS-1:0] scan_out,

  // Ingress
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [CELL_BITS-1:0]   ing_data,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic [BYTES_W-1:0]     ing_bytes,
  input  logic [Q_W-1:0]         ing_queue,
  input  logic [HASH_W-1:0]      ing_hash,

  // Tool port 0
  output logic [WORD_BITS-1:0]   tx0_tdata,
  output logic [KEEP_W-1:0]      tx0_tkeep,
  output logic                   tx0_tlast,
  output logic                   tx0_tuser,
  output logic                   tx0_tvalid,
  input  logic                   tx0_tready,

  // Tool port 1
  output logic [WORD_BITS-1:0]   tx1_tdata,
  output logic [KEEP_W-1:0]      tx1_tkeep,
  output logic                   tx1_tlast,
  output logic                   tx1_tuser,
  output logic                   tx1_tvalid,
  input  logic                   tx1_tready,

  // Tool port 2
  output logic [WORD_BITS-1:0]   tx2_tdata,
  output logic [KEEP_W-1:0]      tx2_tkeep,
  output logic                   tx2_tlast,
  output logic                   tx2_tuser,
  output logic                   tx2_tvalid,
  input  logic                   tx2_tready,

  // Tool port 3
  output logic [WORD_BITS-1:0]   tx3_tdata,
  output logic [KEEP_W-1:0]      tx3_tkeep,
  output logic                   tx3_tlast,
  output logic                   tx3_tuser,
  output logic                   tx3_tvalid,
  input  logic                   tx3_tready,

  // APB4
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [APB_ADDR_W-1:0]  apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  // --------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------

  logic core_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Chains are stitched in the layout
  assign scan_out[1:0] = '0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in[1:0], apb_pprot};

  // --------------------------------------------------------------------
  // Ingress and admission
  // --------------------------------------------------------------------

  logic                           flow_enable;
  logic                           flow_clear;
  logic [COUNT_W-1:0]             max_cells;
  logic [COUNT_W-1:0]             resume_mark;
  logic [QUEUES-1:0][3:0]         queue_exp;
  logic                           free_ready;
  logic [COUNT_W-1:0]             free_count;
  logic                           adm_valid;
  logic [Q_W-1:0]                 adm_queue;
  cell_meta_t                     adm_meta;
  logic [CELL_BITS-1:0]           adm_data;
  logic                           drop_valid;
  logic [Q_W-1:0]                 drop_queue;
  logic [BYTES_W-1:0]             drop_bytes;
  logic                           drop_packet;
  logic [QUEUES-1:0][COUNT_W-1:0] queue_len;
  logic [31:0]                    admit_drops;
  logic                           deq_valid;
  logic [Q_W-1:0]                 deq_queue;
  cell_ptr_t                      deq_ptr;
  cell_meta_t                     deq_meta;

  asp_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .ing_sop     (ing_sop),
    .ing_eop     (ing_eop),
    .ing_bytes   (ing_bytes),
    .ing_queue   (ing_queue),
    .ing_hash    (ing_hash),
    .flow_enable (flow_enable),
    .flow_clear  (flow_clear),
    .max_cells   (max_cells),
    .resume_mark (resume_mark),
    .queue_exp   (queue_exp),
    .free_ready  (free_ready),
    .free_count  (free_count),
    .deq_valid   (deq_valid),
    .deq_queue   (deq_queue),
    .adm_valid   (adm_valid),
    .adm_queue   (adm_queue),
    .adm_meta    (adm_meta),
    .adm_data    (adm_data),
    .drop_valid  (drop_valid),
    .drop_queue  (drop_queue),
    .drop_bytes  (drop_bytes),
    .drop_packet (drop_packet),
    .queue_len   (queue_len),
    .admit_drops (admit_drops)
  );

  // --------------------------------------------------------------------
  // Linked lists and cell buffer
  // --------------------------------------------------------------------

  logic                  wr_valid;
  cell_ptr_t             wr_ptr;
  logic                  grant_valid;
  logic [Q_W-1:0]        grant_queue;
  logic [QUEUES-1:0]     q_nonempty;
  logic                  lnk_valid;
  logic [Q_W-1:0]        lnk_queue;
  logic                  lnk_sop;
  logic [PORTS-1:0]      cell_valid;
  logic [CELL_BITS-1:0]  cell_data;
  logic [LQ_W-1:0]       cell_queue;
  cell_meta_t            cell_meta;

  asp_llm u_llm (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .adm_valid   (adm_valid),
    .adm_queue   (adm_queue),
    .adm_meta    (adm_meta),
    .wr_valid    (wr_valid),
    .wr_ptr      (wr_ptr),
    .grant_valid (grant_valid),
    .grant_queue (grant_queue),
    .deq_valid   (deq_valid),
    .deq_queue   (deq_queue),
    .deq_ptr     (deq_ptr),
    .deq_meta    (deq_meta),
    .q_nonempty  (q_nonempty),
    .free_ready  (free_ready),
    .free_count  (free_count),
    .lnk_valid   (lnk_valid),
    .lnk_queue   (lnk_queue),
    .lnk_sop     (lnk_sop)
  );

  asp_cell_buffer u_cell_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .adm_data   (adm_data),
    .wr_valid   (wr_valid),
    .wr_ptr     (wr_ptr),
    .deq_valid  (deq_valid),
    .deq_queue  (deq_queue),
    .deq_ptr    (deq_ptr),
    .deq_meta   (deq_meta),
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_queue (cell_queue),
    .cell_meta  (cell_meta)
  );

  // --------------------------------------------------------------------
  // Dequeue arbiter
  // --------------------------------------------------------------------

  logic [PORTS-1:0]            port_req_valid;
  logic [PORTS-1:0][LQ_W-1:0]  port_req_queue;
  logic [PORTS-1:0]            port_credit;

  asp_dequeue u_dequeue (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .req_valid   (port_req_valid),
    .req_queue   (port_req_queue),
    .credit      (port_credit),
    .q_nonempty  (q_nonempty),
    .deq_valid   (deq_valid),
    .deq_queue   (deq_queue),
    .deq_meta    (deq_meta),
    .grant_valid (grant_valid),
    .grant_queue (grant_queue)
  );

  // --------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------

  logic                      reg_req;
  logic                      reg_write;
  logic [APB_ADDR_W-1:0]     reg_addr;
  logic [31:0]               reg_wdata;
  logic [3:0]                reg_strb;
  logic                      reg_ack;
  logic [31:0]               reg_rdata;
  logic                      reg_err;
  logic [PORTS-1:0]          port_reg_req;
  logic                      port_reg_write;
  logic [REG_ADDR_W-1:0]     port_reg_addr;
  logic [31:0]               port_reg_wdata;
  logic [3:0]                port_reg_strb;
  logic [PORTS-1:0]          port_reg_ack;
  logic [PORTS-1:0][31:0]    port_reg_rdata;
  logic [PORTS-1:0]          port_reg_err;

  asp_apb_bridge u_apb_bridge (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_mode       (scan_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_strb        (reg_strb),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err)
  );

  asp_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .port_req    (port_reg_req),
    .port_write  (port_reg_write),
    .port_addr   (port_reg_addr),
    .port_wdata  (port_reg_wdata),
    .port_strb   (port_reg_strb),
    .port_ack    (port_reg_ack),
    .port_rdata  (port_reg_rdata),
    .port_err    (port_reg_err),
    .flow_enable (flow_enable),
    .flow_clear  (flow_clear),
    .max_cells   (max_cells),
    .resume_mark (resume_mark),
    .queue_exp   (queue_exp),
    .free_ready  (free_ready),
    .free_count  (free_count),
    .queue_len   (queue_len),
    .admit_drops (admit_drops)
  );

  // --------------------------------------------------------------------
  // Notifications to the ports, I5
  // --------------------------------------------------------------------

  logic [PORTS-1:0]    enq_valid;
  logic [LQ_W-1:0]     enq_queue;
  logic                enq_sop;
  logic [PORTS-1:0]    port_drop_valid;
  logic [LQ_W-1:0]     port_drop_queue;
  logic [BYTES_W-1:0]  port_drop_bytes;
  logic                port_drop_packet;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      enq_valid       <= '0;
      port_drop_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        enq_valid[p]       <= lnk_valid && (lnk_queue[Q_W-1:LQ_W] == (Q_W-LQ_W)'(p));
        port_drop_valid[p] <= drop_valid && (drop_queue[Q_W-1:LQ_W] == (Q_W-LQ_W)'(p));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    enq_queue        <= lnk_queue[LQ_W-1:0];
    enq_sop          <= lnk_sop;
    port_drop_queue  <= drop_queue[LQ_W-1:0];
    port_drop_bytes  <= drop_bytes;
    port_drop_packet <= drop_packet;
  end

  // --------------------------------------------------------------------
  // Tool port partitions
  // --------------------------------------------------------------------

  tool_port u_port0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tool_clk      (tool_clk0),
    .tool_rst_n    (tool_rst_n0),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2 +: SCAN_PORT_CHAINS]),
    .scan_out      (scan_out[2 +: SCAN_PORT_CHAINS]),
    .enq_valid     (enq_valid[0]),
    .enq_queue     (enq_queue),
    .enq_sop       (enq_sop),
    .drop_valid    (port_drop_valid[0]),
    .drop_queue    (port_drop_queue),
    .drop_bytes    (port_drop_bytes),
    .drop_packet   (port_drop_packet),
    .deq_req_valid (port_req_valid[0]),
    .deq_req_queue (port_req_queue[0]),
    .deq_credit    (port_credit[0]),
    .cell_valid    (cell_valid[0]),
    .cell_data     (cell_data),
    .cell_queue    (cell_queue),
    .cell_bytes    (cell_meta.bytes),
    .cell_sop      (cell_meta.sop),
    .cell_eop      (cell_meta.eop),
    .cell_trunc    (cell_meta.trunc),
    .reg_req       (port_reg_req[0]),
    .reg_write     (port_reg_write),
    .reg_addr      (port_reg_addr),
    .reg_wdata     (port_reg_wdata),
    .reg_strb      (port_reg_strb),
    .reg_ack       (port_reg_ack[0]),
    .reg_rdata     (port_reg_rdata[0]),
    .reg_err       (port_reg_err[0]),
    .tx_tdata      (tx0_tdata),
    .tx_tkeep      (tx0_tkeep),
    .tx_tlast      (tx0_tlast),
    .tx_tuser      (tx0_tuser),
    .tx_tvalid     (tx0_tvalid),
    .tx_tready     (tx0_tready)
  );

  tool_port u_port1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tool_clk      (tool_clk1),
    .tool_rst_n    (tool_rst_n1),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 +: SCAN_PORT_CHAINS]),
    .scan_out      (scan_out[4 +: SCAN_PORT_CHAINS]),
    .enq_valid     (enq_valid[1]),
    .enq_queue     (enq_queue),
    .enq_sop       (enq_sop),
    .drop_valid    (port_drop_valid[1]),
    .drop_queue    (port_drop_queue),
    .drop_bytes    (port_drop_bytes),
    .drop_packet   (port_drop_packet),
    .deq_req_valid (port_req_valid[1]),
    .deq_req_queue (port_req_queue[1]),
    .deq_credit    (port_credit[1]),
    .cell_valid    (cell_valid[1]),
    .cell_data     (cell_data),
    .cell_queue    (cell_queue),
    .cell_bytes    (cell_meta.bytes),
    .cell_sop      (cell_meta.sop),
    .cell_eop      (cell_meta.eop),
    .cell_trunc    (cell_meta.trunc),
    .reg_req       (port_reg_req[1]),
    .reg_write     (port_reg_write),
    .reg_addr      (port_reg_addr),
    .reg_wdata     (port_reg_wdata),
    .reg_strb      (port_reg_strb),
    .reg_ack       (port_reg_ack[1]),
    .reg_rdata     (port_reg_rdata[1]),
    .reg_err       (port_reg_err[1]),
    .tx_tdata      (tx1_tdata),
    .tx_tkeep      (tx1_tkeep),
    .tx_tlast      (tx1_tlast),
    .tx_tuser      (tx1_tuser),
    .tx_tvalid     (tx1_tvalid),
    .tx_tready     (tx1_tready)
  );

  tool_port u_port2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tool_clk      (tool_clk2),
    .tool_rst_n    (tool_rst_n2),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6 +: SCAN_PORT_CHAINS]),
    .scan_out      (scan_out[6 +: SCAN_PORT_CHAINS]),
    .enq_valid     (enq_valid[2]),
    .enq_queue     (enq_queue),
    .enq_sop       (enq_sop),
    .drop_valid    (port_drop_valid[2]),
    .drop_queue    (port_drop_queue),
    .drop_bytes    (port_drop_bytes),
    .drop_packet   (port_drop_packet),
    .deq_req_valid (port_req_valid[2]),
    .deq_req_queue (port_req_queue[2]),
    .deq_credit    (port_credit[2]),
    .cell_valid    (cell_valid[2]),
    .cell_data     (cell_data),
    .cell_queue    (cell_queue),
    .cell_bytes    (cell_meta.bytes),
    .cell_sop      (cell_meta.sop),
    .cell_eop      (cell_meta.eop),
    .cell_trunc    (cell_meta.trunc),
    .reg_req       (port_reg_req[2]),
    .reg_write     (port_reg_write),
    .reg_addr      (port_reg_addr),
    .reg_wdata     (port_reg_wdata),
    .reg_strb      (port_reg_strb),
    .reg_ack       (port_reg_ack[2]),
    .reg_rdata     (port_reg_rdata[2]),
    .reg_err       (port_reg_err[2]),
    .tx_tdata      (tx2_tdata),
    .tx_tkeep      (tx2_tkeep),
    .tx_tlast      (tx2_tlast),
    .tx_tuser      (tx2_tuser),
    .tx_tvalid     (tx2_tvalid),
    .tx_tready     (tx2_tready)
  );

  tool_port u_port3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tool_clk      (tool_clk3),
    .tool_rst_n    (tool_rst_n3),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 +: SCAN_PORT_CHAINS]),
    .scan_out      (scan_out[8 +: SCAN_PORT_CHAINS]),
    .enq_valid     (enq_valid[3]),
    .enq_queue     (enq_queue),
    .enq_sop       (enq_sop),
    .drop_valid    (port_drop_valid[3]),
    .drop_queue    (port_drop_queue),
    .drop_bytes    (port_drop_bytes),
    .drop_packet   (port_drop_packet),
    .deq_req_valid (port_req_valid[3]),
    .deq_req_queue (port_req_queue[3]),
    .deq_credit    (port_credit[3]),
    .cell_valid    (cell_valid[3]),
    .cell_data     (cell_data),
    .cell_queue    (cell_queue),
    .cell_bytes    (cell_meta.bytes),
    .cell_sop      (cell_meta.sop),
    .cell_eop      (cell_meta.eop),
    .cell_trunc    (cell_meta.trunc),
    .reg_req       (port_reg_req[3]),
    .reg_write     (port_reg_write),
    .reg_addr      (port_reg_addr),
    .reg_wdata     (port_reg_wdata),
    .reg_strb      (port_reg_strb),
    .reg_ack       (port_reg_ack[3]),
    .reg_rdata     (port_reg_rdata[3]),
    .reg_err       (port_reg_err[3]),
    .tx_tdata      (tx3_tdata),
    .tx_tkeep      (tx3_tkeep),
    .tx_tlast      (tx3_tlast),
    .tx_tuser      (tx3_tuser),
    .tx_tvalid     (tx3_tvalid),
    .tx_tready     (tx3_tready)
  );

endmodule
