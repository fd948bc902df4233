// ----------------------------------------------------------------------
// tool_port_tb.sv  Unit testbench of the tool port partition
// ----------------------------------------------------------------------

module tool_port_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import aspidiske_pkg::*;

  localparam int CORE_HALF       = 444;
  localparam int TOOL_HALF       = 1280;
  localparam int CREDIT_DELAY    = 6;

  // Core edges from a notification to its cell, at least, and from the
  // top's pin register taking a request to the partition taking the
  // first cell (G, R1 to R5, R6)
  localparam int NOTIFY_LEAD     = 2;
  localparam int REQUEST_LATENCY = 7;

  localparam int WATCHDOG_PS     = 60_000_000;

  // ------------------------------------------------------------------
  // Clocks and device
  // ------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic tool_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(TOOL_HALF) tool_clk = ~tool_clk;

  logic                  core_rst_n = 1'b0;
  logic                  tool_rst_n = 1'b0;
  logic [SCAN_PORT_CHAINS-1:0] scan_out;
  logic                  enq_valid  = 1'b0;
  logic [LQ_W-1:0]       enq_queue  = '0;
  logic                  enq_sop    = 1'b0;
  logic                  deq_req_valid;
  logic [LQ_W-1:0]       deq_req_queue;
  logic                  deq_credit;
  logic                  cell_valid = 1'b0;
  logic [CELL_BITS-1:0]  cell_data  = '0;
  logic [LQ_W-1:0]       cell_queue = '0;
  logic [BYTES_W-1:0]    cell_bytes = '0;
  logic                  cell_sop   = 1'b0;
  logic                  cell_eop   = 1'b0;
  logic                  cell_trunc = 1'b0;
  logic                  reg_req    = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr   = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  reg_err;
  logic [WORD_BITS-1:0]  tx_tdata;
  logic [KEEP_W-1:0]     tx_tkeep;
  logic                  tx_tlast;
  logic                  tx_tuser;
  logic                  tx_tvalid;
  logic                  tx_tready = 1'b0;

  tool_port dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tool_clk      (tool_clk),
    .tool_rst_n    (tool_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_sop       (enq_sop),
    .drop_valid    (1'b0),
    .drop_queue    ('0),
    .drop_bytes    ('0),
    .drop_packet   (1'b0),
    .deq_req_valid (deq_req_valid),
    .deq_req_queue (deq_req_queue),
    .deq_credit    (deq_credit),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_queue    (cell_queue),
    .cell_bytes    (cell_bytes),
    .cell_sop      (cell_sop),
    .cell_eop      (cell_eop),
    .cell_trunc    (cell_trunc),
    .reg_req       (reg_req),
    .reg_write     (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     ('0),
    .reg_strb      ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tuser      (tx_tuser),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (tx_tready)
  );

  // ------------------------------------------------------------------
  // Checks and bookkeeping
  // ------------------------------------------------------------------

  int errors  = 0;
  int printed = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < 10) begin
      printed++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
    int          id;
    logic        cell_end;
    int          cell_bytes;
  } beat_t;

  beat_t expected [$];

  int  packet_queue     [int];
  bit  packet_droppable [int];
  int  packet_segment   [int];

  int  segment = 0;
  int  frames_delivered = 0;
  int  frames_lost = 0;
  int  next_id = 1;

  // Per-queue totals of the current core reset segment
  longint fed_bytes        [QUEUES_PER_PORT];
  longint fed_packets      [QUEUES_PER_PORT];
  longint accepted_bytes   [QUEUES_PER_PORT];
  longint accepted_packets [QUEUES_PER_PORT];
  longint tx_bytes         [QUEUES_PER_PORT];
  longint tx_packets       [QUEUES_PER_PORT];
  longint lost_bytes       [QUEUES_PER_PORT];
  longint lost_packets     [QUEUES_PER_PORT];

  function automatic void clear_totals();
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      fed_bytes[q]        = 0;
      fed_packets[q]      = 0;
      accepted_bytes[q]   = 0;
      accepted_packets[q] = 0;
      tx_bytes[q]         = 0;
      tx_packets[q]       = 0;
      lost_bytes[q]       = 0;
      lost_packets[q]     = 0;
    end
  endfunction

  function automatic int full_bytes(int raw);
    return raw == 0 ? 32 : raw;
  endfunction

  function automatic logic [63:0] word_of(int id, int position, int word);
    logic [31:0] mix;
    mix = 32'(id) * 32'h9E37_79B1 ^ 32'(position << 8) ^ 32'(word);
    return {16'(id), 8'(position), 8'(word), mix};
  endfunction

  // Every packet requested and not yet delivered may now be lost
  function automatic void mark_droppable();
    foreach (packet_droppable[id]) begin
      packet_droppable[id] = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Top model: notifications, requests, cells and credits
  // ------------------------------------------------------------------

  // The model follows the partition's synchronized core reset, as the
  // top's own synchronizer would, so that no notification is sent into a
  // pin register still held in reset.

  typedef struct {
    int id;
    int queue;
    int cells;
    int last_raw;
    bit trunc;
    int gap;
    int pace;
  } packet_t;

  typedef struct {
    int                   id;
    logic [CELL_BITS-1:0] data;
    logic [BYTES_W-1:0]   bytes;
    bit                   sop;
    bit                   eop;
    bit                   trunc;
    longint               ready;
  } cell_t;

  typedef struct {
    packet_t packet;
    longint  ready;
  } request_t;

  packet_t  arriving [$];
  packet_t  started  [QUEUES_PER_PORT][$];
  cell_t    stored   [QUEUES_PER_PORT][$];
  request_t requests [$];
  bit       notified [int];

  longint                  core_cycle      = 0;
  int                      notify_position = 0;
  int                      notify_wait     = 0;
  int                      serve_wait      = 0;
  int                      starved_cycles  = 0;
  bit                      tool_window     = 1'b0;
  int                      credits         = PORT_CREDITS;
  logic [CREDIT_DELAY-1:0] credit_pipe     = '0;

  function automatic int unrequested();
    int total;
    total = arriving.size();
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      total += started[q].size();
    end
    return total;
  endfunction

  function automatic void clear_model();
    foreach (arriving[i]) begin
      notified[arriving[i].id] = 1'b1;
    end
    arriving.delete();
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      started[q].delete();
      stored[q].delete();
    end
    requests.delete();
    notify_position = 0;
    notify_wait     = 0;
    serve_wait      = 0;
  endfunction

  // Beats of a requested packet, in the order the port must send them
  function automatic void owe_packet(packet_t packet);
    int bytes;
    int words;
    for (int c = 0; c < packet.cells; c++) begin
      bytes = c == packet.cells - 1 ? full_bytes(packet.last_raw) : 32;
      words = (bytes + 7) / 8;
      for (int w = 0; w < words; w++) begin
        beat_t beat;
        beat.data       = word_of(packet.id, c, w);
        beat.keep       = (w == words - 1 && c == packet.cells - 1 && bytes % 8 != 0) ? 8'(8'hFF >> (8 - bytes % 8)) : 8'hFF;
        beat.last       = c == packet.cells - 1 && w == words - 1;
        beat.user       = beat.last && packet.trunc;
        beat.id         = packet.id;
        beat.cell_end   = w == words - 1;
        beat.cell_bytes = bytes;
        expected.push_back(beat);
      end
    end
  endfunction

  // A request binds the oldest started packet of its queue. A packet
  // requested from a tool reset until the tool side is ready again can be
  // flushed by the input buffer, so it is owed as droppable.
  function automatic void take_request(int queue);
    packet_t packet;
    if (requests.size() == 2) begin
      fail("third packet request while two are open");
    end
    if (started[queue].size() == 0) begin
      fail($sformatf("request for queue %0d with no packet started", queue));
      return;
    end
    packet = started[queue].pop_front();
    owe_packet(packet);
    packet_droppable[packet.id] = tool_window;
    requests.push_back('{packet: packet, ready: core_cycle + longint'(REQUEST_LATENCY)});
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!dut.core_rst_sync_n) begin
      clear_model();
      credits     = PORT_CREDITS;
      credit_pipe = '0;
    end else begin
      credits     = credits - int'(cell_valid) + int'(credit_pipe[CREDIT_DELAY-1]);
      credit_pipe = {credit_pipe[CREDIT_DELAY-2:0], deq_credit};
      if (credits > PORT_CREDITS) begin
        fail("credit returned that was never taken");
      end
      if (deq_req_valid) begin
        take_request(int'(deq_req_queue));
      end
    end
    if (tool_rst_n && dut.tool_ready) begin
      tool_window = 1'b0;
    end
  end

  // Notifications one a cycle at most, with the packet's pace between
  // them. A slow pace lets a request catch up and wait for the next cell
  // (cut-through).
  task automatic notify_next();
    packet_t              packet;
    int                   bytes;
    logic [CELL_BITS-1:0] data;
    if (notify_wait > 0) begin
      notify_wait--;
      return;
    end
    if (arriving.size() == 0) begin
      return;
    end

    packet = arriving[0];
    bytes  = notify_position == packet.cells - 1 ? full_bytes(packet.last_raw) : 32;
    if (notify_position == 0) begin
      packet_segment[packet.id] = segment;
      fed_packets[packet.queue]++;
      started[packet.queue].push_back(packet);
    end
    fed_bytes[packet.queue] += longint'(bytes);
    for (int w = 0; w < 4; w++) begin
      data[w*64 +: 64] = word_of(packet.id, notify_position, w);
    end
    stored[packet.queue].push_back('{
      id:    packet.id,
      data:  data,
      bytes: notify_position == packet.cells - 1 ? BYTES_W'(packet.last_raw) : BYTES_W'(32),
      sop:   notify_position == 0,
      eop:   notify_position == packet.cells - 1,
      trunc: notify_position == packet.cells - 1 && packet.trunc,
      ready: core_cycle + longint'(NOTIFY_LEAD) + 1
    });

    enq_valid = 1'b1;
    enq_queue = LQ_W'(packet.queue);
    enq_sop   = notify_position == 0;

    notify_position++;
    if (notify_position == packet.cells) begin
      notified[packet.id] = 1'b1;
      void'(arriving.pop_front());
      notify_position = 0;
    end
    notify_wait = packet.pace;
  endtask

  // Cells of the oldest open request, never on consecutive cycles, only
  // with a credit, and only once both the request and the cell's
  // notification are old enough
  task automatic serve_next();
    int    queue;
    cell_t head;
    if (serve_wait > 0) begin
      serve_wait--;
      return;
    end
    if (requests.size() == 0 || credits == 0 || core_cycle + 1 < requests[0].ready) begin
      return;
    end
    queue = requests[0].packet.queue;
    if (stored[queue].size() == 0 || core_cycle + 1 < stored[queue][0].ready) begin
      starved_cycles++;
      return;
    end

    head = stored[queue].pop_front();
    if (head.id != requests[0].packet.id) begin
      fail($sformatf("cell of packet %0d found where packet %0d was requested", head.id,
                     requests[0].packet.id));
    end
    cell_valid = 1'b1;
    cell_data  = head.data;
    cell_queue = LQ_W'(queue);
    cell_bytes = head.bytes;
    cell_sop   = head.sop;
    cell_eop   = head.eop;
    cell_trunc = head.trunc;
    serve_wait = requests[0].packet.gap;
    if (head.eop) begin
      void'(requests.pop_front());
    end
  endtask

  // Inputs change in the low phase only, as the pin registers of the top
  // would launch them
  always @(negedge core_clk) begin
    enq_valid  = 1'b0;
    cell_valid = 1'b0;
    if (dut.core_rst_sync_n) begin
      notify_next();
      serve_next();
    end
  end

  task automatic send_packet(input int cells, input int last_raw, input bit trunc, input int gap,
                            input int pace = 0);
    packet_t packet;
    int      start_segment;
    start_segment = segment;
    packet.id       = next_id++;
    packet.queue    = $urandom_range(0, QUEUES_PER_PORT - 1);
    packet.cells    = cells;
    packet.last_raw = last_raw;
    packet.trunc    = trunc;
    packet.gap      = gap;
    packet.pace     = pace;
    packet_queue[packet.id] = packet.queue;
    arriving.push_back(packet);
    while (!notified.exists(packet.id) && segment == start_segment) begin
      @(negedge core_clk);
    end
    notified.delete(packet.id);
  endtask

  task automatic send_random(input int count, input int gap_max);
    int cells;
    int last_raw;
    bit trunc;
    int pace;
    int start_segment;
    start_segment = segment;
    for (int p = 0; p < count; p++) begin
      cells    = $urandom_range(1, 6);
      trunc    = $urandom_range(0, 7) == 0;
      last_raw = trunc ? 32 : $urandom_range(0, 32);
      pace     = $urandom_range(0, 3) == 0 ? $urandom_range(8, 24) : $urandom_range(0, 1);
      send_packet(cells, last_raw, trunc, $urandom_range(1, gap_max), pace);
      if (segment != start_segment) begin
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Frame events inside the partition
  // ------------------------------------------------------------------

  // An event on an edge of the synchronized core reset is not counted,
  // because the counters are in reset. That reset, not the pin, decides,
  // since a pin pulse between two edges clears the counters on the two
  // edges after it.
  always @(posedge core_clk) begin
    if (dut.core_rst_sync_n && dut.txc_valid) begin
      tx_bytes[dut.event_queue] += longint'(dut.event_bytes);
      tx_packets[dut.event_queue] += longint'(dut.event_last);
    end
    if (dut.core_rst_sync_n && dut.lost_valid) begin
      lost_bytes[dut.lost_queue] += longint'(full_bytes(int'(dut.lost_bytes)));
      lost_packets[dut.lost_queue] += longint'(dut.lost_packet);
      frames_lost += int'(dut.lost_packet);
    end
  end

  // ------------------------------------------------------------------
  // Stream monitor
  // ------------------------------------------------------------------

  bit          measure = 1'b0;
  bit          measure_started = 1'b0;
  int          measure_beats = 0;
  int          measure_cycles = 0;
  bit          in_frame = 1'b0;
  bit          close_allowed = 1'b0;
  int          closing_beats = 0;
  int          tool_cycles = 0;
  int          idle_cycles = 0;
  bit          held = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  logic        held_user;
  bit          any_accepted = 1'b0;
  logic [63:0] last_accepted;

  function automatic logic [63:0] masked(logic [63:0] data, logic [7:0] keep);
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      result[b*8 +: 8] = keep[b] ? data[b*8 +: 8] : 8'h00;
    end
    return result;
  endfunction

  // Drop owed packets ahead of a frame start; each must be droppable
  function automatic void skip_to(int id);
    bit found;
    found = 1'b0;
    foreach (expected[i]) begin
      if (expected[i].id == id) begin
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("frame start of packet %0d that is not owed", id));
      return;
    end
    while (expected.size() > 0 && expected[0].id != id) begin
      int gone;
      gone = expected[0].id;
      if (!packet_droppable[gone]) begin
        fail($sformatf("packet %0d skipped without a reset", gone));
      end
      while (expected.size() > 0 && expected[0].id == gone) begin
        void'(expected.pop_front());
      end
      packet_droppable.delete(gone);
    end
  endfunction

  always @(posedge tool_clk) begin
    tool_cycles++;

    if (!tool_rst_n && tx_tvalid) begin
      fail("tvalid high during a tool reset");
    end

    if (held && tool_rst_n) begin
      if (!tx_tvalid || tx_tdata !== held_data || tx_tkeep !== held_keep
          || tx_tlast !== held_last || tx_tuser !== held_user) begin
        fail("beat changed while tready was low");
      end
    end
    held      = tx_tvalid && !tx_tready;
    held_data = tx_tdata;
    held_keep = tx_tkeep;
    held_last = tx_tlast;
    held_user = tx_tuser;

    // While backlogged, every tool cycle carries a beat
    if (measure && tx_tvalid) begin
      measure_started = 1'b1;
    end
    if (measure_started && (expected.size() > 0 || unrequested() > 0)) begin
      measure_cycles++;
      if (tx_tvalid && tx_tready) begin
        measure_beats++;
      end else begin
        fail("bubble in a backlogged stream");
      end
    end

    if (tx_tvalid && tx_tready) begin
      idle_cycles = 0;
      if (tx_tkeep == 8'h00) begin
        if (!close_allowed || !in_frame || !tx_tlast || !tx_tuser) begin
          fail("closing beat out of place");
        end
        closing_beats++;
        in_frame = 1'b0;
      end else begin
        // Every data word is unique, so a repeat is a stray beat
        if (any_accepted && tx_tdata === last_accepted) begin
          fail($sformatf("beat %h of packet %0d accepted twice", tx_tdata, tx_tdata[63:48]));
        end
        any_accepted  = 1'b1;
        last_accepted = tx_tdata;

        if (!in_frame) begin
          if (tx_tdata[47:32] != 16'h0000) begin
            fail($sformatf("frame starts inside packet %0d", tx_tdata[63:48]));
          end
          skip_to(int'(tx_tdata[63:48]));
        end
        if (expected.size() == 0) begin
          fail("beat with nothing owed");
        end else begin
          beat_t beat;
          beat = expected.pop_front();
          if (masked(tx_tdata, tx_tkeep) !== masked(beat.data, beat.keep) || tx_tkeep !== beat.keep
              || tx_tlast !== beat.last || tx_tuser !== beat.user) begin
            fail($sformatf("beat of packet %0d: got %h/%h/%b%b, expected %h/%h/%b%b", beat.id,
                           tx_tdata, tx_tkeep, tx_tlast, tx_tuser, beat.data, beat.keep, beat.last, beat.user));
          end
          if (packet_segment[beat.id] == segment) begin
            if (beat.cell_end) begin
              accepted_bytes[packet_queue[beat.id]] += longint'(beat.cell_bytes);
            end
            if (beat.last) begin
              accepted_packets[packet_queue[beat.id]]++;
            end
          end
          if (beat.last) begin
            frames_delivered++;
            packet_droppable.delete(beat.id);
          end
        end
        in_frame = !tx_tlast;
      end
    end else begin
      idle_cycles++;
    end
  end

  // ------------------------------------------------------------------
  // Sink and checkpoints
  // ------------------------------------------------------------------

  int ready_percent = 100;

  always @(negedge tool_clk) begin
    tx_tready <= $urandom_range(1, 100) <= ready_percent;
  end

  // Wait for a quiet port, drop what a reset removed, then balance the
  // frame events against the cells fed and the beats accepted
  task automatic checkpoint(string label);
    idle_cycles = 0;
    while (idle_cycles < 200) begin
      @(posedge tool_clk);
    end
    repeat (20) @(posedge core_clk);

    if (unrequested() > 0 || requests.size() > 0) begin
      fail($sformatf("%s: %0d packets never requested, %0d requests not served", label,
                     unrequested(), requests.size()));
    end

    while (expected.size() > 0) begin
      int gone;
      gone = expected[0].id;
      if (!packet_droppable[gone]) begin
        fail($sformatf("%s: packet %0d never delivered", label, gone));
      end
      while (expected.size() > 0 && expected[0].id == gone) begin
        void'(expected.pop_front());
      end
      packet_droppable.delete(gone);
    end

    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      if (tx_bytes[q] != accepted_bytes[q] || tx_packets[q] != accepted_packets[q]) begin
        fail($sformatf("%s: queue %0d sent %0d bytes %0d packets, accepted %0d bytes %0d packets",
                       label, q, tx_bytes[q], tx_packets[q], accepted_bytes[q], accepted_packets[q]));
      end
      if (tx_bytes[q] + lost_bytes[q] != fed_bytes[q] || tx_packets[q] + lost_packets[q] != fed_packets[q]) begin
        fail($sformatf("%s: queue %0d fed %0d bytes %0d packets, sent and lost %0d bytes %0d packets",
                       label, q, fed_bytes[q], fed_packets[q], tx_bytes[q] + lost_bytes[q],
                       tx_packets[q] + lost_packets[q]));
      end
    end
    $display("%s: checked at %0t ps", label, $time);
  endtask

  // ------------------------------------------------------------------
  // Register reads
  // ------------------------------------------------------------------

  task automatic read_register(input logic [REG_ADDR_W-1:0] address, output logic [31:0] value);
    @(negedge core_clk);
    reg_req  = 1'b1;
    reg_addr = address;
    @(negedge core_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b1) begin
      @(negedge core_clk);
    end
    value = reg_rdata;
    if (reg_err !== 1'b0) begin
      fail($sformatf("register 0x%03h answered with an error", address));
    end
  endtask

  // The port counters must agree with the frame events since the last
  // core reset. No drop notifications are sent, so drops are losses.
  task automatic check_counters();
    logic [31:0] value;
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      logic [REG_ADDR_W-1:0] base;
      base = PREG_COUNTERS + REG_ADDR_W'(32 * q);
      read_register(base + 12'h000, value);
      if (value != 32'(tx_packets[q])) begin
        fail($sformatf("TX_PACKETS of queue %0d is %0d, expected %0d", q, value, tx_packets[q]));
      end
      read_register(base + 12'h004, value);
      if (value != 32'(tx_bytes[q])) begin
        fail($sformatf("TX_BYTES_LO of queue %0d is %0d, expected %0d", q, value, tx_bytes[q]));
      end
      read_register(base + 12'h00C, value);
      if (value != 32'(lost_packets[q])) begin
        fail($sformatf("DROP_PACKETS of queue %0d is %0d, expected %0d", q, value, lost_packets[q]));
      end
      read_register(base + 12'h010, value);
      if (value != 32'(lost_bytes[q])) begin
        fail($sformatf("DROP_BYTES_LO of queue %0d is %0d, expected %0d", q, value, lost_bytes[q]));
      end
    end
    read_register(PREG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail("TOOL_READY is low on an idle port");
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic wait_frame_held();
    ready_percent = 70;
    while (!(in_frame && tx_tvalid && !tx_tready && !tx_tlast)) begin
      @(posedge tool_clk);
    end
    ready_percent = 0;
  endtask

  function automatic void note_core_reset();
    mark_droppable();
    close_allowed = 1'b1;
    segment++;
    clear_totals();
  endfunction

  // The top model clears itself on the synchronized reset
  task automatic core_reset();
    #(137);
    core_rst_n = 1'b0;
    note_core_reset();
    repeat (6) @(negedge core_clk);
    #(211);
    core_rst_n = 1'b1;
  endtask

  task automatic tool_reset();
    #(409);
    tool_rst_n = 1'b0;
    tool_window = 1'b1;
    #1;
    if (tx_tvalid) begin
      fail("tvalid did not fall with the tool reset");
    end
    mark_droppable();
    in_frame = 1'b0;
    repeat (10) @(posedge tool_clk);
    #(733);
    tool_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Core reset inside a capture window
  // ------------------------------------------------------------------

  // The core reset falls a few ps before a clock edge, so every register
  // sees it on that edge in zero-delay simulation. A flop whose capture
  // window the reset falls in may still resolve to the value it would have
  // taken without the reset, so one chosen register is forced to that
  // value after the edge and released before the next. A register that
  // takes the reset through a copy asserted on an edge already holds that
  // value, and the force is then skipped. Verilator restores the driven
  // value on a release where a continuous assignment reads the variable,
  // so the value is also written before the release.

  localparam int SPLIT_LEAD = 5;
  localparam int READY_WAIT = 500;

  typedef enum {ALIGN_REQ_MISSED, TOOL_READY_MISSED} core_split_t;

  int splits_forced = 0;

  // In the tool_ready state, align_req would stay low and tool_ready high
  task automatic core_reset_on_core_edge(input core_split_t missed, input int reset_cycles);
    do begin
      @(posedge core_clk);
      #(2 * CORE_HALF - SPLIT_LEAD);
    end while (!(in_frame && dut.u_fifo.tool_ready && !dut.u_fifo.align_req && dut.tool_rst_core_n));
    core_rst_n = 1'b0;
    note_core_reset();

    @(posedge core_clk);
    #1;
    if (missed == ALIGN_REQ_MISSED && dut.u_fifo.align_req !== 1'b0) begin
      force dut.u_fifo.align_req = 1'b0;
      #1;
      dut.u_fifo.align_req = 1'b0;
      release dut.u_fifo.align_req;
      splits_forced++;
    end
    if (missed == TOOL_READY_MISSED && dut.u_fifo.tool_ready !== 1'b1) begin
      force dut.u_fifo.tool_ready = 1'b1;
      #1;
      dut.u_fifo.tool_ready = 1'b1;
      release dut.u_fifo.tool_ready;
      splits_forced++;
    end

    repeat (reset_cycles) @(negedge core_clk);
    #(211);
    core_rst_n = 1'b1;
  endtask

  // On an edge that accepts a beat mid-frame and takes the next word,
  // beat_valid would stay high while the beat registers load the word
  task automatic core_reset_on_tool_edge(input int reset_cycles);
    do begin
      @(posedge tool_clk);
      #(2 * TOOL_HALF - SPLIT_LEAD);
    end while (!(in_frame && !tx_tlast && tx_tready && dut.u_axis.beat_valid && dut.u_axis.take));
    core_rst_n = 1'b0;
    note_core_reset();

    @(posedge tool_clk);
    #1;
    if (dut.u_axis.beat_valid !== 1'b1) begin
      force dut.u_axis.beat_valid = 1'b1;
      #1;
      dut.u_axis.beat_valid = 1'b1;
      release dut.u_axis.beat_valid;
      splits_forced++;
    end

    repeat (reset_cycles) @(negedge core_clk);
    #(211);
    core_rst_n = 1'b1;
  endtask

  // The port must come back by itself
  task automatic wait_port_ready(string label);
    logic [31:0] value;
    int          cycles;

    // tool_ready follows the reset one or two edges late
    wait (dut.core_rst_sync_n === 1'b1);
    repeat (4) @(posedge core_clk);
    cycles = 0;
    while (!dut.tool_ready && cycles < READY_WAIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!dut.tool_ready) begin
      fail($sformatf("%s: tool side not ready %0d core cycles after the reset", label, READY_WAIT));
    end
    read_register(PREG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("%s: PORT_STATUS.TOOL_READY is 0 after the reset", label));
    end
  endtask

  // The port must come back by itself and carry new frames
  task automatic expect_restart(string label);
    int delivered_before;

    wait_port_ready(label);

    delivered_before = frames_delivered;
    ready_percent    = 80;
    send_random(10, 2);
    checkpoint(label);
    if (frames_delivered - delivered_before != 10) begin
      fail($sformatf("%s: %0d of 10 frames sent after the reset", label, frames_delivered - delivered_before));
    end
  endtask

  // A port left stuck by a failed case is restarted with a tool reset,
  // so that the cases after it still run
  task automatic split_verdict(string label, int errors_before);
    if (errors == errors_before) begin
      $display("%s: passed", label);
      return;
    end
    $display("%s: failed with %0d errors", label, errors - errors_before);
    tool_reset();
    ready_percent = 100;
    checkpoint($sformatf("%s, after a tool reset", label));
    clear_totals();
  endtask

  // ------------------------------------------------------------------
  // Short core reset after a frame
  // ------------------------------------------------------------------

  // A core_rst_n pulse between two core edges clears the counters on the
  // two edges of the synchronized reset, and the report state takes the
  // reset one or two edges later through core_rst_data_n. The last cell
  // of a frame accepted just before the pulse must not be counted on the
  // edges between. Where the fall lies in the capture window of the first
  // edge, the first flop of core_rst_data_n can keep its 1, which delays
  // that copy by one more edge, so that flop is forced as in the splits
  // above.

  typedef enum {PULSE_PLAIN, PULSE_COPY_MISSED} pulse_variant_t;

  // Plain falls sit on an 8 ps grid from the last beat. Core edges lie
  // 4 ps off that grid from tool edges, so no fall meets a core edge.
  localparam int PULSE_OFFSET = 8;
  localparam int PULSE_STEP   = 2 * CORE_HALF / 3;

  int pulses_on_report [2] = '{0, 0};

  function automatic longint core_edge_after(longint moment);
    longint period;
    period = longint'(2 * CORE_HALF);
    return moment - (moment - longint'(CORE_HALF)) % period + period;
  endfunction

  // A plain pulse falls step thirds of a core cycle after the last beat,
  // a split one SPLIT_LEAD ps before the step-th core edge after it
  task automatic short_core_reset_after_frame(input pulse_variant_t variant, input int step);
    string                 label;
    string                 variant_name;
    int                    errors_start;
    int                    delivered_before;
    int                    id;
    int                    queue;
    int                    offset;
    longint                last_beat;
    longint                fall;
    longint                first_edge;
    logic [REG_ADDR_W-1:0] base;
    logic [31:0]           value;

    errors_start = errors;
    printed      = 0;

    // One frame of three cells, 90 bytes
    ready_percent    = 100;
    delivered_before = frames_delivered;
    id               = next_id;
    send_packet(3, 26, 1'b0, 1);
    queue = packet_queue[id];
    wait (frames_delivered != delivered_before);
    last_beat = $time;

    if (variant == PULSE_PLAIN) begin
      offset       = PULSE_OFFSET + step * PULSE_STEP;
      fall         = last_beat + longint'(offset);
      variant_name = "plain";
    end else begin
      offset       = (step - 1) * 2 * CORE_HALF - SPLIT_LEAD;
      fall         = core_edge_after(last_beat) + longint'(offset);
      variant_name = "core_rst_data_n first flop missed";
    end
    first_edge = core_edge_after(fall);
    label      = $sformatf("core pulse %0d ps after the last beat, %s", fall - last_beat, variant_name);

    // Pulse between two core edges
    #(fall - $time);
    core_rst_n = 1'b0;
    note_core_reset();
    #((first_edge - fall) / 2);
    core_rst_n = 1'b1;

    @(posedge core_clk);
    #1;
    if (variant == PULSE_COPY_MISSED && dut.u_core_reset_data.stage1 !== 1'b1) begin
      force dut.u_core_reset_data.stage1 = 1'b1;
      #1;
      dut.u_core_reset_data.stage1 = 1'b1;
      release dut.u_core_reset_data.stage1;
      splits_forced++;
    end

    // Last report still due on the edge after the synchronized reset
    @(posedge core_clk);
    #(2 * CORE_HALF - 1);
    if (dut.u_fifo.report_step && dut.u_fifo.report_end && dut.u_fifo.tool_ready) begin
      pulses_on_report[variant]++;
    end

    // Counters of the frame's queue after the port is back
    wait_port_ready(label);
    base = PREG_COUNTERS + REG_ADDR_W'(32 * queue);
    read_register(base + 12'h000, value);
    if (value != 32'd0) begin
      fail($sformatf("%s: TX_PACKETS of queue %0d is %0d, expected 0", label, queue, value));
    end
    read_register(base + 12'h004, value);
    if (value != 32'd0) begin
      fail($sformatf("%s: TX_BYTES_LO of queue %0d is %0d, expected 0", label, queue, value));
    end

    // A stray count is reported once, so the totals are cleared ahead of
    // the recovery checkpoint
    checkpoint(label);
    if (errors != errors_start) begin
      clear_totals();
    end
    split_verdict(label, errors_start);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    #(WATCHDOG_PS);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  int lost_before;
  int errors_before;
  int closes_before;

  initial begin
    clear_totals();

    // Power-on: both resets together
    repeat (8) @(negedge tool_clk);
    if (tx_tvalid !== 1'b0 || tx_tkeep !== 8'h00 || tx_tlast !== 1'b0 || tx_tuser !== 1'b0) begin
      fail("stream outputs not idle in reset");
    end
    core_rst_n = 1'b1;
    tool_rst_n = 1'b1;

    // Frames under random back-pressure
    ready_percent = 60;
    send_random(60, 3);
    checkpoint("frames");

    // Backlog: a beat every tool cycle from the first to the last
    ready_percent = 100;
    measure = 1'b1;
    for (int p = 0; p < 40; p++) begin
      send_packet(8, 32, 1'b0, 1);
    end
    while (expected.size() > 0 || unrequested() > 0) begin
      @(posedge tool_clk);
    end
    measure = 1'b0;
    measure_started = 1'b0;
    $display("backlog: %0d beats in %0d tool cycles", measure_beats, measure_cycles);
    if (measure_beats != 40 * 32) begin
      fail("backlog beats missing");
    end
    checkpoint("backlog");

    // Core reset with a beat held mid-frame. The beat stays held until
    // the tool side has seen the reset, so the frame cannot end on its own.
    fork
      send_random(200, 2);
      begin
        wait_frame_held();
        repeat (3) @(posedge tool_clk);
        core_reset();
        fork
          begin
            repeat (12) @(posedge tool_clk);
            ready_percent = 70;
          end
          begin
            // Notify a packet as soon as the synchronized core reset
            // releases
            @(posedge core_clk);
            @(posedge core_clk);
            @(negedge core_clk);
            send_packet(3, 17, 1'b0, 1);
          end
        join
      end
    join
    send_random(20, 3);
    checkpoint("core reset");
    if (closing_beats != 1) begin
      fail($sformatf("%0d closing beats after a core reset mid-frame", closing_beats));
    end
    close_allowed = 1'b0;

    // Tool reset mid-frame, with a beat held long enough that every
    // accepted beat has reached the core side
    fork
      send_random(60, 2);
      begin
        wait_frame_held();
        repeat (12) @(posedge tool_clk);
        tool_reset();
        ready_percent = 100;
      end
    join
    send_random(10, 2);
    checkpoint("tool reset mid-frame");

    // Tool reset with the FIFO and input buffer full of frames
    lost_before = frames_lost;
    ready_percent = 0;
    fork
      send_random(30, 1);
      begin
        repeat (120) @(posedge tool_clk);
        tool_reset();
        ready_percent = 100;
      end
    join
    send_random(10, 2);
    checkpoint("tool reset with a full FIFO");
    if (frames_lost - lost_before < 3) begin
      fail($sformatf("only %0d frames lost from a full FIFO", frames_lost - lost_before));
    end

    // Read the counters once while they still hold losses, because the
    // next core reset clears them
    check_counters();

    // Both resets overlapping in mid-traffic, the tool reset first
    fork
      send_random(40, 2);
      begin
        wait_frame_held();
        fork
          tool_reset();
          begin
            repeat (3) @(posedge tool_clk);
            core_reset();
          end
        join
        ready_percent = 80;
      end
    join
    send_random(15, 2);
    checkpoint("both resets");

    check_counters();
    if (scan_out !== '0) begin
      fail("scan_out not driven low");
    end

    // Register read offered on the first edge of a core reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_req    = 1'b1;
    reg_addr   = PREG_RATE;
    @(negedge core_clk);
    reg_req = 1'b0;
    repeat (6) begin
      @(negedge core_clk);
      if (reg_ack !== 1'b0 || reg_rdata !== '0) begin
        fail($sformatf("register read carried out in a core reset: ack %b, data %h", reg_ack, reg_rdata));
      end
    end
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    // Core reset on a core edge in traffic, align_req missing it. Held
    // long enough for the tool side to close and park.
    errors_before = errors;
    printed       = 0;
    ready_percent = 70;
    fork
      send_random(40, 2);
      core_reset_on_core_edge(ALIGN_REQ_MISSED, 40);
    join
    expect_restart("split at a core edge, align_req");
    split_verdict("split at a core edge, align_req", errors_before);

    // Core reset of two cycles on a core edge, tool_ready missing it
    errors_before = errors;
    printed       = 0;
    ready_percent = 70;
    fork
      send_random(40, 2);
      core_reset_on_core_edge(TOOL_READY_MISSED, 2);
    join
    expect_restart("split at a core edge, tool_ready");
    split_verdict("split at a core edge, tool_ready", errors_before);

    // Core reset on a tool edge mid-frame, beat_valid missing it
    errors_before = errors;
    printed       = 0;
    closes_before = closing_beats;
    ready_percent = 100;
    fork
      for (int p = 0; p < 6; p++) begin
        send_packet(8, 32, 1'b0, 1);
      end
      core_reset_on_tool_edge(6);
    join
    expect_restart("split at a tool edge, beat_valid");
    if (closing_beats - closes_before != 1) begin
      fail($sformatf("%0d closing beats after a core reset on a tool edge mid-frame",
                     closing_beats - closes_before));
    end
    split_verdict("split at a tool edge, beat_valid", errors_before);
    close_allowed = 1'b0;

    // Short core resets after a frame, plain and with core_rst_data_n
    // catching the fall one edge late
    for (int step = 0; step < 9; step++) begin
      short_core_reset_after_frame(PULSE_PLAIN, step);
    end
    for (int step = 1; step <= 3; step++) begin
      short_core_reset_after_frame(PULSE_COPY_MISSED, step);
    end
    close_allowed = 1'b0;
    $display("short core pulses with the last report due after the synchronized reset: plain %0d of 9, split %0d of 3",
             pulses_on_report[PULSE_PLAIN], pulses_on_report[PULSE_COPY_MISSED]);
    if (pulses_on_report[PULSE_PLAIN] == 0 || pulses_on_report[PULSE_COPY_MISSED] == 0) begin
      fail("no short core pulse left the last report due after the synchronized reset");
    end

    $display("frames delivered %0d, lost %0d, closing beats %0d, request cycles waiting for a cell %0d",
             frames_delivered, frames_lost, closing_beats, starved_cycles);
    $display("reset splits forced %0d", splits_forced);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
