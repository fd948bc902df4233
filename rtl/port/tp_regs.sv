// ----------------------------------------------------------------------
// tp_regs.sv  Tool port register block
// ----------------------------------------------------------------------

module tp_regs
  import aspidiske_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Register bus, partition pins
  input  logic                                    reg_req,
  input  logic                                    reg_write,
  input  logic [REG_ADDR_W-1:2]                   reg_addr,
  input  logic [15:0]                             reg_wdata,
  input  logic [1:0]                              reg_strb,
  output logic                                    reg_ack,
  output logic [31:0]                             reg_rdata,
  output logic                                    reg_err,

  // Configuration
  output logic                                    port_shape,
  output logic                                    queue_shape,
  output logic [15:0]                             port_rate,
  output logic [15:0]                             port_burst,
  output logic [QUEUES_PER_PORT-1:0][15:0]        quantum,
  output logic [QUEUES_PER_PORT-1:0][15:0]        queue_rate,
  output logic [QUEUES_PER_PORT-1:0][15:0]        queue_burst,

  // Status
  input  logic                                    tool_ready,
  input  logic [1:0]                              open_requests,
  input  logic [QUEUES_PER_PORT-1:0][COUNT_W-1:0] pending_cells,
  input  logic [QUEUES_PER_PORT-1:0][COUNT_W-1:0] pending_packets,
  input  logic [QUEUES_PER_PORT-1:0][31:0]        tx_packet_count,
  input  logic [QUEUES_PER_PORT-1:0][47:0]        tx_byte_count,
  input  logic [QUEUES_PER_PORT-1:0][31:0]        drop_packet_count,
  input  logic [QUEUES_PER_PORT-1:0][47:0]        drop_byte_count
);

  localparam logic [15:0] RATE_RESET  = 16'h0300;
  localparam logic [15:0] BURST_RESET = 16'h4000;

  // ------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------

  logic                  req_q;
  logic                  write_q;
  logic [REG_ADDR_W-1:2] addr_q;
  logic [15:0]           wdata_q;
  logic [1:0]            strb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
    strb_q  <= reg_strb;
  end

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic [1:0]      port_field;
  logic [1:0]      queue_field;
  logic [2:0]      counter_field;
  logic [LQ_W-1:0] queue_index;
  logic [LQ_W-1:0] counter_index;
  logic            port_hit;
  logic            queue_hit;
  logic            counter_hit;
  logic            mapped;
  logic            read;
  logic            write;

  assign port_field    = addr_q[3:2];
  assign queue_field   = addr_q[3:2];
  assign counter_field = addr_q[4:2];
  assign queue_index   = addr_q[4 +: LQ_W];
  assign counter_index = addr_q[5 +: LQ_W];

  assign port_hit    = (addr_q[11:4] == 8'h00);
  assign queue_hit   = (addr_q[11:8] == 4'h1) && (int'(addr_q[7:4]) < QUEUES_PER_PORT);
  assign counter_hit = (addr_q[11:10] == 2'b01) && (int'(addr_q[9:5]) < QUEUES_PER_PORT)
                    && (counter_field < 3'd6);
  assign mapped      = port_hit || queue_hit || counter_hit;

  assign read  = req_q && !write_q && mapped;
  assign write = req_q && write_q;

  // ------------------------------------------------------------------
  // Port control
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_shape  <= 1'b0;
      queue_shape <= 1'b0;
    end else if (write && port_hit && (port_field == 2'd0) && strb_q[0]) begin
      port_shape  <= wdata_q[0];
      queue_shape <= wdata_q[1];
    end
  end

  // ------------------------------------------------------------------
  // Rate, burst and quantum registers
  // ------------------------------------------------------------------

  // Words 0 to 2 of each queue are quantum, rate and burst; the port has
  // rate and burst at words 2 and 3. Each byte lane has its own gate.
  localparam int WORDS = 3 * QUEUES_PER_PORT + 2;

  logic [WORDS-1:0][15:0] config_word;
  logic [WORDS-1:0]       config_select;
  logic [WORDS-1:0][15:0] config_reset;

  always_comb begin
    for (int i = 0; i < QUEUES_PER_PORT; i++) begin
      for (int f = 0; f < 3; f++) begin
        config_select[3*i+f] = queue_hit && (queue_index == LQ_W'(i)) && (queue_field == 2'(f));
      end
      config_reset[3*i]   = QUANTUM_RESET;
      config_reset[3*i+1] = RATE_RESET;
      config_reset[3*i+2] = BURST_RESET;
    end
    config_select[WORDS-2] = port_hit && (port_field == 2'd2);
    config_select[WORDS-1] = port_hit && (port_field == 2'd3);
    config_reset[WORDS-2]  = RATE_RESET;
    config_reset[WORDS-1]  = BURST_RESET;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    for (genvar b = 0; b < 2; b++) begin : g_lane
      logic lane_clk;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (!rst_n || (write && config_select[w] && strb_q[b])),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      logic [7:0] lane;

      always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
          lane <= config_reset[w][8*b +: 8];
        end else begin
          lane <= wdata_q[8*b +: 8];
        end
      end

      assign config_word[w][8*b +: 8] = lane;
    end
  end

  for (genvar i = 0; i < QUEUES_PER_PORT; i++) begin : g_queue_config
    assign quantum[i]     = config_word[3*i];
    assign queue_rate[i]  = config_word[3*i+1];
    assign queue_burst[i] = config_word[3*i+2];
  end

  assign port_rate  = config_word[WORDS-2];
  assign port_burst = config_word[WORDS-1];

  // ------------------------------------------------------------------
  // Byte counter capture
  // ------------------------------------------------------------------

  // One holding register per port for each of TX_BYTES_HI and
  // DROP_BYTES_HI, loaded by a read of any queue's matching LO word.
  logic [15:0] tx_high;
  logic [15:0] drop_high;
  logic        tx_capture;
  logic        drop_capture;
  logic        tx_high_clk;
  logic        drop_high_clk;

  assign tx_capture   = read && counter_hit && (counter_field == 3'd1);
  assign drop_capture = read && counter_hit && (counter_field == 3'd4);

  clock_gate u_tx_high_gate (
    .clk         (clk),
    .enable      (!rst_n || tx_capture),
    .test_enable (scan_en),
    .gated_clk   (tx_high_clk)
  );

  clock_gate u_drop_high_gate (
    .clk         (clk),
    .enable      (!rst_n || drop_capture),
    .test_enable (scan_en),
    .gated_clk   (drop_high_clk)
  );

  always_ff @(posedge tx_high_clk) begin
    if (!rst_n) begin
      tx_high <= '0;
    end else begin
      tx_high <= tx_byte_count[counter_index][47:32];
    end
  end

  always_ff @(posedge drop_high_clk) begin
    if (!rst_n) begin
      drop_high <= '0;
    end else begin
      drop_high <= drop_byte_count[counter_index][47:32];
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [31:0] port_value;
  logic [31:0] queue_value;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  always_comb begin
    case (port_field)
      2'd0:    port_value = {30'd0, queue_shape, port_shape};
      2'd1:    port_value = {29'd0, open_requests, tool_ready};
      2'd2:    port_value = {16'd0, port_rate};
      default: port_value = {16'd0, port_burst};
    endcase
  end

  always_comb begin
    case (queue_field)
      2'd0:    queue_value = {16'd0, quantum[queue_index]};
      2'd1:    queue_value = {16'd0, queue_rate[queue_index]};
      2'd2:    queue_value = {16'd0, queue_burst[queue_index]};
      default: queue_value = {4'd0, pending_packets[queue_index], 4'd0, pending_cells[queue_index]};
    endcase
  end

  always_comb begin
    case (counter_field)
      3'd0:    counter_value = tx_packet_count[counter_index];
      3'd1:    counter_value = tx_byte_count[counter_index][31:0];
      3'd2:    counter_value = {16'd0, tx_high};
      3'd3:    counter_value = drop_packet_count[counter_index];
      3'd4:    counter_value = drop_byte_count[counter_index][31:0];
      default: counter_value = {16'd0, drop_high};
    endcase
  end

  always_comb begin
    read_value = '0;
    if (port_hit) begin
      read_value = port_value;
    end
    if (queue_hit) begin
      read_value = queue_value;
    end
    if (counter_hit) begin
      read_value = counter_value;
    end
  end

  // ------------------------------------------------------------------
  // Response pin registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= req_q;
      reg_err <= req_q && !mapped;
    end
  end

  // Driven to zero between reads, so the top can merge the ports' read data
  always_ff @(posedge clk) begin
    reg_rdata <= read ? read_value : '0;
  end

endmodule
