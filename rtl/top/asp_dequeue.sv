// ----------------------------------------------------------------------
// asp_dequeue.sv  Dequeue arbiter, packet requests and credits
// ----------------------------------------------------------------------

module asp_dequeue
  import aspidiske_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Requests and credits from the ports
  input  logic [PORTS-1:0]          req_valid,
  input  logic [PORTS-1:0][LQ_W-1:0] req_queue,
  input  logic [PORTS-1:0]          credit,

  // Queue state and dequeued cell, R1 registers
  input  logic [QUEUES-1:0]         q_nonempty,
  input  logic                      deq_valid,
  input  logic [Q_W-1:0]            deq_queue,
  input  cell_meta_t                deq_meta,

  // Grant, G registers
  output logic                      grant_valid,
  output logic [Q_W-1:0]            grant_queue
);

  localparam int PORT_W   = Q_W - LQ_W;
  localparam int CREDIT_W = $clog2(PORT_CREDITS + 1);

  logic unused_deq;

  assign unused_deq = ^{deq_queue[LQ_W-1:0], deq_meta.bytes, deq_meta.sop, deq_meta.trunc};

  // --------------------------------------------------------------------
  // Port pin registers
  // --------------------------------------------------------------------

  logic [PORTS-1:0]            req_valid_q;
  logic [PORTS-1:0][LQ_W-1:0]  req_queue_q;
  logic [PORTS-1:0]            credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= '0;
      credit_q    <= '0;
    end else begin
      req_valid_q <= req_valid;
      credit_q    <= credit;
    end
  end

  always_ff @(posedge clk) begin
    req_queue_q <= req_queue;
  end

  // --------------------------------------------------------------------
  // Open requests, two per port
  // --------------------------------------------------------------------

  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0][LQ_W-1:0]  head_queue;
  logic [PORTS-1:0]            next_valid;
  logic [PORTS-1:0][LQ_W-1:0]  next_queue;
  logic [PORTS-1:0]            close;
  logic [PORTS-1:0]            open_valid;
  logic [PORTS-1:0][LQ_W-1:0]  open_queue;
  logic [PORTS-1:0]            spare_valid;

  // The end of packet at R1 closes the head request in time for this
  // cycle's grant, so the second request can be granted at once.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      close[p]       = deq_valid && deq_meta.eop && (deq_queue[Q_W-1:LQ_W] == PORT_W'(p));
      open_valid[p]  = close[p] ? next_valid[p] : head_valid[p];
      open_queue[p]  = close[p] ? next_queue[p] : head_queue[p];
      spare_valid[p] = next_valid[p] && !close[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      next_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (open_valid[p]) begin
          head_valid[p] <= 1'b1;
          next_valid[p] <= spare_valid[p] || req_valid_q[p];
        end else begin
          head_valid[p] <= req_valid_q[p];
          next_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (open_valid[p]) begin
        head_queue[p] <= open_queue[p];
        if (!spare_valid[p]) begin
          next_queue[p] <= req_queue_q[p];
        end
      end else begin
        head_queue[p] <= req_queue_q[p];
      end
    end
  end

  // A port keeps at most two requests open and closes one only after the
  // top has, so a third request never arrives
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((open_valid & spare_valid & req_valid_q) == '0);
    end
  end

  // --------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------

  logic [PORTS-1:0][CREDIT_W-1:0] credits;
  logic [PORTS-1:0]               granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        credits[p] <= CREDIT_W'(PORT_CREDITS);
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        credits[p] <= credits[p] - CREDIT_W'(granted[p]) + CREDIT_W'(credit_q[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (credits[p] <= CREDIT_W'(PORT_CREDITS));
      end
    end
  end

  // --------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------

  logic [PORTS-1:0]            eligible;
  logic [PORTS-1:0]            last_port;
  logic [PORTS-1:0]            candidate_valid;
  logic [PORTS-1:0][LQ_W-1:0]  candidate_queue;
  logic [PORT_W-1:0]           priority_port;
  logic [PORT_W-1:0]           grant_port;
  logic                        grant_found;

  // A request arriving at an empty port is served in the cycle it enters
  // the queue of open requests. A port granted in the last cycle waits one
  // cycle, because its cell's end of packet and the queue's emptiness are
  // not yet known.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate_valid[p] = open_valid[p] || req_valid_q[p];
      candidate_queue[p] = open_valid[p] ? open_queue[p] : req_queue_q[p];
      last_port[p]       = grant_valid && (grant_queue[Q_W-1:LQ_W] == PORT_W'(p));
      eligible[p]        = candidate_valid[p]
                        && q_nonempty[p * QUEUES_PER_PORT + int'(candidate_queue[p])]
                        && (credits[p] != '0)
                        && !last_port[p];
    end
  end

  always_comb begin
    grant_found = 1'b0;
    grant_port  = priority_port;
    for (int i = 0; i < PORTS; i++) begin
      if (!grant_found && eligible[PORT_W'(unsigned'(int'(priority_port) + i))]) begin
        grant_found = 1'b1;
        grant_port  = PORT_W'(unsigned'(int'(priority_port) + i));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      granted[p] = grant_found && (grant_port == PORT_W'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      priority_port <= '0;
    end else begin
      grant_valid <= grant_found;
      if (grant_found) begin
        priority_port <= grant_port + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_queue <= {grant_port, candidate_queue[grant_port]};
  end

endmodule
