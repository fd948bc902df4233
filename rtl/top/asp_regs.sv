// ----------------------------------------------------------------------
// asp_regs.sv  Top-level registers and port register fan-out
// ----------------------------------------------------------------------

module asp_regs
  import aspidiske_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Register bus from the bridge
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [APB_ADDR_W-1:0]      reg_addr,
  input  logic [31:0]                reg_wdata,
  input  logic [3:0]                 reg_strb,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_err,

  // Port register buses
  output logic [PORTS-1:0]           port_req,
  output logic                       port_write,
  output logic [REG_ADDR_W-1:0]      port_addr,
  output logic [31:0]                port_wdata,
  output logic [3:0]                 port_strb,
  input  logic [PORTS-1:0]           port_ack,
  input  logic [PORTS-1:0][31:0]     port_rdata,
  input  logic [PORTS-1:0]           port_err,

  // Configuration
  output logic                       flow_enable,
  output logic                       flow_clear,
  output logic [COUNT_W-1:0]         max_cells,
  output logic [COUNT_W-1:0]         resume_mark,
  output logic [QUEUES-1:0][3:0]     queue_exp,

  // Status
  input  logic                       free_ready,
  input  logic [COUNT_W-1:0]         free_count,
  input  logic [QUEUES-1:0][COUNT_W-1:0] queue_len,
  input  logic [31:0]                admit_drops
);

  localparam int QUEUE_INDEX_W = $clog2(QUEUES);

  // Release 1.1: free-cell low watermark, read-clear
  localparam logic [11:0] REG_MIN_FREE = 12'h018;

  // --------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------

  logic [3:0]               block;
  logic [9:0]               word;
  logic [QUEUE_INDEX_W-1:0] queue_index;
  logic                     queue_in_range;
  logic                     top_hit;
  logic                     port_hit;
  logic                     unmapped_hit;
  logic                     top_write;

  // Bits [1:0] of the byte address are ignored
  assign block          = reg_addr[15:12];
  assign word           = reg_addr[11:2];
  assign queue_index    = reg_addr[QUEUE_INDEX_W+1:2];
  assign queue_in_range = ({1'b0, reg_addr[7:2]} < 7'(QUEUES));

  assign top_hit      = reg_req && (block == 4'd0);
  assign port_hit     = reg_req && (block >= 4'd1) && (block <= 4'(PORTS));
  assign unmapped_hit = reg_req && (block > 4'(PORTS));
  assign top_write    = top_hit && reg_write;

  logic control_hit;
  logic max_cells_hit;
  logic resume_mark_hit;
  logic queue_cfg_hit;
  logic queue_len_hit;
  logic control_write;
  logic max_cells_write;
  logic resume_mark_write;
  logic queue_cfg_write;

  assign control_hit     = (word == REG_CONTROL[11:2]);
  assign max_cells_hit   = (word == REG_MAX_CELLS[11:2]);
  assign resume_mark_hit = (word == REG_RESUME_MARK[11:2]);
  assign queue_cfg_hit   = (reg_addr[11:8] == REG_QUEUE_CFG[11:8]) && queue_in_range;
  assign queue_len_hit   = (reg_addr[11:8] == REG_QUEUE_LEN[11:8]) && queue_in_range;

  logic min_free_hit;
  logic min_free_read;

  assign min_free_hit  = (word == REG_MIN_FREE[11:2]);
  assign min_free_read = top_hit && !reg_write && min_free_hit;

  assign control_write     = top_write && control_hit && reg_strb[0];
  assign max_cells_write   = top_write && max_cells_hit;
  assign resume_mark_write = top_write && resume_mark_hit;
  assign queue_cfg_write   = top_write && queue_cfg_hit && reg_strb[0];

  // --------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------

  logic config_clk;
  logic config_enable;

  assign config_enable = !rst_n || control_write || max_cells_write || resume_mark_write;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      flow_enable <= 1'b1;
      max_cells   <= MAX_CELLS_RESET;
      resume_mark <= RESUME_MARK_RESET;
    end else begin
      if (control_write) begin
        flow_enable <= reg_wdata[0];
      end
      if (max_cells_write && reg_strb[0]) begin
        max_cells[7:0] <= reg_wdata[7:0];
      end
      if (max_cells_write && reg_strb[1]) begin
        max_cells[11:8] <= reg_wdata[11:8];
      end
      if (resume_mark_write && reg_strb[0]) begin
        resume_mark[7:0] <= reg_wdata[7:0];
      end
      if (resume_mark_write && reg_strb[1]) begin
        resume_mark[11:8] <= reg_wdata[11:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_clear <= 1'b0;
    end else begin
      flow_clear <= control_write && reg_wdata[1];
    end
  end

  // Queue exponents
  logic queue_cfg_clk;
  logic queue_cfg_enable;

  assign queue_cfg_enable = !rst_n || queue_cfg_write;

  clock_gate u_queue_cfg_gate (
    .clk         (clk),
    .enable      (queue_cfg_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_cfg_clk)
  );

  always_ff @(posedge queue_cfg_clk) begin
    if (!rst_n) begin
      queue_exp <= '0;
    end else begin
      queue_exp[queue_index] <= reg_wdata[3:0];
    end
  end

  // --------------------------------------------------------------------
  // Free-cell low watermark (release 1.1)
  // --------------------------------------------------------------------
  // Holds the lowest free count since the last read. A read returns the
  // watermark of the cycles before it and restarts it from the count of
  // its own cycle, so every cycle's count falls in exactly one watch.
  // The count is 2,048 from the core reset until the free lists are ready.

  logic [COUNT_W-1:0] min_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_free <= COUNT_W'(CELLS);
    end else if (min_free_read || (free_count < min_free)) begin
      min_free <= free_count;
    end
  end

  // --------------------------------------------------------------------
  // Top read data
  // --------------------------------------------------------------------

  logic [31:0] top_rdata;
  logic        top_error;

  always_comb begin
    top_rdata = '0;
    top_error = 1'b0;
    if (word == REG_ID[11:2]) begin
      top_rdata = ID_VALUE;
    end else if (control_hit) begin
      top_rdata[0] = flow_enable;
    end else if (word == REG_STATUS[11:2]) begin
      top_rdata[COUNT_W-1:0] = free_count;
      top_rdata[16]          = free_ready;
    end else if (max_cells_hit) begin
      top_rdata[COUNT_W-1:0] = max_cells;
    end else if (resume_mark_hit) begin
      top_rdata[COUNT_W-1:0] = resume_mark;
    end else if (word == REG_ADMIT_DROPS[11:2]) begin
      top_rdata = admit_drops;
    end else if (queue_cfg_hit) begin
      top_rdata[3:0] = queue_exp[queue_index];
    end else if (queue_len_hit) begin
      top_rdata[COUNT_W-1:0] = queue_len[queue_index];
    end else if (min_free_hit) begin
      top_rdata[COUNT_W-1:0] = min_free;
    end else begin
      top_error = 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Port register buses
  // --------------------------------------------------------------------

  logic                 port_bus_clk;
  logic                 port_ack_q;
  logic [31:0]          port_rdata_q;
  logic                 port_err_q;
  logic [31:0]          port_rdata_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_req   <= '0;
      port_ack_q <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_req[p] <= port_hit && (block == 4'(p + 1));
      end
      port_ack_q <= |port_ack;
    end
  end

  clock_gate u_port_bus_gate (
    .clk         (clk),
    .enable      (port_hit),
    .test_enable (scan_en),
    .gated_clk   (port_bus_clk)
  );

  always_ff @(posedge port_bus_clk) begin
    port_write <= reg_write;
    port_addr  <= reg_addr[REG_ADDR_W-1:0];
    port_wdata <= reg_wdata;
    port_strb  <= reg_strb;
  end

  // Only the port that was asked answers, so its response is picked by its ack
  always_comb begin
    port_rdata_any = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_rdata_any = port_rdata_any | (port_rdata[p] & {32{port_ack[p]}});
    end
  end

  always_ff @(posedge clk) begin
    port_rdata_q <= port_rdata_any;
    port_err_q   <= |(port_ack & port_err);
  end

  // --------------------------------------------------------------------
  // Response to the bridge
  // --------------------------------------------------------------------

  logic response;

  assign response = top_hit || unmapped_hit || port_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= response;
    end
  end

  // Read data and error stay until the next response, because the bridge
  // samples them from the APB side after its acknowledge crosses back. A
  // core reset leaves them alone: the bridge sees the reset one or two
  // apb_clk edges late and may end an answered access in between. The
  // bridge returns 0 with an error, so an unmapped access leaves the read
  // data as it was.
  always_ff @(posedge clk) begin
    if (response) begin
      reg_err <= port_ack_q ? port_err_q : (unmapped_hit || top_error);
    end
  end

  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = port_ack_q || top_hit;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= port_ack_q ? port_rdata_q : top_rdata;
  end

endmodule
