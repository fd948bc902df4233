// ----------------------------------------------------------------------
// asp_apb_bridge.sv  APB4 slave and crossing to the core register bus
// ----------------------------------------------------------------------

module asp_apb_bridge
  import aspidiske_pkg::*;
(
  // APB side
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  scan_mode,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // Core side
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_rst_sync_n,
  output logic                  reg_req,
  output logic                  reg_write,
  output logic [APB_ADDR_W-1:0] reg_addr,
  output logic [31:0]           reg_wdata,
  output logic [3:0]            reg_strb,
  input  logic                  reg_ack,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_err
);

  // --------------------------------------------------------------------
  // Resets on apb_clk
  // --------------------------------------------------------------------

  logic apb_rst_sync_n;
  logic core_alive;

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // Low at once when the core reset asserts, high two apb_clk edges after it ends
  reset_sync u_core_alive (
    .clk       (apb_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_alive)
  );

  // Both resets above assert at any phase of apb_clk. The access state
  // takes them as data through copies that assert on an edge, so that
  // the toggle, the held request and the response registers all see a
  // reset on the same edge.
  logic apb_rst_data_n;
  logic core_alive_data;

  reset_data u_apb_reset_data (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_sync_n),
    .rst_n_out (apb_rst_data_n)
  );

  reset_data u_core_alive_data (
    .clk       (apb_clk),
    .rst_n_in  (core_alive),
    .rst_n_out (core_alive_data)
  );

  // Core side release: a synchronizer chain from core_rst_n, so that it
  // falls with the pin and rises six apb_clk edges after it, two after
  // the last edge on which core_alive_data clears the request toggle
  logic release_1;
  logic release_2;
  logic release_3;

  reset_sync u_release_1 (
    .clk       (apb_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (release_1)
  );

  reset_sync u_release_2 (
    .clk       (apb_clk),
    .rst_n_in  (release_1),
    .scan_mode (scan_mode),
    .rst_n_out (release_2)
  );

  reset_sync u_release_3 (
    .clk       (apb_clk),
    .rst_n_in  (release_2),
    .scan_mode (scan_mode),
    .rst_n_out (release_3)
  );

  // --------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------

  logic                  request_toggle;
  logic                  ack_toggle;
  logic                  ack_sync;
  logic                  core_idle;
  logic                  start;
  logic                  busy;
  logic                  aged;
  logic                  failed;
  logic                  done;
  logic                  error;
  logic                  pready_q;
  logic                  hold_write;
  logic [APB_ADDR_W-3:0] hold_addr;
  logic [31:0]           hold_wdata;
  logic [3:0]            hold_strb;

  sync_bits u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // An access starts on psel alone, so that one whose setup cycle fell in
  // the APB reset is still taken in its access phase.
  logic unused_bus;

  assign unused_bus = ^{apb_penable, apb_paddr[1:0]};

  // A new access waits until the core has answered the last one, which
  // after an APB reset may still be in flight.
  assign core_idle = (request_toggle == ack_sync);
  assign start     = apb_rst_data_n && apb_psel && !busy && !pready_q && core_idle;

  // An access ends no earlier than its third access-phase cycle. One that
  // meets a core reset fails, since the reset also clears the toggle and
  // so makes the core look idle.
  assign done  = busy && aged && (core_idle || !core_alive_data);
  assign error = failed || !core_alive_data || reg_err;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      busy        <= 1'b0;
      aged        <= 1'b0;
      failed      <= 1'b0;
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      pready_q    <= done;
      apb_pslverr <= done && error;
      if (start) begin
        busy   <= 1'b1;
        aged   <= 1'b0;
        failed <= !core_alive_data;
      end else if (done) begin
        busy <= 1'b0;
      end else begin
        aged   <= busy;
        failed <= failed || !core_alive_data;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    apb_prdata <= (done && !error) ? reg_rdata : '0;
  end

  // The toggle belongs to the core handshake, so only a core reset clears
  // it. An APB reset leaves it alone and a core access in flight finishes.
  always_ff @(posedge apb_clk) begin
    if (!core_alive_data) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  // Request held for the core side
  always_ff @(posedge apb_clk) begin
    if (start) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr[APB_ADDR_W-1:2];
      hold_wdata <= apb_pwdata;
      hold_strb  <= apb_pstrb;
    end
  end

  // Forced low as soon as the APB reset asserts
  assign apb_pready = pready_q && apb_rst_n;

  // --------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------

  logic request_sync;
  logic request_seen;
  logic alive_seen;
  logic core_side_rst_n;

  sync_bits u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  sync_bits u_alive_sync (
    .clk (core_clk),
    .d   (release_3),
    .q   (alive_seen)
  );

  // The core side stays in reset until the APB side has seen the core
  // reset and cleared its toggle, so a toggle from before a short core
  // reset is never taken as a new request.
  assign core_side_rst_n = core_rst_sync_n && alive_seen;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      request_seen <= 1'b0;
      reg_req      <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_seen <= request_sync;
      reg_req      <= request_sync ^ request_seen;
      if (reg_ack) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  assign reg_write = hold_write;
  assign reg_addr  = {hold_addr, 2'b00};
  assign reg_wdata = hold_wdata;
  assign reg_strb  = hold_strb;

endmodule
